// Register file

module regs #(
  parameter int LINES = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // access from the host port
  input  logic             access_req,
  input  logic             access_write,
  input  logic [11:0]      access_addr,
  input  logic [31:0]      access_wdata,
  output logic             access_done,
  output logic [31:0]      access_rdata,

  // control and status
  input  logic             clear_done,
  output logic [LINES-1:0] line_enable,
  output logic [3:0]       echo_step,
  output logic [3:0]       dfe_step,
  output logic             adapt_enable,
  input  logic [LINES-1:0] sync_status,

  // line events
  input  logic             count_event_valid,
  input  logic [4:0]       count_event_line,
  input  logic [1:0]       count_event_kind,

  // coefficient window
  output logic             coef_req,
  output logic             coef_write,
  output logic [3:0]       coef_bank,
  output logic [8:0]       coef_addr,
  output logic [31:0]      coef_wdata,
  input  logic             coef_ack,
  input  logic [31:0]      coef_rdata
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_DECODE,
    STATE_EXECUTE,
    STATE_COEF,
    STATE_DONE
  } state_t;

  typedef enum logic [3:0] {
    TARGET_NONE,
    TARGET_ID,
    TARGET_CONTROL,
    TARGET_STATUS,
    TARGET_COEF_ADDR,
    TARGET_COEF_DATA,
    TARGET_LINE_ENABLE,
    TARGET_LINE_SYNC,
    TARGET_COUNT
  } target_t;

  localparam logic [31:0] ID_VALUE = {16'h5554, 8'h01, 3'b000, 5'(LINES)};
  localparam logic [3:0] LAST_MEMORY = 4'd11;
  localparam int LINE_BITS = $clog2(LINES);

  state_t      state;
  target_t     target;
  logic [8:0]  control;
  logic [8:0]  coef_word;
  logic [3:0]  coef_memory;
  logic [31:0] count_word;
  logic [31:0] line_enable_word;
  logic [31:0] sync_status_word;
  logic [31:0] read_value;
  logic        count_hit;
  target_t     decoded_target;
  logic        clear_valid;
  logic [4:0]  clear_line;
  logic [1:0]  clear_kind;
  logic        event_valid;
  logic [4:0]  event_line;
  logic [1:0]  event_kind;

  // address decode
  assign count_hit = (access_addr[11:7] == 5'b00010) && (32'(access_addr[6:2]) < LINES);

  always_comb begin
    decoded_target = TARGET_NONE;
    case (access_addr)
      12'h000: decoded_target = TARGET_ID;
      12'h001: decoded_target = TARGET_CONTROL;
      12'h002: decoded_target = TARGET_STATUS;
      12'h004: decoded_target = TARGET_COEF_ADDR;
      12'h005: decoded_target = TARGET_COEF_DATA;
      12'h010: decoded_target = TARGET_LINE_ENABLE;
      12'h011: decoded_target = TARGET_LINE_SYNC;
      default: decoded_target = count_hit ? TARGET_COUNT : TARGET_NONE;
    endcase
  end

  // access sequence
  // Every access ends with access_done, which stays high until access_req
  // drops. Writes to read-only or unlisted addresses change nothing.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      target <= TARGET_NONE;
      access_done <= 1'b0;
      coef_req <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (access_req) begin
            state <= STATE_DECODE;
          end
        end
        STATE_DECODE: begin
          target <= decoded_target;
          state <= STATE_EXECUTE;
        end
        STATE_EXECUTE: begin
          if (target == TARGET_COEF_DATA && coef_memory <= LAST_MEMORY) begin
            coef_req <= 1'b1;
            state <= STATE_COEF;
          end else begin
            access_done <= 1'b1;
            state <= STATE_DONE;
          end
        end
        STATE_COEF: begin
          if (coef_ack) begin
            coef_req <= 1'b0;
            access_done <= 1'b1;
            state <= STATE_DONE;
          end
        end
        STATE_DONE: begin
          if (!access_req) begin
            access_done <= 1'b0;
            state <= STATE_IDLE;
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // control registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control <= 9'h1ad;
      coef_word <= '0;
      coef_memory <= '0;
      line_enable <= '0;
    end else if (state == STATE_EXECUTE && access_write) begin
      case (target)
        TARGET_CONTROL: control <= access_wdata[8:0];
        TARGET_COEF_ADDR: begin
          coef_word <= access_wdata[8:0];
          coef_memory <= access_wdata[19:16];
        end
        TARGET_LINE_ENABLE: line_enable <= access_wdata[LINES-1:0];
        default: begin
        end
      endcase
    end
  end

  assign echo_step = control[3:0];
  assign dfe_step = control[7:4];
  assign adapt_enable = control[8];

  // coefficient access fields, stable while coef_req is high
  assign coef_write = access_write;
  assign coef_bank = coef_memory;
  assign coef_addr = coef_word;
  assign coef_wdata = access_wdata;

  // read value
  always_comb begin
    line_enable_word = '0;
    line_enable_word[LINES-1:0] = line_enable;
    sync_status_word = '0;
    sync_status_word[LINES-1:0] = sync_status;
  end

  always_comb begin
    read_value = '0;
    case (target)
      TARGET_ID: read_value = ID_VALUE;
      TARGET_CONTROL: read_value[8:0] = control;
      TARGET_STATUS: read_value[0] = clear_done;
      TARGET_COEF_ADDR: begin
        read_value[8:0] = coef_word;
        read_value[19:16] = coef_memory;
      end
      TARGET_LINE_ENABLE: read_value = line_enable_word;
      TARGET_LINE_SYNC: read_value = sync_status_word;
      TARGET_COUNT: read_value[7:0] = count_word[8*access_addr[1:0] +: 8];
      default: read_value = '0;
    endcase
  end

  // read data, 0 for writes, held until the next access
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_rdata <= '0;
    end else if (state == STATE_EXECUTE && target != TARGET_COEF_DATA) begin
      access_rdata <= access_write ? 32'd0 : read_value;
    end else if (state == STATE_EXECUTE) begin
      access_rdata <= '0;
    end else if (state == STATE_COEF && coef_ack && !access_write) begin
      access_rdata <= coef_rdata;
    end
  end

  // counter clear by host write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_valid <= 1'b0;
      clear_line <= '0;
      clear_kind <= '0;
    end else begin
      clear_valid <= state == STATE_EXECUTE && access_write && target == TARGET_COUNT;
      clear_line <= access_addr[6:2];
      clear_kind <= access_addr[1:0];
    end
  end

  // line events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_valid <= 1'b0;
      event_line <= '0;
      event_kind <= '0;
    end else begin
      event_valid <= count_event_valid;
      event_line <= count_event_line;
      event_kind <= count_event_kind;
    end
  end

  // per-line event counters
  logic [31:0] line_counts [LINES];

  for (genvar line = 0; line < LINES; line++) begin : g_line
    logic line_event;
    logic line_clear;
    logic line_update;
    logic line_clk;

    assign line_event = event_valid && event_line == 5'(line);
    assign line_clear = clear_valid && clear_line == 5'(line);
    assign line_update = line_event || line_clear;

    // line clock, running only when the line's counters change
    clock_gate u_line_gate (
      .clk         (clk),
      .enable      (line_update),
      .test_enable (scan_en),
      .gated_clk   (line_clk)
    );

    for (genvar kind = 0; kind < 4; kind++) begin : g_kind
      logic [7:0] count;
      logic       increment;
      logic       clear;

      assign increment = line_event && event_kind == 2'(kind);
      assign clear = line_clear && clear_kind == 2'(kind);

      // An event in the cycle of the clearing write is counted, so the
      // counter then reads 1.
      always_ff @(posedge line_clk or negedge rst_n) begin
        if (!rst_n) begin
          count <= 8'd0;
        end else if (clear) begin
          count <= {7'd0, increment};
        end else if (increment && count != 8'hFF) begin
          count <= count + 8'd1;
        end
      end

      assign line_counts[line][8*kind +: 8] = count;
    end
  end

  // counter word of the addressed line
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_word <= '0;
    end else if (state == STATE_DECODE) begin
      count_word <= line_counts[access_addr[2 +: LINE_BITS]];
    end
  end

endmodule
