// U-interface transceiver testbench

`timescale 1ns / 1ps

module utr_tb;
  import utr_tb_pkg::*;

`ifdef UTR_BENCH_LINES
  localparam int LINES = `UTR_BENCH_LINES;
`else
  localparam int LINES = 32;
`endif

  // specification's minimum reset length and settling times
  localparam real RESET_NS = 160.0;
  localparam int CLEAR_CYCLES = 512;

  // clocks
  logic clk_dsp = 0;
  logic clk_cnv = 0;
  logic clk_host = 0;
  logic scan_clk = 0;
  real dsp_period = 10.0;
  real cnv_period = 16.276;
  real host_period = 40.0;
  real scan_period = 40.0;
  bit scan_clock_run = 1;

  // resets and test pins; the resets start high so that their first assertion is an edge
  logic rst_dsp_n = 1;
  logic rst_cnv_n = 1;
  logic rst_host_n = 1;
  logic scan_en = 0;
  logic test_mode = 0;
  logic [1:0] test_cap_sel = 0;
  logic [13:0] scan_in = 0;
  logic [13:0] scan_out;

  // ports
  logic        afe_rx_valid;
  logic [4:0]  afe_rx_line;
  logic [15:0] afe_rx_data;
  logic        afe_tx_valid;
  logic [4:0]  afe_tx_line;
  logic [11:0] afe_tx_data;
  logic        net_btx_valid;
  logic [4:0]  net_btx_line;
  logic [7:0]  net_btx_data;
  logic        net_btx_ready;
  logic        net_dtx_valid;
  logic [4:0]  net_dtx_line;
  logic [7:0]  net_dtx_data;
  logic        net_dtx_ready;
  logic        net_brx_valid;
  logic [4:0]  net_brx_line;
  logic [7:0]  net_brx_data;
  logic        net_brx_ready;
  logic        net_drx_valid;
  logic [4:0]  net_drx_line;
  logic [7:0]  net_drx_data;
  logic        net_drx_ready;
  logic        reg_req;
  logic        reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  int btx_accepted [32];
  int dtx_accepted [32];
  int btx_limit [32];
  int dtx_limit [32];
  int brx_produced [32];
  int drx_produced [32];

  // core
`ifdef UTR_BENCH_LINES
  utr #(.LINES(LINES)) dut (.*);
