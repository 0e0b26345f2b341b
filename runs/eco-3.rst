eco-3: the last net over the slew limit is widened and routed again
====================================================================

route-18 left two loads of one net at 1.528 ns of slew at ss, against the
1.5 ns limit, in every mode. The net leaves ``wire46699``, a clkbuf_16 that
the third repair round on the routed layout put at (47, 1,186) um, for a
buf_1 and an inverter 300 um north of it, in the channel west of echo bank
3. It lies on the enable path of the clock gate of line 19's first block
buffer in the receive buffer. Its route ran 2.9 mm round the bank and the FIR
memories, because that channel is the most crowded part of the layout. The
fourth repair round found the miss and could not mend it
(``tools/log_excerpts.rst``). Neither a buffer halfway up the net nor a
wider west channel served (``route-18.rst``, ``route-19.rst``).

A wire of twice the width has half the resistance, so it would bring the
detoured route under the limit. The trial therefore gave the net a rule of
twice the width on met1 to met4, deleted its wires and ran the fourth round
again on route-18's database after the third round, with the round's
incremental global and detailed routing. The router then took the net
straight up the channel, and OpenROAD's timing on the round's extracted
layout read 0.18 ns at the loads, with no slew or capacitance miss left in
any mode at ss and no router violation.

The step went into the flow (commit e83b9cc): after the functional round's
design repair, every signal net whose loads still miss the slew limit gets
the rule and is routed again. The rounds and the finishing step were run
again on route-18's routed database, with its synthesis, placement, trees and
routing unchanged. The first three rounds repeated route-18's line for line,
the third widened no net, and the fourth widened only this one::

   eco: net37866 widened for the slew at load_slew37652/A

The final netlist is the same as route-18's, cell for cell, and so are the
cells' places. The detailed router moved the wires of other nets near the
one it routed again.

Results
-------

The sign-off command ran every check but the testbench's on this build,
whose configuration still listed the pending row:

.. list-table::
   :header-rows: 1

   * - check
     - route-18
     - eco-3
   * - electrical
     - 2 slew pins over, 1.528 ns against 1.5 ns
     - every pin within its limits (worst slew 0.355 ns at an SRAM address
       pin); the one item that failed asked for the pending row's removal
   * - setup at ss, func / capture
     - +0.052 / +0.028 ns
     - +0.054 / +0.028 ns, recovery +0.158 ns
   * - hold, worst
     - +0.119 ns (ff)
     - +0.119 ns
   * - other checks run
     - pass
     - all 22 pass, among them slack (63 of 63), clocks, routing, antennas,
       DRC, LVS, IR (power 204.5 mW), equivalence and crossings

The rule widens the wire and keeps the LEF's spacing, which is what
sign-off's routing check holds such a net to. The row ``utr:electrical`` left ``signoff/pending``. ``make signoff`` on a
clean checkout of the commit that carries the step is ``route-20.rst``.
