// Block errors per line

module tap_error_store #(
  parameter int LINES = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        echo_write,
  input  logic [4:0]  echo_line,
  input  logic [95:0] echo_errors,
  input  logic        dfe_write,
  input  logic [4:0]  dfe_line,
  input  logic [47:0] dfe_errors,
  input  logic [4:0]  read_line,
  input  logic        phase,
  output logic [47:0] echo_stage,
  output logic [47:0] dfe_stage
);

  logic [95:0] echo_store [LINES];
  logic [47:0] dfe_store [LINES];
  logic [95:0] echo_read;
  logic [47:0] dfe_read;

  // per-line registers behind their own clock gates
  for (genvar l = 0; l < LINES; l++) begin : g_line
    logic        echo_clk;
    logic        dfe_clk;
    logic [95:0] echo_word;
    logic [47:0] dfe_word;

    clock_gate u_echo_gate (
      .clk         (clk),
      .enable      (echo_write && echo_line == 5'(l)),
      .test_enable (scan_en),
      .gated_clk   (echo_clk)
    );

    clock_gate u_dfe_gate (
      .clk         (clk),
      .enable      (dfe_write && dfe_line == 5'(l)),
      .test_enable (scan_en),
      .gated_clk   (dfe_clk)
    );

    always_ff @(posedge echo_clk or negedge rst_n) begin
      if (!rst_n) begin
        echo_word <= 96'd0;
      end else begin
        echo_word <= echo_errors;
      end
    end

    always_ff @(posedge dfe_clk or negedge rst_n) begin
      if (!rst_n) begin
        dfe_word <= 48'd0;
      end else begin
        dfe_word <= dfe_errors;
      end
    end

    assign echo_store[l] = echo_word;
    assign dfe_store[l]  = dfe_word;
  end

  // errors of the visited line
  always_comb begin
    echo_read = 96'd0;
    dfe_read  = 48'd0;
    for (int l = 0; l < LINES; l++) begin
      if (read_line == 5'(l)) begin
        echo_read = echo_store[l];
        dfe_read  = dfe_store[l];
      end
    end
  end

  // error fan-out, first stage, echo errors of one T/2 phase per cycle
  always_ff @(posedge clk) begin
    for (int s = 0; s < 3; s++) begin
      echo_stage[16*s +: 16] <= phase ? echo_read[32*s+16 +: 16] : echo_read[32*s +: 16];
    end
    dfe_stage <= dfe_read;
  end

endmodule
