// Host register port

module host_if (
  // clk_host side
  input  logic        host_clk,
  input  logic        host_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // clk_dsp side
  input  logic        dsp_clk,
  input  logic        dsp_rst_n,
  output logic        access_req,
  output logic        access_write,
  output logic [11:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata
);

  typedef enum logic [1:0] {
    HOST_IDLE,
    HOST_WAIT,
    HOST_ACK
  } host_state_t;

  typedef enum logic [1:0] {
    DSP_IDLE,
    DSP_BUSY,
    DSP_DONE
  } dsp_state_t;

  host_state_t host_state;
  dsp_state_t  dsp_state;
  logic        req_in;
  logic        transfer_req;
  logic        transfer_write;
  logic [11:0] transfer_addr;
  logic [31:0] transfer_wdata;
  logic        done_seen;
  logic        req_seen;
  logic        withdrawn;
  logic        done_level;
  logic [31:0] rdata_hold;

  // request port register
  always_ff @(posedge host_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      req_in <= 1'b0;
    end else begin
      req_in <= reg_req;
    end
  end

  // done level into clk_host
  sync_cell #(.WIDTH(1)) u_done_sync (
    .clk   (host_clk),
    .rst_n (host_rst_n),
    .d     (done_level),
    .q     (done_seen)
  );

  // host handshake
  // A new request waits until the done level of the previous one has
  // returned to 0, so an acknowledge never answers an older request.
  always_ff @(posedge host_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      host_state <= HOST_IDLE;
      transfer_req <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      case (host_state)
        HOST_IDLE: begin
          if (req_in && !done_seen) begin
            transfer_req <= 1'b1;
            host_state <= HOST_WAIT;
          end
        end
        HOST_WAIT: begin
          if (done_seen) begin
            transfer_req <= 1'b0;
            reg_ack <= 1'b1;
            host_state <= HOST_ACK;
          end
        end
        HOST_ACK: begin
          if (!req_in) begin
            reg_ack <= 1'b0;
            host_state <= HOST_IDLE;
          end
        end
        default: begin
          host_state <= HOST_IDLE;
        end
      endcase
    end
  end

  // Request fields keep no reset, so a clk_host reset cannot change them
  // while clk_dsp takes an access whose request it has already seen.
  always_ff @(posedge host_clk) begin
    if (host_state == HOST_IDLE && req_in && !done_seen) begin
      transfer_write <= reg_write;
      transfer_addr <= reg_addr;
      transfer_wdata <= reg_wdata;
    end
  end

  // read data, stable while done_level is high
  always_ff @(posedge host_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      reg_rdata <= '0;
    end else if (host_state == HOST_WAIT && done_seen) begin
      reg_rdata <= rdata_hold;
    end
  end

  // request level into clk_dsp
  sync_cell #(.WIDTH(1)) u_request_sync (
    .clk   (dsp_clk),
    .rst_n (dsp_rst_n),
    .d     (transfer_req),
    .q     (req_seen)
  );

  // register file handshake
  // A request that drops while its access runs (a clk_host reset) is marked
  // withdrawn. The access completes but raises no done level.
  always_ff @(posedge dsp_clk or negedge dsp_rst_n) begin
    if (!dsp_rst_n) begin
      dsp_state <= DSP_IDLE;
      access_req <= 1'b0;
      withdrawn <= 1'b0;
      done_level <= 1'b0;
    end else begin
      case (dsp_state)
        DSP_IDLE: begin
          if (req_seen && !access_done) begin
            access_req <= 1'b1;
            withdrawn <= 1'b0;
            dsp_state <= DSP_BUSY;
          end
        end
        DSP_BUSY: begin
          if (!req_seen) begin
            withdrawn <= 1'b1;
          end
          if (access_done) begin
            access_req <= 1'b0;
            if (req_seen && !withdrawn) begin
              done_level <= 1'b1;
              dsp_state <= DSP_DONE;
            end else begin
              dsp_state <= DSP_IDLE;
            end
          end
        end
        DSP_DONE: begin
          if (!req_seen) begin
            done_level <= 1'b0;
            dsp_state <= DSP_IDLE;
          end
        end
        default: begin
          dsp_state <= DSP_IDLE;
        end
      endcase
    end
  end

  // access fields, taken once the request is synchronized
  always_ff @(posedge dsp_clk or negedge dsp_rst_n) begin
    if (!dsp_rst_n) begin
      access_write <= 1'b0;
      access_addr <= '0;
      access_wdata <= '0;
    end else if (dsp_state == DSP_IDLE && req_seen && !access_done) begin
      access_write <= transfer_write;
      access_addr <= transfer_addr;
      access_wdata <= transfer_wdata;
    end
  end

  // Read data keeps no reset, so a clk_dsp reset cannot change it while
  // clk_host takes it after a done level that the reset cut short.
  always_ff @(posedge dsp_clk) begin
    if (dsp_state == DSP_BUSY && access_done) begin
      rdata_hold <= access_rdata;
    end
  end

endmodule
