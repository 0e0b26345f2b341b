cts-3: a designed clk_dsp trunk
===============================

The tree builder's clk_dsp tree of route-12 strings 17 to 19 buffer levels
between the controller and the leaves, and two more behind each per-line
clock gate, so clk_dsp reached its registers at 10.40 ns (func) and
10.61 ns (capture) at ss on the extracted layout, with 0.96 ns of skew.
This run replaces the upper part of that tree with a trunk that
``flow/cts.tcl`` lays itself, and leaves the builder only the small trees
below the taps and the gates. Every build below ran the flow from the clock
step on the placement of route-12, at 8 threads.

Design
------

* A chain of ``clkinv_16`` runs from the controller's scan mux to a hub at
  (1,605, 1,086) um, the middle of the registers. Sixteen ``clkbuf_16`` at
  the hub drive four branches each, and each branch is an inverter chain to
  one of 64 taps. Every chain follows the shortest way round the macros on
  a 20 um grid of the core, with inverters at most 0.9 mm apart and stepped
  out of the pin register fences. Every branch has as many inverters as
  the longest (four).
* The 32,590 clk_dsp registers and SRAM clock pins, gated ones at their own
  place, are halved six times into 64 groups. Each register then goes to
  the tap nearest it on the way round the macros, so no tap reaches across
  a macro. A tap has two ``clkbuf_16``, one for its free registers and one
  for its clock gates, which are padded apart.
* Each of the 608 clock gates stands at the median of its registers, and a
  gate whose registers fall to several taps is copied for each of them
  (1,549 copies, three registers or more each). The ``u_rx_buffer`` gates
  had their 96 registers spread over 2.4 mm, and the builder gave them
  trees of seven levels (2.8 ns) before they were copied.
* ``clock_tree_synthesis -clk_nets`` builds trees on the 120 tap nets and
  the 2,157 gated nets only. clk_cnv, clk_host and scan_clk are built
  first, as before, while clk_dsp's pins are off its root.
* Each SRAM clock pin has a ``clkbuf_8`` of its own, driven by the net that
  drives the leaf buffer of its nearest pin register, so the pin's load is
  driven by a cell sized for it.
* Delay cells ahead of early taps and gates balance the whole
  (``flow/clock_pads.tcl``), on the placement's estimate at the clock step
  and again on sign-off's parasitics in the first repair round.
* scan_clk into the clk_cnv controller and the host clock mux is delayed to
  the clk_dsp trunk's arrival, because in shift every register runs on
  scan_clk and sign-off holds the port registers within 1.2 ns of their
  mean.
* The trunk nets have double spacing on met3 and met4 at the layers' own
  width. A trunk stage's delay follows its load (about 0.65 ns/pF for a
  ``clkinv_16``) while 1 mm of met3 has about 12 ps of its own RC, so a
  wider wire would only add capacitance. Global routing passed in every
  round with the rule.

Two effects decided the builds. First, the layout tool times a
``clkinv_16`` stage 0.1 to 0.3 ns slower than sign-off does (0.26 against
0.16 ns on the same stage and parasitics), by an amount that differs from
branch to branch, while the two agree within 10 ps on clock gates and
delay cells, and on buffers given the same input slew. Every balance in the
flow is made on the layout tool's timing, so taps that it read as equal
were up to 1.3 ns apart at sign-off (build 80d7eef; the stages below are
from its third repair round, the same layout and SPEF in both tools)::

   layout tool            sign-off (same layout and SPEF)
   0.264  1.699 clk_dsp_trunk_0/Y    0.158  1.593 clk_dsp_trunk_0/Y
   0.266  1.966 clk_dsp_trunk_1/Y    0.095  1.688 clk_dsp_trunk_1/Y
   0.346  2.311 clk_dsp_trunk_2/Y    0.090  1.778 clk_dsp_trunk_2/Y
   0.441  2.752 clk_dsp_trunk_3/Y    0.146  1.923 clk_dsp_trunk_3/Y

Second, the global routes move each tap by 0.35 to 0.70 ns from the
placement's estimate, unevenly, so a balance on the estimate alone left
0.80 ns of skew at global route, and one on the global routes came out
worse once extracted.

