// Echo canceller and DFE tap engine

module tap_engine #(
  parameter int LINES = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        clear_active,
  input  logic [8:0]  clear_addr,
  input  logic        clear_done,
  input  logic        visit_start,
  input  logic [4:0]  visit_line,
  input  logic [95:0] visit_samples,
  input  logic        tx_valid,
  input  logic [4:0]  tx_line,
  input  logic [5:0]  tx_symbols,
  input  logic        dec_valid,
  input  logic [4:0]  dec_line,
  input  logic [5:0]  dec_symbols,
  input  logic [47:0] dfe_error,
  output logic        echo_valid,
  output logic [4:0]  echo_line,
  output logic [95:0] echo_residual,
  output logic [47:0] dfe_sum,
  output logic [15:0] dfe_tap1,
  output logic [15:0] dfe_tap2,
  input  logic [3:0]  echo_step,
  input  logic [3:0]  dfe_step,
  input  logic        adapt_enable,
  input  logic        coef_req,
  input  logic        coef_write,
  input  logic [3:0]  coef_bank,
  input  logic [8:0]  coef_addr,
  input  logic [31:0] coef_wdata,
  output logic        coef_ack,
  output logic [31:0] coef_rdata
);

  logic [6:0]   visit_cycle;
  logic [4:0]   line;
  logic [3:0]   visit_echo_step;
  logic [3:0]   visit_dfe_step;
  logic [10:0]  bank_read_enable;
  logic [8:0]   bank_read_addr;
  logic [10:0]  bank_write_enable;
  logic [8:0]   bank_write_addr;
  logic [10:0]  lane_host_write;
  logic [31:0]  lane_host_wdata;
  logic         slice_load;
  logic         echo_shift;
  logic         dfe_shift;
  logic         error_phase;
  logic         echo_accumulate;
  logic         echo_first;
  logic         echo_phase;
  logic         dfe_accumulate;
  logic         dfe_first;
  logic         tap1_load;
  logic         tap2_load;
  logic         result_load;
  logic         host_symbol_read;
  logic         host_symbol_write;
  logic         writeback_pending;
  logic [255:0] history;
  logic         symbol_read_enable;
  logic [7:0]   symbol_read_addr;
  logic [31:0]  symbol_read_data;
  logic         symbol_write_enable;
  logic [7:0]   symbol_write_addr;
  logic [31:0]  symbol_write_data;
  logic [47:0]  echo_error_stage;
  logic [47:0]  dfe_error_stage;
  logic [351:0] bank_read_data;
  logic [351:0] bank_write_data;
  logic [175:0] echo_terms;
  logic [65:0]  dfe_terms;
  logic [125:0] dfe_slices;

  // Reset distribution, one register for each bank with its lane and one for
  // each other group, so that no reset net spans the die.
  logic [10:0] bank_rst_n;
  logic        control_rst_n;
  logic        store_rst_n;
  logic        sum_rst_n;

  for (genvar b = 0; b < 11; b++) begin : g_bank_reset
    reset_stage u_reset (
      .clk       (clk),
      .rst_in_n  (rst_n),
      .test_mode (test_mode),
      .rst_out_n (bank_rst_n[b])
    );
  end

  reset_stage u_control_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (control_rst_n)
  );

  reset_stage u_store_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (store_rst_n)
  );

  reset_stage u_sum_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (sum_rst_n)
  );

  // visit and host control
  tap_controller u_controller (
    .clk               (clk),
    .rst_n             (control_rst_n),
    .clear_active      (clear_active),
    .clear_addr        (clear_addr),
    .clear_done        (clear_done),
    .visit_start       (visit_start),
    .visit_line        (visit_line),
    .echo_step         (echo_step),
    .dfe_step          (dfe_step),
    .adapt_enable      (adapt_enable),
    .coef_req          (coef_req),
    .coef_write        (coef_write),
    .coef_bank         (coef_bank),
    .coef_addr         (coef_addr),
    .coef_wdata        (coef_wdata),
    .coef_ack          (coef_ack),
    .coef_rdata        (coef_rdata),
    .writeback_pending (writeback_pending),
    .symbol_read_data  (symbol_read_data),
    .bank_coefficients (bank_read_data),
    .visit_cycle       (visit_cycle),
    .line              (line),
    .visit_echo_step   (visit_echo_step),
    .visit_dfe_step    (visit_dfe_step),
    .bank_read_enable  (bank_read_enable),
    .bank_read_addr    (bank_read_addr),
    .bank_write_enable (bank_write_enable),
    .bank_write_addr   (bank_write_addr),
    .lane_host_write   (lane_host_write),
    .lane_host_wdata   (lane_host_wdata),
    .slice_load        (slice_load),
    .echo_shift        (echo_shift),
    .dfe_shift         (dfe_shift),
    .error_phase       (error_phase),
    .echo_accumulate   (echo_accumulate),
    .echo_first        (echo_first),
    .echo_phase        (echo_phase),
    .dfe_accumulate    (dfe_accumulate),
    .dfe_first         (dfe_first),
    .tap1_load         (tap1_load),
    .tap2_load         (tap2_load),
    .result_load       (result_load),
    .echo_valid        (echo_valid),
    .echo_line         (echo_line),
    .host_symbol_read  (host_symbol_read),
    .host_symbol_write (host_symbol_write)
  );

  // symbol memory and line history
  tap_history u_history (
    .clk               (clk),
    .rst_n             (control_rst_n),
    .visit_start       (visit_start),
    .visit_line        (visit_line),
    .line              (line),
    .visit_cycle       (visit_cycle),
    .tx_valid          (tx_valid),
    .tx_line           (tx_line),
    .tx_symbols        (tx_symbols),
    .dec_valid         (dec_valid),
    .dec_line          (dec_line),
    .dec_symbols       (dec_symbols),
    .clear_active      (clear_active),
    .clear_addr        (clear_addr[7:0]),
    .host_read         (host_symbol_read),
    .host_write        (host_symbol_write),
    .host_addr         (coef_addr[7:0]),
    .host_wdata        (coef_wdata),
    .read_enable       (symbol_read_enable),
    .read_addr         (symbol_read_addr),
    .read_data         (symbol_read_data),
    .write_enable      (symbol_write_enable),
    .write_addr        (symbol_write_addr),
    .write_data        (symbol_write_data),
    .history           (history),
    .writeback_pending (writeback_pending)
  );

  mem_256x32 u_symbol_mem (
    .clk          (clk),
    .rst_n        (control_rst_n),
    .write_enable (symbol_write_enable),
    .write_addr   (symbol_write_addr),
    .write_data   (symbol_write_data),
    .read_enable  (symbol_read_enable),
    .read_addr    (symbol_read_addr),
    .read_data    (symbol_read_data)
  );

  // stored errors of each line
  tap_error_store #(.LINES(LINES)) u_error_store (
    .clk         (clk),
    .rst_n       (store_rst_n),
    .scan_en     (scan_en),
    .echo_write  (echo_valid),
    .echo_line   (echo_line),
    .echo_errors (echo_residual),
    .dfe_write   (dec_valid),
    .dfe_line    (dec_line),
    .dfe_errors  (dfe_error),
    .read_line   (line),
    .phase       (error_phase),
    .echo_stage  (echo_error_stage),
    .dfe_stage   (dfe_error_stage)
  );

  // coefficient banks, 0 to 7 echo and 8 to 10 DFE
  mem_512x32 u_echo_bank_0 (
    .clk          (clk),
    .rst_n        (bank_rst_n[0]),
    .write_enable (bank_write_enable[0]),
    .write_addr   (bank_write_addr),
    .write_data   (bank_write_data[31:0]),
    .read_enable  (bank_read_enable[0]),
    .read_addr    (bank_read_addr),
    .read_data    (bank_read_data[31:0])
  );

  mem_512x32 u_echo_bank_1 (
    .clk          (clk),
    .rst_n        (bank_rst_n[1]),
    .write_enable (bank_write_enable[1]),
    .write_addr   (bank_write_addr),
    .write_data   (bank_write_data[63:32]),
    .read_enable  (bank_read_enable[1]),
    .read_addr    (bank_read_addr),
    .read_data    (bank_read_data[63:32])
  );

  mem_512x32 u_echo_bank_2 (
    .clk          (clk),
    .rst_n        (bank_rst_n[2]),
    .write_enable (bank_write_enable[2]),
    .write_addr   (bank_write_addr),
    .write_data   (bank_write_data[95:64]),
    .read_enable  (bank_read_enable[2]),
    .read_addr    (bank_read_addr),
    .read_data    (bank_read_data[95:64])
  );

  mem_512x32 u_echo_bank_3 (
    .clk          (clk),
    .rst_n        (bank_rst_n[3]),
    .write_enable (bank_write_enable[3]),
    .write_addr   (bank_write_addr),
    .write_data   (bank_write_data[127:96]),
    .read_enable  (bank_read_enable[3]),
    .read_addr    (bank_read_addr),
    .read_data    (bank_read_data[127:96])
  );

  mem_512x32 u_echo_bank_4 (
    .clk          (clk),
    .rst_n        (bank_rst_n[4]),
    .write_enable (bank_write_enable[4]),
    .write_addr   (bank_write_addr),
    .write_data   (bank_write_data[159:128]),
    .read_enable  (bank_read_enable[4]),
    .read_addr    (bank_read_addr),
    .read_data    (bank_read_data[159:128])
  );

  mem_512x32 u_echo_bank_5 (
    .clk          (clk),
    .rst_n        (bank_rst_n[5]),
    .write_enable (bank_write_enable[5]),
    .write_addr   (bank_write_addr),
    .write_data   (bank_write_data[191:160]),
    .read_enable  (bank_read_enable[5]),
    .read_addr    (bank_read_addr),
    .read_data    (bank_read_data[191:160])
  );

  mem_512x32 u_echo_bank_6 (
    .clk          (clk),
    .rst_n        (bank_rst_n[6]),
    .write_enable (bank_write_enable[6]),
    .write_addr   (bank_write_addr),
    .write_data   (bank_write_data[223:192]),
    .read_enable  (bank_read_enable[6]),
    .read_addr    (bank_read_addr),
    .read_data    (bank_read_data[223:192])
  );

  mem_512x32 u_echo_bank_7 (
    .clk          (clk),
    .rst_n        (bank_rst_n[7]),
    .write_enable (bank_write_enable[7]),
    .write_addr   (bank_write_addr),
    .write_data   (bank_write_data[255:224]),
    .read_enable  (bank_read_enable[7]),
    .read_addr    (bank_read_addr),
    .read_data    (bank_read_data[255:224])
  );

  mem_512x32 u_dfe_bank_0 (
    .clk          (clk),
    .rst_n        (bank_rst_n[8]),
    .write_enable (bank_write_enable[8]),
    .write_addr   (bank_write_addr),
    .write_data   (bank_write_data[287:256]),
    .read_enable  (bank_read_enable[8]),
    .read_addr    (bank_read_addr),
    .read_data    (bank_read_data[287:256])
  );

  mem_512x32 u_dfe_bank_1 (
    .clk          (clk),
    .rst_n        (bank_rst_n[9]),
    .write_enable (bank_write_enable[9]),
    .write_addr   (bank_write_addr),
    .write_data   (bank_write_data[319:288]),
    .read_enable  (bank_read_enable[9]),
    .read_addr    (bank_read_addr),
    .read_data    (bank_read_data[319:288])
  );

  mem_512x32 u_dfe_bank_2 (
    .clk          (clk),
    .rst_n        (bank_rst_n[10]),
    .write_enable (bank_write_enable[10]),
    .write_addr   (bank_write_addr),
    .write_data   (bank_write_data[351:320]),
    .read_enable  (bank_read_enable[10]),
    .read_addr    (bank_read_addr),
    .read_data    (bank_read_data[351:320])
  );

  // echo lanes
  for (genvar b = 0; b < 8; b++) begin : g_echo
    tap_lane #(.SLICE(13), .LEAD(1)) u_echo_lane (
      .clk          (clk),
      .rst_n        (bank_rst_n[b]),
      .read_data    (bank_read_data[32*b +: 32]),
      .write_data   (bank_write_data[32*b +: 32]),
      .clear_active (clear_active),
      .host_write   (lane_host_write[b]),
      .host_wdata   (lane_host_wdata),
      .slice_load   (slice_load),
      .slice_shift  (echo_shift),
      .slice        (history[14+16*b +: 26]),
      .error_in     (echo_error_stage),
      .step         (visit_echo_step),
      .terms        (echo_terms[22*b +: 22])
    );
  end

  // decision history slices, in-block positions of the first lane read as zero
  assign dfe_slices[41:0]   = {history[152 +: 38], 4'b0000};
  assign dfe_slices[83:42]  = history[180 +: 42];
  assign dfe_slices[125:84] = history[212 +: 42];

  // DFE lanes
  for (genvar b = 0; b < 3; b++) begin : g_dfe
    tap_lane #(.SLICE(21), .LEAD(2)) u_dfe_lane (
      .clk          (clk),
      .rst_n        (bank_rst_n[8+b]),
      .read_data    (bank_read_data[32*(8+b) +: 32]),
      .write_data   (bank_write_data[32*(8+b) +: 32]),
      .clear_active (clear_active),
      .host_write   (lane_host_write[8+b]),
      .host_wdata   (lane_host_wdata),
      .slice_load   (slice_load),
      .slice_shift  (dfe_shift),
      .slice        (dfe_slices[42*b +: 42]),
      .error_in     (dfe_error_stage),
      .step         (visit_dfe_step),
      .terms        (dfe_terms[22*b +: 22])
    );
  end

  // sums
  tap_echo_sum u_echo_sum (
    .clk           (clk),
    .rst_n         (sum_rst_n),
    .lane_terms    (echo_terms),
    .accumulate    (echo_accumulate),
    .first         (echo_first),
    .phase         (echo_phase),
    .result_load   (result_load),
    .visit_samples (visit_samples),
    .echo_residual (echo_residual)
  );

  tap_dfe_sum u_dfe_sum (
    .clk         (clk),
    .rst_n       (sum_rst_n),
    .lane_terms  (dfe_terms),
    .accumulate  (dfe_accumulate),
    .first       (dfe_first),
    .tap1_load   (tap1_load),
    .tap2_load   (tap2_load),
    .result_load (result_load),
    .dfe_sum     (dfe_sum),
    .dfe_tap1    (dfe_tap1),
    .dfe_tap2    (dfe_tap2)
  );

endmodule
