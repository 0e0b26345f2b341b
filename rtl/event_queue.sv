// Counter event queue

module event_queue #(
  parameter int SOURCES = 5,
  parameter int DEPTH   = 8
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [SOURCES-1:0]      event_valid,
  input  logic [SOURCES-1:0][4:0] event_line,
  input  logic [SOURCES-1:0][1:0] event_kind,
  output logic                    count_event_valid,
  output logic [4:0]              count_event_line,
  output logic [1:0]              count_event_kind
);

  localparam int POINTER = $clog2(DEPTH);

  logic [DEPTH-1:0][6:0] entries;
  logic [POINTER-1:0]    read_pointer;
  logic [POINTER-1:0]    write_pointer;
  logic [POINTER:0]      count;
  logic [POINTER:0]      free;
  logic [POINTER:0]      accepted;
  logic [DEPTH-1:0]      slot_write;
  logic [DEPTH-1:0][6:0] slot_data;
  logic [POINTER-1:0]    slot;
  logic                  pop;

  // Register the events first. Their sources decode line state over the
  // whole line coder, which left no time for the append in the same cycle.
  logic [SOURCES-1:0]      valid_stage;
  logic [SOURCES-1:0][4:0] line_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_stage <= '0;
      line_stage  <= '0;
    end else begin
      valid_stage <= event_valid;
      line_stage  <= event_line;
    end
  end

  assign pop  = (count != '0);
  assign free = (POINTER + 1)'(DEPTH) - count;

  // append in source order while entries were free
  always_comb begin
    slot_write = '0;
    slot_data  = entries;
    accepted   = '0;
    slot       = write_pointer;
    for (int source = 0; source < SOURCES; source++) begin
      if (valid_stage[source] && (accepted < free)) begin
        slot_write[slot] = 1'b1;
        slot_data[slot]  = {line_stage[source], event_kind[source]};
        accepted         = accepted + 1'b1;
        slot             = slot + 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entries       <= '0;
      read_pointer  <= '0;
      write_pointer <= '0;
      count         <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (slot_write[i]) begin
          entries[i] <= slot_data[i];
        end
      end
      write_pointer <= write_pointer + accepted[POINTER-1:0];
      count         <= count + accepted - (POINTER + 1)'(pop);
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  // port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_event_valid <= 1'b0;
      count_event_line  <= '0;
      count_event_kind  <= '0;
    end else begin
      count_event_valid <= pop;
      if (pop) begin
        count_event_line <= entries[read_pointer][6:2];
        count_event_kind <= entries[read_pointer][1:0];
      end
    end
  end

endmodule
