// Line coder and network side

module line_coder #(
  parameter int LINES = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             test_mode,
  input  logic             rx_flush,
  input  logic [LINES-1:0] line_enable,
  input  logic             visit_start,
  input  logic [4:0]       visit_line,
  output logic             tx_valid,
  output logic [4:0]       tx_line,
  output logic [5:0]       tx_symbols,
  input  logic             dec_valid,
  input  logic [4:0]       dec_line,
  input  logic [5:0]       dec_symbols,
  output logic [2:0]       frame_skip,
  output logic             frame_found,
  output logic             frame_locked,
  input  logic             net_btx_valid,
  input  logic [4:0]       net_btx_line,
  input  logic [7:0]       net_btx_data,
  output logic             net_btx_ready,
  input  logic             net_dtx_valid,
  input  logic [4:0]       net_dtx_line,
  input  logic [7:0]       net_dtx_data,
  output logic             net_dtx_ready,
  output logic             net_brx_valid,
  output logic [4:0]       net_brx_line,
  output logic [7:0]       net_brx_data,
  input  logic             net_brx_ready,
  output logic             net_drx_valid,
  output logic [4:0]       net_drx_line,
  output logic [7:0]       net_drx_data,
  input  logic             net_drx_ready,
  output logic [LINES-1:0] sync_status,
  output logic             count_event_valid,
  output logic [4:0]       count_event_line,
  output logic [1:0]       count_event_kind
);

  logic [4:0]  head_line;
  logic        pair_ready;
  logic [15:0] pair_data;
  logic        d_ready;
  logic [7:0]  d_data;
  logic        pair_remove;
  logic        d_remove;
  logic [4:0]  remove_line;
  logic        underrun_valid;
  logic [4:0]  underrun_line;
  logic        lost_valid;
  logic [4:0]  lost_line;
  logic        bit_valid;
  logic [4:0]  bit_line;
  logic        bit_data;
  logic        bit_is_d;
  logic        bit_first;
  logic        bit_second;
  logic        bit_last;
  logic        overrun_valid;
  logic [4:0]  overrun_line;
  logic        b_drop_valid;
  logic [4:0]  b_drop_line;
  logic        d_drop_valid;
  logic [4:0]  d_drop_line;

  // reset distribution, one register for each unit
  logic tx_rst_n;
  logic rx_rst_n;
  logic net_rst_n;
  logic control_rst_n;

  reset_stage u_tx_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (tx_rst_n)
  );

  reset_stage u_rx_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (rx_rst_n)
  );

  reset_stage u_net_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (net_rst_n)
  );

  reset_stage u_control_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (control_rst_n)
  );

  // A receive flush restarts the block grid, so every line's code-word phase
  // is stale. Frame sync takes every line as inactive for five cycles, which
  // marks it for restart and outlasts the blocks already in its pipeline.
  logic [2:0]       flush_count;
  logic             flush_window;
  logic [LINES-1:0] rx_enable;

  always_ff @(posedge clk or negedge control_rst_n) begin
    if (!control_rst_n) begin
      flush_count <= '0;
    end else if (rx_flush) begin
      flush_count <= 3'd4;
    end else if (flush_count != 3'd0) begin
      flush_count <= flush_count - 3'd1;
    end
  end

  assign flush_window = rx_flush || (flush_count != 3'd0);
  assign rx_enable = line_enable & ~{LINES{flush_window}};

  line_tx #(.LINES(LINES)) u_line_tx (
    .clk            (clk),
    .rst_n          (tx_rst_n),
    .scan_en        (scan_en),
    .line_enable    (line_enable),
    .visit_start    (visit_start),
    .visit_line     (visit_line),
    .head_line      (head_line),
    .pair_ready     (pair_ready),
    .pair_data      (pair_data),
    .d_ready        (d_ready),
    .d_data         (d_data),
    .pair_remove    (pair_remove),
    .d_remove       (d_remove),
    .remove_line    (remove_line),
    .underrun_valid (underrun_valid),
    .underrun_line  (underrun_line),
    .tx_valid       (tx_valid),
    .tx_line        (tx_line),
    .tx_symbols     (tx_symbols)
  );

  line_rx #(.LINES(LINES)) u_line_rx (
    .clk          (clk),
    .rst_n        (rx_rst_n),
    .scan_en      (scan_en),
    .line_enable  (rx_enable),
    .visit_start  (visit_start),
    .visit_line   (visit_line),
    .dec_valid    (dec_valid),
    .dec_line     (dec_line),
    .dec_symbols  (dec_symbols),
    .frame_skip   (frame_skip),
    .frame_found  (frame_found),
    .frame_locked (frame_locked),
    .sync_status  (sync_status),
    .lost_valid   (lost_valid),
    .lost_line    (lost_line),
    .bit_valid    (bit_valid),
    .bit_line     (bit_line),
    .bit_data     (bit_data),
    .bit_is_d     (bit_is_d),
    .bit_first    (bit_first),
    .bit_second   (bit_second),
    .bit_last     (bit_last)
  );

  net_if #(.LINES(LINES)) u_net_if (
    .clk           (clk),
    .rst_n         (net_rst_n),
    .scan_en       (scan_en),
    .rx_flush      (rx_flush),
    .line_enable   (line_enable),
    .net_btx_valid (net_btx_valid),
    .net_btx_line  (net_btx_line),
    .net_btx_data  (net_btx_data),
    .net_btx_ready (net_btx_ready),
    .net_dtx_valid (net_dtx_valid),
    .net_dtx_line  (net_dtx_line),
    .net_dtx_data  (net_dtx_data),
    .net_dtx_ready (net_dtx_ready),
    .net_brx_valid (net_brx_valid),
    .net_brx_line  (net_brx_line),
    .net_brx_data  (net_brx_data),
    .net_brx_ready (net_brx_ready),
    .net_drx_valid (net_drx_valid),
    .net_drx_line  (net_drx_line),
    .net_drx_data  (net_drx_data),
    .net_drx_ready (net_drx_ready),
    .head_line     (head_line),
    .pair_ready    (pair_ready),
    .pair_data     (pair_data),
    .d_ready       (d_ready),
    .d_data        (d_data),
    .pair_remove   (pair_remove),
    .d_remove      (d_remove),
    .remove_line   (remove_line),
    .bit_valid     (bit_valid),
    .bit_line      (bit_line),
    .bit_data      (bit_data),
    .bit_is_d      (bit_is_d),
    .bit_first     (bit_first),
    .bit_second    (bit_second),
    .bit_last      (bit_last),
    .overrun_valid (overrun_valid),
    .overrun_line  (overrun_line),
    .b_drop_valid  (b_drop_valid),
    .b_drop_line   (b_drop_line),
    .d_drop_valid  (d_drop_valid),
    .d_drop_line   (d_drop_line)
  );

  // events in queue order: underrun, loss of sync, overrun, B drop, D drop
  event_queue #(
    .SOURCES (5),
    .DEPTH   (8)
  ) u_event_queue (
    .clk               (clk),
    .rst_n             (control_rst_n),
    .event_valid       ({d_drop_valid, b_drop_valid, overrun_valid, lost_valid, underrun_valid}),
    .event_line        ({d_drop_line, b_drop_line, overrun_line, lost_line, underrun_line}),
    .event_kind        ({2'd1, 2'd1, 2'd2, 2'd3, 2'd0}),
    .count_event_valid (count_event_valid),
    .count_event_line  (count_event_line),
    .count_event_kind  (count_event_kind)
  );

endmodule
