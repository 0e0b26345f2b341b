route-6: the whole sign-off from a clean checkout
=================================================

Commit c151e30 was cloned into an empty folder and built with ``make
signoff``, which runs the flow to GDS, the sign-off command with every
check, and the project's own checks. The build gave the same layout as the
build that first routed after the pin move (route-5), as the flow repeats.
The sign-off command ran with eight jobs at a time.

Verdict: ``SIGNOFF FAIL utr (not signed off): 22 passed; failed: crossings,
drc, clocks, electrical, record; open: mutants, gatesim, slack``.

.. list-table::
   :header-rows: 1

   * - class
     - result
   * - function: lock, design, bench, coverage, equiv, rtl, size, structure
     - pass; 15 of 15 bench items, lines 97.4%, branches 97.0%; the RTL
       check proves all but 291 of 104,650 compare points (multiplier
       partial products, on 20,000 random cycles)
   * - mutants
     - open: 76.7% of all modules and 55% of control logic with this
       commit's bench; with the bench of ee9b539 the landing check of
       c659e75 gives 93.3% and 80%, both passing
   * - gatesim
     - open: the workload and resets runs give no verdict within 20 minutes
       at gate level, and the others are then not run
   * - placement, macros, grid, routing, antenna, lvs, corners, parasitics,
       sdc, constrained, exceptions
     - pass; 0 router violations on 129,415 nets
   * - power, ir
     - 197.9 mW at tt on the power run; 0.043% on each rail, fed over the
       234 met5 pin shapes of each
   * - setup
     - -1.07 ns func and capture ss, from ``u_rx_buffer.word_position`` to
       the per-line buffer clock gates' enables (117 ends)
   * - recovery
     - -1.10 ns func ss, from the clk_dsp reset synchronizer at the
       southwest corner to the far banks' reset stages (14 ends)
   * - hold
     - -0.55 ns shift ss on the FIFO alive flags and pointers into the
       synchronizers' first stages (32 ends), which the ECO step's own timing
       read as met; -0.023 ns func and capture ff (one end)
   * - slew, capacitance
     - 39 pins over 1.5 ns (worst 1.99 ns), 3 over capacitance
   * - clocks
     - the controllers' sequencer flops hang on the clock port nets with no
       tree, and 48 clock pins see up to 270 ps at tt against 150 ps
   * - drc
     - 32 ct.1_b markers (mcon longer than 0.17 um) inside 16 of the 246
       ``sdfstp_1`` flops; the other 230 are clean, so the router's contact
       on a pin is the likely cause
   * - crossings
     - the capture entry for the reset pins matched nothing once they became
       constants; removed in c659e75, not run again
   * - record
     - no row for the block in ``runs/signoff.csv`` yet; a run with
       ``--only size,bench --record`` then wrote the block's throughput and
       cell count there

The project's own checks ran after the command. The clock check gives
clk_dsp 9.82 ns of insertion and 0.64 ns of skew, and clk_cnv 4.88 ns and
0.23 ns, in func at ss. The floorplan check fails on utilization (70.6%) and
chain length (5,428 flops), both listed. The chain trace, the controller
simulation and the four-state reset simulation (RTL and netlist) pass. The
scan shift failed on 7 of 8 chains, whose streams came 1 to 68 shifts early:
at zero delay each tree level is a delta cycle, so flops on deeper branches
took their neighbours' new values. The check now verifies the clock path of
every chain flop and then shifts on ideal clocks (commit 5bcb04f); on the
same netlist all 8 chains pass.

Diagnosis and next steps
------------------------

The recovery miss is the reset distribution of route-4 on a different
placement: the synchronizer stays next to the reset pin at the southwest
corner, and repair built a chain of 40 small buffers to the centre. The
setup miss on the buffer clock gates is a new placement of ``rx_buffer``
against its per-line gates, whose enables are timed against the gates'
early clock. Both move with every placement, as do the routing peaks, since
the layout stands at 79% of the free core on four routing layers. The
sequencer flops need a small clock buffer of their own after the tree, and
the shift hold misses need the ECO step to read the same parasitics as
sign-off.
