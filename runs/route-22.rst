route-22: clock leaves balanced on sign-off's parasitics
========================================================

The flow of route-21 with two repair rounds of clock leaf balance at the
front of the rounds on the routed layout (7b7c908). The RTL, the bench, the
synthesized netlist, the placement, the trees and the routed layout before
the rounds are route-21's. ``make signoff`` built the layout from a clean
checkout of 7b7c908 and judged it in one run.

Why clk_dsp's skew was 0.86 ns
------------------------------

The tree builder balances its leaves on the router's own timing. On
route-21's extracted layout at ss in func, 3,607 of clk_dsp's leaf nets
reach their registers within a few ps of one another, but 226 leaves (1,744
registers) start more than 0.6 ns ahead of the latest register (9.57 ns).
Most of them are gated banks of the receive buffer, whose registers launch
with 4 ns or more of setup slack. The router's timing reads these long
branches faster than sign-off's parasitics do, so the builder saw them as
balanced.

The fix
-------

Two rounds ahead of the hold and setup rounds (``flow/eco.tcl``, mode
``balance``; specification, Clock trees) read the func constraints and
sign-off's parasitics of the routed layout. For each leaf net of clk_dsp and
clk_cnv whose first register or SRAM clock pin comes more than 0.55 ns
(``clock_skew_goal`` in ``flow/config.tcl``) ahead of the clock's latest
one, the round puts a clock buffer in front of the leaf's registers: the
driver's own cell where that is a clock buffer, and ``clkbuf_16`` behind a
clock gate. That delays them by about one stage. The clock controllers' own
registers and the clock gates are left out, as in the clock check. The
second round lifts the leaves that the first left short, on a fresh
extraction. Neither round repairs hold or setup: the shift, capture and two
functional rounds that follow do.

Round 1 lifted 386 clk_dsp leaves (latest register 9.555 ns), round 2 seven
more (9.553 ns); clk_cnv needed none in either (3.456 ns). The same rounds
on route-21's routed database, run by hand before the commit, gave a final
layout that is byte for byte this one (final DEF sha256 2e3b1081...).

Results
-------

Clock figures are those of ``make check-clocks`` at ss on the final layout
with the flow's extraction.

.. list-table::
   :header-rows: 1

   * - figure
     - route-18
     - route-21
     - route-22
   * - clk_dsp arrivals, func
     -
     - 8.711 to 9.566 ns, mean 9.216
     - 9.004 to 9.566 ns, mean 9.236
   * - clk_dsp insertion, func / capture
     - 9.86 / 10.13 ns
     - 9.57 / 9.96 ns
     - 9.566 / 9.961 ns
   * - clk_dsp skew, func and capture
     - 0.77 ns
     - 0.86 ns
     - 0.562 ns
   * - clk_cnv insertion, func / capture
     - 4.41 / 4.66 ns
     - 3.47 / 3.85 ns
     - 3.455 / 3.843 ns
   * - clk_cnv skew
     -
     - 0.18 ns
     - 0.182 ns

clk_dsp's earliest register is now
``u_rx_buffer.g_line[10].g_buffer[0].contents[53]`` and its latest
``u_rx_buffer.g_line[28].g_buffer[0].contents[87]``. Its skew meets the
specification's 0.6 ns with 38 ps to spare; its insertion is unchanged,
since the rounds only delay early leaves, and stays about twice the
specification's 4.5 ns.

.. image:: route-22.png
   :width: 480

Sign-off
--------

``make signoff`` ran from a clean checkout of 7b7c908 with 14 jobs, from
01:36 to 07:09 (5 h 32 min in all). The flow took 44 minutes, of which the
six repair rounds on the routed layout and the final extraction took 32. Its
final DEF is byte for byte that of the trial on route-21's routed database.
While the command ran, the hand-off views were built and checked from a copy
of this build, and the record check was run on the trial's build, both at
the lowest scheduling weight. The command's summary line::

   SIGNOFF PASS utr: 30 passed; not applicable: frozen, rebuilt, levels, faults

