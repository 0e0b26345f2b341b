Verification
============

The core is verified at its ports by one self-checking testbench, ``utr_tb``,
written from the specification and not from the RTL. It drives only the ports
of ``utr`` (instance ``dut``, ``LINES`` at its default of 32) and reaches
nothing inside it. Every run ends with the line ``BENCH PASS``, or prints
``BENCH FAIL`` with the reason for each failed check.

A second bench, ``receive_tb``, drives the four units of the visit (tap
engine, interpolator, AGC and slicer) and compares every value of every visit
with the reference model (see Receive chain against the reference).

Testbench
---------

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``tb/utr_tb.sv``
     - clocks, resets, the core, the port checks, the register helpers and the
       result report
   * - ``tb/utr_tb_tests.svh``
     - the runs, selected with ``+test=NAME``
   * - ``tb/utr_tb_pkg.sv``
     - the MMS43 table, the sync words and the octet patterns
   * - ``tb/afe_model.sv``
     - the AFE and the far-end transmitter of every line
   * - ``tb/far_end_rx.sv``
     - the far-end receiver of the transmit direction
   * - ``tb/net_tx_driver.sv``
     - a source for ``net_btx`` or ``net_dtx``
   * - ``tb/net_rx_monitor.sv``
     - a sink and checker for ``net_brx`` or ``net_drx``
   * - ``tb/reg_master.sv``
     - the four-phase register port master
   * - ``tb/receive_tb.sv``
     - the receive chain bench, a bench of its own (see Receive chain
       against the reference)

The clocks run at 10.0 ns (clk_dsp, or ``+period_ns``), 16.276 ns (clk_cnv, or
``+cnv_period_ns``), 40 ns (clk_host) and 40 ns (scan_clk). A run may change
the clk_cnv period while it runs.

The three reset pins are high at time 0 and are first asserted 1 ns later. A
reset synchronizer whose random start value is low gives its domain no
falling edge, so flops behind a closed clock gate keep their random start
values in simulation, where silicon clears them on the reset level. The
power-up therefore releases every reset once, until every synchronizer has
risen, and then asserts them again. The far-end receiver takes DAC codes only
from that second assertion on, because a line's first codes in the first
release may still come from start values.

The AFE model answers each DAC code with the same line's receive sample in the
same clk_cnv cycle, as the AFE timing contract requires. The sample is the far
end's signal through a raised-cosine channel (roll-off 0.5, peak 4,096 after
the FIR) plus the echo of the line's own DAC codes through a sparse echo path.
A run can give a line a pulse of its own. The ``workload`` run adds
post-cursors of 819 and 410 (one and two symbols after the main cursor of
4,096) on lines 2, 9, 19 and 28. The eye stays open without the DFE, so
those lines lock as fast as the others, and their DFE taps must learn the
post-cursors. The ``drift`` run moves the pulse of line 4 by 1.9
AFE samples, computed from the raised cosine, so that its eye lies just below
3 T/2 steps, where an interpolator with one symbol of range wrapped.
The far end of each line sends frames with its sync word, MMS43 with running
digital sum, the scrambler x\ :sup:`23` + x\ :sup:`18` + 1 and an M symbol
that cycles through -1, 0 and +1. It is loop-timed, so each block carries
exactly three symbols. Line L starts its first frame after 12 + (L mod 3)
silent symbols, so the lines lie at all three code-word phases in every run.

The far-end receiver decodes the DAC codes of every line. It knows the clk_cnv
grid from the reset, solves each new symbol from the code at its first phase
and predicts the other three codes of the symbol exactly from the pulse shaper
taps. It then finds the transmit sync word, checks that each frame starts on
symbol 0 of a transmit block and stays at one place of the grid, checks the M
symbol, checks each code word against the MMS43 table for the running digital
sum, descrambles with x\ :sup:`23` + x\ :sup:`5` + 1 and compares every B pair
and D octet with what the network side sent for that line.

The network side numbers the octets of each line and stream and fills them
from a pattern, so a checker can tell the place of any octet in its stream.
The transmit sources interleave the lines octet by octet, pace each line so
that its buffers never hold more than two pairs and two D octets beyond what
the far end has decoded, and insert random gaps. The receive sinks stall at
random, align on four (B) or two (D) octets among the far end's newest ones, and
from then on check every octet in order, a B stream a whole pair at a time,
because octet values recur and a single B1 could match the wrong place. A sink
also checks that a B stream realigns only on a B1 and counts the octets lost
in every gap.

Checks
------

.. list-table::
   :header-rows: 1

   * - check
     - kind
     - where
   * - DAC codes against the pulse shaper and the block schedule
     - bit-exact, every code of every line
     - far-end receiver
   * - transmit frame position on the clk_cnv grid, sync word, M symbol 0
     - exact
     - far-end receiver
   * - transmit code words against the MMS43 table and running digital sum
     - exact
     - far-end receiver
   * - transmit B pairs and D octets, order, fill pattern 0xFF, drops
     - end to end
     - far-end receiver
   * - received B and D octets, order, pairing, losses
     - end to end
     - receive sinks
   * - line tags on the AFE bus and the receive streams, DAC code spacing
     - exact
     - testbench
   * - no ready or valid while the domain behind a port is in reset
     - exact
     - testbench
   * - transmit ready high in every cycle outside the clk_dsp reset, no unknown
       value on a handshake or on an output whose valid is high
     - exact, from eight cycles after each reset
     - testbench
   * - register reset values, field masks, unlisted addresses, counters
     - exact
     - register master
   * - event counters against the fills, drops and losses seen
     - exact
     - ``octets`` run
   * - echo coefficients read through the coefficient window
     - within a tolerance of the echo path
     - ``echo`` run
   * - DFE taps 1 to 4 read through the coefficient window
     - within 64 of 0, and taps 1 and 2 of the post-cursor lines between
       0 and their post-cursor, within 64, at dfe_step 10 and every 500 us
       for 1.5 ms at dfe_step 6
     - ``workload`` run
   * - echo residuals, DFE sums and in-block taps, interpolator and AGC
       samples, decisions, slicer inputs and DFE errors of every visit, and
       the coefficients and history after the visits
     - bit-exact against the reference model, with the cycle of each output
     - ``receive_tb``
   * - every echo coefficient, DFE tap and symbol memory word of two lines
       after ten visits from AFE samples that the model chose
     - bit-exact against the reference model, read through the coefficient
       window
     - ``chain`` run
   * - the block that a visit takes after a sample has met two full block
       buffers, seen in the decisions of the symbol memory
     - exact, against the reference model
     - ``buffers`` run

At the ports of the core the receive chain (FIR, echo canceller,
interpolator, AGC, DFE and slicer) is checked end to end: a line delivers its
octets in order only if every decision of the line is right. The runs with
traffic see no decision at the ports, so they cannot see an error of an LSB.
The ``chain`` run adds a bit-exact check through the ports: it drives known
AFE samples, lets two lines take ten visits and compares every word that the
visits leave in the coefficient window with the model (see Chain run). The
arithmetic of each visit, output by output, is checked by ``receive_tb``.

Runs
----

