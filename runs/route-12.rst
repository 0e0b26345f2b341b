route-12: the symbol memory on the south edge
==============================================

With the layout work of route-8 to route-11 (repair rounds on extracted
parasitics, fourteen scan chains, the cell LEF contacts) and the present
RTL, eight builds failed global routing (``route-11.rst``). The router's
last message named the cause: 1,935 nets had to leave the area from
(0, 683) to (1,684, 1,573) um, against about 1,670 tracks across its edges.
That area is the logic pocket between the FIR memories to the south, the
north band above and the symbol memory, then near the centre, to the east.
The placement picture showed the main logic region as one strip between the
band and the south row, with the symbol memory standing in its middle.

The symbol memory was moved to the south edge, a channel west of DFE bank 0
(``doc/floorplan.rst``). The centre of the core is then open from the front
end to the east column. The change was reviewed against the requirements
and the plan alone; its findings F1 to F3 are in ``doc/design_review.rst``.

.. image:: route-12.png
   :width: 480

Builds
------

Each build ran the whole flow at 8 threads. The first four were judged by
sign-off on the routed layout (``--only`` with its own output folder).

.. list-table::
   :header-rows: 1

   * - build
     - change
     - global route
     - result
   * - 12a
     - symbol memory at (1,207.50, 65.28)
     - demand over the adjusted capacity 22,706 tracks (34,380 in the last
       failing build), every round passed; 0 router violations
     - slack passes; 7 pins at 1.60 ns of slew on the test_mode net to the
       reset bypass muxes, held constant by case analysis and so never
       repaired; rst_dsp_n without a port buffer, which setup repair had
       replaced by a mux; 35 clock pins at up to 154 ps at tt
   * - 12b
     - 12a with a whole channel to the core's south edge (y 114.24, finding
       F2)
     - passed
     - slack, electrical, DRC, LVS, power, IR, antennas, routing pass; 6
       clock pins at up to 157 ps at tt, all on a leaf that also clocks an
       SRAM (a clkbuf_4); the floorplan check found 59.8 um between the
       symbol memory and DFE bank 0
   * - 12c
     - 12b, port buffers kept (dont-touch), test_mode freed for the slew
       repair of the functional round
     - passed
     - slack and electrical pass; the rest of its sign-off run was lost when
       the disk filled
   * - 12d
     - 12c, each leaf that takes an SRAM clock pin gets a clkbuf_16
     - passed
     - stopped, superseded by 12e
   * - 12e
     - 12d, symbol memory one site west (60.26 um to DFE bank 0)
     - passed
     - repair on the routed layout ended at -0.13 ns of setup; not judged
   * - 12f
     - 12e, reset terms out of the three clock gate enables (RTL)
     - demand 30,324 tracks, every round passed; 0 router violations
     - clocks (27 of 27), slack within 42 ps on two ends, electrical pass;
       this is route-12's source

make signoff
------------

``make signoff`` ran on a clean checkout of commit 6d667f3 (build 12f), from
synthesis to GDS and through every check of the sign-off command and the
project's own checks, in 1 h 43 min at 8 threads. Its final netlist is the
same file as build 12f's (same SHA-256), so the flow repeats exactly.
Verdict: **SIGNOFF FAIL** (not signed off), 27 checks passed; failed: slack,
record; open: gatesim.

.. list-table::
   :header-rows: 1

   * - check
     - route-11
     - route-12
   * - slack
     - setup -0.81 ns on 69 ends, recovery -0.57 ns on 17 ends
     - setup -0.022 ns (func) and -0.042 ns (capture) at ss on two network
       input port ends; recovery met; hold met everywhere (+0.10 ns at ff)
   * - electrical
     - 4 slew pins (worst 3.0 ns), 1 capacitance pin
     - pass
   * - clocks (sign-off)
     - pass, leaf slew 140 ps at tt
     - pass, leaf slew 125 ps at tt
   * - drc, lvs, antenna, routing
     - pass
     - pass (0 router violations, 0 DRC markers)
   * - mutants
     - fail (the unmutated reading failed ``reset_sweep``)
     - pass, 28 of 30 and 17 of 20
   * - gatesim
     - open, no verdict
     - open: synthesized netlist 9 of 9 runs pass; the final netlist's runs
       time out
   * - record
     - fail, 12 figures missing
     - fail, 12 figures missing; written afterwards by
       ``signoff run --only placement,routing,slack,power,sdc,constrained,exceptions
       --record`` on the same build, and committed in ``runs/signoff.csv``
   * - own clock check, clk_dsp insertion / skew
     - 11.66 / 1.35 ns
     - 10.40 / 0.96 ns (func ss); clk_cnv 3.65 / 0.25 ns meets both
   * - own floorplan check
     - utilization 70.6%
     - utilization 70.6% (open), channels at least 60.3 um, chains pass
   * - scan shift, controllers, unknown outputs
     - pass
     - pass

The failing setup ends, from the slack report at ss (func)::

   Startpoint: net_dtx_data[5] (input port clocked by clk_dsp)
   Endpoint: u_line_coder.u_net_if.d_in_data[5]$_DFFE_PP0P_
       9.9005 ^ u_regs.g_line[17].g_kind[3].count[6]$_DFF_P_/CLK (reference)
      15.7930 v hold34402/X (sky130_fd_sc_hd__dlygate4sd1_1)
      17.3728 v hold21238/X (sky130_fd_sc_hd__dlygate4sd3_1)
      17.9000 v hold30169/X (sky130_fd_sc_hd__dlygate4sd1_1)
      -0.0219   slack (VIOLATED)

These two paths carry 2.3 ns of hold delay cells while their hold slack is
0.45 ns or more in every mode and corner. The repair rounds on the routed
layout repair setup only in the functional mode, where the layout tool read
+0.18 ns on this end; the capture mode, where sign-off reads -0.042 ns, gets
hold repair alone. A trial build with setup repair in the capture round as
well (not committed) left this end at -0.043 ns and moved a functional end
(u_interp.u_loop.quality_sum[17]) to -0.032 ns, because the layout tool reads
these ends as met. Why the layout tool and sign-off differ by up to 0.2 ns on
these paths is the question to answer first; resizing the delay cells in a
scripted last round, judged by sign-off's own timing, would then close them.

Not checked in this run: the final netlist's gate-level runs (time-out at
patience 1; see ``tools/README.rst``), and the hand-off views
(``make handoff`` and ``make check-handoff`` were not run on route-12).
