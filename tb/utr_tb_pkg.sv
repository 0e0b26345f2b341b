// Testbench line code and data patterns

package utr_tb_pkg;

  // stream numbers for the octet patterns
  localparam int STREAM_BTX = 0;
  localparam int STREAM_DTX = 1;
  localparam int STREAM_BRX = 2;
  localparam int STREAM_DRX = 3;

  localparam int FRAME_SYMBOLS = 120;
  localparam int SYNC_LENGTH = 11;
  localparam int M_POSITION = 119;

  // MMS43 words and next states for states 1 to 4, row = nibble, first symbol leftmost
  localparam string MMS43_TABLE [16] = '{
    "+0+3 0-01 0-02 0-03",
    "0-+1 0-+2 0-+3 0-+4",
    "+-01 +-02 +-03 +-04",
    "00+2 00+3 00+4 --02",
    "-+01 -+02 -+03 -+04",
    "0++3 -001 -002 -003",
    "-++2 -++3 --+2 --+3",
    "-0+1 -0+2 -0+3 -0+4",
    "+002 +003 +004 0--2",
    "+-+2 +-+3 +-+4 ---1",
    "++-2 ++-3 +--2 +--3",
    "+0-1 +0-2 +0-3 +0-4",
    "+++4 -+-1 -+-2 -+-3",
    "0+02 0+03 0+04 -0-2",
    "0+-1 0+-2 0+-3 0+-4",
    "++03 00-1 00-2 00-3"
  };

  // transmit sync word of the core; the far end sends its time reverse
  localparam int TX_SYNC [11] = '{1, 1, 1, -1, -1, -1, 1, -1, -1, 1, -1};

  function automatic int level_of(byte character);
    if (character == "+") return 1;
    if (character == "-") return -1;
    return 0;
  endfunction

  // encode one nibble: three symbols (first in word[0]) and the next state
  function automatic void mms43_encode(input int state, input logic [3:0] nibble,
                                       output int word [3], output int next_state);
    string row;
    int base;
    row = MMS43_TABLE[nibble];
    base = 5 * (state - 1);
    for (int i = 0; i < 3; i++) begin
      word[i] = level_of(row[base + i]);
    end
    next_state = row[base + 3] - "0";
  endfunction

  // decode one word; returns 0 with violation set for an unused word
  function automatic logic [3:0] mms43_decode(input int word [3], output bit violation);
    string row;
    bit match;
    for (int nibble = 0; nibble < 16; nibble++) begin
      row = MMS43_TABLE[nibble];
      for (int state = 0; state < 4; state++) begin
        match = 1;
        for (int i = 0; i < 3; i++) begin
          if (level_of(row[5 * state + i]) != word[i]) match = 0;
        end
        if (match) begin
          violation = 0;
          return nibble[3:0];
        end
      end
    end
    violation = 1;
    return 4'h0;
  endfunction

  // whether state S encodes the nibble as exactly this word
  function automatic bit mms43_word_legal(input int state, input logic [3:0] nibble, input int word [3]);
    int expected [3];
    int next_state;
    mms43_encode(state, nibble, expected, next_state);
    return expected[0] == word[0] && expected[1] == word[1] && expected[2] == word[2];
  endfunction

  function automatic int far_end_sync(int position);
    return TX_SYNC[SYNC_LENGTH - 1 - position];
  endfunction

  // octet n of a line's stream, distinct per line and stream
  function automatic logic [7:0] octet_value(int line, int stream, int index);
    logic [31:0] mix;
    mix = index * 32'h9E3779B1;
    mix = mix ^ (line * 32'h85EBCA6B) ^ (stream * 32'hC2B2AE35);
    mix = mix ^ (mix >> 15);
    mix = mix * 32'h2C1B3C6D;
    mix = mix ^ (mix >> 13);
    return mix[23:16];
  endfunction

  // two-bit symbol code of the units
  function automatic logic [1:0] symbol_code(int level);
    if (level > 0) return 2'b01;
    if (level < 0) return 2'b11;
    return 2'b00;
  endfunction

endpackage
