// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic released;

  // assert at once, release on the second edge
  sync_cell #(.WIDTH(1)) u_sync (
    .clk   (clk),
    .rst_n (rst_in_n),
    .d     (1'b1),
    .q     (released)
  );

  // Bypass the synchronizer in test mode so that the reset pin controls every reset during scan.
  assign rst_out_n = test_mode ? rst_in_n : released;

endmodule
