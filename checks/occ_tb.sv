// Clock controller test of a netlist
`timescale 1ns / 1ps

module occ_tb;

  localparam real DSP_HALF = 5.0;
  localparam real CNV_HALF = 8.138;
  localparam real HOST_HALF = 20.0;
  localparam real SCAN_HALF = 20.0;
  localparam real CAPTURE_WINDOW = 600.0;

  // no high or low phase at a tree root may be shorter than this
  localparam real MIN_PHASE = 4.0;

  logic clk_dsp;
  logic clk_cnv;
  logic clk_host;
  logic scan_clk;
  logic scan_en;
  logic test_mode;
  logic [1:0] test_cap_sel;

  int failures;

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
    .scan_in       (14'd0),
    .scan_out      ()
  );

  // tree roots: the output of each controller and of the host clock mux
  wire dsp_root = dut.\u_occ_dsp.u_scan_mux.u_cell .X;
  wire cnv_root = dut.\u_occ_cnv.u_scan_mux.u_cell .X;
  wire host_root = dut.\u_host_clock_mux.u_cell .X;

  // free-running PLL and host clocks
  initial begin
    clk_dsp = 0;
    forever #(DSP_HALF) clk_dsp = !clk_dsp;
  end

  initial begin
    clk_cnv = 0;
    #(3.1);
    forever #(CNV_HALF) clk_cnv = !clk_cnv;
  end

  initial begin
    clk_host = 0;
    #(7.3);
    forever #(HOST_HALF) clk_host = !clk_host;
  end

  // rising edges and short phases at each root
  bit watching;
  int rises [3];
  real last_edge [3];

  task automatic note_edge(int root, logic level, string name);
    real phase;
    if (!watching) begin
      return;
    end
    phase = $realtime - last_edge[root];
    if (level !== 1'b0 && level !== 1'b1) begin
      failures++;
      $display("occ: %.1f ns  %s root is unknown", $realtime, name);
    end else if (last_edge[root] >= 0.0 && phase < MIN_PHASE) begin
      failures++;
      $display("occ: %.1f ns  %s root glitch, a %s phase of %.3f ns", $realtime, name, level ? "low" : "high", phase);
    end
    if (level === 1'b1) begin
      rises[root]++;
    end
    last_edge[root] = $realtime;
  endtask

  always @(dsp_root) note_edge(0, dsp_root, "clk_dsp");
  always @(cnv_root) note_edge(1, cnv_root, "clk_cnv");
  always @(host_root) note_edge(2, host_root, "clk_host");

  // rising edges of the clock pins, for functional mode
  int source_rises [3];
  always @(posedge clk_dsp) source_rises[0]++;
  always @(posedge clk_cnv) source_rises[1]++;
  always @(posedge clk_host) source_rises[2]++;

  task automatic clear_counts();
    for (int root = 0; root < 3; root++) begin
      rises[root] = 0;
      source_rises[root] = 0;
    end
  endtask

  task automatic expect_counts(string step, int dsp, int cnv, int host);
    bit ok;
    ok = (rises[0] == dsp) && (rises[1] == cnv) && (rises[2] == host);
    if (!ok) begin
      failures++;
    end
    $display("occ: %-42s clk_dsp %0d, clk_cnv %0d, clk_host %0d pulses (due %0d, %0d, %0d)  %s",
             step, rises[0], rises[1], rises[2], dsp, cnv, host, ok ? "ok" : "WRONG");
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

  // one capture for a select value, scan_en falling at an offset to the PLL clocks
  task automatic capture(int select, real offset);
    string step;
    test_mode = 1;
    scan_en = 1;
    test_cap_sel = 2'(select);
    #(SCAN_HALF);

    // shift
    clear_counts();
    shift_pulses(4);
    step = $sformatf("select %0d offset %.1f: shift", select, offset);
    expect_counts(step, 4, 4, 4);

    // capture, with the tester's one scan_clk pulse for the host domain
    #(10.0 + offset);
    clear_counts();
    scan_en = 0;
    if (select == 0) begin
      #(CAPTURE_WINDOW / 2);
      scan_clk = 1;
      #(SCAN_HALF);
      scan_clk = 0;
      #(CAPTURE_WINDOW / 2 - SCAN_HALF);
    end else begin
      #(CAPTURE_WINDOW);
    end
    step = $sformatf("select %0d offset %.1f: capture", select, offset);
    expect_counts(step, select == 1 ? 2 : 0, select == 2 ? 2 : 0, select == 0 ? 1 : 0);

    // back to shift
    clear_counts();
    scan_en = 1;
    shift_pulses(4);
    step = $sformatf("select %0d offset %.1f: back to shift", select, offset);
    expect_counts(step, 4, 4, 4);
  endtask

  initial begin
    failures = 0;
    watching = 0;
    scan_clk = 0;
    scan_en = 1;
    test_mode = 1;
    test_cap_sel = 0;
    for (int root = 0; root < 3; root++) begin
      last_edge[root] = -1.0;
    end

    // settle from the unknown start in shift
    #(100.0);
    for (int root = 0; root < 3; root++) begin
      last_edge[root] = -1.0;
    end
    watching = 1;
    $display("occ: roots %b %b %b after settling in shift", dsp_root, cnv_root, host_root);
    if (dsp_root !== 1'b0 || cnv_root !== 1'b0 || host_root !== 1'b0) begin
      failures++;
      $display("occ: a root is unknown in shift");
    end

    // every select at several phases of scan_en against the PLL clocks
    for (int round = 0; round < 3; round++) begin
      capture(1, 1.7 + 3.3 * round);
      capture(2, 2.9 + 5.1 * round);
      capture(0, 0.6 + 4.4 * round);
    end

    // functional mode passes the PLL and host clocks
    watching = 0;
    test_mode = 0;
    scan_en = 0;
    #(50.0);
    clear_counts();
    for (int root = 0; root < 3; root++) begin
      last_edge[root] = -1.0;
    end
    watching = 1;
    #(400.0);
    expect_counts("functional, 400 ns", source_rises[0], source_rises[1], source_rises[2]);

    if (failures == 0) begin
      $display("OCC PASS");
    end else begin
      $display("OCC FAIL (%0d faults)", failures);
    end
    $finish;
  end

endmodule