.. list-table::
   :header-rows: 1

   * - plusargs
     - what it covers
     - review finding
   * - ``+test=workload +dsp_slow_ppm=1600``
     - every line active in both directions for a frame after lock, the
       throughput figure, all three code-word phases, no event counted, four
       lines with post-cursor ISI whose DFE taps must approach it from below,
       also for 1.5 ms at dfe_step 6 after the window
     - R3, R12
   * - ``+test=resets``
     - clk_host reset during an access and an access in its first cycle,
       clk_cnv reset alone in traffic (``LINE_SYNC`` reads 0 after it, each
       receive stream of a line may lose octets once but deliver no wrong
       one, and no receive overrun or loss of frame sync is counted), clk_dsp
       reset alone with a register read and an octet waiting through it, all
       resets together at the specification's minimum length, recovery to
       strict checking after each
     - R4
   * - ``+test=reset_sweep +verilator+rand+reset+2 +verilator+seed+11``
     - from a random start state: clk_cnv reset at each cycle around a receive
       FIFO transfer, clk_dsp reset at every second cycle of a visit slot
       (coefficient pass, transmit FIFO write), clk_host and clk_dsp reset at
       each clk_dsp cycle of a register write (the write lands after a clk_host
       reset, and after a clk_dsp reset it lands or ``CONTROL`` reads its reset
       value), then recovery
     - R4
   * - ``+test=drift``
     - clk_cnv 0.9% slow for 2.3 ms, so every line sees its block drift
       through the whole visit round, then 1,000 ppm fast, with every octet
       and DAC code checked and idle slots on the way. Line 4's far end lies
       just below the old wrap point, locks after its second acquisition and
       moves 0.2 AFE samples across that point while it is tracked
     - R1, R2, S4
   * - ``+test=echo``
     - echo path whose tail lies on coefficients 122 to 127, far end silent,
       main part loaded through the coefficient window, the tail learnt by
       the block LMS
     - R7
   * - ``+test=octets``
     - transmit underrun with a lone B1, with no octet, across the frame
       boundary, overrun of a full buffer and of one with a lone B1, receive
       overrun of both streams, absent transmit streams, every count exact
     - R8
   * - ``+test=host``
     - coefficient window reads 0 right after the memory clear, writes and
       reads of every memory during the passes of the other lines, field
       masks, unlisted addresses, memories 12 to 15, tags at or above
       ``LINES`` when built with fewer lines, then a clk_host reset while a
       ``COEF_DATA`` write is passed to the register file (see Passed write)
     - R4
   * - ``+test=capture``
     - 18 capture windows with ``test_cap_sel`` 0, 1 and 2 and scan_clk
       stopped between them, judged at the ports, so that the RTL and both
       netlists give the same result: two clk_cnv windows bring the first DAC
       code (line 0) and two more the next (line 1), transmit ready stays low
       until the first clk_dsp window, and a read of ``ID`` is acknowledged
       exactly after two clk_host pulses, four clk_dsp windows and three more
       clk_host pulses. Back in the functional mode the core sends every
       line's frames and octets again
     - R9
   * - ``+test=power``
     - every line active in both directions for 300 us at the nominal clocks,
       the activity for the power analysis (see Power workload)
     - R4, R12
   * - ``+test=chain``
     - lines 12 and 13 active with table samples from the reference model and
       no octets, ten visits each from power-up, a clk_cnv reset that stops the
       visits, then all 368 echo, DFE and symbol memory words of both lines
       bit for bit (see Chain run), so both decimation phases of the FIR
     - R12
   * - ``+test=buffers``
     - test mode with four clk_cnv capture windows to each clk_dsp window, so
       that line 16 fills both block buffers before its first visit and the
       first sample of its block 3 meets them full, then the symbol memory
       word of that visit read in windows (see Buffers run)
     - R1
   * - ``+test=far_ends``
     - every line active on a still, loop-timed far end with a flat or a
       sloped pulse at each sample offset of the symbol, echo and noise, each
       line in frame sync by 7 ms after the configuration and then never out
       of it to 9.5 ms, with every octet in order (see Far ends run)
     - S4

The design review's findings R5, R6, R10 and R11 concern the layout and the
constraints and are covered by sign-off, not by this testbench.

``LINES`` = 16 needs its own build, because the testbench may not change the
parameter of the core in its sign-off runs. Define ``UTR_BENCH_LINES=16`` for
the build, and run ``+test=host`` and ``+test=workload``. That build sends
AFE samples in the empty slots with tags 16 to 31 and octets with such tags
on both transmit streams. With 32 lines no tag can reach ``LINES``.

Capture run
-----------

The ``capture`` run sets ``test_mode`` with every reset held, shifts eight
scan_clk pulses, releases the resets with scan_clk stopped and then gives 18
capture windows. In each window ``test_cap_sel`` is set while ``scan_en`` is
high, ``scan_en`` falls for 260 ns, and a clk_host window (``test_cap_sel``
0) has one scan_clk pulse 100 ns after the fall. Between the windows scan_clk
stays low, so nothing shifts. The run never relies on a shift pulse, because a
scan_clk pulse with ``scan_en`` high clocks the functional logic of the RTL
and the synthesized netlist but only shifts the chains of the final netlist.

Every window is judged at the ports, from the number of edges that each
domain has taken since the reset:

.. list-table::
   :header-rows: 1

   * - domain
     - edges that the ports show
     - expected after the windows
   * - clk_cnv
     - the first DAC code (line 0) leaves with edge 3, the next (line 1)
       with edge 7, each for one cycle
     - one code in the second and in the fourth clk_cnv window, none in any
       other window, ``afe_tx_valid`` low after every window
   * - clk_dsp
     - both transmit readies rise with edge 1
     - low until the first clk_dsp window, high after it
   * - clk_host and clk_dsp
     - a read of ``ID``, requested at the release, needs two clk_host edges,
       then seven clk_dsp edges, then three clk_host edges
     - ``reg_ack`` low after three clk_dsp windows and three clk_host
       pulses, rising with the third clk_host pulse after the fourth clk_dsp
       window with the ``ID`` value, and falling with the second clk_host
       pulse after the request drops

The windows run in this order: two clk_host, two clk_cnv, three clk_dsp,
three clk_host, one clk_dsp, three clk_host, two clk_cnv and two clk_host. A
controller that passes one or three pulses moves the code or the
acknowledge into another window. A clk_dsp pulse in a clk_host or clk_cnv
window before the first clk_dsp window raises transmit ready, one in the
clk_host windows between the clk_dsp windows brings the acknowledge early,
and a clk_cnv pulse in the clk_dsp or clk_host windows moves the second code
out of the fourth clk_cnv window or to another line. The run then returns to
the functional mode through reset and checks that every line's frames and
octets reach the far end again.

Far ends run
------------

The ``far_ends`` run gives every line a far end of its own that sends one
symbol every four rounds, with no channel but its pulse. The symbols of line L
change in the rounds i with (i - o) mod 4 = 0, where o is the line's sample
offset. The sample of a round is the far end's pulse, plus the DAC code of the
same cycle times an echo gain, plus noise:

.. list-table::
   :header-rows: 1

   * - setting
     - value
   * - flat pulse
     - A times the symbol in its four rounds
   * - sloped pulse
     - 0.25, 0.75, 1 and 1 times A in the symbol's four rounds, and 0.75 and
       0.25 times A in the first two rounds of the next symbol
   * - amplitude A
     - 3,600 to 4,600
   * - echo gain
     - 0 to 100/1536 of the line's own DAC code
   * - noise
     - uniform, at most 100 to 300 either way, on half the lines
   * - frames
     - random B and D octets, the first frame joined at a random symbol

