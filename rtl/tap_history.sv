// Transmit and decision history

module tap_history (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         visit_start,
  input  logic [4:0]   visit_line,
  input  logic [4:0]   line,
  input  logic [6:0]   visit_cycle,
  input  logic         tx_valid,
  input  logic [4:0]   tx_line,
  input  logic [5:0]   tx_symbols,
  input  logic         dec_valid,
  input  logic [4:0]   dec_line,
  input  logic [5:0]   dec_symbols,
  input  logic         clear_active,
  input  logic [7:0]   clear_addr,
  input  logic         host_read,
  input  logic         host_write,
  input  logic [7:0]   host_addr,
  input  logic [31:0]  host_wdata,
  output logic         read_enable,
  output logic [7:0]   read_addr,
  input  logic [31:0]  read_data,
  output logic         write_enable,
  output logic [7:0]   write_addr,
  output logic [31:0]  write_data,
  output logic [255:0] history,
  output logic         writeback_pending
);

  logic [6:0] capture_index;
  logic       history_valid;
  logic       visit_open;
  logic       tx_pending;
  logic [5:0] tx_pending_symbols;
  logic       tx_hit;
  logic       tx_apply;
  logic [5:0] tx_use;
  logic       dec_hit;
  logic [7:0] dirty;
  logic [7:0] dirty_set;
  logic [7:0] dirty_clear;
  logic [2:0] write_word;
  logic       sequencer_write;
  logic       visit_read;

  // history words from the symbol memory
  assign capture_index = visit_cycle - 7'd4;

  always_ff @(posedge clk) begin
    if (visit_cycle >= 7'd4 && visit_cycle <= 7'd11) begin
      for (int word = 0; word < 8; word++) begin
        if (capture_index[2:0] == 3'(word)) begin
          history[32*word +: 32] <= read_data;
        end
      end
    end else begin
      if (tx_apply) begin
        history[151:0] <= {history[145:0], tx_use[1:0], tx_use[3:2], tx_use[5:4]};
      end
      if (dec_hit) begin
        history[253:152] <= {history[247:152], dec_symbols[1:0], dec_symbols[3:2], dec_symbols[5:4]};
      end
      history[255:254] <= 2'b00;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      visit_open <= 1'b0;
    end else if (visit_start) begin
      visit_open <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history_valid <= 1'b0;
    end else if (visit_start) begin
      history_valid <= 1'b0;
    end else if (visit_cycle == 7'd11) begin
      history_valid <= 1'b1;
    end
  end

  // transmit symbols may come before the history is complete
  assign tx_hit   = tx_valid && !visit_start && tx_line == line && visit_open;
  assign tx_apply = history_valid && (tx_hit || tx_pending);
  assign tx_use   = tx_hit ? tx_symbols : tx_pending_symbols;
  assign dec_hit  = dec_valid && !visit_start && dec_line == line && history_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_pending         <= 1'b0;
      tx_pending_symbols <= 6'd0;
    end else if (visit_start || tx_apply) begin
      tx_pending         <= 1'b0;
    end else if (tx_hit) begin
      tx_pending         <= 1'b1;
      tx_pending_symbols <= tx_symbols;
    end
  end

  // write-back sequencer, lowest word first
  assign dirty_set = {{3{dec_hit}}, dec_hit || tx_apply, {4{tx_apply}}};

  always_comb begin
    write_word = 3'd0;
    for (int w = 7; w >= 0; w--) begin
      if (dirty[w]) begin
        write_word = 3'(w);
      end
    end
  end

  assign sequencer_write = dirty != 8'd0 && !clear_active;
  assign dirty_clear     = sequencer_write ? 8'd1 << write_word : 8'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dirty <= 8'd0;
    end else if (visit_start) begin
      dirty <= 8'd0;
    end else begin
      dirty <= (dirty & ~dirty_clear) | dirty_set;
    end
  end

  assign writeback_pending = dirty != 8'd0;

  // symbol memory read port
  assign visit_read = visit_cycle >= 7'd1 && visit_cycle <= 7'd7;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
      read_addr   <= 8'd0;
    end else begin
      read_enable <= visit_start || visit_read || host_read;
      if (visit_start) begin
        read_addr <= {visit_line, 3'd0};
      end else if (visit_read) begin
        read_addr <= {line, visit_cycle[2:0]};
      end else begin
        read_addr <= host_addr;
      end
    end
  end

  // symbol memory write port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
      write_addr   <= 8'd0;
      write_data   <= 32'd0;
    end else begin
      write_enable <= clear_active || sequencer_write || host_write;
      if (clear_active) begin
        write_addr <= clear_addr;
        write_data <= 32'd0;
      end else if (sequencer_write) begin
        write_addr <= {line, write_word};
        write_data <= history[32*write_word +: 32];
      end else begin
        write_addr <= host_addr;
        write_data <= host_wdata;
      end
    end
  end

endmodule
