// Timing recovery interpolator

module interp #(
  parameter int LINES = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        rx_flush,
  input  logic        echo_valid,
  input  logic [4:0]  echo_line,
  input  logic [95:0] echo_residual,
  input  logic        dec_valid,
  input  logic [4:0]  dec_line,
  input  logic [5:0]  dec_symbols,
  input  logic        dec_found,
  input  logic        dec_locked,
  input  logic [47:0] slicer_input,
  output logic        interp_valid,
  output logic [4:0]  interp_line,
  output logic [47:0] interp_sample
);


  typedef struct packed {
    logic [21:0]        phase;
    logic signed [17:0] integral;
    logic [6:0]         count;
    logic [17:0]        quality;
    logic [1:0]         symbol;
    logic [15:0]        sample;
    logic [11:0]        weight3;
  } loop_state_t;

  localparam loop_state_t LOOP_RESET = '{
    phase:    22'h20_0000,
    integral: '0,
    count:    '0,
    quality:  '0,
    symbol:   '0,
    sample:   '0,
    weight3:  '0
  };

  // phase, integral, count and quality lead the state and keep their reset
  localparam int CONTROL_BITS = 65;
  localparam int DATA_BITS    = $bits(loop_state_t) - CONTROL_BITS;

  logic [79:0] history [32];
  logic [31:0] history_written;
  loop_state_t loop_state [32];
  logic [31:0] loop_written;
  loop_state_t loop_write_state;
  logic        loop_write_enable;
  logic [4:0]  loop_write_line;
  loop_state_t bank_value;
  logic [3:0]  flush_count;
  logic        flush_window;

  // A receive flush leaves every line's phase on the old block grid, so every
  // bank takes the reset state and the loop writes of the visits still in
  // flight (state read up to 11 cycles before) are dropped.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_count <= '0;
    end else if (rx_flush) begin
      flush_count <= 4'd11;
    end else if (flush_window) begin
      flush_count <= flush_count - 4'd1;
    end
  end

  assign flush_window = (flush_count != 4'd0);
  assign bank_value = rx_flush ? LOOP_RESET : loop_write_state;

  // per-line banks
  for (genvar line = 0; line < LINES; line++) begin : g_line
    logic history_enable;
    logic history_clk;
    logic loop_enable;
    logic loop_clk;
    logic                    history_flag;
    logic [79:0]             history_bank;
    logic                    loop_flag;
    logic [CONTROL_BITS-1:0] control_bank;
    logic [DATA_BITS-1:0]    data_bank;

    assign history_enable = rx_flush || (echo_valid && (echo_line == 5'(line)));
    assign loop_enable    = rx_flush || (loop_write_enable && !flush_window && (loop_write_line == 5'(line)));

    clock_gate u_history_gate (
      .clk         (clk),
      .enable      (history_enable),
      .test_enable (scan_en),
      .gated_clk   (history_clk)
    );

    clock_gate u_loop_gate (
      .clk         (clk),
      .enable      (loop_enable),
      .test_enable (scan_en),
      .gated_clk   (loop_clk)
    );

    // residuals 1 to 5 of the last block, read as zero until written
    always_ff @(posedge history_clk or negedge rst_n) begin
      if (!rst_n) begin
        history_flag <= 1'b0;
      end else begin
        history_flag <= !rx_flush;
      end
    end

    always_ff @(posedge history_clk) begin
      history_bank <= echo_residual[95:16];
    end

    // loop state, data fields read as reset values until written
    always_ff @(posedge loop_clk or negedge rst_n) begin
      if (!rst_n) begin
        loop_flag    <= 1'b0;
        control_bank <= LOOP_RESET[DATA_BITS +: CONTROL_BITS];
      end else begin
        loop_flag    <= !rx_flush;
        control_bank <= bank_value[DATA_BITS +: CONTROL_BITS];
      end
    end

    always_ff @(posedge loop_clk) begin
      data_bank <= bank_value[DATA_BITS-1:0];
    end

    assign history[line]         = history_bank;
    assign history_written[line] = history_flag;
    assign loop_state[line]      = {control_bank, data_bank};
    assign loop_written[line]    = loop_flag;
  end

  // lines beyond LINES are never visited
  for (genvar line = LINES; line < 32; line++) begin : g_unused
    assign history[line]         = '0;
    assign history_written[line] = 1'b0;
    assign loop_state[line]      = LOOP_RESET;
    assign loop_written[line]    = 1'b0;
  end

  // data fields of a line not yet written
  function automatic loop_state_t guarded(input loop_state_t state, input logic written);
    guarded = state;
    if (!written) begin
      guarded.symbol  = LOOP_RESET.symbol;
      guarded.sample  = LOOP_RESET.sample;
      guarded.weight3 = LOOP_RESET.weight3;
    end
  endfunction

  // interpolation of the visit
  loop_state_t echo_state;
  logic [79:0] echo_history;

  assign echo_state   = guarded(loop_state[echo_line], loop_written[echo_line]);
  assign echo_history = history[echo_line] & {80{history_written[echo_line]}};

  interp_farrow u_farrow (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (echo_valid),
    .line          (echo_line),
    .window        ({echo_residual, echo_history}),
    .integer_phase (echo_state.phase[21:20]),
    .fraction      (echo_state.phase[19:10]),
    .weight3       (echo_state.weight3),
    .interp_valid  (interp_valid),
    .interp_line   (interp_line),
    .interp_sample (interp_sample)
  );

  // timing loop update
  loop_state_t dec_state;

  assign dec_state = guarded(loop_state[loop_write_line], loop_written[loop_write_line]);

  interp_loop u_loop (
    .clk            (clk),
    .rst_n          (rst_n),
    .dec_valid      (dec_valid),
    .dec_line       (dec_line),
    .dec_symbols    (dec_symbols),
    .dec_found      (dec_found),
    .dec_locked     (dec_locked),
    .slicer_input   (slicer_input),
    .state_phase    (dec_state.phase),
    .state_integral (dec_state.integral),
    .state_count    (dec_state.count),
    .state_quality  (dec_state.quality),
    .state_symbol   (dec_state.symbol),
    .state_sample   (dec_state.sample),
    .write_enable   (loop_write_enable),
    .write_line     (loop_write_line),
    .phase_next     (loop_write_state.phase),
    .integral_next  (loop_write_state.integral),
    .count_next     (loop_write_state.count),
    .quality_next   (loop_write_state.quality),
    .symbol_next    (loop_write_state.symbol),
    .sample_next    (loop_write_state.sample),
    .weight3_next   (loop_write_state.weight3)
  );

endmodule
