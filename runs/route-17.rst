route-17: the mended RTL on route-16's flow misses setup by 2.37 ns
===================================================================

The flow of route-16, unchanged, on the RTL with the two mends of the
timing loop and the register port's request fields (commit bf028dc; the
commits up to 300aad1 change only the bench, the model, the cases, the
checks and the documents). It ran from synthesis to its last SPEF at the
flow's eight threads. The sign-off command then ran every check but the
testbench's (design, bench, coverage, mutants and gatesim, which ran on the
RTL apart, see route-18), with the project's own checks.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - route-16
     - route-17
   * - synthesized cells
     - 95,522
     - 95,465
   * - setup at ss, func / capture
     - +0.023 / +0.004 ns
     - -2.375 / -2.375 ns, 244 and 246 of 71,729 ends, -96.7 ns in all
   * - recovery at ss, func
     - +0.034 ns
     - -0.676 ns, 18 ends
   * - hold, worst
     - +0.0995 ns (ff)
     - +0.126 ns
   * - electrical
     - pass
     - 8 pins over the 1.5 ns slew limit (2.16 ns), 2 over capacitance
       (715.8 fF at ``clkbuf_20_1__f__000898_/X``, limit 585.9 fF)
   * - sign-off's clocks check
     - pass
     - shift port register spread 1.332 ns against 1.2 ns
   * - clk_dsp insertion / skew, func, ss (``make check-clocks``)
     - 10.37 / 0.88 ns
     - 13.91 / 3.68 ns
   * - equivalence, rtl, crossings, DRC, LVS, routing, antennas, IR
     - pass
     - pass
   * - scan enable (``make check-scan-enable``), worst at ss
     - not run
     - +7.54 ns after a change, +8.92 ns after a fall

The verdict was ``SIGNOFF FAIL utr (not signed off): 20 passed; failed:
slack, clocks, electrical``.

Cause
-----

The worst path runs from the visit line to a visit sample of the receive
buffer, the same path that was worst in route-16's flow (-0.04 ns before
sign-off's extraction)::

   fail setup/func/ss_100C_1v60: -2.3748 ns (at least 0), u_visit_sched.visit_line[4]$_DFFE_PP0P_/Q to u_rx_buffer.visit_samples[48]$_DFFE_PP0P_/D; 244 of 71729 endpoints miss, by 96.67 ns in all

Its data took 9.0 ns against 7.6 ns in route-16, and its clocks arrived 2.1
ns apart against 0.9. The next paths, from visit samples to the echo
residuals, were launched 3.4 ns after they were captured. The launching
register's clock passes a net of 0.70 pF, from ``clkbuf_20_1__f__000898_``
at (68, 1289) um to two leaf buffers 140 and 120 um away, in the channel
west of echo bank 3. Its route is 3.03 mm long (1.68 mm on met3, 1.35 mm on
met4) and reaches x = 682 um, round the bank. The flow routed clock nets on
met3 and met4 only, so the channel's vertical tracks were met4 alone. The
global route already showed the detour, with slews of 2.1 and 1.4 ns on that
net (the layout tool's warning is in ``tools/log_excerpts.rst``).

The tree's balancing on the global routes then delayed the other branches
towards that leaf. clk_dsp reached 13.9 ns of insertion, the hold repair put
1,140 buffers into the channel strips (237 in route-16's flow), and the
channel west of echo bank 3 carried twice the global-route congestion of
route-16's flow (a sum of 3,534 against 1,817 over 730 and 716 overflowing
cells). The RTL change itself touches none of these paths. The new netlist
placed differently, and the same flow met the leaf's detour this time.

Fix
---

Clock nets may use met2 as well (route-18). A first attempt, hard blockages
over the channel strips after global placement, stopped at the placement
check, because the strips hold 8,006 fixed tap cells; it was not pursued.
