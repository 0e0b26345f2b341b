Project checks
==============

Sign-off judges timing, layout, equivalence and the testbench. Nine short
checks of the project cover what it does not measure: the floorplan and scan
targets, a scan shift through every chain, the clock controllers in the final
netlist, unknown outputs after reset, the clock trees, the scan enable net's
timing, the receive chain's
units against the reference model, and the core's ``chain`` and ``buffers``
runs against their cases in the team's simulator. Each check prints its
progress, ends with a PASS or FAIL line and exits non-zero when it fails or
when its input is missing. A check that cannot run fails.

Running the checks
------------------

The make targets stand in ``checks/checks.mk``, which the top Makefile
includes. They read the layout build folder and never rebuild it, so you run
the flow first. ``check-receive``, ``check-chain`` and ``check-buffers`` need
only the RTL. Logs go to ``build/checks``.

.. list-table::
   :header-rows: 1

   * - target
     - input (make variable, default)
     - tool
   * - ``check-floorplan``
     - ``FLOORPLAN_DEF``, the placed DEF, and ``FLOORPLAN_START_DEF``, the
       floorplan's DEF
     - OpenROAD with the kit's LEF views
   * - ``check-scan``
     - ``SCAN_NETLIST``, the final netlist, else the placed one
     - OpenROAD to trace the chains, the simulator to shift them
   * - ``check-occ``
     - ``OCC_NETLIST``, the final netlist
     - OpenROAD to pick leaf clock pins, the simulator
   * - ``check-xprop``
     - the RTL and ``XPROP_NETLIST``, the synthesized netlist
     - the simulator, in four states
   * - ``check-clocks``
     - ``CLOCKS_DEF``, the final DEF, else the one after clock tree
       synthesis, else the placed one; ``CLOCKS_SPEF_ss`` and
       ``CLOCKS_SPEF_ff`` where extracted parasitics exist
     - OpenROAD
   * - ``check-scan-enable``
     - ``SCAN_ENABLE_DEF``, the final DEF, with ``CLOCKS_SPEF_ss`` and
       ``CLOCKS_SPEF_ff``
     - OpenROAD
   * - ``check-receive``
     - the RTL and the cases in ``tests/cases``
     - the reference model, the simulator (see the verification section,
       Receive chain against the reference)
   * - ``check-chain``
     - the RTL, the core's bench and the cases in ``tests/cases``
     - the reference model, the simulator (see the verification section,
       Chain run)
   * - ``check-buffers``
     - the RTL, the core's bench and the cases in ``tests/cases``
     - the reference model, the simulator (see the verification section,
       Buffers run)
   * - ``checks``
     - all of the above
     -

Every gate-level simulation uses the kit's cell models with ``FUNCTIONAL``
defined and no unit delay, and run-time copies of the kit's SRAM models. The
copies are quiet, and their memory array is declared ahead of its first use so
that Icarus Verilog accepts them.

Floorplan and scan
------------------

``checks/floorplan.tcl`` reads a DEF on the kit's LEF views and the flow's
settings (``flow/config.tcl``, read as text). It checks the items below
against the specification (sections Floorplan and Test). ``check-floorplan``
runs it twice: on the floorplan's DEF (``CHECK_STAGE=floorplan``), where it
judges the starting utilization and leaves the chain items out, since the
chains are stitched at placement, and on the placed DEF, where it judges
every item. Where a layout has no chains yet, ``CHECK_CHAINS=0`` leaves the
chain items out and the output says so.