`else
  utr dut (.*);
`endif

  // AFE and far end
  afe_model #(.LINES(LINES)) u_afe (
    .clk_cnv      (clk_cnv),
    .rst_cnv_n    (rst_cnv_n),
    .afe_tx_valid (afe_tx_valid),
    .afe_tx_line  (afe_tx_line),
    .afe_tx_data  (afe_tx_data),
    .afe_rx_valid (afe_rx_valid),
    .afe_rx_line  (afe_rx_line),
    .afe_rx_data  (afe_rx_data)
  );

  far_end_rx #(.LINES(LINES)) u_far_rx (
    .clk_cnv      (clk_cnv),
    .rst_cnv_n    (rst_cnv_n),
    .afe_tx_valid (afe_tx_valid),
    .afe_tx_line  (afe_tx_line),
    .afe_tx_data  (afe_tx_data),
    .btx_accepted (btx_accepted),
    .dtx_accepted (dtx_accepted)
  );

  always_comb begin
    for (int line = 0; line < 32; line++) begin
      brx_produced[line] = u_afe.b_index[line];
      drx_produced[line] = u_afe.d_index[line];
    end
  end

  // network side
  net_tx_driver #(.LINES(LINES), .STREAM(STREAM_BTX)) u_btx (
    .clk      (clk_dsp),
    .valid    (net_btx_valid),
    .line     (net_btx_line),
    .data     (net_btx_data),
    .ready    (net_btx_ready),
    .limit    (btx_limit),
    .accepted (btx_accepted)
  );

  net_tx_driver #(.LINES(LINES), .STREAM(STREAM_DTX)) u_dtx (
    .clk      (clk_dsp),
    .valid    (net_dtx_valid),
    .line     (net_dtx_line),
    .data     (net_dtx_data),
    .ready    (net_dtx_ready),
    .limit    (dtx_limit),
    .accepted (dtx_accepted)
  );

  net_rx_monitor #(.LINES(LINES), .STREAM(STREAM_BRX)) u_brx (
    .clk      (clk_dsp),
    .valid    (net_brx_valid),
    .line     (net_brx_line),
    .data     (net_brx_data),
    .ready    (net_brx_ready),
    .produced (brx_produced)
  );

  net_rx_monitor #(.LINES(LINES), .STREAM(STREAM_DRX)) u_drx (
    .clk      (clk_dsp),
    .valid    (net_drx_valid),
    .line     (net_drx_line),
    .data     (net_drx_data),
    .ready    (net_drx_ready),
    .produced (drx_produced)
  );

  reg_master u_reg (
    .clk   (clk_host),
    .req   (reg_req),
    .write (reg_write),
    .addr  (reg_addr),
    .wdata (reg_wdata),
    .ack   (reg_ack),
    .rdata (reg_rdata)
  );

  // Pace each transmit stream like a network side that follows the line rate. Once the far-end
  // receiver is aligned, a line may hold at most two pairs and two D octets beyond what the far
  // end has decoded, so its buffer never overflows. Before that, one pair every 10 blocks and one
  // D octet every 20 blocks keep the buffers nearly empty. A flooded line gets twelve pairs and
  // six D octets more, until the far end has passed the octets sent during the flood, some of
  // which the core drops.
  bit flood [32];
  bit flood_tail [32];
  int flood_mark_b [32];
  int flood_mark_d [32];
  int b_slow [32];
  int d_slow [32];

  initial begin
    for (int line = 0; line < 32; line++) begin
      flood[line] = 0;
      flood_tail[line] = 0;
      b_slow[line] = 2;
      d_slow[line] = 1;
    end
    forever begin
      #(250000.0);
      for (int line = 0; line < 32; line++) b_slow[line] = (btx_accepted[line] & ~1) + 2;
      #(250000.0);
      for (int line = 0; line < 32; line++) begin
        b_slow[line] = (btx_accepted[line] & ~1) + 2;
        d_slow[line] = dtx_accepted[line] + 1;
      end
    end
  end

  task automatic flood_line(int line, real time_us);
    flood[line] = 1;
    flood_tail[line] = 1;
    #(time_us * 1000.0);
    flood_mark_b[line] = btx_accepted[line];
    flood_mark_d[line] = dtx_accepted[line];
    flood[line] = 0;
  endtask

  // A run too short for the far end to align paces by time alone: one pair and two D octets at
  // the start, then a pair every 125 us and a D octet every 500 us, a frame's average rate. A
  // line is offered at most three pairs and two D octets in the first 375 us, so none is dropped.
  bit time_paced = 0;
  real pace_start = 0.0;

  always @(posedge clk_dsp) begin
    if (dsp_cycles % 16 == 0) for (int line = 0; line < 32; line++) begin
      if (time_paced) begin
        btx_limit[line] = 2 + 2 * int'($floor(($realtime - pace_start) / 125000.0));
        dtx_limit[line] = 2 + int'($floor(($realtime - pace_start) / 500000.0));
        continue;
      end
      btx_limit[line] = u_far_rx.b_aligned[line] ? u_far_rx.b_expect[line] + 4 : b_slow[line];
      dtx_limit[line] = u_far_rx.d_aligned[line] ? u_far_rx.d_expect[line] + 2 : d_slow[line];
      if (flood_tail[line] && !flood[line] && u_far_rx.b_expect[line] >= flood_mark_b[line]
          && u_far_rx.d_expect[line] >= flood_mark_d[line]) begin
        flood_tail[line] = 0;
      end
      if (flood_tail[line]) begin
        btx_limit[line] += 24;
        dtx_limit[line] += 6;
      end
    end
  end

  // clock generators; periods may change during a run
  initial begin
    #(0.37);
    forever begin
      #(dsp_period / 2.0) clk_dsp = ~clk_dsp;
    end
  end

  initial begin
    #(1.91);
    forever begin
      #(cnv_period / 2.0) clk_cnv = ~clk_cnv;
    end
  end

  initial begin
    #(3.3);
    forever begin
      #(host_period / 2.0) clk_host = ~clk_host;
    end
  end

  initial begin
    #(5.1);
    forever begin
      #(scan_period / 2.0);
      if (scan_clock_run) scan_clk = ~scan_clk;
      else scan_clk = 0;
    end
  end

  // cycle counters
  longint dsp_cycles = 0;
  always @(posedge clk_dsp) dsp_cycles++;

  // bench errors outside the components
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 30) $display("BENCH FAIL: %s at %0t", message, $time);
  endfunction

  // no port takes or offers a transfer while the logic behind it is in reset; the checks start
  // once the resets of power-up have acted on a random start state
  bit port_checks = 0;
  initial #(100.0) port_checks = 1;

  always @(posedge clk_dsp) begin
    if (!rst_dsp_n && test_mode == 0 && port_checks) begin
      if (net_btx_ready || net_dtx_ready) fail("transmit stream ready during the clk_dsp reset");
      if (net_brx_valid || net_drx_valid) fail("receive stream valid during the clk_dsp reset");
    end
  end

  always @(posedge clk_host) begin
    if (!rst_host_n && test_mode == 0 && port_checks && reg_ack) fail("register acknowledge during the clk_host reset");
  end

  always @(posedge clk_cnv) begin
    if (!rst_cnv_n && test_mode == 0 && port_checks && afe_tx_valid) fail("DAC code during the clk_cnv reset");
  end

  // Transmit ready is high from the first cycle after the clk_dsp reset, whatever the lines do.
  // The release cycle in pin terms is an open point of the specification, so the checks below
  // start a few cycles after the synchronized reset has risen.
  localparam int SETTLE_CYCLES = 8;
  int dsp_released = 0;
  always @(posedge clk_dsp) begin
    if (!rst_dsp_n || test_mode) begin
      dsp_released = 0;
    end else begin
      if (dsp_released < SETTLE_CYCLES) dsp_released++;
      if (dsp_released >= SETTLE_CYCLES && port_checks && !(net_btx_ready === 1'b1 && net_dtx_ready === 1'b1)) begin
        fail($sformatf("transmit stream ready low (B %b, D %b) outside the clk_dsp reset", net_btx_ready, net_dtx_ready));
      end
    end
  end

  // clk_dsp cycles from the start of a register write to its execute cycle, about
  localparam int WRITE_CYCLES = 10;

  // clk_dsp edges since the last release of rst_dsp_n, edge 1 the first
  longint dsp_release_edges = -1;
  always @(posedge rst_dsp_n) dsp_release_edges = 0;
  always @(negedge rst_dsp_n) dsp_release_edges = -1;
  always @(posedge clk_dsp) if (dsp_release_edges >= 0) dsp_release_edges++;

  // Exact release after a clk_dsp reset: counting the first clk_dsp edge after rst_dsp_n rises as
  // edge 1, both transmit readies are low after edges 1 to 3 and high after edge 4. Each edge
  // samples the value that the edge before it left.
  int dsp_edge = -1;
  real dsp_rise_ns = -1.0;
  real dsp_edge_ns = -1.0;

  always @(posedge rst_dsp_n) begin
    dsp_rise_ns = $realtime;
    dsp_edge = 0;

    // a pin that meets a clock edge may count either way
    if (dsp_edge_ns == $realtime) dsp_edge = -1;
  end

  always @(negedge rst_dsp_n) dsp_edge = -1;

  always @(posedge clk_dsp) begin
    dsp_edge_ns = $realtime;
    if (dsp_edge == 0 && dsp_rise_ns == $realtime) dsp_edge = -1;
    if (dsp_edge >= 0 && dsp_edge < 5 && rst_dsp_n && test_mode == 0 && port_checks) begin
      if (dsp_edge >= 1 && dsp_edge <= 3 && {net_btx_ready, net_dtx_ready} !== 2'b00) begin
        fail($sformatf("transmit ready high after clk_dsp edge %0d of the release", dsp_edge));
      end
      if (dsp_edge == 4 && {net_btx_ready, net_dtx_ready} !== 2'b11) begin
        fail("transmit ready not high after clk_dsp edge 4 of the release");
      end
      dsp_edge++;
    end
  end

  // no unknown value on a handshake or on an output whose valid is high
  always @(posedge clk_dsp) begin
    if (rst_dsp_n && test_mode == 0 && port_checks && dsp_released >= SETTLE_CYCLES) begin
      if ($isunknown({net_btx_ready, net_dtx_ready, net_brx_valid, net_drx_valid})) fail("unknown net_* valid or ready");
      if (net_brx_valid === 1'b1 && $isunknown({net_brx_line, net_brx_data})) fail("unknown net_brx line or data");
      if (net_drx_valid === 1'b1 && $isunknown({net_drx_line, net_drx_data})) fail("unknown net_drx line or data");
    end
  end

  int cnv_released = 0;
  always @(posedge clk_cnv) begin
    if (!rst_cnv_n || test_mode) begin
      cnv_released = 0;
    end else begin
      if (cnv_released < SETTLE_CYCLES) cnv_released++;
      if (cnv_released >= SETTLE_CYCLES && port_checks) begin
        if ($isunknown(afe_tx_valid)) fail("unknown afe_tx_valid");
        if (afe_tx_valid === 1'b1 && $isunknown({afe_tx_line, afe_tx_data})) fail("unknown afe_tx line or data");
      end
    end
  end

  int host_released = 0;
  always @(posedge clk_host) begin
    if (!rst_host_n || test_mode) begin
      host_released = 0;
    end else begin
      if (host_released < SETTLE_CYCLES) host_released++;
      if (host_released >= SETTLE_CYCLES && port_checks) begin
        if ($isunknown(reg_ack)) fail("unknown reg_ack");
        if (reg_ack === 1'b1 && $isunknown(reg_rdata)) fail("unknown reg_rdata with reg_ack");
      end
    end
  end

  // scan outputs stay 0 in the functional mode
  always @(posedge clk_dsp) begin
    if (test_mode == 0 && scan_out != '0) fail("scan_out not 0 in the functional mode");
  end

  // AFE bus: one code every fourth cycle, in line order
  int last_tx_line = -1;
  int cnv_since_code = 0;
  longint cnv_active_cycles = 0;
  longint dac_codes = 0;
  always @(posedge clk_cnv) begin
    if (!rst_cnv_n || test_mode) begin
      last_tx_line = -1;
      cnv_since_code = 0;
    end else begin
      cnv_since_code++;
      cnv_active_cycles++;
      if (afe_tx_valid) begin
        dac_codes++;
        if (afe_tx_line >= LINES) fail($sformatf("DAC code for line %0d", afe_tx_line));
        if (last_tx_line >= 0) begin
          if (int'(afe_tx_line) != (last_tx_line + 1) % LINES) begin
            fail($sformatf("DAC code for line %0d after line %0d", afe_tx_line, last_tx_line));
          end
          if (int'(afe_tx_line) == last_tx_line + 1 && cnv_since_code != 4) begin
            fail($sformatf("DAC codes %0d cycles apart", cnv_since_code));
          end
        end
        last_tx_line = int'(afe_tx_line);
        cnv_since_code = 0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // register helpers

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CONTROL = 12'h001;
  localparam logic [11:0] STATUS = 12'h002;
  localparam logic [11:0] COEF_ADDR = 12'h004;
  localparam logic [11:0] COEF_DATA = 12'h005;
  localparam logic [11:0] LINE_ENABLE = 12'h010;
  localparam logic [11:0] LINE_SYNC = 12'h011;

  // echo step 13, DFE step 10, adaptation on
  localparam logic [31:0] CONTROL_RESET = 32'h0000_01AD;

  logic [31:0] line_mask;
  logic [31:0] control_value;

  function automatic logic [11:0] count_address(int line, int kind);
    return 12'(12'h100 + 4 * line + kind);
  endfunction

  task automatic read_count(int line, int kind, output int value);
    logic [31:0] data;
    u_reg.read_register(count_address(line, kind), data);
    value = int'(data[7:0]);
  endtask

  task automatic clear_counts();
    for (int line = 0; line < LINES; line++) begin
      for (int kind = 0; kind < 4; kind++) u_reg.write_register(count_address(line, kind), 32'h0);
    end
  endtask

  task automatic coef_read(int bank, int address, output logic [31:0] value);
    u_reg.write_register(COEF_ADDR, {12'h0, 4'(bank), 7'h0, 9'(address)});
    u_reg.read_register(COEF_DATA, value);
  endtask

  task automatic coef_write(int bank, int address, logic [31:0] value);
    u_reg.write_register(COEF_ADDR, {12'h0, 4'(bank), 7'h0, 9'(address)});
    u_reg.write_register(COEF_DATA, value);
  endtask

  // wait for the clk_dsp memory clear through STATUS
  task automatic wait_clear_done();
    logic [31:0] value;
    int polls;
    polls = 0;
    do begin
      u_reg.read_register(STATUS, value);
      polls++;
    end while (value[0] !== 1'b1 && polls < 100);
    if (value[0] !== 1'b1) fail("STATUS never showed the memory clear done");
  endtask

  // ---------------------------------------------------------------------------
  // traffic control

  task automatic start_traffic(logic [31:0] mask);
    for (int line = 0; line < 32; line++) begin
      u_btx.serve[line] = mask[line];
      u_dtx.serve[line] = mask[line];
      u_brx.active[line] = mask[line];
      u_drx.active[line] = mask[line];
    end
  endtask

  // strict checking once every line of the mask is in sync
  task automatic expect_clean(logic [31:0] mask);
    for (int line = 0; line < 32; line++) begin
      u_far_rx.expect_traffic[line] = mask[line];
      u_far_rx.fill_ok[line] = 0;
      u_far_rx.drop_ok[line] = 0;
      u_brx.gap_ok[line] = 0;
      u_drx.gap_ok[line] = 0;
      u_brx.any_ok[line] = 0;
      u_drx.any_ok[line] = 0;
      u_brx.forgive(line);
      u_drx.forgive(line);
    end
  endtask

  // relaxed checking while lines start or restart
  task automatic expect_restart(logic [31:0] mask);
    for (int line = 0; line < 32; line++) begin
      if (mask[line]) begin
        u_far_rx.expect_traffic[line] = 0;
        u_far_rx.fill_ok[line] = 1;
        u_far_rx.drop_ok[line] = 1;
        u_brx.any_ok[line] = 1;
        u_drx.any_ok[line] = 1;
      end
    end
  endtask

  // configure the core after its clk_dsp reset
  task automatic configure();
    u_reg.write_register(CONTROL, control_value);
    u_reg.write_register(LINE_ENABLE, line_mask);
  endtask

  // wait until LINE_SYNC shows every line of the mask and both far-end checkers are aligned
  task automatic wait_sync(logic [31:0] mask, real timeout_us, string what);
    logic [31:0] value;
    real start;
    bit done;
    start = $realtime;
    done = 0;
    while (!done && $realtime - start < timeout_us * 1000.0) begin
      #(50000.0);
      u_reg.read_register(LINE_SYNC, value);
      if (verbose) $display("%0t: LINE_SYNC 0x%08x", $time, value);
      done = (value & mask) == mask;
      for (int line = 0; line < 32; line++) begin
        if (mask[line] && !(u_far_rx.b_aligned[line] && u_brx.aligned[line] && u_drx.aligned[line])) done = 0;
      end
    end
    if (!done) begin
      fail($sformatf("%s: lines not in sync after %0.0f us (LINE_SYNC 0x%08x)", what, timeout_us, value));
      for (int line = 0; line < 32; line++) begin
        if (mask[line] && !(value[line] && u_far_rx.b_aligned[line] && u_brx.aligned[line] && u_drx.aligned[line])) begin
          $display("  line %0d: LINE_SYNC %0d, transmit aligned %0d (frames %0d), receive aligned %0d/%0d (octets %0d)",
                   line, value[line], u_far_rx.b_aligned[line], u_far_rx.frames[line], u_brx.aligned[line],
                   u_drx.aligned[line], u_brx.octets[line]);
        end
      end
    end else begin
      $display("%s: all lines in sync after %0.1f us", what, ($realtime - start) / 1000.0);
    end
  endtask

  // ---------------------------------------------------------------------------
  // resets

  task automatic pulse_reset(bit dsp, bit cnv, bit host, real length_ns);
    if (dsp) rst_dsp_n = 0;
    if (cnv) rst_cnv_n = 0;
    if (host) rst_host_n = 0;
    if (dsp) begin
      u_btx.core_reset_request = 1;
      u_dtx.core_reset_request = 1;
      for (int line = 0; line < 32; line++) begin
        u_brx.restart(line);
        u_drx.restart(line);
        u_far_rx.restart_alignment(line);
      end
    end
    #(length_ns);
    if (dsp) rst_dsp_n = 1;
    if (cnv) rst_cnv_n = 1;
    if (host) rst_host_n = 1;
  endtask

  // Assert every reset no earlier than 1 ns. A reset that is low from time 0 has no falling edge
  // in simulation, so flops behind a closed clock gate would keep their random start values.
  task automatic assert_all_resets();
    if ($realtime < 1.0) #(1.0 - $realtime);
    rst_dsp_n = 0;
    rst_cnv_n = 0;
    rst_host_n = 0;
  endtask

  // power-up: every reset low, then released at the minimum length
  //
  // The simulator resets a register on the falling edge of its reset. A reset synchronizer that
  // starts low from its random start value gives its domain no falling edge, so flops behind a
  // closed clock gate would keep their random start values. The first reset is therefore
  // released until every synchronizer has risen and then asserted again. The far end ignores
  // the DAC codes of that first release, which may still come from those start values.
  task automatic power_up();
    u_far_rx.listening = 0;
    assert_all_resets();
    #(RESET_NS + 20.0);
    rst_cnv_n = 1;
    rst_dsp_n = 1;
    rst_host_n = 1;
    #(4.0 * host_period);
    assert_all_resets();
    u_far_rx.listening = 1;
    #(RESET_NS + 20.0);
    rst_cnv_n = 1;
    #(7.0);
    rst_dsp_n = 1;
    #(11.0);
    rst_host_n = 1;
    u_reg.expect_register(ID, 32'hFFFF_FFFF, {16'h5554, 8'h01, 3'b0, 5'(LINES)}, "ID after reset");
    u_reg.expect_register(CONTROL, 32'hFFFF_FFFF, CONTROL_RESET, "CONTROL reset value");
    u_reg.expect_register(LINE_ENABLE, 32'hFFFF_FFFF, 32'h0, "LINE_ENABLE reset value");
    wait_clear_done();
  endtask

  // ---------------------------------------------------------------------------
  // channel set-up

  int pulse_file [32];
  int echo_file [32];

  localparam real PI = 3.14159265358979;

  // post-cursors of the tail channel at the eye centre, 4096 to a symbol
  localparam int TAIL_CURSOR [2] = '{819, 410};

  // raised cosine of the channel pulse (roll-off 0.5, four AFE samples a symbol) at time t in samples
  function automatic real raised_cosine(real t);
    real x;
    x = t / 4.0;
    if (x < 1.0e-9 && x > -1.0e-9) return 1.0;
    if ((x * x - 1.0) < 1.0e-9 && (x * x - 1.0) > -1.0e-9) return 0.0;
    return $sin(PI * x) / (PI * x) * $cos(0.5 * PI * x) / (1.0 - x * x);
  endfunction

  // Give a line the channel pulse moved by a fraction of an AFE sample, scaled as the pulse file.
  // A later pulse moves the line's eye to a later interpolator phase, 2^19 a sample.
  task automatic move_pulse(int line, real shift);
    real scale;
    scale = real'(pulse_file[11]) / raised_cosine(11.0 - 11.5);
    for (int i = 0; i < 32; i++) u_afe.line_pulse[line][i] = int'(scale * raised_cosine(real'(i) - 11.5 - shift));
    u_afe.own_pulse[line] = 1;
  endtask

  // post-cursor channel of a line
  task automatic give_tail(int line);
    for (int i = 0; i < 32; i++) begin
      u_afe.line_pulse[line][i] = pulse_file[i];
      if (i >= 4) u_afe.line_pulse[line][i] += pulse_file[i - 4] * TAIL_CURSOR[0] / 4096;
      if (i >= 8) u_afe.line_pulse[line][i] += pulse_file[i - 8] * TAIL_CURSOR[1] / 4096;
    end
    u_afe.own_pulse[line] = 1;
  endtask

  task automatic load_channel();
    $readmemh("tests/cases/channel_pulse.hex", pulse_file);
    for (int i = 0; i < 32; i++) u_afe.pulse[i] = pulse_file[i];
    for (int line = 0; line < 32; line++) begin
      u_afe.sample_phase[line] = (line % 2 + 1) % 4;
      u_afe.lead_symbols[line] = 12 + line % 3;
    end

    // Line 6 samples a quarter symbol earlier than the other even lines, so its eye lies half a
    // T/2 step from the timing loop's reset phase, and the loop must move the phase before the
    // line can lock.
    u_afe.sample_phase[6] = 0;
  endtask

  // short echo path of every line, a few percent of the far-end level
  task automatic load_echo(string file);
    $readmemh(file, echo_file);
    u_afe.echo_taps = 0;
    for (int i = 0; i < 16; i++) begin
      if (echo_file[2 * i + 1] != 0) begin
        u_afe.echo_delay[u_afe.echo_taps] = echo_file[2 * i];
        u_afe.echo_gain[u_afe.echo_taps] = echo_file[2 * i + 1];
        u_afe.echo_taps++;
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // results


  // state of every checker, for a failing run
  function automatic void status_report();
    for (int line = 0; line < LINES; line++) begin
      $display("line %2d: far end sync %0d frames %0d pairs %0d fills %0d aligned %0d/%0d | receive B %0d aligned %0d D %0d | sent B %0d D %0d",
               line, u_far_rx.sync_state[line], u_far_rx.frames[line], u_far_rx.pairs[line], u_far_rx.fills[line],
               u_far_rx.b_aligned[line], u_far_rx.d_aligned[line], u_brx.octets[line], u_brx.aligned[line],
               u_drx.octets[line], btx_accepted[line], dtx_accepted[line]);
    end
  endfunction

  task automatic final_report();
    int total;
    total = errors + u_far_rx.errors + u_brx.errors + u_drx.errors + u_reg.errors;
    $display("far-end receiver: %0d DAC codes checked, frames per line 0/%0d: %0d/%0d", u_far_rx.codes_checked,
             LINES - 1, u_far_rx.frames[0], u_far_rx.frames[LINES - 1]);
    for (int line = 0; line < LINES; line++) begin
      $display("line %2d: transmit pairs %0d fills %0d drops %0d D %0d | receive B %0d checked %0d gaps %0d D %0d checked %0d",
               line, u_far_rx.pairs[line], u_far_rx.fills[line], u_far_rx.drops[line], u_far_rx.d_octets[line],
               u_brx.octets[line], u_brx.checked[line], u_brx.gaps[line], u_drx.octets[line], u_drx.checked[line]);
    end
    $display("errors: bench %0d, far-end receiver %0d, B receive %0d, D receive %0d, register port %0d", errors,
             u_far_rx.errors, u_brx.errors, u_drx.errors, u_reg.errors);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", total);
    end
    $finish;
  endtask

  // every line of the mask checked some octets in both directions since the last mark
  int mark_b [32];
  int mark_d [32];
  int mark_pairs [32];

  function automatic void mark_progress();
    for (int line = 0; line < 32; line++) begin
      mark_b[line] = u_brx.checked[line];
      mark_d[line] = u_drx.checked[line];
      mark_pairs[line] = u_far_rx.pairs[line];
    end
  endfunction

  task automatic expect_progress(logic [31:0] mask, int minimum, string what);
    for (int line = 0; line < 32; line++) begin
      if (!mask[line]) continue;
      if (u_brx.checked[line] - mark_b[line] < minimum) begin
        fail($sformatf("%s: line %0d checked only %0d received B octets", what, line, u_brx.checked[line] - mark_b[line]));
      end
      if (u_drx.checked[line] - mark_d[line] < minimum / 16) begin
        fail($sformatf("%s: line %0d checked only %0d received D octets", what, line, u_drx.checked[line] - mark_d[line]));
      end
      if (u_far_rx.pairs[line] - mark_pairs[line] < minimum / 2) begin
        fail($sformatf("%s: line %0d sent only %0d B pairs", what, line, u_far_rx.pairs[line] - mark_pairs[line]));
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // tests

  `include "utr_tb_tests.svh"

  // watchdog
  real watchdog_us = 30000.0;
  initial begin
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    #(watchdog_us * 1000.0);
    $display("BENCH FAIL: watchdog expired at %0t", $time);
    status_report();
    $finish;
  end

  string test_name;
  bit verbose = 0;
  initial begin
    real period;

    // Wait for every component to set its defaults, because the order of
    // the initial blocks at time 0 is free and a simulator may start here.
    #0;
    verbose = $test$plusargs("verbose");
    if ($value$plusargs("period_ns=%f", period)) dsp_period = period;
    if ($value$plusargs("cnv_period_ns=%f", period)) cnv_period = period;

    // slow clk_dsp by the PLL margin, so that blocks arrive as fast as the round takes them
    if ($value$plusargs("dsp_slow_ppm=%f", period)) dsp_period = dsp_period * (1.0 + period * 1.0e-6);
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    line_mask = LINES == 32 ? 32'hFFFF_FFFF : (32'h1 << LINES) - 1;
    control_value = CONTROL_RESET;
    load_channel();
    load_echo("tests/cases/echo_short.hex");
    if (u_afe.check_far_end("tests/cases/far_end_frames.hex") != 0) fail("far-end symbols differ from the reference model");
    $display("test %s, LINES %0d, clk_dsp %0.3f ns, clk_cnv %0.3f ns", test_name, LINES, dsp_period, cnv_period);
    run_test(test_name);
    final_report();
  end

endmodule
