route-20: make signoff on the mended RTL with the widening step
================================================================

``make signoff`` from a clean checkout of commit 14f1c83, with an empty home
folder and 12 jobs on the 15-core machine. The RTL is that of the two mends
(bf028dc, 9db45f1), and the flow is route-18's with the widening step of
eco-3 in the repair rounds on the routed layout (e83b9cc). The flow ran from
synthesis to its last SPEF in 36 minutes. Its final netlist and final DEF
are the same as eco-3's, line for line past their headers, so route-20 is
the layout that eco-3 built on route-18's database.

.. image:: route-20.png
   :width: 480

The sign-off command started at 01:02 and was stopped unfinished at 04:12,
3 h 10 min later, before the landing, so the run has no verdict. By then 25 of its
checks had ended and every one passed, electrical among them::

   PASS  electrical   28 of 28 items passed, 1831 s
   PASS  slack        63 of 63 items passed, 1845 s
   PASS  drc          3 of 3 items passed, 3236 s
   PASS  lvs          11 of 11 items passed, 4319 s
   PASS  clocks       27 of 27 items passed, 5108 s
   PASS  ir           2 of 2 items passed, 8326 s

The others that passed are lock, design, size, structure, bench, antenna,
grid, coverage, equiv, parasitics, corners, placement, crossings,
exceptions, constrained, sdc, macros, routing and power. The rtl, mutant and
gate-level checks had not ended, and the project's own checks, which ``make
signoff`` runs after the command, had not started. The gate-level logs then
held the ends of all 48 runs on the synthesized netlist and of 32 of the 48
on the final netlist, with 9 running and 7 not started. Each of these
ended runs reports no error (``errors: bench 0``) at its end, but only the
command's own verdict counts, and it gave none.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - route-18
     - route-20
   * - sign-off command
     - run in three parts on one build, electrical failed (1.528 ns at two
       pins), gate-level runs stopped unfinished
     - stopped unfinished: 25 checks passed, rtl, mutants and gatesim had
       not ended
   * - electrical
     - 2 slew pins over, 1.528 ns against 1.5 ns
     - pass, 28 of 28 (worst slew 0.355 ns at an SRAM address pin)
   * - setup at ss, func / capture
     - +0.052 / +0.028 ns
     - +0.054 / +0.028 ns (slack passes, 63 of 63), recovery +0.158 ns
   * - hold, worst (ff)
     - +0.119 ns
     - +0.119 ns
   * - bench, coverage
     - 18 of 18, lines 98.0%, branches 97.6% by the design's own bench
     - 18 of 18; coverage passes (3 of 3 items)
   * - mutants, all / control
     - 29 of 30 / 18 of 20, survivors 24, 91 and 106
     - not ended
   * - gate-level simulation, synthesized / final netlist
     - stopped unfinished: 44 of 48 / 10 of 48 passed, none failed
     - not ended (logs: 48 of 48 runs ended on the synthesized netlist, 32 of 48 on the
       final one)
   * - every other check of the command
     - pass
     - pass, as listed above

The project's own checks ran on eco-3's build, whose layout this run
rebuilt, with the same result as on route-18: the scan, controller,
unknown-state, receive chain, buffers and scan enable checks pass (scan
enable +4.83 ns after a change and +6.02 ns after a fall at ss), and the
clock check (clk_dsp 9.86 / 10.13 ns insertion in func and capture, skew
0.77 ns, clk_cnv 4.66 ns in capture) and the utilization (65.7% and 69.0%)
fail, as ``signoff/pending`` lists.

The hand-off views were built from eco-3's build, whose layout is this
one, and ``make check-handoff`` passed with the top within +0.013 / -0.029
ns of the flat timing at every port, as on route-18. ``make check-handoff-cases`` rejected every faulty copy.

Not run or not judged
---------------------

The run has no verdict: the rtl, mutant and gate-level checks and the own
checks of ``make signoff`` did not end. The synthesized and final netlists
are the ones of route-18, whose gate-level runs were stopped unfinished as
well. ``signoff run --release`` was not run.