.. list-table::
   :header-rows: 1

   * - item
     - limit
   * - die
     - under 7 mm2, 1.5:1 within 1%, long side east-west, origin at 0,0
   * - macros
     - 14, each fixed, orientation R0, inside the core, its origin on the
       site and row grid
   * - channels
     - at least 60 um between any two macros and from the north, south and
       west edges, 45 um from the east edge
   * - pin sides
     - ``afe_*`` south edge, west half; ``clk_dsp`` and ``clk_cnv`` within
       200 um of the southwest corner along the south or west edge;
       ``net_*`` north; ``reg_*``, ``clk_host`` and ``rst_host_n`` east;
       ``scan_*`` and ``test_*`` west
   * - pin layers
     - every signal pin shape on met1 to met4
   * - keep-outs
     - no standard cell overlaps a macro grown by the flow's halo
   * - starting utilization (floorplan)
     - at most 55%, the specification's starting figure
   * - utilization (placement)
     - 45% to 68%, the floorplan's range after the placement repairs
   * - chains
     - 14, each traced from ``scan_in[i]`` through the SCD pins (across
       buffers, inverters and the output gate) to ``scan_out[i]``, every scan
       flop on exactly one chain
   * - chain length
     - at most 3,000 flops
   * - chain domains
     - every flop of a chain in one domain, twelve chains in clk_dsp, one in
       clk_cnv, one in clk_host
   * - chain ends
     - the last flop is no synchronizer's first stage
   * - balance
     - within a domain, the longest and shortest chain differ by at most 1%
       of the longest (at least one flop)
   * - flow settings
     - routing layers met1 to met4, pin layers within them, chains 12, 1 and
       1 with a limit of at most 3,000, channels of 60 and 45 um

Utilization is the standard-cell area with taps and without fill, over the
core area that the macros and their channels leave free. The area taken is
the union of the macros grown by their halos and the channels as the layout
holds them (its soft placement blockages and the fences of the pin
registers), clipped to the core. The registers in the fences are counted with
their channels, so they are left out of the cell area as the fences are left
out of the free core. A layout with neither blockages nor fences fails the
item ``channel_shapes``, because its channels cannot be measured.

A flop's domain is found by tracing its clock pin back through buffers,
inverters, clock gates and muxes until an instance of ``u_occ_dsp``,
``u_occ_cnv`` or ``u_host_clock_mux`` drives it. A synchronizer's first stage
is the register ``meta`` of a ``sync_cell``, which keeps that name in the
netlist.

Scan shift
----------

``checks/scan_chains.tcl`` counts the bits of ``scan_in`` in the netlist,
which must match those of ``scan_out``, traces one chain from each bit, and
writes the chain count, their lengths and polarity. Nothing in the check
assumes eight chains, so a wider scan port needs no edit. The trace follows
buffers, inverters (``bufinv`` included, which the router's repair places on
scan hops) and the output gate of each ``scan_out`` bit. A chain that does
not reach its own scan output stops the check before the simulation.

``checks/scan_shift_tb.sv`` then holds ``test_mode`` and ``scan_en`` at 1 and
the resets released, and shifts a different pseudo-random stream into each
chain on scan_clk (40 ns) for the longest chain plus 256 shifts. A chain
passes when its ``scan_out`` shows its stream after exactly the traced number
of shifts, in every later shift. A chain that is shorter, longer, broken or
that loses a bit shows the stream at another delay, or never, and the bench
reports which.

Before the shift, the bench raises and lowers scan_clk once and checks that
the clock pin of every chain flop follows it, through the controllers, the
test clock muxes, the clock gates and the trees. The shift itself then runs
on ideal clocks, with every chain flop's clock pin forced to scan_clk. The
cell models have no delays, so each level of a clock tree is a delta cycle,
and a flop on a deeper branch takes its neighbour's new value: on the route-6
netlist seven chains showed their streams 1 to 68 shifts early that way.
Hold in shift is left to timing sign-off. ``checks/scan_chains.tcl`` writes
the list of clock pins for both steps next to the chain lengths.

The check passes only when the simulator exits with code 0 and the bench's
last verdict is ``SCAN SHIFT PASS``. A crash, a run past ``SCAN_WALL_S``
(1,800 s) or a run without a verdict fails.

.. list-table::
   :header-rows: 1

   * - netlist
     - result
     - time
   * - route-7 final netlist
     - PASS, eight chains of 5,427 to 5,428 (clk_dsp), 1,913 (clk_cnv) and 86
       (clk_host) flops, 5,684 shifts
     - 5.5 minutes, 3 threads
   * - the same with the clock pin of one chain-2 flop
       (``u_line_coder.u_line_tx.g_line[17].u_bank.state[18]``) tied low
     - FAIL before the shift, one clock pin level of a chain flop did not
       follow scan_clk
     - 9 seconds
   * - the same with the scan enable of the first flop of chain 7
       (``u_host_reset_sync.u_sync.meta``) tied low, which the trace cannot
       see
     - FAIL on chain 7, whose ``scan_out`` is 1 at shift 86 where 0 was due
       and never shows its stream. The other seven chains passed
     - 6.5 minutes

