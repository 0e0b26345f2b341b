// Decimating receive filter

module rx_fir #(
  parameter int LINES = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear_active,
  input  logic [7:0]  clear_addr,
  input  logic        clear_done,
  input  logic        fir_in_valid,
  input  logic [4:0]  fir_in_line,
  input  logic [15:0] fir_in_data,
  output logic        fir_out_valid,
  output logic [4:0]  fir_out_line,
  output logic [2:0]  fir_out_position,
  output logic [1:0]  fir_out_block,
  output logic [15:0] fir_out_data,
  input  logic        fir_out_ready
);

  // Hamming-windowed sinc, 110 kHz cutoff at 480 kS/s, sum 32768
  localparam logic signed [15:0] TAPS [32] = '{
    -16'sd17,   16'sd58,    16'sd50,    -16'sd102,
    -16'sd152,  16'sd164,   16'sd374,   -16'sd185,
    -16'sd768,  16'sd69,    16'sd1404,  16'sd371,
    -16'sd2506, -16'sd1737, 16'sd5654,  16'sd13707,
    16'sd13707, 16'sd5654,  -16'sd1737, -16'sd2506,
    16'sd371,   16'sd1404,  16'sd69,    -16'sd768,
    -16'sd185,  16'sd374,   16'sd164,   -16'sd152,
    -16'sd102,  16'sd50,    16'sd58,    -16'sd17
  };

  // tap of each lane for word w of a burst
  function automatic logic [4:0] lane_tap(input int lane, input logic [2:0] word);
    logic [4:0] quad;
    quad = {word, 2'b00};
    case (lane)
      0:       lane_tap = quad + 5'd2;
      1:       lane_tap = (word == 3'd7) ? 5'd31 : quad + 5'd4;
      2:       lane_tap = (word == 3'd0) ? 5'd1 : quad - 5'd1;
      default: lane_tap = (word == 3'd0) ? 5'd0 : quad + 5'd1;
    endcase
  endfunction

  logic [10:0]        grid;
  logic [1:0]         period;
  logic [2:0]         phase;
  logic [4:0]         slot;
  logic [3:0]         round;
  logic               round_odd;
  logic               sample_match;
  logic [15:0]        sample_now;
  logic [15:0]        first_sample;
  logic [4:0]         due_line;
  logic [4:0]         side_line_now;
  logic               burst_start;
  logic               due_go;
  logic               side_go_now;
  logic               burst_go;
  logic [4:0]         burst_line;
  logic [2:0]         burst_position;
  logic [1:0]         burst_block;
  logic [15:0]        burst_sample;
  logic               side_go;
  logic [4:0]         side_line;
  logic [15:0]        side_sample;
  logic [4:0]         pipe_line;
  logic [2:0]         pipe_position;
  logic [1:0]         pipe_block;
  logic               read_enable;
  logic [2:0]         read_word;
  logic [4:0]         read_line;
  logic [31:0]        even_data;
  logic [31:0]        odd_data;
  logic [15:0]        even_last_high;
  logic [31:0]        odd_last;
  logic [3:0]         tag [1:7];
  logic               data_valid;
  logic [2:0]         data_word;
  logic [4:0]         data_line;
  logic               even_write;
  logic [7:0]         even_write_addr;
  logic [31:0]        even_write_data;
  logic               odd_write;
  logic [7:0]         odd_write_addr;
  logic [31:0]        odd_write_data;
  logic signed [15:0] operand [4];
  logic signed [15:0] coefficient [4];
  logic signed [24:0] partial_low [4];
  logic signed [23:0] partial_high [4];
  logic signed [31:0] product [4];
  logic signed [31:0] pair [2];
  logic signed [31:0] accumulator;
  logic signed [31:0] rounded;
  logic               out_take;

  // Sample grid, four cycles behind the shaper's slot steps. The block
  // number starts at 3 because the grid wraps into block 0 four cycles
  // after the reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grid <= 11'd1532;
      period <= 2'd3;
    end else if (grid == 11'd1535) begin
      grid <= '0;
      period <= period + 2'd1;
    end else begin
      grid <= grid + 11'd1;
    end
  end

  assign phase = grid[2:0];
  assign slot = grid[6:2];
  assign round = grid[10:7];
  assign round_odd = grid[7];

  // sample of the slot, 0 if absent
  assign sample_match = fir_in_valid && (fir_in_line == slot);
  assign sample_now = sample_match ? fir_in_data : 16'd0;

  // first slot of the pair
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_sample <= '0;
    end else if (phase == 3'd0) begin
      first_sample <= sample_now;
    end
  end

  // The line due in this pair alternates with the round, so every pair of
  // slots holds exactly one burst and the read ports stay fully used.
  assign burst_start = (phase == 3'd4);
  assign due_line = {slot[4:1], round_odd};
  assign side_line_now = {slot[4:1], !round_odd};
  assign due_go = clear_done && (6'(due_line) < 6'(LINES));
  assign side_go_now = clear_done && (6'(side_line_now) < 6'(LINES));

  // burst registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_go <= 1'b0;
      burst_line <= '0;
      burst_position <= '0;
      burst_block <= '0;
      burst_sample <= '0;
      side_go <= 1'b0;
      side_line <= '0;
      side_sample <= '0;
      pipe_line <= '0;
      pipe_position <= '0;
      pipe_block <= '0;
    end else if (burst_start) begin
      burst_go <= due_go;
      burst_line <= due_line;
      burst_position <= 3'(round >> 1);
      burst_block <= period;
      burst_sample <= round_odd ? sample_now : first_sample;
      side_go <= side_go_now;
      side_line <= side_line_now;
      side_sample <= round_odd ? first_sample : sample_now;
      pipe_line <= burst_line;
      pipe_position <= burst_position;
      pipe_block <= burst_block;
    end
  end

  // read words 0 to 7 of the due line
  assign read_word = {!phase[2], phase[1:0]};
  assign read_line = burst_start ? due_line : burst_line;
  assign read_enable = burst_start ? due_go : burst_go;

  // read tags through the memory and the multiply pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 1; stage <= 7; stage++) begin
        tag[stage] <= '0;
      end
    end else begin
      tag[1] <= {read_enable, read_word};
      for (int stage = 2; stage <= 7; stage++) begin
        tag[stage] <= tag[stage-1];
      end
    end
  end

  assign data_valid = tag[3][3];
  assign data_word = tag[3][2:0];
  assign data_line = (data_word <= 3'd5) ? burst_line : pipe_line;

  // halves of the previous word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      even_last_high <= '0;
      odd_last <= '0;
    end else begin
      even_last_high <= even_data[31:16];
      odd_last <= odd_data;
    end
  end

  // due phase memory: shift by one sample, x[n] enters word 0
  always_comb begin
    even_write = 1'b0;
    even_write_addr = {data_line, data_word};
    even_write_data = {(data_word == 3'd7) ? odd_data[31:16] : even_data[15:0],
                       (data_word == 3'd0) ? burst_sample : even_last_high};
    if (clear_active) begin
      even_write = 1'b1;
      even_write_addr = clear_addr;
      even_write_data = '0;
    end else if (data_valid) begin
      even_write = 1'b1;
    end
  end

  // other phase memory: shift words 1 to 7, other line's sample into word 0
  always_comb begin
    odd_write = 1'b0;
    odd_write_addr = {data_line, data_word};
    odd_write_data = {odd_data[15:0], (data_word == 3'd1) ? odd_last[15:0] : odd_last[31:16]};
    if (clear_active) begin
      odd_write = 1'b1;
      odd_write_addr = clear_addr;
      odd_write_data = '0;
    end else if (data_valid && (data_word != 3'd0)) begin
      odd_write = 1'b1;
    end else if ((phase == 3'd7) && side_go) begin
      odd_write = 1'b1;
      odd_write_addr = {side_line, 3'd0};
      odd_write_data = {16'd0, side_sample};
    end
  end

  mem_256x32 u_even (
    .clk          (clk),
    .rst_n        (rst_n),
    .write_enable (even_write),
    .write_addr   (even_write_addr),
    .write_data   (even_write_data),
    .read_enable  (read_enable),
    .read_addr    ({read_line, read_word}),
    .read_data    (even_data)
  );

  mem_256x32 u_odd (
    .clk          (clk),
    .rst_n        (rst_n),
    .write_enable (odd_write),
    .write_addr   (odd_write_addr),
    .write_data   (odd_write_data),
    .read_enable  (read_enable),
    .read_addr    ({read_line, read_word}),
    .read_data    (odd_data)
  );

  // operands of the four lanes
  assign operand[0] = even_data[15:0];
  assign operand[1] = even_data[31:16];
  assign operand[2] = odd_data[15:0];
  assign operand[3] = (data_word == 3'd0) ? burst_sample : odd_data[31:16];

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      coefficient[lane] = TAPS[lane_tap(lane, data_word)];
    end
  end

  // multiply, first stage: two 16 x 8 partial products
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      partial_low[lane] <= operand[lane] * $signed({1'b0, coefficient[lane][7:0]});
      partial_high[lane] <= operand[lane] * $signed(coefficient[lane][15:8]);
    end
  end

  // multiply, second stage
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      product[lane] <= (32'(partial_high[lane]) <<< 8) + 32'(partial_low[lane]);
    end
  end

  // pair sums
  always_ff @(posedge clk) begin
    pair[0] <= product[0] + product[1];
    pair[1] <= product[2] + product[3];
  end

  // accumulate, restart at word 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator <= '0;
    end else if (tag[6][3]) begin
      if (tag[6][2:0] == 3'd0) begin
        accumulator <= pair[0] + pair[1];
      end else begin
        accumulator <= accumulator + pair[0] + pair[1];
      end
    end
  end

  // round half up and saturate to +-32767
  assign rounded = (accumulator + 32'sd16384) >>> 15;

  assign out_take = tag[7][3] && (tag[7][2:0] == 3'd7);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fir_out_valid <= 1'b0;
      fir_out_line <= '0;
      fir_out_position <= '0;
      fir_out_block <= '0;
      fir_out_data <= '0;
    end else begin
      fir_out_valid <= out_take;
      if (out_take) begin
        fir_out_line <= pipe_line;
        fir_out_position <= pipe_position;
        fir_out_block <= pipe_block;
        if (rounded > 32'sd32767) begin
          fir_out_data <= 16'sd32767;
        end else if (rounded < -32'sd32767) begin
          fir_out_data <= -16'sd32767;
        end else begin
          fir_out_data <= rounded[15:0];
        end
      end
    end
  end

endmodule
