// Receive descrambler, four bits

module descrambler (
  input  logic [22:0] state,
  input  logic [3:0]  data,
  output logic [3:0]  descrambled,
  output logic [22:0] next_state
);

  // x^23 + x^18 + 1, first bit in data[3]
  always_comb begin
    next_state = state;
    for (int i = 3; i >= 0; i--) begin
      descrambled[i] = data[i] ^ next_state[17] ^ next_state[22];
      next_state     = {next_state[21:0], data[i]};
    end
  end

endmodule