Each parity of line number has eight lines of each pulse. Its first eight
lines hold each offset once with each pulse, so a build with 16 lines covers
every pair too. Its other flat lines have offset 1 + (L mod 2), where the
symbol edges fall on the timing loop's reset phase and the eye lies half a
symbol away, and its other sloped lines take each offset again. Half the lines
of each eight have noise. The draws come from ``+seed`` (1 by default), so
every simulator and the netlists see the same far ends. The run prints each
line's settings at the start.

A line's timing loop acquires for 127 visits (3.2 ms) and, after a false lock,
for another 127. The run requires every line to be in frame sync by 7 ms after
the configuration (``+sync_us``) and runs to 9.5 ms (``+end_us``), so every
line is checked for at least 3 ms after its second acquisition. It reads
``LINE_SYNC`` every 50 us, and a line that has been in sync must stay in sync
to the end. The receive sinks check from the first octet that a line
delivers, so each stream must align once, on the line's first octets, and
meet no gap after that. A line must also deliver 16 B and 2 D octets a frame
from its lock to the end, within the octets that the sinks take to align, and
count no loss of frame sync and no receive overrun.

Passed write
------------

A clk_host reset withdraws an access in flight, but an access that has been
passed to the register file completes there. The ``host`` run ends with three
writes of 0x0000_01FF to ``COEF_DATA``, at echo word 5 of bank 3 of the idle
line, which holds 0x5A5A_0000 before each. The bench raises the request just
after a clk_host edge, so that the next edge is edge 1, and the first clk_dsp
edge after edge 2 takes the request into the synchronizer. ``rst_host_n`` asserts
3 ns and 12 ns after that clk_dsp edge and at the second clk_dsp edge after
it, which takes the request fields. ``reg_req`` falls with the reset, and the
reset lasts the minimum length. Afterwards the word must read 0x0000_01FF, and
``COEF_ADDR``, ``CONTROL``, ``LINE_ENABLE`` and ``ID`` must read as before.
``+test=host_passed`` runs the same three writes alone after power-up, with
``CONTROL`` at 0x0000_00AD and lines 0 and 1 active.

Throughput figure
-----------------

The ``workload`` run prints ``FIGURE visit_cycles N``. After every line is in
frame sync, it counts the clk_dsp cycles of a window of one frame (``+frames``
changes it) and the receive blocks that the AFE delivered in that window
(twelve samples a block).
A line's blocks count as visits only if the line received every octet of the
window in order, and as many B octets as its blocks carry. The figure is the
cycles divided by the visits.

At the nominal clocks the AFE delivers a block for each line every 2,500
clk_dsp cycles, so the figure would be 78.1 whatever the schedule does. The run
therefore runs clk_dsp 1,600 ppm slow (10.016 ns, the margin that the round
leaves for the two PLLs), where the blocks arrive exactly as fast as the
2,496-cycle round of the schedule can take them. clk_cnv stays at its nominal
period, and clk_dsp stays within 1% of its own. The figure then shows the rate
that the core sustains. It reads 78.0, and every line delivers
all its octets.

Power workload
--------------

The power analysis simulates the final netlist at gate level with the
``power`` run and takes the activity of every pin from it. The ``workload``
run would serve poorly there, because its lines need about 3 ms of core time
to reach frame sync before its window starts, which the final netlist takes
about 20 minutes to simulate (2.3 us a second, route-7's final netlist), and
the power check is one run.

The ``power`` run therefore keeps every line busy from power-up without waiting
for frame sync. It runs clk_dsp at the period that sign-off passes with
``+period_ns`` and clk_cnv at 16.276 ns. After the reset and the memory clear it
writes ``CONTROL`` and activates every line, and for 300 us each line has:

* a receive sample in each of its AFE slots, with the far end's frames through
  the channel and the echo of its own DAC codes, so the FIR, echo canceller,
  DFE, interpolator, AGC, slicer, block LMS and frame sync all work,
* a DAC code in each of its slots from the pulse shaper, with its transmit
  frames from the first visit after its activation,
* one B pair and two D octets at the start and then a pair every 125 us and a
  D octet every 500 us, the average rate of a frame,
* both receive streams ready in every cycle,
* register accesses in the middle of the window, one of them to a
  coefficient bank that the passes use.

No line can lock in 300 us, because lock needs the third sync word in a row,
two frames after the first. The run checks what stands without frame sync.
Every DAC code matches the pulse shaper, the AFE bus carries one code every
four cycles in line order and one per line slot over the window, every line
sends the sync word of its first frame, the transmit streams are ready in
every cycle and take every octet offered, and no output whose valid is high
is unknown. ``ID``, ``STATUS``, ``CONTROL``, ``LINE_ENABLE`` and
``COEF_ADDR`` read as written or specified, ``LINE_SYNC`` reads 0, no receive
octet is delivered, and every event counter reads 0, because the pacing never
overfills a transmit buffer and each group of the window finds a pair. The
receive path is active in the window but its decisions are checked only in
the runs that reach frame sync.

Reference model
---------------

``model/`` holds a Python model of the datapath from the specification:

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``line_code.py``
     - MMS43 table, scramblers, frame builder and decoder
   * - ``front_end.py``
     - decimating FIR, pulse shaper, clk_cnv grid, raised-cosine pulse
   * - ``tap_engine.py``
     - echo canceller, DFE, block LMS, history and stored errors of a line,
       and the slicer with the running digital sum
   * - ``receive.py``
     - Farrow interpolator, timing loop and AGC
   * - ``receive_chain.py``
     - the four units of the visit for every line, the coefficient window
       and the receive flush
   * - ``line_model.py``
     - one line in a closed loop with the testbench's far end and AFE
   * - ``gen_cases.py``
     - writes the testbench inputs into ``tests/cases``
   * - ``receive_cases.py``
     - writes the per-visit cases of ``receive_tb``, called by
       ``gen_cases.py``
   * - ``chain_cases.py``
     - writes the AFE samples and the window words of the ``chain`` run,
       called by ``gen_cases.py``
   * - ``buffer_cases.py``
     - writes the AFE samples and the symbol memory word of the ``buffers``
       run, called by ``gen_cases.py``
   * - ``check_model.py``
     - checks the model against the specification's own properties (table
       bounds, round trips, coefficient sums)

Run ``python3 model/gen_cases.py`` after a change to the model; each file it
writes begins with a line that says so. ``python3 model/line_model.py`` runs
one line and prints when it locks and where its coefficients end.

The model sets the adaptation steps of the ``CONTROL`` reset value. With the
testbench's channel a line locks 2.27 ms after reset when ``echo_step`` is 11 or
more, and not at all with a step of 5, because the echo canceller then adapts
on the far end's signal. A line whose far end lies half a symbol from the
interpolator's starting phase never locks with ``dfe_step`` 5, because the DFE
adapts on the wrong decisions of the acquisition, and locks after 5.3 to
10.3 ms with ``dfe_step`` 8 or more (``line_model.py --offset 2``). The reset
value 0x0000_01AD gives ``echo_step`` 13, ``dfe_step`` 10 and adaptation on,
and the runs with traffic write that value again after every reset. Only the
``echo`` run uses steps of 5, as its reference figures do.

What the model fixes
~~~~~~~~~~~~~~~~~~~~

