Chip integration
================

``utr`` reaches the chip as a hard block of 3,234 x 2,156 um in sky130hd. Its
signals are routed on met1 to met4 and end on pins at the die edge, and met5
carries only its supply straps, which are its supply pins. This guide tells
you what the hand-off views contain, how the block is clocked, supplied, reset
and tested, and what is still open.

Each figure names the run that made it, and the run records in ``runs/``
give the rest. The views and their checks come from route-22
(``runs/route-22.rst``).

.. |chains| replace:: 14

Views
-----

``make handoff`` writes the views to ``build/utr/handoff`` from the finished
layout (``build/utr/final.odb``). It runs one session of the layout tool for
each corner and mode, and each session loads the cell library of its corner
alone. A session with several corners loaded mixes them in the timing model,
so the corners are never written together.

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - you use it for
   * - ``utr.gds``
     - the block's layout with the kit's cells and SRAMs
     - the chip's GDS merge
   * - ``utr.lef``
     - abstract: pins, supply pins and obstructions
     - placement and routing of the top
   * - ``utr.v``
     - netlist without supply connections
     - flat timing and gate-level simulation
   * - ``utr_pg.v``
     - netlist with ``VPWR`` and ``VGND``
     - LVS of the chip
   * - ``utr_CORNER.spef``
     - extracted parasitics of the routed block
     - flat timing with ``utr.v``
   * - ``utr_MODE_CORNER.lib``
     - timing model of the block in one mode at one corner, with the block's
       derates in its input and clock-to-output arcs
     - timing of the top with the block as one cell
   * - ``utr_MODE_CORNER.sdc``
     - the block's constraints at its ports, budgets and the bounds of the
       asynchronous ports counted from its clock pins
     - constraining the block's ports at the top

CORNER is ``ss_100C_1v60``, ``tt_025C_1v80`` or ``ff_n40C_1v95``, and MODE is
``func``, ``shift`` or ``capture``. The parasitics use the kit's max, nominal
and min extraction rules at ss, tt and ff, with the kit's nominal via
resistances. The SRAMs have a typical Liberty view only, so every corner's
model holds them at that view, with the 10% derate that the block's
constraints put on them.

Both netlists hold every instance of the layout, the fill and tap cells
included, so that LVS sees what the GDS holds. The kit's Liberty has no fill
and tap cells, and a timer reading ``utr.v`` warns about them and leaves them
as empty boxes, which changes no timing.

Pins
----

Signal pins are on met2 at the north and south edges and on met3 at the east
and west edges. Each is 0.14 um (met2) or 0.3 um (met3) wide and reaches 0.485
um (met2) or 0.8 um (met3) into the block. Places count from the die's
southwest corner along the edge.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - ports
     - place (um)
   * - south
     - met2
     - ``clk_cnv``, ``clk_dsp``
     - 108.8, 119.8
   * - south
     - met2
     - ``afe_rx_data``, ``afe_rx_line``, ``afe_rx_valid``, ``afe_tx_data``,
       ``afe_tx_line``, ``afe_tx_valid``, in this order
     - 388.5 to 424.4
   * - west
     - met3
     - ``scan_in``
     - 41.1 to 50.7
   * - west
     - met3
     - ``test_cap_sel``, ``rst_cnv_n``, ``rst_dsp_n``, ``test_mode``
     - 295.5 to 319.9
   * - west
     - met3
     - ``scan_out``, ``scan_clk``, ``scan_en``
     - 337.6 to 398.8
   * - north
     - met2
     - ``net_btx_*``, ``net_dtx_*``, ``net_drx_*``, ``net_brx_*``
     - 2,368.3 to 2,485.2
   * - east
     - met3
     - ``clk_host``, ``rst_host_n``, ``reg_write``, ``reg_req``,
       ``reg_addr``, ``reg_ack``
     - 541.6 to 579.7
   * - east
     - met3
     - ``reg_wdata``
     - 1,005.4 to 1,047.5
   * - east
     - met3
     - ``reg_rdata``
     - 1,496.3 to 1,538.5

