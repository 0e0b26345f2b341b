// Clock controller test of a netlist
`timescale 1ns / 1ps

module occ_tb;

  localparam real DSP_PERIOD = 10.0;
  localparam real CNV_PERIOD = 16.276;
  localparam real HOST_PERIOD = 40.0;
  localparam real SCAN_HALF = 20.0;
  localparam real CAPTURE_MIN = 200.0;
  localparam int PHASES = 8;
  localparam int SHIFT_PULSES = 4;
  localparam int PRINT_LIMIT = 40;

  // a pulse or gap at a root or leaf must last half the period of its clock
  localparam real MIN_PHASE [3] = '{DSP_PERIOD / 2, CNV_PERIOD / 2, HOST_PERIOD / 2};
  localparam string DOMAIN [3] = '{"clk_dsp", "clk_cnv", "clk_host"};

  logic clk_dsp;
  logic clk_cnv;
  logic clk_host;
  logic scan_clk;
  logic scan_en;
  logic test_mode;
  logic [1:0] test_cap_sel;

  int failures;
  int printed;

  utr dut (
    .clk_dsp       (clk_dsp),
    .clk_cnv       (clk_cnv),
    .clk_host      (clk_host),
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
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .test_cap_sel  (test_cap_sel),
    .scan_in       ('0),
    .scan_out      ()
  );

  // tree roots: the output of each controller and of the host clock mux
  wire dsp_root = dut.\u_occ_dsp.u_scan_mux.u_cell .X;
  wire cnv_root = dut.\u_occ_cnv.u_scan_mux.u_cell .X;
  wire host_root = dut.\u_host_clock_mux.u_cell .X;

  // leaf clock pins picked from the netlist by checks/occ_leaves.tcl
  `include "occ_leaves.svh"

  // watched points: the three roots, then the leaves
  localparam int POINTS = 3 + LEAVES;
  wire [POINTS-1:0] point = {leaf_clk, host_root, cnv_root, dsp_root};

  function automatic int point_domain(int index);
    return index < 3 ? index : LEAF_DOMAIN[index - 3];
  endfunction

  function automatic bit point_gated(int index);
    return index < 3 ? 1'b0 : LEAF_GATED[index - 3];
  endfunction

  function automatic string point_name(int index);
    return index < 3 ? {DOMAIN[index], " root"} : LEAF_NAME[index - 3];
  endfunction

  // free-running PLL and host clocks
  initial begin
    clk_dsp = 0;
    forever #(DSP_PERIOD / 2) clk_dsp = !clk_dsp;
  end

  initial begin
    clk_cnv = 0;
    #(3.1);
    forever #(CNV_PERIOD / 2) clk_cnv = !clk_cnv;
  end

  initial begin
    clk_host = 0;
    #(7.3);
    forever #(HOST_PERIOD / 2) clk_host = !clk_host;
  end

  // rising edges of the clock pins
  int source_rises [3];
  real source_last [3];
  always @(posedge clk_dsp) begin
    source_rises[0]++;
    source_last[0] = $realtime;
  end
  always @(posedge clk_cnv) begin
    source_rises[1]++;
    source_last[1] = $realtime;
  end
  always @(posedge clk_host) begin
    source_rises[2]++;
    source_last[2] = $realtime;
  end

  task automatic fault(string text);
    failures++;
    if (printed < PRINT_LIMIT) begin
      $display("occ: %.3f ns  %s", $realtime, text);
    end else if (printed == PRINT_LIMIT) begin
      $display("occ: further faults are counted, not printed");
    end
    printed++;
  endtask

  // rising edges, unknown levels and short phases at each point
  bit watching;
  bit capturing;
  bit gates_free [3];
  int rises [POINTS];
  int unknowns [POINTS];
  real last_edge [POINTS];
  int fall_rises [2];
  int pulse_edge [2][2];

  task automatic note_edge(int index, logic level);
    int domain;
    real phase;
    if (!watching) begin
      return;
    end
    domain = point_domain(index);
    phase = $realtime - last_edge[index];
    if (level !== 1'b0 && level !== 1'b1) begin
      if (point_gated(index) && gates_free[domain]) begin
        unknowns[index]++;
      end else begin
        fault($sformatf("%s is %b", point_name(index), level));
      end
    end else if (last_edge[index] >= 0.0 && phase < MIN_PHASE[domain] - 0.001) begin
      fault($sformatf("glitch at %s, a %s phase of %.3f ns", point_name(index), level ? "low" : "high", phase));
    end
    if (level === 1'b1) begin
      rises[index]++;

      // PLL edge of each capture pulse, counted from the fall of scan_en
      if (capturing && index < 2 && rises[index] <= 2) begin
        pulse_edge[index][rises[index] - 1] = source_rises[index] - fall_rises[index];
      end
    end
    last_edge[index] = $realtime;
  endtask

  for (genvar index = 0; index < POINTS; index++) begin : g_watch
    always @(point[index]) note_edge(index, point[index]);
  end

  task automatic clear_counts();
    for (int index = 0; index < POINTS; index++) begin
      rises[index] = 0;
      unknowns[index] = 0;
    end
    for (int domain = 0; domain < 3; domain++) begin
      source_rises[domain] = 0;
    end
  endtask

  // Compare the rising edges of every point with those due in its domain.
  // A clock gate in a tree passes its domain's capture and functional pulses
  // only where its enable is high, and from unknown flops that enable is
  // often unknown. Behind a gate a leaf may then give fewer pulses or
  // unknown ones, which are counted apart.
  task automatic expect_counts(string step, int due [3]);
    int low [3];
    int high [3];
    int unknown;
    bit ok;
    bit point_ok;
    ok = 1;
    unknown = 0;
    for (int domain = 0; domain < 3; domain++) begin
      low[domain] = 1 << 30;
      high[domain] = -1;
    end
    for (int index = 0; index < POINTS; index++) begin
      int domain;
      domain = point_domain(index);
      if (index >= 3) begin
        low[domain] = rises[index] < low[domain] ? rises[index] : low[domain];
        high[domain] = rises[index] > high[domain] ? rises[index] : high[domain];
      end
      unknown += unknowns[index];
      if (point_gated(index) && gates_free[domain]) begin
        point_ok = rises[index] <= due[domain];
      end else begin
        point_ok = rises[index] == due[domain];
      end
      if (!point_ok) begin
        ok = 0;
        fault($sformatf("%s: %0d pulses at %s, %0d due", step, rises[index], point_name(index), due[domain]));
      end
    end
    $display("occ: %s  roots %0d %0d %0d, leaves %0d-%0d %0d-%0d %0d-%0d (due %0d, %0d, %0d)%s  %s",
             step, rises[0], rises[1], rises[2], low[0], high[0], low[1], high[1], low[2], high[2],
             due[0], due[1], due[2], unknown > 0 ? $sformatf(", %0d unknown behind gates", unknown) : "",
             ok ? "ok" : "WRONG");
  endtask

  // scan_clk pulses as the tester gives them
  task automatic shift_pulses(int count);
    repeat (count) begin
      #(SCAN_HALF);
      scan_clk = 1;
      #(SCAN_HALF);
      scan_clk = 0;
    end
  endtask

  // Wait for a phase of a PLL clock, a fraction of its period after a rising
  // edge. Fraction 0 changes scan_en in the time step of the edge, which at
  // zero delay is a race that the controller must survive either way.
  task automatic wait_phase(int clock, real fraction);
    if (clock == 0) begin
      @(posedge clk_dsp);
      #(fraction * DSP_PERIOD);
    end else begin
      @(posedge clk_cnv);
      #(fraction * CNV_PERIOD);
    end
  endtask

  // phases of scan_en changes against both PLL clocks
  bit fall_bins [2][PHASES];
  bit rise_bins [2][PHASES];

  // An edge in this time step may not be counted yet, so a whole period reads as 0.
  function automatic real pll_phase(int clock);
    real period;
    real phase;
    period = clock == 0 ? DSP_PERIOD : CNV_PERIOD;
    phase = $realtime - source_last[clock];
    return phase > period - 0.001 ? 0.0 : phase;
  endfunction

  function automatic int phase_bin(int clock);
    int bin;
    bin = int'($floor((pll_phase(clock) + 0.005) / (clock == 0 ? DSP_PERIOD : CNV_PERIOD) * PHASES));
    return bin < 0 ? 0 : (bin >= PHASES ? PHASES - 1 : bin);
  endfunction

  // one shift, capture and shift for a select value
  task automatic capture(int select, int fall_clock, real fall_fraction, int rise_clock, real rise_fraction,
                         real window);
    string name;
    string step;
    int due [3];
    real fall_phase [2];
    bit host_pulse;

    name = $sformatf("select %0d fall %s+%.2f rise %s+%.2f", select, DOMAIN[fall_clock], fall_fraction,
                     DOMAIN[rise_clock], rise_fraction);
    host_pulse = (select == 0) || (select == 3);
    test_cap_sel = 2'(select);

    // shift
    #(SCAN_HALF);
    clear_counts();
    shift_pulses(SHIFT_PULSES);
    due = '{SHIFT_PULSES, SHIFT_PULSES, SHIFT_PULSES};
    expect_counts({name, ": shift"}, due);

    // capture, scan_clk low for at least 20 ns around each scan_en change
    #(SCAN_HALF);
    wait_phase(fall_clock, fall_fraction);
    clear_counts();
    fall_rises = '{source_rises[0], source_rises[1]};
    pulse_edge = '{'{-1, -1}, '{-1, -1}};
    capturing = 1;
    gates_free = '{select == 1, select == 2, host_pulse};
    scan_en = 0;
    for (int clock = 0; clock < 2; clock++) begin
      fall_phase[clock] = pll_phase(clock);
      fall_bins[clock][phase_bin(clock)] = 1;
    end
    if (host_pulse) begin
      #(CAPTURE_MIN / 2);
      scan_clk = 1;
      #(SCAN_HALF);
      scan_clk = 0;
      #(window - CAPTURE_MIN / 2 - SCAN_HALF);
    end else begin
      #(window);
    end
    wait_phase(rise_clock, rise_fraction);
    due = '{select == 1 ? 2 : 0, select == 2 ? 2 : 0, host_pulse ? 1 : 0};
    step = $sformatf("%s: capture, fall at %.2f/%.2f ns", name, fall_phase[0], fall_phase[1]);
    if (select == 1 || select == 2) begin
      step = $sformatf("%s, pulses on edges %0d and %0d", step, pulse_edge[select - 1][0], pulse_edge[select - 1][1]);
    end
    expect_counts(step, due);

    // launch and capture pulses on consecutive PLL edges, the third and fourth after the fall or one later
    if (select == 1 || select == 2) begin
      int clock;
      int earliest;
      clock = select - 1;
      earliest = fall_fraction == 0.0 ? 2 : 3;
      if (pulse_edge[clock][0] < earliest || pulse_edge[clock][0] > 4 || pulse_edge[clock][1] != pulse_edge[clock][0] + 1) begin
        fault($sformatf("%s: %s pulses on PLL edges %0d and %0d after the fall, 3 and 4 or 4 and 5 due",
                        name, DOMAIN[clock], pulse_edge[clock][0], pulse_edge[clock][1]));
      end
    end

    // back to shift
    capturing = 0;
    clear_counts();
    scan_en = 1;
    gates_free = '{0, 0, 0};
    for (int clock = 0; clock < 2; clock++) begin
      rise_bins[clock][phase_bin(clock)] = 1;
    end
    step = $sformatf("%s: back to shift, rise at %.2f/%.2f ns", name, pll_phase(0), pll_phase(1));
    #(SCAN_HALF);
    shift_pulses(SHIFT_PULSES);
    due = '{SHIFT_PULSES, SHIFT_PULSES, SHIFT_PULSES};
    expect_counts(step, due);
  endtask

  initial begin
    int due [3];
    int fall_hits;
    int rise_hits;

    failures = 0;
    printed = 0;
    watching = 0;
    capturing = 0;
    scan_clk = 0;
    scan_en = 1;
    test_mode = 1;
    test_cap_sel = 0;
    for (int domain = 0; domain < 3; domain++) begin
      gates_free[domain] = 0;
    end
    $display("occ: %0d leaf clock pins watched beside the three roots", LEAVES);

    // settle from the unknown start in shift
    #(100.0);
    for (int index = 0; index < POINTS; index++) begin
      last_edge[index] = -1.0;
      if (point[index] !== 1'b0) begin
        fault($sformatf("%s is %b after settling in shift", point_name(index), point[index]));
      end
    end
    watching = 1;

    // Every select at eight phases of the fall of scan_en and eight of its
    // rise, against the selected PLL clock. The other clock drifts against
    // it, and the window grows from the shortest allowed capture.
    for (int round = 0; round < PHASES; round++) begin
      real fall_fraction;
      real rise_fraction;
      real window;
      fall_fraction = real'(round) / PHASES;
      rise_fraction = real'((3 * round + 5) % PHASES) / PHASES;
      window = CAPTURE_MIN + 47.3 * round;
      capture(1, 0, fall_fraction, 0, rise_fraction, window);
      capture(2, 1, fall_fraction, 1, rise_fraction, window);
      capture(0, 0, fall_fraction, 1, rise_fraction, window);
      if (round % 2 == 0) begin
        capture(3, 1, fall_fraction, 0, rise_fraction, window);
      end
    end

    // phase coverage of the scan_en changes
    for (int clock = 0; clock < 2; clock++) begin
      fall_hits = 0;
      rise_hits = 0;
      for (int bin = 0; bin < PHASES; bin++) begin
        fall_hits += fall_bins[clock][bin];
        rise_hits += rise_bins[clock][bin];
      end
      $display("occ: scan_en fell in %0d and rose in %0d of %0d phase bins of %s",
               fall_hits, rise_hits, PHASES, DOMAIN[clock]);
      if (fall_hits < PHASES || rise_hits < PHASES) begin
        fault($sformatf("scan_en changes missed phase bins of %s", DOMAIN[clock]));
      end
    end

    // functional mode passes the PLL and host clocks
    watching = 0;
    test_mode = 0;
    scan_en = 0;
    gates_free = '{1, 1, 1};
    #(50.0);
    clear_counts();
    for (int index = 0; index < POINTS; index++) begin
      last_edge[index] = -1.0;
    end
    watching = 1;
    #(400.0);
    due = '{source_rises[0], source_rises[1], source_rises[2]};
    expect_counts("functional, 400 ns", due);

    if (failures == 0) begin
      $display("OCC PASS");
    end else begin
      $display("OCC FAIL (%0d faults)", failures);
    end
    $finish;
  end

endmodule