The model is bit-exact wherever the specification fixes the arithmetic: the
line code, the FIR and the pulse shaper, and per visit the tap engine's pass
(echo filter, DFE sums, in-block taps), the block LMS update of every
coefficient word, the history and error updates, the interpolator and its
timing loop, the AGC and the slicer with its running-sum interval. It models
a visit whole and in order, from ``visit_start`` to ``dec_valid``, because
every per-line state of these units has one writer per visit and every write
lands before the line's next visit. It does not model cycles, the visit
schedule, the receive buffer, host accesses during a pass or a reset inside
a visit.

The model keeps the history as symbol codes, so a code 2'b10 counts as 0 in
every sum and reads back through the coefficient window as it was written.

The specification leaves these points open, and the model takes them as
stated here:

* A receive flush marks the interpolator's stored residuals as unwritten
  without saying what an unwritten residual reads as. The model reads it as
  0, its reset value, as the RTL does.
* Bits 255:254 of the history are "always written 0". The model keeps a
  host write to them until the next decision shift, which rewrites word 7 of
  the line. Every visit makes that shift, so only a read between a host write
  and the line's next visit would show it, and no case makes one.
* The timing loop stores ``integ_new`` at every update, also when the
  tracked phase is held at an end, since the steps of the update write it
  before they choose the phase. The next update acquires and writes 0 without
  reading it, so no output can show the stored value.

Three statements of the specification do not hold as written:

* The AGC's lower gain limit (4096, a gain of 1/16) can never bind. The gain
  falls only while the block peak M is above 4096, which needs ``g16`` above
  128, and it then falls by at most 7 ``g16`` (M = 32768), so from any gain
  of 8192 or more it stays above 7,296. The limit is kept in the model, and
  no case can reach it.
* The loop integrator's limits (-131072 and 131071) can never bind. Every
  acquiring update writes 0 to the integrator, so each tracking run starts
  at 0. A tracking update moves the integrator by e >>> 6 and the phase by
  2e plus the new integrator, so after n updates the phase has moved by
  about 128 times the integrator plus the sum of its n values. For the phase
  to stay within its range of 2^22, the integrator must stay within about
  2^22 / 129 (32,515) in size, and the update that takes the phase out of
  the range adds at most 3,072, because e is at most 196,608 in size. The
  rounding of e >>> 6 moves these figures by less than 130. The limits are
  kept in the model, and no case can reach them.
* The visit timeline of the receive path gives ``echo_valid`` at cycle 40 at
  the latest, ``interp_valid`` at cycle 49 and ``dec_valid`` at cycle 56, but
  40 + 9 + 4 + 6 is 59. The tap engine's timeline puts ``echo_valid`` at
  cycle 37, which gives 46, 50 and 56, and ``receive_tb`` checks those.

The far end runs in real time. While the core sends no DAC code in a line's
slot (during its clk_cnv reset) the far end's sample is skipped, so its symbol
timing keeps its place against clk_cnv. After a clk_cnv reset of the core the
far end moves on to its next symbol start, so every line starts its timing
loop at the phase that the run chose and locks in about 2.3 ms, as at
power-up.

Receive chain against the reference
-----------------------------------

``tb/receive_tb.sv`` holds the tap engine, interpolator, AGC and slicer with
the clk_dsp memory clear, wired as in the core with ``LINES`` at 32 and one
reset, and compares them with the reference model visit by visit. It reads
three case files from ``tests/cases`` (``+cases=DIR`` names another folder):

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``receive_visits.hex``
     - one visit a line: the line, ``echo_step``, ``dfe_step``,
       ``adapt_enable``, ``tx_symbols``, ``frame_skip``, ``frame_locked``,
       ``frame_found``, a flush before the visit and ``visit_samples``, then
       the 24 values that the units must give
   * - ``receive_preload.hex``
     - coefficient window writes before the first visit
   * - ``receive_final.hex``
     - coefficient window reads after the last visit, with the words
       expected

Each file ends with an end mark and its count of records. A file that is
missing, unreadable or cut short fails the run before the first visit.

After the memory clear the bench writes the preload and runs the visits 78
cycles apart. A visit raises ``visit_start`` with the line and the steps in
cycle 0, and holds ``visit_samples``, ``frame_skip``, ``frame_locked`` and
``frame_found`` from cycle 1, as the receive buffer and ``line_rx`` do. From
cycle 1 the steps and ``adapt_enable`` are inverted, because the tap engine
must sample them with ``visit_start``. ``tx_valid`` comes in one of cycles 1
to 8, in turn. A flush is a one-cycle ``rx_flush`` pulse 13 cycles before its
visit. Inputs change on the falling edge.

Each output is checked when its valid is high: ``echo_valid`` in cycle 37,
``interp_valid`` 9 cycles later, ``agc_valid`` 4 cycles after that and
``dec_valid`` 6 cycles after that, each once in the slot, with its line tag
and its values. After the visits the bench reads the coefficients and history
of every line of the cases through the window. The run stops at the first
difference and names it, for example::

   BENCH FAIL: visit 700 (line 23): agc_sample[1] is -36 (0xffdc), the case gives -35 (0xffdd) at 568265000

The cases interleave six lines, 1,560 visits in all:

