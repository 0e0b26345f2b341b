// Reset distribution register

module reset_stage (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic released;

  // assert with the input, release one edge later
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      released <= 1'b0;
    end else begin
      released <= 1'b1;
    end
  end

  // Follow the input in test mode, as the synchronizer does, so that the reset pin controls every reset during scan.
  assign rst_out_n = test_mode ? rst_in_n : released;

endmodule
