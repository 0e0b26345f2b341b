route-18: clock nets on met2 to met4 close setup on the mended RTL
==================================================================

route-17's flow with one change, commit a445437: clock nets may route on met2
as well as met3 and met4. The synthesized netlist and the floorplan are
route-17's, whose build folder the run started from, since their inputs are
the same. The flow ran from placement to its last SPEF at its eight
threads. The sign-off command then ran in three parts on that build: every
check but the testbench's, the testbench's design, bench, coverage and
mutant checks on the RTL of commit 300aad1 (the RTL and bench that a445437
carries), and the gate-level check on this build's netlists. The project's
own checks, the equivalence check of every landing, the early check and
the hand-off views ran on the same build. No ``make signoff`` from a clean
checkout was run.

.. image:: route-18.png
   :width: 480

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - route-16
     - route-17
     - route-18
   * - setup at ss, func / capture
     - +0.023 / +0.004 ns
     - -2.375 / -2.375 ns
     - +0.052 / +0.028 ns
   * - recovery at ss, func
     - +0.034 ns
     - -0.676 ns
     - +0.158 ns
   * - hold, worst (ff)
     - +0.0995 ns
     - +0.126 ns
     - +0.119 ns
   * - electrical
     - pass
     - 8 slew and 2 capacitance pins over
     - 2 slew pins over, 1.528 ns against 1.5 ns
   * - shift port register spread (sign-off's clocks check)
     - 1.196 ns
     - 1.332 ns (fails 1.2 ns)
     - 0.383 ns
   * - clk_dsp insertion, func / capture, ss (``make check-clocks``)
     - 10.37 / 10.57 ns
     - 13.91 / 14.31 ns
     - 9.86 / 10.13 ns
   * - clk_dsp skew
     - 0.88 ns
     - 3.68 ns
     - 0.77 ns
   * - clk_cnv insertion, func / capture
     - 3.67 / 3.95 ns
     - 3.54 / 3.93 ns
     - 4.41 / 4.66 ns
   * - utilization, floorplan / placed (``make check-floorplan``)
     - 65.8% / 68.9%
     - 65.7% / 68.9%
     - 65.7% / 69.0%
   * - scan enable, worst at ss, change / fall
     - not run
     - +7.54 / +8.92 ns
     - +4.82 / +6.01 ns
   * - IR drop, power at tt
     - 0.04%, 201 mW
     - not read
     - 0.042%, 204.5 mW

The sign-off command's verdict on the layout part was::

   SIGNOFF FAIL utr (not signed off): 22 passed; failed: electrical; not run: design, bench, coverage, mutants, gatesim, frozen, rebuilt, levels, goals, faults, record

Its failing items are the slew at the two loads of one net::

   fail slew/func/ss_100C_1v60: 2 pins over; worst load_slew37652/A 1.528 ns (at most 1.5), antload99/A 1.528 ns (at most 1.5)

The net leaves ``wire46699`` (a clkbuf_16) at (47, 1186) um for two loads
300 um north of it, in the channel west of echo bank 3, the channel that
detoured route-17's clock net. Its route is 2.90 mm long and reaches x = 825
um and y = 834 um, round the bank and the FIR memories. The channel carries
the left-edge pins of echo banks 0 and 3 along the die's west edge and is
the most congested part of the layout, in route-16's flow as well. The last
repair round warned that it could not bring this driver's loads within the
limit (``tools/log_excerpts.rst``).

It stands in ``signoff/pending`` as ``utr:electrical``. A trial ECO on a copy
of the routed layout (the last repair round's database) split the net with a
buf_8 halfway up the channel and routed the changed nets again, with no
router violation left. On OpenROAD's extraction at ss the two loads then
read 2.33 ns, worse than before, because the new buffer's net detoured as
well. It was not taken. Another trial on a copy of the flow
moved the north band 20 um east, which widens the west channel to about 90
um. Its global route overflowed at the first round, at the gap between the
band and the east column, which it narrowed from 238 to 218 um: 1,865 nets
had to cross there against 1,550 tracks, with demand up to 159% of the
routing resources near (2360, 1546) um (``tools/log_excerpts.rst``). So that
gap has no width to give, and the west channel can only grow with
another arrangement of the band.

A count of the final DEF's wires shows why the channel is crowded. Between
y = 1,150 and 1,600 um and west of x = 75 um, a strip of 75 by 450 um beside
echo bank 3, run 862 signal nets and 192 clock nets, 89.5 mm and 41.7 mm of
wire. Most run its whole height: the channel is the only way north along the
west edge from the clock pins, the test pins and the front end at the
southwest corner to the north band. The longest clock nets there are gated
branches of the receive buffer's per-line block buffers (the gates of lines
3, 5, 10 and 29 among them).

The testbench's part passed on the RTL: bench 18 of 18 items, coverage 98.0%
of lines and 97.6% of branches by the design's own bench, mutants 29 of 30
and 18 of 20 (survivors 24, 91 and 106, as on route-16). Equivalence,
rtl, crossings, DRC, LVS, routing, antennas, power and IR pass, and so do
the early check on the placed layout and ``make equiv``.

``make handoff`` wrote the views from this build, and ``make check-handoff``
passed every check, with the top within +0.013 / -0.029 ns of the flat
timing at every port::

   capture  ss_100C_1v60    218  +0.013 afe_rx_data[1]  -0.016 scan_out[11]    +0.006 afe_tx_data[6]  -0.029 net_btx_valid

``make check-handoff-cases`` rejected every faulty copy (``HANDOFF CASES
PASS``).

The project's own checks pass but for clock insertion and skew and the
utilization, as before. clk_cnv's insertion in capture, 4.66 ns, now misses
4.5 ns too. ``make check-scan-enable`` passes, and its fault case rejects the
cut budget in all four runs.

What changed
------------

Every figure of the tree moved with the layer change. clk_dsp's insertion
and skew are the lowest of any routed run of the flow, while clk_cnv's
insertion grew by 0.7 ns. The worst setup path is no longer the visit line
into the receive buffer but a receive buffer's clock gate enable (func) and
``net_brx_ready`` into the receive octet register (capture).

A run of ``.ci/run`` on a clean checkout of commit aa8e121, with an empty
home folder and CI set, ended with ``ci: every step passed`` in 1 h 46 min.
Its flow rebuilt route-18's layout from synthesis: the synthesized netlist
and the final DEF are the same as this build's, line for line past their
headers.

Not run or not judged
---------------------

The gate-level check ran on this build with seven jobs from 18:07 and was
stopped unfinished, so it gives no verdict. By 20:55 it had passed 44 of the
48 runs on the synthesized netlist (``far_ends`` from two starts among them)
and 10 of the 48 on the final netlist (``workload``, ``resets`` and
``reset_sweep``), and no run had failed. ``make signoff`` from a clean checkout was not run,
so no single run gives this commit's verdict, and ``signoff run --release``
was not run.