``tools/hooks/tree_on_routes.tcl`` (the router's ``repair_clock_tree``)
was kept. On the trunk balanced at the clock step it changed 4,577 clock
cells and took the global-route skew from 0.80 to 0.68 ns. Once the taps
were balanced on the global routes its clk_dsp round was undone by its own
judgement (setup got worse), so it left the trunk alone, and it still
evens out clk_cnv.

Builds
------

.. list-table::
   :header-rows: 1

   * - build
     - change
     - result at sign-off parasitics, ss
   * - 69ffa7d (not kept)
     - inverter trunk, delay cells up to 50 ps past the lag
     - padding rose 0.16 ns a round and never settled; stopped at routing
   * - 82ad668
     - inverter trunk, balance at the clock step and on the global routes
     - clk_dsp 6.04 / 6.35 ns, skew 1.05 ns; setup -0.34 ns; clocks failed
       on the shift port registers (1.81 ns against 1.2)
   * - 98754bb, b1c1313 (not kept)
     - balance in every repair round on sign-off's parasitics
     - stopped in the first repair round on an antenna diode on a clock
       net, which the tap walk did not expect
   * - 80d7eef
     - the same, with scan_clk into clk_cnv and clk_host delayed
     - clk_dsp 7.10 / 7.42 ns, skew 1.29 ns; clocks pass; electrical
       failed (2 pins, up to 2.44 ns of slew); setup -0.27 ns
   * - 81cec2d
     - every branch four inverters; extracted balance in the first repair
       round only
     - see below; the flow on the branch

Result
------

Build 81cec2d is the flow on the branch. Figures are at ss, from
``make check-clocks`` on the final layout with its extracted parasitics and
from ``signoff run signoff/utr.toml --only slack,electrical,clocks``.

.. list-table::
   :header-rows: 1

   * - figure
     - route-12
     - cts-3 (81cec2d)
   * - clk_dsp insertion, func / capture
     - 10.40 / 10.61 ns
     - 6.25 / 6.53 ns
   * - clk_dsp skew
     - 0.96 ns
     - 1.15 ns (1% to 99% of the registers within 0.91 ns)
   * - clk_cnv insertion / skew, func
     - 3.65 / 0.25 ns
     - 3.98 / 0.36 ns
   * - clk_dsp clock cells
     - not recorded
     - 8,196 cells in the tree (1,768 of them delay cells) and 1,549 gate
       copies
   * - hold cells
     - not recorded
     - 5,909
   * - setup WNS, func / capture / shift
     - -0.022 / -0.042 ns / met
     - -0.379 / -0.379 ns / met; recovery -0.374 ns (func)
   * - hold WNS
     - met (+0.10 ns at ff)
     - func and capture met; shift -0.76 ns (ss), -0.31 ns (ff), from
       ``scan_in[12]`` into the clk_cnv chain
   * - electrical
     - pass
     - fail, one pin at 2.14 ns of slew (``load_slew49936/A``)
   * - sign-off clocks
     - pass
     - pass (27 of 27)
   * - router violations, antennas
     - 0
     - 0 after every round

The insertion delay fell by 4.2 ns. The stages themselves add up to 3.84 ns
at sign-off (the clock insertion budget in the specification), within the
4.5 ns limit, and the rest is delay cells that the balance placed on the
layout tool's timing. The skew is worse than route-12's, so the run is not
fit to merge. Its earliest registers are those behind the ``u_rx_buffer``
gate copies, whose gates got no delay cell because the layout tool read
them as late as the rest of their tap; the paths from them to
``u_rx_buffer.visit_samples`` are the worst setup ends. The shift hold
misses and the slew pin follow from the same mismatch: the repair rounds
judge on the layout tool's timing, where the clk_dsp registers read about
1.3 ns later than at sign-off.

The flow keeps the tree builder of route-13, and the trunk script stays in
the history at 81cec2d (``flow/cts.tcl`` and ``flow/clock_pads.tcl``
there).

The next step is to balance the taps on sign-off's own timing (OpenSTA on
the extracted layout, as ``make check-clocks`` reads it), or to build the
trunk of ``clkbuf_16`` stages, on which the two tools agree, at about
0.45 ns per mm against 0.2.

Not checked in this run: equivalence of the netlist with the gate copies
(the logic check accepts cloned gates), the scan shift and controller
checks on the final netlist, DRC and LVS by sign-off, and the hand-off
views. Builds 82ad668 and 80d7eef were judged by sign-off with the same
``--only`` groups; their figures are in the table of builds.
