route-19: soft blockages on the west strip of the north band overflow global routing
=====================================================================================

route-18 left one net over the slew limit, in the channel west of echo bank
3. A count of route-18's final layout placed part of the cause in the strip
between the half-channel blockages of the band's west banks and the core's
west edge, about 30 um wide, which no fence or blockage covered. The placer
had filled it, and a strip of about 40 um along the core's north edge, with
the receive buffer's flops and clock gates. Each of the receive buffer's 64
gated banks has 96 flops, and in route-18 the flops of one bank spread over
up to 800 by 1,650 um, from the centre of the core to its northwest corner.
The gate of line 19's first block buffer stood at (49, 1,722) um, west of
echo bank 0, and its clock and enable nets ran the west channel.

This trial added one soft blockage over the west strip, from 30 um under
echo bank 3 to the top of echo bank 0, on route-18's synthesized netlist.
The strip along the north edge was left open, since it lies 70 um from the
top row and the rule that the trial added reached 62 um. It was run from
the floorplan to the first repair round of global routing, at the flow's
eight threads, in a build of its own. It was not taken into the flow.

Placement moved the receive buffer's cells out of the west strip, and most
of those in the north strip, into the core south of the band. The tap
engine's cells there moved east to make room:

.. list-table::
   :header-rows: 1

   * - cell area (um2)
     - route-18, final
     - route-19, placed
   * - receive buffer, west strip beside the band
     - 15,990
     - 788
   * - receive buffer, north strip (y above 2,100 um)
     - 20,571
     - 5,019
   * - receive buffer, core from x 45 to 1,200 um, y 735 to 1,134 um
     - 92,885
     - 131,874
   * - tap engine, same part of the core
     - 53,963
     - 23,399

Utilization rose from 65.8% to 66.7% at the floorplan and from 69.1% to 70.0%
after placement, and was 74.3% after the clock trees in both runs.

Global routing then crowded the east half of the band instead. The first
global route had 16,563 gcell edges over the adjusted capacity by 34,641
tracks, against 15,391 and 26,749 on route-18, with the peak at (1,546,
1,228) um, in the channel between echo banks 4 and 5. After the first repair
round the router reported 394 gcell edges short of free tracks and 1,685 nets
that had to cross into the area between echo bank 4 and the east column,
against 1,500 tracks, and it stopped with overflow (``tools/log_excerpts.rst``).
Setup before repair was -3.93 ns, as on route-18 at that step.

So the strip's logic cannot simply be moved into the core: the cells that
leave the west edge push the tap engine's lanes towards the gap between the
band and the east column, which has no tracks to spare (the band trial of
route-18 overflowed there too). The net was mended on the routed layout
instead (``eco-3.rst``).
