// Memory clear sequencer

module mem_clear #(
  parameter int WORDS = 512
) (
  input  logic       clk,
  input  logic       rst_n,
  output logic       clear_active,
  output logic [8:0] clear_addr,
  output logic       clear_done
);

  localparam logic [8:0] LAST = 9'(WORDS - 1);

  // count through every word once
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_active <= 1'b1;
      clear_addr <= '0;
      clear_done <= 1'b0;
    end else if (clear_active) begin
      clear_addr <= clear_addr + 9'd1;
      if (clear_addr == LAST) begin
        clear_active <= 1'b0;
        clear_done <= 1'b1;
      end
    end
  end

endmodule
