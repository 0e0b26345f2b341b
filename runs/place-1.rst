place-1: first placement at full size
=====================================

The first run of ``make place`` on the whole RTL (commit 55f8b73, die
3,180 x 2,120 um) synthesized 101,973 cells, 36,367 of them registers, and 14
macros. The plan assumed 80,000 cells and about 21,500 registers.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - standard cells and taps after repair
     - 2.19 mm2 in a free core of 1.93 mm2 (113%)
   * - repair buffers added in placement
     - 36,433
   * - setup WNS / TNS (ideal clocks)
     - -1.11 ns / -30.7 ns
   * - hold WNS
     - +0.18 ns
   * - chains
     - six clk_dsp chains of 5,726 flops, clk_cnv 1,919, clk_host 86

An earlier placement of the same netlist at 84.8% stopped in global routing
with about 1.07 million tracks over capacity on met1 to met4.

Worst paths, from the placement report::

  u_line_coder.u_line_tx.s1_line -> s2_pair_data      32-way line select, four slew buffers in a row
  u_line_coder.u_line_rx serial_valid -> event_queue  -0.76 ns
  u_visit_sched.visit_start -> u_rx_buffer.visit_samples   -0.74 ns
  reset into u_regs counters, recovery                 -0.09 ns

Diagnosis
---------

Two causes, both upstream of placement:

* The constraints held every net to 0.4 ns of slew, so that the SRAM address
  and mask pins would be held to it. Placement met that by adding 36,433
  buffers, about 0.36 mm2.
* The registers. Per-line state of 32 lines comes to about 1,100 bits a line,
  against the plan's 670, and flops are 0.86 mm2 of the 1.29 mm2 of cells
  before scan. Scan adds 6.3 um2 to each flop.

Fixes for the next run
----------------------

* The design-wide slew limit moves to the kit's 1.5 ns, and the layout's
  run-time SRAM Liberty holds only the SRAM pins to 0.4 ns (commit 4b73e47).
* Per-line storage that a written flag already guards loses its asynchronous
  reset, which cuts 5.1% of the cell area (commit 50da23c).
* The die grows to 3,234 x 2,156 um (6.97 mm2), the largest 1.5:1 outline
  under the 7 mm2 limit.
* Registers that the function does not need are removed, unit by unit.

Not checked in this run: clock trees, routing, sign-off timing.
