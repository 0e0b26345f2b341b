// 256 x 32 memory

module mem_256x32 (
  input  logic        clk,
  input  logic        rst_n,

  // write port
  input  logic        write_enable,
  input  logic [7:0]  write_addr,
  input  logic [31:0] write_data,

  // read port
  input  logic        read_enable,
  input  logic [7:0]  read_addr,
  output logic [31:0] read_data
);

  logic        write_select_n;
  logic [7:0]  write_addr_pin;
  logic [31:0] write_data_pin;
  logic        read_select_n;
  logic [7:0]  read_addr_pin;
  logic        read_pending;
  logic        csb0;
  logic        csb1;
  logic [31:0] dout0;
  logic [31:0] dout1;

  // chip select registers, deselected in reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_select_n <= 1'b1;
      read_select_n <= 1'b1;
      read_pending <= 1'b0;
    end else begin
      write_select_n <= !write_enable;
      read_select_n <= !read_enable;
      read_pending <= !read_select_n;
    end
  end

  // Address and data registers have no reset, so an asynchronous reset that
  // lands next to a macro edge changes only the chip select and never the
  // address of a write in flight.
  always_ff @(posedge clk) begin
    write_addr_pin <= write_addr;
    write_data_pin <= write_data;
    read_addr_pin <= read_addr;
  end

  // chip selects gated by the reset
  assign csb0 = write_select_n | !rst_n;
  assign csb1 = read_select_n | !rst_n;

  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (clk),
    .csb0   (csb0),
    .web0   (1'b0),
    .wmask0 (4'hF),
    .addr0  (write_addr_pin),
    .din0   (write_data_pin),
    .dout0  (dout0),
    .clk1   (clk),
    .csb1   (csb1),
    .addr1  (read_addr_pin),
    .dout1  (dout1)
  );

  // Capture registers take dout1 directly and keep no reset, so they map to
  // enable flops placed at the dout1 pins. They hold until the next read.
  always_ff @(posedge clk) begin
    if (read_pending) begin
      read_data <= dout1;
    end
  end

endmodule
