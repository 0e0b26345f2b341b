route-7: a clock buffer for the controllers' sequencers
=======================================================

Sign-off of route-6 refused the controllers' sequencer flops on the clock
port nets with no cell between the pin and the registers, and saw 270 ps of
slew at their clock pins at tt. Commit f847046 puts one clkbuf_4 on each
port net at the centre of its sequencer pins. The flow routed with no
overflow and no router violations, and the sign-off command judged the
layout with ``--only
placement,macros,grid,routing,antenna,slack,clocks,electrical,drc``; the
landing checks' equivalence of the routed netlist passed too.

.. list-table::
   :header-rows: 1

   * - item
     - route-6
     - route-7
   * - setup, func / capture ss
     - -1.07 / -1.07 ns (117 / 113 ends)
     - -0.05 ns, one end on the ``rst_dsp_n`` bound / met
   * - recovery, func ss
     - -1.10 ns (14 ends)
     - met
   * - hold, shift
     - -0.55 ns ss (32 ends)
     - met at ss, -0.15 ns tt, -0.11 ns ff (15 and 23 ends)
   * - hold, func and capture ff
     - -0.023 ns
     - met
   * - slew, capacitance at ss
     - 39 and 3 pins
     - 28 and 4 pins
   * - clocks
     - no tree on the sequencers, 48 pins over 150 ps at tt
     - tree items pass; 40 leaf pins up to 159 ps at tt
   * - drc
     - 32 ct.1_b markers
     - 36 ct.1_b markers
   * - clk_dsp insertion / skew, func ss (``make check-clocks``)
     - 9.82 / 0.64 ns
     - 9.86 / 0.64 ns

The buffer moved little by itself; the timing gain comes from the repairs
and routes that followed on the changed netlist, which again shows how far
this layout moves with small changes. The functional checks, power, IR,
LVS and the rest were not run again on this layout; route-6 stands for
them, and the last ``make signoff`` run is route-6.