The abstract obstructs li1 and met1 to met4 over the whole die, except for a
notch around each pin on the pin's layer, so your wire can end on the pin. The
notch keeps the layer's spacing on every side of the pin (0.14 um on met2, 0.3
um on met3), and no other metal of the block comes nearer. The obstructions
carry the layer's minimum width as their design rule width
(``DESIGNRULEWIDTH``), since the block has only signal wires near its pins.
Without it OpenROAD's router merges the obstructions into one wide shape,
keeps the wide-metal spacing (0.28 and 0.4 um) to it and finds no access point
on the pins. The abstract leaves met5 open apart from the supply pins, since
the block has no other met5 metal.

In the GDS each pin shape stands on its metal's pin datatype (16) with a label
on the label datatype (5), and a copy on the drawing datatype (20). Without
that copy the top's wires can stop short of the pin and KLayout's DRC sees an
open.

Supplies
--------

``VPWR`` and ``VGND`` are the block's supply pins. Each is a set of 78
horizontal met5 straps, 1.6 um wide, across the whole die width, 27.2 um apart
on each net. The ``VGND`` straps are centred at y = 29.92 um plus multiples of
27.2 um, and the ``VPWR`` straps at y = 43.52 um plus multiples of 27.2 um. Run
your met5 grid on the same tracks, so that your straps meet the block's at its
west and east edges. Inside the block met4 straps, 27.14 um apart, and the
met1 rails connect them to the cells, and every SRAM's ``vccd1`` and ``vssd1``
join ``VPWR`` and ``VGND``.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - power at tt on the power run of the testbench
     - 197.9 mW (110 mA at 1.8 V)
     - route-6
   * - static IR drop, fed at every met5 pin shape
     - 0.043% on each rail, against 2% at most
     - route-6

The drop figure assumes that your grid holds every strap end at the supply.
Fed from fewer points, the block's own drop adds to that of your grid.

Clocks
------

Each clock enters on its own pin and is defined on it. ``clk_dsp`` and
``clk_cnv`` pass their on-chip clock controller, and ``clk_host`` the host
clock mux, which choose between the functional clock and ``scan_clk`` by
``test_mode``, ``scan_en`` and ``test_cap_sel``.

.. list-table::
   :header-rows: 1

   * - clock
     - period (ns)
     - uncertainty, setup / hold (ns)
     - modes
   * - ``clk_dsp``
     - 10.0
     - 0.3 / 0.05
     - func, capture; shift for the controller's sequencer only
   * - ``clk_cnv``
     - 16.276
     - 0.5 / 0.05
     - func, capture; shift for the controller's sequencer only
   * - ``clk_host``
     - 40.0
     - 1.0 / 0.05
     - func
   * - ``scan_clk``
     - 40.0
     - 1.0 / 0.05
     - shift (every register), capture (clk_host registers)

The block's clock trees are built and balanced inside it. Expect the
insertion below between the clock pin and the registers, counted with
``sky130_fd_sc_hd__buf_4`` driving the pin (route-22, from the hand-off
sessions). The reference register is the one nearest the mean arrival,
against which the port budgets count (next section), and the range is the
timing model's clock tree path at 10 ps of input slew, which carries no
derate.

.. list-table::
   :header-rows: 1

   * - clock, mode
     - reference register early / late, ss (ns)
     - tt (ns)
     - ff (ns)
     - model range, ss (ns)
   * - ``clk_dsp``, func
     - 8.28 / 9.15
     - 4.55 / 5.03
     - 2.95 / 3.26
     - 0.24 to 8.98
   * - ``clk_cnv``, func
     - 2.97 / 3.28
     - 1.61 / 1.78
     - 1.06 / 1.17
     - 0.24 to 3.18
   * - ``clk_host``, func
     - 3.10 / 3.42
     - 1.70 / 1.88
     - 1.11 / 1.23
     - 3.18 to 3.24
   * - ``clk_dsp``, capture
     - 8.63 / 9.54
     - 4.73 / 5.22
     - 3.05 / 3.37
     - 0.24 to 9.35
   * - ``clk_cnv``, capture
     - 3.32 / 3.66
     - 1.78 / 1.97
     - 1.16 / 1.28
     - 0.24 to 3.54
   * - ``scan_clk``, capture
     - 7.72 / 8.53
     - 4.19 / 4.64
     - 2.75 / 3.04
     - 8.04 to 8.10
   * - ``scan_clk``, shift
     - 8.34 / 9.22
     - 4.58 / 5.07
     - 2.97 / 3.28
     - 7.73 to 9.08

