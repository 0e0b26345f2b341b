eco-1: port budgets read on the extracted wires
===============================================

Route-12 missed setup on two network input port ends, by 0.022 ns in func
and 0.042 ns in capture at ss, while the repair rounds on the routed layout
read the functional end as met by 0.18 ns. The port budgets count from the
register nearest the mean clock arrival (``at_mean_arrival``), and the SDC
picks that register from the arrivals that the timer has when the SDC is
read. The repair rounds read the SDC first and the extracted parasitics
after it, so the register was chosen on arrivals without wires, while
sign-off reads its parasitics first.

The layout tool was run on route-12's final database with sign-off's
parasitics in both orders:

.. list-table::
   :header-rows: 1

   * - session
     - reference register of the clk_dsp ports
     - ``net_dtx_data[5]``, func ss
   * - sign-off (route-12)
     - ``u_regs.g_line[17].g_kind[3].count[6]``
     - -0.022 ns
   * - ss alone, parasitics then SDC
     - the same
     - -0.019 ns
   * - three corners, parasitics then SDC
     - the same
     - -0.021 ns
   * - three corners, SDC then parasitics (the repair rounds)
     - ``u_agc.g_line[18].gain_bank[0]``
     - +0.178 ns

The launching reference register is not a clock path that shares the
capture register's tree in the timer, so no reconvergence pessimism is
removed from these paths, and the choice of register moves their slack by
its arrival. The repair rounds now read the parasitics first, global
routing reads the constraints again after each estimate, and the capture
round repairs setup as well (commit 54499ff).

The four repair rounds and the finishing step were run again on route-12's
routed database (its synthesis, placement, tree and routing unchanged), and
sign-off judged the result with ``--only slack,electrical``:

.. list-table::
   :header-rows: 1

   * - at ss unless noted
     - route-12
     - eco-1
   * - setup, func / capture
     - -0.022 / -0.042 ns
     - +0.019 / +0.019 ns
   * - hold, worst (ff)
     - +0.10 ns
     - +0.100 ns
   * - electrical
     - pass
     - pass (28 of 28)
   * - router violations after the last round
     - 0
     - 0

The last repair round found 1.06 ns of setup lost again on a net that the
round before had routed long (3.46 ns of slew at a repair buffer), and
repaired it, as the two functional rounds were meant to. Only slack and
electrical were run on this layout; the other checks wait for the next
``make signoff``.
