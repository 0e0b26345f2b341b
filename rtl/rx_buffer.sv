// Receive block buffer

module rx_buffer #(
  parameter int LINES = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             read_valid,
  input  logic [25:0]      read_data,
  output logic             read_ready,
  input  logic             read_flush,
  output logic [LINES-1:0] block_ready,
  input  logic             visit_start,
  input  logic [4:0]       visit_line,
  output logic [95:0]      visit_samples,
  output logic [1:0]       visit_block
);

  logic        word_valid;
  logic [4:0]  word_line;
  logic [2:0]  word_position;
  logic [1:0]  word_block;
  logic [15:0] word_sample;
  logic        flush;
  logic [95:0] line_block [32];
  logic [1:0]  line_number [32];

  // ready from the first cycle after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_ready <= 1'b0;
    end else begin
      read_ready <= 1'b1;
    end
  end

  // input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid    <= 1'b0;
      word_line     <= '0;
      word_position <= '0;
      word_block    <= '0;
      word_sample   <= '0;
      flush         <= 1'b0;
    end else begin
      word_valid    <= read_valid && read_ready;
      word_line     <= read_data[23:19];
      word_position <= read_data[18:16];
      word_block    <= read_data[25:24];
      word_sample   <= read_data[15:0];
      flush         <= read_flush;
    end
  end

  for (genvar line = 0; line < LINES; line++) begin : g_line
    logic        word_hit;
    logic        visit_hit;
    logic        control_enable;
    logic        control_clk;
    logic [2:0]  expected;
    logic        write_buffer;
    logic [1:0]  full;
    logic [1:0]  number [2];
    logic        both_full;
    logic        oldest;
    logic        start_block;
    logic        continue_block;
    logic        store;
    logic        complete;
    logic [2:0]  expected_next;
    logic        write_buffer_next;
    logic [1:0]  full_next;
    logic [1:0]  number_next [2];
    logic [1:0]  shift_enable;
    logic [1:0]  buffer_clk;
    logic [95:0] buffer [2];

    assign word_hit  = word_valid && (word_line == 5'(line));
    assign visit_hit = visit_start && (visit_line == 5'(line));

    // sample rules
    assign both_full      = full[0] && full[1];
    assign oldest         = both_full ? write_buffer : !write_buffer;
    assign start_block    = (word_position == 3'd0);
    assign continue_block = (word_position == expected) && (expected != 3'd0) && !flush;
    assign store          = word_hit && !both_full && (start_block || continue_block);
    assign complete       = store && (word_position == 3'd5);

    // next state, flush before the word
    always_comb begin
      expected_next     = expected;
      write_buffer_next = write_buffer;
      full_next         = full;
      number_next       = number;

      // complete blocks of the old grid go as well
      if (flush) begin
        expected_next = 3'd0;
        full_next     = 2'b00;
      end

      if (word_hit) begin
        if (complete) begin
          expected_next     = 3'd0;
          write_buffer_next = !write_buffer;
        end else if (store) begin
          expected_next = word_position + 3'd1;
        end else begin
          expected_next = 3'd0;
        end
      end

      if (complete) begin
        full_next[write_buffer]   = 1'b1;
        number_next[write_buffer] = word_block;
      end

      if (visit_hit) begin
        full_next[oldest] = 1'b0;
      end
    end

    // control bank
    assign control_enable = word_hit || visit_hit || flush;

    clock_gate u_control_gate (
      .clk         (clk),
      .enable      (control_enable),
      .test_enable (scan_en),
      .gated_clk   (control_clk)
    );

    always_ff @(posedge control_clk or negedge rst_n) begin
      if (!rst_n) begin
        expected     <= '0;
        write_buffer <= 1'b0;
        full         <= '0;
        number       <= '{2'd0, 2'd0};
      end else begin
        expected     <= expected_next;
        write_buffer <= write_buffer_next;
        full         <= full_next;
        number       <= number_next;
      end
    end

    assign block_ready[line] = full[0] || full[1];

    // block buffers, shifted in at position 5
    for (genvar half = 0; half < 2; half++) begin : g_buffer
      assign shift_enable[half] = store && (write_buffer == 1'(half));

      clock_gate u_buffer_gate (
        .clk         (clk),
        .enable      (shift_enable[half]),
        .test_enable (scan_en),
        .gated_clk   (buffer_clk[half])
      );

      logic [95:0] contents;

      always_ff @(posedge buffer_clk[half]) begin
        contents <= {word_sample, contents[95:16]};
      end

      assign buffer[half] = contents;
    end

    assign line_block[line] = buffer[oldest];
    assign line_number[line] = number[oldest];
  end

  // lines beyond LINES are never visited
  for (genvar line = LINES; line < 32; line++) begin : g_unused
    assign line_block[line] = '0;
    assign line_number[line] = '0;
  end

  // oldest block of the visited line
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      visit_samples <= '0;
      visit_block   <= '0;
    end else if (visit_start) begin
      visit_samples <= line_block[visit_line];
      visit_block   <= line_number[visit_line];
    end
  end

endmodule
