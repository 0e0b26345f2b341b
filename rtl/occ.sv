// On-chip clock controller

module occ #(
  parameter int SELECT = 1
) (
  input  logic       pll_clk,
  input  logic       scan_clk,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic [1:0] test_cap_sel,
  output logic       clk_out
);

  logic capture_armed;
  logic capture_started;
  logic [1:0] pulse_count;
  logic pulse_enable;
  logic pulse_clk;
  logic test_clk;
  logic scan_select;

  // capture selected for this domain
  // Held low while scan_en is high, this clears the sequencer, so a new
  // capture always starts from count 0 whatever the previous one left.
  assign capture_armed = test_mode & !scan_en & (test_cap_sel == 2'(SELECT));

  // synchronized capture start
  sync_cell #(.WIDTH(1)) u_start_sync (
    .clk   (pll_clk),
    .rst_n (capture_armed),
    .d     (1'b1),
    .q     (capture_started)
  );

  // launch and capture pulse count
  // The counter leaves reset with its enable low, so the asynchronous
  // release of capture_armed cannot disturb it.
  always_ff @(posedge pll_clk or negedge capture_armed) begin
    if (!capture_armed) begin
      pulse_count <= 2'd0;
    end else if (pulse_enable) begin
      pulse_count <= pulse_count + 2'd1;
    end
  end

  assign pulse_enable = capture_started & !pulse_count[1];

  // two pll_clk pulses
  clock_gate u_pulse_gate (
    .clk         (pll_clk),
    .enable      (pulse_enable),
    .test_enable (1'b0),
    .gated_clk   (pulse_clk)
  );

  // pll_clk or the capture pulses
  clock_mux u_capture_mux (
    .clk0    (pll_clk),
    .clk1    (pulse_clk),
    .select  (test_mode),
    .clk_out (test_clk)
  );

  // scan_clk in shift
  // The tester holds scan_clk low around every scan_en change, and the
  // pulse gate is closed then, so the select moves while both inputs are low.
  assign scan_select = test_mode & scan_en;

  clock_mux u_scan_mux (
    .clk0    (test_clk),
    .clk1    (scan_clk),
    .select  (scan_select),
    .clk_out (clk_out)
  );

endmodule
