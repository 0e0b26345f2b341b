// Receive octet stream

module rx_stream #(
  parameter int WIDTH = 16
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [31:0]                 full,
  input  logic [31:0][WIDTH-1:0]      contents,
  output logic                        load,
  output logic [4:0]                  pick_line,
  output logic                        out_valid,
  output logic [4:0]                  out_line,
  output logic [7:0]                  out_data,
  input  logic                        out_ready
);

  localparam logic [1:0] IDLE   = 2'd0;
  localparam logic [1:0] PICK   = 2'd1;
  localparam logic [1:0] FIRST  = 2'd2;
  localparam logic [1:0] SECOND = 2'd3;

  logic [1:0] state;
  logic [4:0] last_pick;
  logic [7:0] second_octet;

  // lowest full line after the last one picked, else the lowest full line
  logic       found_upper;
  logic [4:0] select_upper;
  logic [4:0] select_any;
  logic [4:0] select;

  always_comb begin
    found_upper  = 1'b0;
    select_upper = '0;
    select_any   = '0;
    for (int i = 31; i >= 0; i--) begin
      if (full[i]) begin
        select_any = 5'(i);
        if (5'(i) > last_pick) begin
          found_upper  = 1'b1;
          select_upper = 5'(i);
        end
      end
    end
    select = found_upper ? select_upper : select_any;
  end

  assign load = (state == PICK) && full[pick_line];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= IDLE;
      last_pick    <= 5'd31;
      pick_line    <= '0;
      second_octet <= '0;
      out_valid    <= 1'b0;
      out_line     <= '0;
      out_data     <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (|full) begin
            state     <= PICK;
            pick_line <= select;
            last_pick <= select;
          end
        end
        PICK: begin
          if (load) begin
            state        <= FIRST;
            out_valid    <= 1'b1;
            out_line     <= pick_line;
            out_data     <= contents[pick_line][WIDTH-1 -: 8];
            second_octet <= contents[pick_line][7:0];
          end else begin
            state <= IDLE;
          end
        end
        FIRST: begin
          if (out_ready) begin
            if (WIDTH > 8) begin
              state    <= SECOND;
              out_data <= second_octet;
            end else begin
              state     <= IDLE;
              out_valid <= 1'b0;
            end
          end
        end
        default: begin
          if (out_ready) begin
            state     <= IDLE;
            out_valid <= 1'b0;
          end
        end
      endcase
    end
  end

endmodule