The short end of the ``clk_dsp`` and ``clk_cnv`` ranges (0.24 ns at ss) is the
controller's own capture sequencer, whose registers hang on one buffer at the
pin. The project's clock check (``make check-clocks``) reads 9.57 ns of
clk_dsp insertion in func at ss (route-22), beyond the specification's
4.5 ns (listed below), and 0.56 ns of skew, within its 0.6 ns; clk_cnv
reads 3.46 ns and 0.18 ns. Balance your own registers
that talk to the block against the reference arrival, so that the block's
port budgets hold as they were timed.

Port budgets
------------

The block's own constraints (``constraints/func.sdc``, ``shift.sdc`` and
``capture.sdc``) give every port a budget against the mean clock arrival at
the block's registers, not against the clock pin. The table repeats them from
the interface specification (section Port timing). Every input is assumed to
be driven by ``sky130_fd_sc_hd__buf_4``.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay, min / max (ns)
     - output delay, min / max (ns)
     - load (fF)
   * - ``afe_*``
     - clk_cnv (scan_clk in shift)
     - 0 / 6.0
     - 0 / 6.0
     - 20
   * - ``net_*``
     - clk_dsp (scan_clk in shift)
     - 0 / 5.0
     - 0 / 5.0
     - 50
   * - ``reg_*``
     - clk_host (scan_clk in shift and capture)
     - 0 / 18.0
     - 0 / 18.0
     - 20
   * - every other port in shift
     - scan_clk
     - 0 / 16.0
     - 0 / 16.0
     - 20

Your top sees the block as one cell, so its registers are gone, and
``utr_MODE_CORNER.sdc`` counts each budget from the block's clock pin instead
(``-reference_pin`` on the clock port). It adds the reference register's
clock arrival to each input delay and takes it from each output delay, the
late arrival for a maximum and the early one for a minimum, as the timer reads
a reference pin in the flat timing. In func at ss the ``afe_rx_*`` maximum is
therefore 6.0 + 3.28 = 9.28 ns after the clock at the ``clk_cnv`` pin
(route-22). When you instantiate the block, replace each reference port by the
block's clock pin (for example ``u_utr/clk_cnv``), so that your latency up to
the pin counts. Left on a port, the reference loses the port's driver delay in
OpenSTA. The file leaves out the block's inner exceptions, its derates (the
model carries them) and the drivers, which are your cells.

The asynchronous ports carry a bound of 10 ns (``set_max_delay
-ignore_clock_latency``) and no clocked budget: the resets in func from the
pin to their synchronizers, ``scan_in`` in func and capture and
``test_cap_sel`` in capture from the pin to the registers they reach, and
``scan_out`` in capture from its register to the pin. The timing model checks
an input against the clock pin and times an output from it, so each of its
arcs holds the clock insertion of the register at the far end.
``utr_MODE_CORNER.sdc`` therefore bounds every such port on its own line: an
input with 10 ns less the early clock arrival at the register that its worst
path reaches, and an output with 10 ns plus the late clock arrival at the
register that launches it. A comment above the constraints names that
register for each port. Your timer then reads the bound through the model as
the block's flat timing does. The flat slack at ss is what your part of each
path may use (func and capture, route-22, from the flat timing of ``make
check-handoff``).

.. list-table::
   :header-rows: 1

   * - port
     - flat slack of the 10 ns bound at ss (ns)
   * - ``rst_dsp_n``
     - 9.39
   * - ``rst_cnv_n``
     - 9.71
   * - ``rst_host_n``
     - 8.54
   * - ``scan_in``
     - 6.23 to 8.93
   * - ``test_cap_sel``
     - 8.76 and 8.80
   * - ``scan_out``
     - 4.00 to 6.32

Timing at the top
-----------------

Your top reads the block as one cell of ``utr_MODE_CORNER.lib``, beside the
cell library of the same corner, and constrains its ports with
``utr_MODE_CORNER.sdc`` after you replace each reference port by your
instance's clock pin (section Port budgets). Set your derates on your own
cells and nets and 1.0 on the block's instance, since the model already
carries the block's.

