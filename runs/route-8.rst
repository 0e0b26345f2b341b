route-8: fourteen chains, reset bound, repair on sign-off's parasitics
======================================================================

Commits d90129d to 34cf797 widened scan to 14 chains ordered along the
tree after it is built, bounded each reset pin only up to its synchronizer,
removed the reset terms of three clock gates, and made the repair step on
the routed layout read parasitics extracted as sign-off extracts them, at
ss, tt and ff. The flow routed with no overflow and no router violations.
The sign-off command judged the layout with ``--only
placement,macros,grid,routing,antenna,slack,clocks,electrical`` and, in a
run of its own, ``drc``.

Correlation
-----------

On the route-7 layout the layout tool's own extraction, with the kit's rule
deck and via resistances, gave the clock nets about 14% less capacitance
than sign-off's (0.237 against 0.274 pF on the clk_dsp root net). With
OpenROAD's extraction read in, the layout tool's timing of the worst shift
hold path equalled sign-off's::

   sign-off, shift, tt:   u_cdc_tx_fifo.u_fifo.u_read_sync.meta[4] D   -0.1526 ns
   layout tool, own RC:   same path                                     +0.0223 ns
   layout tool, OpenRCX:  same path                                     -0.1525 ns

The repair step now extracts with OpenROAD before each round.

.. list-table::
   :header-rows: 1

   * - item
     - route-7
     - route-8
   * - setup, func / capture ss
     - -0.05 ns (1 end)
     - -0.91 ns (21 / 22 ends), register-port request paths
   * - hold, every mode and corner
     - -0.15 ns shift tt, -0.11 ns shift ff
     - met
   * - slew / capacitance pins at ss
     - 28 / 4
     - 44 / 8
   * - drc
     - 36 ct.1_b
     - clean
   * - delay cells from hold repair in the layout
     - 12,593
     - 6,813 (1,465 at the tree step)
   * - utilization at the end
     - 70.6% at placement
     - 78.8% (70.7% at placement)
   * - clk_dsp insertion / skew, func ss
     - 9.86 / 0.64 ns on placement estimates
     - 10.26 / 1.08 ns extracted
   * - clk_cnv insertion / skew, func ss
     - 4.95 / 0.24 ns on placement estimates
     - 5.10 / 0.24 ns extracted

The setup misses are register-port request paths (``u_regs.access_done`` to
``u_host_if.access_addr``) that carry three delay cells (2.9 ns) from the
shift round of the repair. In shift every flop runs on scan_clk, so the
register port's crossing from clk_host to clk_dsp was timed as a hold path
between two trees, although scan_en keeps those D pins unsampled. Commit
004d470 takes the hold checks of the crossings' D paths out of the shift
constraints with that reason. The slew and capacitance misses sit on nets
that the repair step's own detailed routes changed: antenna diodes on long
scan hops and repair buffers placed by the first round, which the
repair step now repairs in a last functional round (b4c2f0d, route-9).

The clock check read route-7's layout on placement estimates (0.64 ns of
skew); on route-8's extracted layout the same tree shape reads 1.08 ns, and
the check now refuses a routed layout without extracted parasitics.
