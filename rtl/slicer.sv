// Ternary slicer

module slicer #(
  parameter int LINES = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        echo_valid,
  input  logic [47:0] dfe_sum,
  input  logic [15:0] dfe_tap1,
  input  logic [15:0] dfe_tap2,
  input  logic        agc_valid,
  input  logic [4:0]  agc_line,
  input  logic [47:0] agc_sample,
  input  logic [2:0]  frame_skip,
  input  logic        frame_found,
  input  logic        frame_locked,
  output logic        dec_valid,
  output logic [4:0]  dec_line,
  output logic [5:0]  dec_symbols,
  output logic        dec_found,
  output logic        dec_locked,
  output logic [47:0] dfe_error,
  output logic [47:0] slicer_input
);

  logic [47:0] feedback;
  logic [15:0] tap1;
  logic [15:0] tap2;
  logic        stage1_valid;
  logic [4:0]  line;
  logic [2:0]  skip;
  logic        found;
  logic        locked;
  logic [16:0] value0;
  logic [18:0] value1 [3];
  logic [18:0] partial2 [3];
  logic        stage2_valid;
  logic [1:0]  flags0;
  logic [5:0]  flags1;
  logic [17:0] flags2;
  logic [5:0]  interval [LINES];
  logic [5:0]  interval_read;
  logic [5:0]  decisions;
  logic [2:0]  lo;
  logic [2:0]  hi;
  logic        done;
  logic [18:0] result [3];
  logic [18:0] level [3];
  logic [1:0]  first_index;

  // signed helpers
  function automatic logic [18:0] widen16(input logic [15:0] value);
    widen16 = {{3{value[15]}}, value};
  endfunction

  function automatic logic [18:0] times(input logic [15:0] tap, input logic [1:0] symbol);
    case (symbol)
      2'b01:   times = {{3{tap[15]}}, tap};
      2'b11:   times = 19'd0 - {{3{tap[15]}}, tap};
      default: times = 19'd0;
    endcase
  endfunction

  // comparisons against the thresholds of +-2048
  function automatic logic [1:0] compare(input logic [18:0] value);
    compare = {signed'(value) > 19'sd2048, signed'(value) < -19'sd2048};
  endfunction

  function automatic logic [15:0] saturate(input logic [19:0] value);
    if (value[19:15] == 5'h00 || value[19:15] == 5'h1f) begin
      saturate = value[15:0];
    end else if (value[19]) begin
      saturate = 16'h8000;
    end else begin
      saturate = 16'h7fff;
    end
  endfunction

  function automatic logic [1:0] candidate(input logic [1:0] symbol);
    case (symbol)
      2'b11:   candidate = 2'd0;
      2'b01:   candidate = 2'd2;
      default: candidate = 2'd1;
    endcase
  endfunction

  function automatic logic [1:0] symbol_code(input int index);
    case (index)
      0:       symbol_code = 2'b11;
      2:       symbol_code = 2'b01;
      default: symbol_code = 2'b00;
    endcase
  endfunction

  // DFE sums and in-block taps of the visit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      feedback <= 48'd0;
      tap1     <= 16'd0;
      tap2     <= 16'd0;
    end else if (echo_valid) begin
      feedback <= dfe_sum;
      tap1     <= dfe_tap1;
      tap2     <= dfe_tap2;
    end
  end

  // candidates of symbols 0 and 1, partial sums of symbol 2
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= agc_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line   <= 5'd0;
      skip   <= 3'd0;
      found  <= 1'b0;
      locked <= 1'b0;
      value0 <= 17'd0;
      for (int i = 0; i < 3; i++) begin
        value1[i]   <= 19'd0;
        partial2[i] <= 19'd0;
      end
    end else if (agc_valid) begin
      line   <= agc_line;
      skip   <= frame_skip;
      found  <= frame_found;
      locked <= frame_locked;
      value0 <= {agc_sample[15], agc_sample[15:0]} - {feedback[15], feedback[15:0]};
      for (int i = 0; i < 3; i++) begin
        value1[i]   <= widen16(agc_sample[31:16]) - widen16(feedback[31:16]) - times(tap1, symbol_code(i));
        partial2[i] <= widen16(agc_sample[47:32]) - widen16(feedback[47:32]) - times(tap2, symbol_code(i));
      end
    end
  end

  // comparisons of all 13 candidates
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flags0 <= 2'd0;
      flags1 <= 6'd0;
      flags2 <= 18'd0;
    end else if (stage1_valid) begin
      flags0 <= compare({{2{value0[16]}}, value0});
      for (int i = 0; i < 3; i++) begin
        flags1[2*i +: 2] <= compare(value1[i]);
        for (int k = 0; k < 3; k++) begin
          flags2[6*i + 2*k +: 2] <= compare(partial2[i] - times(tap1, symbol_code(k)));
        end
      end
    end
  end

  // running digital sum interval of the line
  always_comb begin
    interval_read = {3'd0, 3'd5};
    for (int l = 0; l < LINES; l++) begin
      if (line == 5'(l)) begin
        interval_read = interval[l];
      end
    end
  end

  for (genvar l = 0; l < LINES; l++) begin : g_line
    logic       line_clk;
    logic [5:0] line_interval;

    clock_gate u_interval_gate (
      .clk         (clk),
      .enable      (done && line == 5'(l)),
      .test_enable (scan_en),
      .gated_clk   (line_clk)
    );

    always_ff @(posedge line_clk or negedge rst_n) begin
      if (!rst_n) begin
        line_interval <= {3'd0, 3'd5};
      end else begin
        line_interval <= {lo, hi};
      end
    end

    assign interval[l] = line_interval;
  end

  // three decisions in consecutive cycles
  slicer_decide u_decide (
    .clk       (clk),
    .rst_n     (rst_n),
    .load      (stage1_valid),
    .lo_in     (interval_read[5:3]),
    .hi_in     (interval_read[2:0]),
    .skip_in   (skip),
    .locked_in (locked),
    .start     (stage2_valid),
    .flags0    (flags0),
    .flags1    (flags1),
    .flags2    (flags2),
    .decisions (decisions),
    .lo        (lo),
    .hi        (hi),
    .done      (done)
  );

  // slicer input and error of the decided block
  assign first_index = candidate(decisions[1:0]);

  always_comb begin
    result[0] = {{2{value0[16]}}, value0};
    result[1] = value1[first_index];
    result[2] = partial2[first_index] - times(tap1, decisions[3:2]);
    for (int s = 0; s < 3; s++) begin
      level[s] = times(16'd4096, decisions[2*s +: 2]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_valid    <= 1'b0;
      dec_line     <= 5'd0;
      dec_symbols  <= 6'd0;
      dec_found    <= 1'b0;
      dec_locked   <= 1'b0;
      dfe_error    <= 48'd0;
      slicer_input <= 48'd0;
    end else begin
      dec_valid <= done;
      if (done) begin
        dec_line    <= line;
        dec_symbols <= decisions;
        dec_found   <= found;
        dec_locked  <= locked;
        for (int s = 0; s < 3; s++) begin
          slicer_input[16*s +: 16] <= saturate({result[s][18], result[s]});
          dfe_error[16*s +: 16]    <= saturate({result[s][18], result[s]} - {level[s][18], level[s]});
        end
      end
    end
  end

endmodule