Before the trace knew ``bufinv`` cells, the route-7 final netlist read as
chain 1 open after 4,490 flops, at an inverting buffer that the router had
placed on a hop.

Clock controllers
-----------------

``checks/occ_tb.sv`` simulates the final netlist at zero delay from unknown
flops and memories, with clk_dsp (10 ns) and clk_cnv (16.276 ns) free-running
and asynchronous to each other, and clk_host (40 ns). It watches the three
tree roots, the outputs of ``u_occ_dsp.u_scan_mux``, ``u_occ_cnv.u_scan_mux``
and ``u_host_clock_mux``, and leaf clock pins of every tree.

``checks/occ_leaves.tcl`` picks the leaves from the netlist before each run,
so the bench names no instance of a particular layout. It walks each tree
down from its root through buffers, inverters and clock gates, and takes six
flops on plain branches (the shallowest, the deepest and four spread between
them), two flops behind clock gates and one SRAM clock pin, where the tree
has them. It also counts the flops that no tree reaches.

Each capture is four scan_clk pulses of shift, ``scan_en`` falling with
scan_clk low, a window of 200 ns (the shortest the interface allows) to
531 ns, ``scan_en`` rising, and four more shift pulses. The fall and the rise
each come at one of eight phases after a rising edge of a PLL clock, 0 to
7/8 of its period. With ``test_cap_sel`` 1 and 2 that is the selected clock,
with 0 the fall follows clk_dsp and the rise clk_cnv, and with 3 the reverse.
The other clock drifts against it. Phase 0 changes ``scan_en`` in the time
step of the clock edge, a race that the controller must pass either way.
Selects 1, 2 and 0 run at all eight phases and select 3 at four, 28 captures
in all. The bench reports the phase of every change against both clocks in
eighths of their period, and fails if a falling or rising edge of
``scan_en`` missed any eighth of either clock.

.. list-table::
   :header-rows: 1

   * - step
     - rule at the roots and the leaves
   * - shift, before and after each capture
     - 4 pulses everywhere
   * - capture, ``test_cap_sel`` 1
     - 2 pulses in the clk_dsp tree, none in the others
   * - capture, ``test_cap_sel`` 2
     - 2 pulses in the clk_cnv tree, none in the others
   * - capture, ``test_cap_sel`` 0 or 3, one scan_clk pulse from the tester
     - 1 pulse in the clk_host tree, none in the clk_dsp and clk_cnv trees
   * - launch and capture pulses
     - on consecutive PLL edges, the third and fourth after the fall of
       ``scan_en`` or one later (from the second when the fall shares the
       time step of an edge)
   * - glitch
     - none: every high and low phase lasts at least half the period of the
       tree's clock (5 ns clk_dsp, 8.138 ns clk_cnv, 20 ns clk_host and
       scan_clk)
   * - level
     - never unknown
   * - functional mode, 400 ns
     - each tree as its clock pin

The enables of the clock gates inside the trees come from the mission logic,
which stays unknown when the simulation starts from unknown flops, even after
a reset. In a capture of their own domain and in functional mode, the leaves
behind a gate may therefore give fewer pulses than due, or unknown ones, which
the bench counts apart. In shift, where ``scan_en`` opens every gate, and in
captures of the other domains, they follow the same rules as every other
point.

The check passes only when the simulator exits with code 0 and the bench's
last verdict is ``OCC PASS``. A crash, a run past ``OCC_WALL_S`` (600 s), a
run without a verdict, or a tree without a flop on a plain branch fails.

On the route-7 final netlist ``make check-occ`` passed in 10 seconds on three
threads, 5 for the leaf walk and 4 for the simulation. The walk found the
flops below.

.. list-table::
   :header-rows: 1

   * - tree
     - flop clock pins on plain branches
     - flop clock pins behind clock gates
     - SRAM clock pins
     - watched leaves
   * - clk_dsp
     - 8,054
     - 24,512
     - 24
     - 9, levels 18 to 22
   * - clk_cnv
     - 1,145
     - 768
     - 4
     - 9, levels 7 to 9
   * - clk_host
     - 86
     - 0
     - 0
     - 6, level 5

