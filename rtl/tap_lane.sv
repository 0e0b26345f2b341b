// Coefficient lane

module tap_lane #(
  parameter int SLICE = 13,
  parameter int LEAD  = 1
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [31:0]        read_data,
  output logic [31:0]        write_data,
  input  logic               clear_active,
  input  logic               host_write,
  input  logic [31:0]        host_wdata,
  input  logic               slice_load,
  input  logic               slice_shift,
  input  logic [2*SLICE-1:0] slice,
  input  logic [47:0]        error_in,
  input  logic [3:0]         step,
  output logic [21:0]        terms
);

  localparam int DEPTH = SLICE + LEAD;

  logic [2*DEPTH-1:0] history;
  logic [47:0]        error;
  logic [17:0]        error_sum;
  logic [17:0]        error_sum_next;
  logic [32:0]        step_delta;
  logic [32:0]        delta_wide;
  logic [3:0]         shift_amount;
  logic [34:0]        update_sum;
  logic [31:0]        saturated;

  // ternary product, exact in 17 bits
  function automatic logic [16:0] ternary(input logic [15:0] value, input logic [1:0] symbol);
    logic [16:0] wide;
    wide = {value[15], value};
    case (symbol)
      2'b01:   ternary = wide;
      2'b11:   ternary = 17'd0 - wide;
      default: ternary = 17'd0;
    endcase
  endfunction

  // lane symbol history
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history <= '0;
    end else if (slice_load) begin
      history <= {slice, {(2*LEAD){1'b0}}};
    end else if (slice_shift) begin
      history <= {2'b00, history[2*DEPTH-1:2]};
    end
  end

  // error fan-out, second stage
  always_ff @(posedge clk) begin
    error <= error_in;
  end

  // three-term error sum of the previous block
  always_comb begin
    error_sum_next = 18'd0;
    for (int s = 0; s < 3; s++) begin
      error_sum_next = error_sum_next + 18'(signed'(ternary(error[16*s +: 16], history[2*(LEAD+5-s) +: 2])));
    end
  end

  always_ff @(posedge clk) begin
    error_sum <= error_sum_next;
  end

  // Step-size shift. The shift by 16 - step is at least 1, so the register
  // keeps bits 33:1 of the shifted sum and leaves out the constant zero.
  assign shift_amount = 4'd15 - step;
  assign delta_wide   = {{15{error_sum[17]}}, error_sum};

  always_ff @(posedge clk) begin
    step_delta <= delta_wide << shift_amount;
  end

  // Saturating coefficient update. The bank wrapper's capture register holds
  // the coefficient, so the lane keeps no copy of its own.
  assign update_sum = {{3{read_data[31]}}, read_data} + {step_delta[32], step_delta, 1'b0};

  always_comb begin
    if (update_sum[34:31] == 4'b0000 || update_sum[34:31] == 4'b1111) begin
      saturated = update_sum[31:0];
    end else if (update_sum[34]) begin
      saturated = 32'h8000_0000;
    end else begin
      saturated = 32'h7fff_ffff;
    end
  end

  // write data toward port 0
  always_ff @(posedge clk) begin
    if (clear_active) begin
      write_data <= 32'd0;
    end else if (host_write) begin
      write_data <= host_wdata;
    end else begin
      write_data <= saturated;
    end
  end

  // Filter terms leave as the upper coefficient half and the three block
  // symbols, and the accumulators form the ternary products, so that 22
  // rather than 51 bits a lane cross the die.
  always_ff @(posedge clk) begin
    terms <= {history[5:0], read_data[31:16]};
  end

endmodule
