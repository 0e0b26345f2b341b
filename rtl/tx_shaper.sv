// Transmit pulse shaper

module tx_shaper #(
  parameter int LINES = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        shaper_block_valid,
  input  logic [4:0]  shaper_block_line,
  input  logic [5:0]  shaper_block_symbols,
  input  logic [1:0]  shaper_block_number,
  output logic        shaper_block_ready,
  input  logic        shaper_flush,
  output logic        afe_tx_valid,
  output logic [4:0]  afe_tx_line,
  output logic [11:0] afe_tx_data
);

  // rectangle smoothed by a 13-tap Hann window, every phase sums to 1536
  localparam logic signed [11:0] PULSE [16] = '{
    12'sd11,  12'sd52,  12'sd137, 12'sd272,
    12'sd439, 12'sd606, 12'sd741, 12'sd814,
    12'sd814, 12'sd741, 12'sd606, 12'sd439,
    12'sd272, 12'sd137, 12'sd52,  12'sd11
  };

  function automatic logic signed [11:0] term(input logic [1:0] symbol, input logic signed [11:0] weight);
    case (symbol)
      2'b01:   term = weight;
      2'b11:   term = -weight;
      default: term = 12'sd0;
    endcase
  endfunction

  logic [10:0]       grid;
  logic [1:0]        period;
  logic [4:0]        slot;
  logic [3:0]        round;
  logic              step;
  logic              arrival;
  logic [4:0]        select;
  logic [7:0]        history [32];
  logic [11:0]       pending [32];
  logic [2:0]        count [32];
  logic              hold [32];
  logic [7:0]        history_now;
  logic [11:0]       pending_now;
  logic [2:0]        count_now;
  logic              hold_now;
  logic [3:0]        block_phase;
  logic [1:0]        symbol_index;
  logic              symbol_step;
  logic              take;
  logic [1:0]        symbol_new;
  logic [10:0]       start_cycle;
  logic [11:0]       start_distance;
  logic [1:0]        start_number;
  logic [1:0]        block_offset;
  logic              fits;
  logic              fits_later;
  logic              accept;
  logic              line_write;
  logic [7:0]        history_next;
  logic [11:0]       pending_next;
  logic [2:0]        count_next;
  logic              hold_next;
  logic              code_valid;
  logic [4:0]        code_line;
  logic [7:0]        code_history;
  logic [1:0]        code_phase;
  logic              sum_valid;
  logic [4:0]        sum_line;
  logic signed [11:0] sum_near;
  logic signed [11:0] sum_far;

  // slot grid and block period from the reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grid <= '0;
      period <= '0;
    end else if (grid == 11'd1535) begin
      grid <= '0;
      period <= period + 2'd1;
    end else begin
      grid <= grid + 11'd1;
    end
  end

  assign slot = grid[6:2];
  assign round = grid[10:7];
  assign step = (grid[1:0] == 2'd0) && (6'(slot) < 6'(LINES));

  // blocks enter between slot steps
  assign shaper_block_ready = (grid[1:0] != 2'd0);
  assign arrival = shaper_block_valid && shaper_block_ready && (6'(shaper_block_line) < 6'(LINES));

  // one read port for the step and the arrival
  assign select = (grid[1:0] == 2'd0) ? slot : shaper_block_line;
  assign history_now = history[select];
  assign pending_now = pending[select];
  assign count_now = count[select];
  assign hold_now = hold[select];

  // block phase q of the line, offset by one round for even lines
  always_comb begin
    if (select[0]) begin
      block_phase = round;
    end else if (round == 4'd11) begin
      block_phase = 4'd0;
    end else begin
      block_phase = round + 4'd1;
    end
  end

  assign symbol_step = (block_phase[1:0] == 2'd0);
  assign symbol_index = block_phase[3:2];

  // queue rules for the three symbols of a block
  always_comb begin
    case (symbol_index)
      2'd0:    take = (count_now >= 3'd3) && !hold_now;
      2'd1:    take = (count_now == 3'd2) || (count_now == 3'd5);
      default: take = (count_now == 3'd1) || (count_now == 3'd4);
    endcase
  end

  assign symbol_new = take ? pending_now[1:0] : 2'b00;

  // number of the line's next block start, two periods behind for odd lines
  assign start_cycle = select[0] ? {4'd0, select, 2'b00} : 11'd1408 + {4'd0, select, 2'b00};
  assign start_distance = {1'b0, start_cycle} - {1'b0, grid};
  assign start_number = period + {1'b0, start_distance[11]} - {1'b0, select[0]} - 2'd1;

  // place the block by its number, one start ahead at most
  assign block_offset = shaper_block_number - start_number;
  always_comb begin
    if (count_now == 3'd3) begin
      fits = (block_offset == {hold_now, !hold_now});
      fits_later = 1'b0;
    end else begin
      fits = (block_offset == 2'd0);
      fits_later = (block_offset == 2'd1);
    end
  end

  assign accept = arrival && (count_now <= 3'd3) && (fits || fits_later);

  // next state of the selected line
  always_comb begin
    history_next = history_now;
    pending_next = pending_now;
    count_next = count_now;
    hold_next = hold_now;

    if (grid[1:0] == 2'd0) begin
      if (symbol_step) begin
        history_next = {history_now[5:0], symbol_new};
        if (take) begin
          pending_next = {2'b00, pending_now[11:2]};
          count_next = count_now - 3'd1;
        end
        if (symbol_index == 2'd0) begin
          hold_next = 1'b0;
        end
      end
    end else begin
      for (int index = 0; index < 6; index++) begin
        case (3'(index) - count_now)
          3'd0:    pending_next[2*index +: 2] = shaper_block_symbols[1:0];
          3'd1:    pending_next[2*index +: 2] = shaper_block_symbols[3:2];
          3'd2:    pending_next[2*index +: 2] = shaper_block_symbols[5:4];
          default: pending_next[2*index +: 2] = pending_now[2*index +: 2];
        endcase
      end
      count_next = count_now + 3'd3;
      if (count_now != 3'd3) begin
        hold_next = fits_later;
      end
    end

    if (shaper_flush) begin
      count_next = '0;
      hold_next = 1'b0;
    end
  end

  assign line_write = step || accept;

  // per-line banks, the flags also for a flush
  for (genvar line = 0; line < 32; line++) begin : g_line
    if (line < LINES) begin : g_bank
      logic symbol_clk;
      logic queue_clk;
      logic symbol_enable;
      logic queue_enable;

      assign symbol_enable = line_write && (select == 5'(line));
      assign queue_enable = symbol_enable || shaper_flush;

      clock_gate u_symbol_gate (
        .clk         (clk),
        .enable      (symbol_enable),
        .test_enable (scan_en),
        .gated_clk   (symbol_clk)
      );

      clock_gate u_queue_gate (
        .clk         (clk),
        .enable      (queue_enable),
        .test_enable (scan_en),
        .gated_clk   (queue_clk)
      );

      logic [7:0]  line_history;
      logic [11:0] line_pending;
      logic [2:0]  line_count;
      logic        line_hold;

      always_ff @(posedge symbol_clk or negedge rst_n) begin
        if (!rst_n) begin
          line_history <= '0;
          line_pending <= '0;
        end else begin
          line_history <= history_next;
          line_pending <= pending_next;
        end
      end

      always_ff @(posedge queue_clk or negedge rst_n) begin
        if (!rst_n) begin
          line_count <= '0;
          line_hold <= 1'b0;
        end else begin
          line_count <= count_next;
          line_hold <= hold_next;
        end
      end

      assign history[line] = line_history;
      assign pending[line] = line_pending;
      assign count[line] = line_count;
      assign hold[line] = line_hold;
    end else begin : g_absent
      assign history[line] = '0;
      assign pending[line] = '0;
      assign count[line] = '0;
      assign hold[line] = 1'b0;
    end
  end

  // code pipeline, stage 1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_valid <= 1'b0;
      code_line <= '0;
      code_history <= '0;
      code_phase <= '0;
    end else begin
      code_valid <= step;
      if (step) begin
        code_line <= slot;
        code_history <= history_next;
        code_phase <= block_phase[1:0];
      end
    end
  end

  // stage 2, two pairs of taps
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      sum_line <= '0;
      sum_near <= '0;
      sum_far <= '0;
    end else begin
      sum_valid <= code_valid;
      if (code_valid) begin
        sum_line <= code_line;
        sum_near <= term(code_history[1:0], PULSE[{2'd0, code_phase}])
                  + term(code_history[3:2], PULSE[{2'd1, code_phase}]);
        sum_far <= term(code_history[5:4], PULSE[{2'd2, code_phase}])
                 + term(code_history[7:6], PULSE[{2'd3, code_phase}]);
      end
    end
  end

  // Drive the AFE pins straight from these registers: the 6.0 ns output delay
  // leaves no room for logic behind them.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      afe_tx_valid <= 1'b0;
      afe_tx_line <= '0;
      afe_tx_data <= '0;
    end else begin
      afe_tx_valid <= sum_valid;
      if (sum_valid) begin
        afe_tx_line <= sum_line;
        afe_tx_data <= sum_near + sum_far;
      end
    end
  end

endmodule
