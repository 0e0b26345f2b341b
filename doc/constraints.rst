Timing constraints
==================

The core is timed in three modes, each with its own SDC file in
``constraints/``. All three source ``common.sdc``, which sets the drivers,
loads, derates and the slew limit, and the functional and capture modes also
source ``crossings.sdc``, which bounds the paths between clock domains. The
sign-off configuration names the files in ``[[mode]]`` entries, with the
functional mode first.

Clocks
------

Every clock is defined on its port. The controllers and the host clock mux are
passed by case analysis on ``test_mode`` and ``scan_en``, which reaches the
select pin of every clock mux through logic alone, so no generated clock is
needed. The capture pulses come from a clock gate on the PLL clock and keep the
name of their master.

.. list-table::
   :header-rows: 1

   * - clock
     - period (ns)
     - setup uncertainty (ns)
     - hold uncertainty (ns)
     - modes
   * - ``clk_dsp``
     - 10.0
     - 0.3
     - 0.05
     - func, capture (shift: controller sequencer only)
   * - ``clk_cnv``
     - 16.276
     - 0.5
     - 0.05
     - func, capture (shift: controller sequencer only)
   * - ``clk_host``
     - 40.0
     - 1.0
     - 0.05
     - func
   * - ``scan_clk``
     - 40.0
     - 1.0
     - 0.05
     - shift (every flop), capture (clk_host flops)

The PLL clocks are also defined in shift, because they keep running there and
clock the controllers' own capture sequencers, which ``scan_en`` holds in
reset. Without them those few flops would be unclocked.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clk_dsp flops
     - clk_cnv flops
     - clk_host flops
   * - func
     - 0
     - 0
     - ``clk_dsp``
     - ``clk_cnv``
     - ``clk_host``
   * - shift
     - 1
     - 1
     - ``scan_clk``
     - ``scan_clk``
     - ``scan_clk``
   * - capture
     - 1
     - 0
     - ``clk_dsp`` pulses
     - ``clk_cnv`` pulses
     - ``scan_clk``

In capture each controller passes two pulses of its PLL clock, and only one
domain is pulsed in each capture. Paths between domains are therefore never
launched and captured at speed, so the domains are asynchronous in capture and
their crossings keep the functional bounds below.

Scan enable
-----------

Every mode holds ``scan_en`` by case analysis, so no mode times the net from
the pin to the scan enables of the scan flops and the test enables of the
clock gates. Its budget follows from the tester's rules in the interface
specification (Test mode):

* After any change the tester may pulse scan_clk 20 ns later. In shift every
  flop takes scan_clk, so the net must settle at each pin 20 ns after the
  change plus the scan_clk tree's insertion delay at that pin, less the
  pin's setup time and scan_clk's 1.0 ns uncertainty.
* After a fall, the selected controller passes its launch pulse on the third
  PLL edge, and the first edge may come at once, so the launch pulse comes
  two PLL periods after the fall: 20 ns for clk_dsp and 32.55 ns for clk_cnv,
  plus the tree's insertion delay at the pin, less setup and the clock's
  uncertainty. The clk_host flops take the tester's scan_clk pulse 20 ns
  after the fall, as after any change.

A rise needs no budget of its own, since the flops take no PLL pulse while
``scan_en`` is 1. No hold budget is needed either, because the tester holds
scan_clk low for 20 ns on both sides of a change and the controllers' gates
are closed then.

``make check-scan-enable`` times the net against these budgets on the
extracted layout at ss and ff. It frees ``scan_en``, holds the scan select of
both controllers' clock muxes at the mode's value so that the trees stay as
the mode has them, and gives the change as an input delay: 20 ns before the
next scan_clk edge with the shift constraints, and one period ahead of a PLL
edge (so two periods before the next one) with the capture constraints, each
fall timed only against the clock of its own domain. The mode's derates and
uncertainties apply. The test enables of the controllers' own pulse gates are
tied low and are the only pins left out (see the project checks, Scan
enable).

Port budgets
------------

Port delays count from the mean clock arrival at the registers
(``at_mean_arrival``), so the 4.5 ns insertion delay of the clock trees does
not enter them. Before the clock tree is built the delays count from the clock
edge. The time left inside the block is the period less the outside delay and
the setup uncertainty.

