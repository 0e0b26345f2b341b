// Frame bit map of a code word

module frame_bit_map (
  input  logic [5:0]       word,
  output logic [3:0]       is_d,
  output logic [3:0]       pair_first,
  output logic [3:0]       second_first,
  output logic [3:0]       pair_last,
  output logic [3:0]       d_first,
  output logic [3:0]       d_last,
  output logic [3:0][3:0]  index
);

  // bit 3 of each vector is the word's first bit (n = 4k)
  always_comb begin
    is_d         = '0;
    pair_first   = '0;
    second_first = '0;
    pair_last    = '0;
    d_first      = '0;
    d_last       = '0;
    index        = '0;
    for (int k = 0; k < 36; k++) begin
      if (word == 6'(k)) begin
        for (int i = 0; i < 4; i++) begin
          // bit n = 4k + i, group n / 18, offset n % 18
          if ((4 * k + i) % 18 >= 16) begin
            is_d[3-i]     = 1'b1;
            d_first[3-i]  = ((4 * k + i) % 18 == 16) && (((4 * k + i) / 18) % 4 == 0);
            d_last[3-i]   = ((4 * k + i) % 18 == 17) && (((4 * k + i) / 18) % 4 == 3);
            index[3-i]    = 4'(7 - 2 * (((4 * k + i) / 18) % 4) - ((4 * k + i) % 18 - 16));
          end else begin
            pair_first[3-i]   = ((4 * k + i) % 18 == 0);
            second_first[3-i] = ((4 * k + i) % 18 == 8);
            pair_last[3-i]    = ((4 * k + i) % 18 == 15);
            index[3-i]        = 4'(15 - (4 * k + i) % 18);
          end
        end
      end
    end
  end

endmodule
