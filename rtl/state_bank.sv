// Per-line state bank

module state_bank #(
  parameter int               WIDTH       = 8,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0,
  parameter bit               HAS_RESET   = 1'b1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             write_enable,
  input  logic [WIDTH-1:0] write_data,
  output logic [WIDTH-1:0] state
);

  logic bank_clk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  // Without reset, the owner guards every read until the first write.
  if (HAS_RESET) begin : g_reset
    always_ff @(posedge bank_clk or negedge rst_n) begin
      if (!rst_n) begin
        state <= RESET_VALUE;
      end else begin
        state <= write_data;
      end
    end
  end else begin : g_no_reset
    always_ff @(posedge bank_clk) begin
      state <= write_data;
    end
  end

endmodule
