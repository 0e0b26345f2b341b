Specification of the U-interface transceiver core
=================================================

The core terminates up to 32 ISDN U-interface lines with the 4B3T (MMS43) line
code. It receives line-tagged samples from the analog front ends, cancels the
echo of its own transmit signal, recovers the far end's timing, equalizes with a
decision feedback equalizer and slices ternary symbols, then decodes and
descrambles the 120-symbol frames into B and D octets for the network side. The
transmit direction runs the other way, from network octets through the
scrambler, the MMS43 encoder and the pulse shaper to 12-bit DAC codes. One shared
tap engine serves every line in turn, one block of three symbols per visit.

The core is one flat block, ``utr``, in sky130hd with 14 SRAM macros. It is
handed to chip integration as GDS, netlist, SDC for each mode, Liberty and LEF.
The number of lines is the parameter ``LINES`` (16 to 32, 32 as built).

The signals at the ports and the registers are specified in the interface
specification. The units and the signals between them are in the unit
interfaces. The sections below cover the data flow, the clocks and the sizes
from which the floorplan and the budgets are derived.

.. contents::
   :local:

Data flow
---------

Each line runs at 120 kbaud. A block of three symbols lasts 25 us, which is
1,536 clk_cnv cycles and 2,500 clk_dsp cycles.

.. list-table::
   :header-rows: 1

   * - quantity
     - per line
     - for 32 lines
   * - AFE samples, receive and transmit
     - 480 kS/s, one every 128 clk_cnv cycles
     - one every 4 clk_cnv cycles
   * - T/2 samples after the FIR
     - 240 kS/s, six a block
     - 7.68 MS/s
   * - symbols
     - 120 kbaud, one every 512 clk_cnv cycles
     - 3.84 MBd
   * - visits
     - one a block
     - one every 78 clk_dsp cycles (2,496 a round)

Receive path of one visit: the six T/2 samples of line L, minus the six echo
estimates, enter the interpolator, which gives three symbol-spaced samples. The
AGC scales them, the DFE sums are subtracted, and the slicer resolves the three
symbols. ``line_rx`` finds the frame and the code-word phase, decodes and
descrambles, and passes octets to ``net_if``. In the same visit ``line_tx``
builds the line's next three transmit symbols, which the tap engine appends to
the line's transmit history and ``tx_shaper`` sends on its fixed schedule.

A round of 32 visits takes 2,496 clk_dsp cycles against a block time of 2,500,
so about one slot in 625 finds no complete block and stays idle. That margin of
1,600 ppm covers the tolerance of the two PLLs. Slots overlap in a pipeline, so
one line's slicing and decoding run during the next line's pass.

Details of each unit are in these sections:

.. toctree::
   :maxdepth: 1

   units
   spec/front_end
   spec/receive
   spec/tap_engine
   spec/line_coder
   spec/control

Sizes
-----

.. list-table::
   :header-rows: 1

   * - item
     - derivation
     - size
   * - echo coefficients
     - 64 symbol delays at T/2
     - 128 per line, 16 per line in each of 8 banks of 512 words
   * - DFE taps
     - 48 taps
     - 16 per line in each of 3 banks of 512 words
   * - coefficient pass
     - one word per bank per cycle
     - 16 cycles of the 78-cycle slot
   * - FIR load
     - 32 lines x 240 kS/s x 32 taps
     - 245.8 M products/s, four multipliers at 61.44 MHz
   * - FIR memory reads
     - 16 words of two samples per output
     - two a cycle, both read ports
   * - symbol memory
     - 76 transmit symbols and 51 decisions of two bits
     - 254 bits, 8 words per line
   * - receive buffer
     - two blocks to cover the visit drift of up to one round
     - 12 x 16 bits per line
   * - transmit queue
     - one block plus the drift of up to one round
     - 6 pending symbols per line

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
     - domain
   * - clk_dsp
     - 10.0 ns
     - chip PLL, southwest pin, through ``u_occ_dsp``
     - tap engine, receive chain, line coder, network side, registers
   * - clk_cnv
     - 16.276 ns
     - AFE PLL, southwest pin, through ``u_occ_cnv``
     - AFE interface, FIR, pulse shaper
   * - clk_host
     - 40.0 ns
     - card controller, east pin, through ``u_host_clock_mux``
     - host handshake
   * - scan_clk
     - 40.0 ns
     - west test pin
     - every flop in shift, clk_host flops in capture

The three clocks of the functional mode are asynchronous to each other. The
only crossings are the two sample FIFOs and the register handshake.

In the functional mode (``test_mode`` 0) each controller passes its PLL clock.
In scan shift (``test_mode`` 1, ``scan_en`` 1) every flop shifts on scan_clk
through 14 chains: twelve in clk_dsp, one in clk_cnv and one in clk_host. In
at-speed capture (``test_mode`` 1, ``scan_en`` 0) the controller that
``test_cap_sel`` selects (1 for clk_dsp, 2 for clk_cnv) passes exactly two
pulses of its PLL clock, and with ``test_cap_sel`` 0 the clk_host flops take one
scan_clk pulse from the tester while both controllers stay low. The capture
sequence is specified in the control section.

Clock insertion budget
~~~~~~~~~~~~~~~~~~~~~~

