cts-2: clock tree settings on the route-8 placement
===================================================

Three changes to the clock step were tried on the route-8 placement, each
from the same placed database, and judged at the clock step with the clock
check on placement estimates (``make check-clocks`` on ``cts.def``, func,
ss). The route-8 tree itself reads 9.23 ns there and 10.26 ns on the
extracted final layout, so figures at this stage are about 1 ns low.

.. list-table::
   :header-rows: 1

   * - trial
     - clk_dsp insertion (mean)
     - clk_dsp skew
     - clk_cnv insertion
     - clock cells
     - result
   * - route-8 tree (builder, skew bound 0.3 ns)
     - 9.23 ns (8.99)
     - 0.52 ns
     - 4.91 ns
     - 6,068
     - routed, taken
   * - clock gates at the median of their registers, copied per 250 um tile
       (784 copies)
     - 9.52 ns (9.23)
     - 0.62 ns
     - 5.07 ns
     - about 6,000
     - no gain, not taken
   * - sink clusters of 24 within 60 um, clkinv_4/8/16 added to the cells
     - 8.36 ns (8.07)
     - 0.58 ns
     - 4.91 ns
     - 12,415
     - detailed routing stuck at 230 to 274 violations after 9 passes,
       stopped
   * - the same with gate copies
     - 8.49 ns (8.09)
     - 0.73 ns
     - 3.87 ns
     - about 12,900
     - not routed
   * - sink clusters of 24 within 60 um, buffers only
     - builder's estimate 8.08 ns (route-8: 7.48)
     - builder's estimate 0.31 ns
     - builder's estimate 3.49 ns
     - 12,579
     - worse, not taken

Moving the gates to their registers gave nothing: the builder's depth above
the gates (13 levels, about 1.2 ns per mm at ss) dominates, not the branches
behind them. Inverter pairs are faster per millimetre than buffer chains
(0.37 against 0.64 ns per mm in cts-1), which gave 0.9 ns, but the builder
doubled its cells with them and the layout no longer routed. Larger sink
clusters doubled the cells too and made the tree slower. The clock insertion
budget in the specification shows that 4.5 ns needs a trunk of large drivers
straight through the macro channels, with each gate at its registers and one
leaf level; that designed trunk was not built in this run, and the builder's
tree of route-8 stays.
