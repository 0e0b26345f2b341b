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
  logic [LINES-1:0] echo_written;
  logic [LINES-1:0] dfe_written;
  logic [95:0] echo_read;
  logic [47:0] dfe_read;
  logic        echo_read_written;
  logic        dfe_read_written;
  logic [47:0] echo_phase_errors;

  // per-line registers behind their own clock gates
  for (genvar l = 0; l < LINES; l++) begin : g_line
    logic        echo_clk;
    logic        dfe_clk;
    logic        echo_flag;
    logic        dfe_flag;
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

    // written flags, the only part with reset
    always_ff @(posedge echo_clk or negedge rst_n) begin
      if (!rst_n) begin
        echo_flag <= 1'b0;
      end else begin
        echo_flag <= 1'b1;
      end
    end

    always_ff @(posedge dfe_clk or negedge rst_n) begin
      if (!rst_n) begin
        dfe_flag <= 1'b0;
      end else begin
        dfe_flag <= 1'b1;
      end
    end

    // Error words have no reset. A line's words read as zero until its
    // flag is set, so the first visit after a reset leaves the
    // coefficients unchanged.
    always_ff @(posedge echo_clk) begin
      echo_word <= echo_errors;
    end

    always_ff @(posedge dfe_clk) begin
      dfe_word <= dfe_errors;
    end

    assign echo_written[l] = echo_flag;
    assign dfe_written[l]  = dfe_flag;
    assign echo_store[l]   = echo_word;
    assign dfe_store[l]    = dfe_word;
  end

  // errors of the visited line
  always_comb begin
    echo_read         = 96'd0;
    dfe_read          = 48'd0;
    echo_read_written = 1'b0;
    dfe_read_written  = 1'b0;
    for (int l = 0; l < LINES; l++) begin
      if (read_line == 5'(l)) begin
        echo_read         = echo_store[l];
        dfe_read          = dfe_store[l];
        echo_read_written = echo_written[l];
        dfe_read_written  = dfe_written[l];
      end
    end
  end

  // echo errors of one T/2 phase
  always_comb begin
    for (int s = 0; s < 3; s++) begin
      echo_phase_errors[16*s +: 16] = phase ? echo_read[32*s+16 +: 16] : echo_read[32*s +: 16];
    end
  end

  // error fan-out, first stage, zero for words not written since reset
  always_ff @(posedge clk) begin
    echo_stage <= echo_phase_errors & {48{echo_read_written}};
    dfe_stage  <= dfe_read & {48{dfe_read_written}};
  end

endmodule