The insertion delay of clk_dsp and clk_cnv is limited to 4.5 ns at the slow
corner, from the clock pin through the controller to every register and SRAM
clock pin, in the functional and capture modes. Skew within each clock is
limited to 0.6 ns, so every branch is padded to the farthest one, and the
farthest sink sets the insertion delay. For clk_dsp that is the north bank of
the east column, about 3.0 mm east and 1.9 mm north of the clock pin, and the
gated per-line registers in the northeast of the core.

The budget below adds the delays measured at ss on the route-7 layout with
sign-off's parasitics, and for the trunk the delay per millimetre of the
hand-placed tree of run cts-1.

.. list-table::
   :header-rows: 1

   * - stage
     - clk_dsp at ss
     - note
   * - clock pin and port net
     - 0.27 ns
     - input transition of the chip's clock driver
   * - root buffer on the port net
     - 0.42 ns
     - ``clkbuf_16``, drives the controller and its sequencer buffer
   * - controller, capture and scan muxes
     - 0.83 ns
     - ``mux2_1`` then ``mux2_8``
   * - trunk, 4.9 mm of wire to the farthest bank
     - 1.8 ns
     - pairs of ``clkinv_16`` about 0.9 mm apart, 0.37 ns per mm
   * - per-line clock gate
     - 0.54 ns
     - ``sdlclkp_4``
   * - leaf stage
     - 0.45 ns
     - one ``clkbuf_16`` level, at most about 30 registers a buffer
   * - sum
     - 4.31 ns
     -

The sum leaves about 0.2 ns for wire that detours round the SRAMs and for
the imbalance of gated branches, so 4.5 ns is reached only when the trunk runs
straight through the macro channels, each clock gate stands at its registers
and the gated registers hang on one leaf level. A root buffer sized into the
controller's mux instead of on the port net would give back about 0.3 ns.
clk_cnv reaches less than 1 mm from its pin and needs about 3 ns by the same
sum.

The tree builder's clk_dsp tree on route-7 takes 9.86 ns. It places 13
buffer levels between the controller and the clock gates (6.1 ns, about
1.2 ns per mm, since it pads near branches to far ones on each level) and up
to four levels behind a gate (2.0 ns), because placement leaves a per-line
clock gate a median 300 um from its registers.

The designed trunk of run cts-3 (build 81cec2d) measured the stages below
on its extracted layout at ss, on the path to its earliest register, which
has no delay cell behind the tap. Its latest register comes 1.15 ns later,
and that spread, not the stages, now sets the insertion delay.

.. list-table::
   :header-rows: 1

   * - stage
     - clk_dsp at ss, cts-3
     - note
   * - clock pin and port net
     - 0.28 ns
     -
   * - root buffer on the port net
     - 0.43 ns
     - ``clkbuf_16``
   * - controller, capture and scan muxes
     - 0.76 ns
     - the scan mux drives the first trunk inverter
   * - trunk to the hub, 2.3 mm
     - 0.49 ns
     - four ``clkinv_16``
   * - hub buffer
     - 0.44 ns
     - ``clkbuf_16`` driving four branches
   * - branch to the tap
     - 0.41 ns
     - four ``clkinv_16``
   * - tap buffer and the builder's root below it
     - 0.47 ns
     - two ``clkbuf_16``
   * - per-line clock gate
     - 0.33 ns
     - ``sdlclkp_4``, or a copy of it at its registers
   * - leaf stage behind the gate
     - 0.23 ns
     - one ``clkbuf_16``
   * - sum, without delay cells
     - 3.84 ns
     - the registers arrive at 5.10 to 6.25 ns with the delay cells

The stages fit the budget: the inverter trunk takes about 0.2 ns per mm at
sign-off. The 1.27 ns of delay cells ahead of this tap, and the spread of
1.15 ns, come from balancing the taps on the layout tool's timing, which
reads each ``clkinv_16`` stage 0.1 to 0.3 ns slower than sign-off does.

The flow's trees are built by the tree builder from controllers fenced at the
clock pins (floorplan section, Clock controllers). The builder prices the
trunks on met3 and met4, the layers on which they are routed, and the router
may also put clock nets on met2, which the channel west of echo bank 3 needs.
Priced with met2 among the clock layers, whose resistance is 5.7 times that of
met3 and met4, the builder padded the clk_cnv tree with levels that its
routed trunks do not need (runs route-18 and route-21).

The builder balances its leaves on the router's own timing, which reads the
long clk_dsp branches faster than sign-off's parasitics do, so some of its
leaves come out early on the extracted layout. The
first two repair rounds on the routed layout therefore even out the leaves
of both fast clocks on sign-off's parasitics. Each leaf whose first register
comes more than 0.55 ns ahead of the clock's latest register or SRAM clock
pin gets a clock buffer in front of its registers, which
delays them by about one stage, and the second round lifts the leaves that
the first left short. The later rounds then repair hold and setup around
the moved registers. clk_dsp's registers and SRAM clock pins then arrive
within 0.56 ns of one another at ss (route-22).

Floorplan
---------

The die is 3,234 x 2,156 um (6.97 mm2), long side east-west. The eleven
coefficient banks line the north and east edges, where their channels carry the
pin registers of each bank, and the logic fills the core between them. The AFE
interface and both fast clocks enter at the southwest corner, the network
streams on the north edge and the register port on the east edge. The
floorplan, the pins and the power grid are derived in the floorplan section.

.. toctree::
   :maxdepth: 1

   floorplan
   constraints
   interface
   design_review
   verification
   checks
