// Transmit scrambler, four bits

module scrambler (
  input  logic [22:0] state,
  input  logic [3:0]  data,
  output logic [3:0]  scrambled,
  output logic [22:0] next_state
);

  // x^23 + x^5 + 1, first bit in data[3]
  always_comb begin
    next_state = state;
    for (int i = 3; i >= 0; i--) begin
      scrambled[i] = data[i] ^ next_state[4] ^ next_state[22];
      next_state   = {next_state[21:0], scrambled[i]};
    end
  end

endmodule
