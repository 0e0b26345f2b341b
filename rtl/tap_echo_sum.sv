// Echo adder trees and accumulators

module tap_echo_sum (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [175:0] lane_terms,
  input  logic         accumulate,
  input  logic         first,
  input  logic         phase,
  input  logic         result_load,
  input  logic [95:0]  visit_samples,
  output logic [95:0]  echo_residual
);

  logic [175:0] arrived;
  logic [17:0]  level1 [3][4];
  logic [19:0]  level3 [3];
  logic [22:0]  estimate [6];

  // Ternary product of one lane, sign extended and inverted for a -1. The
  // missing +1 of the negation enters the adder as a carry, so that the
  // first tree level stays one adder deep.
  function automatic logic [17:0] term(input logic [175:0] terms, input int lane, input int symbol);
    logic [15:0] value;
    logic [1:0]  code;
    value = terms[22*lane +: 16];
    code  = terms[22*lane + 16 + 2*(2-symbol) +: 2];
    case (code)
      2'b01:   term = {{2{value[15]}}, value};
      2'b11:   term = ~{{2{value[15]}}, value};
      default: term = 18'd0;
    endcase
  endfunction

  function automatic logic [17:0] negated(input logic [175:0] terms, input int lane, input int symbol);
    negated = 18'(terms[22*lane + 16 + 2*(2-symbol) +: 2] == 2'b11);
  endfunction

  // saturation to 16 bits
  function automatic logic [15:0] saturate(input logic [23:0] value);
    if (value[23:15] == 9'h000 || value[23:15] == 9'h1ff) begin
      saturate = value[15:0];
    end else if (value[23]) begin
      saturate = 16'h8000;
    end else begin
      saturate = 16'h7fff;
    end
  endfunction

  // register stage on the way from the lanes
  always_ff @(posedge clk) begin
    arrived <= lane_terms;
  end

  // adder trees, one per block symbol
  for (genvar s = 0; s < 3; s++) begin : g_tree
    always_ff @(posedge clk) begin
      for (int i = 0; i < 4; i++) begin
        level1[s][i] <= term(arrived, 2*i, s) + term(arrived, 2*i+1, s) + negated(arrived, 2*i, s) + negated(arrived, 2*i+1, s);
      end
      level3[s] <= {{2{level1[s][0][17]}}, level1[s][0]} + {{2{level1[s][1][17]}}, level1[s][1]} + {{2{level1[s][2][17]}}, level1[s][2]} + {{2{level1[s][3][17]}}, level1[s][3]};
    end

    // accumulators of the two T/2 phases
    logic [22:0] phase_sum [2];

    always_ff @(posedge clk) begin
      if (accumulate && first) begin
        phase_sum[phase] <= {{3{level3[s][19]}}, level3[s]};
      end else if (accumulate) begin
        phase_sum[phase] <= phase_sum[phase] + {{3{level3[s][19]}}, level3[s]};
      end
    end

    assign estimate[2*s]   = phase_sum[0];
    assign estimate[2*s+1] = phase_sum[1];
  end

  // residual after cancellation
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      echo_residual <= 96'd0;
    end else if (result_load) begin
      for (int j = 0; j < 6; j++) begin
        echo_residual[16*j +: 16] <= saturate({{8{visit_samples[16*j+15]}}, visit_samples[16*j +: 16]} - {estimate[j][22], estimate[j]});
      end
    end
  end

endmodule
