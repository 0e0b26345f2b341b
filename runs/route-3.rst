route-3: sign-off of the layout with the bench passing
======================================================

Commit b1932c6 (every bench run passing, transmit blocks placed by number)
was built with ``make finish`` and judged by the sign-off command with every
check but mutants and gatesim: ``signoff run --only
lock,design,bench,coverage,size,equiv,rtl,structure,crossings,placement,
macros,grid,routing,antenna,power,ir,drc,lvs,corners,parasitics,slack,clocks,
electrical,sdc,constrained,exceptions,goals``. Coverage, power and IR failed
only on their rows in ``signoff/pending``, which were written before they
could run and are removed since (commit 350715d).

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, size, structure, equiv, rtl, crossings
     - pass
   * - bench
     - pass, 15 of 15 items, ``bench_visit_cycles`` 78
   * - coverage
     - lines 97.4%, branches 97.0%
   * - placement, macros, grid, routing, antenna
     - pass, 0 router violations
   * - drc, lvs
     - pass (SRAMs as the kit's black boxes, density not checked)
   * - sdc, constrained, exceptions, corners, parasitics, clocks, goals
     - pass
   * - power
     - 194.2 mW at tt on the power run (macros 111.7 mW, clock 34.5 mW)
   * - ir
     - 0.042% on VPWR, 0.041% on VGND, fed over all 234 met5 pin shapes of
       each rail
   * - slack
     - open: setup -0.77 ns func ss, -2.41 ns capture ss; recovery -0.74 ns
       func, -2.47 ns capture; shift removal -1.31 ns; shift hold -0.35 ns;
       capture hold -0.02 ns at ff
   * - electrical
     - open: 23 pins over 1.5 ns slew, 2 over capacitance, 76 ports without a
       buffer

The project's clock check on the same layout (``make check-clocks``) gives a
clk_dsp insertion of 9.54 ns in func and 9.77 ns in capture against 4.5 ns,
and a skew of 0.65 ns against 0.6 ns; clk_cnv meets both (4.10 ns, 0.19 ns).

The IR figure feeds each rail at every met5 pin shape, which shows little
about the chip's real bump pattern; the drop with the chip's feed points is
not measured yet.

Diagnosis
---------

Every setup and recovery miss runs on the clk_dsp reset: from
``u_dsp_reset_sync`` to the east banks' chip selects and to 10,900
asynchronous clears in one cycle, and in capture mode from the pin itself,
since test mode bypasses the synchronizer. The shift-mode misses are on
reset removal at the synchronizers and on synchronizer data pins, which the
layout's hold repair does not see in the functional mode. The clock tree is
about 16 levels deep from the southwest corner.