The model's setup and hold arcs at the inputs hold the block's derates (5%,
and 10% on the SRAMs) as the model writer computes them. The writer leaves the
clock-to-output arcs at the undivided delay of clock tree and data path, so
``make handoff`` scales them: each output has an early arc, the timing group
with an ``sdf_cond``, scaled by 0.95, and a late arc scaled by 1.05. A timer
takes the late arc for setup and the early one for hold, as OpenSTA does. One
derate scales the whole arc, which is right only for a path without an SRAM,
whose delay carries 10%. The outputs' agreement with the flat timing (below)
shows no such path on route-22, and a later layout with one would show a gain
in the check. The clock insertion arcs (``min_clock_tree_path`` and
``max_clock_tree_path``) stay undivided, as section Clocks gives them.

``make check-handoff`` times a small top that holds the block as one instance
of its timing model, wired port to port, with ``buf_4`` drivers on the top's
inputs, 5% derates on everything but the block, and the hand-off constraints
with the instance's clock pins as references. It compares each port's worst
slack there with the slack through the same port in the block's flat timing
(``utr.v`` with the corner's SPEF and the block's own constraints). A gain is
slack that the top shows and the flat timing does not. The table gives the
largest gain and loss of route-22.

.. list-table::
   :header-rows: 1

   * - mode
     - setup gain / loss, ss (ns)
     - hold gain / loss, ss (ns)
     - largest gain, tt / ff (ns)
   * - func
     - +0.009 / -0.010
     - +0.004 / -0.025
     - 0.004 / 0.002
   * - shift
     - +0.007 / -0.012
     - +0.003 / -0.028
     - 0.002 / 0.002
   * - capture
     - +0.008 / -0.012
     - +0.004 / -0.025
     - 0.004 / 0.002

On route-14 before the move, ``reg_wdata[16]`` gained 0.122 ns of hold at
ss. Its pin drove 1,049 um of wire to a buffer that timing-driven placement
had put on the port net, and the model holds that wire as one capacitance at
the pin. The repair rounds on the routed layout now move such a buffer to
its pin (eco-2), and every port agrees with the flat timing within the
check's limit. Flat timing at the top
takes ``utr.v`` and the corner's SPEF, read with ``read_spef -path`` and
your instance's name.

Resets
------

Each domain has an active-low reset pin, asserted asynchronously and released
through a two-flop synchronizer on the domain's clock. Hold every reset pin
low for at least 160 ns (16 clk_dsp, 10 clk_cnv and 4 clk_host cycles), alone
or together with the others. The receiving clocks of a reset's crossings must
run during the reset. After the pin rises, clk_cnv and clk_host leave reset on
the second edge of their clock and clk_dsp on the third. The interface
specification (section Resets) derives these figures and gives the first
transfer at each port. In test mode the synchronizers are bypassed and each
reset follows its pin.

Scan test
---------

The layout that the chain figures come from (route-22) has |chains| scan chains, all
shifted on ``scan_clk``. Bit ``i`` of ``scan_in`` enters chain ``i`` and bit
``i`` of ``scan_out`` leaves it, gated by ``test_mode`` so that ``scan_out``
is 0 in the functional mode. The clk_dsp chains come first, then the clk_cnv
chain and the clk_host chain, and no chain crosses a domain. The widths of
``scan_in`` and ``scan_out`` follow the count.

.. list-table::
   :header-rows: 1

   * - chains
     - flops each
     - run
   * - clk_dsp, twelve chains
     - 2,714 or 2,715
     - ``make check-floorplan`` on the placement of route-22
   * - clk_cnv
     - 1,913
     - the same
   * - clk_host
     - 86
     - the same

To shift, set ``test_mode`` and ``scan_en`` to 1 and hold the resets high,
since a reset clears the chains. Every register then takes ``scan_clk``
(25 MHz at most). A load or unload takes as many ``scan_clk`` cycles as the
longest chain has flops.

To capture, set ``test_cap_sel`` while ``scan_en`` is still 1, then lower
``scan_en``:

.. list-table::
   :header-rows: 1

   * - ``test_cap_sel``
     - capture
   * - 1
     - two ``clk_dsp`` pulses (launch and capture) from the clk_dsp controller
   * - 2
     - two ``clk_cnv`` pulses from the clk_cnv controller
   * - 0
     - one ``scan_clk`` pulse that you give to the clk_host registers
   * - 3
     - no pulse unless you pulse ``scan_clk``

