// Network octet streams and line buffers

module net_if #(
  parameter int LINES = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             rx_flush,
  input  logic [LINES-1:0] line_enable,

  // B and D octets to the lines
  input  logic             net_btx_valid,
  input  logic [4:0]       net_btx_line,
  input  logic [7:0]       net_btx_data,
  output logic             net_btx_ready,
  input  logic             net_dtx_valid,
  input  logic [4:0]       net_dtx_line,
  input  logic [7:0]       net_dtx_data,
  output logic             net_dtx_ready,

  // B and D octets from the lines
  output logic             net_brx_valid,
  output logic [4:0]       net_brx_line,
  output logic [7:0]       net_brx_data,
  input  logic             net_brx_ready,
  output logic             net_drx_valid,
  output logic [4:0]       net_drx_line,
  output logic [7:0]       net_drx_data,
  input  logic             net_drx_ready,

  // transmit buffer head for line_tx
  input  logic [4:0]       head_line,
  output logic             pair_ready,
  output logic [15:0]      pair_data,
  output logic             d_ready,
  output logic [7:0]       d_data,
  input  logic             pair_remove,
  input  logic             d_remove,
  input  logic [4:0]       remove_line,

  // received bits from line_rx
  input  logic             bit_valid,
  input  logic [4:0]       bit_line,
  input  logic             bit_data,
  input  logic             bit_is_d,
  input  logic             bit_first,
  input  logic             bit_second,
  input  logic             bit_last,

  // events
  output logic             overrun_valid,
  output logic [4:0]       overrun_line,
  output logic             b_drop_valid,
  output logic [4:0]       b_drop_line,
  output logic             d_drop_valid,
  output logic [4:0]       d_drop_line
);

  localparam logic [1:0] EMPTY   = 2'd0;
  localparam logic [1:0] FILLING = 2'd1;
  localparam logic [1:0] FULL    = 2'd2;

  // ready from the first cycle after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      net_btx_ready <= 1'b0;
      net_dtx_ready <= 1'b0;
    end else begin
      net_btx_ready <= 1'b1;
      net_dtx_ready <= 1'b1;
    end
  end

  // transmit port registers
  logic       b_in_valid;
  logic [4:0] b_in_line;
  logic [7:0] b_in_data;
  logic       d_in_valid;
  logic [4:0] d_in_line;
  logic [7:0] d_in_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_in_valid <= 1'b0;
      b_in_line  <= '0;
      b_in_data  <= '0;
      d_in_valid <= 1'b0;
      d_in_line  <= '0;
      d_in_data  <= '0;
    end else begin
      b_in_valid <= net_btx_valid && net_btx_ready;
      d_in_valid <= net_dtx_valid && net_dtx_ready;
      if (net_btx_valid && net_btx_ready) begin
        b_in_line <= net_btx_line;
        b_in_data <= net_btx_data;
      end
      if (net_dtx_valid && net_dtx_ready) begin
        d_in_line <= net_dtx_line;
        d_in_data <= net_dtx_data;
      end
    end
  end

  // per-line buffers
  logic [31:0][47:0] tx_pairs;
  logic [31:0][1:0] tx_pair_count;
  logic [31:0] tx_lone;
  logic [31:0] tx_next2;
  logic [31:0][15:0] tx_octets;
  logic [31:0][1:0] tx_d_count;
  logic [LINES-1:0]       b_drop;
  logic [LINES-1:0]       d_drop;

  logic [31:0][15:0] rx_pair;
  logic [31:0][7:0] rx_octet;
  logic [31:0][1:0] rx_b_state;
  logic [31:0] rx_b_drop;
  logic [31:0][1:0] rx_d_state;
  logic [31:0] rx_d_drop;
  logic [LINES-1:0]       overrun;

  logic             b_load;
  logic             d_load;
  logic [4:0]       b_pick_line;
  logic [4:0]       d_pick_line;
  logic [31:0] rx_b_full;
  logic [31:0] rx_d_full;

  for (genvar line = 0; line < LINES; line++) begin : g_line
    logic       active;
    logic       b_here;
    logic       d_here;
    logic       b_store;
    logic       d_store;
    logic       pair_done;
    logic       pair_pop;
    logic       d_pop;
    logic       tx_b_write;
    logic       tx_d_write;
    logic [3:0] tx_b_next;
    logic [1:0] tx_d_next;

    assign active = line_enable[line];
    assign b_here = b_in_valid && (b_in_line == 5'(line));
    assign d_here = d_in_valid && (d_in_line == 5'(line));

    // transmit B pairing
    always_comb begin
      b_store   = 1'b0;
      pair_done = 1'b0;
      b_drop[line] = 1'b0;
      if (b_here) begin
        if (!active) begin
          b_drop[line] = 1'b1;
        end else if (!tx_next2[line]) begin
          b_store      = (tx_pair_count[line] != 2'd3);
          b_drop[line] = (tx_pair_count[line] == 2'd3);
        end else begin
          b_store      = tx_lone[line];
          pair_done    = tx_lone[line];
          b_drop[line] = !tx_lone[line];
        end
      end
    end

    assign pair_pop = pair_remove && (remove_line == 5'(line)) && (tx_pair_count[line] != 2'd0);

    always_comb begin
      tx_b_next = {tx_pair_count[line], tx_lone[line], tx_next2[line]};
      if (!active) begin
        tx_b_next = '0;
      end else begin
        tx_b_next[3:2] = tx_pair_count[line] + 2'(pair_done) - 2'(pair_pop);
        if (b_here) begin
          tx_b_next[1] = !tx_next2[line] && b_store;
          tx_b_next[0] = !tx_next2[line];
        end
      end
    end

    assign tx_b_write = b_here || pair_pop || !active;

    state_bank #(
      .WIDTH (4)
    ) u_tx_b_control (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .write_enable (tx_b_write),
      .write_data   (tx_b_next),
      .state        ({tx_pair_count[line], tx_lone[line], tx_next2[line]})
    );

    // Octet buffers have no reset. The counts keep theirs, and line_tx
    // sends fill bits in place of an octet whose count is zero.
    logic        tx_pairs_clk;
    logic [47:0] pairs_bank;

    clock_gate u_tx_pairs_gate (
      .clk         (clk),
      .enable      (b_store),
      .test_enable (scan_en),
      .gated_clk   (tx_pairs_clk)
    );

    always_ff @(posedge tx_pairs_clk) begin
      pairs_bank <= {pairs_bank[39:0], b_in_data};
    end

    assign tx_pairs[line] = pairs_bank;

    // transmit D octets
    assign d_store      = d_here && active && (tx_d_count[line] != 2'd2);
    assign d_drop[line] = d_here && !d_store;
    assign d_pop        = d_remove && (remove_line == 5'(line)) && (tx_d_count[line] != 2'd0);
    assign tx_d_next    = active ? (tx_d_count[line] + 2'(d_store) - 2'(d_pop)) : 2'd0;
    assign tx_d_write   = d_here || d_pop || !active;

    state_bank #(
      .WIDTH (2)
    ) u_tx_d_control (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .write_enable (tx_d_write),
      .write_data   (tx_d_next),
      .state        (tx_d_count[line])
    );

    logic        tx_octets_clk;
    logic [15:0] octets_bank;

    clock_gate u_tx_octets_gate (
      .clk         (clk),
      .enable      (d_store),
      .test_enable (scan_en),
      .gated_clk   (tx_octets_clk)
    );

    always_ff @(posedge tx_octets_clk) begin
      octets_bank <= {octets_bank[7:0], d_in_data};
    end

    assign tx_octets[line] = octets_bank;

    // received bits
    logic       rx_here;
    logic       rx_b_shift;
    logic       rx_d_shift;
    logic       rx_write;
    logic       b_overrun;
    logic       d_overrun;
    logic [5:0] rx_next;

    assign rx_here = bit_valid && (bit_line == 5'(line)) && active;

    always_comb begin
      rx_next    = {rx_b_state[line], rx_b_drop[line], rx_d_state[line], rx_d_drop[line]};
      rx_b_shift = 1'b0;
      rx_d_shift = 1'b0;
      b_overrun  = 1'b0;
      d_overrun  = 1'b0;
      // Bits are stored only into a pair that B1 opened, so that a FULL pair
      // is never overwritten and a pair missing its first bits never becomes
      // FULL. A pair left FILLING by a break in the bits is replaced by the
      // next B1 and its stored octet counted.
      if (rx_here && !bit_is_d) begin
        if (bit_first && !bit_second) begin
          if (rx_b_state[line] == FULL) begin
            rx_next[3] = 1'b1;
            b_overrun  = 1'b1;
          end else begin
            rx_next[5:3] = {FILLING, 1'b0};
            rx_b_shift   = 1'b1;
            b_overrun    = (rx_b_state[line] == FILLING);
          end
        end else if (bit_first) begin
          if (rx_b_state[line] != FILLING) begin
            rx_next[3] = 1'b1;
          end
          rx_b_shift = !rx_b_drop[line] && (rx_b_state[line] == FILLING);
          b_overrun  = rx_b_drop[line] || (rx_b_state[line] != FILLING);
        end else begin
          rx_b_shift = !rx_b_drop[line] && (rx_b_state[line] == FILLING);
        end
        if (bit_last) begin
          rx_next[3] = 1'b0;
          if (!rx_b_drop[line] && (rx_b_state[line] == FILLING)) begin
            rx_next[5:4] = FULL;
          end
        end
      end
      if (rx_here && bit_is_d) begin
        if (bit_first) begin
          if (rx_d_state[line] == FULL) begin
            rx_next[0] = 1'b1;
            d_overrun  = 1'b1;
          end else begin
            rx_next[2:0] = {FILLING, 1'b0};
            rx_d_shift   = 1'b1;
            d_overrun    = (rx_d_state[line] == FILLING);
          end
        end else begin
          rx_d_shift = !rx_d_drop[line] && (rx_d_state[line] == FILLING);
        end
        if (bit_last) begin
          rx_next[0] = 1'b0;
          if (!rx_d_drop[line] && (rx_d_state[line] == FILLING)) begin
            rx_next[2:1] = FULL;
          end
        end
      end

      // a flush ends every partial pair and octet without an event
      if (rx_flush) begin
        if (rx_next[5:4] == FILLING) begin
          rx_next[5:4] = EMPTY;
        end
        if (rx_next[2:1] == FILLING) begin
          rx_next[2:1] = EMPTY;
        end
        rx_next[3] = 1'b0;
        rx_next[0] = 1'b0;
        rx_b_shift = 1'b0;
        rx_d_shift = 1'b0;
        b_overrun  = 1'b0;
        d_overrun  = 1'b0;
      end

      // a pair or octet moved to the output stage
      if (b_load && (b_pick_line == 5'(line))) begin
        rx_next[5:4] = EMPTY;
      end
      if (d_load && (d_pick_line == 5'(line))) begin
        rx_next[2:1] = EMPTY;
      end
      if (!active) begin
        rx_next = '0;
      end
    end

    assign overrun[line]   = b_overrun || d_overrun;
    assign rx_write        = rx_here || b_load || d_load || rx_flush || !active;
    assign rx_b_full[line] = (rx_b_state[line] == FULL);
    assign rx_d_full[line] = (rx_d_state[line] == FULL);

    state_bank #(
      .WIDTH (6)
    ) u_rx_control (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .write_enable (rx_write),
      .write_data   (rx_next),
      .state        ({rx_b_state[line], rx_b_drop[line], rx_d_state[line], rx_d_drop[line]})
    );

    state_bank #(
      .WIDTH (16)
    ) u_rx_pair (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .write_enable (rx_b_shift),
      .write_data   ({rx_pair[line][14:0], bit_data}),
      .state        (rx_pair[line])
    );

    state_bank #(
      .WIDTH (8)
    ) u_rx_octet (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .write_enable (rx_d_shift),
      .write_data   ({rx_octet[line][6:0], bit_data}),
      .state        (rx_octet[line])
    );
  end

  // 32-entry views, so that a 5-bit line number always indexes in range
  for (genvar line = LINES; line < 32; line++) begin : g_unused
    assign tx_pairs[line]      = '0;
    assign tx_pair_count[line] = '0;
    assign tx_lone[line]       = 1'b0;
    assign tx_next2[line]      = 1'b0;
    assign tx_octets[line]     = '0;
    assign tx_d_count[line]    = '0;
    assign rx_pair[line]       = '0;
    assign rx_octet[line]      = '0;
    assign rx_b_state[line]    = '0;
    assign rx_b_drop[line]     = 1'b0;
    assign rx_d_state[line]    = '0;
    assign rx_d_drop[line]     = 1'b0;
    assign rx_b_full[line]     = 1'b0;
    assign rx_d_full[line]     = 1'b0;
  end

  // transmit drop events
  assign b_drop_valid = |b_drop;
  assign b_drop_line  = b_in_line;
  assign d_drop_valid = |d_drop;
  assign d_drop_line  = d_in_line;

  // receive overrun event, one bit a cycle
  assign overrun_valid = |overrun;
  assign overrun_line  = bit_line;

  // head of the line's transmit buffers
  logic [47:0] head_pairs;
  logic [1:0]  head_count;
  logic        head_lone;
  logic [15:0] head_octets;
  logic [1:0]  head_d_count;
  logic [2:0]  head_slot;

  assign head_pairs   = tx_pairs[head_line];
  assign head_count   = tx_pair_count[head_line];
  assign head_lone    = tx_lone[head_line];
  assign head_octets  = tx_octets[head_line];
  assign head_d_count = tx_d_count[head_line];

  // oldest pair sits above the newer pairs and a lone B1
  assign head_slot  = {head_count, 1'b0} + 3'(head_lone) - 3'd2;
  assign pair_ready = (head_count != 2'd0);
  assign d_ready    = (head_d_count != 2'd0);
  assign d_data     = (head_d_count == 2'd2) ? head_octets[15:8] : head_octets[7:0];

  always_comb begin
    case (head_slot)
      3'd1: pair_data = head_pairs[23:8];
      3'd2: pair_data = head_pairs[31:16];
      3'd3: pair_data = head_pairs[39:24];
      3'd4: pair_data = head_pairs[47:32];
      default: pair_data = head_pairs[15:0];
    endcase
  end

  // receive output stages
  rx_stream #(
    .WIDTH  (16)
  ) u_brx (
    .clk        (clk),
    .rst_n      (rst_n),
    .full       (rx_b_full),
    .contents   (rx_pair),
    .load       (b_load),
    .pick_line  (b_pick_line),
    .out_valid  (net_brx_valid),
    .out_line   (net_brx_line),
    .out_data   (net_brx_data),
    .out_ready  (net_brx_ready)
  );

  rx_stream #(
    .WIDTH  (8)
  ) u_drx (
    .clk        (clk),
    .rst_n      (rst_n),
    .full       (rx_d_full),
    .contents   (rx_octet),
    .load       (d_load),
    .pick_line  (d_pick_line),
    .out_valid  (net_drx_valid),
    .out_line   (net_drx_line),
    .out_data   (net_drx_data),
    .out_ready  (net_drx_ready)
  );

endmodule
