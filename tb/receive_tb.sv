// Receive chain testbench, per visit against the reference cases

`timescale 1ns / 1ps

module receive_tb;

  localparam int LINES = 32;
  localparam int SLOT_CYCLES = 78;
  localparam int VISIT_WORDS = 34;
  localparam int MAX_VISITS = 4096;
  localparam int WINDOW_WORDS = 4;
  localparam int MAX_WINDOW = 2048;
  localparam logic [15:0] END_MARK = 16'h8000;

  // visit timeline of the specification
  localparam int ECHO_CYCLE = 37;
  localparam int INTERP_AFTER_ECHO = 9;
  localparam int AGC_AFTER_INTERP = 4;
  localparam int DEC_AFTER_AGC = 6;

  // clock and reset
  logic clk = 0;
  logic rst_n = 1;
  real period_ns = 10.0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // chain inputs
  logic        visit_start = 0;
  logic [4:0]  visit_line = 0;
  logic [95:0] visit_samples = 0;
  logic        tx_valid = 0;
  logic [4:0]  tx_line = 0;
  logic [5:0]  tx_symbols = 0;
  logic [2:0]  frame_skip = 0;
  logic        frame_found = 0;
  logic        frame_locked = 0;
  logic        rx_flush = 0;
  logic [3:0]  echo_step = 0;
  logic [3:0]  dfe_step = 0;
  logic        adapt_enable = 0;
  logic        coef_req = 0;
  logic        coef_write = 0;
  logic [3:0]  coef_bank = 0;
  logic [8:0]  coef_addr = 0;
  logic [31:0] coef_wdata = 0;

  // chain outputs
  logic        clear_active;
  logic [8:0]  clear_addr;
  logic        clear_done;
  logic        echo_valid;
  logic [4:0]  echo_line;
  logic [95:0] echo_residual;
  logic [47:0] dfe_sum;
  logic [15:0] dfe_tap1;
  logic [15:0] dfe_tap2;
  logic        interp_valid;
  logic [4:0]  interp_line;
  logic [47:0] interp_sample;
  logic        agc_valid;
  logic [4:0]  agc_line;
  logic [47:0] agc_sample;
  logic        dec_valid;
  logic [4:0]  dec_line;
  logic [5:0]  dec_symbols;
  logic        dec_found;
  logic        dec_locked;
  logic [47:0] dfe_error;
  logic [47:0] slicer_input;
  logic        coef_ack;
  logic [31:0] coef_rdata;

  // the four units of the visit, wired as in the core
  mem_clear #(.WORDS(512)) u_mem_clear (
    .clk          (clk),
    .rst_n        (rst_n),
    .clear_active (clear_active),
    .clear_addr   (clear_addr),
    .clear_done   (clear_done)
  );

  tap_engine #(.LINES(LINES)) u_tap_engine (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .clear_active  (clear_active),
    .clear_addr    (clear_addr),
    .clear_done    (clear_done),
    .visit_start   (visit_start),
    .visit_line    (visit_line),
    .visit_samples (visit_samples),
    .tx_valid      (tx_valid),
    .tx_line       (tx_line),
    .tx_symbols    (tx_symbols),
    .dec_valid     (dec_valid),
    .dec_line      (dec_line),
    .dec_symbols   (dec_symbols),
    .dfe_error     (dfe_error),
    .echo_valid    (echo_valid),
    .echo_line     (echo_line),
    .echo_residual (echo_residual),
    .dfe_sum       (dfe_sum),
    .dfe_tap1      (dfe_tap1),
    .dfe_tap2      (dfe_tap2),
    .echo_step     (echo_step),
    .dfe_step      (dfe_step),
    .adapt_enable  (adapt_enable),
    .coef_req      (coef_req),
    .coef_write    (coef_write),
    .coef_bank     (coef_bank),
    .coef_addr     (coef_addr),
    .coef_wdata    (coef_wdata),
    .coef_ack      (coef_ack),
    .coef_rdata    (coef_rdata)
  );

  interp #(.LINES(LINES)) u_interp (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .rx_flush      (rx_flush),
    .echo_valid    (echo_valid),
    .echo_line     (echo_line),
    .echo_residual (echo_residual),
    .dec_valid     (dec_valid),
    .dec_line      (dec_line),
    .dec_symbols   (dec_symbols),
    .dec_found     (dec_found),
    .dec_locked    (dec_locked),
    .slicer_input  (slicer_input),
    .interp_valid  (interp_valid),
    .interp_line   (interp_line),
    .interp_sample (interp_sample)
  );

  agc #(.LINES(LINES)) u_agc (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .interp_valid  (interp_valid),
    .interp_line   (interp_line),
    .interp_sample (interp_sample),
    .agc_valid     (agc_valid),
    .agc_line      (agc_line),
    .agc_sample    (agc_sample)
  );

  slicer #(.LINES(LINES)) u_slicer (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .echo_valid   (echo_valid),
    .dfe_sum      (dfe_sum),
    .dfe_tap1     (dfe_tap1),
    .dfe_tap2     (dfe_tap2),
    .agc_valid    (agc_valid),
    .agc_line     (agc_line),
    .agc_sample   (agc_sample),
    .frame_skip   (frame_skip),
    .frame_found  (frame_found),
    .frame_locked (frame_locked),
    .dec_valid    (dec_valid),
    .dec_line     (dec_line),
    .dec_symbols  (dec_symbols),
    .dec_found    (dec_found),
    .dec_locked   (dec_locked),
    .dfe_error    (dfe_error),
    .slicer_input (slicer_input)
  );

  // case files
  logic [15:0] visit_words [VISIT_WORDS * MAX_VISITS];
  logic [15:0] preload_words [WINDOW_WORDS * MAX_WINDOW];
  logic [15:0] final_words [WINDOW_WORDS * MAX_WINDOW];
  string cases = "tests/cases";
  int visits = 0;
  int preloads = 0;
  int finals = 0;

  function automatic logic [15:0] case_word(int file, int index);
    case (file)
      0: return visit_words[index];
      1: return preload_words[index];
      default: return final_words[index];
    endcase
  endfunction

  // Return the number of records before the end mark, or -1 where the file
  // has no end mark, an unknown word or a count that disagrees.
  function automatic int records(int file, int width, int most);
    for (int index = 0; index < most; index++) begin
      if ($isunknown(case_word(file, width * index))) return -1;
      if (case_word(file, width * index) == END_MARK) return case_word(file, width * index + 1) == 16'(index) ? index : -1;
    end
    return -1;
  endfunction

  // run state
  int current = -1;
  int errors = 0;
  longint compared = 0;

  // Report the first failure only, because $finish lets the current time
  // step run on.
  function automatic void fail(string message);
    errors++;
    if (errors == 1) $display("BENCH FAIL: %s at %0t", message, $time);
    $finish;
  endfunction

  function automatic logic [15:0] field(int index, int word);
    return visit_words[VISIT_WORDS * index + word];
  endfunction

  // Compare one output element with its case word, naming the visit on a mismatch.
  function automatic void expect_word(string name, int element, logic [15:0] seen, int word);
    logic [15:0] wanted;
    wanted = field(current, word);
    compared++;
    if (seen !== wanted) begin
      fail($sformatf("visit %0d (line %0d): %s[%0d] is %0d (0x%04h), the case gives %0d (0x%04h)", current,
                     field(current, 0), name, element, $signed(seen), seen, $signed(wanted), wanted));
    end
  endfunction

  // cycle of the visit, set by the driver, and the outputs seen in it
  int cycle = 0;
  int echo_at = 0;
  int interp_at = 0;
  int agc_at = 0;
  int echo_seen = 0;
  int interp_seen = 0;
  int agc_seen = 0;
  int dec_seen = 0;

  // echo_valid: residuals, DFE sums and in-block taps
  always @(posedge clk) begin
    if (rst_n && echo_valid) begin
      echo_seen++;
      echo_at = cycle;
      if (current < 0) fail("echo_valid before the first visit");
      if (cycle != ECHO_CYCLE) fail($sformatf("visit %0d: echo_valid in cycle %0d, not %0d", current, cycle, ECHO_CYCLE));
      if (echo_line !== field(current, 0)) fail($sformatf("visit %0d: echo_line %0d", current, echo_line));
      for (int j = 0; j < 6; j++) expect_word("echo_residual", j, echo_residual[16 * j +: 16], 10 + j);
      for (int s = 0; s < 3; s++) expect_word("dfe_sum", s, dfe_sum[16 * s +: 16], 16 + s);
      expect_word("dfe_tap1", 0, dfe_tap1, 19);
      expect_word("dfe_tap2", 0, dfe_tap2, 20);
    end
  end

  // interp_valid: symbol-spaced samples
  always @(posedge clk) begin
    if (rst_n && interp_valid) begin
      interp_seen++;
      interp_at = cycle;
      if (cycle != echo_at + INTERP_AFTER_ECHO) fail($sformatf("visit %0d: interp_valid in cycle %0d", current, cycle));
      if (interp_line !== field(current, 0)) fail($sformatf("visit %0d: interp_line %0d", current, interp_line));
      for (int k = 0; k < 3; k++) expect_word("interp_sample", k, interp_sample[16 * k +: 16], 21 + k);
    end
  end

  // agc_valid: scaled samples
  always @(posedge clk) begin
    if (rst_n && agc_valid) begin
      agc_seen++;
      agc_at = cycle;
      if (cycle != interp_at + AGC_AFTER_INTERP) fail($sformatf("visit %0d: agc_valid in cycle %0d", current, cycle));
      if (agc_line !== field(current, 0)) fail($sformatf("visit %0d: agc_line %0d", current, agc_line));
      for (int k = 0; k < 3; k++) expect_word("agc_sample", k, agc_sample[16 * k +: 16], 24 + k);
    end
  end

  // dec_valid: decisions, slicer inputs and DFE errors
  always @(posedge clk) begin
    if (rst_n && dec_valid) begin
      dec_seen++;
      if (cycle != agc_at + DEC_AFTER_AGC) fail($sformatf("visit %0d: dec_valid in cycle %0d", current, cycle));
      if (dec_line !== field(current, 0)) fail($sformatf("visit %0d: dec_line %0d", current, dec_line));
      expect_word("dec_symbols", 0, 16'(dec_symbols), 27);
      for (int s = 0; s < 3; s++) expect_word("slicer_input", s, slicer_input[16 * s +: 16], 28 + s);
      for (int s = 0; s < 3; s++) expect_word("dfe_error", s, dfe_error[16 * s +: 16], 31 + s);
    end
  end

  // The driver changes inputs at the falling edge, and the monitors sample
  // at the rising edge, so that no input moves in the instant that the units
  // sample it.

  // One access through the coefficient window. The request drops with the
  // acknowledge and rises again two cycles later at the earliest.
  task automatic window_access(input logic write, input logic [3:0] bank, input logic [8:0] address,
                               input logic [31:0] data, output logic [31:0] read_data);
    int waited;
    @(negedge clk);
    coef_req = 1'b1;
    coef_write = write;
    coef_bank = bank;
    coef_addr = address;
    coef_wdata = data;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
      if (waited > 100) fail($sformatf("no coef_ack for bank %0d address %0d", bank, address));
    end while (!coef_ack);
    read_data = coef_rdata;
    coef_req = 1'b0;
    @(negedge clk);
  endtask

  // One visit: the inputs of the rx buffer, line_tx and line_rx in their
  // cycles. The steps hold their case values only in cycle 0, because the
  // tap engine samples them with visit_start.
  task automatic run_visit(int index);
    int tx_cycle;
    current = index;
    if (field(index, 3) & 16'h0010) begin
      @(negedge clk);
      rx_flush = 1'b1;
      @(negedge clk);
      rx_flush = 1'b0;
      repeat (11) @(negedge clk);
    end

    // cycle 0
    @(negedge clk);
    cycle = 0;
    echo_seen = 0;
    interp_seen = 0;
    agc_seen = 0;
    dec_seen = 0;
    visit_start = 1'b1;
    visit_line = 5'(field(index, 0));
    echo_step = 4'(field(index, 1));
    dfe_step = 4'(field(index, 1) >> 4);
    adapt_enable = field(index, 1) >> 8 & 1;

    // cycles 1 to 77
    tx_cycle = 1 + index % 8;
    for (int c = 1; c < SLOT_CYCLES; c++) begin
      @(negedge clk);
      cycle = c;
      if (c == 1) begin
        visit_start = 1'b0;
        for (int j = 0; j < 6; j++) visit_samples[16 * j +: 16] = field(index, 4 + j);
        frame_skip = 3'(field(index, 3));
        frame_locked = field(index, 3) >> 3 & 1;
        frame_found = field(index, 3) >> 5 & 1;
        echo_step = ~echo_step;
        dfe_step = ~dfe_step;
        adapt_enable = ~adapt_enable;
      end
      tx_valid = c == tx_cycle;
      tx_line = 5'(field(index, 0));
      tx_symbols = 6'(field(index, 2));
    end
    if (echo_seen != 1 || interp_seen != 1 || agc_seen != 1 || dec_seen != 1) begin
      fail($sformatf("visit %0d: echo_valid %0d, interp_valid %0d, agc_valid %0d, dec_valid %0d times in the slot",
                     index, echo_seen, interp_seen, agc_seen, dec_seen));
    end
  endtask

  task automatic run_cases();
    logic [31:0] read_data;
    logic [31:0] wanted;

    void'($value$plusargs("cases=%s", cases));
    $readmemh({cases, "/receive_visits.hex"}, visit_words);
    $readmemh({cases, "/receive_preload.hex"}, preload_words);
    $readmemh({cases, "/receive_final.hex"}, final_words);
    visits = records(0, VISIT_WORDS, MAX_VISITS);
    preloads = records(1, WINDOW_WORDS, MAX_WINDOW);
    finals = records(2, WINDOW_WORDS, MAX_WINDOW);
    if (visits <= 0 || preloads < 0 || finals <= 0) begin
      fail($sformatf("case files in %s unreadable or without end mark (visits %0d, preload %0d, final %0d)", cases,
                     visits, preloads, finals));
      return;
    end
    $display("receive: %0d visits, %0d preload writes and %0d final reads from %s", visits, preloads, finals, cases);

    // reset and memory clear
    #1 rst_n = 0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    wait (clear_done === 1'b1);

    // preload
    for (int index = 0; index < preloads; index++) begin
      window_access(1'b1, 4'(preload_words[4 * index]), 9'(preload_words[4 * index + 1]),
                    {preload_words[4 * index + 2], preload_words[4 * index + 3]}, read_data);
    end
    repeat (4) @(negedge clk);

    // visits
    for (int index = 0; index < visits; index++) begin
      run_visit(index);
      if ((index + 1) % 300 == 0) $display("receive: %0d of %0d visits match, %0d values", index + 1, visits, compared);
    end
    repeat (SLOT_CYCLES) @(negedge clk);

    // coefficients and history after the last visit
    for (int index = 0; index < finals; index++) begin
      window_access(1'b0, 4'(final_words[4 * index]), 9'(final_words[4 * index + 1]), 32'd0, read_data);
      wanted = {final_words[4 * index + 2], final_words[4 * index + 3]};
      compared++;
      if (read_data !== wanted) begin
        fail($sformatf("after the visits: bank %0d address %0d reads 0x%08h, the case gives 0x%08h",
                       final_words[4 * index], final_words[4 * index + 1], read_data, wanted));
      end
    end

    $display("receive: %0d visits and %0d window words match the reference, %0d values compared", visits, finals,
             compared);
    if (errors == 0) $display("BENCH PASS");
  endtask

  initial begin
    run_cases();
    $finish;
  end

  // watchdog
  real watchdog_us = 5000.0;
  initial begin
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    #(watchdog_us * 1000.0);
    $display("BENCH FAIL: watchdog expired at %0t in visit %0d", $time, current);
    $finish;
  end

endmodule
