// Testbench runs

task automatic wait_us(real time_us);
  #(time_us * 1000.0);
endtask

// bring every line of the mask up from power-up to strict checking
task automatic bring_up(logic [31:0] mask, real timeout_us);
  power_up();
  line_mask = mask;
  configure();
  start_traffic(mask);
  expect_restart(mask);
  wait_sync(mask, timeout_us, "bring-up");
  wait_us(150.0);
  expect_clean(mask);
endtask

// counters of every line must match the expected values
task automatic expect_counts(int expected [32][4], string what);
  int count;
  for (int line = 0; line < LINES; line++) begin
    for (int kind = 0; kind < 4; kind++) begin
      read_count(line, kind, count);
      if (count != expected[line][kind]) begin
        fail($sformatf("%s: line %0d counter %0d reads %0d, expected %0d", what, line, kind, count, expected[line][kind]));
      end
    end
  end
endtask

function automatic void zero_counts(output int counts [32][4]);
  for (int line = 0; line < 32; line++) begin
    for (int kind = 0; kind < 4; kind++) counts[line][kind] = 0;
  end
endfunction

// B octets for one line, one after another on net_btx
task automatic inject_octets(int line, int number);
  int start;
  start = u_btx.injected;
  for (int i = 0; i < number; i++) begin
    u_btx.inject_line = 5'(line);
    u_btx.inject_data = 8'(i);
    u_btx.inject_request = 1;
    wait (u_btx.injected == start + i + 1);
  end
endtask

// ---------------------------------------------------------------------------
// sustained traffic on every line, with the throughput figure

// lines of the workload whose channel has post-cursor ISI
localparam logic [31:0] TAIL_LINES = (32'h1 << 2) | (32'h1 << 9) | (32'h1 << 19) | (32'h1 << 28);

