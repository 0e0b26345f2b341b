// AFE receive register

module afe_rx #(
  parameter int LINES = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        afe_rx_valid,
  input  logic [4:0]  afe_rx_line,
  input  logic [15:0] afe_rx_data,
  output logic        fir_in_valid,
  output logic [4:0]  fir_in_line,
  output logic [15:0] fir_in_data
);

  logic pin_valid;

  // Take the pins straight into registers: the 6.0 ns input delay leaves no
  // room for the tag check in front of them.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
      fir_in_line <= '0;
      fir_in_data <= '0;
    end else begin
      pin_valid <= afe_rx_valid;
      fir_in_line <= afe_rx_line;
      fir_in_data <= afe_rx_data;
    end
  end

  // drop tags of absent lines
  assign fir_in_valid = pin_valid && (6'(fir_in_line) < 6'(LINES));

endmodule
