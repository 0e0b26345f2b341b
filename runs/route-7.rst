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

DRC markers
-----------

The 36 ct.1_b markers are 18 mcon shapes of 0.295 by 0.17 um, two edge
markers each, in 18 of the 249 ``sdfstp_1`` flops. At every one the router
entered SET_B with an ``L1M1_PR`` at (6.85, 1.53) um in the cell, which
overlaps the cell's own mcon at 6.64 to 6.81 um by 0.045 um::

   ct.1_b utr edge: (1645.16,1323.535;1645.455,1323.535)
   inst VIA_L1M1_PR r0 1645.37,1323.45   net7020, SET_B of
   u_tap_engine.u_echo_bank_5.read_select_n$_DFF_PP1_

The cell alone passes the kit's deck, and so do the cell with an ``L1M1_PR``
on its own mcon and with an ``M1M2_PR`` on the met1 pin. The cell with the
router's contact at (6.85, 1.53) gives the same two ct.1_b edges as the
layout. The platform's cell LEF gives SET_B a li1 port on that landing with
no mcon in it, so the router could not see the cell's contact. The router's
wiring check saw the 18 contacts only as loops, which it does not count as
violations.

With the contact added to that port (the run-time cell LEF of the layout
flow), the router's check on a copy of the route-7 database reports exactly
the 18 places, and routing their 10 nets again leaves no violation:

.. list-table::
   :header-rows: 1

   * - router check on the route-7 database
     - platform LEF
     - LEF with the cell's contacts
   * - violations
     - 0
     - 18 cut shorts on mcon
   * - after routing the 10 nets again
     - not run
     - 0 violations, 0 wiring faults, SET_B entered on met1

The same LEF omission stands in the RESET_B pins of the ``sdfr*`` and
``dfr*`` flops and in the CLK pin of ``dlclkp_2``, which met no router contact
in route-7. The flow adds those contacts too. The full flow and the
sign-off DRC were not run again with the changed LEF.
