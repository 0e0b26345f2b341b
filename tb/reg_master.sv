// Register port master

`timescale 1ns / 1ps

module reg_master (
  input  logic        clk,
  output logic        req,
  output logic        write,
  output logic [11:0] addr,
  output logic [31:0] wdata,
  input  logic        ack,
  input  logic [31:0] rdata
);

  // an access that takes longer than this many clk_host cycles fails
  int timeout_cycles;
  int errors;
  int accesses;

  // set by the test to withdraw a waiting access, as a card controller does during its reset
  bit abort;

  initial begin
    req = 0;
    write = 0;
    addr = 0;
    wdata = 0;
    timeout_cycles = 4000;
    abort = 0;
    errors = 0;
    accesses = 0;
  end

  // four-phase access; inputs change just after the rising edge
  task automatic access(input bit is_write, input logic [11:0] address, input logic [31:0] value,
                        output logic [31:0] result, output bit ok);
    int waited;
    ok = 1;
    result = 0;
    write <= is_write;
    addr <= address;
    wdata <= value;
    req <= 1'b1;

    // wait for the acknowledge
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (ack !== 1'b1 && waited < timeout_cycles && !abort);
    if (abort) begin
      ok = 0;
      req <= 1'b0;
      return;
    end
    if (ack !== 1'b1) begin
      ok = 0;
      errors++;
      $display("BENCH FAIL: register access to 0x%03x not acknowledged at %0t", address, $time);
      req <= 1'b0;
      return;
    end
    result = rdata;
    req <= 1'b0;

    // wait for the acknowledge to fall
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (ack !== 1'b0 && waited < timeout_cycles);
    if (ack !== 1'b0) begin
      ok = 0;
      errors++;
      $display("BENCH FAIL: register acknowledge to 0x%03x stuck high at %0t", address, $time);
    end
    accesses++;
  endtask

  // A request held by the test, for runs in which the test clocks clk_host itself
  task automatic hold_request(input bit is_write, input logic [11:0] address, input logic [31:0] value);
    write = is_write;
    addr = address;
    wdata = value;
    req = 1'b1;
  endtask

  task automatic drop_request();
    req = 1'b0;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] unused;
    bit ok;
    @(posedge clk);
    access(1'b1, address, value, unused, ok);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] value);
    bit ok;
    @(posedge clk);
    access(1'b0, address, 32'h0, value, ok);
  endtask

  // read and compare
  task automatic expect_register(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected,
                                 input string what);
    logic [31:0] value;
    bit ok;
    @(posedge clk);
    access(1'b0, address, 32'h0, value, ok);
    if (ok && (value & mask) !== (expected & mask)) begin
      errors++;
      $display("BENCH FAIL: %s: register 0x%03x reads 0x%08x, expected 0x%08x (mask 0x%08x) at %0t", what, address,
               value, expected, mask, $time);
    end
  endtask

endmodule
