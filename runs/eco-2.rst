eco-2: a distant port buffer moved to its pin on the routed layout
===================================================================

On route-14 the hand-off timing check failed on one port. ``reg_wdata[16]``
drove 1,049 um of wire from its pin to ``rebuffer14509``, a ``buf_2`` that
timing-driven placement had put on the port net before ``buffer_ports``
ran, which then added no buffer of its own. The timing model holds that wire
as one capacitance at the pin, so a top read the port's hold 0.122 ns better
than the block's flat timing at ss, against the 0.05 ns that the check
allows, and lost 0.132 ns of setup. Every other check of ``make
check-handoff`` passed there. The logs of that check were lost with the
build machine, so only these figures remain.

Moving every distant port buffer at placement (build 13b) fixed the port
but changed the clock trees, and sign-off's shift port skew failed there
(``runs/route-13.rst``). The first repair round on the routed layout now
moves a port buffer that stands more than 50 um from its pin to the pin,
deletes the wires of its two nets and lets the incremental global and
detailed routing of that round route them again. The trees stay as they
were built, and the detailed placement of the round legalizes the buffer
(commit 4420e85). The four repair rounds and the finishing step were run
again on route-14's routed database, with its synthesis, placement, trees
and routing unchanged. The log of the first round shows the one move::

   eco: rebuffer14509 moved 1049 um to the pin of reg_wdata[16]

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - route-14
     - eco-2
   * - hand-off timing, largest hold gain at ss
     - +0.122 ns (``reg_wdata[16]``), FAIL
     - +0.004 ns, PASS in every mode and corner
   * - hand-off layout, route, netlist, SPEF
     - pass
     - pass
   * - setup at ss, func / capture (sign-off)
     - +0.022 / +0.002 ns
     - +0.023 / +0.004 ns (slack passes, 63 of 63)
   * - hold, worst (ff, func)
     - +0.099 ns
     - +0.100 ns
   * - electrical, clocks, DRC (sign-off)
     - pass (28 of 28, 27 of 27, 3 of 3)
     - pass (28 of 28, 27 of 27, 3 of 3); port register spread in shift
       1.196 ns against 1.2 ns
   * - router violations after the repair rounds
     - 0
     - 0

Sign-off judged eco-2 with ``signoff run --only slack,electrical,clocks,drc``
and an output folder of its own. ``make check-handoff-cases`` rejected each
faulty view on eco-2's views (``doc/integration.rst``, section Checks of the
views). Not run on eco-2: the sign-off command's function, equivalence,
LVS, antenna, power and gate-level checks, and the project's own checks.
The move changes one buffer's place and two nets' wires, which cannot
change the logic, but no equivalence run has shown it.

The shift port register spread of 1.196 ns is 4 ps inside sign-off's
1.2 ns. The move touched no clock net, but a later change of the trees can
take the spread over the limit, as build 13b showed.
