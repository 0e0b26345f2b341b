// Interpolator timing loop

module interp_loop (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               dec_valid,
  input  logic [4:0]         dec_line,
  input  logic [5:0]         dec_symbols,
  input  logic               dec_found,
  input  logic               dec_locked,
  input  logic [47:0]        slicer_input,
  input  logic [21:0]        state_phase,
  input  logic signed [17:0] state_integral,
  input  logic [6:0]         state_count,
  input  logic [17:0]        state_quality,
  input  logic [1:0]         state_symbol,
  input  logic [15:0]        state_sample,
  output logic               write_enable,
  output logic [4:0]         write_line,
  output logic [21:0]        phase_next,
  output logic signed [17:0] integral_next,
  output logic [6:0]         count_next,
  output logic [17:0]        quality_next,
  output logic [1:0]         symbol_next,
  output logic [15:0]        sample_next,
  output logic [11:0]        weight3_next
);

  // Only one update is in flight, so the stages after the capture run
  // without enables and settle on the captured visit; write_enable picks
  // the result when the last stage has settled. The line's loop state is
  // read through write_line and stays unchanged until the write.

  // captured visit
  logic [4:0]         line;
  logic               found;
  logic               locked;
  logic [1:0]         symbol [4];
  logic signed [15:0] sample [4];
  logic [21:0]        phase;
  logic signed [17:0] integral;
  logic [6:0]         count;
  logic [17:0]        quality;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line <= '0;
      found <= 1'b0;
      locked <= 1'b0;
      for (int index = 1; index < 4; index++) begin
        symbol[index] <= '0;
        sample[index] <= '0;
      end
    end else if (dec_valid) begin
      line <= dec_line;
      found <= dec_found;
      locked <= dec_locked;
      for (int index = 1; index < 4; index++) begin
        symbol[index] <= dec_symbols[2*index-2 +: 2];
        sample[index] <= slicer_input[16*index-16 +: 16];
      end
    end
  end

  assign phase     = state_phase;
  assign integral  = state_integral;
  assign count     = state_count;
  assign quality   = state_quality;
  assign symbol[0] = state_symbol;
  assign sample[0] = state_sample;

  // Mueller-Muller terms
  logic signed [17:0] term [3];

  function automatic logic signed [16:0] ternary_product(input logic [1:0] symbol_code, input logic signed [15:0] value);
    logic signed [16:0] result;
    case (symbol_code)
      2'b01:   result = 17'(value);
      2'b11:   result = -17'(value);
      default: result = '0;
    endcase
    return result;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < 3; index++) begin
        term[index] <= '0;
      end
    end else begin
      for (int index = 0; index < 3; index++) begin
        term[index] <= 18'(ternary_product(symbol[index], sample[index+1])) - 18'(ternary_product(symbol[index+1], sample[index]));
      end
    end
  end

  // timing error
  logic signed [18:0] timing_error;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timing_error <= '0;
    end else begin
      timing_error <= 19'(term[0]) + 19'(term[1]) + 19'(term[2]);
    end
  end

  // slicer error against the decided level, limited to 2047
  logic signed [17:0] level_error [3];
  logic [10:0]        symbol_error [3];
  logic [12:0]        block_error;
  logic [17:0]        quality_sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < 3; index++) begin
        level_error[index] <= '0;
      end
    end else begin
      for (int index = 0; index < 3; index++) begin
        case (symbol[index+1])
          2'b01:   level_error[index] <= 18'(sample[index+1]) - 18'sd4096;
          2'b11:   level_error[index] <= 18'(sample[index+1]) + 18'sd4096;
          default: level_error[index] <= 18'(sample[index+1]);
        endcase
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < 3; index++) begin
        symbol_error[index] <= '0;
      end
    end else begin
      for (int index = 0; index < 3; index++) begin
        if ((level_error[index] > 18'sd2047) || (level_error[index] < -18'sd2047)) begin
          symbol_error[index] <= 11'd2047;
        end else if (level_error[index] < 18'sd0) begin
          symbol_error[index] <= 11'(-level_error[index]);
        end else begin
          symbol_error[index] <= 11'(level_error[index]);
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_error <= '0;
    end else begin
      block_error <= 13'(symbol_error[0]) + 13'(symbol_error[1]) + 13'(symbol_error[2]);
    end
  end

  // error sum over acquisition updates 96 to 126
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quality_sum <= '0;
    end else if ((count[6:5] == 2'b11) && (count != 7'd127)) begin
      quality_sum <= quality + 18'(block_error);
    end else begin
      quality_sum <= '0;
    end
  end

  assign quality_next = quality_sum;

  // loop filter gains by mode
  // The integrator runs only while tracking, so that an acquisition, which
  // may step the phase, leaves no frequency estimate behind.
  logic               acquiring;
  logic signed [19:0] integral_sum;
  logic signed [17:0] integral_limited;
  logic signed [21:0] proportional;

  assign acquiring    = (count != 7'd127);
  assign integral_sum = 20'(integral) + 20'(timing_error >>> 6);

  always_comb begin
    if (integral_sum > 20'sd131071) begin
      integral_limited = 18'sd131071;
    end else if (integral_sum < -20'sd131072) begin
      integral_limited = -18'sd131072;
    end else begin
      integral_limited = 18'(integral_sum);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      integral_next <= '0;
      proportional  <= '0;
    end else begin
      integral_next <= acquiring ? 18'sd0 : integral_limited;
      proportional  <= acquiring ? (22'(timing_error) <<< 3) : (22'(timing_error) <<< 1);
    end
  end

  // phase sum
  logic signed [24:0] raw_phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      raw_phase <= '0;
    end else begin
      raw_phase <= $signed({3'b000, phase}) + 25'(proportional) + 25'(integral_next);
    end
  end

  // A poor error sum at the end of acquisition means a false lock half a
  // symbol from the eye centre, so the phase moves by half a symbol and the
  // line acquires again. A line whose sync word has been found is not
  // falsely locked: it goes on to tracking, or acquires for another error
  // sum while its frame is confirmed.
  logic poor;
  logic false_lock;
  logic extend;
  logic in_window;

  assign poor       = (count == 7'd126) && (quality_sum >= 18'd47616);
  assign false_lock = poor && !found;
  assign extend     = poor && found && !locked;
  assign in_window  = (raw_phase >= 25'sd524288) && (raw_phase < 25'sd3670016);

  // Acquisition holds a found line within the range and keeps any other in
  // 0.5 to 3.5 T/2 steps, moving it by whole symbols into 1 to 3 only when
  // it leaves them, so noise at an eye near 1 or 3 never moves it back and
  // forth. Tracking clamps at the ends and acquires again.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_next <= 22'h20_0000;
      count_next <= '0;
    end else if (false_lock) begin
      phase_next <= {raw_phase[20] ? 2'b10 : 2'b01, raw_phase[19:0]};
      count_next <= '0;
    end else if (acquiring) begin
      if (found && (raw_phase < 25'sd0)) begin
        phase_next <= '0;
      end else if (found && (raw_phase > 25'sd4194303)) begin
        phase_next <= 22'h3f_ffff;
      end else if (found || in_window) begin
        phase_next <= raw_phase[21:0];
      end else begin
        phase_next <= {raw_phase[20] ? 2'b01 : 2'b10, raw_phase[19:0]};
      end
      count_next <= extend ? 7'd95 : count + 7'd1;
    end else if (raw_phase < 25'sd0) begin
      phase_next <= '0;
      count_next <= '0;
    end else if (raw_phase > 25'sd4194303) begin
      phase_next <= 22'h3f_ffff;
      count_next <= '0;
    end else begin
      phase_next <= raw_phase[21:0];
      count_next <= count;
    end
  end

  // mu of the new phase
  logic [9:0] mu;

  assign mu = phase_next[19:10];

  // mu squared
  logic [14:0] square_low;
  logic [14:0] square_high;
  logic [19:0] square;
  logic [9:0]  mu_delayed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_low  <= '0;
      square_high <= '0;
      mu_delayed  <= '0;
    end else begin
      square_low  <= 15'(mu) * 15'(mu[4:0]);
      square_high <= 15'(mu) * 15'(mu[9:5]);
      mu_delayed  <= mu;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square <= '0;
    end else begin
      square <= 20'(square_low) + (20'(square_high) << 5);
    end
  end

  // mu cubed and m3 = floor(floor(mu^3 / 2^17) / 3)
  logic [24:0] cube_low;
  logic [24:0] cube_high;
  logic [12:0] cube_scaled;
  logic [20:0] third3_low;
  logic [20:0] third3_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cube_low  <= '0;
      cube_high <= '0;
    end else begin
      cube_low  <= 25'(square) * 25'(mu_delayed[4:0]);
      cube_high <= 25'(square) * 25'(mu_delayed[9:5]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cube_scaled <= '0;
    end else begin
      cube_scaled <= 13'((30'(cube_low) + (30'(cube_high) << 5)) >> 17);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      third3_low  <= '0;
      third3_high <= '0;
    end else begin
      third3_low  <= 21'(cube_scaled) * 21'd171;
      third3_high <= 21'(cube_scaled) * 21'd170;
    end
  end

  assign weight3_next = 12'((29'(third3_low) + (29'(third3_high) << 8)) >> 17);

  // decided symbol and sample carried to the next visit
  assign symbol_next = symbol[3];
  assign sample_next = sample[3];
  assign write_line  = line;

  // write when the last stage has settled
  logic [10:0] update_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_stage <= '0;
    end else begin
      update_stage <= {update_stage[9:0], dec_valid};
    end
  end

  assign write_enable = update_stage[10];

endmodule
