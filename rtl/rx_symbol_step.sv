// Receive frame sync, one symbol

module rx_symbol_step (
  input  logic [1:0] mode,
  input  logic [1:0] sync_count,
  input  logic [6:0] position,
  input  logic [3:0] matcher,
  input  logic [1:0] word_place,
  input  logic [3:0] carry,
  input  logic [1:0] symbol,
  output logic [1:0] next_mode,
  output logic [1:0] next_sync_count,
  output logic [6:0] next_position,
  output logic [3:0] next_matcher,
  output logic [1:0] next_word_place,
  output logic [3:0] next_carry,
  output logic       word_done,
  output logic [5:0] word_symbols,
  output logic [5:0] word_index,
  output logic       lock_lost
);

  localparam logic [1:0] HUNT    = 2'd0;
  localparam logic [1:0] CONFIRM = 2'd1;
  localparam logic [1:0] LOCKED  = 2'd2;

  // sync word matcher: the longest prefix of - + - - + - - - + + + received
  logic       found;
  logic [6:0] word_offset;
  logic [12:0] word_scaled;

  always_comb begin
    next_matcher = 4'd0;
    if (symbol == 2'b01) begin
      case (matcher)
        4'd1: next_matcher = 4'd2;
        4'd3: next_matcher = 4'd2;
        4'd4: next_matcher = 4'd5;
        4'd6: next_matcher = 4'd2;
        4'd7: next_matcher = 4'd5;
        4'd8: next_matcher = 4'd9;
        4'd9: next_matcher = 4'd10;
        4'd10: next_matcher = 4'd11;
        default: next_matcher = 4'd0;
      endcase
    end else if (symbol == 2'b11) begin
      case (matcher)
        4'd2: next_matcher = 4'd3;
        4'd3: next_matcher = 4'd4;
        4'd5: next_matcher = 4'd6;
        4'd6: next_matcher = 4'd7;
        4'd7: next_matcher = 4'd8;
        4'd9: next_matcher = 4'd3;
        default: next_matcher = 4'd1;
      endcase
    end
  end

  assign found = (next_matcher == 4'd11);

  // code word k = (position - 13) / 3, as (x * 43) >> 7 for x up to 105
  assign word_offset = position - 7'd13;
  assign word_scaled = 13'(word_offset) * 13'd43;
  assign word_index  = word_scaled[12:7];
  assign word_symbols = {symbol, carry};

  always_comb begin
    next_mode       = mode;
    next_sync_count = sync_count;
    next_word_place = word_place;
    next_carry      = carry;
    word_done       = 1'b0;
    lock_lost       = 1'b0;
    if (position == 7'd119) begin
      next_position = '0;
    end else begin
      next_position = position + 7'd1;
    end

    if (mode == HUNT) begin
      next_position = 7'd11;
      if (found) begin
        next_mode       = CONFIRM;
        next_sync_count = '0;
        next_word_place = '0;
      end
    end else if (position == 7'd10) begin
      // sync word check
      if (mode == CONFIRM) begin
        if (!found) begin
          next_mode       = HUNT;
          next_sync_count = '0;
        end else if (sync_count == 2'd1) begin
          next_mode       = LOCKED;
          next_sync_count = '0;
        end else begin
          next_sync_count = sync_count + 2'd1;
        end
      end else begin
        if (found) begin
          next_sync_count = '0;
        end else if (sync_count == 2'd3) begin
          next_mode       = HUNT;
          next_sync_count = '0;
          lock_lost       = 1'b1;
        end else begin
          next_sync_count = sync_count + 2'd1;
        end
      end
    end else if ((position >= 7'd11) && (position <= 7'd118)) begin
      // code word symbols
      if (word_place == 2'd2) begin
        word_done       = 1'b1;
        next_word_place = '0;
      end else if (word_place == 2'd1) begin
        next_carry[3:2] = symbol;
        next_word_place = 2'd2;
      end else begin
        next_carry[1:0] = symbol;
        next_word_place = 2'd1;
      end
    end
  end

endmodule
