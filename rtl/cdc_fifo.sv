// Asynchronous FIFO, eight entries

module cdc_fifo #(
  parameter int WIDTH = 8
) (
  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_ready,
  input  logic             read_clk,
  input  logic             read_rst_n,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data,
  input  logic             read_ready,
  output logic             read_flush
);

  logic [WIDTH-1:0] storage [8];
  logic             write_alive;
  logic [3:0]       write_binary;
  logic [3:0]       write_gray;
  logic             read_alive_sync;
  logic [3:0]       read_gray_sync;
  logic [3:0]       read_gray_seen;
  logic             write_link;
  logic             write_full;
  logic             write_take;
  logic [3:0]       write_binary_next;
  logic             read_alive;
  logic [3:0]       read_binary;
  logic [3:0]       read_gray;
  logic             write_alive_sync;
  logic             write_alive_last;
  logic [3:0]       write_gray_sync;
  logic [3:0]       write_gray_seen;
  logic             read_link;
  logic             read_take;
  logic [3:0]       read_binary_next;

  // write side alive flag
  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_alive <= 1'b0;
    end else begin
      write_alive <= 1'b1;
    end
  end

  // read side state into the write clock
  sync_cell #(.WIDTH(5)) u_read_sync (
    .clk   (write_clk),
    .rst_n (write_rst_n),
    .d     ({read_alive, read_gray}),
    .q     ({read_alive_sync, read_gray_sync})
  );

  // The pointer lags the alive bit by one register, so the mixed value that a
  // reset of the read side can leave in the synchronizer is never used.
  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      read_gray_seen <= '0;
    end else begin
      read_gray_seen <= read_gray_sync;
    end
  end

  // full when the pointers differ by eight
  assign write_link = write_alive && read_alive_sync;
  assign write_full = (write_gray == {~read_gray_seen[3:2], read_gray_seen[1:0]});
  assign write_ready = write_link && !write_full;
  assign write_take = write_valid && write_ready;
  assign write_binary_next = write_binary + 4'd1;

  // write pointer, cleared while unlinked
  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (!write_link) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (write_take) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  // Storage has no reset: a reset of either side must not change a word that
  // the other side may be reading.
  always_ff @(posedge write_clk) begin
    if (write_take) begin
      storage[write_binary[2:0]] <= write_data;
    end
  end

  // read side alive flag
  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_alive <= 1'b0;
    end else begin
      read_alive <= 1'b1;
    end
  end

  // write side state into the read clock
  sync_cell #(.WIDTH(5)) u_write_sync (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     ({write_alive, write_gray}),
    .q     ({write_alive_sync, write_gray_sync})
  );

  // pointer one register behind the alive bit
  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      write_gray_seen <= '0;
      write_alive_last <= 1'b0;
    end else begin
      write_gray_seen <= write_gray_sync;
      write_alive_last <= write_alive_sync;
    end
  end

  // empty when the pointers are equal
  assign read_link = read_alive && write_alive_sync;
  assign read_valid = read_link && (write_gray_seen != read_gray);
  assign read_take = read_valid && read_ready;
  assign read_binary_next = read_binary + 4'd1;
  assign read_data = storage[read_binary[2:0]];

  // read pointer, cleared while unlinked
  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (!read_link) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (read_take) begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  // flush pulse when the write side goes down
  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_flush <= 1'b0;
    end else begin
      read_flush <= write_alive_last && !write_alive_sync;
    end
  end

endmodule
