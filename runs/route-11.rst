route-11: make signoff from a clean checkout
============================================

``make signoff`` ran on a clean checkout of commit b8eb63b (with the open
items of d8d8b1f, which changes no flow input), from synthesis to GDS and
through every check of the sign-off command and the project's own checks,
in 98 minutes. Verdict: **SIGNOFF FAIL** (not signed off), 25 checks passed;
failed: mutants, record; open: gatesim, slack, electrical.

.. image:: route-11.png
   :width: 480

This layout was built with the reset terms of the agc, tx_shaper and interp
clock gates removed (34cf797). The mutation check then found that its
reading of the RTL fails the ``reset_sweep`` run from a random start (line
1's first DAC code -439), and the same run failed at seeds 4, 6 and 11 on the
RTL, so the terms were put back (0a9fa32). The figures below are route-11's;
the RTL that has landed differs from it in those three enables.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, size, structure, bench, coverage, equiv, rtl, crossings
     - pass; bench 15 of 15, lines 97.8%, branches 97.4%, 95,508 cells
   * - placement, macros, grid, routing, antenna, drc, lvs
     - pass; 0 router violations, 0 DRC markers (the ct.1_b markers of
       route-7 are gone with the cell LEF copy of cfff3f3)
   * - parasitics, corners, sdc, constrained, exceptions, clocks
     - pass; leaf clock slew 140 ps at tt, port registers within 370 ps
   * - power, ir
     - pass; 203 mW, 0.042% (fed at every met5 pin shape)
   * - slack
     - open: setup -0.81 ns func and capture ss on 69 ends (rx_buffer's
       ``word_position`` into the per-line clock gates' enables), recovery
       -0.57 ns on 17 ends (``u_rx_buffer_reset`` into ``visit_samples``);
       hold met in every mode and corner (+0.10 ns)
   * - electrical
     - open: 4 pins over 1.5 ns of slew (worst 3.0 ns) and one over
       capacitance at ss, on repair buffers
   * - gatesim
     - open: no verdict within 20 minutes a run
   * - mutants
     - fail: the unmutated reading of the RTL failed ``reset_sweep`` seed 11
       (see above)
   * - record
     - fail: ``runs/signoff.csv`` lacks twelve figures that ``--record``
       writes; no ``--record`` run was made

The project's own checks:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clocks (extracted, func / capture ss)
     - FAIL: clk_dsp 11.66 / 11.97 ns, skew 1.35 ns; clk_cnv 4.08 / 4.32 ns,
       skew 0.36 ns (both within the limits)
   * - floorplan and scan
     - FAIL: utilization 70.6% at placement (pending), and the chain items,
       since the check traced only the first 8 of 14 chains (fixed in
       5978418; on this placed layout the fixed check passes every chain
       item)
   * - scan shift
     - FAIL: the chain list stopped at 8 chains. The merged check, which
       takes the chain count from the netlist, was run afterwards on the
       same final netlist: PASS, 14 chains of 2,713 to 2,714, 1,913 and 86
       flops
   * - controllers, unknown outputs
     - pass; the merged controller check (leaves, every select, eight
       phases) was also run afterwards on the same final netlist: PASS,
       28 captures

The clock tree is the builder's, as in route-8, and its insertion and skew
moved by 1.4 and 0.3 ns with the changed synthesis, which again shows how
far this layout moves with small changes. At the end 79.1% of the free core
is used, with 9,016 hold delay cells (1,741 from the tree step).
