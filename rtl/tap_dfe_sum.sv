// DFE adder and accumulators

module tap_dfe_sum (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [65:0]  lane_terms,
  input  logic         accumulate,
  input  logic         first,
  input  logic         tap1_load,
  input  logic         tap2_load,
  input  logic         result_load,
  output logic [47:0]  dfe_sum,
  output logic [15:0]  dfe_tap1,
  output logic [15:0]  dfe_tap2
);

  logic [65:0]  arrived;
  logic [18:0]  lane_sum [3];
  logic [22:0]  feedback [3];

  // Ternary product of one lane, sign extended and inverted for a -1, with
  // the +1 of the negation added as a carry
  function automatic logic [18:0] term(input logic [65:0] terms, input int lane, input int symbol);
    logic [15:0] value;
    logic [1:0]  code;
    value = terms[22*lane +: 16];
    code  = terms[22*lane + 16 + 2*(2-symbol) +: 2];
    case (code)
      2'b01:   term = {{3{value[15]}}, value};
      2'b11:   term = ~{{3{value[15]}}, value};
      default: term = 19'd0;
    endcase
  endfunction

  function automatic logic [18:0] negated(input logic [65:0] terms, input int lane, input int symbol);
    negated = 19'(terms[22*lane + 16 + 2*(2-symbol) +: 2] == 2'b11);
  endfunction

  // saturation to 16 bits
  function automatic logic [15:0] saturate(input logic [22:0] value);
    if (value[22:15] == 8'h00 || value[22:15] == 8'hff) begin
      saturate = value[15:0];
    end else if (value[22]) begin
      saturate = 16'h8000;
    end else begin
      saturate = 16'h7fff;
    end
  endfunction

  // register stage on the way from the lanes
  always_ff @(posedge clk) begin
    arrived <= lane_terms;
  end

  // three-lane sum and accumulation per symbol
  for (genvar s = 0; s < 3; s++) begin : g_symbol
    always_ff @(posedge clk) begin
      lane_sum[s] <= term(arrived, 0, s) + term(arrived, 1, s) + term(arrived, 2, s) + negated(arrived, 0, s) + negated(arrived, 1, s) + negated(arrived, 2, s);
    end

    always_ff @(posedge clk) begin
      if (accumulate && first) begin
        feedback[s] <= {{4{lane_sum[s][18]}}, lane_sum[s]};
      end else if (accumulate) begin
        feedback[s] <= feedback[s] + {{4{lane_sum[s][18]}}, lane_sum[s]};
      end
    end
  end

  // In-block taps for the slicer. The upper half of the first lane's
  // coefficient is its terms output, one cycle after the bank capture.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dfe_tap1 <= 16'd0;
      dfe_tap2 <= 16'd0;
    end else begin
      if (tap1_load) begin
        dfe_tap1 <= lane_terms[15:0];
      end
      if (tap2_load) begin
        dfe_tap2 <= lane_terms[15:0];
      end
    end
  end

  // saturated sums at the end of the pass
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dfe_sum <= 48'd0;
    end else if (result_load) begin
      for (int s = 0; s < 3; s++) begin
        dfe_sum[16*s +: 16] <= saturate(feedback[s]);
      end
    end
  end

endmodule
