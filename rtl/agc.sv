// Automatic gain control

module agc #(
  parameter int LINES = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        interp_valid,
  input  logic [4:0]  interp_line,
  input  logic [47:0] interp_sample,
  output logic        agc_valid,
  output logic [4:0]  agc_line,
  output logic [47:0] agc_sample
);

  localparam logic [21:0] GAIN_UNITY = 22'd65536;
  localparam logic [21:0] GAIN_MIN   = 22'd4096;

  logic [21:0] gain [32];
  logic [21:0] gain_next;
  logic        gain_write;

  // per-line gain
  for (genvar line = 0; line < LINES; line++) begin : g_line
    logic gain_enable;
    logic gain_clk;
    logic [21:0] gain_bank;

    assign gain_enable = gain_write && (agc_line == 5'(line));

    clock_gate u_gain_gate (
      .clk         (clk),
      .enable      (gain_enable),
      .test_enable (scan_en),
      .gated_clk   (gain_clk)
    );

    always_ff @(posedge gain_clk or negedge rst_n) begin
      if (!rst_n) begin
        gain_bank <= GAIN_UNITY;
      end else begin
        gain_bank <= gain_next;
      end
    end

    assign gain[line] = gain_bank;
  end

  // lines beyond LINES are never visited
  for (genvar line = LINES; line < 32; line++) begin : g_unused
    assign gain[line] = GAIN_UNITY;
  end

  // visit capture
  logic signed [15:0] sample [3];
  logic [21:0]        visit_gain;
  logic [15:0]        gain16;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < 3; index++) begin
        sample[index] <= '0;
      end
      visit_gain <= GAIN_UNITY;
      agc_line   <= '0;
    end else if (interp_valid) begin
      for (int index = 0; index < 3; index++) begin
        sample[index] <= interp_sample[16*index +: 16];
      end
      visit_gain <= gain[interp_line];
      agc_line   <= interp_line;
    end
  end

  assign gain16 = visit_gain[21:6];

  // stage control
  logic [8:0] stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[7:0], interp_valid};
    end
  end

  // Multiplier 0 also forms the gain product of the update in the
  // otherwise idle cycle I + 7.
  logic               update_select;
  logic signed [15:0] level_error;
  logic signed [15:0] operand [3];

  assign update_select = stage[6];
  assign operand[0]    = update_select ? level_error : sample[0];
  assign operand[1]    = sample[1];
  assign operand[2]    = sample[2];

  // products, first stage on gain bytes
  logic signed [24:0] product_low [3];
  logic signed [24:0] product_high [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < 3; index++) begin
        product_low[index]  <= '0;
        product_high[index] <= '0;
      end
    end else begin
      for (int index = 0; index < 3; index++) begin
        product_low[index]  <= 25'(operand[index]) * 25'($signed({1'b0, gain16[7:0]}));
        product_high[index] <= 25'(operand[index]) * 25'($signed({1'b0, gain16[15:8]}));
      end
    end
  end

  // products, second stage
  logic signed [32:0] product [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < 3; index++) begin
        product[index] <= '0;
      end
    end else begin
      for (int index = 0; index < 3; index++) begin
        product[index] <= 33'(product_low[index]) + (33'(product_high[index]) <<< 8);
      end
    end
  end

  // rounding and saturation
  logic signed [22:0] rounded [3];
  logic signed [15:0] saturated [3];

  always_comb begin
    for (int index = 0; index < 3; index++) begin
      rounded[index] = 23'((product[index] + 33'sd512) >>> 10);
      if (rounded[index] > 23'sd32767) begin
        saturated[index] = 16'sh7fff;
      end else if (rounded[index] < -23'sd32768) begin
        saturated[index] = 16'sh8000;
      end else begin
        saturated[index] = 16'(rounded[index]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      agc_sample <= '0;
      agc_valid  <= 1'b0;
    end else begin
      if (stage[2]) begin
        agc_sample <= {saturated[2], saturated[1], saturated[0]};
      end
      agc_valid <= stage[2];
    end
  end

  // output magnitudes
  logic [16:0] magnitude [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < 3; index++) begin
        magnitude[index] <= '0;
      end
    end else begin
      for (int index = 0; index < 3; index++) begin
        magnitude[index] <= agc_sample[16*index+15] ? 17'(-$signed({1'b1, agc_sample[16*index +: 16]})) : 17'(agc_sample[16*index +: 16]);
      end
    end
  end

  // block peak
  logic [16:0] peak;
  logic [16:0] peak_first;

  assign peak_first = (magnitude[1] > magnitude[0]) ? magnitude[1] : magnitude[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak <= '0;
    end else begin
      peak <= (magnitude[2] > peak_first) ? magnitude[2] : peak_first;
    end
  end

  // level error against 4096
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level_error <= '0;
    end else begin
      level_error <= 16'(18'sd4096 - $signed({1'b0, peak}));
    end
  end

  // new gain, limited
  logic signed [23:0] gain_sum;

  assign gain_sum = $signed({2'b00, visit_gain}) + 24'(product[0] >>> 12);

  always_comb begin
    if (gain_sum > $signed({2'b00, 22'h3f_ffff})) begin
      gain_next = 22'h3f_ffff;
    end else if (gain_sum < $signed({2'b00, GAIN_MIN})) begin
      gain_next = GAIN_MIN;
    end else begin
      gain_next = gain_sum[21:0];
    end
  end

  assign gain_write = stage[8];

endmodule
