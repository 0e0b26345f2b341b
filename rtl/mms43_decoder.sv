// MMS43 decoder

module mms43_decoder (
  input  logic [5:0] symbols,
  output logic [3:0] bits
);

  // 2'b10 reads as 0
  logic [5:0] clean;

  assign clean[1:0] = (symbols[1:0] == 2'b10) ? 2'b00 : symbols[1:0];
  assign clean[3:2] = (symbols[3:2] == 2'b10) ? 2'b00 : symbols[3:2];
  assign clean[5:4] = (symbols[5:4] == 2'b10) ? 2'b00 : symbols[5:4];

  // every word but 000 is in the table once
  always_comb begin
    case (clean)
      6'b01_00_01: bits = 4'b0000;
      6'b00_11_00: bits = 4'b0000;
      6'b01_11_00: bits = 4'b0001;
      6'b00_11_01: bits = 4'b0010;
      6'b01_00_00: bits = 4'b0011;
      6'b00_11_11: bits = 4'b0011;
      6'b00_01_11: bits = 4'b0100;
      6'b01_01_00: bits = 4'b0101;
      6'b00_00_11: bits = 4'b0101;
      6'b01_01_11: bits = 4'b0110;
      6'b01_11_11: bits = 4'b0110;
      6'b01_00_11: bits = 4'b0111;
      6'b00_00_01: bits = 4'b1000;
      6'b11_11_00: bits = 4'b1000;
      6'b01_11_01: bits = 4'b1001;
      6'b11_11_11: bits = 4'b1001;
      6'b11_01_01: bits = 4'b1010;
      6'b11_11_01: bits = 4'b1010;
      6'b11_00_01: bits = 4'b1011;
      6'b01_01_01: bits = 4'b1100;
      6'b11_01_11: bits = 4'b1100;
      6'b00_01_00: bits = 4'b1101;
      6'b11_00_11: bits = 4'b1101;
      6'b11_01_00: bits = 4'b1110;
      6'b00_01_01: bits = 4'b1111;
      6'b11_00_00: bits = 4'b1111;
      default: bits = 4'b0000;
    endcase
  end

endmodule