task automatic test_workload();
  int frames;
  longint cycles_start;
  longint samples_start [32];
  int faults_start [32];
  int checked_start [32];
  real visits;
  int good_lines;
  int counts [32][4];

  frames = 1;
  void'($value$plusargs("frames=%d", frames));
  for (int line = 0; line < 32; line++) if (TAIL_LINES[line]) give_tail(line);
  bring_up(line_mask, 12000.0);
  clear_counts();

  // The figure counts clk_dsp cycles in a window of whole frames and divides them by the receive
  // blocks that the AFE delivered in that window (12 samples a block). A line's blocks count as
  // visits only if every received octet of the line in the window arrived in order and its octet
  // count matches its blocks (16 B octets per 40 blocks, within a pair and a half).
  mark_progress();
  cycles_start = dsp_cycles;
  for (int line = 0; line < 32; line++) begin
    samples_start[line] = u_afe.sample_count[line];
    faults_start[line] = u_brx.window_faults[line] + u_drx.window_faults[line];
    checked_start[line] = u_brx.checked[line];
  end
  wait_us(frames * 1000.0);

  visits = 0.0;
  good_lines = 0;
  for (int line = 0; line < LINES; line++) begin
    real blocks;
    real expected_octets;
    int octets;
    blocks = real'(u_afe.sample_count[line] - samples_start[line]) / 12.0;
    expected_octets = blocks * 16.0 / 40.0;
    octets = u_brx.checked[line] - checked_start[line];
    if (u_brx.window_faults[line] + u_drx.window_faults[line] == faults_start[line] && u_brx.aligned[line]
        && real'(octets) > expected_octets - 3.0 && real'(octets) < expected_octets + 3.0) begin
      visits += blocks;
      good_lines++;
    end else begin
      fail($sformatf("workload: line %0d received %0d B octets in the window, expected %0.1f", line, octets,
                     expected_octets));
    end
  end
  if (visits > 0.0) begin
    $display("FIGURE visit_cycles %0.1f", real'(dsp_cycles - cycles_start) / visits);
  end else begin
    fail("workload: no visits counted");
  end
  $display("workload: %0d of %0d lines complete over %0d frames", good_lines, LINES, frames);

  // no event during steady traffic
  zero_counts(counts);
  expect_counts(counts, "workload");

  // The channel's post-cursors at the eye centre are below 2 of the 4096 of a symbol, so the
  // first DFE taps that every line has learnt stay near 0. The adaptation noise and the error of
  // the cubic interpolation between FIR outputs keep them inside +-64. A line that samples off the
  // eye centre learns the ISI of that instant instead. The tail lines have post-cursors of 819
  // and 410, which their slicers see only after the DFE sum. Their first two taps learn them
  // from 0 with a time constant of about 13 ms at dfe_step 10, so they must lie between 0 and
  // the post-cursor, within the same margin.
  for (int line = 0; line < LINES; line++) begin
    for (int tap = 1; tap <= (TAIL_LINES[line] ? 2 : 4); tap++) begin
      logic [31:0] word;
      int value;
      int low;
      int high;
      low = -64;
      high = (TAIL_LINES[line] ? TAIL_CURSOR[tap - 1] : 0) + 64;
      coef_read(8, 16 * line + tap - 1, word);
      value = int'($signed(word[31:16]));
      if (TAIL_LINES[line]) $display("workload: tail line %0d DFE tap %0d reads %0d, post-cursor %0d", line, tap, value, high - 64);
      if (value > high || value < low) fail($sformatf("workload: line %0d DFE tap %0d reads %0d", line, tap, value));
    end
  end

  // The tail lines' taps take about 13 ms to learn their post-cursors at dfe_step 10. At dfe_step
  // 6 they approach them 16 times as fast, from below. A slicer that takes the in-block taps but
  // not the DFE sum of the earlier blocks leaves part of the post-cursors in the error of symbol 0,
  // and the taps then run past the post-cursors.
  u_reg.write_register(CONTROL, (control_value & ~32'h0000_00F0) | 32'h0000_0060);
  for (int step = 0; step < 3; step++) begin
    wait_us(500.0);
    for (int line = 0; line < LINES; line++) begin
      if (!TAIL_LINES[line]) continue;
      for (int tap = 1; tap <= 2; tap++) begin
        logic [31:0] word;
        int value;
        coef_read(8, 16 * line + tap - 1, word);
        value = int'($signed(word[31:16]));
        if (verbose) $display("workload: tail line %0d DFE tap %0d reads %0d at dfe_step 6", line, tap, value);
        if (value > TAIL_CURSOR[tap - 1] + 64 || value < -64) begin
          fail($sformatf("workload: line %0d DFE tap %0d reads %0d at dfe_step 6, post-cursor %0d", line, tap, value,
                         TAIL_CURSOR[tap - 1]));
        end
      end
    end
  end
  u_reg.write_register(CONTROL, control_value);

  expect_progress(line_mask, 16 * frames, "workload");
endtask

// ---------------------------------------------------------------------------
// each reset alone in mid-traffic, then all together

// reset of clk_host during an access, an access in its first cycle after
task automatic host_reset_mid_access();
  logic [31:0] value;
  bit ok;

  // a write withdrawn by the reset still lands or is dropped as a whole
  fork
    begin
      @(posedge clk_host);
      u_reg.access(1'b1, COEF_ADDR, 32'h0003_0055, value, ok);
    end
    begin
      repeat (3) @(posedge clk_host);
      #(3.0);
      rst_host_n = 0;
      u_reg.abort = 1;
    end
  join
  u_reg.abort = 0;
  #(RESET_NS);
  @(posedge clk_host);
  #(1.0);
  rst_host_n = 1;

  // first cycle after the release: a new request, taken normally
  @(posedge clk_host);
  u_reg.access(1'b0, ID, 32'h0, value, ok);
  if (ok && value != {16'h5554, 8'h01, 3'b0, 5'(LINES)}) fail($sformatf("ID reads 0x%08x after the clk_host reset", value));
  u_reg.read_register(COEF_ADDR, value);
  if (value != 32'h0 && value != 32'h0003_0055) fail($sformatf("COEF_ADDR reads 0x%08x after a withdrawn write", value));
endtask

// reset of clk_dsp with a register access waiting and an octet offered through the reset
task automatic dsp_reset_mid_traffic();
  logic [31:0] value;
  bit ok;
  int count;

  // quiet transmit streams, then one B octet for line 0 offered through the reset
  for (int line = 0; line < 32; line++) begin
    u_btx.serve[line] = 0;
    u_dtx.serve[line] = 0;
  end
  wait_us(2.0);
  expect_restart(line_mask);
  fork
    pulse_reset(1, 0, 0, RESET_NS);
    begin
      repeat (4) @(posedge clk_dsp);
      u_btx.inject_line = 5'd0;
      u_btx.inject_data = 8'h5A;
      u_btx.inject_request = 1;
    end
    begin
      // a request raised during the reset is made after it and reads the reset value
      #(RESET_NS / 2.0);
      @(posedge clk_host);
      u_reg.access(1'b0, CONTROL, 32'h0, value, ok);
      if (ok && value != CONTROL_RESET) fail($sformatf("CONTROL read through a clk_dsp reset gives 0x%08x", value));
    end
  join
  wait (u_btx.injected == 1);

  // every line is inactive after the reset, so that octet is dropped and counted
  wait_us(1.0);
  read_count(0, 1, count);
  if (count != 1) fail($sformatf("line 0 drop counter reads %0d after an octet for the inactive line", count));
  wait_clear_done();
  configure();
  start_traffic(line_mask);
endtask

// Relaxed transmit checking, and receive sinks that accept one gap per line but no octet that
// the far end never sent; the gap counts at the start are kept for wait_receive_gap.
int gap_start_b [32];
int gap_start_d [32];

task automatic expect_receive_gap(logic [31:0] mask);
  for (int line = 0; line < 32; line++) begin
    gap_start_b[line] = u_brx.gaps[line];
    gap_start_d[line] = u_drx.gaps[line];
    if (mask[line]) begin
      u_far_rx.expect_traffic[line] = 0;
      u_far_rx.fill_ok[line] = 1;
      u_far_rx.drop_ok[line] = 1;
      u_brx.gap_ok[line] = 1;
      u_drx.gap_ok[line] = 1;
      u_brx.any_ok[line] = 0;
      u_drx.any_ok[line] = 0;
    end
  end
endtask

// wait until both sinks of every line have passed their gap and aligned again after it
task automatic wait_receive_gap(logic [31:0] mask, real timeout_us, string what);
  bit done;
  real start;
  start = $realtime;
  do begin
    done = 1;
    for (int line = 0; line < 32; line++) begin
      if (mask[line] && !(u_brx.gaps[line] > gap_start_b[line] && u_brx.aligned[line]
                          && u_drx.gaps[line] > gap_start_d[line] && u_drx.aligned[line])) done = 0;
    end
    if (!done) wait_us(50.0);
  end while (!done && $realtime - start < timeout_us * 1000.0);
  if (!done) begin
    fail($sformatf("%s: receive sinks not aligned after the gap within %0.0f us", what, timeout_us));
    for (int line = 0; line < 32; line++) begin
      if (mask[line]) begin
        $display("  line %0d: B gaps %0d aligned %0d, D gaps %0d aligned %0d", line, u_brx.gaps[line] - gap_start_b[line],
                 u_brx.aligned[line], u_drx.gaps[line] - gap_start_d[line], u_drx.aligned[line]);
      end
    end
  end else begin
    $display("%s: receive sinks aligned after the gap, %0.1f us after sync", what, ($realtime - start) / 1000.0);
  end
endtask

// no receive overrun and no loss of frame sync counted on any line
task automatic expect_receive_counts_zero(string what);
  int count;
  for (int line = 0; line < LINES; line++) begin
    for (int kind = 2; kind < 4; kind++) begin
      read_count(line, kind, count);
      if (count != 0) fail($sformatf("%s: line %0d counter %0d reads %0d, expected 0", what, line, kind, count));
    end
  end
endtask

task automatic test_resets();
  int counts [32][4];
  logic [31:0] value;

  bring_up(line_mask, 12000.0);

  // clk_host alone: traffic goes on with no gap
  mark_progress();
  host_reset_mid_access();
  wait_us(600.0);
  expect_progress(line_mask, 6, "after the clk_host reset");

  // clk_cnv alone: the receive and transmit frames restart, the register port is not affected.
  // Every line drops frame sync without a loss event and delivers no octet until it has locked
  // again, so the receive streams may lose octets but never deliver a wrong one.
  clear_counts();
  expect_receive_gap(line_mask);
  fork
    pulse_reset(0, 1, 0, RESET_NS);
    begin
      #(RESET_NS / 3.0);
      u_reg.expect_register(LINE_ENABLE, 32'hFFFF_FFFF, line_mask, "LINE_ENABLE during the clk_cnv reset");
    end
  join
  wait_us(5.0);
  u_reg.expect_register(LINE_SYNC, 32'hFFFF_FFFF, 32'h0, "LINE_SYNC after the clk_cnv reset");
  wait_sync(line_mask, 8000.0, "after the clk_cnv reset");
  wait_receive_gap(line_mask, 3000.0, "after the clk_cnv reset");
  expect_receive_counts_zero("across the clk_cnv reset");
  wait_us(150.0);
  expect_clean(line_mask);
  clear_counts();
  wait_us(300.0);
  zero_counts(counts);
  expect_counts(counts, "after the clk_cnv reset");

  // clk_dsp alone
  dsp_reset_mid_traffic();
  wait_sync(line_mask, 8000.0, "after the clk_dsp reset");
  wait_us(150.0);
  expect_clean(line_mask);

  // all three together at the minimum length
  expect_restart(line_mask);
  pulse_reset(1, 1, 1, RESET_NS);
  wait_clear_done();
  u_reg.expect_register(LINE_ENABLE, 32'hFFFF_FFFF, 32'h0, "LINE_ENABLE after all resets");
  configure();
  wait_sync(line_mask, 8000.0, "after all resets");
  wait_us(150.0);
  expect_clean(line_mask);
  mark_progress();
  wait_us(400.0);
  expect_progress(line_mask, 4, "after all resets");
endtask

// ---------------------------------------------------------------------------
// resets at each cycle of a transfer between clocks

// the cycle of a DAC code of line 1, as a reference on the clk_cnv grid
task automatic wait_code_of_line_one();
  do @(posedge clk_cnv); while (!(afe_tx_valid && afe_tx_line == 5'd1));
endtask

task automatic test_reset_sweep();
  logic [31:0] value;
  bit ok;
  int points;

  bring_up(line_mask, 12000.0);
  expect_restart(line_mask);
  points = 0;

  // clk_cnv reset asserted at each cycle around a receive FIFO write and its read
  for (int offset = 0; offset < 28; offset++) begin
    wait_code_of_line_one();
    repeat (offset) @(posedge clk_cnv);
    #(1.0);
    pulse_reset(0, 1, 0, RESET_NS + 0.7 * offset);
    wait_us(6.0);
    points++;
  end

  // clk_dsp reset asserted at each second cycle of a visit slot, covering the coefficient pass,
  // the transmit FIFO write and the register handshake
  for (int offset = 0; offset < 78; offset += 2) begin
    wait_code_of_line_one();
    repeat (offset) @(posedge clk_dsp);
    #(0.5);
    pulse_reset(1, 0, 0, RESET_NS + 0.3 * offset);
    wait_clear_done();
    points++;
  end

  // clk_host and clk_dsp resets at each clk_dsp cycle of a register access
  for (int offset = 0; offset < 40; offset++) begin
    fork
      begin
        @(posedge clk_host);
        u_reg.access(1'b1, CONTROL, 32'h0000_01A7, value, ok);
      end
      begin
        @(posedge clk_host);
        repeat (offset) @(posedge clk_dsp);
        #(0.3);
        if (offset % 2 == 0) pulse_reset(0, 0, 1, RESET_NS);
        else pulse_reset(1, 0, 0, RESET_NS);
      end
    join
    repeat (8) @(posedge clk_host);
    wait_clear_done();

    // A clk_host reset withdraws the write, and the request still held when the reset ends is made
    // again, so the write lands. After a clk_dsp reset the write is made again, or it had been
    // acknowledged before the reset and the reset cleared it.
    u_reg.read_register(CONTROL, value);
    if (offset % 2 == 0 && value != 32'h0000_01A7) begin
      fail($sformatf("CONTROL reads 0x%08x after a clk_host reset at clk_dsp cycle %0d of a write", value, offset));
    end
    if (offset % 2 == 1 && value != 32'h0000_01A7 && value != CONTROL_RESET) begin
      fail($sformatf("CONTROL reads 0x%08x after a clk_dsp reset at clk_dsp cycle %0d of a write", value, offset));
    end
    u_reg.expect_register(ID, 32'hFFFF_FFFF, {16'h5554, 8'h01, 3'b0, 5'(LINES)}, "ID after a reset during an access");
    points++;
  end
  $display("reset sweep: %0d reset points", points);

  // the core must come back to clean traffic
  configure();
  wait_sync(line_mask, 8000.0, "after the reset sweep");
  wait_us(150.0);
  expect_clean(line_mask);
  mark_progress();
  wait_us(400.0);
  expect_progress(line_mask, 4, "after the reset sweep");
endtask

// ---------------------------------------------------------------------------
// clk_cnv drift against clk_dsp

// A line whose eye lies 0.95 T/2 steps after the middle of the interpolator's range, just below
// the end of the one-symbol acquisition window, where an interpolator without the second symbol
// of history wrapped.
localparam int WRAP_LINE = 4;
localparam real WRAP_SHIFT = 1.9;

task automatic test_drift();
  real slow_us;
  int counts [32][4];
  int lost_line;
  real silent_start;
  logic [31:0] value;

  // That line needs a second acquisition, half a symbol on from the first, before it locks.
  move_pulse(WRAP_LINE, WRAP_SHIFT);
  bring_up(line_mask, 12000.0);
  clear_counts();
  mark_progress();

  // The far end of the last line falls silent, so that line misses four sync words in a row
  // within 4 ms and loses frame sync, which it counts once. Until then it delivers what it
  // decodes from silence.
  lost_line = LINES - 1;
  u_afe.far_end_on[lost_line] = 0;
  silent_start = $realtime;
  expect_restart(32'h1 << lost_line);

  // A clk_cnv 0.9% slow moves every line's block 22 clk_dsp cycles a round against its slot,
  // so each line sweeps the whole round of 2,496 cycles in about 2.2 ms.
  slow_us = 2300.0;
  void'($value$plusargs("slow_us=%f", slow_us));
  cnv_period = 16.276 * 1.009;
  $display("drift: clk_cnv at %0.3f ns for %0.0f us", cnv_period, slow_us);
  fork
    wait_us(slow_us);

    // move the far end of the wrap line 0.2 samples across the wrap point
    for (int step = 1; step <= 10; step++) begin
      wait_us(100.0);
      move_pulse(WRAP_LINE, WRAP_SHIFT + 0.02 * step);
    end
  join

  // 1000 ppm fast: the blocks gain on the slots, within the margin of the schedule
  cnv_period = 16.276 * 0.999;
  $display("drift: clk_cnv at %0.3f ns", cnv_period);
  wait_us(800.0);
  cnv_period = 16.276;
  wait_us(100.0);

  // the silent line's loss of sync
  do begin
    u_reg.read_register(LINE_SYNC, value);
    if (value[lost_line]) wait_us(50.0);
  end while (value[lost_line] && $realtime - silent_start < 4200000.0);
  if (value[lost_line]) fail($sformatf("drift: silent line %0d still in frame sync", lost_line));
  wait_us(2.0);

  zero_counts(counts);
  counts[lost_line][3] = 1;
  expect_counts(counts, "drift");
  expect_progress(line_mask & ~(32'h1 << lost_line), 40, "drift");
endtask

// ---------------------------------------------------------------------------
// echo tail up to coefficient 127, far end silent

// The echo path has a main part and a tail whose response lies on coefficients 122 to 127.
// The main part is loaded through the coefficient window, the tail starts from zero, and the
// block LMS must learn it, which needs the transmit history up to T[75]. The reference model
// reaches 6, 13, 13, 8 on coefficients 124 to 127 after 1 ms from the same start.
task automatic test_echo();
  int expected [128];
  logic [31:0] word;
  int value;
  int worst;
  real adapt_us;

  $readmemh("tests/cases/echo_tail_coefficients.hex", expected);
  load_echo("tests/cases/echo_tail.hex");
  for (int line = 0; line < 32; line++) u_afe.far_end_on[line] = 0;
  power_up();
  control_value = 32'h0000_0055;
  configure();
  start_traffic(line_mask);
  expect_restart(line_mask);

  // load the main part of the echo path with adaptation off
  for (int line = 0; line < 2; line++) begin
    for (int k = 0; k < 112; k++) coef_write(k / 16, 16 * line + k % 16, expected[k] << 16);
  end
  u_reg.write_register(CONTROL, 32'h0000_0155);
  adapt_us = 1000.0;
  void'($value$plusargs("adapt_us=%f", adapt_us));
  wait_us(adapt_us);
  u_reg.write_register(CONTROL, 32'h0000_0055);

  for (int line = 0; line < 2; line++) begin
    worst = 0;
    for (int k = 0; k < 128; k++) begin
      coef_read(k / 16, 16 * line + k % 16, word);
      value = int'($signed(word[31:16]));
      if (k < 112) begin
        if (value - expected[k] > worst) worst = value - expected[k];
        if (expected[k] - value > worst) worst = expected[k] - value;
      end else if (k >= 124 || verbose) begin
        $display("echo: line %0d coefficient %0d reads %0d, path %0d", line, k, value, expected[k]);
      end
      if (k >= 125 && (value < 3 || value > 40)) begin
        fail($sformatf("echo: line %0d coefficient %0d reads %0d, the tail was not learnt", line, k, value));
      end
    end
    if (worst > 8) fail($sformatf("echo: line %0d main coefficients moved by up to %0d", line, worst));
    else $display("echo: line %0d main coefficients within %0d of the path", line, worst);
  end
endtask

// ---------------------------------------------------------------------------
// transmit underrun and overrun at each pair position and at the frame boundary,
// receive overrun, stalled and absent streams

// wait until no line's far end has seen a new fill pair for 300 us
task automatic wait_fills_settled();
  int previous [32];
  bit moved;
  for (int round = 0; round < 8; round++) begin
    for (int line = 0; line < 32; line++) previous[line] = u_far_rx.fills[line] + u_far_rx.drops[line];
    wait_us(300.0);
    moved = 0;
    for (int line = 0; line < 32; line++) if (u_far_rx.fills[line] + u_far_rx.drops[line] != previous[line]) moved = 1;
    if (!moved) return;
  end
  fail("octets: fill pairs still arriving");
endtask

// wait until both receive sinks have checked new octets of every line after their gaps,
// so that every gap has been seen
task automatic wait_sinks_aligned(logic [31:0] mask);
  int b_start [32];
  int d_start [32];
  bit done;
  for (int line = 0; line < 32; line++) begin
    b_start[line] = u_brx.checked[line];
    d_start[line] = u_drx.checked[line];
  end
  for (int round = 0; round < 40; round++) begin
    done = 1;
    for (int line = 0; line < 32; line++) begin
      if (mask[line] && (!u_brx.aligned[line] || !u_drx.aligned[line] || u_brx.checked[line] < b_start[line] + 4
                         || u_drx.checked[line] < d_start[line] + 2)) done = 0;
    end
    if (done) return;
    wait_us(100.0);
  end
  fail("octets: receive sinks not aligned after the stall");
endtask

// wait until the far end has aligned on every line's transmit B pairs
task automatic wait_transmit(logic [31:0] mask, real timeout_us);
  bit done;
  real start;
  start = $realtime;
  do begin
    wait_us(50.0);
    done = 1;
    for (int line = 0; line < 32; line++) if (mask[line] && !u_far_rx.b_aligned[line]) done = 0;
  end while (!done && $realtime - start < timeout_us * 1000.0);
  if (!done) fail($sformatf("transmit frames not aligned after %0.0f us", timeout_us));
  else $display("transmit aligned on every line after %0.1f us", ($realtime - start) / 1000.0);
endtask

task automatic wait_far_end_position(int line, int position);
  while (u_far_rx.position[line] != position) @(posedge clk_cnv);
endtask

task automatic test_octets();
  int counts [32][4];
  int fills_start [32];
  int drops_start [32];
  int brx_start [32];
  int drx_start [32];

  bring_up(line_mask, 12000.0);
  for (int line = 0; line < 5; line++) begin
    u_far_rx.fill_ok[line] = 1;
    u_far_rx.drop_ok[line] = 1;
  end
  clear_counts();
  for (int line = 0; line < 32; line++) begin
    fills_start[line] = u_far_rx.fills[line];
    drops_start[line] = u_far_rx.drops[line];
  end

  // Two pairs stay buffered when a line stops, so 500 us (four pair slots) give fills.
  // line 0: B2 held back after its B1, so a lone B1 waits through the pair slots;
  // line 1: no octets; line 4: a lone B1 that the flood below then completes
  u_btx.hold_after_first[0] = 1;
  u_btx.serve[1] = 0;
  u_btx.hold_after_first[4] = 1;
  wait_us(500.0);
  u_btx.hold_after_first[0] = 0;
  u_btx.serve[1] = 1;

  // line 2: starved from group 5 to group 1 of the next frame, so the frame boundary falls
  // inside the underrun (positions are frame symbols seen by the far end)
  wait_far_end_position(2, 77);
  u_btx.serve[2] = 0;
  u_dtx.serve[2] = 0;
  wait_far_end_position(2, 0);
  wait_far_end_position(2, 23);
  u_btx.serve[2] = 1;
  u_dtx.serve[2] = 1;

  // line 3: flooded, extra pairs and D octets dropped as a whole
  flood_line(3, 20.0);

  // line 4: the lone B1 completed by the flood
  u_btx.hold_after_first[4] = 0;
  flood_line(4, 20.0);

  // every event has reached the far end once the flooded lines are paced normally again
  wait (!flood_tail[3] && !flood_tail[4]);
  wait_fills_settled();

  // every fill pair was counted as an underrun, every dropped pair as two dropped octets
  zero_counts(counts);
  for (int line = 0; line < 5; line++) begin
    counts[line][0] = u_far_rx.fills[line] - fills_start[line];
    counts[line][1] = 2 * (u_far_rx.drops[line] - drops_start[line]) + u_far_rx.d_drops[line];
  end
  expect_counts(counts, "transmit underrun and overrun");
  for (int line = 0; line < 5; line++) begin
    $display("octets: line %0d fills %0d dropped pairs %0d", line, counts[line][0], u_far_rx.drops[line] - drops_start[line]);
    if (line != 3 && counts[line][0] == 0) fail($sformatf("octets: line %0d never underran", line));
  end

  // receive streams stalled: line buffers fill, whole pairs and octets are dropped
  expect_clean(line_mask);
  clear_counts();
  for (int line = 0; line < 32; line++) begin
    u_brx.gap_ok[line] = 1;
    u_drx.gap_ok[line] = 1;
    brx_start[line] = u_brx.lost[line];
    drx_start[line] = u_drx.lost[line];
  end
  u_brx.stall = 1;
  u_drx.stall = 1;
  wait_us(400.0);
  u_brx.stall = 0;
  wait_us(200.0);
  u_drx.stall = 0;
  wait_sinks_aligned(line_mask);
  zero_counts(counts);
  for (int line = 0; line < LINES; line++) begin
    counts[line][2] = (u_brx.lost[line] - brx_start[line]) + (u_drx.lost[line] - drx_start[line]);
    if (u_brx.lost[line] == brx_start[line]) fail($sformatf("octets: line %0d lost no B octet in the stall", line));
  end
  expect_counts(counts, "receive overrun");

  // transmit streams absent: every line fills
  expect_clean(line_mask);
  for (int line = 0; line < 32; line++) begin
    u_far_rx.fill_ok[line] = 1;
    fills_start[line] = u_far_rx.fills[line];
  end
  clear_counts();
  for (int line = 0; line < 32; line++) begin
    u_btx.serve[line] = 0;
    u_dtx.serve[line] = 0;
  end
  wait_us(500.0);
  for (int line = 0; line < 32; line++) begin
    u_btx.serve[line] = line_mask[line];
    u_dtx.serve[line] = line_mask[line];
  end
  mark_progress();
  wait_fills_settled();
  zero_counts(counts);
  for (int line = 0; line < LINES; line++) counts[line][0] = u_far_rx.fills[line] - fills_start[line];
  expect_counts(counts, "absent transmit streams");
  expect_progress(line_mask, 4, "octets");
endtask

// ---------------------------------------------------------------------------
// register file, coefficient window during passes, capture modes

task automatic test_host();
  logic [31:0] value;
  logic [31:0] pattern;
  logic [31:0] idle_mask;
  int idle_line;
  int count;

  // the last line stays inactive with a silent far end, so its coefficients never change
  idle_line = LINES - 1;
  u_afe.far_end_on[idle_line] = 0;
  idle_mask = line_mask & ~(32'h1 << idle_line);
  line_mask = idle_mask;

  // line 0 stays active with no far end and no echo, so its errors are 0 and every one of its
  // coefficients keeps the value 0 of the memory clear, to the last bit
  u_afe.far_end_on[0] = 0;
  u_afe.echo_on[0] = 0;
  power_up();

  // every line is inactive before the configuration, so octets for line 2 are dropped and
  // counted; the counter stops at 255
  inject_octets(2, 200);
  read_count(2, 1, count);
  if (count != 200) fail($sformatf("host: line 2 drop counter reads %0d after 200 drops", count));
  inject_octets(2, 60);
  read_count(2, 1, count);
  if (count != 255) fail($sformatf("host: line 2 drop counter reads %0d after 260 drops, expected 255", count));

  // a coefficient access in the first cycles after the memory clear reads 0
  coef_read(0, 0, value);
  if (value != 32'h0) fail($sformatf("echo bank 0 word 0 reads 0x%08x after the memory clear", value));
  coef_read(11, 8 * idle_line, value);
  if (value != 32'h0) fail($sformatf("symbol memory reads 0x%08x after the memory clear", value));

  configure();
  start_traffic(idle_mask);
  expect_restart(idle_mask);

  // tags at or above LINES on the AFE bus and the transmit streams are dropped and never counted
  if (LINES < 32) begin
    u_afe.inject_bad_tags = 1;
    u_btx.send_bad_tags = 1;
    u_dtx.send_bad_tags = 1;
  end
  clear_counts();

  // field masks and unlisted addresses
  u_reg.write_register(CONTROL, 32'hFFFF_FFFF);
  u_reg.expect_register(CONTROL, 32'hFFFF_FFFF, 32'h0000_01FF, "CONTROL field mask");
  u_reg.write_register(CONTROL, control_value);
  u_reg.write_register(COEF_ADDR, 32'hFFFF_FFFF);
  u_reg.expect_register(COEF_ADDR, 32'hFFFF_FFFF, 32'h000F_01FF, "COEF_ADDR field mask");
  u_reg.write_register(12'h003, 32'h1234_5678);
  u_reg.expect_register(12'h003, 32'hFFFF_FFFF, 32'h0, "unlisted address 0x003");
  u_reg.expect_register(12'h012, 32'hFFFF_FFFF, 32'h0, "unlisted address 0x012");
  u_reg.expect_register(12'hFFF, 32'hFFFF_FFFF, 32'h0, "unlisted address 0xFFF");
  u_reg.expect_register(12'(12'h100 + 4 * LINES), 32'hFFFF_FFFF, 32'h0, "COUNT address of line LINES");
  u_reg.write_register(STATUS, 32'h0);
  u_reg.expect_register(STATUS, 32'h1, 32'h1, "STATUS after a write");
  u_reg.write_register(LINE_ENABLE, 32'hFFFF_FFFF);
  u_reg.expect_register(LINE_ENABLE, 32'hFFFF_FFFF, LINES == 32 ? 32'hFFFF_FFFF : (32'h1 << LINES) - 1, "LINE_ENABLE bits");
  u_reg.write_register(LINE_ENABLE, idle_mask);

  // memories 12 to 15 read 0 and ignore writes
  coef_write(12, 5, 32'hDEAD_BEEF);
  coef_read(12, 5, value);
  if (value != 32'h0) fail($sformatf("memory 12 reads 0x%08x", value));

  // coefficient words of the idle line, written and read while the other lines' passes run;
  // a visit of the idle line shifts its transmit history by three zero symbols (six bits), so a
  // symbol memory word (word 3, transmit symbols only) may read shifted by one or two visits
  for (int round = 0; round < 3; round++) begin
    for (int bank = 0; bank < 12; bank++) begin
      int address;
      address = bank == 11 ? 8 * idle_line + 3 : 16 * idle_line + (3 * round + bank) % 16;
      pattern = 32'(octet_value(bank, round, 1)) << 24 | 32'(octet_value(bank, round, 2)) << 8 | 32'(bank);
      coef_write(bank, address, pattern);
      #(real'($urandom_range(780)));
      coef_read(bank, address, value);
      if (value != pattern && !(bank == 11 && (value == pattern << 6 || value == pattern << 12))) begin
        fail($sformatf("memory %0d word %0d reads 0x%08x after writing 0x%08x", bank, address, value, pattern));
      end
      if (bank == 11) begin
        coef_write(bank, address, 32'h0);
        continue;
      end

      // the complement, so that every bit of every bank holds both values
      u_reg.write_register(COEF_DATA, ~pattern);
      u_reg.read_register(COEF_DATA, value);
      if (value != ~pattern) begin
        fail($sformatf("memory %0d word %0d reads 0x%08x after writing 0x%08x", bank, address, value, ~pattern));
      end
    end
  end

  // reads of active lines' coefficients during their passes are acknowledged
  for (int index = 0; index < 24; index++) begin
    coef_read(index % 11, 16 * (index % 4) + index % 16, value);
    #(real'($urandom_range(400)));
  end
  $display("host: %0d register accesses", u_reg.accesses);

  // the silent line adapted on errors of 0 only
  for (int bank = 0; bank < 11; bank += 8) begin
    for (int address = 0; address < 16; address++) begin
      coef_read(bank, address, value);
      if (value != 32'h0) fail($sformatf("host: silent line 0 reads 0x%08x in memory %0d word %0d", value, bank, address));
    end
  end

  // the paced streams never overflow a buffer, so no line counted a dropped octet
  for (int line = 0; line < LINES; line++) begin
    read_count(line, 1, count);
    if (count != 0) fail($sformatf("host: line %0d counted %0d dropped octets", line, count));
  end
  if (LINES < 32) begin
    $display("host: %0d AFE samples and %0d octets with tags from LINES up", u_afe.bad_tags_sent,
             u_btx.bad_tags_sent + u_dtx.bad_tags_sent);
    if (u_afe.bad_tags_sent == 0 || u_btx.bad_tags_sent == 0) fail("host: no tag at or above LINES was sent");
  end

  // a clk_host reset while a write to the idle line is passed
  host_passed(idle_line);
endtask

// capture windows in test mode, then back to the functional mode

// rises of the port signals that the capture windows watch
int capture_codes = 0;
int capture_acks = 0;
always @(posedge afe_tx_valid) if (test_mode) capture_codes++;
always @(posedge reg_ack) if (test_mode) capture_acks++;

// One capture window with scan_clk stopped: test_cap_sel set while scan_en is high, scan_en low
// for 260 ns, and one scan_clk pulse for clk_host if asked. The stopped scan clock generator
// clears scan_clk on its 20 ns steps, so a window starts 10 ns after a step and keeps its pulse
// between steps. After the window the ports must show the given DAC codes, transmit ready and
// acknowledge.
task automatic capture_window(int select, bit host_pulse, int codes, int code_line, bit ready, bit ack, string step);
  int codes_start;
  int acks_start;
  bit ack_before;
  codes_start = capture_codes;
  acks_start = capture_acks;
  ack_before = reg_ack === 1'b1;
  test_cap_sel = 2'(select);
  #(40.0);
  scan_en = 0;
  #(100.0);
  if (host_pulse) begin
    scan_clk = 1;
    #(20.0);
    scan_clk = 0;
    #(140.0);
  end else begin
    #(160.0);
  end
  scan_en = 1;
  #(40.0);

  if (capture_codes - codes_start != codes) begin
    fail($sformatf("capture: %0d DAC codes with test_cap_sel %0d (%s), expected %0d", capture_codes - codes_start,
                   select, step, codes));
  end else if (codes != 0 && afe_tx_line !== 5'(code_line)) begin
    fail($sformatf("capture: DAC code for line %0d with test_cap_sel %0d (%s), expected line %0d", afe_tx_line,
                   select, step, code_line));
  end
  if (afe_tx_valid !== 1'b0) fail($sformatf("capture: afe_tx_valid %b after test_cap_sel %0d (%s)", afe_tx_valid,
                                            select, step));
  if ({net_btx_ready, net_dtx_ready} !== {2{ready}}) begin
    fail($sformatf("capture: transmit ready B %b D %b after test_cap_sel %0d (%s), expected %0d", net_btx_ready,
                   net_dtx_ready, select, step, ready));
  end
  if (reg_ack !== ack || capture_acks - acks_start != int'(ack && !ack_before)) begin
    fail($sformatf("capture: reg_ack %b (%0d rises) after test_cap_sel %0d (%s), expected %0d", reg_ack,
                   capture_acks - acks_start, select, step, ack));
  end else if (ack && reg_rdata !== {16'h5554, 8'h01, 3'b0, 5'(LINES)}) begin
    fail($sformatf("capture: ID reads 0x%08x after test_cap_sel %0d (%s)", reg_rdata, select, step));
  end
endtask

// The capture is judged at the ports alone, in windows with scan_clk stopped. A scan_clk pulse
// with scan_en high shifts the chains of the final netlist instead of clocking its functional
// logic, so no shift pulse is counted on. Each clk_cnv window moves the DAC codes by two edges
// (line 0 leaves with edge 3 and line 1 with edge 7), transmit ready rises with the first clk_dsp
// edge, and a read of ID is acknowledged after two clk_host edges, seven clk_dsp edges and three
// more clk_host edges. A missing pulse, or a pulse in another domain's window, moves one of them.
task automatic capture();
  scan_clock_run = 1;

  // test mode is changed only while every domain is in reset
  assert_all_resets();
  #(RESET_NS);
  test_mode = 1;
  #(50.0);

  // shift with the resets held, then release them with scan_clk stopped
  @(negedge scan_clk);
  scan_en = 1;
  repeat (8) @(posedge scan_clk);
  @(negedge scan_clk);
  scan_clock_run = 0;
  #(30.0);
  rst_dsp_n = 1;
  rst_cnv_n = 1;
  rst_host_n = 1;
  u_reg.hold_request(1'b0, ID, 32'h0);
  #(40.0);
  if ({net_btx_ready, net_dtx_ready} !== 2'b00) fail("capture: transmit ready high before the capture pulses");
  if (afe_tx_valid !== 1'b0) fail("capture: afe_tx_valid high before the capture pulses");
  if (reg_ack !== 1'b0) fail("capture: reg_ack high before the capture pulses");
  $display("capture: windows from %0.1f us", $realtime / 1000.0);

  // clk_host edges 1 and 2 take the request towards clk_dsp
  capture_window(0, 1, 0, 0, 0, 0, "clk_host edge 1");
  capture_window(0, 1, 0, 0, 0, 0, "clk_host edge 2");

  // clk_cnv edges 1 to 4, the first DAC code with edge 3
  capture_window(2, 0, 0, 0, 0, 0, "clk_cnv edges 1 and 2");
  capture_window(2, 0, 1, 0, 0, 0, "clk_cnv edges 3 and 4");

  // clk_dsp edges 1 to 6, the read not yet done
  capture_window(1, 0, 0, 0, 1, 0, "clk_dsp edges 1 and 2");
  capture_window(1, 0, 0, 0, 1, 0, "clk_dsp edges 3 and 4");
  capture_window(1, 0, 0, 0, 1, 0, "clk_dsp edges 5 and 6");
  capture_window(0, 1, 0, 0, 1, 0, "clk_host edge 3");
  capture_window(0, 1, 0, 0, 1, 0, "clk_host edge 4");
  capture_window(0, 1, 0, 0, 1, 0, "clk_host edge 5");

  // clk_dsp edges 7 and 8 end the read, acknowledged with the third clk_host edge after them
  capture_window(1, 0, 0, 0, 1, 0, "clk_dsp edges 7 and 8");
  capture_window(0, 1, 0, 0, 1, 0, "clk_host edge 6");
  capture_window(0, 1, 0, 0, 1, 0, "clk_host edge 7");
  capture_window(0, 1, 0, 0, 1, 1, "clk_host edge 8");

  // clk_cnv edges 5 to 8, the second DAC code with edge 7
  capture_window(2, 0, 0, 0, 1, 1, "clk_cnv edges 5 and 6");
  capture_window(2, 0, 1, 1, 1, 1, "clk_cnv edges 7 and 8");

  // the acknowledge falls with the second clk_host edge after the request
  u_reg.drop_request();
  capture_window(0, 1, 0, 0, 1, 1, "clk_host edge 9");
  capture_window(0, 1, 0, 0, 1, 0, "clk_host edge 10");
  $display("capture: %0d DAC codes and %0d acknowledges in the windows", capture_codes, capture_acks);

  // back to the functional mode through reset
  rst_dsp_n = 0;
  rst_cnv_n = 0;
  rst_host_n = 0;
  #(50.0);
  test_mode = 0;
  scan_en = 0;
  test_cap_sel = 0;
  scan_clock_run = 1;
endtask

task automatic test_capture();
  capture();
  for (int line = 0; line < 32; line++) u_far_rx.restart(line);

  // the core resumes in the functional mode: every line's transmit frames reach the far end
  // with the network side's octets in order
  power_up();
  configure();
  start_traffic(line_mask);
  expect_restart(line_mask);
  wait_transmit(line_mask, 3000.0);
  for (int line = 0; line < 32; line++) u_far_rx.expect_traffic[line] = line_mask[line];
  mark_progress();
  wait_us(300.0);
  for (int line = 0; line < LINES; line++) begin
    if (u_far_rx.pairs[line] - mark_pairs[line] < 2) fail($sformatf("after capture: line %0d sent no B pair", line));
  end
endtask

// ---------------------------------------------------------------------------
// power activity: every line in full traffic at the nominal clocks for 300 us

// No line can lock in this window, because lock needs the third sync word in a row, two frames
// after the first. The run checks what stands without frame sync: every DAC code against the
// pulse shaper, the AFE bus cadence and line order, ready and valid, the registers and counters.
task automatic test_power();
  logic [31:0] value;
  bit ok;
  real window_us;
  longint cycles_start;
  longint codes_start;
  real expected_codes;
  int octets_start [32];
  int counts [32][4];
  int b_due;
  int d_due;
  int sync_start [32];
  bit first_frames;
  int gap_line;

  // the pacing keeps every buffer within its depth for 375 us, which the window and the reads after it fit in
  window_us = 300.0;
  void'($value$plusargs("window_us=%f", window_us));
  if (window_us > 300.0) window_us = 300.0;
  u_brx.stall_percent = 0;
  u_drx.stall_percent = 0;
  power_up();
  configure();
  u_reg.expect_register(CONTROL, 32'hFFFF_FFFF, control_value, "CONTROL after configuration");
  u_reg.expect_register(LINE_ENABLE, 32'hFFFF_FFFF, line_mask, "LINE_ENABLE after configuration");

  // A LINE_ENABLE bit that falls and rises again restarts the line's transmit frame at its next
  // visit, however short the gap, so the far end, hunting for the new frames, sees one new sync
  // word on every line in the next seven blocks. The visit of line L begins with clk_dsp edge
  // 4 + 78 (L + LINES k) after the release (visit_sched in Units and their interfaces). The writes
  // are issued so that the bits fall about 25 cycles into the visit of one line and rise again
  // before the visit of the next. The gap comes once every line has sent the sync word of its
  // first frame.
  gap_line = LINES > 10 ? 9 : 0;
  do begin
    wait_us(10.0);
    first_frames = 1;
    for (int line = 0; line < LINES; line++) if (u_far_rx.sync_words[line] == 0) first_frames = 0;
  end while (!first_frames);
  do begin
    @(posedge clk_dsp);
  end while ((dsp_release_edges + 78 * LINES - (4 + 78 * gap_line + 25 - WRITE_CYCLES)) % (78 * LINES) != 0);
  for (int line = 0; line < 32; line++) begin
    sync_start[line] = u_far_rx.sync_words[line];
    u_far_rx.restart_alignment(line);
  end
  u_reg.write_register(LINE_ENABLE, 32'h0);
  u_reg.write_register(LINE_ENABLE, line_mask);
  wait_us(175.0);
  for (int line = 0; line < LINES; line++) begin
    if (u_far_rx.sync_words[line] != sync_start[line] + 1) begin
      fail($sformatf("power: line %0d sent %0d sync words after a short LINE_ENABLE gap, expected 1", line,
                     u_far_rx.sync_words[line] - sync_start[line]));
    end
  end

  // the lines counted underruns with no octets offered; they start again with clear counters
  u_reg.write_register(LINE_ENABLE, 32'h0);
  for (int line = 0; line < 32; line++) u_far_rx.restart_alignment(line);
  clear_counts();
  u_reg.write_register(LINE_ENABLE, line_mask);

  // octets only after the lines are active, so that none is dropped
  wait_us(2.0);
  pace_start = $realtime;
  time_paced = 1;
  start_traffic(line_mask);
  expect_restart(line_mask);
  for (int line = 0; line < 32; line++) octets_start[line] = u_brx.octets[line] + u_drx.octets[line];
  cycles_start = cnv_active_cycles;
  codes_start = dac_codes;
  $display("power: traffic on every line for %0.0f us from %0.1f us", window_us, $realtime / 1000.0);

  // register accesses in the middle of the window, one of them to a coefficient bank in use
  wait_us(window_us / 2.0);
  u_reg.expect_register(ID, 32'hFFFF_FFFF, {16'h5554, 8'h01, 3'b0, 5'(LINES)}, "ID in traffic");
  u_reg.expect_register(STATUS, 32'hFFFF_FFFF, 32'h1, "STATUS in traffic");
  u_reg.write_register(COEF_ADDR, {12'h0, 4'd8, 7'h0, 9'(16 * 5 + 3)});
  u_reg.expect_register(COEF_ADDR, 32'hFFFF_FFFF, {12'h0, 4'd8, 7'h0, 9'(16 * 5 + 3)}, "COEF_ADDR in traffic");
  u_reg.access(1'b0, COEF_DATA, 32'h0, value, ok);
  if (!ok) fail("power: coefficient read in traffic not acknowledged");
  wait_us(window_us / 2.0);

  // one DAC code per line slot, every slot below LINES
  expected_codes = real'(cnv_active_cycles - cycles_start) * real'(LINES) / 128.0;
  $display("power: %0d DAC codes in %0d clk_cnv cycles, %0d checked against the pulse shaper",
           dac_codes - codes_start, cnv_active_cycles - cycles_start, u_far_rx.codes_checked);
  if (real'(dac_codes - codes_start) < expected_codes - real'(LINES)
      || real'(dac_codes - codes_start) > expected_codes + real'(LINES)) begin
    fail($sformatf("power: %0d DAC codes, expected %0.0f", dac_codes - codes_start, expected_codes));
  end

  // every octet offered up to a few microseconds ago was taken
  for (int line = 0; line < 32; line++) begin
    u_btx.serve[line] = 0;
    u_dtx.serve[line] = 0;
  end
  b_due = 2 + 2 * int'($floor(($realtime - pace_start - 5000.0) / 125000.0));
  d_due = 2 + int'($floor(($realtime - pace_start - 5000.0) / 500000.0));
  for (int line = 0; line < LINES; line++) begin
    if (btx_accepted[line] < b_due || dtx_accepted[line] < d_due) begin
      fail($sformatf("power: line %0d took %0d B and %0d D octets, offered %0d and %0d", line, btx_accepted[line],
                     dtx_accepted[line], b_due, d_due));
    end
  end

  // no line is in sync, so none delivered a receive octet
  for (int line = 0; line < LINES; line++) begin
    if (u_brx.octets[line] + u_drx.octets[line] != octets_start[line]) begin
      fail($sformatf("power: line %0d delivered receive octets before frame sync", line));
    end
  end
  u_reg.expect_register(LINE_SYNC, 32'hFFFF_FFFF, 32'h0, "LINE_SYNC two frames before any lock");

  // every line sent the sync word of its first frame after activation
  for (int line = 0; line < LINES; line++) begin
    if (u_far_rx.sync_state[line] == 0) fail($sformatf("power: line %0d sent no transmit sync word", line));
  end

  // paced within the buffers and delivering nothing, so no line counted an event
  zero_counts(counts);
  expect_counts(counts, "power");
  $display("power: %0d register accesses, window ended at %0.1f us", u_reg.accesses, $realtime / 1000.0);
endtask

// ---------------------------------------------------------------------------
// receive chain end to end: AFE samples in, coefficient window words out

// Two active lines take their receive samples from a table that the reference model made,
// each for ten visits after power-up. A clk_cnv reset then flushes the receive buffer, so the
// visits pause, and every echo coefficient, DFE tap and symbol memory word of both lines is read
// and compared with the model's, bit for bit.
localparam int CHAIN_VISITS = 10;
localparam logic [31:0] CHAIN_CONTROL = 32'h0000_019C;
localparam int CHAIN_WORDS = 1024;
localparam logic [15:0] CHAIN_END = 16'h8000;

// the slot margin that no latency of the front end or the crossing can use up
localparam real CHAIN_MARGIN_NS = 2000.0;

// start of clk_cnv cycle 0 and end of the clk_dsp reset (edge 3) after the last release
real chain_cnv_zero_ns = -1.0;
real chain_dsp_zero_ns = -1.0;
int chain_cnv_edges = 0;
int chain_dsp_edges = 0;

always @(posedge rst_cnv_n) chain_cnv_edges = 0;
always @(posedge clk_cnv) begin
  if (rst_cnv_n && chain_cnv_edges < 3) begin
    chain_cnv_edges++;
    if (chain_cnv_edges == 2) chain_cnv_zero_ns = $realtime;
  end
end

always @(posedge rst_dsp_n) chain_dsp_edges = 0;
always @(posedge clk_dsp) begin
  if (rst_dsp_n && chain_dsp_edges < 4) begin
    chain_dsp_edges++;
    if (chain_dsp_edges == 3) chain_dsp_zero_ns = $realtime;
  end
end

// Return the number of records before the end mark, or -1 where the file has no end mark or
// its count disagrees.
function automatic int chain_records(ref logic [15:0] words [CHAIN_WORDS * 4], input int width);
  for (int index = 0; index * width + 1 < CHAIN_WORDS * 4; index++) begin
    if (words[index * width] === CHAIN_END) return words[index * width + 1] === 16'(index) ? index : -1;
    if ($isunknown(words[index * width])) return -1;
  end
  return -1;
endfunction

// Time at which line L's receive block m is complete in the receive buffer: the last FIR output
// of the block (round 12m + 10 or 12m + 11) leaves the filter 20 (even lines) or 16 (odd lines)
// clk_cnv cycles after its sample, and the FIFO and the input stage add up to seven clk_dsp cycles.
function automatic real chain_block_ns(int line, int block);
  int last_round;
  last_round = 12 * block + 10 + line % 2;
  return chain_cnv_zero_ns + cnv_period * real'(128 * last_round + 4 * line + 3 + (line % 2 ? 16 : 20))
         + 7.0 * dsp_period;
endfunction

// Time of the first visit_start of line L at or after a time: its slots start 78 (32r + L) cycles
// after the end of the clk_dsp reset.
function automatic real chain_slot_ns(int line, real after_ns);
  real slot_ns;
  slot_ns = chain_dsp_zero_ns + dsp_period * real'(1 + 78 * line);
  while (slot_ns < after_ns) slot_ns += dsp_period * 78.0 * real'(LINES);
  return slot_ns;
endfunction

task automatic test_chain();
  string cases;
  logic [15:0] sample_words [CHAIN_WORDS * 4];
  logic [15:0] window_words [CHAIN_WORDS * 4];
  int samples;
  int reads;
  logic [31:0] mask;
  int line;
  int round_index;
  int bank;
  int address;
  logic [31:0] expected;
  logic [31:0] value;
  int differ;
  real block_ns;
  real visit_ns;
  real next_visit_ns;
  real stop_ns;
  real latest_ns;
  real earliest_ns;

  // read the model's cases
  if (!$value$plusargs("cases=%s", cases)) cases = "tests/cases";
  for (int i = 0; i < CHAIN_WORDS * 4; i++) begin
    sample_words[i] = 'x;
    window_words[i] = 'x;
  end
  $readmemh({cases, "/chain_samples.hex"}, sample_words);
  $readmemh({cases, "/chain_words.hex"}, window_words);
  samples = chain_records(sample_words, 3);
  reads = chain_records(window_words, 4);
  if (samples <= 0 || reads <= 0) begin
    fail($sformatf("chain: case files in %s unreadable or without end mark (samples %0d, words %0d)", cases, samples, reads));
    return;
  end

  // take the lines of the cases from the table, with every far end and echo off
  mask = 0;
  for (int i = 0; i < 32; i++) begin
    u_afe.far_end_on[i] = 0;
    u_afe.echo_on[i] = 0;
  end
  for (int record = 0; record < samples; record++) begin
    line = int'(sample_words[3 * record]);
    round_index = int'(sample_words[3 * record + 1]);
    if (line >= LINES || round_index >= u_afe.TABLE_ROUNDS) begin
      fail($sformatf("chain: sample record %0d names line %0d round %0d", record, line, round_index));
      return;
    end
    u_afe.table_sample[line][round_index] = int'($signed(sample_words[3 * record + 2]));
    u_afe.table_on[line] = 1;
    mask[line] = 1;
  end
  $display("chain: %0d samples for lines 0x%08x, %0d window words expected", samples, mask, reads);

  power_up();
  line_mask = mask;
  control_value = CHAIN_CONTROL;
  configure();
  $display("chain: configured at %0.2f us, clk_cnv cycle 0 at %0.3f us, clk_dsp reset ended at %0.3f us",
           $realtime / 1000.0, chain_cnv_zero_ns / 1000.0, chain_dsp_zero_ns / 1000.0);

  // Every visit must fall clear of the completion of a block, so that visit n of a line takes
  // block n + 1, and the clk_cnv reset must fall after the last visit and before the next.
  latest_ns = 0.0;
  earliest_ns = 1.0e12;
  for (line = 0; line < 32; line++) begin
    if (!mask[line]) continue;
    for (int block = 1; block <= CHAIN_VISITS + 1; block++) begin
      block_ns = chain_block_ns(line, block);
      visit_ns = chain_slot_ns(line, block_ns);
      if (visit_ns - block_ns < CHAIN_MARGIN_NS || block_ns - (visit_ns - dsp_period * 78.0 * real'(LINES)) < CHAIN_MARGIN_NS) begin
        fail($sformatf("chain: line %0d block %0d completes at %0.3f us, too close to the visit at %0.3f us",
                       line, block, block_ns / 1000.0, visit_ns / 1000.0));
      end
      if (block == 1 && visit_ns - $realtime < CHAIN_MARGIN_NS) begin
        fail($sformatf("chain: line %0d visits at %0.3f us, before the configuration", line, visit_ns / 1000.0));
      end
      if (block == CHAIN_VISITS && visit_ns > latest_ns) latest_ns = visit_ns;
      if (block == CHAIN_VISITS + 1 && visit_ns < earliest_ns) earliest_ns = visit_ns;
    end
  end
  stop_ns = latest_ns + CHAIN_MARGIN_NS;
  if (earliest_ns - stop_ns < CHAIN_MARGIN_NS) begin
    fail($sformatf("chain: no clear time for the clk_cnv reset between %0.3f and %0.3f us", latest_ns / 1000.0,
                   earliest_ns / 1000.0));
  end
  $display("chain: last visit at %0.3f us, clk_cnv reset at %0.3f us, next visit due at %0.3f us", latest_ns / 1000.0,
           stop_ns / 1000.0, earliest_ns / 1000.0);

  // stop the visits and hold them off while the words are read
  #(stop_ns - $realtime);
  rst_cnv_n = 0;
  differ = 0;
  for (int record = 0; record < reads; record++) begin
    bank = int'(window_words[4 * record]);
    address = int'(window_words[4 * record + 1]);
    expected = {window_words[4 * record + 2], window_words[4 * record + 3]};
    coef_read(bank, address, value);
    if (value !== expected) begin
      differ++;
      fail($sformatf("chain: memory %0d word %0d reads 0x%08x, the model gives 0x%08x", bank, address, value, expected));
    end
  end
  $display("chain: %0d window words read, %0d differ from the model", reads, differ);
  rst_cnv_n = 1;
endtask

// ---------------------------------------------------------------------------
// both block buffers of a line full, in capture windows

// In test mode each capture window gives two pulses to one domain, so the windows set the pace
// of clk_cnv against clk_dsp. Four clk_cnv windows to one clk_dsp window let the FIR run four
// times as fast as the visits for 4,720 clk_cnv cycles. The FIFO still drains, but line 16's
// first slot after the memory clear (clk_dsp cycle 1,248) comes only after its blocks 1 and 2
// are complete and position 0 of its block 3 has arrived. That sample meets two full buffers and
// is dropped, so the visit takes block 1 as it was written, and its decisions show in the symbol
// memory, read back in windows.
localparam int BUFFER_LINE = 16;
localparam int BUFFER_CNV_EDGES = 4720;
localparam int BUFFER_DSP_EDGES = 1400;

int window_cnv_edges = 0;
int window_dsp_edges = 0;
int window_host_edges = 0;

// One capture window: test_cap_sel set while scan_en is high, scan_en low for 200 ns, and for
// clk_host one scan_clk pulse 20 ns after the fall. The windows start 10 ns after a step of the
// stopped scan clock generator and last 240 ns, so every pulse keeps its place between steps.
task automatic pulse_window(int select, bit host_pulse);
  test_cap_sel = 2'(select);
  #(20.0);
  scan_en = 0;
  #(20.0);
  if (host_pulse) begin
    scan_clk = 1;
    #(20.0);
    scan_clk = 0;
    #(160.0);
    window_host_edges++;
  end else begin
    #(180.0);
  end
  scan_en = 1;
  #(20.0);
  if (select == 1) window_dsp_edges += 2;
  if (select == 2) window_cnv_edges += 2;
endtask

// a register access in windows, one clk_host and one clk_dsp window at a time
task automatic window_access(bit is_write, logic [11:0] address, logic [31:0] value, output logic [31:0] result);
  int windows;
  u_reg.hold_request(is_write, address, value);
  windows = 0;
  while (reg_ack !== 1'b1 && windows < 200) begin
    pulse_window(0, 1);
    pulse_window(1, 0);
    windows++;
  end
  result = reg_rdata;
  if (reg_ack !== 1'b1) fail($sformatf("buffers: access to 0x%03x not acknowledged in %0d window pairs", address, windows));
  u_reg.drop_request();
  windows = 0;
  while (reg_ack !== 1'b0 && windows < 200) begin
    pulse_window(0, 1);
    pulse_window(1, 0);
    windows++;
  end
  if (reg_ack !== 1'b0) fail($sformatf("buffers: acknowledge to 0x%03x stuck high", address));
endtask

task automatic test_buffers();
  string cases;
  logic [15:0] sample_words [CHAIN_WORDS * 4];
  logic [15:0] window_words [CHAIN_WORDS * 4];
  int samples;
  int reads;
  int table_data [64];
  int round_index;
  logic [31:0] expected;
  logic [31:0] value;
  int bank;
  int address;

  // read the model's cases
  if (!$value$plusargs("cases=%s", cases)) cases = "tests/cases";
  for (int i = 0; i < CHAIN_WORDS * 4; i++) begin
    sample_words[i] = 'x;
    window_words[i] = 'x;
  end
  for (int i = 0; i < 64; i++) table_data[i] = 0;
  $readmemh({cases, "/buffer_samples.hex"}, sample_words);
  $readmemh({cases, "/buffer_words.hex"}, window_words);
  samples = chain_records(sample_words, 3);
  reads = chain_records(window_words, 4);
  if (samples <= 0 || samples > 64 || reads <= 0) begin
    fail($sformatf("buffers: case files in %s unreadable or without end mark (samples %0d, words %0d)", cases, samples,
                   reads));
    return;
  end
  for (int record = 0; record < samples; record++) begin
    round_index = int'(sample_words[3 * record + 1]);
    if (int'(sample_words[3 * record]) != BUFFER_LINE || round_index >= 64) begin
      fail($sformatf("buffers: sample record %0d names line %0d round %0d", record, sample_words[3 * record], round_index));
      return;
    end
    table_data[round_index] = int'($signed(sample_words[3 * record + 2]));
  end

  // enter test mode with every reset held, then release them with scan_clk stopped
  u_far_rx.listening = 0;
  scan_clock_run = 1;
  assert_all_resets();
  #(RESET_NS);
  test_mode = 1;
  #(50.0);
  @(negedge scan_clk);
  scan_en = 1;
  repeat (8) @(posedge scan_clk);
  @(negedge scan_clk);
  scan_clock_run = 0;
  #(30.0);
  rst_dsp_n = 1;
  rst_cnv_n = 1;
  rst_host_n = 1;
  #(40.0);

  // Drive line 16's tag on the receive bus throughout, so that only its own slot takes the
  // sample. Both edges of a clk_cnv window sample cycles of one round.
  u_afe.manual_on = 1;
  u_afe.manual_valid = 1;
  u_afe.manual_line = 5'(BUFFER_LINE);
  $display("buffers: windows from %0.1f us", $realtime / 1000.0);
  while (window_cnv_edges < BUFFER_CNV_EDGES) begin
    u_afe.manual_data = 16'(table_data[window_cnv_edges / 128 < 64 ? window_cnv_edges / 128 : 63]);
    pulse_window(2, 0);
    if (window_cnv_edges % 8 == 0) pulse_window(1, 0);
  end
  u_afe.manual_valid = 0;
  if (window_dsp_edges >= 78 * BUFFER_LINE - 8) begin
    fail($sformatf("buffers: %0d clk_dsp edges before the last sample, line %0d's slot comes with edge %0d",
                   window_dsp_edges, BUFFER_LINE, 78 * BUFFER_LINE + 1));
  end
  $display("buffers: %0d clk_cnv and %0d clk_dsp edges at %0.1f us, block 3 position 0 of line %0d sent",
           window_cnv_edges, window_dsp_edges, $realtime / 1000.0, BUFFER_LINE);

  // let the line's first visit run to its end
  while (window_dsp_edges < BUFFER_DSP_EDGES) pulse_window(1, 0);

  // read the symbol memory in windows and compare with the model
  for (int record = 0; record < reads; record++) begin
    bank = int'(window_words[4 * record]);
    address = int'(window_words[4 * record + 1]);
    expected = {window_words[4 * record + 2], window_words[4 * record + 3]};
    window_access(1'b1, COEF_ADDR, {12'h0, 4'(bank), 7'h0, 9'(address)}, value);
    window_access(1'b0, COEF_DATA, 32'h0, value);
    if (value !== expected) begin
      fail($sformatf("buffers: memory %0d word %0d reads 0x%08x, the model gives 0x%08x", bank, address, value, expected));
    end else begin
      $display("buffers: memory %0d word %0d reads 0x%08x as the model gives", bank, address, value);
    end
  end
  $display("buffers: %0d clk_cnv, %0d clk_dsp and %0d clk_host edges in the windows", window_cnv_edges,
           window_dsp_edges, window_host_edges);

  // back to the functional mode through reset
  u_afe.manual_on = 0;
  rst_dsp_n = 0;
  rst_cnv_n = 0;
  rst_host_n = 0;
  #(50.0);
  test_mode = 0;
  scan_en = 0;
  test_cap_sel = 0;
  scan_clock_run = 1;
endtask

// ---------------------------------------------------------------------------
// still, loop-timed far ends at every sample offset of the symbol

// A line's timing loop acquires for 127 visits (3.2 ms), and for 127 more after a false lock.
// Every line must be in frame sync by FAR_SYNC_US after the configuration and keep it, with every
// octet in order, up to FAR_END_US, 3 ms after the second acquisition ends.
localparam real FAR_SYNC_US = 7000.0;
localparam real FAR_END_US = 9500.0;
localparam real FAR_POLL_US = 50.0;

logic [31:0] far_random;

// next draw from a xorshift generator, low to high inclusive
function automatic int far_draw(int low, int high);
  far_random ^= far_random << 13;
  far_random ^= far_random >> 17;
  far_random ^= far_random << 5;
  return low + int'(far_random % 32'(high - low + 1));
endfunction

function automatic void far_shuffle(inout int items [8]);
  int other;
  int swap;
  for (int i = 7; i > 0; i--) begin
    other = far_draw(0, i);
    swap = items[i];
    items[i] = items[other];
    items[other] = swap;
  end
endfunction

task automatic test_far_ends();
  int seed;
  real sync_us;
  real end_us;
  int sloped [32];
  int offset [32];
  int amplitude [32];
  int noisy [8];
  int first_order [8];
  int second_order [8];
  int slot;
  int line;
  real start;
  real sync_at [32];
  bit lost [32];
  bit late [32];
  bit transmit_strict;
  logic [31:0] value;
  int count;
  real synced_ms;
  int b_minimum;
  int d_minimum;
  real latest;

  seed = 1;
  void'($value$plusargs("seed=%d", seed));
  sync_us = FAR_SYNC_US;
  end_us = FAR_END_US;
  void'($value$plusargs("sync_us=%f", sync_us));
  void'($value$plusargs("end_us=%f", end_us));
  far_random = 32'(seed) * 32'h9E37_79B1 ^ 32'h5555_AAAB;
  u_afe.noise_state = far_random ^ 32'h0F0F_3C3D;

  // Each parity of line number has eight flat and eight sloped lines. The first eight lines of a
  // parity hold every offset once with each shape, so a 16-line build covers them too. The other
  // flat lines take the offset that puts the symbol edge at the loop's reset phase, and the other
  // sloped lines every offset again. Half of each eight get noise.
  for (int parity = 0; parity < 2; parity++) begin
    for (int i = 0; i < 8; i++) begin
      first_order[i] = i;
      second_order[i] = i;
      noisy[i] = i % 2;
    end
    far_shuffle(first_order);
    far_shuffle(second_order);
    for (int k = 0; k < 16; k++) begin
      line = 2 * k + parity;
      if (k == 0 || k == 8) far_shuffle(noisy);
      slot = k < 8 ? first_order[k] : second_order[k - 8];
      sloped[line] = slot / 4;
      offset[line] = k >= 8 && slot < 4 ? 1 + parity : slot % 4;
      amplitude[line] = far_draw(3600, 4600);
      for (int i = 0; i < 32; i++) u_afe.line_pulse[line][i] = 0;
      if (sloped[line]) begin
        u_afe.line_pulse[line][0] = amplitude[line] / 4;
        u_afe.line_pulse[line][1] = 3 * amplitude[line] / 4;
        u_afe.line_pulse[line][2] = amplitude[line];
        u_afe.line_pulse[line][3] = amplitude[line];
        u_afe.line_pulse[line][4] = 3 * amplitude[line] / 4;
        u_afe.line_pulse[line][5] = amplitude[line] / 4;
      end else begin
        for (int i = 0; i < 4; i++) u_afe.line_pulse[line][i] = amplitude[line];
      end
      u_afe.own_pulse[line] = 1;
      u_afe.sample_phase[line] = offset[line];
      u_afe.echo_on[line] = 0;
      u_afe.direct_echo[line] = far_draw(0, 100);
      u_afe.noise_amplitude[line] = noisy[k % 8] ? far_draw(100, 300) : 0;
      u_afe.lead_symbols[line] = 0;
      u_afe.start_symbol[line] = far_draw(0, FRAME_SYMBOLS - 1);
      u_afe.b_index[line] = 2 * far_draw(0, 1 << 20);
      u_afe.d_index[line] = far_draw(0, 1 << 20);
      if (line < LINES) begin
        $display("far_ends: line %2d %s offset %0d amplitude %0d echo %0d/1536 noise %0d frame start %0d", line,
                 sloped[line] ? "sloped" : "flat  ", offset[line], amplitude[line], u_afe.direct_echo[line],
                 u_afe.noise_amplitude[line], u_afe.start_symbol[line]);
      end
    end
  end

  // every line active with CONTROL at its reset value, the receive streams checked strictly
  power_up();
  configure();
  start_traffic(line_mask);
  expect_restart(line_mask);
  for (line = 0; line < 32; line++) begin
    u_brx.any_ok[line] = 0;
    u_drx.any_ok[line] = 0;
    sync_at[line] = -1.0;
    lost[line] = 0;
    late[line] = 0;
  end
  transmit_strict = 0;
  start = $realtime;
  $display("far_ends: seed %0d, configured at %0.1f us, sync due by %0.0f us, run ends at %0.0f us", seed,
           start / 1000.0, sync_us, end_us);

  // poll LINE_SYNC: every line locks by the deadline and never loses sync after that
  while ($realtime - start < end_us * 1000.0) begin
    wait_us(FAR_POLL_US);
    u_reg.read_register(LINE_SYNC, value);
    for (line = 0; line < LINES; line++) begin
      if (value[line] && sync_at[line] < 0.0) begin
        sync_at[line] = $realtime - start;
        $display("far_ends: line %2d in frame sync at %0.0f us", line, sync_at[line] / 1000.0);
      end else if (!value[line] && sync_at[line] >= 0.0 && !lost[line]) begin
        lost[line] = 1;
        fail($sformatf("far_ends: line %0d lost frame sync %0.0f us after configuration, locked at %0.0f us", line,
                       ($realtime - start) / 1000.0, sync_at[line] / 1000.0));
      end
      if (sync_at[line] < 0.0 && !late[line] && $realtime - start >= sync_us * 1000.0) begin
        late[line] = 1;
        fail($sformatf("far_ends: line %0d not in frame sync %0.0f us after configuration", line, sync_us));
      end
    end

    // strict transmit checking once every far-end receiver has aligned
    if (!transmit_strict) begin
      transmit_strict = 1;
      for (line = 0; line < LINES; line++) if (!(u_far_rx.b_aligned[line] && u_far_rx.d_aligned[line])) transmit_strict = 0;
      if (transmit_strict) begin
        for (line = 0; line < LINES; line++) begin
          u_far_rx.expect_traffic[line] = 1;
          u_far_rx.fill_ok[line] = 0;
          u_far_rx.drop_ok[line] = 0;
        end
        $display("far_ends: transmit checked strictly from %0.0f us", ($realtime - start) / 1000.0);
      end
    end
  end

  // Every octet that a line delivered lies in the far end's sequence: the receive sinks aligned
  // once, on the first octets, and met no gap after that.
  latest = 0.0;
  for (line = 0; line < LINES; line++) begin
    if (sync_at[line] < 0.0) continue;
    if (sync_at[line] > latest) latest = sync_at[line];

    // a frame (1 ms) carries 16 B and 2 D octets, less those that aligned the sinks
    synced_ms = ($realtime - start - sync_at[line]) / 1.0e6;
    b_minimum = int'(16.0 * synced_ms) - 12;
    d_minimum = int'(2.0 * synced_ms) - 4;
    if (u_brx.realigns[line] != 1 || u_drx.realigns[line] != 1 || u_brx.gaps[line] + u_drx.gaps[line] != 0
        || u_brx.octets[line] - u_brx.checked[line] > 5 || u_drx.octets[line] - u_drx.checked[line] > 2) begin
      fail($sformatf("far_ends: line %0d delivered B %0d (checked %0d) and D %0d (checked %0d), aligned %0d and %0d times, %0d gaps",
                     line, u_brx.octets[line], u_brx.checked[line], u_drx.octets[line], u_drx.checked[line],
                     u_brx.realigns[line], u_drx.realigns[line], u_brx.gaps[line] + u_drx.gaps[line]));
    end else if (u_brx.checked[line] < b_minimum || u_drx.checked[line] < d_minimum) begin
      fail($sformatf("far_ends: line %0d checked only %0d B and %0d D octets from its sync at %0.0f us",
                     line, u_brx.checked[line], u_drx.checked[line], sync_at[line] / 1000.0));
    end
  end

  // no loss of frame sync and no receive overrun counted
  for (line = 0; line < LINES; line++) begin
    for (int kind = 2; kind < 4; kind++) begin
      read_count(line, kind, count);
      if (count != 0) fail($sformatf("far_ends: line %0d counter %0d reads %0d", line, kind, count));
    end
  end
  $display("far_ends: last line in frame sync at %0.0f us, run ended at %0.0f us", latest / 1000.0,
           ($realtime - start) / 1000.0);
endtask

// ---------------------------------------------------------------------------
// clk_host reset while a write is passed to the register file

// A COEF_DATA write of an inactive line's echo word, which no pass changes. The clk_host reset
// asserts after the first stage of the clk_dsp request synchronizer has taken the request: 3 ns
// and 12 ns after that edge, and at the clk_dsp edge that takes the request fields, two edges
// after it. The write must land whole, and no other register may change.
localparam logic [31:0] PASSED_DATA = 32'h0000_01FF;
localparam logic [31:0] PASSED_OLD = 32'h5A5A_0000;

task automatic host_passed_point(logic [31:0] window, real delay_ns, bit at_capture, string what);
  logic [31:0] control;
  logic [31:0] lines;
  real stage_ns;

  // known window and word
  u_reg.read_register(CONTROL, control);
  u_reg.read_register(LINE_ENABLE, lines);
  u_reg.write_register(COEF_ADDR, window);
  u_reg.write_register(COEF_DATA, PASSED_OLD);
  u_reg.expect_register(COEF_DATA, 32'hFFFF_FFFF, PASSED_OLD, {"host_passed: word before the write, ", what});

  // raise the write just after a clk_host edge, so that the next edge is edge 1
  @(posedge clk_host);
  #(1.0);
  u_reg.hold_request(1'b1, COEF_DATA, PASSED_DATA);
  @(posedge clk_host);
  @(posedge clk_host);

  // the first clk_dsp edge after edge 2 takes the request into the synchronizer
  @(posedge clk_dsp);
  stage_ns = $realtime;
  if (at_capture) begin
    repeat (2) @(posedge clk_dsp);
  end else begin
    #(delay_ns);
  end
  rst_host_n = 0;
  u_reg.drop_request();
  $display("host_passed: %s, clk_host reset %0.1f ns after the synchronizer took the request", what,
           $realtime - stage_ns);

  // release at the minimum length, with the request low
  #(RESET_NS);
  @(posedge clk_host);
  #(1.0);
  rst_host_n = 1;

  // the write landed whole, and nothing else was written
  u_reg.expect_register(COEF_ADDR, 32'hFFFF_FFFF, window, {"host_passed: COEF_ADDR, ", what});
  u_reg.expect_register(COEF_DATA, 32'hFFFF_FFFF, PASSED_DATA, {"host_passed: written word, ", what});
  u_reg.expect_register(CONTROL, 32'hFFFF_FFFF, control, {"host_passed: CONTROL, ", what});
  u_reg.expect_register(LINE_ENABLE, 32'hFFFF_FFFF, lines, {"host_passed: LINE_ENABLE, ", what});
  u_reg.expect_register(ID, 32'hFFFF_FFFF, {16'h5554, 8'h01, 3'b0, 5'(LINES)}, {"host_passed: ID, ", what});
endtask

// the three reset points on echo word 5 of bank 3 of an inactive line
task automatic host_passed(int line);
  logic [31:0] window;
  window = {12'h0, 4'd3, 7'h0, 9'(16 * line + 5)};
  host_passed_point(window, 3.0, 0, "3 ns after the first stage");
  host_passed_point(window, 12.0, 0, "12 ns after the first stage");
  host_passed_point(window, 0.0, 1, "at the capture edge");
endtask

// The same points alone, on silent lines with adaptation off. Lines 0 and 1 are active, so a
// write that landed in LINE_ENABLE or CONTROL shows in either.
task automatic test_host_passed();
  for (int line = 0; line < 32; line++) begin
    u_afe.far_end_on[line] = 0;
    u_afe.echo_on[line] = 0;
  end
  power_up();
  u_reg.write_register(CONTROL, 32'h0000_00AD);
  u_reg.write_register(LINE_ENABLE, 32'h0000_0003);
  host_passed(LINES - 1);
endtask

task automatic run_test(string name);
  case (name)
    "workload": test_workload();
    "resets": test_resets();
    "reset_sweep": test_reset_sweep();
    "drift": test_drift();
    "echo": test_echo();
    "octets": test_octets();
    "host": test_host();
    "capture": test_capture();
    "power": test_power();
    "chain": test_chain();
    "buffers": test_buffers();
    "far_ends": test_far_ends();
    "host_passed": test_host_passed();
    default: fail($sformatf("unknown test %s", name));
  endcase
endtask
