route-16: make signoff gives SIGNOFF PASS
=========================================

``make signoff`` from a clean checkout of commit 3d81611, with an empty home
folder, 14 jobs on the 15-core machine and no other work on it. The flow is
route-14's with eco-2's port buffer move in the first repair round (commit
4420e85). It ran from synthesis to its last SPEF in 48 minutes, the sign-off
command in 3 h 41 min after it, and the project's own checks in 13 minutes
last, 4 h 42 min in all.

The sign-off command passed every check::

   PASS  rtl          7 of 7 items passed, 6022 s
   PASS  mutants      4 of 4 items passed, 12662 s
   PASS  gatesim      22 of 22 items passed, 13181 s
   SIGNOFF PASS utr: 30 passed; not applicable: frozen, rebuilt, levels, faults

The project's own checks fail on the clock insertion and skew of clk_dsp and
on the utilization, as in route-14, so ``make signoff`` exits with an error
and the design is not signed off.

.. image:: route-16.png
   :width: 480

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - route-14
     - route-16
   * - setup at ss, func / capture
     - +0.022 / +0.002 ns
     - +0.023 / +0.004 ns (slack passes, 63 of 63)
   * - hold, worst (ff)
     - +0.099 ns
     - +0.0995 ns
   * - recovery at ss, func
     - met
     - +0.034 ns
   * - rtl
     - fail: 2,000 of 33,401 registers differ
     - pass: 34,304 of 34,587 next states proved, the rest with no
       difference in 64 random runs of 20,000 cycles
   * - mutants, all / control
     - not reported when the run was stopped
     - 29 of 30 (96.7%) / 18 of 20 (90%), survivors 24, 91 and 106
   * - gate-level simulation, synthesized / final netlist
     - 36 of 36 / 36 of 36 runs
     - 44 of 44 / 44 of 44 runs (eleven tests from four starts each)
   * - bench, coverage
     - 15 of 15, lines 97.9%, branches 97.5%
     - 17 of 17, lines 99.3%, branches 98.9% (98.0% and 97.6% by the
       design's own bench alone)
   * - every other check of the command
     - pass
     - pass, 30 of 30 checks in all (clocks 27 of 27, with the shift port
       register spread at 1.196 ns against 1.2 ns)
   * - IR drop, power at tt
     - 0.04%
     - 0.04% on each rail, 201 mW
   * - own checks
     - scan, shift, controllers, unknown outputs pass; clocks and
       utilization fail
     - the same: clk_dsp 10.365 / 10.568 ns of insertion (func / capture)
       and 0.885 ns of skew, 65.8% utilization at the floorplan and 68.9%
       after placement

Every figure that eco-2 also measured (slack, hold, the port register spread
and the port buffer move) is the same as there, so the flow rebuilt eco-2's
layout from the checkout. The log of the first repair round shows the move::

   eco: rebuffer14509 moved 1049 um to the pin of reg_wdata[16]

The rtl check
-------------

In route-14 the rtl check failed with 1,164 registers on each side that found
no partner. The pending row was taken out before this run, and the check
passed on the same RTL, synthesis and tool versions. The reader's log is
empty here too, so the empty log of route-14 was the normal case and not the
cause. What made the registers go unmatched in route-14 was not found. The
one difference that is known is the load: route-14 shared the machine with two
layout builds and a simulation build.

Hand-off
--------

``make handoff`` and ``make check-handoff`` were run on this build after the
command. Every check passes (layout, route, netlist, SPEF, timing), and the
top's port slack is within +0.010 / -0.028 ns of the flat timing, as on
eco-2::

   capture  ss_100C_1v60    218  +0.010 afe_rx_data[14  -0.014 scan_out[13]    +0.004 afe_tx_data[0]  -0.028 net_dtx_valid

``make check-handoff-cases`` then rejected each of the nine faulty copies of
these views (``HANDOFF CASES PASS``).

Not run
-------

``signoff run --release``, since ``signoff/pending`` still lists the own
checks' misses. ``signoff run --record``, so ``runs/signoff.csv`` keeps the
figures of an earlier run, and the record check found route-16 within 2% of
them.
