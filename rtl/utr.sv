// U-interface transceiver core

module utr #(
  parameter int LINES = 32
) (
  // clocks and resets
  input  logic        clk_dsp,
  input  logic        clk_cnv,
  input  logic        clk_host,
  input  logic        rst_dsp_n,
  input  logic        rst_cnv_n,
  input  logic        rst_host_n,

  // AFE receive
  input  logic        afe_rx_valid,
  input  logic [4:0]  afe_rx_line,
  input  logic [15:0] afe_rx_data,

  // AFE transmit
  output logic        afe_tx_valid,
  output logic [4:0]  afe_tx_line,
  output logic [11:0] afe_tx_data,

  // B octets to the lines
  input  logic        net_btx_valid,
  input  logic [4:0]  net_btx_line,
  input  logic [7:0]  net_btx_data,
  output logic        net_btx_ready,

  // D octets to the lines
  input  logic        net_dtx_valid,
  input  logic [4:0]  net_dtx_line,
  input  logic [7:0]  net_dtx_data,
  output logic        net_dtx_ready,

  // B octets from the lines
  output logic        net_brx_valid,
  output logic [4:0]  net_brx_line,
  output logic [7:0]  net_brx_data,
  input  logic        net_brx_ready,

  // D octets from the lines
  output logic        net_drx_valid,
  output logic [4:0]  net_drx_line,
  output logic [7:0]  net_drx_data,
  input  logic        net_drx_ready,

  // register port
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // test
  input  logic        scan_clk,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [1:0]  test_cap_sel,
  input  logic [13:0] scan_in,
  output logic [13:0] scan_out
);

  logic dsp_clk;
  logic cnv_clk;
  logic host_clk;
  logic dsp_rst_n;
  logic cnv_rst_n;
  logic host_rst_n;

  // clock controllers and the host clock's test mux
  occ #(.SELECT(1)) u_occ_dsp (
    .pll_clk      (clk_dsp),
    .scan_clk     (scan_clk),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .test_cap_sel (test_cap_sel),
    .clk_out      (dsp_clk)
  );

  occ #(.SELECT(2)) u_occ_cnv (
    .pll_clk      (clk_cnv),
    .scan_clk     (scan_clk),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .test_cap_sel (test_cap_sel),
    .clk_out      (cnv_clk)
  );

  clock_mux u_host_clock_mux (
    .clk0    (clk_host),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (host_clk)
  );

  // reset synchronizers
  reset_sync u_dsp_reset_sync (
    .clk       (dsp_clk),
    .rst_in_n  (rst_dsp_n),
    .test_mode (test_mode),
    .rst_out_n (dsp_rst_n)
  );

  reset_sync u_cnv_reset_sync (
    .clk       (cnv_clk),
    .rst_in_n  (rst_cnv_n),
    .test_mode (test_mode),
    .rst_out_n (cnv_rst_n)
  );

  reset_sync u_host_reset_sync (
    .clk       (host_clk),
    .rst_in_n  (rst_host_n),
    .test_mode (test_mode),
    .rst_out_n (host_rst_n)
  );

  // clk_dsp reset distribution
  // Each unit takes its reset from a register of its own one edge after the
  // synchronizer, so no reset net spans the die. The tap engine and the line
  // coder hold their own registers, fed from the synchronizer too.
  logic rx_fifo_rst_n;
  logic tx_fifo_rst_n;
  logic mem_clear_rst_n;
  logic visit_rst_n;
  logic rx_buffer_rst_n;
  logic interp_rst_n;
  logic agc_rst_n;
  logic slicer_rst_n;
  logic host_if_rst_n;
  logic regs_rst_n;

  reset_stage u_rx_fifo_reset (
    .clk       (dsp_clk),
    .rst_in_n  (dsp_rst_n),
    .test_mode (test_mode),
    .rst_out_n (rx_fifo_rst_n)
  );

  reset_stage u_tx_fifo_reset (
    .clk       (dsp_clk),
    .rst_in_n  (dsp_rst_n),
    .test_mode (test_mode),
    .rst_out_n (tx_fifo_rst_n)
  );

  reset_stage u_mem_clear_reset (
    .clk       (dsp_clk),
    .rst_in_n  (dsp_rst_n),
    .test_mode (test_mode),
    .rst_out_n (mem_clear_rst_n)
  );

  reset_stage u_visit_reset (
    .clk       (dsp_clk),
    .rst_in_n  (dsp_rst_n),
    .test_mode (test_mode),
    .rst_out_n (visit_rst_n)
  );

  reset_stage u_rx_buffer_reset (
    .clk       (dsp_clk),
    .rst_in_n  (dsp_rst_n),
    .test_mode (test_mode),
    .rst_out_n (rx_buffer_rst_n)
  );

  reset_stage u_interp_reset (
    .clk       (dsp_clk),
    .rst_in_n  (dsp_rst_n),
    .test_mode (test_mode),
    .rst_out_n (interp_rst_n)
  );

  reset_stage u_agc_reset (
    .clk       (dsp_clk),
    .rst_in_n  (dsp_rst_n),
    .test_mode (test_mode),
    .rst_out_n (agc_rst_n)
  );

  reset_stage u_slicer_reset (
    .clk       (dsp_clk),
    .rst_in_n  (dsp_rst_n),
    .test_mode (test_mode),
    .rst_out_n (slicer_rst_n)
  );

  reset_stage u_host_if_reset (
    .clk       (dsp_clk),
    .rst_in_n  (dsp_rst_n),
    .test_mode (test_mode),
    .rst_out_n (host_if_rst_n)
  );

  reset_stage u_regs_reset (
    .clk       (dsp_clk),
    .rst_in_n  (dsp_rst_n),
    .test_mode (test_mode),
    .rst_out_n (regs_rst_n)
  );

  // scan chains are stitched in the layout
  assign scan_out = '0;

  // front end in clk_cnv
  logic        fir_in_valid;
  logic [4:0]  fir_in_line;
  logic [15:0] fir_in_data;
  logic        fir_out_valid;
  logic [4:0]  fir_out_line;
  logic [2:0]  fir_out_position;
  logic [1:0]  fir_out_block;
  logic [15:0] fir_out_data;
  logic        fir_out_ready;
  logic        cnv_clear_active;
  logic [8:0]  cnv_clear_addr;
  logic        cnv_clear_done;

  mem_clear #(.WORDS(256)) u_cnv_mem_clear (
    .clk          (cnv_clk),
    .rst_n        (cnv_rst_n),
    .clear_active (cnv_clear_active),
    .clear_addr   (cnv_clear_addr),
    .clear_done   (cnv_clear_done)
  );

  afe_rx #(.LINES(LINES)) u_afe_rx (
    .clk          (cnv_clk),
    .rst_n        (cnv_rst_n),
    .afe_rx_valid (afe_rx_valid),
    .afe_rx_line  (afe_rx_line),
    .afe_rx_data  (afe_rx_data),
    .fir_in_valid (fir_in_valid),
    .fir_in_line  (fir_in_line),
    .fir_in_data  (fir_in_data)
  );

  rx_fir #(.LINES(LINES)) u_rx_fir (
    .clk              (cnv_clk),
    .rst_n            (cnv_rst_n),
    .scan_en          (scan_en),
    .clear_active     (cnv_clear_active),
    .clear_addr       (cnv_clear_addr[7:0]),
    .clear_done       (cnv_clear_done),
    .fir_in_valid     (fir_in_valid),
    .fir_in_line      (fir_in_line),
    .fir_in_data      (fir_in_data),
    .fir_out_valid    (fir_out_valid),
    .fir_out_line     (fir_out_line),
    .fir_out_position (fir_out_position),
    .fir_out_block    (fir_out_block),
    .fir_out_data     (fir_out_data),
    .fir_out_ready    (fir_out_ready)
  );

  logic        shaper_block_valid;
  logic [12:0] shaper_block_word;
  logic        shaper_block_ready;
  logic        shaper_flush;

  tx_shaper #(.LINES(LINES)) u_tx_shaper (
    .clk                  (cnv_clk),
    .rst_n                (cnv_rst_n),
    .scan_en              (scan_en),
    .shaper_block_valid   (shaper_block_valid),
    .shaper_block_line    (shaper_block_word[10:6]),
    .shaper_block_symbols (shaper_block_word[5:0]),
    .shaper_block_number  (shaper_block_word[12:11]),
    .shaper_block_ready   (shaper_block_ready),
    .shaper_flush         (shaper_flush),
    .afe_tx_valid         (afe_tx_valid),
    .afe_tx_line          (afe_tx_line),
    .afe_tx_data          (afe_tx_data)
  );

  // crossings
  logic        rx_word_valid;
  logic [25:0] rx_word;
  logic        rx_word_ready;
  logic        rx_flush;

  cdc_rx_fifo u_cdc_rx_fifo (
    .write_clk   (cnv_clk),
    .write_rst_n (cnv_rst_n),
    .write_valid (fir_out_valid),
    .write_data  ({fir_out_block, fir_out_line, fir_out_position, fir_out_data}),
    .write_ready (fir_out_ready),
    .read_clk    (dsp_clk),
    .read_rst_n  (rx_fifo_rst_n),
    .read_valid  (rx_word_valid),
    .read_data   (rx_word),
    .read_ready  (rx_word_ready),
    .read_flush  (rx_flush)
  );

  logic       tx_valid;
  logic [4:0] tx_line;
  logic [5:0] tx_symbols;
  logic       tx_word_ready;
  logic [1:0] visit_block;

  cdc_tx_fifo u_cdc_tx_fifo (
    .write_clk   (dsp_clk),
    .write_rst_n (tx_fifo_rst_n),
    .write_valid (tx_valid),
    .write_data  ({visit_block, tx_line, tx_symbols}),
    .write_ready (tx_word_ready),
    .read_clk    (cnv_clk),
    .read_rst_n  (cnv_rst_n),
    .read_valid  (shaper_block_valid),
    .read_data   (shaper_block_word),
    .read_ready  (shaper_block_ready),
    .read_flush  (shaper_flush)
  );

  // memory clear in clk_dsp
  logic       dsp_clear_active;
  logic [8:0] dsp_clear_addr;
  logic       dsp_clear_done;

  mem_clear #(.WORDS(512)) u_dsp_mem_clear (
    .clk          (dsp_clk),
    .rst_n        (mem_clear_rst_n),
    .clear_active (dsp_clear_active),
    .clear_addr   (dsp_clear_addr),
    .clear_done   (dsp_clear_done)
  );

  // visit schedule and receive buffer
  logic [LINES-1:0] block_ready;
  logic             visit_start;
  logic [4:0]       visit_line;
  logic [95:0]      visit_samples;

  visit_sched #(.LINES(LINES)) u_visit_sched (
    .clk         (dsp_clk),
    .rst_n       (visit_rst_n),
    .enable      (dsp_clear_done),
    .block_ready (block_ready),
    .visit_start (visit_start),
    .visit_line  (visit_line)
  );

  rx_buffer #(.LINES(LINES)) u_rx_buffer (
    .clk           (dsp_clk),
    .rst_n         (rx_buffer_rst_n),
    .scan_en       (scan_en),
    .read_valid    (rx_word_valid),
    .read_data     (rx_word),
    .read_ready    (rx_word_ready),
    .read_flush    (rx_flush),
    .block_ready   (block_ready),
    .visit_start   (visit_start),
    .visit_line    (visit_line),
    .visit_samples (visit_samples),
    .visit_block   (visit_block)
  );

  // tap engine
  logic        echo_valid;
  logic [4:0]  echo_line;
  logic [95:0] echo_residual;
  logic [47:0] dfe_sum;
  logic [15:0] dfe_tap1;
  logic [15:0] dfe_tap2;
  logic        dec_valid;
  logic [4:0]  dec_line;
  logic [5:0]  dec_symbols;
  logic [47:0] dfe_error;
  logic [47:0] slicer_input;
  logic        coef_req;
  logic        coef_write;
  logic [3:0]  coef_bank;
  logic [8:0]  coef_addr;
  logic [31:0] coef_wdata;
  logic        coef_ack;
  logic [31:0] coef_rdata;
  logic [3:0]  echo_step;
  logic [3:0]  dfe_step;
  logic        adapt_enable;

  tap_engine #(.LINES(LINES)) u_tap_engine (
    .clk           (dsp_clk),
    .rst_n         (dsp_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .clear_active  (dsp_clear_active),
    .clear_addr    (dsp_clear_addr),
    .clear_done    (dsp_clear_done),
    .visit_start   (visit_start),
    .visit_line    (visit_line),
    .visit_samples (visit_samples),
    .tx_valid      (tx_valid),
    .tx_line       (tx_line),
    .tx_symbols    (tx_symbols),
    .dec_valid     (dec_valid),
    .dec_line      (dec_line),
    .dec_symbols   (dec_symbols),
    .dfe_error     (dfe_error),
    .echo_valid    (echo_valid),
    .echo_line     (echo_line),
    .echo_residual (echo_residual),
    .dfe_sum       (dfe_sum),
    .dfe_tap1      (dfe_tap1),
    .dfe_tap2      (dfe_tap2),
    .echo_step     (echo_step),
    .dfe_step      (dfe_step),
    .adapt_enable  (adapt_enable),
    .coef_req      (coef_req),
    .coef_write    (coef_write),
    .coef_bank     (coef_bank),
    .coef_addr     (coef_addr),
    .coef_wdata    (coef_wdata),
    .coef_ack      (coef_ack),
    .coef_rdata    (coef_rdata)
  );

  // receive chain
  logic        interp_valid;
  logic [4:0]  interp_line;
  logic [47:0] interp_sample;
  logic        agc_valid;
  logic [4:0]  agc_line;
  logic [47:0] agc_sample;
  logic [2:0]  frame_skip;
  logic        frame_found;
  logic        frame_locked;
  logic        dec_found;
  logic        dec_locked;

  interp #(.LINES(LINES)) u_interp (
    .clk           (dsp_clk),
    .rst_n         (interp_rst_n),
    .scan_en       (scan_en),
    .rx_flush      (rx_flush),
    .echo_valid    (echo_valid),
    .echo_line     (echo_line),
    .echo_residual (echo_residual),
    .dec_valid     (dec_valid),
    .dec_line      (dec_line),
    .dec_symbols   (dec_symbols),
    .dec_found     (dec_found),
    .dec_locked    (dec_locked),
    .slicer_input  (slicer_input),
    .interp_valid  (interp_valid),
    .interp_line   (interp_line),
    .interp_sample (interp_sample)
  );

  agc #(.LINES(LINES)) u_agc (
    .clk           (dsp_clk),
    .rst_n         (agc_rst_n),
    .scan_en       (scan_en),
    .interp_valid  (interp_valid),
    .interp_line   (interp_line),
    .interp_sample (interp_sample),
    .agc_valid     (agc_valid),
    .agc_line      (agc_line),
    .agc_sample    (agc_sample)
  );

  slicer #(.LINES(LINES)) u_slicer (
    .clk          (dsp_clk),
    .rst_n        (slicer_rst_n),
    .scan_en      (scan_en),
    .echo_valid   (echo_valid),
    .dfe_sum      (dfe_sum),
    .dfe_tap1     (dfe_tap1),
    .dfe_tap2     (dfe_tap2),
    .agc_valid    (agc_valid),
    .agc_line     (agc_line),
    .agc_sample   (agc_sample),
    .frame_skip   (frame_skip),
    .frame_found  (frame_found),
    .frame_locked (frame_locked),
    .dec_valid    (dec_valid),
    .dec_line     (dec_line),
    .dec_symbols  (dec_symbols),
    .dec_found    (dec_found),
    .dec_locked   (dec_locked),
    .dfe_error    (dfe_error),
    .slicer_input (slicer_input)
  );

  // line coder and network side
  logic [LINES-1:0] line_enable;
  logic [LINES-1:0] sync_status;
  logic             count_event_valid;
  logic [4:0]       count_event_line;
  logic [1:0]       count_event_kind;

  line_coder #(.LINES(LINES)) u_line_coder (
    .clk               (dsp_clk),
    .rst_n             (dsp_rst_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .rx_flush          (rx_flush),
    .line_enable       (line_enable),
    .visit_start       (visit_start),
    .visit_line        (visit_line),
    .tx_valid          (tx_valid),
    .tx_line           (tx_line),
    .tx_symbols        (tx_symbols),
    .dec_valid         (dec_valid),
    .dec_line          (dec_line),
    .dec_symbols       (dec_symbols),
    .frame_skip        (frame_skip),
    .frame_found       (frame_found),
    .frame_locked      (frame_locked),
    .net_btx_valid     (net_btx_valid),
    .net_btx_line      (net_btx_line),
    .net_btx_data      (net_btx_data),
    .net_btx_ready     (net_btx_ready),
    .net_dtx_valid     (net_dtx_valid),
    .net_dtx_line      (net_dtx_line),
    .net_dtx_data      (net_dtx_data),
    .net_dtx_ready     (net_dtx_ready),
    .net_brx_valid     (net_brx_valid),
    .net_brx_line      (net_brx_line),
    .net_brx_data      (net_brx_data),
    .net_brx_ready     (net_brx_ready),
    .net_drx_valid     (net_drx_valid),
    .net_drx_line      (net_drx_line),
    .net_drx_data      (net_drx_data),
    .net_drx_ready     (net_drx_ready),
    .sync_status       (sync_status),
    .count_event_valid (count_event_valid),
    .count_event_line  (count_event_line),
    .count_event_kind  (count_event_kind)
  );

  // register port
  logic        access_req;
  logic        access_write;
  logic [11:0] access_addr;
  logic [31:0] access_wdata;
  logic        access_done;
  logic [31:0] access_rdata;

  host_if u_host_if (
    .host_clk     (host_clk),
    .host_rst_n   (host_rst_n),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .dsp_clk      (dsp_clk),
    .dsp_rst_n    (host_if_rst_n),
    .access_req   (access_req),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_done  (access_done),
    .access_rdata (access_rdata)
  );

  regs #(.LINES(LINES)) u_regs (
    .clk               (dsp_clk),
    .rst_n             (regs_rst_n),
    .scan_en           (scan_en),
    .access_req        (access_req),
    .access_write      (access_write),
    .access_addr       (access_addr),
    .access_wdata      (access_wdata),
    .access_done       (access_done),
    .access_rdata      (access_rdata),
    .clear_done        (dsp_clear_done),
    .line_enable       (line_enable),
    .echo_step         (echo_step),
    .dfe_step          (dfe_step),
    .adapt_enable      (adapt_enable),
    .sync_status       (sync_status),
    .count_event_valid (count_event_valid),
    .count_event_line  (count_event_line),
    .count_event_kind  (count_event_kind),
    .coef_req          (coef_req),
    .coef_write        (coef_write),
    .coef_bank         (coef_bank),
    .coef_addr         (coef_addr),
    .coef_wdata        (coef_wdata),
    .coef_ack          (coef_ack),
    .coef_rdata        (coef_rdata)
  );

endmodule
