// Tap engine controller

module tap_controller (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            clear_active,
  input  logic [8:0]      clear_addr,
  input  logic            clear_done,
  input  logic            visit_start,
  input  logic [4:0]      visit_line,
  input  logic [3:0]      echo_step,
  input  logic [3:0]      dfe_step,
  input  logic            adapt_enable,
  input  logic            coef_req,
  input  logic            coef_write,
  input  logic [3:0]      coef_bank,
  input  logic [8:0]      coef_addr,
  input  logic [31:0]     coef_wdata,
  output logic            coef_ack,
  output logic [31:0]     coef_rdata,
  input  logic            writeback_pending,
  input  logic [31:0]     symbol_read_data,
  input  logic [351:0]    bank_coefficients,
  output logic [6:0]      visit_cycle,
  output logic [4:0]      line,
  output logic [3:0]      visit_echo_step,
  output logic [3:0]      visit_dfe_step,
  output logic [10:0]     bank_read_enable,
  output logic [8:0]      bank_read_addr,
  output logic [10:0]     bank_write_enable,
  output logic [8:0]      bank_write_addr,
  output logic [10:0]     lane_host_write,
  output logic [31:0]     lane_host_wdata,
  output logic            slice_load,
  output logic            echo_shift,
  output logic            dfe_shift,
  output logic            error_phase,
  output logic            echo_accumulate,
  output logic            echo_first,
  output logic            echo_phase,
  output logic            dfe_accumulate,
  output logic            dfe_first,
  output logic            tap1_load,
  output logic            tap2_load,
  output logic            result_load,
  output logic            echo_valid,
  output logic [4:0]      echo_line,
  output logic            host_symbol_read,
  output logic            host_symbol_write
);

  localparam logic [6:0] IDLE = 7'd127;

  logic [6:0]  cycle_next;
  logic [4:0]  line_next;
  logic        visit_adapt;
  logic        pass_read_next;
  logic        pass_write_next;
  logic [6:0]  read_index;
  logic [6:0]  write_index;
  logic [3:0]  host_count;
  logic [3:0]  host_bank;
  logic        host_is_write;
  logic        bank_free;
  logic        symbol_free;
  logic        target_free;
  logic        host_issue;
  logic [10:0] host_read_stage;
  logic [10:0] host_write_stage;
  logic [8:0]  host_addr_stage;
  logic [10:0] bank_select;
  logic [31:0] bank_word;

  // visit cycle counter
  assign cycle_next = visit_start ? 7'd1 : (visit_cycle == IDLE) ? IDLE : visit_cycle + 7'd1;
  assign line_next  = visit_start ? visit_line : line;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      visit_cycle <= IDLE;
    end else begin
      visit_cycle <= cycle_next;
    end
  end

  // visit settings
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line            <= 5'd0;
      visit_adapt     <= 1'b0;
      visit_echo_step <= 4'd0;
      visit_dfe_step  <= 4'd0;
    end else if (visit_start) begin
      line            <= visit_line;
      visit_adapt     <= adapt_enable;
      visit_echo_step <= echo_step;
      visit_dfe_step  <= dfe_step;
    end
  end

  // pass schedule
  assign pass_read_next  = cycle_next >= 7'd12 && cycle_next <= 7'd27;
  assign pass_write_next = cycle_next >= 7'd16 && cycle_next <= 7'd31 && visit_adapt;
  assign read_index      = cycle_next - 7'd12;
  assign write_index     = cycle_next - 7'd16;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slice_load      <= 1'b0;
      echo_shift      <= 1'b0;
      dfe_shift       <= 1'b0;
      echo_accumulate <= 1'b0;
      echo_first      <= 1'b0;
      dfe_accumulate  <= 1'b0;
      dfe_first       <= 1'b0;
      tap1_load       <= 1'b0;
      tap2_load       <= 1'b0;
      result_load     <= 1'b0;
      echo_valid      <= 1'b0;
    end else begin
      slice_load      <= cycle_next == 7'd12;
      echo_shift      <= cycle_next >= 7'd14 && cycle_next <= 7'd28 && !cycle_next[0];
      dfe_shift       <= cycle_next >= 7'd13 && cycle_next <= 7'd29;
      echo_accumulate <= cycle_next >= 7'd19 && cycle_next <= 7'd34;
      echo_first      <= cycle_next == 7'd19 || cycle_next == 7'd20;
      dfe_accumulate  <= cycle_next >= 7'd18 && cycle_next <= 7'd33;
      dfe_first       <= cycle_next == 7'd18;
      tap1_load       <= cycle_next == 7'd16;
      tap2_load       <= cycle_next == 7'd17;
      result_load     <= cycle_next == 7'd36;
      echo_valid      <= cycle_next == 7'd37;
    end
  end

  // phases of the error fan-out and of the echo accumulators
  assign error_phase = !visit_cycle[0];
  assign echo_phase  = !visit_cycle[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      echo_line <= 5'd0;
    end else if (result_load) begin
      echo_line <= line;
    end
  end

  // host window arbitration
  assign bank_free   = !(visit_cycle >= 7'd9 && visit_cycle <= 7'd29);
  assign symbol_free = visit_cycle >= 7'd76 && !visit_start && !writeback_pending;

  always_comb begin
    if (coef_bank <= 4'd10) begin
      target_free = bank_free;
    end else if (coef_bank == 4'd11) begin
      target_free = symbol_free;
    end else begin
      target_free = 1'b1;
    end
  end

  assign host_issue        = host_count == 4'd0 && coef_req && clear_done && target_free;
  assign host_symbol_read  = host_issue && !coef_write && coef_bank == 4'd11;
  assign host_symbol_write = host_issue && coef_write && coef_bank == 4'd11;

  always_comb begin
    for (int b = 0; b < 11; b++) begin
      bank_select[b] = coef_bank == 4'(b);
    end
  end

  // host access progress, acknowledge in the seventh cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_count <= 4'd0;
    end else if (host_issue) begin
      host_count <= 4'd1;
    end else if (host_count == 4'd8) begin
      host_count <= 4'd0;
    end else if (host_count != 4'd0) begin
      host_count <= host_count + 4'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_bank     <= 4'd0;
      host_is_write <= 1'b0;
    end else if (host_issue) begin
      host_bank     <= coef_bank;
      host_is_write <= coef_write;
    end
  end

  // host access toward the banks, first stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_read_stage  <= 11'd0;
      host_write_stage <= 11'd0;
      host_addr_stage  <= 9'd0;
      lane_host_wdata  <= 32'd0;
    end else begin
      host_read_stage  <= {11{host_issue && !coef_write}} & bank_select;
      host_write_stage <= {11{host_issue && coef_write}} & bank_select;
      if (host_issue) begin
        host_addr_stage <= coef_addr;
        lane_host_wdata <= coef_wdata;
      end
    end
  end

  assign lane_host_write = host_write_stage;

  // bank port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_read_enable  <= 11'd0;
      bank_read_addr    <= 9'd0;
      bank_write_enable <= 11'd0;
      bank_write_addr   <= 9'd0;
    end else begin
      bank_read_enable  <= {11{pass_read_next}} | host_read_stage;
      bank_write_enable <= {11{clear_active || pass_write_next}} | host_write_stage;
      if (pass_read_next) begin
        bank_read_addr <= {line_next, read_index[3:0]};
      end else begin
        bank_read_addr <= host_addr_stage;
      end
      if (clear_active) begin
        bank_write_addr <= clear_addr;
      end else if (pass_write_next) begin
        bank_write_addr <= {line_next, write_index[3:0]};
      end else begin
        bank_write_addr <= host_addr_stage;
      end
    end
  end

  // host read data and acknowledge
  always_comb begin
    bank_word = 32'd0;
    for (int b = 0; b < 11; b++) begin
      if (host_bank == 4'(b)) begin
        bank_word = bank_coefficients[32*b +: 32];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_rdata <= 32'd0;
    end else if (!host_is_write && host_count == 4'd4 && host_bank == 4'd11) begin
      coef_rdata <= symbol_read_data;
    end else if (!host_is_write && host_count == 4'd6 && host_bank <= 4'd10) begin
      coef_rdata <= bank_word;
    end else if (!host_is_write && host_count == 4'd6 && host_bank >= 4'd12) begin
      coef_rdata <= 32'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_ack <= 1'b0;
    end else begin
      coef_ack <= host_count == 4'd6;
    end
  end

endmodule
