route-12: the symbol memory on the south edge
==============================================

With the layout work of route-8 to route-11 (repair rounds on extracted
parasitics, fourteen scan chains, the cell LEF contacts) and the present
RTL, eight builds failed global routing (``route-11.rst``). The router's
last message named the cause: 1,935 nets had to leave the area from
(0, 683) to (1,684, 1,573) um, against about 1,670 tracks across its edges.
That area is the logic pocket between the FIR memories to the south, the
north band above and the symbol memory, then near the centre, to the east.
The placement picture showed the main logic region as one strip between the
band and the south row, with the symbol memory standing in its middle.

The symbol memory was moved to the south edge, a channel west of DFE bank 0
(``doc/floorplan.rst``). The centre of the core is then open from the front
end to the east column. The change was reviewed against the requirements
and the plan alone; its findings F1 to F3 are in ``doc/design_review.rst``.

.. image:: route-12.png
   :width: 480

Builds
------

Each build ran the whole flow at 8 threads. The first four were judged by
sign-off on the routed layout (``--only`` with its own output folder).

.. list-table::
   :header-rows: 1

   * - build
     - change
     - global route
     - result
   * - 12a
     - symbol memory at (1,207.50, 65.28)
     - demand over the adjusted capacity 22,706 tracks (34,380 in the last
       failing build), every round passed; 0 router violations
     - slack passes; 7 pins at 1.60 ns of slew on the test_mode net to the
       reset bypass muxes, held constant by case analysis and so never
       repaired; rst_dsp_n without a port buffer, which setup repair had
       replaced by a mux; 35 clock pins at up to 154 ps at tt
   * - 12b
     - 12a with a whole channel to the core's south edge (y 114.24, finding
       F2)
     - passed
     - slack, electrical, DRC, LVS, power, IR, antennas, routing pass; 6
       clock pins at up to 157 ps at tt, all on a leaf that also clocks an
       SRAM (a clkbuf_4); the floorplan check found 59.8 um between the
       symbol memory and DFE bank 0
   * - 12c
     - 12b, port buffers kept (dont-touch), test_mode freed for the slew
       repair of the functional round
     - passed
     - slack and electrical pass; the rest of its sign-off run was lost when
       the disk filled
   * - 12d
     - 12c, each leaf that takes an SRAM clock pin gets a clkbuf_16
     - passed
     - stopped, superseded by 12e
   * - 12e
     - 12d, symbol memory one site west (60.26 um to DFE bank 0)
     - passed
     - repair on the routed layout ended at -0.13 ns of setup; not judged
   * - 12f
     - 12e, reset terms out of the three clock gate enables (RTL)
     - demand 30,324 tracks, every round passed; 0 router violations
     - clocks (27 of 27), slack within 42 ps on two ends, electrical pass;
       this is route-12's source
