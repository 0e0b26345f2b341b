route-21: clock trees priced on met3 and met4, controllers at the clock pins
============================================================================

The flow of route-18 with three changes: the tree step prices clock trunks
on met3 and met4 again, while placement and the router keep met2 among the
clock layers (1c75432); both clock controllers are fenced at the clock pins
(1c75432); and the scan stitching finds a synchronizer's first stage under
its escaped bus name (447f0d7). The RTL, the bench and the synthesized
netlist are route-18's. The flow ran from a clean checkout of 447f0d7 at its
eight threads, and the sign-off command judged that build in parts. ``make
signoff`` then rebuilt the layout from a clean checkout of 6783593, whose
changes since 447f0d7 are documents only, and judged it in one run.

Why clk_cnv grew on route-18
----------------------------

route-17 and route-18 differ only in met2 among the clock layers of the
placement, tree and routing steps (a445437). Both were rebuilt on this
machine from their commits' flows and came out as recorded (route-17:
clk_cnv 3.54 ns, clk_dsp 13.91 ns in func at ss; route-18: 4.41 and 9.86
ns), so the trials below start from the same placements.

On route-17's placement the tree builder made clk_cnv 7 levels deep with
met3 to met4 as the clock layers, and 9 to 10 levels deep with met2 to met4
(``tools/log_excerpts.rst``). It prices trunk wire on the clock layers, and
met2 has 5.7 times the resistance of met3 and met4. Routed, route-18's
clk_cnv trunks lie 71% on met3 and met4 and 23% on met2, so the price was
too high and the extra levels were padding. Route-18's placement also had
both controllers 450 um up the west edge (320 um on route-17), so the PLL
clock crossed 0.10 pF of port net, with 0.45 ns of input slew at ss, and
reached the root of the clk_cnv tree 1.45 ns after the pin in func and 1.71
ns in capture. The latest clk_cnv register of route-18 had 12 stages, with
these delays in func at ss on the extracted layout::

   clk_cnv (in)                  0.333  ^ port net 0.101 pF, slew 0.442
   clkbuf_0_clk_cnv/X            0.482
   u_occ_cnv capture mux         0.321
   u_occ_cnv scan mux            0.292
   five tree levels              1.946
   per-line clock gate           0.340
   two levels behind the gate    0.679
   register clock pin            4.415 ns

The fix
-------

The tree step prices clock trunks on met3 and met4 again (``flow/cts.tcl``),
while placement, routing and the repair rounds keep met2 to met4 for clock
nets, which route-17's detour west of echo bank 3 showed to be needed. Both
controllers are fenced in an 80 x 27 um box at the clock pins
(``flow/floorplan.tcl``, floorplan guide, Clock controllers). The port net
of clk_cnv is now 0.018 pF with 0.10 ns of slew, and the root of its tree
comes 1.01 ns after the pin. The latest register has 10 stages::

   clk_cnv (in)                  0.075  ^ port net 0.018 pF, slew 0.102
   clkbuf_0_clk_cnv/X            0.220
   u_occ_cnv capture mux         0.294
   u_occ_cnv scan mux            0.422
   three tree levels             1.323
   per-line clock gate           0.419
   two levels behind the gate    0.709
   register clock pin            3.464 ns

The tree step built clk_cnv 8 to 9 levels deep (2.94 to 3.04 ns on its
estimate) and clk_dsp 19 to 24 levels deep (7.43 to 7.79 ns).

The first layout of the fix (commit 1c75432) put the clk_cnv scan chain's
last flop on ``u_cdc_tx_fifo.u_fifo.u_write_sync.meta\[3\]``, a
synchronizer's first stage, and ``make check-floorplan`` failed on it. The
chain stitching looked for that stage under the name ``meta[3]``, but the
database escapes the brackets of a bus bit, so the stage was never found.
With the match mended (447f0d7) the chain ends on
``u_cdc_tx_fifo.u_fifo.write_gray_seen\[2\]``. That change moved one flop
of the chain before the placement's repair, and the layout came out
differently from 1c75432's, as the table shows.

Results
-------

Clock figures are those of ``make check-clocks`` at ss on the final layout
with the flow's extraction. The two trials without a final layout (third and
fourth rows) were read the same way on the first extraction of their routed
layouts, which on route-18 and on 1c75432's layout reads within 10 ps of the
final figures.

.. list-table::
   :header-rows: 1

   * - build
     - clk_cnv insertion, func / capture
     - clk_dsp insertion, func / capture
     - clk_dsp skew
   * - route-17, rebuilt
     - 3.54 / 3.93 ns
     - 13.91 / 14.31 ns
     - 3.68 ns
   * - route-18, rebuilt
     - 4.41 / 4.66 ns
     - 9.86 / 10.13 ns
     - 0.77 ns
   * - route-17's placement and tree, met2 for clock nets at routing
     - 3.52 / 3.89 ns
     - 10.99 / 11.37 ns
     - 1.11 ns
   * - controllers fenced, met2 still in the tree step's layers
     - 4.14 / 4.52 ns
     - 9.58 / 9.98 ns
     - 1.03 ns
   * - fix, 1c75432 (chain ending on a first stage)
     - 3.70 / 4.08 ns
     - 9.97 / 10.37 ns
     - 0.73 ns
   * - route-21, 447f0d7
     - 3.47 / 3.85 ns
     - 9.57 / 9.96 ns
     - 0.86 ns

