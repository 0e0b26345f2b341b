// Far-end receiver of the transmit direction

`timescale 1ns / 1ps

module far_end_rx
  import utr_tb_pkg::*;
#(
  parameter int LINES = 32
) (
  input  logic        clk_cnv,
  input  logic        rst_cnv_n,
  input  logic        afe_tx_valid,
  input  logic [4:0]  afe_tx_line,
  input  logic [11:0] afe_tx_data,
  input  int          btx_accepted [32],
  input  int          dtx_accepted [32]
);

  localparam int HUNT = 0;
  localparam int CONFIRM = 1;
  localparam int LOCKED = 2;
  localparam logic [7:0] FILL = 8'hFF;

  // checking mode per line, set by the test
  bit fill_ok [32];
  bit drop_ok [32];
  bit expect_traffic [32];

  // results
  int errors;
  longint codes_checked;
  int frames [32];
  int pairs [32];
  int d_octets [32];
  int fills [32];
  int d_fills [32];
  int drops [32];
  int d_drops [32];
  int lock_losses [32];
  int sync_words [32];
  bit b_aligned [32];
  bit d_aligned [32];
  int b_expect [32];
  int d_expect [32];

  // shaper model per line
  longint code_count [32];
  int history [32][4];
  int block_symbol [32];

  // frame sync per line
  int last_symbols [32][11];
  int sync_state [32];
  int position [32];
  int sync_misses [32];
  int frame_phase [32];
  int word [32][3];

  // decoder per line
  logic [22:0] descrambler [32];
  logic [3:0] state_mask [32];
  logic [15:0] pair_bits [32];
  logic [7:0] d_bits [32];
  logic [7:0] d_previous [32][2];
  int d_seen [32];

  bit trace;
  int print_limit;

  // codes are taken only while the bench listens
  bit listening = 1;

  initial begin
    if (!$value$plusargs("print_limit=%d", print_limit)) print_limit = 20;
    trace = $test$plusargs("trace");
    errors = 0;
    codes_checked = 0;
    for (int line = 0; line < 32; line++) begin
      fill_ok[line] = 1;
      drop_ok[line] = 1;
      expect_traffic[line] = 0;
      frames[line] = 0;
      pairs[line] = 0;
      d_octets[line] = 0;
      fills[line] = 0;
      d_fills[line] = 0;
      drops[line] = 0;
      d_drops[line] = 0;
      lock_losses[line] = 0;
      sync_words[line] = 0;
      b_expect[line] = 0;
      d_expect[line] = 0;
      restart(line);
    end
  end

  function automatic void fail(string message);
    errors++;
    if (errors <= print_limit) $display("BENCH FAIL: far-end receiver: %s at %0t", message, $time);
  endfunction

  // the core's clk_dsp logic or the line was restarted: frames and octets restart, the DAC codes go on
  function automatic void restart_alignment(int line);
    sync_state[line] = HUNT;
    position[line] = 0;
    sync_misses[line] = 0;
    frame_phase[line] = -1;
    b_aligned[line] = 0;
    d_aligned[line] = 0;
    d_seen[line] = 0;
    state_mask[line] = 4'hF;
  endfunction

  // a clk_cnv reset also restarts the code grid and the shaper history
  function automatic void restart(int line);
    code_count[line] = 0;
    for (int i = 0; i < 4; i++) history[line][i] = 0;
    block_symbol[line] = 0;
    for (int i = 0; i < 11; i++) last_symbols[line][i] = 0;
    descrambler[line] = '0;
    restart_alignment(line);
  endfunction

  function automatic bit sync_found(int line);
    for (int i = 0; i < SYNC_LENGTH; i++) begin
      if (last_symbols[line][i] != TX_SYNC[i]) return 0;
    end
    return 1;
  endfunction

  // check a B pair against the network side's octets of that line
  function automatic void check_pair(int line, logic [7:0] b1, logic [7:0] b2);
    int expect_index;
    bit found;
    pairs[line]++;
    if (trace && line == 0) begin
      $display("%0t far end line 0 pair %02x %02x, aligned %0d expect %0d (%02x %02x), accepted %0d", $time, b1, b2,
               b_aligned[line], b_expect[line], octet_value(line, STREAM_BTX, b_expect[line]),
               octet_value(line, STREAM_BTX, b_expect[line] + 1), btx_accepted[line]);
    end
    // align on one pair; the search range is the few pairs that the network side has sent
    if (!b_aligned[line]) begin
      for (int e = b_expect[line]; e + 1 < btx_accepted[line]; e += 2) begin
        if (octet_value(line, STREAM_BTX, e) == b1 && octet_value(line, STREAM_BTX, e + 1) == b2) begin
          b_aligned[line] = 1;
          b_expect[line] = e + 2;
          break;
        end
      end
      return;
    end

    expect_index = b_expect[line];
    if (b1 == octet_value(line, STREAM_BTX, expect_index) && b2 == octet_value(line, STREAM_BTX, expect_index + 1)) begin
      b_expect[line] = expect_index + 2;
      return;
    end

    // B octets shifted by one channel
    if (b1 == octet_value(line, STREAM_BTX, expect_index + 1) && b2 == octet_value(line, STREAM_BTX, expect_index + 2)) begin
      fail($sformatf("line %0d B octets moved by one channel at octet %0d", line, expect_index));
      b_expect[line] = expect_index + 3;
      return;
    end

    // the fill pattern where the line had no complete pair
    if (b1 == FILL && b2 == FILL) begin
      fills[line]++;
      if (!fill_ok[line]) fail($sformatf("line %0d sent the B fill pattern before octet %0d", line, expect_index));
      return;
    end

    // a dropped pair shows as a later pair
    found = 0;
    for (int k = 1; k <= 32; k++) begin
      if (b1 == octet_value(line, STREAM_BTX, expect_index + 2 * k)
          && b2 == octet_value(line, STREAM_BTX, expect_index + 2 * k + 1)) begin
        found = 1;
        drops[line] += k;
        if (!drop_ok[line]) fail($sformatf("line %0d lost %0d B pairs before octet %0d", line, k, expect_index));
        b_expect[line] = expect_index + 2 * k + 2;
        break;
      end
    end
    if (!found) begin
      fail($sformatf("line %0d sent B pair %02x %02x, expected octet %0d (%02x %02x)", line, b1, b2, expect_index,
                     octet_value(line, STREAM_BTX, expect_index), octet_value(line, STREAM_BTX, expect_index + 1)));
    end
  endfunction

  // check a D octet
  function automatic void check_d(int line, logic [7:0] d_octet);
    d_octets[line]++;
    // align on two D octets, skipping the fill pattern in between
    if (!d_aligned[line]) begin
      if (d_octet == FILL) return;
      if (d_seen[line] >= 1) begin
        for (int e = d_expect[line]; e + 1 < dtx_accepted[line]; e++) begin
          if (octet_value(line, STREAM_DTX, e) == d_previous[line][1] && octet_value(line, STREAM_DTX, e + 1) == d_octet) begin
            d_aligned[line] = 1;
            d_expect[line] = e + 2;
            break;
          end
        end
      end
      d_previous[line][1] = d_octet;
      d_seen[line]++;
      return;
    end

    if (d_octet == octet_value(line, STREAM_DTX, d_expect[line])) begin
      d_expect[line]++;
    end else if (d_octet == FILL) begin
      d_fills[line]++;
      if (!fill_ok[line]) fail($sformatf("line %0d sent the D fill pattern before octet %0d", line, d_expect[line]));
    end else begin
      // a dropped D octet shows as a later one
      for (int k = 1; k <= 32; k++) begin
        if (d_octet == octet_value(line, STREAM_DTX, d_expect[line] + k)) begin
          if (!drop_ok[line]) fail($sformatf("line %0d lost D octets %0d to %0d", line, d_expect[line], d_expect[line] + k - 1));
          d_drops[line] += k;
          d_expect[line] += k + 1;
          return;
        end
      end
      fail($sformatf("line %0d sent D octet %02x, expected octet %0d (%02x)", line, d_octet, d_expect[line],
                     octet_value(line, STREAM_DTX, d_expect[line])));
    end
  endfunction

  // one descrambled data bit n (0 to 143) of a frame
  function automatic void take_bit(int line, int n, logic value);
    int offset;
    offset = n % 18;
    if (offset < 16) begin
      pair_bits[line][15 - offset] = value;
      if (offset == 15) check_pair(line, pair_bits[line][15:8], pair_bits[line][7:0]);
    end else begin
      d_bits[line][7 - (2 * ((n / 18) % 4) + offset - 16)] = value;
      if (n == 71 || n == 143) check_d(line, d_bits[line]);
    end
  endfunction

  // one complete code word k of a frame
  function automatic void take_word(int line, int k);
    logic [3:0] nibble;
    bit violation;
    logic [3:0] mask;
    logic received;
    logic clear;
    int next_word [3];
    int next_state;

    nibble = mms43_decode(word[line], violation);
    if (violation) fail($sformatf("line %0d code word %0d is no MMS43 word", line, k));

    // the word must be the encoder's choice for one of the states still possible
    mask = 4'h0;
    for (int s = 1; s <= 4; s++) begin
      if (state_mask[line][s - 1] && mms43_word_legal(s, nibble, word[line])) begin
        mms43_encode(s, nibble, next_word, next_state);
        mask[next_state - 1] = 1;
      end
    end
    if (mask == 4'h0 && !violation && sync_state[line] == LOCKED) begin
      fail($sformatf("line %0d code word %0d breaks the running digital sum", line, k));
    end
    state_mask[line] = mask == 4'h0 ? 4'hF : mask;

    for (int i = 3; i >= 0; i--) begin
      received = nibble[i];
      clear = received ^ descrambler[line][4] ^ descrambler[line][22];
      descrambler[line] = {descrambler[line][21:0], received};
      if (sync_state[line] == LOCKED) take_bit(line, 4 * k + 3 - i, clear);
    end
  endfunction

  // one transmit symbol; block_place is its symbol number in the transmit block
  function automatic void take_symbol(int line, int symbol, int block_place, longint round);
    int p;
    int phase;
    for (int i = 0; i < 10; i++) last_symbols[line][i] = last_symbols[line][i + 1];
    last_symbols[line][10] = symbol;

    // sync words wherever they appear
    if (sync_found(line)) sync_words[line]++;

    if (sync_state[line] == HUNT) begin
      if (sync_found(line)) begin
        sync_state[line] = CONFIRM;
        position[line] = 11;
      end
      return;
    end

    p = position[line];
    position[line] = (p + 1) % 120;

    if (p == 10) begin
      if (sync_state[line] == CONFIRM) begin
        if (sync_found(line)) begin
          if (block_place != 1) begin
            fail($sformatf("line %0d transmit frame starts at block symbol %0d", line, (block_place + 2) % 3));
          end
          sync_state[line] = LOCKED;
          sync_misses[line] = 0;
        end else begin
          sync_state[line] = HUNT;
        end
      end else if (sync_found(line)) begin
        sync_misses[line] = 0;
        frames[line]++;
      end else begin
        sync_misses[line]++;
        if (sync_misses[line] >= 2) begin
          lock_losses[line]++;
          if (expect_traffic[line]) fail($sformatf("line %0d transmit frame sync lost", line));
          restart_alignment(line);
        end
      end

      // frame start stays on one place of the clk_cnv grid
      if (sync_state[line] == LOCKED) begin
        phase = int'((round - 40) % 480);
        if (frame_phase[line] < 0) begin
          frame_phase[line] = phase;
        end else if (frame_phase[line] != phase) begin
          fail($sformatf("line %0d transmit frame moved from round %0d to %0d", line, frame_phase[line], phase));
          frame_phase[line] = phase;
        end
      end
      return;
    end

    if (p == M_POSITION) begin
      if (sync_state[line] == LOCKED && symbol != 0) fail($sformatf("line %0d M symbol is %0d", line, symbol));
      return;
    end

    if (p >= SYNC_LENGTH) begin
      word[line][(p - SYNC_LENGTH) % 3] = symbol;
      if ((p - SYNC_LENGTH) % 3 == 2) take_word(line, (p - 13) / 3);
    end
  endfunction

  // shaper taps of the specification; every DAC code is checked against them
  function automatic int shaper_tap(int k);
    int half [8] = '{11, 52, 137, 272, 439, 606, 741, 814};
    return k < 8 ? half[k] : half[15 - k];
  endfunction

  // one DAC code of a line in round i of the clk_cnv grid
  function automatic void take_code(int line, int code);
    int q;
    int r;
    int known;
    int rest;
    int predicted;
    q = int'(((code_count[line] - 11 - (line % 2)) % 12 + 12) % 12);
    r = q % 4;

    // a new symbol enters the shaper at the block's symbol steps
    if (r == 0) begin
      known = 0;
      for (int t = 1; t < 4; t++) known += shaper_tap(4 * t) * history[line][t - 1];
      rest = code - known;
      for (int t = 3; t > 0; t--) history[line][t] = history[line][t - 1];
      if (rest == 11 || rest == -11 || rest == 0) begin
        history[line][0] = rest / 11;
      end else begin
        fail($sformatf("line %0d DAC code %0d at round %0d fits no symbol", line, code, code_count[line]));
        history[line][0] = 0;
      end
      take_symbol(line, history[line][0], q / 4, code_count[line]);
    end else begin
      predicted = 0;
      for (int t = 0; t < 4; t++) predicted += shaper_tap(r + 4 * t) * history[line][t];
      if (predicted != code) begin
        fail($sformatf("line %0d DAC code %0d at round %0d, expected %0d", line, code, code_count[line], predicted));
      end
    end
    codes_checked++;
    code_count[line]++;
  endfunction

  always @(negedge clk_cnv) begin
    if (!rst_cnv_n) begin
      for (int line = 0; line < 32; line++) begin
        if (code_count[line] != 0) restart(line);
      end
    end else if (afe_tx_valid && listening) begin
      take_code(int'(afe_tx_line), int'($signed(afe_tx_data)));
    end
  end

endmodule
