route-1: first routed layout and first sign-off run
===================================================

The RTL of commit 870bf6c went through synthesis, floorplan, scan, placement,
clock trees, routing and GDS on the 3,234 x 2,156 um die, with flow
scripts that were not yet committed; commit a444e1a holds a later form of
them. The sign-off
command then ran every group except function (the bench was not ready) on a
copy of that layout: ``signoff run --only logic,timing,layout,decks``.

Verdict: SIGNOFF FAIL, with 18 checks passing and power, ir, slack and
electrical failing.

.. list-table::
   :header-rows: 1

   * - class
     - result
   * - size, structure, equiv, rtl, crossings
     - pass (93,892 synthesized cells, 34,366 registers)
   * - placement, macros, grid, routing, antenna
     - pass, 0 router violations, 8.43 m of wire
   * - drc, lvs
     - pass (SRAMs as black boxes, density not checked)
   * - sdc, constrained, exceptions, corners, parasitics, clocks
     - pass
   * - setup
     - func ss -1.09 ns, capture ss -2.68 ns, shift ss -0.33 ns
   * - hold
     - func ss -0.27 ns (16 endpoints), shift ss -1.09 ns (91 endpoints)
   * - recovery, removal
     - func ss -0.42 ns (468 endpoints), shift -0.02 ns
   * - electrical
     - 116 pins over 1.5 ns slew and 20 over capacitance at ss
   * - power, ir
     - error: the workload run gave no verdict on the final netlist after 40 minutes
   * - clock insertion (own figure from the report)
     - clk_dsp 9.73 ns, clk_cnv 4.19 ns at ss in func, against 4.5 ns
   * - clock skew
     - 1.65 ns against 0.6 ns

Worst paths, from the sign-off report::

  setup/func/ss     -1.09 ns  u_regs.line_enable[30] -> u_line_coder.u_event_queue.entries[47]/D
  setup/capture/ss  -2.68 ns  capture clock through the controllers' gates
  recovery/func/ss  -0.42 ns  u_dsp_reset_sync.u_sync.q -> u_line_coder.u_net_if.g_line[27].u_rx_pair.state[9]/RESET_B
  hold/func/ss      -0.27 ns  u_net_if.g_line[9].pairs_bank[43]/Q -> g_line[8].pairs_bank[43]/SCD
  hold/shift/ss     -1.09 ns  u_cdc_tx_fifo.u_fifo.read_gray[2] -> u_read_sync.meta[2]/D

Diagnosis
---------

* The clk_dsp tree is 9.7 ns deep at the slow corner. It starts at the
  southwest corner and reaches 32,000 flops and eleven banks through the
  per-line clock gates, across a die 3.2 mm wide. The 4.5 ns target needs a
  placed trunk to the banks and fewer levels below it.
* The reset from ``u_dsp_reset_sync`` reaches about 10,800 flops in one cycle.
* Shift-mode hold misses are on functional data pins of scan flops, which the
  layout's hold repair did not see because it repaired the functional mode
  only.
* The slew and capacitance misses are on antenna-diode and repair-buffer nets
  that the last repair did not revisit after routing.

Fixes that follow
-----------------

A clock trunk placed by script, reset distribution by a register stage per
region, hold repair in the shift mode too, and a repair of slew and
capacitance after routing.
