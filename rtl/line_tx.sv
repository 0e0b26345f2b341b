// Transmit frame builder and encoder

module line_tx #(
  parameter int LINES = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [LINES-1:0] line_enable,
  input  logic             visit_start,
  input  logic [4:0]       visit_line,

  // head of the line's transmit buffers
  output logic [4:0]       head_line,
  input  logic             pair_ready,
  input  logic [15:0]      pair_data,
  input  logic             d_ready,
  input  logic [7:0]       d_data,
  output logic             pair_remove,
  output logic             d_remove,
  output logic [4:0]       remove_line,

  output logic             underrun_valid,
  output logic [4:0]       underrun_line,

  output logic             tx_valid,
  output logic [4:0]       tx_line,
  output logic [5:0]       tx_symbols
);

  // state fields: block, scrambler, coder state, carry, B fill, D fill
  localparam int STATE_WIDTH = 37;
  localparam logic [STATE_WIDTH-1:0] STATE_RESET = '0;

  // transmit sync word + + + - - - + - - + -, symbol 0 in bits [1:0]
  localparam logic [21:0] SYNC_WORD = 22'b11_01_11_11_01_11_11_11_01_01_01;

  typedef struct packed {
    logic [5:0]  block;
    logic [22:0] scrambler;
    logic [1:0]  coder_state;
    logic [3:0]  carry;
    logic        b_fill;
    logic        d_fill;
  } tx_state_t;

  // 32-entry views, so that a 5-bit line number always indexes in range
  logic [31:0][STATE_WIDTH-1:0]      bank_state;
  logic [31:0]                       restart;
  logic [31:0]                       enable_view;
  logic [LINES-1:0]                  bank_write;
  logic [STATE_WIDTH-1:0]            write_data;

  // visit registers
  logic       s1_valid;
  logic [4:0] s1_line;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_line  <= '0;
    end else begin
      s1_valid <= visit_start;
      if (visit_start) begin
        s1_line <= visit_line;
      end
    end
  end

  // state and buffer read
  logic      s1_active;
  logic      s1_fresh;
  tx_state_t s1_state;

  assign enable_view = 32'(line_enable);
  assign head_line   = s1_line;
  assign s1_active   = enable_view[s1_line];
  assign s1_fresh  = restart[s1_line] || !s1_active;
  assign s1_state  = s1_fresh ? tx_state_t'(STATE_RESET) : tx_state_t'(bank_state[s1_line]);

  logic        s2_valid;
  logic [4:0]  s2_line;
  logic        s2_active;
  tx_state_t   s2_state;
  logic        s2_pair_ready;
  logic [15:0] s2_pair_data;
  logic        s2_d_ready;
  logic [7:0]  s2_d_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid      <= 1'b0;
      s2_line       <= '0;
      s2_active     <= 1'b0;
      s2_state      <= tx_state_t'(STATE_RESET);
      s2_pair_ready <= 1'b0;
      s2_pair_data  <= '0;
      s2_d_ready    <= 1'b0;
      s2_d_data     <= '0;
    end else begin
      s2_valid <= s1_valid;
      if (s1_valid) begin
        s2_line       <= s1_line;
        s2_active     <= s1_active;
        s2_state      <= s1_state;
        s2_pair_ready <= pair_ready;
        s2_pair_data  <= pair_data;
        s2_d_ready    <= d_ready;
        s2_d_data     <= d_data;
      end
    end
  end

  // code word of the block
  logic       s2_has_word;
  logic [5:0] s2_word;

  assign s2_has_word = (s2_state.block >= 6'd3) && (s2_state.block <= 6'd38);
  assign s2_word     = s2_state.block - 6'd3;

  logic [3:0]      map_is_d;
  logic [3:0]      map_pair_first;
  logic [3:0]      map_second_first;
  logic [3:0]      map_pair_last;
  logic [3:0]      map_d_first;
  logic [3:0]      map_d_last;
  logic [3:0][3:0] map_index;

  frame_bit_map u_map (
    .word         (s2_word),
    .is_d         (map_is_d),
    .pair_first   (map_pair_first),
    .second_first (map_second_first),
    .pair_last    (map_pair_last),
    .d_first      (map_d_first),
    .d_last       (map_d_last),
    .index        (map_index)
  );

  // B/D multiplexer
  logic [3:0] s2_bits;
  logic       s2_b_fill;
  logic       s2_d_fill;
  logic       s2_underrun;
  logic       s2_pair_remove;
  logic       s2_d_remove;
  logic       s2_take;

  assign s2_take = s2_valid && s2_active && s2_has_word;

  always_comb begin
    s2_b_fill      = s2_state.b_fill;
    s2_d_fill      = s2_state.d_fill;
    s2_underrun    = 1'b0;
    s2_pair_remove = 1'b0;
    s2_d_remove    = 1'b0;
    s2_bits        = '0;
    for (int i = 3; i >= 0; i--) begin
      if (map_is_d[i]) begin
        if (map_d_first[i]) begin
          s2_d_fill = !s2_d_ready;
        end
        s2_bits[i] = s2_d_fill || s2_d_data[map_index[i][2:0]];
        if (map_d_last[i] && !s2_d_fill) begin
          s2_d_remove = 1'b1;
        end
      end else begin
        if (map_pair_first[i]) begin
          s2_b_fill   = !s2_pair_ready;
          s2_underrun = !s2_pair_ready;
        end
        s2_bits[i] = s2_b_fill || s2_pair_data[map_index[i]];
        if (map_pair_last[i] && !s2_b_fill) begin
          s2_pair_remove = 1'b1;
        end
      end
    end
  end

  logic       s3_valid;
  logic [4:0] s3_line;
  logic       s3_active;
  logic       s3_has_word;
  tx_state_t  s3_state;
  logic [3:0] s3_bits;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid       <= 1'b0;
      s3_line        <= '0;
      s3_active      <= 1'b0;
      s3_has_word    <= 1'b0;
      s3_state       <= tx_state_t'(STATE_RESET);
      s3_bits        <= '0;
      underrun_valid <= 1'b0;
      pair_remove    <= 1'b0;
      d_remove       <= 1'b0;
    end else begin
      s3_valid       <= s2_valid;
      underrun_valid <= s2_take && s2_underrun;
      pair_remove    <= s2_take && s2_pair_remove;
      d_remove       <= s2_take && s2_d_remove;
      if (s2_valid) begin
        s3_line        <= s2_line;
        s3_active      <= s2_active;
        s3_has_word    <= s2_has_word;
        s3_state       <= s2_state;
        s3_bits        <= s2_bits;
        if (s2_has_word) begin
          s3_state.b_fill <= s2_b_fill;
          s3_state.d_fill <= s2_d_fill;
        end
      end
    end
  end

  assign underrun_line = s3_line;
  assign remove_line   = s3_line;

  // scrambler
  logic [3:0]  s3_scrambled;
  logic [22:0] s3_scrambler_next;

  scrambler u_scrambler (
    .state      (s3_state.scrambler),
    .data       (s3_bits),
    .scrambled  (s3_scrambled),
    .next_state (s3_scrambler_next)
  );

  logic       s4_valid;
  logic [4:0] s4_line;
  logic       s4_active;
  logic       s4_has_word;
  tx_state_t  s4_state;
  logic [3:0] s4_bits;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_valid    <= 1'b0;
      s4_line     <= '0;
      s4_active   <= 1'b0;
      s4_has_word <= 1'b0;
      s4_state    <= tx_state_t'(STATE_RESET);
      s4_bits     <= '0;
    end else begin
      s4_valid <= s3_valid;
      if (s3_valid) begin
        s4_line     <= s3_line;
        s4_active   <= s3_active;
        s4_has_word <= s3_has_word;
        s4_state    <= s3_state;
        s4_bits     <= s3_scrambled;
        if (s3_has_word) begin
          s4_state.scrambler <= s3_scrambler_next;
        end
      end
    end
  end

  // MMS43 encoder
  logic [5:0] s4_word_symbols;
  logic [1:0] s4_coder_next;

  mms43_encoder u_encoder (
    .bits       (s4_bits),
    .state      (s4_state.coder_state),
    .symbols    (s4_word_symbols),
    .next_state (s4_coder_next)
  );

  // block symbols and next state
  logic [5:0] s4_symbols;
  tx_state_t  s4_next;

  always_comb begin
    s4_next = s4_state;
    if (s4_state.block == 6'd39) begin
      s4_next.block = '0;
    end else begin
      s4_next.block = s4_state.block + 6'd1;
    end
    if (s4_has_word) begin
      s4_next.coder_state = s4_coder_next;
      s4_next.carry       = s4_word_symbols[5:2];
    end

    case (s4_state.block)
      6'd0: s4_symbols = SYNC_WORD[5:0];
      6'd1: s4_symbols = SYNC_WORD[11:6];
      6'd2: s4_symbols = SYNC_WORD[17:12];
      6'd3: s4_symbols = {s4_word_symbols[1:0], SYNC_WORD[21:18]};
      6'd39: s4_symbols = {2'b00, s4_state.carry};
      default: s4_symbols = {s4_word_symbols[1:0], s4_state.carry};
    endcase

    // an inactive line sends zeros and stays at reset
    if (!s4_active) begin
      s4_symbols = '0;
      s4_next    = tx_state_t'(STATE_RESET);
    end
  end

  assign write_data = s4_next;

  // Per-line state banks have no reset. Every read takes the reset state
  // while the line's restart flag is set, and the first write clears it.
  for (genvar line = 0; line < LINES; line++) begin : g_line
    assign bank_write[line] = s4_valid && (s4_line == 5'(line));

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
  end

  for (genvar line = LINES; line < 32; line++) begin : g_unused
    assign bank_state[line] = '0;
    assign restart[line]    = 1'b1;
  end

  // transmit output
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_valid   <= 1'b0;
      tx_line    <= '0;
      tx_symbols <= '0;
    end else begin
      tx_valid <= s4_valid;
      if (s4_valid) begin
        tx_line    <= s4_line;
        tx_symbols <= s4_symbols;
      end
    end
  end

endmodule
