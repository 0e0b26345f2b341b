// Farrow interpolator datapath

module interp_farrow (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic [4:0]   line,
  input  logic [175:0] window,
  input  logic [1:0]   integer_phase,
  input  logic [9:0]   fraction,
  input  logic [11:0]  weight3,
  output logic         interp_valid,
  output logic [4:0]   interp_line,
  output logic [47:0]  interp_sample
);

  // captured visit
  logic signed [15:0] window_sample [11];
  logic [1:0]         ip;
  logic [9:0]         mu;
  logic [11:0]        m3;
  logic [4:0]         visit_line;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < 11; index++) begin
        window_sample[index] <= '0;
      end
      ip         <= '0;
      mu         <= '0;
      m3         <= '0;
      visit_line <= '0;
    end else if (start) begin
      for (int index = 0; index < 11; index++) begin
        window_sample[index] <= window[16*index +: 16];
      end
      ip         <= integer_phase;
      mu         <= fraction;
      m3         <= weight3;
      visit_line <= line;
    end
  end

  // Weights m1 = floor(8 mu / 3) and m2 = floor(mu^2 / 128) follow from mu
  // in two stages and are ready for the products of symbol 0. They settle
  // on the captured mu, which holds until the next start.
  logic [12:0] mu_times8;
  logic [20:0] third_low;
  logic [20:0] third_high;
  logic [14:0] square_low;
  logic [14:0] square_high;
  logic [11:0] m1;
  logic [12:0] m2;

  assign mu_times8 = {mu, 3'b000};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      third_low   <= '0;
      third_high  <= '0;
      square_low  <= '0;
      square_high <= '0;
    end else begin
      third_low   <= 21'(mu_times8) * 21'd171;
      third_high  <= 21'(mu_times8) * 21'd170;
      square_low  <= 15'(mu) * 15'(mu[4:0]);
      square_high <= 15'(mu) * 15'(mu[9:5]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m1 <= '0;
      m2 <= '0;
    end else begin
      m1 <= 12'((29'(third_low) + (29'(third_high) << 8)) >> 17);
      m2 <= 13'((20'(square_low) + (20'(square_high) << 5)) >> 7);
    end
  end

  // issue symbols 0, 1, 2 in consecutive cycles
  logic       issue_valid;
  logic [1:0] issue_symbol;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid  <= 1'b0;
      issue_symbol <= '0;
    end else if (start) begin
      issue_valid  <= 1'b1;
      issue_symbol <= 2'd0;
    end else if (issue_valid) begin
      issue_valid  <= (issue_symbol != 2'd2);
      issue_symbol <= issue_symbol + 2'd1;
    end
  end

  // first branch sums
  logic [2:0]         first;
  logic signed [15:0] sample_a;
  logic signed [15:0] sample_b;
  logic signed [15:0] sample_c;
  logic signed [15:0] sample_d;
  logic signed [16:0] f1_da;
  logic signed [16:0] f1_bc;
  logic signed [17:0] f1_cab;
  logic signed [16:0] f1_ac;
  logic signed [15:0] f1_b;

  assign first    = {issue_symbol, 1'b0} + {1'b0, ip};
  assign sample_a = window_sample[{1'b0, first}];
  assign sample_b = window_sample[{1'b0, first} + 4'd1];
  assign sample_c = window_sample[{1'b0, first} + 4'd2];
  assign sample_d = window_sample[{1'b0, first} + 4'd3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      f1_da  <= '0;
      f1_bc  <= '0;
      f1_cab <= '0;
      f1_ac  <= '0;
      f1_b   <= '0;
    end else begin
      f1_da  <= 17'(sample_d) - 17'(sample_a);
      f1_bc  <= 17'(sample_b) - 17'(sample_c);
      f1_cab <= (18'(sample_c) <<< 1) - 18'(sample_a) - 18'(sample_b);
      f1_ac  <= 17'(sample_a) + 17'(sample_c);
      f1_b   <= sample_b;
    end
  end

  // Farrow branches C1, C2, C3
  logic signed [19:0] branch1;
  logic signed [17:0] branch2;
  logic signed [18:0] branch3;
  logic signed [15:0] f2_b;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      branch1 <= '0;
      branch2 <= '0;
      branch3 <= '0;
      f2_b    <= '0;
    end else begin
      branch1 <= 20'(f1_cab) + (20'(f1_cab) <<< 1) - 20'(f1_da);
      branch2 <= 18'(f1_ac) - (18'(f1_b) <<< 1);
      branch3 <= 19'(f1_da) + 19'(f1_bc) + (19'(f1_bc) <<< 1);
      f2_b    <= f1_b;
    end
  end

  // products, first stage on six-bit weight slices
  logic signed [25:0] product1_low;
  logic signed [25:0] product1_high;
  logic signed [23:0] product2_low;
  logic signed [24:0] product2_high;
  logic signed [24:0] product3_low;
  logic signed [24:0] product3_high;
  logic signed [15:0] m1_b;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product1_low  <= '0;
      product1_high <= '0;
      product2_low  <= '0;
      product2_high <= '0;
      product3_low  <= '0;
      product3_high <= '0;
      m1_b          <= '0;
    end else begin
      product1_low  <= 26'(branch1) * 26'($signed({1'b0, m1[5:0]}));
      product1_high <= 26'(branch1) * 26'($signed({1'b0, m1[11:6]}));
      product2_low  <= 24'(branch2) * 24'($signed({1'b0, m2[5:0]}));
      product2_high <= 25'(branch2) * 25'($signed({1'b0, m2[12:6]}));
      product3_low  <= 25'(branch3) * 25'($signed({1'b0, m3[5:0]}));
      product3_high <= 25'(branch3) * 25'($signed({1'b0, m3[11:6]}));
      m1_b          <= f2_b;
    end
  end

  // products, second stage
  logic signed [33:0] partial1;
  logic signed [33:0] partial2;
  logic signed [15:0] m2_b;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial1 <= '0;
      partial2 <= '0;
      m2_b     <= '0;
    end else begin
      partial1 <= 34'(product1_low) + (34'(product1_high) <<< 6) + 34'(product2_low);
      partial2 <= (34'(product2_high) <<< 6) + 34'(product3_low) + (34'(product3_high) <<< 6);
      m2_b     <= m1_b;
    end
  end

  // sum with rounding
  logic signed [34:0] total;
  logic signed [20:0] rounded;

  assign total = 35'(partial1) + 35'(partial2) + (35'(m2_b) <<< 14) + 35'sd8192;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rounded <= '0;
    end else begin
      rounded <= 21'(total >>> 14);
    end
  end

  // stage tags
  logic [4:0] tag_valid;
  logic [1:0] tag_symbol [5];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= '0;
      for (int stage = 0; stage < 5; stage++) begin
        tag_symbol[stage] <= '0;
      end
    end else begin
      tag_valid     <= {tag_valid[3:0], issue_valid};
      tag_symbol[0] <= issue_symbol;
      for (int stage = 1; stage < 5; stage++) begin
        tag_symbol[stage] <= tag_symbol[stage-1];
      end
    end
  end

  // saturation into the output element
  logic signed [15:0] saturated;
  logic               output_enable;

  always_comb begin
    if (rounded > 21'sd32767) begin
      saturated = 16'sh7fff;
    end else if (rounded < -21'sd32768) begin
      saturated = 16'sh8000;
    end else begin
      saturated = 16'(rounded);
    end
  end

  assign output_enable = tag_valid[4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      interp_sample <= '0;
      interp_valid  <= 1'b0;
      interp_line   <= '0;
    end else begin
      for (int symbol = 0; symbol < 3; symbol++) begin
        if (output_enable && (tag_symbol[4] == 2'(symbol))) begin
          interp_sample[16*symbol +: 16] <= saturated;
        end
      end
      interp_valid <= output_enable && (tag_symbol[4] == 2'd2);
      if (output_enable && (tag_symbol[4] == 2'd2)) begin
        interp_line <= visit_line;
      end
    end
  end

endmodule