.. list-table::
   :header-rows: 1

   * - line
     - stimulus
     - reaches
   * - 2
     - closed loop with the bench's channel and short echo path, steps 13
       and 10
     - frame lock and skipped symbols, tracking after the acquisition
   * - 9
     - the same with the echo tail, far end half a symbol from the starting
       phase
     - false lock, phase moved by half a symbol
   * - 12
     - chosen visit by visit with the model, 180 visits: the phase pushed up
       without the found flag, then with it until the acquisition ends
       with a poor error sum, then locked until it ends again, then without
       the flags
     - phase moved by a symbol, held at the top while acquiring,
       acquisition extended while the frame is confirmed, tracked phase
       held at the top, interpolation at integer part 3
   * - 16
     - the same, the phase pushed down: found from the first visit, locked
       for the last visit of the acquisition, then without the flags
     - phase held at 0 while acquiring, tracking entered with a poor error
       sum because the frame is locked, tracked phase held at 0, phase moved
       by a symbol from below 0, interpolation at integer part 0
   * - 23
     - random samples, transmit codes (2'b10 among them), frame flags,
       steps 0 to 15 and ``adapt_enable``, from random coefficients and
       history
     - saturation of residuals, DFE sums, coefficient words, slicer inputs,
       DFE errors, interpolator and AGC outputs, both replacements by the
       running-sum interval
   * - 31
     - samples of +-1 for 280 visits, then +-24,000
     - gain held at its top

For lines 12 and 16 the generator draws 64 noise blocks for each visit,
runs each on a copy of the model, and keeps the one that ends the current
stage or else gives the largest timing error in the stage's direction. The
AGC holds the slicer inputs near 4096, so a visit's timing error stays small
and a tracked phase moves by only about 0.01 T/2 steps a visit. Each line
therefore enters tracking at the end of the range that it is then held at,
in its first tracking visit. Lines 2 and 9 take ``frame_found`` from the
closed-loop model's frame synchronizer, line 31 gives it equal to
``frame_locked``, and line 23 draws it at random, set whenever
``frame_locked`` is.

Every line takes a flush before visit round 290. ``receive_cases.py`` counts
how often the cases reach each of 23 corner cases of the arithmetic and fails
when one is not reached. The committed cases reach each of them, from once
for the false lock, the top of the tracked phase and the replacement of a +1
to 4,084 saturated echo coefficient updates. The AGC's lower gain limit and
the loop integrator's limits are not among them, because no input can reach
them (see What the model fixes). The generator prints their counts as well
and fails if either is reached.

``make check-receive`` writes the cases again from the model into
``build/checks/receive``, fails if they differ from the committed ones, and
runs the bench in the simulator. Sign-off runs the bench in Verilator as an
extra bench of its coverage and mutant checks, which do not count it at a
release. It adds to coverage, but it cannot catch a mutant there, because the
mutant check mutates the flattened top, ``utr``, which this bench does not
instantiate. It then runs unmutated units and passes. A mutant of the four
units is therefore caught or missed by the core's bench alone in sign-off's
count, and the bench's own mutant figure below comes from a hand-made copy
of the RTL. ``make check-receive-fault`` runs it on a copy of the cases with
element 1 of ``agc_sample`` of visit 700 one LSB off, and passes only when the
bench rejects that visit. ``make ci`` runs both targets.

.. list-table::
   :header-rows: 1

   * - run (commit 42626ed)
     - result
     - time
   * - ``receive_tb`` in Verilator 5.046
     - pass, 1,560 visits and 1,104 window words, 38,544 values
     - 1.3 s for 1.06 ms of core time, 7 s to build
   * - ``make check-receive`` (simulator, three threads)
     - pass, cases equal to the model's
     - 2.7 s with the case generation
   * - ``make check-receive-fault``
     - the corrupted value rejected at visit 700
     - 0.6 s
   * - Verilator, visits file cut 100 visits short
     - rejected before the first visit, no end mark
     -
   * - Verilator, one final window word one LSB off (bank 8, address 368)
     - rejected after the visits at that word
     -
   * - Verilator, RTL copy with mutant 13 (bit 3 of ``term[0] + term[1]``
       of the timing error stuck at 1)
     - rejected at visit 8, line 12, ``interp_sample`` element 0 off by 43
     -
   * - sign-off coverage with both benches
     - 99.2% of lines and 98.8% of branches, against 97.9% and 97.5% by the
       core's bench alone
     - 252 s for all runs of both benches

The bench covers the four units and nothing around them. The visit schedule
and the receive buffer, which the specification also fixes to the bit, host
accesses during a pass, a reset inside a visit and ``LINES`` = 16 are left to
the core's bench, and the AGC's lower gain limit and the loop integrator's
limits are checked nowhere.

Chain run
---------

The ``chain`` run checks the receive chain of two lines bit for bit through
the ports. ``model/chain_cases.py`` writes two files into ``tests/cases``,
each ending with an end mark and its count of records, and ``+cases=DIR``
names another folder:

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``chain_samples.hex``
     - the AFE receive sample of lines 12 and 13 in each of rounds 0 to 143
   * - ``chain_words.hex``
     - the 368 coefficient window words of both lines after their tenth
       visit: echo banks 0 to 7, DFE banks 8 to 10 and the symbol memory

The far end of each line sends random ternary symbols through the bench's
channel pulse with post-cursors of 819 and 410, with the symbols starting on
AFE sample 1 of four. The AFE model answers the DAC code of round ``i`` with
sample ``i`` of the table, counting the line's codes from the last clk_cnv
reset. Every other far end and echo path is off. The model chains the units
from the AFE bus as the specification gives them:

* The samples of rounds 0 and 1 count as 0, because the first pair of slots
  that the filter processes is slots 30 and 31 of round 1. Each line's block
  0 then lacks position 0, so visit ``n`` of the line takes receive block
  ``n + 1``, its FIR outputs of rounds ``12n + 12`` to ``12n + 23``.
* Both lines are activated before their first visit and no octet is offered,
  so each visit sends the next three symbols of frames built from fill (ones
  before the scrambler), from the sync word of the first frame on.
* The decisions never hold the far end's sync word, which the generator
  checks, so both lines stay in HUNT and every visit has ``frame_skip``,
  ``frame_locked`` and ``frame_found`` at 0.
* ``CONTROL`` is written with 0x0000_019C (``echo_step`` 12, ``dfe_step`` 9,
  adaptation on) before the first visit.

The visits are not seen at the ports, so the bench works out their times from
the specification. It takes a block as complete seven clk_dsp cycles after
its last FIR output, which leaves the filter 20 (even lines) or 16 (odd
lines) clk_cnv cycles after its sample, and line ``L``'s slots as starting
``78 (32r + L)`` cycles after the end of the clk_dsp reset. The bench fails
unless each of the eleven blocks of both lines completes at least 2 us away
from the line's slots. With the power-up release, lines 12 and 13 are visited
10.5 to 12.3 us after each block completes. After the tenth visit of both
(285.3 us) the bench asserts ``rst_cnv_n`` at 287.3 us, 22 us before the
eleventh visit is due. The flush discards the waiting blocks, no visit starts
while the reset is held, and the bench reads all 368 words in 295 us and then
releases the reset.

.. list-table::
   :header-rows: 1

   * - run (commit 804efd3)
     - result
     - time
   * - ``make check-chain``, the simulator on three threads
     - pass, cases equal to the model's, 368 of 368 words equal, 119 of
       them not 0
     - 10.7 s with the case generation
   * - ``make check-chain-fault``
     - the corrupted word rejected, and no other
     - 8.6 s
   * - sign-off's bench check, Verilator 5.046, unchanged RTL
     - pass
     - 11.4 s for 582 us of core time, three runs at a time
   * - Verilator, unchanged RTL (see Single-mutant copies)
     - pass, 368 of 368 words equal
     - 15 s
   * - Verilator, RTL copy with mutant 13 (bit 3 of ``term[0] + term[1]``
       of the timing error stuck at 1)
     - fail, 28 DFE words differ (8 of line 12, 20 of line 13), the first
       memory 8 word 192, 0x00113480 against 0x00113580
     - 17 s
   * - Verilator, case files missing, or the words file cut short
     - rejected at time 0, no end mark
     - under 0.1 s

At commit 154f554 a scratch copy of the model with the same change to the
timing error gave the same 28 words. The echo coefficients check the echo canceller and its
block LMS, which mutant 13 does not reach. After ten visits only echo
coefficients 0 to 33 and DFE taps 1 to 21 of each line hold values other
than 0, so the higher ones are checked at 0 only. The decisions of the
visits are compared through the symbol memory, not visit by visit.

``make check-chain`` writes the cases again from the model into
``build/checks/chain``, fails if they differ from the committed ones, and runs
the run in the simulator. ``make check-chain-fault`` runs it on a copy of the
cases with DFE tap 1 of line 13 (memory 8, word 208) one LSB off, and passes
only when the run rejects that word and no other. ``make ci`` runs both.

Buffers run
-----------

``rx_buffer`` drops a sample that meets both block buffers of its line full,
and the next visit takes the oldest block (*Receive path*, section Receive
buffer). In the functional mode no sequence reaches that (see Mutation runs),
but in test mode each capture window gives two pulses to one domain, so the
windows set the pace of clk_cnv against clk_dsp.

The ``buffers`` run enters test mode as the ``capture`` run does, then gives
windows of 240 ns (``scan_en`` low for 200 ns, one scan_clk pulse for
clk_host). Four clk_cnv windows to each clk_dsp window let the FIR run four
times as fast as the visits. The receive FIFO still drains, because clk_dsp
can take two words in each of its windows and the filter writes one every
eight clk_cnv cycles. After 4,720 clk_cnv cycles (round 36) clk_dsp has had
1,180 cycles, and line 16's first slot after the memory clear comes with
clk_dsp edge 1,249. By then blocks 1 and 2 of line 16 are complete, and
position 0 of its block 3 has met both buffers full. The bench drives line
16's tag on the receive bus throughout, so only its own slot takes a sample,
and sets the sample for the round of each clk_cnv window from
``tests/cases/buffer_samples.hex``.

``model/buffer_cases.py`` chooses the samples so that position 0 of block 1
reads 3,061 after the FIR and position 0 of block 3 -32,767. The line is
inactive and its memories are clear, so the first visit passes the samples to
the interpolator unchanged, and at its reset phase symbol 1 of the visit is
position 0 of the block. The visit therefore decides +1 for symbol 1 from
block 1, and -1 if block 3's sample had been stored over it. After clk_dsp
edge 1,400 the bench reads the symbol memory word of line 16 (memory 11, word
132) with register accesses in clk_host and clk_dsp windows and compares it
with ``tests/cases/buffer_words.hex``.

.. list-table::
   :header-rows: 1

   * - run (commit 804efd3)
     - result
     - time
   * - sign-off's bench check, Verilator 5.046, unchanged RTL
     - pass
     - 8.1 s for 759 us of core time, three runs at a time
   * - Verilator, unchanged RTL (see Single-mutant copies)
     - pass, the word reads 0x05000000 as the model gives
     - 11 s
   * - Verilator, RTL copy with mutant 97 (line 16 stores a sample while
       both block buffers are full)
     - fail, the word reads 0x0D000000
     - 11 s
   * - Verilator, the expected word one LSB off, or the case files missing
     - fail at that word (0x05000000 against 0x05000001), or at time 0
     - 10.4 s, or under 0.1 s

The word shows only which block the visit took. A sample that never reached
the receive buffer would give the same word, and only the mutant copy shows
that block 3's sample arrives there before the visit.

``make check-buffers`` writes the cases again from the model into
``build/checks/buffers``, fails if they differ from the committed ones, and
runs the run in the simulator (4.2 s at commit 804efd3, three threads).
``make check-buffers-fault`` runs it with the expected word one LSB off and
passes only when the run rejects that word (4.5 s). ``make ci`` runs both.

Results
-------

The figures below come from a bench check alone (``signoff run`` with
``--only bench``) at commit 47338bb, which built the bench with Verilator
5.046 and ran its nine runs three at a time on a machine shared with other
jobs. Every run passed, 15 of 15 items. The RTL simulates at about 0.14 ms of
core time per second, and a line needs three sync words (at least 2 ms) to
lock, so the runs take about 390 s together, far more than the 40 s that
sign-off allows for all runs of a bench.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - core time
     - wall time
   * - ``workload``
     - pass, ``FIGURE visit_cycles 78.0``
     - 5 ms
     - 31 s
   * - ``resets``
     - pass
     - 17 ms
     - 114 s
   * - ``reset_sweep``
     - pass
     - 8 ms
     - 48 s
   * - ``drift``
     - pass
     - 11 ms
     - 81 s
   * - ``echo``
     - pass
     - 1 ms
     - 9 s
   * - ``octets``
     - pass
     - 11 ms
     - 82 s
   * - ``host``
     - pass
     - 0.24 ms
     - 2 s
   * - ``capture``
     - pass
     - 2 ms
     - 13 s
   * - ``power``
     - pass
     - 0.76 ms
     - 6 s

At commit 5e1aed5 the bench check of sign-off passed again (15 of 15 items,
279 s of runs), and the team's simulator passed all nine runs too, in 78 s
together (commands and times in tools/README.rst). Before that commit every
run failed in the simulator at time 0, on the check of the far end's symbols,
because the bench's main sequence and the AFE model set the channel in
initial blocks at time 0, whose order is free, and the simulator ran the main
sequence first. The main sequence now waits for the other blocks with
``#0``.

With the capture windows (commit de917b7) the bench check passed again, 15
of 15 items (160 s, 356 s of runs), and the team's simulator passed all nine
runs one at a time on one thread each, ``capture`` in 5 s.

With the ``chain`` run (commit 9bec52a) the bench check passed, 16 of 16
items (499 s, 386 s of runs, two at a time), and so did the coverage check,
3 of 3 items (457 s), with 97.9% of lines and 97.5% of branches reached by
the core's bench alone.

With the ``buffers`` run (commit 804efd3) the bench check passed, 17 of 17
items (513 s, 1,264 s of runs, three at a time), on a machine that a
sign-off run shared, so every run took two to four times as long as in the
table above (``resets`` 375 s, ``chain`` 11.4 s, ``buffers`` 8.1 s).

With the post-cursor lines every line of ``workload`` is in sync 3.2 ms after
reset, and the run takes 5 ms of core time against 4 ms before them. The
check at dfe_step 6 (commit aec0506) adds 1.5 ms, so the run takes 6.5 ms. With
the timing loop up to commit c2b88ee, whose acquisition wrapped the phase
outside 1 to 3 T/2 steps, the line at the old wrap point brought ``drift`` to
sync only 7.2 ms after reset, and
the run from 7 ms to 11 ms. A probe in a scratch copy of the testbench (not
committed, because the bench reaches nothing inside the core) read that line's
timing loop in ``drift``. Its first acquisition ends in a false lock near the
reset phase, the second settles at about 0x2F6B00, some 38,000 below the end
of the acquisition window at 0x300000, and during the move the tracked phase
crosses 0x300000 and reaches 0x31315E with every octet in order.

The passed writes add 10 us to the ``host`` run. On the RTL of commit
c2b88ee the reset 3 ns and 12 ns after the synchronizer's first stage leaves
the word at its old value, in Verilator and in the team's simulator, while
the reset at the capture edge passes, because a zero-delay simulation takes
the fields before the reset clears them:

.. code-block:: text

   BENCH FAIL: host_passed: written word, 3 ns after the first stage: register 0x005 reads 0x5a5a0000, expected 0x000001ff (mask 0xffffffff) at 240263000
   BENCH FAIL: host_passed: written word, 12 ns after the first stage: register 0x005 reads 0x5a5a0000, expected 0x000001ff (mask 0xffffffff) at 244623000

With request fields that keep no reset all three points pass.

The ``far_ends`` run ends 9.55 ms after power-up. On the RTL of commit
c2b88ee it fails in Verilator (102 s) and in the team's simulator (25 s).
Line 31 (flat, offset 2, noise 286) locks at 4.7 ms, delivers a wrong B2 at
5.3 ms, loses frame sync at 8.7 ms and counts the loss, and lines 10, 20, 28
(flat, offset 1) and 24 (sloped, offset 0) are not in frame sync by 7 ms:

.. code-block:: text

   BENCH FAIL: receive stream 2: line 31 octet 24, expected far-end octet 1180802 (24) at 5267045000
   BENCH FAIL: far_ends: line 10 not in frame sync 7000 us after configuration at 7051503000
   BENCH FAIL: far_ends: line 31 lost frame sync 8705 us after configuration, locked at 4730 us at 8712063000
   BENCH FAIL: far_ends: line 31 counter 3 reads 1 at 9540223000

With the timing loop of the current specification every line is in frame
sync by 6.2 ms, and the run passes with seeds 1, 2 and 3, in about 108 s in
Verilator and 22 s in the team's simulator. The bench check of sign-off
passed with it, 18 of 18 items (330 s, 501 s of runs two at a time,
``far_ends`` 66 s). The final netlist simulates at about 2.3 us a second, so
the run takes about 70 minutes there.

Mutation runs
~~~~~~~~~~~~~

The checks added after the first mutation run (commit ee9b539) lengthen
``host``, ``power``, ``workload`` and ``drift`` by about 1.3 ms of core time
together. Each was seen to catch the mutant that it was written for in a
single-mutant run.

The rehearsal mutation run, on the RTL and bench before commit e99b7ea,
caught 28 of the 30 mutants drawn over all modules and 16 of the 20 in control
logic, a hang counting as caught. Six mutants survived it. The post-cursor
lines of ``workload`` were written for the DFE feedback (mutant 99, which
holds the slicer's DFE sum of the earlier blocks at 0 while the in-block taps
``dfe_tap1`` and ``dfe_tap2`` still act). A full mutation run at commit
ec5e5b1 (2,910 s) still gave 28 and 16 with the same six survivors, because
at dfe_step 10 the taps of those lines have learnt only about 150 of their
post-cursor of 819 by the end of the window, so the missing sum never closes
the eye. The run therefore drops dfe_step to 6 after the window and bounds
taps 1 and 2 by their post-cursors. With the sum missing, the error of symbol
0 keeps the post-cursors, and tap 2 of lines 2, 9 and 28 passes 474 within
1 ms in a single-mutant build of the RTL under the build folder, while the
unchanged RTL keeps it below 340 over 2 ms.

Of the other five, three cannot change an output under any input, by the
arguments in the table below. Mutant 13
needed a bit-exact reference of the receive chain at the ports, which the
``chain`` run gives, and mutant 98 (97 in the later draws) a test-mode
sequence, which the ``buffers`` run gives. The table numbers the mutants as
the draws since commit de917b7 do.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - result at commit 804efd3, and why it survived before
   * - 13
     - bit 3 of the timing loop's error sum stuck at 1
       (``19'(term[0]) + 19'(term[1])``, ``rtl/interp_loop.sv`` line 96)
     - Caught by ``chain``, where memory 8 word 192 reads 0x00113480
       against 0x00113580. The change adds 8 to the error whenever that bit
       is 0, a mean bias of about 4. Against a detector slope of roughly
       13,000 a symbol, estimated from the raised-cosine pulse, every
       tracked line settles about 0.0003 symbol away from its eye centre,
       and the samples change by about one LSB, which no run with traffic
       sees. ``receive_tb`` rejects a hand-made copy of the RTL at visit 8,
       where ``interp_sample`` element 0 of line 12 is off by 43, but
       sign-off's mutant check cannot reach ``receive_tb`` (see Receive
       chain against the reference)
   * - 24
     - the transmit unit's distribution register of the line coder passes
       the synchronized reset through
     - Survived. The transmit unit leaves reset one clk_dsp edge before every
       other unit. In that cycle the visit scheduler and the register file
       are still in reset, so ``visit_start`` and every ``line_enable`` bit
       are 0, and no register of the unit leaves its reset value. The
       assertion is the same asynchronous edge, and in test mode both follow
       the pin. Equivalent by this argument, which sign-off's proof did not
       settle
   * - 91
     - line 9's DFE error word written while ``dec_valid`` is low instead of
       high
     - Survived. ``dec_valid``, ``dec_line`` and ``dfe_error`` change
       together and hold until the next ``dec_valid`` (*Tap engine and
       slicer*, section Slicer). The word is therefore written with the same
       value from the next cycle until the next decisions, and it is read
       only in line 9's next visit, a round later. A clk_dsp reset clears
       the written flag and sets ``dec_line`` to 0. Equivalent by this
       argument, which sign-off's proof did not settle
   * - 97
     - the receive buffer of line 16 stores a sample while both block
       buffers are full (``both_full`` stuck at 0 in ``!both_full`` of
       ``store``, ``rtl/rx_buffer.sv`` line 88)
     - Caught by ``buffers``, where the symbol memory word reads 0x0D000000
       against 0x05000000. This differs only when a sample of the line meets
       two full buffers, and no sequence of the functional mode within the
       specification reaches that. A line is visited whether its
       ``LINE_ENABLE`` bit is set or not, because the visit schedule looks
       only at ``block_ready`` and the memory clear, so a line that is
       inactive, or activated later, empties its buffers like any other.
       While clk_cnv is no more than 1,600 ppm fast of clk_dsp, a block
       completes at least 2,496 clk_dsp cycles after the one before, because
       the crossing never shows a later word earlier, and the line's slot
       comes every 2,496 cycles, so each block is visited before the next
       one completes. After a clk_dsp reset, alone or in traffic, the
       buffers and the FIFO start empty, and the first block completes at
       least 2,080 cycles after the release (six FIR outputs 256 clk_cnv
       cycles apart), long after the 512 cycles in which the visits wait for
       the memory clear. A clk_cnv reset flushes every buffer, and a
       ``COEF_DATA`` access waits for the pass and never holds off a visit.
       Outside the specification it is reached by clk_cnv running more than
       1,600 ppm fast for long enough, or by a stopped clk_dsp, whose outcome
       the specification leaves open. In test mode the capture windows set
       the pace of each domain, and the ``buffers`` run reaches two full
       buffers of line 16 there
   * - 106
     - the slicer loads its skip register while ``agc_valid`` is low
     - Survived. The skip register then follows ``frame_skip`` one cycle
       late and holds during ``agc_valid``. ``frame_skip`` is loaded at
       ``visit_start`` and held for the 78-cycle slot, and ``agc_valid``
       comes in cycle 50 of the visit, so in the cycle after ``agc_valid``,
       where the decision loop takes the register, both hold the same value.
       Equivalent by this argument, which sign-off's proof did not settle

