// AFE and far-end transmitter model

`timescale 1ns / 1ps

module afe_model
  import utr_tb_pkg::*;
#(
  parameter int LINES = 32
) (
  input  logic        clk_cnv,
  input  logic        rst_cnv_n,
  input  logic        afe_tx_valid,
  input  logic [4:0]  afe_tx_line,
  input  logic [11:0] afe_tx_data,
  output logic        afe_rx_valid,
  output logic [4:0]  afe_rx_line,
  output logic [15:0] afe_rx_data
);

  localparam int PULSE_TAPS = 32;
  localparam int ECHO_TAPS = 16;
  localparam int HISTORY = 1024;

  // channel and echo path, set by the test before traffic
  int pulse [PULSE_TAPS];
  int line_pulse [32][PULSE_TAPS];
  int echo_delay [ECHO_TAPS];
  int echo_gain [ECHO_TAPS];
  int echo_taps;
  int far_end_gain;

  // per-line far-end settings
  int lead_symbols [32];  // silent symbols before the first frame
  int sample_phase [32];
  bit far_end_on [32];
  bit echo_on [32];
  bit own_pulse [32];     // line_pulse instead of pulse
  int start_symbol [32];  // frame position of the first symbol after the silence
  int direct_echo [32];   // echo of the same cycle's DAC code, in 1/1536
  int noise_amplitude [32];
  logic [31:0] noise_state;

  // samples of a line from a table, indexed by the round of the clk_cnv grid
  localparam int TABLE_ROUNDS = 256;
  bit table_on [32];
  int table_sample [32][TABLE_ROUNDS];
  int table_round [32];

  // receive bus set by the test, for runs whose clk_cnv flops take capture pulses only
  bit manual_on;
  logic manual_valid;
  logic [4:0] manual_line;
  logic [15:0] manual_data;

  // extra samples with tags at or above LINES in empty slots
  bit inject_bad_tags;
  int bad_tags_sent;

  // per-line far-end state
  longint sample_count [32];
  longint symbol_count [32];
  int symbol_history [32][8];
  int frame_position [32];
  int frame_count [32];
  logic [143:0] frame_data [32];
  logic [22:0] scrambler [32];
  int rds_state [32];
  int word [32][3];
  int b_index [32];
  int d_index [32];
  int dac_history [32][HISTORY];
  int dac_pointer [32];

  // slot counter of the transmit bus, and clk_cnv cycles since the start, with or without codes
  int slot_cycle;
  longint cnv_count;
  longint first_cycle [32];
  bit rebase [32];

  initial begin
    for (int i = 0; i < PULSE_TAPS; i++) pulse[i] = 0;
    for (int i = 0; i < ECHO_TAPS; i++) begin
      echo_delay[i] = 0;
      echo_gain[i] = 0;
    end
    echo_taps = 0;
    far_end_gain = 1024;
    inject_bad_tags = 0;
    bad_tags_sent = 0;
    manual_on = 0;
    manual_valid = 0;
    manual_line = 0;
    manual_data = 0;
    noise_state = 32'h1;
    slot_cycle = 0;
    cnv_count = 0;
    for (int line = 0; line < 32; line++) begin
      first_cycle[line] = -1;
      rebase[line] = 0;
      lead_symbols[line] = line % 3;
      sample_phase[line] = 0;
      far_end_on[line] = 1;
      echo_on[line] = 1;
      own_pulse[line] = 0;
      start_symbol[line] = 0;
      direct_echo[line] = 0;
      noise_amplitude[line] = 0;
      table_on[line] = 0;
      table_round[line] = 0;
      for (int i = 0; i < TABLE_ROUNDS; i++) table_sample[line][i] = 0;
      reset_line(line);
    end
    afe_rx_valid = 0;
    afe_rx_line = 0;
    afe_rx_data = 0;
  end

  // restart one far-end transmitter from its power-up state
  function automatic void reset_line(int line);
    sample_count[line] = 0;
    symbol_count[line] = 0;
    for (int i = 0; i < 8; i++) symbol_history[line][i] = 0;
    frame_position[line] = 0;
    frame_count[line] = 0;
    frame_data[line] = '0;
    scrambler[line] = '0;
    rds_state[line] = 1;
    b_index[line] = 0;
    d_index[line] = 0;
    for (int i = 0; i < HISTORY; i++) dac_history[line][i] = 0;
    dac_pointer[line] = 0;
  endfunction

  // fill the 144 data bits of the next frame
  function automatic void load_frame(int line);
    logic [7:0] b1;
    logic [7:0] b2;
    logic [7:0] d_octet;
    int bit_index;
    bit_index = 143;
    for (int group = 0; group < 8; group++) begin
      b1 = octet_value(line, STREAM_BRX, b_index[line] + 2 * group);
      b2 = octet_value(line, STREAM_BRX, b_index[line] + 2 * group + 1);
      d_octet = octet_value(line, STREAM_DRX, d_index[line] + group / 4);
      for (int i = 7; i >= 0; i--) begin
        frame_data[line][bit_index] = b1[i];
        bit_index--;
      end
      for (int i = 7; i >= 0; i--) begin
        frame_data[line][bit_index] = b2[i];
        bit_index--;
      end
      frame_data[line][bit_index] = d_octet[7 - 2 * (group % 4)];
      bit_index--;
      frame_data[line][bit_index] = d_octet[6 - 2 * (group % 4)];
      bit_index--;
    end
    b_index[line] += 16;
    d_index[line] += 2;
  endfunction

  // next far-end symbol of a line
  function automatic int next_symbol(int line);
    int position;
    int symbol;
    int word_index;
    logic [3:0] nibble;
    logic data_bit;
    logic scrambled;
    int next_state;
    int new_word [3];

    // silence before the chosen code-word phase
    if (symbol_count[line] < lead_symbols[line] || !far_end_on[line]) begin
      symbol_count[line]++;
      return 0;
    end
    symbol_count[line]++;

    // join the first frame part way through
    if (symbol_count[line] == lead_symbols[line] + 1 && start_symbol[line] > 0) begin
      frame_position[line] = start_symbol[line];
      load_frame(line);
    end

    position = frame_position[line];
    if (position == 0) load_frame(line);

    if (position < SYNC_LENGTH) begin
      symbol = far_end_sync(position);
    end else if (position == M_POSITION) begin
      symbol = (frame_count[line] % 3) - 1;
    end else begin
      word_index = (position - SYNC_LENGTH) / 3;
      if ((position - SYNC_LENGTH) % 3 == 0) begin
        for (int i = 0; i < 4; i++) begin
          data_bit = frame_data[line][143 - 4 * word_index - i];
          scrambled = data_bit ^ scrambler[line][17] ^ scrambler[line][22];
          scrambler[line] = {scrambler[line][21:0], scrambled};
          nibble[3 - i] = scrambled;
        end
        mms43_encode(rds_state[line], nibble, new_word, next_state);
        rds_state[line] = next_state;
        for (int i = 0; i < 3; i++) word[line][i] = new_word[i];
      end
      symbol = word[line][(position - SYNC_LENGTH) % 3];
    end

    if (position == FRAME_SYMBOLS - 1) begin
      frame_position[line] = 0;
      frame_count[line]++;
    end else begin
      frame_position[line] = position + 1;
    end
    return symbol;
  endfunction

  // compare the far-end symbols of lines 0 and 1 with the reference model's first two frames
  function automatic int check_far_end(string file);
    int expected [480];
    int saved;
    int mismatches;
    int symbol;
    for (int i = 0; i < 480; i++) expected[i] = 99;
    $readmemh(file, expected);
    mismatches = 0;
    for (int line = 0; line < 2; line++) begin
      saved = lead_symbols[line];
      lead_symbols[line] = 0;
      for (int i = 0; i < 240; i++) begin
        symbol = next_symbol(line);
        if (symbol != expected[240 * line + i]) mismatches++;
      end
      reset_line(line);
      lead_symbols[line] = saved;
    end
    return mismatches;
  endfunction

  // The far end runs in real time: when the core sends no code in a line's slot its sample is
  // skipped, so its symbol timing keeps its place against clk_cnv. A clk_cnv reset of the core
  // restarts the grid; the far end then moves on to its next symbol start, which keeps the
  // starting phase of the timing loop that the test chose.
  function automatic int sample_in_time(int line);
    longint target;
    if (rebase[line]) begin
      while (sample_count[line] % 4 != 0) void'(next_sample(line));
      first_cycle[line] = cnv_count - 128 * sample_count[line];
      rebase[line] = 0;
    end
    if (first_cycle[line] < 0) first_cycle[line] = cnv_count;
    target = (cnv_count - first_cycle[line] + 64) / 128;
    while (sample_count[line] < target) void'(next_sample(line));
    return next_sample(line);
  endfunction

  // receive sample of a line: far-end signal through the channel plus the echo
  function automatic int next_sample(int line);
    int phase;
    longint far_end;
    longint echo;
    int index;
    int value;

    phase = int'((sample_count[line] + 4 - sample_phase[line]) % 4);
    if (phase == 0) begin
      for (int i = 7; i > 0; i--) symbol_history[line][i] = symbol_history[line][i - 1];
      symbol_history[line][0] = next_symbol(line);
    end

    far_end = 0;
    for (int i = 0; i < 8; i++) begin
      far_end += symbol_history[line][i] * (own_pulse[line] ? line_pulse[line][4 * i + phase] : pulse[4 * i + phase]);
    end
    far_end = (far_end * far_end_gain) / 1024;

    echo = 0;
    for (int i = 0; i < echo_taps && echo_on[line]; i++) begin
      index = (dac_pointer[line] - 1 - echo_delay[i] + 2 * HISTORY) % HISTORY;
      echo += longint'(dac_history[line][index]) * echo_gain[i];
    end
    echo = echo / 1024;

    value = int'(far_end + echo);

    // uniform noise from a xorshift generator
    if (noise_amplitude[line] > 0) begin
      noise_state ^= noise_state << 13;
      noise_state ^= noise_state >> 17;
      noise_state ^= noise_state << 5;
      value += int'(noise_state % (2 * noise_amplitude[line] + 1)) - noise_amplitude[line];
    end

    if (value > 32767) value = 32767;
    if (value < -32767) value = -32767;
    sample_count[line]++;
    return value;
  endfunction

  // answer each transmit code with the same line's sample in that cycle
  always @(negedge clk_cnv) begin
    int line;

    cnv_count++;
    if (!rst_cnv_n) begin
      for (int i = 0; i < 32; i++) begin
        rebase[i] = first_cycle[i] >= 0;
        table_round[i] = 0;
      end
    end

    // slot position on the transmit bus
    if (afe_tx_valid && afe_tx_line == 5'd0) begin
      slot_cycle = 0;
    end else begin
      slot_cycle = (slot_cycle + 1) % 128;
    end

    afe_rx_valid <= 1'b0;
    if (manual_on) begin
      afe_rx_valid <= manual_valid;
      afe_rx_line <= manual_line;
      afe_rx_data <= manual_data;
    end else if (afe_tx_valid) begin
      line = int'(afe_tx_line);
      afe_rx_valid <= 1'b1;
      afe_rx_line <= afe_tx_line;
      if (table_on[line]) begin
        afe_rx_data <= 16'(table_round[line] < TABLE_ROUNDS ? table_sample[line][table_round[line]] : 0);
        table_round[line]++;
      end else begin
        afe_rx_data <= 16'(sample_in_time(line) + int'($signed(afe_tx_data)) * direct_echo[line] / 1536);
      end
      dac_history[line][dac_pointer[line]] = int'($signed(afe_tx_data));
      dac_pointer[line] = (dac_pointer[line] + 1) % HISTORY;
    end else if (inject_bad_tags && slot_cycle % 4 == 0 && slot_cycle / 4 >= LINES) begin
      afe_rx_valid <= 1'b1;
      afe_rx_line <= 5'(slot_cycle / 4);
      afe_rx_data <= 16'h7FFF;
      bad_tags_sent++;
    end
  end

endmodule
