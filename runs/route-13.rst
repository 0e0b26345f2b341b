route-13: make signoff with the port budgets read on the wires
===============================================================

``make signoff`` from a clean checkout of commit a434cd7, which carries the
repair rounds of eco-1 (constraints read after the parasitics, setup repair
in capture) and global routing that reads the constraints again after each
estimate. The flow ran from synthesis to GDS in about 20 minutes at 8
threads. The run was stopped at the end of the working session, about
4 h 45 min after its start, while the final netlist's gate-level runs and the mutation
check were still going. The checks that the sign-off command had not
reported by then were run on the same build with ``signoff run --only`` and
an output folder of their own.

.. image:: route-13.png
   :width: 480

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - route-12
     - route-13
   * - setup at ss, func / capture
     - -0.022 / -0.042 ns (failed)
     - +0.022 / +0.002 ns (slack passes, 63 of 63)
   * - hold, worst (ff)
     - +0.10 ns
     - +0.099 ns
   * - electrical, corners, parasitics
     - pass
     - pass
   * - DRC, LVS, antennas, routing
     - 0, pass, pass, pass
     - pass (3 of 3), pass (11 of 11), pass, pass
   * - power, IR drop
     - pass, 0.042%
     - pass, 0.04% on each rail
   * - crossings, placement, macros, grid, structure, equivalence
     - pass
     - pass
   * - clocks, sdc, constrained, exceptions, rtl, routing (separate run)
     - pass
     - pass; that run's goals check failed, since it had none of the
       figures (die area, visit cycles) that the other checks measure
   * - bench, coverage
     - 15 of 15, 97.9% / 97.5%
     - 15 of 15, pass
   * - mutants
     - 28 of 30, 17 of 20
     - not reported when the run was stopped
   * - gate-level simulation, synthesized netlist
     - 9 of 9 runs
     - 36 of 36 runs passed
   * - gate-level simulation, final netlist
     - timed out at patience 1
     - 16 of 36 runs passed (resets, reset_sweep, workload and echo from
       every start), none failed; drift and octets unfinished, capture,
       power and host not started
   * - own checks
     - scan, shift, controllers, unknown outputs pass; clocks and
       utilization fail
     - the same: clk_dsp 10.37 / 10.57 ns of insertion and 0.88 ns of skew,
       70.6% utilization

The capture run on this build still had the bench of before commit de917b7,
whose capture check fails on a netlist with scan chains. The final
netlist's capture runs had not started when the run was stopped. With the
new bench the capture run passes on route-12's final netlist from every
start (``tools/README.rst``, section Gate-level simulation in sign-off).

The ``resets`` run from all ones took 8,376 s of processor time on the
final netlist, against the 9,600 s that ``patience`` 8 allows a run. With
the machine shared by two builds and the mutation check, the other three
starts of ``resets`` were still running at 2 h 20 min.

Port buffer at its pin
----------------------

The hand-off timing check found ``reg_wdata[16]`` driving 1,050 um of wire
(253 fF) to its first buffer, a ``buf_2`` that timing-driven placement had
put on the port net before ``buffer_ports`` ran, which then added none. The
placement step now moves a port buffer that stands more than 50 um from its
pin to the pin (commit cd8f582, taken out again in b223ef0). The whole flow was run again with it on
the same synthesized netlist (build 13b), and sign-off judged that layout
with ``--only slack,electrical``: setup +0.064 ns at ss, hold +0.106 ns,
electrical pass, 0 router violations. Its final netlist is the same as
that of the landing checks' own build of commit cbc2c0a. The hand-off
views written from 13b pass every check of ``make check-handoff``, the top
on the views agreeing with the flat timing within +0.010 and -0.030 ns at
every port, mode and corner. Sign-off's clocks check failed on 13b, which
passed on route-13::

   FAIL  clocks       26 of 27 items passed, 999 s
         fail port_skew/shift/ss_100C_1v60/scan_clk: 1.3681 ns (at most 1.2),
         u_rx_fir.u_odd.read_addr_pin[0]$_DFF_P_/CLK at 8.276, mean 9.645;
         41 of 206 port registers over

In shift every register runs on scan_clk, and the clk_cnv pin registers of
the FIR memories sit behind a shorter tree than the clk_dsp mean. The move of
one buffer changed the trees enough to take 41 port registers over the
limit. The flow was returned to route-13's placement, and the buffer at the
pin waits for the clock tree rework. The other sign-off checks were not run
on 13b.

The project's own checks on 13b give the same results as on route-13 except
the clock figures: scan chains, scan shift, controllers, unknown outputs and
the receive chain pass, utilization is 70.6%, and clk_dsp has 11.03 ns
(func) and 11.27 ns (capture) of insertion and 1.01 ns of skew against
route-13's 10.37, 10.57 and 0.88 ns. The builder's tree moves by that much
between two placements that differ in one buffer.