.. list-table::
   :header-rows: 1

   * - ports
     - clock (func, capture)
     - outside (ns)
     - inside (ns)
   * - ``afe_*``
     - ``clk_cnv``
     - 6.0
     - 16.276 - 6.0 - 0.5 = 9.776
   * - ``net_*``
     - ``clk_dsp``
     - 5.0
     - 10.0 - 5.0 - 0.3 = 4.7
   * - ``reg_*``
     - ``clk_host`` (func), ``scan_clk`` (capture)
     - 18.0
     - 40.0 - 18.0 - 1.0 = 21.0
   * - every port but clocks, ``test_mode`` and ``scan_en`` (shift)
     - ``scan_clk``
     - 16.0
     - 40.0 - 16.0 - 1.0 = 23.0

The register port is timed against ``scan_clk`` in capture because its flops
capture on ``scan_clk`` there. Every minimum delay is 0, so hold is checked at
the port registers with no help from outside. Every input, the clocks
included, is driven by ``sky130_fd_sc_hd__buf_4``. Outputs load 20 fF, and
50 fF on the network side, whose logic lies across the die.

Derates and limits
------------------

Cell and net delays carry 5% on-chip variation, early and late. The SRAMs have
a typical view only, which every corner reuses, so their delays carry 10%
early and late, and their setup checks 10% late. Every figure that rests on
the SRAM timing is an estimate.

The SRAM Liberty limits the address and mask pins to a 0.04 ns slew, which no
kit cell meets at the slow corner even unloaded (``buf_16`` gives about
0.036 ns with no load and 0.05 ns at 11 fF). The timer cannot give single pins
a limit of their own. A design-wide 0.4 ns took 36,000 repair buffers on the
first placement, so the design is held to the kit's own 1.5 ns instead, and
the layout reads a run-time copy of the SRAM Liberty in which those pins carry
0.4 ns, which ``buf_8`` meets up to about 150 fF at the slow corner. The SRAM
pins are listed under ``[[timing.macro_pin]]``, so sign-off holds them to the
design-wide limit only, and the 0.4 ns rests on the layout's repair. The
layout also reads a run-time copy of the LEF with an antenna gate area on
every input.

Exceptions
----------

Every asynchronous path is bounded by ``set_max_delay -ignore_clock_latency``
of 10.0 ns, the clk_dsp period and so the shorter period of every crossing,
with its hold check false. The bound counts the data path alone, launch clock
latency left out.

.. list-table::
   :header-rows: 1

   * - paths
     - modes
     - reason
   * - Gray pointers and alive flags into the first stages of the FIFO
       synchronizers
     - func, capture
     - A bound of one period keeps the pointer bits within one receiving edge
       of each other, so the synchronized pointer is never more than one step
       behind.
   * - FIFO words into the read clock's registers
     - func, capture
     - A word is written at least three receiving edges before the
       synchronized write pointer shows it.
   * - register port request and done levels into their synchronizers
     - func, capture
     - Four-phase handshake levels, taken through ``sync_cell``.
   * - request fields (``transfer_*``) and read data (``rdata_hold``)
     - func, capture
     - Each field keeps no reset, so a reset of its own domain cannot change
       it. It is held while its level is high and taken only after the
       synchronized level, two edges later.
   * - ``rst_*_n`` to the clear pins of their reset synchronizers
     - func
     - Each reset pin asserts its domain at once through the synchronizer's
       clear. Beyond the synchronizer the release is timed as recovery from
       its registers, so the bound ends at the clear pins.
   * - hold from the crossings' launching registers to D pins
     - shift
     - Every flop shifts on ``scan_clk``, so the crossings' paths run between
       the trees of different domains on one clock. While ``scan_en`` is 1
       each scan flop takes its scan input (the cell's next state is ``SCD``
       when ``SCE`` is 1), so no D pin is sampled and these hold checks are
       false. The scan shift check shifts every chain, these flops included,
       through their scan inputs.
   * - ``rst_*_n``
     - shift, capture
     - Case analysis holds every reset pin at 1. The tester keeps them high
       through shift and capture, since a reset would clear the chains, so
       the reset paths and the bypass muxes carry a constant there.
   * - ``test_cap_sel``
     - capture
     - It arms a controller through its reset pins and is set before
       ``scan_en`` falls.
   * - ``scan_in``
     - func, capture
     - It reaches only the scan data pins at the head of each chain, which the
       scan enable ignores outside shift.
   * - ``scan_out``
     - capture
     - The tester ignores the scan outputs during a capture.

Case analysis on ``test_mode`` and ``scan_en``, and on the reset pins in the
test modes, is the only other exception. In shift every other port is a timed
input or output of ``scan_clk``, and the only path exception of the shift
file is the hold exception of the crossings' D paths above.

The crossings are listed by scheme in the sign-off configuration: the pointer,
alive and handshake levels as synchronizers, the FIFO words and host fields as
qualified data, and the reset pins as resets in the functional mode.
