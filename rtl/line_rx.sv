// Receive frame sync and decoder

module line_rx #(
  parameter int LINES = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [LINES-1:0] line_enable,
  input  logic             visit_start,
  input  logic [4:0]       visit_line,
  input  logic             dec_valid,
  input  logic [4:0]       dec_line,
  input  logic [5:0]       dec_symbols,
  output logic [2:0]       frame_skip,
  output logic             frame_found,
  output logic             frame_locked,
  output logic [LINES-1:0] sync_status,
  output logic             lost_valid,
  output logic [4:0]       lost_line,

  // delivered bits, one a cycle
  output logic             bit_valid,
  output logic [4:0]       bit_line,
  output logic             bit_data,
  output logic             bit_is_d,
  output logic             bit_first,
  output logic             bit_second,
  output logic             bit_last
);

  localparam logic [1:0] HUNT    = 2'd0;
  localparam logic [1:0] LOCKED  = 2'd2;

  // state fields: mode, sync count, position, matcher, word place, carry, descrambler
  localparam int STATE_WIDTH = 44;
  localparam logic [STATE_WIDTH-1:0] STATE_RESET = '0;

  typedef struct packed {
    logic [1:0]  mode;
    logic [1:0]  sync_count;
    logic [6:0]  position;
    logic [3:0]  matcher;
    logic [1:0]  word_place;
    logic [3:0]  carry;
    logic [22:0] descrambler;
  } rx_state_t;

  // 32-entry views, so that a 5-bit line number always indexes in range
  logic [31:0][STATE_WIDTH-1:0]      bank_state;
  logic [31:0]                       restart;
  logic [31:0]                       enable_view;

  assign enable_view = 32'(line_enable);
  logic [LINES-1:0]                  bank_write;
  logic [STATE_WIDTH-1:0]            write_data;

  // frame information for the visit's line
  rx_state_t  visit_state;
  logic       visit_framed;
  logic [2:0] visit_skip;
  logic [6:0] visit_position [3];

  assign visit_state  = rx_state_t'(bank_state[visit_line]);
  assign visit_framed = (visit_state.mode != HUNT) && enable_view[visit_line] && !restart[visit_line];

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      visit_position[i] = visit_state.position + 7'(i);
      if (visit_position[i] >= 7'd120) begin
        visit_position[i] = visit_position[i] - 7'd120;
      end
      visit_skip[i] = visit_framed && ((visit_position[i] <= 7'd10) || (visit_position[i] == 7'd119));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_skip   <= '0;
      frame_found  <= 1'b0;
      frame_locked <= 1'b0;
    end else if (visit_start) begin
      frame_skip   <= visit_skip;
      frame_found  <= visit_framed;
      frame_locked <= visit_framed && (visit_state.mode == LOCKED);
    end
  end

  // decided symbols
  logic       q1_valid;
  logic [4:0] q1_line;
  logic [5:0] q1_symbols;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      q1_valid   <= 1'b0;
      q1_line    <= '0;
      q1_symbols <= '0;
    end else begin
      q1_valid <= dec_valid;
      if (dec_valid) begin
        q1_line    <= dec_line;
        q1_symbols <= dec_symbols;
      end
    end
  end

  // state read
  logic      q1_active;
  rx_state_t q1_state;

  assign q1_active = enable_view[q1_line];
  assign q1_state  = (restart[q1_line] || !q1_active) ? rx_state_t'(STATE_RESET) : rx_state_t'(bank_state[q1_line]);

  // three symbol stages
  logic       step_valid [4];
  logic [4:0] step_line [4];
  logic       step_active [4];
  rx_state_t  step_state [4];
  logic [5:0] step_symbols [4];
  logic       step_done [4];
  logic [5:0] step_word [4];
  logic [5:0] step_index [4];
  logic       step_locked [4];
  logic       step_lost [4];

  assign step_valid[0]   = q1_valid;
  assign step_line[0]    = q1_line;
  assign step_active[0]  = q1_active;
  assign step_state[0]   = q1_state;
  assign step_symbols[0] = q1_symbols;
  assign step_done[0]    = 1'b0;
  assign step_word[0]    = '0;
  assign step_index[0]   = '0;
  assign step_locked[0]  = 1'b0;
  assign step_lost[0]    = 1'b0;

  for (genvar stage = 0; stage < 3; stage++) begin : g_step
    logic       stage_valid;
    logic [4:0] stage_line;
    logic       stage_active;
    rx_state_t  stage_state;
    logic [5:0] stage_symbols;
    logic       stage_done;
    logic [5:0] stage_word;
    logic [5:0] stage_index;
    logic       stage_locked;
    logic       stage_lost;
    rx_state_t  next_state;
    logic       word_done;
    logic [5:0] word_symbols;
    logic [5:0] word_index;
    logic       lock_lost;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage_valid   <= 1'b0;
        stage_line    <= '0;
        stage_active  <= 1'b0;
        stage_state   <= rx_state_t'(STATE_RESET);
        stage_symbols <= '0;
        stage_done    <= 1'b0;
        stage_word    <= '0;
        stage_index   <= '0;
        stage_locked  <= 1'b0;
        stage_lost    <= 1'b0;
      end else begin
        stage_valid <= step_valid[stage];
        if (step_valid[stage]) begin
          stage_line    <= step_line[stage];
          stage_active  <= step_active[stage];
          stage_state   <= step_state[stage];
          stage_symbols <= step_symbols[stage];
          stage_done    <= step_done[stage];
          stage_word    <= step_word[stage];
          stage_index   <= step_index[stage];
          stage_locked  <= step_locked[stage];
          stage_lost    <= step_lost[stage];
        end
      end
    end

    rx_symbol_step u_step (
      .mode            (stage_state.mode),
      .sync_count      (stage_state.sync_count),
      .position        (stage_state.position),
      .matcher         (stage_state.matcher),
      .word_place      (stage_state.word_place),
      .carry           (stage_state.carry),
      .symbol          (stage_symbols[2*stage+1:2*stage]),
      .next_mode       (next_state.mode),
      .next_sync_count (next_state.sync_count),
      .next_position   (next_state.position),
      .next_matcher    (next_state.matcher),
      .next_word_place (next_state.word_place),
      .next_carry      (next_state.carry),
      .word_done       (word_done),
      .word_symbols    (word_symbols),
      .word_index      (word_index),
      .lock_lost       (lock_lost)
    );

    assign next_state.descrambler = stage_state.descrambler;

    assign step_valid[stage+1]   = stage_valid;
    assign step_line[stage+1]    = stage_line;
    assign step_active[stage+1]  = stage_active;
    assign step_state[stage+1]   = next_state;
    assign step_symbols[stage+1] = stage_symbols;
    assign step_done[stage+1]    = stage_done || word_done;
    assign step_word[stage+1]    = word_done ? word_symbols : stage_word;
    assign step_index[stage+1]   = word_done ? word_index : stage_index;
    assign step_locked[stage+1]  = word_done ? (stage_state.mode == LOCKED) : stage_locked;
    assign step_lost[stage+1]    = stage_lost || lock_lost;
  end

  // decoder and descrambler
  logic       q5_valid;
  logic [4:0] q5_line;
  logic       q5_active;
  rx_state_t  q5_state;
  logic       q5_done;
  logic [5:0] q5_word;
  logic [5:0] q5_index;
  logic       q5_locked;
  logic       q5_lost;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      q5_valid  <= 1'b0;
      q5_line   <= '0;
      q5_active <= 1'b0;
      q5_state  <= rx_state_t'(STATE_RESET);
      q5_done   <= 1'b0;
      q5_word   <= '0;
      q5_index  <= '0;
      q5_locked <= 1'b0;
      q5_lost   <= 1'b0;
    end else begin
      q5_valid <= step_valid[3];
      if (step_valid[3]) begin
        q5_line   <= step_line[3];
        q5_active <= step_active[3];
        q5_state  <= step_state[3];
        q5_done   <= step_done[3];
        q5_word   <= step_word[3];
        q5_index  <= step_index[3];
        q5_locked <= step_locked[3];
        q5_lost   <= step_lost[3];
      end
    end
  end

  logic [3:0]  q5_coded;
  logic [3:0]  q5_bits;
  logic [22:0] q5_descrambler_next;
  rx_state_t   q5_next;

  mms43_decoder u_decoder (
    .symbols (q5_word),
    .bits    (q5_coded)
  );

  descrambler u_descrambler (
    .state       (q5_state.descrambler),
    .data        (q5_coded),
    .descrambled (q5_bits),
    .next_state  (q5_descrambler_next)
  );

  always_comb begin
    q5_next = q5_state;
    if (q5_done) begin
      q5_next.descrambler = q5_descrambler_next;
    end
    if (!q5_active) begin
      q5_next = rx_state_t'(STATE_RESET);
    end
  end

  assign write_data = q5_next;
  assign lost_valid = q5_valid && q5_active && q5_lost;
  assign lost_line  = q5_line;

  // bit map of the code word
  logic [3:0]      map_is_d;
  logic [3:0]      map_pair_first;
  logic [3:0]      map_second_first;
  logic [3:0]      map_pair_last;
  logic [3:0]      map_d_first;
  logic [3:0]      map_d_last;
  logic [3:0][3:0] map_index;

  frame_bit_map u_map (
    .word         (q5_index),
    .is_d         (map_is_d),
    .pair_first   (map_pair_first),
    .second_first (map_second_first),
    .pair_last    (map_pair_last),
    .d_first      (map_d_first),
    .d_last       (map_d_last),
    .index        (map_index)
  );

  // bit serializer, first bit in position 3
  logic [3:0] serial_valid;
  logic [4:0] serial_line;
  logic [3:0] serial_data;
  logic [3:0] serial_is_d;
  logic [3:0] serial_first;
  logic [3:0] serial_second;
  logic [3:0] serial_last;
  logic       deliver;

  assign deliver = q5_valid && q5_active && q5_done && q5_locked;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      serial_valid  <= '0;
      serial_line   <= '0;
      serial_data   <= '0;
      serial_is_d   <= '0;
      serial_first  <= '0;
      serial_second <= '0;
      serial_last   <= '0;
    end else if (deliver) begin
      serial_valid  <= 4'b1111;
      serial_line   <= q5_line;
      serial_data   <= q5_bits;
      serial_is_d   <= map_is_d;
      serial_first  <= map_pair_first | map_second_first | map_d_first;
      serial_second <= map_second_first;
      serial_last   <= map_pair_last | map_d_last;
    end else begin
      serial_valid  <= {serial_valid[2:0], 1'b0};
      serial_data   <= {serial_data[2:0], 1'b0};
      serial_is_d   <= {serial_is_d[2:0], 1'b0};
      serial_first  <= {serial_first[2:0], 1'b0};
      serial_second <= {serial_second[2:0], 1'b0};
      serial_last   <= {serial_last[2:0], 1'b0};
    end
  end

  assign bit_valid  = serial_valid[3];
  assign bit_line   = serial_line;
  assign bit_data   = serial_data[3];
  assign bit_is_d   = serial_is_d[3];
  assign bit_first  = serial_first[3];
  assign bit_second = serial_second[3];
  assign bit_last   = serial_last[3];

  // Per-line state banks have no reset. Every read takes the reset state
  // while the line's restart flag is set, and the first write clears it.
  for (genvar line = 0; line < LINES; line++) begin : g_line
    assign bank_write[line] = q5_valid && (q5_line == 5'(line));

    state_bank #(
      .WIDTH       (STATE_WIDTH),
      .RESET_VALUE (STATE_RESET),
      .HAS_RESET   (1'b0)
    ) u_bank (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .write_enable (bank_write[line]),
      .write_data   (write_data),
      .state        (bank_state[line])
    );

    // restart after any inactive cycle
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        restart[line] <= 1'b1;
      end else if (!line_enable[line]) begin
        restart[line] <= 1'b1;
      end else if (bank_write[line]) begin
        restart[line] <= 1'b0;
      end
    end

    assign sync_status[line] = (bank_state[line][43:42] == LOCKED) && line_enable[line] && !restart[line];
  end

  for (genvar line = LINES; line < 32; line++) begin : g_unused
    assign bank_state[line] = '0;
    assign restart[line]    = 1'b1;
  end

endmodule
