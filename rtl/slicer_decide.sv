// Slicer decision loop

module slicer_decide (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        load,
  input  logic [2:0]  lo_in,
  input  logic [2:0]  hi_in,
  input  logic [2:0]  skip_in,
  input  logic        locked_in,
  input  logic        start,
  input  logic [1:0]  flags0,
  input  logic [5:0]  flags1,
  input  logic [17:0] flags2,
  output logic [5:0]  decisions,
  output logic [2:0]  lo,
  output logic [2:0]  hi,
  output logic        done
);

  logic [2:0] step;
  logic [1:0] later;
  logic [2:0] check;
  logic [5:0] flags2_selected;
  logic [1:0] decision;
  logic [1:0] flags;
  logic [5:0] interval_next;

  // candidate index of a decision code: -1, 0, +1 give 0, 1, 2
  function automatic logic [1:0] candidate(input logic [1:0] symbol);
    case (symbol)
      2'b11:   candidate = 2'd0;
      2'b01:   candidate = 2'd2;
      default: candidate = 2'd1;
    endcase
  endfunction

  // raw decision, replaced by 0 where it would leave the running sum range
  function automatic logic [1:0] decide(input logic [1:0] above_below, input logic checked, input logic [2:0] low, input logic [2:0] high);
    if (above_below[1] && !(checked && low == 3'd5)) begin
      decide = 2'b01;
    end else if (above_below[0] && !(checked && high == 3'd0)) begin
      decide = 2'b11;
    end else begin
      decide = 2'b00;
    end
  endfunction

  // interval of possible running sums after one symbol
  function automatic logic [5:0] move(input logic [1:0] symbol, input logic checked, input logic [2:0] low, input logic [2:0] high);
    if (checked && symbol == 2'b01) begin
      move = {low + 3'd1, (high == 3'd5) ? 3'd5 : high + 3'd1};
    end else if (checked && symbol == 2'b11) begin
      move = {(low == 3'd0) ? 3'd0 : low - 3'd1, high - 3'd1};
    end else begin
      move = {low, high};
    end
  endfunction

  // comparisons of the symbol in turn
  always_comb begin
    if (step[0]) begin
      flags = flags0;
    end else if (step[1]) begin
      flags = flags1[2*candidate(decisions[1:0]) +: 2];
    end else begin
      flags = flags2_selected[2*candidate(decisions[3:2]) +: 2];
    end
  end

  assign decision      = decide(flags, |(check & step), lo, hi);
  assign interval_next = move(decision, |(check & step), lo, hi);

  // one decision per cycle, the first in the cycle of start
  assign step = {later, start};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      later           <= 2'd0;
      done            <= 1'b0;
      check           <= 3'd0;
      lo              <= 3'd0;
      hi              <= 3'd5;
      decisions       <= 6'd0;
      flags2_selected <= 6'd0;
    end else begin
      later <= step[1:0];
      done <= step[2];
      if (load) begin
        check <= locked_in ? ~skip_in : 3'b000;
        lo    <= locked_in ? lo_in : 3'd0;
        hi    <= locked_in ? hi_in : 3'd5;
      end else if (|step) begin
        lo <= interval_next[5:3];
        hi <= interval_next[2:0];
      end
      if (step[0]) begin
        decisions[1:0]  <= decision;
        flags2_selected <= flags2[6*candidate(decision) +: 6];
      end
      if (step[1]) begin
        decisions[3:2] <= decision;
      end
      if (step[2]) begin
        decisions[5:4] <= decision;
      end
    end
  end

endmodule
