// Network octet source for one transmit stream

`timescale 1ns / 1ps

module net_tx_driver
  import utr_tb_pkg::*;
#(
  parameter int LINES = 32,
  parameter int STREAM = STREAM_BTX
) (
  input  logic       clk,
  output logic       valid,
  output logic [4:0] line,
  output logic [7:0] data,
  input  logic       ready,
  input  int         limit [32],
  output int         accepted [32]
);

  // B octets of a line are numbered in pairs: even numbers are B1, odd numbers B2
  localparam bit PAIRS = (STREAM == STREAM_BTX);

  // controls, set by the test
  bit serve [32];
  bit hold_after_first [32];
  int gap_percent;
  bit send_bad_tags;
  bit core_reset_request;
  bit inject_request;
  logic [4:0] inject_line;
  logic [7:0] inject_data;

  // status
  int bad_tags_sent;
  int injected;
  int transfers;

  int current;
  int pending_kind;

  localparam int NORMAL = 0;
  localparam int BAD_TAG = 1;
  localparam int INJECTED = 2;

  initial begin
    for (int i = 0; i < 32; i++) begin
      serve[i] = 0;
      hold_after_first[i] = 0;
      accepted[i] = 0;
    end
    gap_percent = 20;
    send_bad_tags = 0;
    core_reset_request = 0;
    inject_request = 0;
    inject_line = 0;
    inject_data = 0;
    bad_tags_sent = 0;
    injected = 0;
    transfers = 0;
    current = 0;
    pending_kind = NORMAL;
    valid = 0;
    line = 0;
    data = 0;
  end

  // a line may take its next octet: a B2 whenever its B1 went out, a B1 or D octet within the limit
  function automatic bit eligible(int index);
    if (index >= LINES) return 0;
    if (PAIRS && accepted[index] % 2 == 1) return !hold_after_first[index];
    return serve[index] && accepted[index] + (PAIRS ? 2 : 1) <= limit[index];
  endfunction

  // next eligible line after the last one, round robin, so lines interleave octet by octet
  function automatic int pick(int from);
    for (int step = 1; step <= 32; step++) begin
      int candidate;
      candidate = (from + step) % 32;
      if (eligible(candidate)) return candidate;
    end
    return -1;
  endfunction

  // valid and data hold until the core takes the octet
  always @(posedge clk) begin
    int chosen;

    if (core_reset_request) begin
      // a reset of the core's clk_dsp logic loses a lone B1, so its B2 is never sent
      core_reset_request = 0;
      if (PAIRS) begin
        for (int i = 0; i < 32; i++) begin
          if (accepted[i] % 2 == 1) accepted[i]++;
        end
      end
      valid <= 1'b0;
    end else if (valid && ready) begin
      transfers++;
      case (pending_kind)
        BAD_TAG: bad_tags_sent++;
        INJECTED: injected++;
        default: accepted[current]++;
      endcase
      valid <= 1'b0;
    end else if (!valid) begin
      if (inject_request) begin
        inject_request = 0;
        pending_kind = INJECTED;
        valid <= 1'b1;
        line <= inject_line;
        data <= inject_data;
      end else if (send_bad_tags && LINES < 32 && $urandom_range(99) < 5) begin
        pending_kind = BAD_TAG;
        valid <= 1'b1;
        line <= 5'($urandom_range(31, LINES));
        data <= 8'hA5;
      end else if ($urandom_range(99) >= gap_percent) begin
        chosen = pick(current);
        if (chosen >= 0) begin
          current = chosen;
          pending_kind = NORMAL;
          valid <= 1'b1;
          line <= 5'(chosen);
          data <= octet_value(chosen, STREAM, accepted[chosen]);
        end
      end
    end
  end

endmodule
