// Network octet sink and checker for one receive stream

`timescale 1ns / 1ps

module net_rx_monitor
  import utr_tb_pkg::*;
#(
  parameter int LINES = 32,
  parameter int STREAM = STREAM_BRX
) (
  input  logic       clk,
  input  logic       valid,
  input  logic [4:0] line,
  input  logic [7:0] data,
  output logic       ready,
  input  int         produced [32]
);

  localparam bit PAIRS = (STREAM == STREAM_BRX);
  // octets that identify a place in the far end's stream, searched among its newest octets
  localparam int MATCH = PAIRS ? 4 : 2;
  localparam int WINDOW = PAIRS ? 64 : 12;

  // controls, set by the test
  int stall_percent;
  bit stall;
  bit gap_ok [32];
  bit any_ok [32];
  bit active [32];

  // results
  int errors;
  int octets [32];
  int checked [32];
  int gaps [32];
  int lost [32];
  int realigns [32];
  bit aligned [32];
  int expect_index [32];
  longint window_octets [32];
  int window_faults [32];

  logic [7:0] recent [32][4];
  int recent_count [32];
  bit first_held [32];
  logic [7:0] first_octet [32];
  bit fault_pending [32];
  int fault_index [32];
  int since_fault [32];

  bit trace;
  int trace_line;

  initial begin
    trace = $test$plusargs("trace");
    if (!$value$plusargs("trace_line=%d", trace_line)) trace_line = 0;
    errors = 0;
    stall_percent = 10;
    stall = 0;
    for (int i = 0; i < 32; i++) begin
      gap_ok[i] = 0;
      any_ok[i] = 0;
      active[i] = 0;
      octets[i] = 0;
      checked[i] = 0;
      gaps[i] = 0;
      lost[i] = 0;
      realigns[i] = 0;
      expect_index[i] = 0;
      window_octets[i] = 0;
      window_faults[i] = 0;
      restart(i);
    end
    ready = 0;
  end

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) $display("BENCH FAIL: receive stream %0d: %s at %0t", STREAM, message, $time);
  endfunction

  // forget the alignment of a line; octets resume at a later far-end octet
  function automatic void restart(int index);
    aligned[index] = 0;
    recent_count[index] = 0;
    fault_pending[index] = 0;
    first_held[index] = 0;
  endfunction

  // octets before strict checking starts are not held against a line that is still aligning
  function automatic void forgive(int index);
    if (!aligned[index]) fault_pending[index] = 0;
  endfunction

  // search the far end's octets for the last few received ones
  function automatic void align(int index);
    bit match;
    int first;
    first = produced[index] - WINDOW > expect_index[index] ? produced[index] - WINDOW : expect_index[index];
    for (int e = first; e + MATCH <= produced[index]; e++) begin
      if (PAIRS && (e % 2) != 0) continue;
      match = 1;
      for (int k = 0; k < MATCH; k++) begin
        if (octet_value(index, STREAM, e + k) != recent[index][k]) match = 0;
      end
      if (match) begin
        // after a gap only whole dropped octets may lie between the last good one and the match
        if (fault_pending[index]) begin
          lost[index] += e - fault_index[index];
          if (since_fault[index] > MATCH && !any_ok[index]) begin
            fail($sformatf("line %0d delivered %0d octets that the far end never sent, between octet %0d and octet %0d",
                           index, since_fault[index] - MATCH, fault_index[index], e));
          end
          fault_pending[index] = 0;
        end
        aligned[index] = 1;
        expect_index[index] = e + MATCH;
        realigns[index]++;
        return;
      end
    end
  endfunction

  function automatic void take(int index, logic [7:0] value);
    if (trace && index == trace_line) begin
      $display("%0t receive stream %0d line %0d octet %02x, aligned %0d, due %0d (%02x), far end at %0d", $time, STREAM,
               index, value, aligned[index], expect_index[index], octet_value(index, STREAM, expect_index[index]), produced[index]);
    end
    octets[index]++;
    window_octets[index]++;
    if (index >= LINES) begin
      fail($sformatf("octet with line tag %0d", index));
      return;
    end
    if (!active[index]) begin
      fail($sformatf("octet for inactive line %0d", index));
      return;
    end

    // A B stream is checked a pair at a time: octet values recur, so a B1 that resumes the
    // stream after a gap can equal the B1 that was due.
    if (aligned[index] && PAIRS && !first_held[index]) begin
      first_held[index] = 1;
      first_octet[index] = value;
      return;
    end

    if (aligned[index]) begin
      if (PAIRS) begin
        first_held[index] = 0;
        if (first_octet[index] == octet_value(index, STREAM, expect_index[index])
            && value == octet_value(index, STREAM, expect_index[index] + 1)) begin
          expect_index[index] += 2;
          checked[index] += 2;
          return;
        end
      end else if (value == octet_value(index, STREAM, expect_index[index])) begin
        expect_index[index]++;
        checked[index]++;
        return;
      end
      gaps[index]++;
      window_faults[index]++;
      if (trace) $display("%0t receive stream %0d line %0d octet %02x where far-end octet %0d (%02x) was due", $time,
                          STREAM, index, value, expect_index[index], octet_value(index, STREAM, expect_index[index]));
      if (!gap_ok[index] && !any_ok[index]) begin
        fail($sformatf("line %0d octet %02x, expected far-end octet %0d (%02x)", index, PAIRS ? first_octet[index] : value,
                       expect_index[index], octet_value(index, STREAM, expect_index[index])));
      end
      aligned[index] = 0;
      recent_count[index] = 0;
      fault_pending[index] = 1;
      fault_index[index] = expect_index[index];
      since_fault[index] = 0;
      if (PAIRS) collect(index, first_octet[index]);
    end
    collect(index, value);
  endfunction

  // collect octets until they match the far end's sequence
  function automatic void collect(int index, logic [7:0] value);
    if (fault_pending[index]) since_fault[index]++;
    if (recent_count[index] == MATCH) begin
      for (int k = 0; k < MATCH - 1; k++) recent[index][k] = recent[index][k + 1];
      recent_count[index] = MATCH - 1;
    end
    recent[index][recent_count[index]] = value;
    recent_count[index]++;
    if (recent_count[index] == MATCH) align(index);
  endfunction

  always @(posedge clk) begin
    if (valid && ready) take(int'(line), data);
    ready <= !stall && $urandom_range(99) >= stall_percent;
  end

endmodule
