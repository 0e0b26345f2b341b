// Visit scheduler

module visit_sched #(
  parameter int LINES = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             enable,
  input  logic [LINES-1:0] block_ready,
  output logic             visit_start,
  output logic [4:0]       visit_line
);

  localparam logic [6:0] SLOT_LAST = 7'd77;
  localparam logic [4:0] LINE_LAST = 5'(LINES - 1);

  logic [6:0]  slot_count;
  logic [4:0]  line_count;
  logic        slot_first;
  logic        start_next;
  logic [31:0] ready_padded;

  // slot and line counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_count <= '0;
      line_count <= '0;
    end else if (slot_count == SLOT_LAST) begin
      slot_count <= '0;
      if (line_count == LINE_LAST) begin
        line_count <= '0;
      end else begin
        line_count <= line_count + 5'd1;
      end
    end else begin
      slot_count <= slot_count + 7'd1;
    end
  end

  // visit only for a line with a complete block
  assign ready_padded = 32'(block_ready);
  assign slot_first   = (slot_count == 7'd0);
  assign start_next   = slot_first && enable && ready_padded[line_count];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      visit_start <= 1'b0;
      visit_line  <= '0;
    end else begin
      visit_start <= start_next;
      if (start_next) begin
        visit_line <= line_count;
      end
    end
  end

endmodule