Of the netlist's 34,573 flops, the 8 that no tree reaches are the
controllers' own sequencer flops on the PLL clocks. All 28 captures gave the
due pulses at every root and plain leaf, the 16 launch and capture pairs came
on the third and fourth PLL edges, no phase was short, and both edges of
``scan_en`` hit every eighth of both clocks. The leaves behind gates gave
unknown pulses in every capture of their own domain.

Copies of the route-7 final netlist, each edited in the build folder, were
run through the same target and failed as the table shows.

.. list-table::
   :header-rows: 1

   * - faulty copy
     - result
   * - the clk_dsp gate enable held high up to a count of 3, by an
       ``and2`` of both count bits on the input of the enable gate that
       takes ``pulse_count[1]``, so the controller gives three pulses
     - FAIL, 64 faults: 3 pulses at the clk_dsp root and its plain leaves in
       each of the eight select-1 captures
   * - the clk_dsp pulse gate (``sdlclkp_4``) replaced by an ``and2_4`` of
       the clock and the enable
     - FAIL, 151 faults: high phases of 0 ns at the clk_dsp root and leaves,
       3 pulses from the second PLL edge on
   * - the four sequencer flops of ``u_occ_cnv`` reset by the capture enable
       of ``u_occ_dsp``
     - FAIL, 168 faults: 2 pulses in the clk_cnv tree in every select-1
       capture and none in the select-2 captures
   * - the clk_cnv pulse gate enable tied high, so the output stays enabled
     - FAIL, 1,414 faults: a high phase of 7.344 ns at the clk_cnv root and
       leaves in the first capture, and 13 to 34 clk_cnv pulses in every
       capture

Unknown outputs after reset
---------------------------

``checks/xprop_tb.sv`` runs the RTL and the synthesized netlist in four
states, from unknown flops and memories. All three resets are held for 1 us
with the clocks running and then released together. The bench reads ``ID`` and
``STATUS``, activates every line, reads a coefficient after the memory clear,
and runs 30 us more. From the release on, it samples the outputs at the
falling edge of their clock.

.. list-table::
   :header-rows: 1

   * - output
     - judged
   * - ``afe_tx_valid``, ``net_btx_ready``, ``net_dtx_ready``,
       ``net_brx_valid``, ``net_drx_valid``, ``reg_ack``, ``scan_out``
     - always
   * - ``afe_tx_line``, ``afe_tx_data``
     - while ``afe_tx_valid`` is high
   * - ``net_brx_line``, ``net_brx_data``
     - while ``net_brx_valid`` is high
   * - ``net_drx_line``, ``net_drx_data``
     - while ``net_drx_valid`` is high
   * - ``reg_rdata``
     - while ``reg_ack`` is high

The check fails on any unknown bit of a judged output, and when a register
access gets no acknowledge within 200 clk_host cycles.

Clock trees
-----------