The last mutation run, at commit aec0506 with every change above (3,255 s,
three mutants at a time), caught 28 of the 30 mutants over all modules and 17
of the 20 in control logic (sign-off asks for 26 and 14). Mutant 99 now fails
``workload`` on tap 2 of lines 2, 9 and 28. The survivors were 13, 24, 91, 98
and 107 of that draw.

The mutation run at commit a54b738, with ``receive_tb`` as an extra bench
(2,713 s, three mutants at a time), drew the same mutants and gave the same
result: 28 of 30 over all modules and 17 of 20 in control logic, with
survivors 13, 24, 91, 98 and 107.

The mutation run with the capture windows (bench of commit de917b7,
3,184 s, three mutants at a time) caught 28 of the 30 mutants over all
modules and 17 of the 20 in control logic. Its survivors were the same five
changes, numbered 97 and 106 in this draw for 98 and 107. The
``capture`` run caught both mutants of the clk_cnv controller's pulse count:
with ``pulse_count[1]`` inverted in the gate enable (mutant 18) no code came
in the second clk_cnv window, and with ``!pulse_count[1]`` stuck at 1
(mutant 99) three codes came in the first.

The mutation run at commit 804efd3, with the ``chain`` and ``buffers`` runs,
drew the same mutants. It caught 29 of the 30 mutants over all modules and 18
of the 20 in control logic, three of the 18 by a hang, and the core's bench
alone gives the same figures (96.7% and 90%). Mutant 13 failed ``chain`` and
mutant 97 failed ``buffers``, with the same words as their single-mutant
copies. The survivors are 24, 91 and 106. Sign-off's proof replaced four
other mutants as equivalent (7, 92, 95 and 102). The first run to fail was
``chain`` for eight of the caught mutants (in the FIR, the AGC, the
interpolator, the tap engine and the slicer) and ``buffers`` for five (the
visit schedule, the clk_cnv memory clear and the clk_cnv controller's pulse
count, mutants 18 and 99, which ``capture`` caught before). A mutant's runs
stop at its first failure, so the list does not show which other runs
would catch the same mutant. The check took 9,662 s with three mutants at a time, run at the lowest
scheduling priority on a machine that a sign-off run shared.