The selected controller gives its launch and capture pulses on the third and
fourth PLL edges after ``scan_en`` falls (the first edge may come one edge
late), so the capture runs at the functional period. Raise ``scan_en`` again
to unload. Keep to these rules:

* Change ``scan_en`` only while ``scan_clk`` is low, and keep ``scan_clk`` low
  for at least 20 ns before and after each change.
* Keep ``scan_en`` low for at least 200 ns in a capture.
* Change ``test_cap_sel`` only while ``scan_en`` is 1.
* Change ``test_mode`` only while every domain is in reset.

The PLL clocks keep running through shift, where they clock only the
controllers' sequencers. The capture sequence is specified edge by edge in
*Clocks, resets and registers* (section Capture sequence).

Open items
----------

The block is not signed off. These items stand open in the sign-off and
project checks of route-22 (``runs/route-22.rst``), unless another run is
named. Setup, hold, recovery, slew, capacitance, DRC, LVS, antennas and IR
drop are met there.

.. list-table::
   :header-rows: 1

   * - item
     - state
   * - clock insertion, ss, extracted
     - clk_dsp 9.57 ns (func) and 9.96 ns (capture) against 4.5 ns; its
       skew (0.56 ns) and clk_cnv (3.46 and 3.84 ns, 0.18 ns) meet the
       specification. Balance your registers that talk to the block against
       the reference arrivals above
   * - utilization
     - 65.8% of the free core at the floorplan and 68.8% after placement
       against the plan's 55%, which the 7 mm2 limit on the die sets
   * - shift port register spread
     - 0.963 ns against sign-off's 1.2 ns at ss (route-22; 1.196 ns on
       eco-2), so a change of the clock trees can take it near the limit
   * - timing model derates
     - the model's output arcs are scaled by the block's 5% cell derate,
       which is right for every present output path; a path through an SRAM
       carries 10% and would be scaled too little
   * - LVS and DRC at a top
     - not run: no top with the views has been built beyond the route
       check's signal wires

Checks of the views
-------------------

``make check-handoff`` runs the five checks below on ``build/utr/handoff``.
Each prints its progress and a PASS or FAIL line, and fails when an input is
missing. The make variables ``HANDOFF_DIR``, ``HANDOFF_GDS``, ``HANDOFF_LEF``,
``HANDOFF_NETLIST`` and ``HANDOFF_PG_NETLIST`` take other views, and
``HANDOFF_SPEF_REFERENCE`` names a folder of sign-off's parasitics
(``CORNER.spef``) for the SPEF check to compare with.