and its longest checks::

   PASS  bench        18 of 18 items passed, 542 s
   PASS  drc          3 of 3 items passed, 4864 s
   PASS  slack        63 of 63 items passed, 5238 s
   PASS  clocks       27 of 27 items passed, 7668 s
   PASS  routing      6 of 6 items passed, 10369 s
   PASS  mutants      4 of 4 items passed, 14500 s
           note: all: 96.7% by the design's own bench alone, which is what binds at a release
           note: control: 90.0% by the design's own bench alone, which is what binds at a release
   PASS  gatesim      24 of 24 items passed, 16480 s

The command ran from 02:20 to 06:55 (4 h 35 min). The gate-level check ran
the bench's 48 runs on the synthesized netlist and 48 on the final netlist,
every one with ``BENCH PASS``; the four far_ends runs of the final netlist,
which it started last (about 05:30), set its end. Coverage (98.0% of lines
and 97.6% of branches by the design's own bench), the mutants (29 of 30 and
18 of 20, survivors 24, 91 and 106), equivalence, the rtl check (7 of 7),
LVS (387,017 instances), antennas and the record check (16 of 16, with no
figure to renew) passed as well.

.. list-table::
   :header-rows: 1

   * - figure
     - route-21
     - route-22
   * - setup at ss, func / capture
     - +0.057 / +0.027 ns
     - +0.044 / +0.006 ns
   * - recovery at ss, func
     - +0.101 ns
     - +0.119 ns
   * - hold, worst (ff)
     - +0.134 ns
     - +0.113 ns
   * - worst slew
     - 0.359 ns, an SRAM address pin
     - 0.359 ns, an SRAM address pin
   * - shift port register spread, ss
     - 0.933 ns (at most 1.2)
     - 0.963 ns
   * - clock pin slew at tt, worst
     - 136 ps (at most 150)
     - 141 ps
   * - IR drop, power at tt
     - 0.04%, 199.2 mW
     - 0.04%, 199.7 mW
   * - utilization, floorplan / placed
     - 65.8% / 68.8%
     - 65.8% / 68.8%
   * - scan enable, worst at ss, change / fall
     - +6.06 / +6.97 ns
     - +6.05 / +6.96 ns

The project's own checks, which ``make signoff`` runs after the command
(``make -k checks``, 14 minutes), fail only on the targets that
``signoff/pending`` lists: the clock check on clk_dsp's insertion (9.566 ns
in func, 9.961 ns in capture, at ss), and the floorplan check on the
utilization (65.8% at the floorplan, 68.8% placed). The clock check passes
clk_dsp's skew (0.562 ns in func and in capture) and clk_cnv's insertion and
skew (3.455 / 3.843 ns, 0.182 ns). The scan chain, scan shift, controller,
unknown-state (23,392 samples, none unknown), scan enable (+6.05 ns after a
change, +6.96 ns after a fall, at ss), receive chain (1,560 visits and 1,104
window words) and buffer checks pass. ``make signoff`` therefore exits with
an error on the listed items alone.

``make handoff`` wrote the views from a copy of this build, and ``make
check-handoff`` passed its layout, route, netlist, SPEF and timing checks
(the top within +0.009 / -0.028 ns of the flat timing at every port, in
every mode and corner). ``make check-handoff-cases`` rejected every one of
the nine faulty copies of the views.

The capture-mode setup margin at ss fell from +0.027 to +0.006 ns on the
same path, the network input ``net_btx_valid`` to
``u_line_coder.u_net_if.b_in_data[4]``. Sign-off counts each input budget
from the register nearest the clock's mean arrival, and the lifted leaves
moved clk_dsp's mean 20 ps later in func and 19 ps in capture (9.216 to
9.236 ns, 9.612 to 9.631 ns), while the registers that capture this input
kept their arrival. The margin is met, and it is the thinnest in the
layout.

Not run or not judged
---------------------

``signoff run --release`` was not run, since the pending targets bar a
release. The rounds measure a leaf by its earliest sink alone, so a leaf
whose sinks spread widely would be lifted whole; on route-21's extracted
layout no clk_dsp leaf spread by more than 29 ps in func at ss.