.. code-block:: text

   PASS  mutants      4 of 4 items passed, 9661 s
           note: all: 96.7% by the design's own bench alone, which is what binds at a release
           note: control: 90.0% by the design's own bench alone, which is what binds at a release

Single-mutant copies
~~~~~~~~~~~~~~~~~~~~

You check a single mutant on a copy of the RTL under the build folder, never
in ``rtl/``. The copy changes the one line that sign-off's mutant list
(``mutants/mutants.csv`` in its output folder) names:

.. list-table::
   :header-rows: 1

   * - mutant
     - line
     - unchanged
     - in the copy
   * - 13
     - ``interp_loop.sv`` 96
     - ``timing_error <= 19'(term[0]) + 19'(term[1]) + 19'(term[2]);``
     - ``timing_error <= ((19'(term[0]) + 19'(term[1])) | 19'd8) + 19'(term[2]);``
   * - 97
     - ``rx_buffer.sv`` 88
     - ``assign store = word_hit && !both_full && (start_block || continue_block);``
     - ``assign store = word_hit && (!both_full || line == 16) && (start_block || continue_block);``

The copy of 97 leaves ``oldest`` on the true ``both_full``, as the mutant
does. Any of the targets ``check-chain`` and ``check-buffers`` first writes
the quiet copies of the SRAM models into ``build/checks/models``. Each copy
(here ``m13``) is then built and run with the unchanged bench, on three
threads::

   mkdir -p build/mutants/m13 && cp -r rtl build/mutants/m13/rtl
   verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DUNIT_DELAY= \
     --top-module utr_tb -Itb --Mdir build/mutants/m13/obj -o utr_tb \
     CELLS/primitives.v CELLS/sky130_fd_sc_hd.v build/checks/models/*.v build/mutants/m13/rtl/*.sv \
     tb/utr_tb_pkg.sv tb/afe_model.sv tb/far_end_rx.sv tb/net_tx_driver.sv tb/net_rx_monitor.sv \
     tb/reg_master.sv tb/utr_tb.sv
   build/mutants/m13/obj/utr_tb +test=chain +period_ns=10
   build/mutants/m13/obj/utr_tb +test=buffers +period_ns=10

With ``rtl`` in place of the copy the same commands build the unchanged RTL.
A build takes about 5.5 minutes, most of it for the kit's cell models. Each
mutant fails only the run that was written for it:

.. list-table::
   :header-rows: 1

   * - RTL (commit 804efd3)
     - ``chain``
     - ``buffers``
   * - unchanged
     - pass, 368 of 368 words
     - pass, the word reads 0x05000000
   * - mutant 13
     - fail, 28 DFE words differ
     - pass
   * - mutant 97
     - pass
     - fail, the word reads 0x0D000000

The four-state reset simulation and the scan and controller simulations of
the netlist are the project's own checks (see *Project checks*).

Known weaknesses
----------------

* Under the team's simulator, ``reset_sweep`` starts from unknown values and
  not from random ones, since its random-start options are Verilator's.
* The team's simulator warns of a second writer at lines 61 and 62 of
  ``rtl/interp_loop.sv``; Verilator and synthesis do not, and the warning has
  not been followed up.
* The simulator exits 0 on ``BENCH FAIL``; a verdict must be read from the
  last line of the log, as sign-off does.
* The ``chain`` run keeps both lines in HUNT for ten visits, so frame skips,
  the running-sum interval and the tracking mode of the timing loop are
  checked bit for bit only by ``receive_tb``. Its stop between two visits
  rests on visit times that the bench works out from the specification,
  with 2 us of margin.
* The bench's runs take about 1,250 s together, far more than the 40 s that
  sign-off asks, and a mutant that survives repeats all of them. At commit
  804efd3 the mutation check took 9,662 s on three cores at the lowest
  scheduling priority while a sign-off run shared the machine.
* Mutants 24, 91 and 106 survive as equivalent by argument only. Sign-off's
  proof did not settle them.
* The ``buffers`` run shows which block the visit took, not that block 3's
  sample reached the receive buffer, which only the mutant copy shows. That
  no sequence of the functional mode fills both buffers is argued from the
  specification, not tested.
* The ``capture`` run cannot see a stray pulse in the windows after the last
  window of the domain that would show it: a clk_dsp pulse in the last two
  clk_cnv windows, or a clk_cnv pulse in the last two clk_host windows. A
  controller fault that repeats in every window of its setting is seen in
  the earlier windows. A clk_host edge without a scan_clk pulse shows only
  where it brings the acknowledge early.
* A zero-delay simulation takes the old request fields at the capture edge
  of the passed write, so that point cannot show the mixed fields that a
  clearing register gives in silicon. Only the two earlier points fail on
  request fields that a clk_host reset clears.
* The bench cannot see when a line's timing loop leaves acquisition. The
  ``far_ends`` run ends 3 ms after a second acquisition, so a line that
  acquires a third time, or far longer while its frame is confirmed, is
  tracked for less than that. Its far ends have no frequency offset and no
  wander, so the tracking is checked only on still far ends.
* With a single power-up reset, besides the gated banks, the register port's
  per-line counters, the receive buffer's flags, the slicer's line interval
  and the error store's flags kept random start values to the end of reset,
  and bring-up took up to 10 ms instead of about 3.2 ms in ``reset_sweep``.
  The double power-up reset clears them; the design clears them on silicon
  by the reset level.

How to run
----------

Build with Verilator from the project's root::

   verilator --binary --timing -j 4 -DFUNCTIONAL -DUNIT_DELAY= --top-module utr_tb -Itb \
     CELLS/primitives.v CELLS/sky130_fd_sc_hd.v SRAMS/*32x512_8.v SRAMS/*32x256_8.v \
     rtl/*.sv tb/utr_tb_pkg.sv tb/afe_model.sv tb/far_end_rx.sv tb/net_tx_driver.sv \
     tb/net_rx_monitor.sv tb/reg_master.sv tb/utr_tb.sv

where ``CELLS`` and ``SRAMS`` are the kit's cell and SRAM model folders. Then
run ``obj_dir/Vutr_tb +test=NAME`` for each line of the table. The ``chain``
and ``buffers`` runs read their cases from ``tests/cases``, or from the folder
that ``+cases=DIR`` names. ``+verbose``
prints the line sync register while a run waits, and ``+watchdog_us=N``
changes the time limit of 30 ms. ``far_ends`` takes ``+seed=N`` for other far
ends, and ``+sync_us`` and ``+end_us`` for its deadline and its end.

The receive chain bench builds the same way with ``--top-module receive_tb``,
the RTL and ``tb/receive_tb.sv`` alone, and runs as
``obj_dir/Vreceive_tb`` from the project's root. ``make check-receive`` runs
it in the simulator.
