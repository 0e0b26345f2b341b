route-14: make signoff of release 1.0
=====================================

``make signoff`` from a clean checkout of commit d332e38, with an empty home
folder and 11 cores, on a newly built machine. Its flow is route-13's, and
its bench has the capture run that reads the capture pulses at the ports
(commit de917b7), which route-13 did not have. The flow ran from
synthesis to its last SPEF in 49 minutes, 33 of them in the four repair rounds and
their extractions. The run was stopped at the landing, about 5 h 40 min after its start, with the mutation check unfinished and the rtl check failed.

.. image:: route-14.png
   :width: 480

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - route-13
     - route-14
   * - setup at ss, func / capture
     - +0.022 / +0.002 ns
     - +0.022 / +0.002 ns (slack passes, 63 of 63)
   * - hold, worst (ff)
     - +0.099 ns
     - +0.099 ns
   * - electrical, corners, parasitics
     - pass
     - pass (28 of 28, 15 of 15, 3 of 3)
   * - DRC, LVS, antennas, macros
     - pass
     - pass (3 of 3, 11 of 11, 1 of 1, 11 of 11)
   * - power, IR drop
     - pass, 0.04%
     - pass, 0.04% on each rail
   * - clocks, sdc, constrained, exceptions
     - pass
     - pass (27 of 27, 32 of 32, 26 of 26, 3 of 3)
   * - crossings, placement, grid, structure, equivalence
     - pass
     - pass
   * - rtl
     - pass
     - fail: 2,000 of 33,401 registers differ
   * - bench, coverage
     - 15 of 15, pass
     - 15 of 15, lines 97.9%, branches 97.5%
   * - mutants
     - not reported when the run was stopped
     - not reported when the run was stopped (21 of the 30 mutants run)
   * - gate-level simulation, synthesized netlist
     - 36 of 36 runs passed
     - 36 of 36 runs passed
   * - gate-level simulation, final netlist
     - 16 of 36 runs passed, none failed
     - 36 of 36 runs passed; the check failed only on its pending row::

         FAIL  gatesim      18 of 19 items passed, 16536 s
               fail pending/*: nothing fails under the pending row utr:gatesim: remove the row
   * - own checks
     - scan, shift, controllers, unknown outputs pass; clocks and
       utilization fail
     - the same: clk_dsp 10.37 / 10.57 ns of insertion and 0.88 ns of skew,
       70.6% utilization by the check of d332e38 (65.8% at the floorplan
       and 68.9% after placement by the later count)

The layout appears to be route-13's: every figure that both records show
(slack, hold, the clock check's insertion and skew, cells, chains and IR
drop) is the same to the last digit. The flow's thread count is pinned, and
it gave these figures again on another machine. The DEF files
of the two runs were not compared, since route-13's build is gone.

The command runs the project's own checks only after it ends. To have their
results before the landing, ``make -k checks`` was run on the same build
with an output folder of its own, at the lowest scheduling priority. The
floorplan check of commit d332e38 counts the fenced pin registers as cells
and reads 70.6%. The check of the following commits gives 65.8% on the
floorplan and 68.9% after placement on the same DEF files.

The hand-off views of this layout fail the timing check on the hold of
``reg_wdata[16]``, as the previous session measured on the same layout
(``runs/eco-2.rst``), and eco-2 fixes it.

On the final netlist every run passed from every start, with the capture run of commit de917b7 on a netlist with scan chains for the first time. The four ``resets`` runs took 6,762 to 7,101 s of processor time within the 9,600 s that ``patience`` 8 gives a run. The command's 11 jobs were shared with the mutation check, and 8 gate-level runs went at once when looked at.

The rtl check failed::

   FAIL  rtl          5 of 6 items passed, 15332 s
         fail registers: 2000 of 33401 registers' next states differ from the RTL: u_agc.agc_sample[0], ...
         note: 1164 registers of the RTL have no partner: u_interp.u_loop.sample[30], ...
         note: 1164 registers of the final netlist have no partner: u_agc.magnitude[0][0], ...

The check reads the RTL with a first reader, and with others when one fails.
The first (read_slang of the written RTL) ended at 09:06, two minutes after
its start, with an empty log and no output, while route-15, eco-2 and a
simulation build shared the machine. The check then read the RTL with a
reader that optimises it, whose register names do not all match the
netlist's. The same first reader, run by hand on the same checkout at
13:27, finished in 32 s with 0.8 GB and wrote its output. The cause of the
first failure was not found (the kernel log could not be read), and the
check was not run again before the landing, since it had taken 4 h 15 min.
It stood in ``signoff/pending`` as ``utr:rtl``.

That reading of the log was wrong. In route-16 the same reader's log is
empty as well, and its folder holds no output, yet the check passed (7 of 7
items, and no note of registers without a partner). The empty log is
therefore the normal case, and it does not show that the reader failed. Why
1,164 registers on each side found no partner in route-14 was not found. The
ones named there are elements of register arrays, written with two indices
in the netlist (``u_agc.magnitude[0][0]``) and with one flat index by the
RTL reader (``u_interp.u_loop.sample[30]``). Route-16 ran the same RTL,
synthesis and tool versions on the same machine, with no other work beside
it.

Not run: ``signoff run --release``, since the run gave no SIGNOFF PASS.
