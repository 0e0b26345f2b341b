Runs
====

Each row is a run of the flow at full size that decided something. Slack is
setup at ss_100C_1v60 with 5% OCV and the uncertainties, from the stage's own
timing (ideal clocks before the tree). Hold is at the same corner unless noted.
Utilization is standard cells and taps over the free core as the plan defines
it. The records beside this file give the paths, the diagnosis and the fix.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cells
     - utilization
   * - `place-1 <place-1.rst>`_
     - 55f8b73
     - placement
     - -1.11
     - -30.7
     - +0.18
     - global route failed (1.07 M)
     - not routed
     - 101,973 synthesized, 36,367 registers
     - 113%
   * - `route-1 <route-1.rst>`_
     - 870bf6c
     - GDS, sign-off without function
     - -1.09 (func), -2.68 (capture)
     - see record
     - -0.27 (func), -1.09 (shift)
     - 0
     - 0
     - 93,892 synthesized, 34,366 registers
     - 69.9% placed, 78.8% of core with macros
   * - `route-2 <route-2.rst>`_
     - 01bc48e
     - GDS, landing checks from a clean checkout
     - -1.20 (func), -0.91 (capture)
     - see record
     - +0.09 (func ff), -0.95 (shift)
     - 0
     - 0
     - about 94,400 synthesized, 34,373 registers
     - 70.1% placed
   * - `route-3 <route-3.rst>`_
     - b1932c6
     - GDS, sign-off without mutants and gatesim
     - -0.77 (func), -2.41 (capture)
     - see record
     - +0.09 (func ff), -1.31 (shift removal)
     - 0
     - 0
     - 95,489 synthesized, 34,515 registers
     - 70.2% placed
   * - `route-4 <route-4.rst>`_
     - 38435f4
     - GDS, slack and electrical checks
     - -0.035 (func, capture)
     - see record
     - -0.005 (shift ff)
     - 0
     - not checked
     - 95,461 synthesized, 34,573 registers
     - 70.8% placed
   * - `route-5 <route-5.rst>`_
     - 8a9ab3b to 2b83cc3
     - global route failed in four builds, then routed after the pin move
     - see record
     - see record
     - see record
     - up to 172% at the peak, then none
     - 0 after the move
     - 96,286 synthesized, 34,573 registers
     - 70.7% placed, 79.2% routed
   * - `cts-1 <cts-1.rst>`_
     - trial, not committed
     - clock step
     - 0 (clock step)
     - 0
     - 0 (clock step)
     - not routed
     - not routed
     - as route-3
     - as route-3
   * - `route-6 <route-6.rst>`_
     - c151e30
     - GDS, make signoff from a clean checkout
     - -1.07 (func, capture), recovery -1.10
     - -30.9 (func setup)
     - -0.023 (func ff), -0.55 (shift)
     - 0
     - 32 (ct.1_b)
     - 96,272 synthesized, 34,573 registers
     - 70.6% placed
   * - `route-7 <route-7.rst>`_
     - f847046
     - GDS, layout and timing checks
     - -0.05 (func, reset port bound)
     - -0.05
     - -0.15 (shift tt), -0.11 (shift ff)
     - 0
     - 36 (ct.1_b)
     - 96,272 synthesized, 34,573 registers
     - 70.6% placed
   * - `route-8 <route-8.rst>`_
     - d90129d to 34cf797
     - GDS, layout, timing, clock and DRC checks
     - -0.91 (func, capture)
     - -7.48 (func)
     - met
     - 0
     - 0
     - as route-11
     - 70.7% placed, 78.8% routed
   * - `cts-2 <cts-2.rst>`_
     - trials, not committed
     - clock step, one detailed route stopped
     - not timed
     - not timed
     - not timed
     - 0
     - 230 to 274 (stopped)
     - as route-8
     - as route-8
   * - `route-9, route-10 <route-9-10.rst>`_
     - b4c2f0d, working tree of b8eb63b
     - GDS, layout and timing checks
     - -0.94 / -0.06 (func)
     - -15.2 / -0.15 (func)
     - met
     - 0
     - not run
     - as route-8
     - 78.0% routed
   * - `route-11 <route-11.rst>`_
     - b8eb63b
     - GDS, make signoff from a clean checkout
     - -0.81 (func, capture), recovery -0.57
     - -10.5 (func setup)
     - met (+0.10 ff)
     - 0
     - 0
     - 95,508 synthesized, 34,573 registers
     - 70.6% placed, 79.1% routed
   * - `route-12 <route-12.rst>`_
     - 6d667f3
     - GDS, make signoff from a clean checkout
     - -0.022 (func), -0.042 (capture), recovery met
     - -0.079 (capture setup)
     - met (+0.10 ff)
     - 0
     - 0
     - 95,508 synthesized, 34,573 registers
     - 70.6% placed, 78.6% routed
   * - `eco-1 <eco-1.rst>`_
     - 54499ff
     - repair rounds and GDS again on route-12's routed layout, sign-off
       slack and electrical
     - +0.019 (func, capture)
     - 0
     - met (+0.100 ff)
     - 0
     - 0
     - 95,508 synthesized, 34,573 registers
     - as route-12
   * - `route-13 <route-13.rst>`_
     - a434cd7
     - GDS, make signoff from a clean checkout, stopped with gatesim and
       mutants unfinished
     - +0.022 (func), +0.002 (capture), recovery met
     - 0
     - met (+0.099 ff)
     - 0
     - 0 (sign-off DRC pass)
     - 95,522 synthesized, 34,565 scan flops
     - 70.6% placed, 79.1% routed
   * - `cts-3 <cts-3.rst>`_
     - 81cec2d
     - GDS, designed clk_dsp trunk, sign-off slack, electrical and clocks
     - -0.379 (func, capture), recovery -0.374
     - see record
     - -0.76 (shift ss)
     - 0
     - 0
     - as route-12, with 1,549 clock gate copies
     - see record
   * - `route-14 <route-14.rst>`_
     - d332e38 (release 1.0)
     - GDS, make signoff from a clean checkout, stopped at the landing with
       mutants unfinished, rtl failed, gatesim passed
     - +0.022 (func), +0.002 (capture), recovery met
     - 0
     - met (+0.099 ff)
     - 0
     - 0 (sign-off DRC pass)
     - 95,522 synthesized, 34,565 scan flops
     - 65.8% at the floorplan, 68.9% placed (70.6% by the older count)
   * - `eco-2 <eco-2.rst>`_
     - 4420e85
     - route-14's routed layout through the repair rounds again, hand-off
       views, sign-off slack, electrical, clocks and DRC
     - +0.023 (func), +0.004 (capture)
     - 0
     - met (+0.100 ff)
     - 0
     - 0 (sign-off DRC pass)
     - as route-14
     - as route-14
   * - `route-15 <route-15.rst>`_
     - d332e38 with the strips changed
     - GDS, shallower channel strips on the sides that face open logic, not
       taken
     - -0.182 (func, flow's report)
     - see record
     - +0.114 (flow's report)
     - 0
     - 0 (router)
     - as route-14
     - 64.1% at the floorplan, 67.2% placed
   * - `route-16 <route-16.rst>`_
     - 3d81611
     - GDS, make signoff from a clean checkout: SIGNOFF PASS, own clock and
       utilization checks fail
     - +0.023 (func), +0.004 (capture), recovery +0.034
     - 0
     - met (+0.0995 ff)
     - 0
     - 0 (sign-off DRC pass)
     - 95,522 synthesized, 34,565 scan flops
     - 65.8% at the floorplan, 68.9% placed
   * - `route-17 <route-17.rst>`_
     - bf028dc (RTL of 300aad1)
     - GDS, sign-off without the testbench's checks: setup, recovery,
       electrical and the shift port register spread fail
     - -2.375 (func and capture), recovery -0.676
     - -96.7 (func)
     - met (+0.126)
     - 0
     - 0 (sign-off DRC pass)
     - 95,465 synthesized, 34,565 scan flops
     - 65.7% at the floorplan, 68.9% placed
   * - `route-18 <route-18.rst>`_
     - a445437
     - GDS, sign-off in three parts on one build: slew 28 ps over at two
       pins, every other check run passes
     - +0.052 (func), +0.028 (capture), recovery +0.158
     - 0
     - met (+0.119 ff)
     - 0
     - 0 (sign-off DRC pass)
     - 95,465 synthesized, 34,565 scan flops
     - 65.7% at the floorplan, 69.0% placed
   * - `route-19 <route-19.rst>`_
     - 770711c, with a trial blockage in the floorplan
     - first repair round of global routing, stopped with overflow
     - -3.93 before repair
     - -272.5 before repair
     - -0.25 before repair
     - 394 gcell edges short after the first repair round
     - not routed
     - as route-18
     - 66.7% at the floorplan, 70.0% placed
   * - `eco-3 <eco-3.rst>`_
     - e83b9cc
     - route-18's routed layout through the repair rounds again, with the
       widening step; GDS, sign-off without the testbench's checks
     - +0.054 (func), +0.028 (capture), recovery +0.158
     - 0
     - met (+0.119 ff)
     - 0
     - 0 (sign-off DRC pass)
     - as route-18
     - as route-18
   * - `route-20 <route-20.rst>`_
     - 14f1c83
     - GDS, ``make signoff`` stopped unfinished: 25 checks passed, rtl,
       mutants and gatesim not ended
     - +0.054 (func), +0.028 (capture), recovery +0.158
     - 0
     - met (+0.119 ff)
     - 0
     - 0 (sign-off DRC pass)
     - 95,465 synthesized, 34,565 scan flops
     - 65.7% at the floorplan, 69.0% placed
   * - `route-21 <route-21.rst>`_, first build
     - 1c75432
     - GDS, own clock and floorplan checks; the clk_cnv chain ended on a
       synchronizer's first stage, so not judged further
     - +0.05 (flow's final report)
     - 0
     - +0.10 (flow's final report)
     - 0
     - 0
     - 95,465 synthesized, 34,565 scan flops
     - 65.8% at the floorplan, 68.8% placed
   * - `route-21 <route-21.rst>`_
     - 447f0d7
     - GDS, sign-off in parts: 26 checks passed, record failed on one moved
       figure (renewed), gatesim stopped unfinished (48 of 48 and 12 of 48 runs
       ended, none failed)
     - +0.057 (func), +0.027 (capture), recovery +0.101
     - 0
     - met (+0.134 ff)
     - 0
     - 0 (sign-off DRC pass)
     - 95,465 synthesized, 34,565 scan flops
     - 65.8% at the floorplan, 68.8% placed
   * - `route-21 <route-21.rst>`_, ``make signoff``
     - 6783593
     - GDS, ``make signoff``: SIGNOFF PASS, 30 of 30 checks; own checks fail on
       clk_dsp's insertion and skew and on the utilization (pending)
     - +0.057 (func), +0.027 (capture), recovery +0.101
     - 0
     - met (+0.134 ff)
     - 0
     - 0 (sign-off DRC pass)
     - 95,465 synthesized, 34,565 scan flops
     - 65.8% at the floorplan, 68.8% placed
   * - `route-22 <route-22.rst>`_, ``make signoff``
     - 7b7c908
     - GDS, ``make signoff``: SIGNOFF PASS, 30 of 30 checks; own checks fail on
       clk_dsp's insertion and on the utilization (pending)
     - +0.044 (func), +0.006 (capture), recovery +0.119
     - 0
     - met (+0.113 ff)
     - 0
     - 0 (sign-off DRC pass)
     - 95,465 synthesized, 34,565 scan flops
     - 65.8% at the floorplan, 68.8% placed
