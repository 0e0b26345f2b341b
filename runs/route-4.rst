route-4: local resets, port buffers and the test modes' hold repair
====================================================================

The route-3 misses all ran on the clk_dsp reset or on hold in the test
modes. This build (commit 38435f4 with the layout changes of a906cc9 to
a37cdd4) takes each clk_dsp unit's reset from a register of its own behind
the synchronizer, holds the reset pins high in shift and capture, buffers
every port at placement, and repairs the hold of shift and capture on the
routed layout in an ECO step. The sign-off command judged it with ``--only
slack,electrical,sdc,constrained,exceptions`` (run route-5 of the command).

.. list-table::
   :header-rows: 1

   * - item
     - route-3
     - route-4
   * - setup, func ss
     - -0.77 ns (reset to the east banks' chip selects)
     - -0.035 ns (one end, ``u_occ_dsp`` pulse gate enable)
   * - setup, capture ss
     - -2.41 ns
     - -0.035 ns (the same end)
   * - recovery, func / capture
     - -0.74 / -2.47 ns
     - met
   * - shift removal, shift hold
     - -1.31 / -0.35 ns
     - met / -0.005 ns at ff (``scan_in[3]``)
   * - capture hold at ff
     - -0.02 ns
     - met
   * - slew, capacitance, port buffers
     - 23 pins, 2 pins, 76 ports
     - all pass
   * - clk_dsp insertion / skew (``make check-clocks``)
     - 9.54 / 0.65 ns
     - 10.07 / 0.78 ns

Before the ECO step, the routed layout missed hold by 1.49 ns in shift (105
ends, mostly synchronizer data pins between the trees of different domains)
and by 0.22 ns in capture (6 ends at the register port). The step added 228
and 8 hold cells and met both modes with 0.07 ns.

The one setup miss came from the tree builder: the clk_dsp controller's
sequencer flops sit on the clock port net, and the builder balanced them
against the whole tree, 9 ns late behind 37 delay buffers, while their pulse
gate is clocked from the pin. The next build takes those pins off the
builder and puts them back on the port net after it (commit 0b5cc9a).

Also measured in this round, on the RTL:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - bench
     - 15 of 15 items, ``bench_visit_cycles`` 78
   * - mutants (run mutants-3, 38 minutes)
     - runs for the first time after the two variable-position slice writes
       were rewritten (8a9ab3b): all modules 76.7% (23 of 30) against 85%,
       control logic 55% (11 of 20) against 70%