.. list-table::
   :header-rows: 1

   * - target
     - what it does
     - route-22
   * - ``check-handoff-layout``
     - Reads the GDS in KLayout and the LEF. The GDS has one top cell
       ``utr`` with the LEF's size as its boundary, no empty cell, one label
       for each port and supply on a pin shape of its layer, and a drawing
       copy of every pin shape. The LEF is a block of class ``BLOCK`` with a
       pin for each port of ``utr.v`` in the netlist's direction, on met2 or
       met3 at the edge that the pin placement gives its group, and with the
       same shape as the GDS pin under the port's label. ``VPWR`` and
       ``VGND`` are power and ground pins on met5 whose union is the GDS's
       met5 pin shapes. met1 to met4 are obstructed everywhere except within
       1 um of a pin and never over one, block metal left open near a pin
       touches that pin, and no met5 obstruction covers a supply pin
     - PASS: 218 signal pins, 156 supply straps
   * - ``check-handoff-route``
     - Builds a top in OpenROAD with the block from its LEF on the top's
       tracks, 20 um from a die edge on every side, places a top pin for each
       port next to the block's, and routes them with the global and detailed
       router on met1 to met4. Every net must be routed with no violation
     - PASS: 218 nets, no violation
   * - ``check-handoff-netlist``
     - Parses both netlists and the flow's ``final.v``. The supply netlist adds
       exactly the ``VPWR`` and ``VGND`` ports, all three hold the same
       instances with the same signal connections, and every supply pin of
       every cell (from the kit's LEF and the SRAM views) is on ``VPWR`` or
       ``VGND`` as its use says, and absent from ``utr.v``
     - PASS: 387,017 instances, 1,465,282 supply pins
   * - ``check-handoff-spef``
     - Reads the three SPEF files. Each names design ``utr`` in ns, all hold
       the same nets, and the total capacitance falls from ss to ff. With a
       reference folder, each corner's total lies nearest the reference of its
       own corner, and no net is missing
     - PASS: 127,800 nets, with 1,846, 1,677 and 1,480 pF
   * - ``check-handoff-timing``
     - For each mode and corner, times ``utr.v`` flat in OpenSTA with the
       corner's SPEF and the block's own SDC, where every loaded net must be
       annotated, and the top on the timing model with the hand-off SDC.
       Fails on a port with a budget or a bound that the flat timing checks
       and the top does not, on a ``check_setup`` item of the top for a port
       with a budget, and on a top gain over 0.05 ns. The model must have
       clock insertion arcs on every clock pin, and setup and hold or
       clock-to-output arcs from the budget's clock on every port that the
       flat timing checks. Clock ports are left out of the slack comparison,
       and the ports held by case analysis are printed and not judged
     - PASS in every mode and corner, largest gain 0.009 ns and loss
       -0.028 ns (section Timing at the top). On route-14 before the port
       buffer move it failed on the hold gain of ``reg_wdata[16]``, 0.122 ns
       at ss

The timer in the timing check runs on one thread, because with four it gave no
slack at the model's input ports. Not checked here: the antenna figures of the
LEF pins, a supply grid of a top joined to the met5 pins, DRC and LVS of the
views at a top, and a gate-level simulation on ``utr.v``.

``make check-handoff-cases`` writes a faulty copy of each view to
``build/checks/handoff/bad`` and runs the matching check on it, which must
fail. The timing cases are run in func at ff, where the real views pass. It
ran on the views of eco-2 with the result below. On route-22's views every
faulty copy was rejected again by the same check, and the figures below were
not read again.

.. list-table::
   :header-rows: 1

   * - faulty view
     - check
     - result
   * - ``utr.gds`` with the drawing copy of the 218 met2 and met3 pin shapes
       removed
     - layout
     - FAIL: pin shapes with no drawing copy on met2 and met3
   * - ``utr.lef`` as the router writes it, with obstructions over the whole
       die on every layer
     - layout
     - FAIL: obstructions over the 102 met2 and 116 met3 pins and over the
       supply pins
   * - ``utr.lef`` with the obstructions' design rule width removed
     - route
     - FAIL: the router finds no access point on ``afe_rx_data[0]`` (DRT-0073)
   * - ``utr_pg.v`` with one diode's ``VPWR`` on ``VGND``
     - netlist
     - FAIL: supply connections
   * - SPEF of ss and ff swapped
     - SPEF
     - FAIL: total capacitance rises from ss to ff
   * - ``utr_func_ff_n40C_1v95.sdc`` with the budgets kept and the reference
       registers dropped
     - timing
     - FAIL: setup gain 3.51 ns (``net_brx_ready``) and hold gain 3.17 ns
       (``net_drx_line[3]``)
   * - ``utr_func_ff_n40C_1v95.lib`` without its six clock insertion arcs
     - timing
     - FAIL: no clock insertion on ``clk_dsp``, ``clk_cnv`` and ``clk_host``
   * - ``utr_func_ff_n40C_1v95.lib`` as the model writer leaves it, with
       undivided clock-to-output arcs
     - timing
     - FAIL: setup gain 0.210 ns and hold gain 0.204 ns (``net_dtx_ready``)
       at the outputs
   * - ``utr_func_ff_n40C_1v95.sdc`` with every asynchronous bound at the
       block's 10 ns
     - timing
     - FAIL: setup gain 3.10 ns on ``scan_in[0]``

The abstract as the router writes it, with obstructions over the pins, routes
clean in the route check, since OpenROAD's router lets a block's own pins
through its obstructions. Other tools of your flow may not, so the layout
check rejects it.

A fast model from a session with both corners loaded was tried as a faulty
timing view too. Its clock-to-output tables took longer values at the larger
loads (3.81 ns against 3.07 ns for ``afe_tx_valid`` at the largest), but at
the block's 20 fF loads the top's slack moved by 5 ps or less, so the top
check does not tell it from the real model. The views are still written one
corner a session, since your loads may be larger.
