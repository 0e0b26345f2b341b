route-2: landing checks from a clean checkout
=============================================

``.ci/run`` ran on a fresh clone of commit 01bc48e with an empty HOME and
CI=true, and exited 0 after about 30 minutes: the bench, the flow through GDS,
the early check, the floorplan check, the layout and slack checks and the
equivalence check. Changes against route-1: scan chains ordered by band
(scan wire 10 m to 0.66 m), the north band's columns 120 um apart, the symbol
memory a channel west of DFE bank 0, the design held to a 1.5 ns slew with
the SRAM pins at 0.4 ns, and per-line registers cut by 2,000.

.. image:: route-2.png
   :width: 640

.. list-table::
   :header-rows: 1

   * - figure
     - route-1
     - route-2
   * - setup, func ss
     - -1.09 ns
     - -1.20 ns (28 endpoints)
   * - setup, capture ss
     - -2.68 ns
     - -0.91 ns (27 endpoints)
   * - setup, shift ss
     - -0.33 ns
     - +1.19 ns
   * - hold, func ss / ff
     - -0.27 / -0.19 ns
     - +0.36 / +0.09 ns
   * - hold, shift ss
     - -1.09 ns
     - -0.95 ns (removal of rst_dsp_n), -0.30 ns at FIFO synchronizers
   * - recovery, func ss
     - -0.42 ns (468 endpoints)
     - -0.58 ns (426 endpoints)
   * - router violations
     - 0
     - 0
   * - utilization at placement
     - 69.9%
     - 70.1% of the free core
   * - cell area (sign-off figure, without fill, decap and taps)
     - 1.611 mm2
     - 1.646 mm2

Worst paths, from the slack check::

  setup/func/ss     -1.204  u_dsp_reset_sync.u_sync.q -> u_tap_engine.u_echo_bank_6.u_macro/csb1
  recovery/func/ss  -0.575  u_dsp_reset_sync.u_sync.q -> u_tap_engine.u_echo_bank_0.read_select_n/SET_B
  setup/capture/ss  -0.906  rst_dsp_n -> u_tap_engine.u_echo_bank_6.u_macro/csb1
  hold/shift/ss     -0.301  u_cdc_tx_fifo.u_fifo.read_alive -> u_read_sync.meta[4]/D
  removal/shift/ss  -0.953  rst_dsp_n -> u_dsp_reset_sync.u_sync.meta/RESET_B

Diagnosis
---------

The misses are now almost all on the clk_dsp reset. The memory wrappers gate
each chip select with the synchronized reset, so the reset net reaches the
east column's banks 3 mm from its synchronizer at the southwest corner within
one cycle, and the same net carries 10,800 asynchronous clears. The next
worst data paths (DFE read data to its lane, -0.85 ns, and a slicer path,
-0.84 ns) were seen in the flow's own report.

Next
----

A register stage of the reset per region (a reset synchronizer output copied
at the banks, with the chip-select gate fed from the local copy), hold repair
in the shift mode, and a placed clock trunk, since the clk_dsp insertion is
about 9 ns against 4.5 ns.
