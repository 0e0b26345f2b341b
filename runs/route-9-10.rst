route-9 and route-10: order of the repair rounds
================================================

Both runs start from the route-8 layout (same synthesis, placement, tree
and routes) and change only the repair rounds on the routed layout. The
sign-off command judged each with ``--only
slack,clocks,electrical,routing,antenna`` (route-10 also placement).

.. list-table::
   :header-rows: 1

   * - item
     - route-8 (func, shift, capture)
     - route-9 (func, shift, capture, func)
     - route-10 (shift, capture, func)
   * - setup, func ss
     - -0.91 ns, 21 ends
     - -0.94 ns, 20 ends
     - -0.06 ns, 6 ends
   * - hold, every mode and corner
     - met
     - met
     - met
   * - slew / capacitance pins at ss
     - 44 / 8
     - 9 / 2, and one port without a buffer
     - 7 / 2
   * - clocks check
     - pass but for the pending row (nothing failed under it)
     - the same
     - the same

The first functional round of route-9 met setup on the extracted wires
(+0.06 ns), but the shift round's hold repair resized cells that functional
paths share, and the last functional round, seeing -1.31 ns after its own
slew repair, recovered only to -0.40 ns by sizing. Repairing shift and
capture hold first and the functional mode last (route-10) left six ends
within 0.06 ns of setup, on the ``net_dtx_valid`` input path among them.
The slew misses left in route-10 sit on a scan hop into
``u_echo_bank_1.read_data[22]`` and on a repair buffer whose detailed
routes go round the north band's macros. Commit b8eb63b runs the functional
round twice; route-11 is the first layout built with it.
