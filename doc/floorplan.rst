Floorplan
=========

The block is a rectangle of 3,234 x 2,156 um (6.97 mm2, an aspect ratio of
1.5) with its origin at the southwest corner. Eleven coefficient banks line
the north and east edges, the symbol memory stands on the south edge between
the front end and DFE bank 0, and the two FIR memories stand north of the AFE
pins. The logic fills the core between them. This page gives the
places and sizes that ``flow/floorplan.tcl``, ``flow/pins.tcl`` and
``flow/pdn.tcl`` build, and how they follow from the data flow.

Die and core
------------

The core keeps a margin of about 15 um to the die edge, rounded onto the
placement grid of the ``unithd`` site (0.46 x 2.72 um), so every row is whole.

.. list-table::
   :header-rows: 1

   * - item
     - lower left (um)
     - upper right (um)
     - area (mm2)
   * - die
     - 0, 0
     - 3,234.00, 2,156.00
     - 6.973
   * - core
     - 15.18, 16.32
     - 3,218.62, 2,140.64
     - 6.805

Macros
------

All 14 macros are placed unrotated (R0) and fixed. A 512 x 32 bank measures
683.1 x 416.54 um and a 256 x 32 memory 479.78 x 397.5 um. Each macro has
pins on all four sides: port 0 on the bottom edge and the lower part of the
left edge, port 1 on the top edge, the lower part of the right edge and the
bottom edge near the right corner. The macro blocks met1 to met4, so every
macro keeps a channel of at least 60 um on each side (45 um along the east
edge of the die, which carries only the right-edge pins of the east column,
and 59.8 um to the core's west edge, where the band starts on the site grid).

Each macro's bottom edge lies on a row boundary, so the rows beside it are
whole and keep their taps. Among those places the script takes the one
nearest the planned place whose top edge lies within 0.5 um of a point 0.8 um
above a multiple of 6.9 um, where columns of these SRAMs have routed cleanly.
That moves a macro by up to about 20 um from the planned place and makes some
channels wider than 60 um, never narrower.

The scripts find the macros by their master and hierarchy: the 512 x 32 banks
of ``u_tap_engine`` whose names hold ``echo`` or ``dfe``, the 256 x 32
memory of ``u_tap_engine`` (symbol memory) and the two of ``u_rx_fir``.

.. list-table::
   :header-rows: 1

   * - macro
     - slot
     - lower left (um)
     - top edge (um)
   * - echo banks 0, 1, 2
     - north band, top row, west to east
     - (74.98, 878.14, 1,681.30), 1,653.76
     - 2,070.30
   * - echo banks 3, 4, 5
     - north band, bottom row, west to east
     - (74.98, 878.14, 1,681.30), 1,164.16
     - 1,580.70
   * - echo bank 6
     - east column, top
     - 2,490.44, 1,585.76
     - 2,002.30
   * - echo bank 7
     - east column, third from the south
     - 2,490.44, 1,074.40
     - 1,490.94
   * - DFE bank 2
     - east column, second from the south
     - 2,490.44, 584.80
     - 1,001.34
   * - DFE bank 1
     - east column, south
     - 2,490.44, 95.20
     - 511.74
   * - DFE bank 0
     - southeast corner of the core, west of the east column
     - 1,747.08, 95.20
     - 511.74
   * - symbol memory
     - south edge, a channel west of DFE bank 0
     - 1,207.50, 65.28
     - 462.78
   * - FIR memory, even phase
     - west, north of the AFE pins
     - 74.98, 334.56
     - 732.06
   * - FIR memory, odd phase
     - west, north of the AFE pins
     - 615.02, 334.56
     - 732.06

The east column stands 45 um inside the core's east edge. The band's top
row ends 70 um under the core's top edge, where the north pins and their
wires run. The band's columns stand 120 um apart, two channels, and its
rows 60 um. A top row bank gives its read data out of its top edge and
takes its write data in at its bottom edge, so the nets of each top row
lane cross the bottom row twice. With 60 um between the columns, global
routing sent many of them round the band.

The assignment follows the data flow. The eight echo lanes add into one
adder tree whose result the interpolator takes, so the echo banks fill the
north band and the top of the east column in order, and the tree runs along
the band towards the centre. DFE bank 0 holds taps 1 and 2, which the slicer
uses in its one-cycle decision loop, so it takes the slot nearest the centre.
DFE banks 1 and 2 stand beside it at the south end of the east column, where
the decisions and DFE errors from the slicer have the shortest way. The symbol
memory feeds every lane at the start of a pass. It first stood near the
centre, next to the slicer and the accumulators, with the north band above
it and the FIR memories to its west. The logic west of it then sat in a
pocket whose edges gave about 1,670 routing tracks to 1,935 nets that had to
leave it, and global routing overflowed there whenever synthesis changed a
little. On the south edge, a channel west of DFE bank 0, the memory leaves
the centre of the core open from the front end to the east column. In the
first build so placed (route-12a), the global router's demand over its
adjusted capacity (the capacity left after the layer adjustments, with free
tracks still on every edge) fell from 34,380 to 22,706 tracks, and every
global route passed. Its read data take about 500 um more wire to the lanes
and the slicer, which the slack check of route-12 times.
The FIR memories belong to the clk_cnv
front end, which lies between them and the AFE pins on the south edge.

Channels and pin registers
--------------------------

Each wrapper's pin registers are fenced in its channel next to the pins they
serve: the capture registers along the ``dout1`` pins on the top edge, the
port 0 input registers along the bottom and left edges, and the port 1
address registers along the right edge. The capture registers must stay
within the 27.6 fF that ``dout1`` can drive, about 150 um of wire, because
no logic may stand between the macro and them. A flop is fenced where its
output drives a macro input or its data input takes a macro output, so the
fences follow the netlist and not register names. The flow fences 1,142
registers, 82 a macro: 34 on the top edge, 34 on the bottom edge and 7 on
each side edge (33 on the top and bottom edges of a 256 x 32 memory). Each
fence runs along its pins with 10 um to spare at each end, and the rest of
the strip is covered by a soft placement blockage, which keeps other logic
out during global placement and leaves room for the wires into the macro.
The halo around each macro is 2 um, and rows are cut there.

The depth of each strip follows from the wires that must run in it. The
macros block met1 to met4, so a channel between two macros carries the nets
of both facing pin rows along its length to its mouths. Between the band's
rows that is 68 pin nets and the 68 nets from their registers to the logic.
The 56 um between the halos give about 90 met1 and 74 met3 tracks after the
global router's layer adjustments, 164 in all, so a channel of 60 um carries
that demand with about a sixth to spare, and each macro takes half of it
(30 um less the halo) on every side that faces another macro or the core
edge. Between the band's columns, 120 um apart, the strips take 30 um along
each macro and leave the middle 60 um to the logic.

A side that faces open logic, with no macro or core edge within three
channels (180 um), carries no wires along it, because its pin nets leave
straight into the logic. Such a side needs only a fence that holds its pin
registers at half density, four rows at least (12.9 um with the halo),
because the repairs add buffers and larger cells inside the fence, and a
band of three rows (8.16 um) of soft blockage outside it, where the repairs
after global placement find rows for diodes and buffers beside the wires.
Ten sides qualify: the bottom edges of the band's bottom row, the top edges
of DFE bank 0 and the symbol memory, the west edge of DFE bank 2 and both
long edges of the FIR memories. Their strips would be 21.0 um deep (29.5 um
on DFE bank 2, whose seven registers need two of the widest flop side by
side).

The flow keeps the full strip on every side. The shallower strips were
built as route-15 (``runs/route-15.rst``), which gained 0.055 mm2 of free
core and 1.7 points of utilization, but at the flow's eight threads its
routed layout missed setup by 0.18 ns in clk_dsp, from a receive buffer's
full flag to the visit sample register. Without the band, an earlier try
kept 45 antenna faults that the repair could not mend for want of rows near
the wires.

The strip of about 30 um between the band's west strips and the core's west
edge is left open to all logic. The placer fills it with part of the receive
buffer, whose nets then crowd the channel west of echo bank 3, the only way
north along the west edge. A soft blockage there (route-19) moved those
cells into the core, where they pushed the tap engine's lanes east, and
global routing overflowed between the band and the east column. So the strip
stays open, and the repair rounds on the routed layout give any net that
still misses the slew limit after repair twice the wire width and route it
again (eco-3), which keeps such a net in its channel.

Pins
----

Signal pins are on met3 (east and west edges) and met2 (north and south
edges), at least two tracks apart. met5 carries only the supply.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - place (um along the edge)
   * - ``clk_dsp``, ``clk_cnv``
     - south
     - 40 to 160, next to the clock controllers
   * - ``afe_*``
     - south
     - 200 to 1,150, in order, under the front end, west of the symbol
       memory
   * - ``scan_*``, ``test_*``, ``rst_dsp_n``, ``rst_cnv_n``
     - west
     - 40 to 400
   * - ``net_*``
     - north
     - the gap between the band and the east column
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_ack``, ``clk_host``,
       ``rst_host_n``
     - east
     - the channel above the southmost bank of the east column
   * - ``reg_wdata``
     - east
     - the next channel to the north
   * - ``reg_rdata``
     - east
     - the third channel from the south

The script takes the gaps and channels from the placed macros, 4 um inside
their edges. The network pins stood first in the three gaps of the band's top
row. The transmit streams then drew their logic into the strip above the
band, and global routing overflowed there at both narrow gaps, so all four
streams share the wide gap.

Clock controllers
-----------------

Both clock controllers (``u_occ_dsp`` and ``u_occ_cnv``, 14 cells) are
fenced in a box of 80 x 27 um at the clock pins, in the core's southwest
corner. Each PLL clock then reaches its controller on a port net of about
0.02 pF, and both trees start at the corner. Left to the placer, the
controllers were drawn 320 to 450 um up the west edge towards the test pins,
and each port net carried 0.10 pF with 0.45 ns of input slew at ss, which
put the root of each tree about 0.4 ns later.

Power grid
----------

The supply nets are ``VPWR`` and ``VGND``. Every cell's ``VPWR`` and ``VPB``,
and every SRAM's ``vccd1``, join ``VPWR``; ``VGND``, ``VNB`` and ``vssd1``
join ``VGND``.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pitch (um)
     - extent
   * - met1
     - horizontal rails
     - 0.48
     - 5.44 (each row boundary)
     - core rows
   * - met4
     - vertical straps
     - 1.6
     - 27.14
     - core, cut at the macros
   * - met5
     - horizontal straps, the block's supply pins
     - 1.6
     - 27.2
     - the whole die

The SRAMs carry their own rings on met3 and met4. The met5 straps that cross
a macro connect to its met4 ring by vias. Tap cells
(``sky130_fd_sc_hd__tapvpwrvgnd_1``) stand every 14 um in each row.

Utilization
-----------

Utilization is the standard-cell area, taps included and fill excluded, over
the core area left free by the macros with their halos and the channels (the
soft blockages and fences that the floorplan draws). The pin registers are
fenced in the channels, so they are counted with the channels and left out
of the cell area. The starting figure is taken on the floorplan, where the
cells are those of synthesis with their scan flops and the taps, and the
specification sets it at 55%. The figures below are from the floorplan check
(``make check-floorplan``).

.. list-table::
   :header-rows: 1

   * - item
     - route-14 (mm2)
     - route-15 (mm2)
   * - core
     - 6.805
     - 6.805
   * - macros with 2 um halos
     - 3.761
     - 3.761
   * - channels (fences and blockages)
     - 0.875
     - 0.820
   * - free core
     - 2.169
     - 2.224
   * - cells and taps at the floorplan, outside the fences
     - 1.426 (65.8%)
     - 1.426 (64.1%)
   * - cells and taps after placement, outside the fences
     - 1.494 (68.9%)
     - 1.495 (67.2%)

The plan's 55% cannot be met under the specification's 7 mm2. The cells are
1.6 times the plan's estimate of 0.9 mm2, and scan flops make 0.94 mm2 of
the 1.43 mm2 at the floorplan. At 55% the starting cells need 2.59 mm2 of
free core, 0.37 mm2 more than this outline gives, which with the same macros
and channels makes a die of about 7.35 mm2. Recovering area in the logic
cannot close the gap either: 55% needs 0.20 mm2 less cell area, about 47% of
the 0.43 mm2 that is neither a flop nor a tap, where resizing non-critical
gates typically saves a few percent. The placement repairs add about 3
points, the clock trees and timing repair about 5 more, and routing with the
test modes' hold repair about 3 more.

The layout routes at this utilization with no router violations. The
first full-size layout needed 36,433 buffers for a design-wide slew limit of
0.4 ns. With the kit's 1.5 ns limit, and 0.4 ns kept on the SRAM address,
mask and chip select pins alone, placement adds about 600.