A trial with met3 to met4 at placement as well as in the tree step, and the
fence, was stopped after the tree step, which had built clk_cnv 12 to 14
levels deep (3.79 to 3.90 ns on its estimate). A try at evening out
route-21's routed trees within 0.6 ns of skew by the router's own tree
repair undid its only round, which cost setup.

clk_cnv now meets the specification's 4.5 ns in both modes with 0.65 ns to
spare. clk_dsp's insertion is 0.29 ns (func) and 0.17 ns (capture) below
route-18's, and its skew is 0.09 ns above it: the earliest registers are
gated banks of the receive buffer (lines 1 and 8, 8.71 ns) and the latest a
slicer line's interval registers (9.57 ns), with 0.76 ns between the 0.1%
and 99.9% arrivals. The trees come out of the tree builder with 7 to 14
levels for the same clock from placements that differ in little, so one
layout's skew says little about the next.

.. image:: route-21.png
   :width: 480

Sign-off
--------

``make signoff`` ran from a clean checkout of 6783593 with 14 jobs, from
18:30 to 23:32 (5 h 2 min in all). For part of that time, trial layouts of
the next change ran beside it at a lower priority. The flow took 19 minutes,
and its final DEF and netlist are byte for byte those of the 447f0d7 build
that was judged in parts before, so the figures below hold for both. The
command's summary line::

   SIGNOFF PASS utr: 30 passed; not applicable: frozen, rebuilt, levels, faults

and its longest checks::

   PASS  bench        18 of 18 items passed, 403 s
   PASS  drc          3 of 3 items passed, 2716 s
   PASS  slack        63 of 63 items passed, 4417 s
   PASS  clocks       27 of 27 items passed, 5686 s
   PASS  routing      6 of 6 items passed, 7285 s
   PASS  mutants      4 of 4 items passed, 13340 s
           note: all: 96.7% by the design's own bench alone, which is what binds at a release
           note: control: 90.0% by the design's own bench alone, which is what binds at a release
   PASS  gatesim      24 of 24 items passed, 15936 s

The gate-level check ran the bench's 48 runs on the synthesized netlist and
48 on the final netlist, every one with ``BENCH PASS``. The final netlist
simulates about 6.6 times slower than the synthesized one: its resets runs
took 2.3 hours each, its drift and octets runs 1.6 hours, and the four
far_ends runs (1.3 hours each), which the command started last, set the end
of the check. The record check passed against the figures that were renewed
from the earlier build.

Before that run, the 447f0d7 build was judged in parts: every check but the
gate-level one with 8 jobs in 54 minutes (26 passed, and the record check
failed on 4,920 excepted endpoints against 4,965 recorded, a figure that the
new layout had moved and that a run with ``--record`` renewed), and the
gate-level check on its own, which was stopped unfinished at the landing.

.. list-table::
   :header-rows: 1

   * - figure
     - route-18
     - route-21
   * - setup at ss, func / capture
     - +0.052 / +0.028 ns
     - +0.057 / +0.027 ns
   * - recovery at ss, func
     - +0.158 ns
     - +0.101 ns
   * - hold, worst (ff)
     - +0.119 ns
     - +0.134 ns
   * - worst slew
     - 1.528 ns at two pins (0.355 ns after eco-3)
     - 0.359 ns, an SRAM address pin
   * - shift port register spread, ss
     - 0.383 ns
     - 0.933 ns (at most 1.2)
   * - clock pin slew at tt, worst
     -
     - 136 ps (at most 150)
   * - IR drop, power at tt
     - 0.042%, 204.5 mW
     - 0.04%, 199.2 mW
   * - utilization, floorplan / placed
     - 65.7% / 69.0%
     - 65.8% / 68.8%
   * - scan enable, worst at ss, change / fall
     - +4.82 / +6.01 ns
     - +6.06 / +6.97 ns

The project's own checks, which ``make signoff`` runs after the command
(``make -k checks``), fail only on the two targets that ``signoff/pending``
lists: the clock check on clk_dsp's insertion (9.57 / 9.96 ns) and skew
(0.86 ns) in func and capture at ss, where clk_cnv passes both (3.47 / 3.85
ns, 0.18 ns), and the floorplan check on the utilization (65.8% at the
floorplan, 68.8% placed). The scan chain, scan shift, controller, unknown-
state, scan enable (+6.06 ns after a change, +6.97 ns after a fall, at ss),
receive chain and buffer checks pass. ``make signoff`` therefore exits with
an error on the listed items alone. ``make equiv`` passed on the 447f0d7
build (EQUIVALENT, exit 0), as the command's equiv check did here.

``make handoff`` wrote the views from the 447f0d7 build, and ``make check-handoff``
passed its layout, route, netlist, SPEF and timing checks (the top within
+0.009 / -0.028 ns of the flat timing at every port, in every mode and
corner). ``make check-handoff-cases`` rejected every faulty copy of the
views. ``signoff run --early`` on the placed layout passes, as CI runs it.

Not run or not judged
---------------------

``signoff run --release`` was not run, since the pending targets bar a
release. ``make signoff`` does not build or check the hand-off views: they
were built and checked on the 447f0d7 build, whose layout is the same. The
repair rounds' widening step, which eco-3 needed, found no net over the slew
limit here and widened none.
