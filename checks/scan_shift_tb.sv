// Scan shift through every chain
`timescale 1ns / 1ps

module scan_shift_tb;

  // chain count of the netlist, written by checks/scan_chains.tcl
  `include "scan_chains.svh"

  localparam int MAX_CYCLES = 16384;
  localparam int MARGIN = 256;
  localparam real QUARTER_PERIOD = 10.0;

  logic              scan_clk;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  int length [CHAINS];
  bit inverted [CHAINS];
  bit stream [CHAINS][MAX_CYCLES];
  logic seen [CHAINS][MAX_CYCLES];
  int cycles;
  int failures;
  int value;

  // design in shift: test mode, scan enable, resets released
  utr dut (
    .clk_dsp       (1'b0),
    .clk_cnv       (1'b0),
    .clk_host      (1'b0),
    .rst_dsp_n     (1'b1),
    .rst_cnv_n     (1'b1),
    .rst_host_n    (1'b1),
    .afe_rx_valid  (1'b0),
    .afe_rx_line   (5'd0),
    .afe_rx_data   (16'd0),
    .afe_tx_valid  (),
    .afe_tx_line   (),
    .afe_tx_data   (),
    .net_btx_valid (1'b0),
    .net_btx_line  (5'd0),
    .net_btx_data  (8'd0),
    .net_btx_ready (),
    .net_dtx_valid (1'b0),
    .net_dtx_line  (5'd0),
    .net_dtx_data  (8'd0),
    .net_dtx_ready (),
    .net_brx_valid (),
    .net_brx_line  (),
    .net_brx_data  (),
    .net_brx_ready (1'b0),
    .net_drx_valid (),
    .net_drx_line  (),
    .net_drx_data  (),
    .net_drx_ready (1'b0),
    .reg_req       (1'b0),
    .reg_write     (1'b0),
    .reg_addr      (12'd0),
    .reg_wdata     (32'd0),
    .reg_ack       (),
    .reg_rdata     (),
    .scan_clk      (scan_clk),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .test_cap_sel  (2'd0),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // chain flops whose clock pin is not at the level of scan_clk
  function automatic int clock_misses(logic level);
    int misses;
    misses = 0;
    `include "clock_check.svh"
    return misses;
  endfunction

  // a different pseudo-random stream for each chain
  function automatic void make_streams();
    logic [30:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 31'h1234567 + 31'(chain * 7919);
      for (int cycle = 0; cycle < MAX_CYCLES; cycle++) begin
        stream[chain][cycle] = state[30];
        state = {state[29:0], state[30] ^ state[27]};
      end
    end
  endfunction

  // shifts after which a chain's stream appears, or -1
  function automatic int arrival(int chain);
    bit match;
    for (int delay = 0; delay + MARGIN <= cycles; delay++) begin
      match = 1;
      for (int cycle = delay; cycle < cycles && match; cycle++) begin
        if (seen[chain][cycle] !== (stream[chain][cycle - delay] ^ inverted[chain])) begin
          match = 0;
        end
      end
      if (match) begin
        return delay;
      end
    end
    return -1;
  endfunction

  initial begin
    // chain lengths traced from the netlist
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        $display("scan shift: no length for chain %0d", chain);
        $display("SCAN SHIFT FAIL");
        $finish;
      end
      length[chain] = value;
      value = 0;
      void'($value$plusargs($sformatf("inverted%0d=%%d", chain), value));
      inverted[chain] = value[0];
      if (length[chain] + MARGIN > cycles) begin
        cycles = length[chain] + MARGIN;
      end
    end
    if (cycles > MAX_CYCLES) begin
      $display("scan shift: %0d cycles exceed the bench's %0d", cycles, MAX_CYCLES);
      $display("SCAN SHIFT FAIL");
      $finish;
    end
    make_streams();

    // clock path: every chain flop follows scan_clk through the controllers and gates
    scan_clk = 0;
    #(QUARTER_PERIOD);
    value = clock_misses(1'b0);
    scan_clk = 1;
    #(QUARTER_PERIOD);
    value += clock_misses(1'b1);
    scan_clk = 0;
    #(QUARTER_PERIOD);
    value += clock_misses(1'b0);
    if (value != 0) begin
      $display("scan shift: %0d clock pin levels of chain flops did not follow scan_clk", value);
      $display("SCAN SHIFT FAIL");
      $finish;
    end
    $display("scan shift: every chain flop's clock pin follows scan_clk");

    // The cell models have no delays, so a tree's levels become delta
    // cycles and a flop on a deeper branch would take its neighbour's new
    // value. With the clock path checked above, the shift runs on ideal
    // clocks at every chain flop, and hold is left to timing sign-off.
    `include "clock_force.svh"
    $display("scan shift: %0d shifts on scan_clk, test_mode 1, scan_en 1", cycles);

    // shift: new bits after each falling edge, scan_out read just before the rising one
    scan_clk = 0;
    scan_in = '0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(QUARTER_PERIOD);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        scan_in[chain] = stream[chain][cycle];
      end
      #(QUARTER_PERIOD);
      scan_clk = 1;
      #(2 * QUARTER_PERIOD);
      scan_clk = 0;
      if (cycle % 1000 == 999) begin
        $display("scan shift: %0d shifts done", cycle + 1);
      end
    end

    // each chain shows its stream after exactly its length
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int first_miss;
      first_miss = -1;
      for (int cycle = length[chain]; cycle < cycles; cycle++) begin
        if (first_miss < 0 && seen[chain][cycle] !== (stream[chain][cycle - length[chain]] ^ inverted[chain])) begin
          first_miss = cycle;
        end
      end
      if (first_miss < 0) begin
        $display("scan shift: chain %0d passed, %0d flops, stream seen at scan_out[%0d] after %0d shifts (%0d bits compared)",
                 chain, length[chain], chain, length[chain], cycles - length[chain]);
      end else begin
        failures++;
        $display("scan shift: chain %0d FAILED, %0d flops, scan_out[%0d] is %b at shift %0d where %b was due; stream arrives after %0d shifts (-1: never)",
                 chain, length[chain], chain, seen[chain][first_miss], first_miss,
                 stream[chain][first_miss - length[chain]] ^ inverted[chain], arrival(chain));
      end
    end
    if (failures == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL (%0d of %0d chains)", failures, CHAINS);
    end
    $finish;
  end

endmodule
