// Receive sample FIFO, clk_cnv to clk_dsp

module cdc_rx_fifo (
  input  logic        write_clk,
  input  logic        write_rst_n,
  input  logic        write_valid,
  input  logic [25:0] write_data,
  output logic        write_ready,
  input  logic        read_clk,
  input  logic        read_rst_n,
  output logic        read_valid,
  output logic [25:0] read_data,
  input  logic        read_ready,
  output logic        read_flush
);

  cdc_fifo #(.WIDTH(26)) u_fifo (
    .write_clk   (write_clk),
    .write_rst_n (write_rst_n),
    .write_valid (write_valid),
    .write_data  (write_data),
    .write_ready (write_ready),
    .read_clk    (read_clk),
    .read_rst_n  (read_rst_n),
    .read_valid  (read_valid),
    .read_data   (read_data),
    .read_ready  (read_ready),
    .read_flush  (read_flush)
  );

endmodule