``checks/clocks.tcl`` reads a DEF, the Liberty of one corner (ss 100 C 1.60 V
or ff -40 C 1.95 V, the SRAMs' typical view at both) and the mode's
constraints, with propagated clocks. Parasitics come from the SPEF where one
is given, else from placement estimates. ``check-clocks`` runs func and
capture at the slow corner, and adds shift and the fast corner when a
constraint file sets ``set_max_transition -clock_path``.

.. list-table::
   :header-rows: 1

   * - item
     - limit
   * - tree
     - below each of the three roots at least one buffer, and no net of the
       tree with more than 100 loads
   * - skew, clk_dsp and clk_cnv
     - 0.6 ns between the latest and earliest late arrival of a rising edge
       at the domain's register and SRAM clock pins, func and capture, ss
   * - insertion delay, clk_dsp and clk_cnv
     - 4.5 ns from the clock pin through the controller to the latest of
       those pins, func and capture, ss
   * - clock-path slew
     - the constraints' ``-clock_path`` limit at every pin of the controllers
       and the trees, at each corner and mode; reported only where no such
       limit is set

The controllers' own flops run on the PLL clock ahead of the controller, and
the clock gates are no sinks, so both are left out of skew and insertion.

Scan enable
-----------

``checks/scan_enable.tcl`` times the ``scan_en`` net from the pin to every
``SCE`` pin of the scan flops and clock gates on the final DEF, with the
Liberty and the extracted SPEF of one corner. The budgets and the way they
are set up are derived in the constraints guide (Scan enable).
``check-scan-enable`` runs both settings at ss and ff.

.. list-table::
   :header-rows: 1

   * - item
     - limit
   * - endpoints
     - every ``SCE`` pin is on a scan flop or a clock gate
   * - tied test enables
     - only the two controllers' pulse gates, whose test enable is tied low
   * - scan selects
     - both controllers' scan muxes found and held at the mode's value
   * - reached
     - every other ``SCE`` pin is timed from ``scan_en``
   * - slack
     - 0 ns or more at the worst pin, whose path is printed

Seen to fail
------------

``tests/cases/make_check_cases.tcl`` (target ``check-cases``) writes a faulty
copy of each input into ``build/checks/cases`` from the placed DEF, the placed
netlist and the synthesized netlist. Each check was run on its faulty input
and failed as the table shows. Every target also failed with its input
missing.

.. list-table::
   :header-rows: 1

   * - check
     - faulty input
     - result
   * - floorplan
     - echo bank 0 turned to FS, echo bank 1 moved 10.12 um west, pin
       ``net_btx_valid`` on met5, the last flop of chain 7 renamed as a
       synchronizer's first stage
     - FAIL on macro orientation (MX), channels (49.7 um), pin layers,
       keep-outs (19 cells in the moved bank's halo) and chain ends
   * - scan
     - the first flop of chain 7 with its scan enable tied low, which the
       chain trace cannot see
     - FAIL on chain 7, whose ``scan_out`` stays unknown and never shows its
       stream. The other seven chains passed
   * - scan, clock path
     - the route-6 netlist with the clock pin of one chain flop
       (``u_interp.g_line[13].history_bank[46]``) tied low
     - FAIL before the shift, one clock pin level of a chain flop did not
       follow scan_clk
   * - clock controllers
     - the clk_dsp pulse gate's enable tied high
     - FAIL, 60 pulses on the clk_dsp root in every capture where 2 or 0
       are due, and clipped pulses of 1.8 and 3.2 ns
   * - unknown outputs
     - the ``reg_ack`` register without reset, holding its own value
     - FAIL, ``reg_ack`` unknown in 2,908 of 71,669 samples, no acknowledge
   * - clock trees
     - the placed layout, which has no tree
     - FAIL on the tree items, skew and insertion in func and capture
   * - scan enable
     - every budget cut to a twentieth (``check-scan-enable-fault``), on the
       layout of the route-16 flow rebuilt from commit c2b88ee
     - FAIL on slack in all four runs, -13.47 ns (change) and -12.12 ns
       (fall) at ss
   * - receive chain
     - the cases with one AGC sample of visit 700 one LSB off
       (``check-receive-fault``)
     - FAIL at visit 700, line 23, ``agc_sample`` element 1
   * - chain run
     - the cases with DFE tap 1 of line 13 (memory 8, word 208) one LSB off
       (``check-chain-fault``)
     - FAIL at that word alone
   * - buffers run
     - the cases with the symbol memory word of line 16 (memory 11, word
       132) one LSB off (``check-buffers-fault``)
     - FAIL at that word, 0x05000000 read against 0x05000001
   * - buffers run, cases
     - ``tests/cases/buffer_words.hex`` with the word that block 3 would
       give (0x0D000000), unlike the model's
     - FAIL before the simulation, the file differs from the model's

Results
-------

The checks ran on the placed layout and the synthesized netlist of the first
full build. No clock tree, routing or final netlist existed yet, so
``check-occ`` ran on the placed netlist in place of the final one (by default it
fails for the missing final netlist), and the clock figures rest on a layout
without a tree.

.. list-table::
   :header-rows: 1

   * - check
     - input
     - result
   * - floorplan
     - placed DEF
     - FAIL: channels of 59.8 um between the FIR memories and between the
       north band's first two columns, utilization 87.8%, six clk_dsp chains
       of 5,704 and 5,705 flops. Every other item passed
   * - scan
     - placed netlist
     - PASS, eight chains of 5,704 to 5,705 (clk_dsp), 1,919 (clk_cnv) and 86
       (clk_host) flops, in 9.5 minutes
   * - clock controllers
     - placed netlist
     - PASS
   * - unknown outputs
     - RTL and synthesized netlist
     - PASS, no unknown sample in either
   * - clock trees
     - placed DEF, func and capture, ss
     - FAIL, no tree: largest fanout 9,802 (clk_dsp) and 1,187 (clk_cnv)
