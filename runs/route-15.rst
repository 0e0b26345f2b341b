route-15: shallower channel strips on the sides that face open logic
====================================================================

The floorplan's channels take half a channel (30 um less the halo) on every
side of every macro. Ten sides face open logic and carry no wires along
them, so route-15 gave each of those only a fence for its pin registers at
half density (four rows at least) and a band of three rows of soft blockage
(a change of the floorplan script on commit d332e38, not taken into the flow). The
synthesized netlist is route-14's. The run went from the floorplan to GDS at
the flow's eight threads. The sign-off command was not run on it.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - route-14
     - route-15
   * - channels (fences and blockages)
     - 0.875 mm2, 98 blockages, 56 fences
     - 0.820 mm2, 108 blockages, 56 fences
   * - starting utilization (floorplan check)
     - 65.8%
     - 64.1%
   * - utilization after placement (floorplan check)
     - 68.9% (fails the range of 45% to 68%)
     - 67.2% (passes)
   * - router violations, antenna nets
     - 0, 0
     - 0, 0
   * - worst setup at ss in the flow's final report, clk_dsp
     - met (the report's misses are recovery paths that sign-off passes)
     - -0.182 ns
   * - worst hold in the flow's final report
     - +0.106 ns
     - +0.114 ns

The setup miss runs from a receive buffer's full flag to the visit sample
register, both in clk_dsp::

   Startpoint: u_rx_buffer.g_line[14].full[0]$_DFF_PP0_
   Endpoint: u_rx_buffer.visit_samples[28]$_DFFE_PP0P_
     1    0.005    0.208    1.097   17.247 v _116445_/X (sky130_fd_sc_hd__or4_1)
     1    0.002    0.081    0.802   18.048 v hold29081/X (sky130_fd_sc_hd__clkdlybuf4s50_1)
                                     -0.182   slack (VIOLATED)

A hold delay cell of 0.8 ns added by the hold repair stands at the end of
the path, which took its setup margin. The same floorplan built at four
threads in an earlier try met setup by 0.018 ns and hold by 0.100 ns with
67.2% after placement. The two builds differ only in the thread count, so
the margin is not a property of the floorplan alone, and the flow's pinned
eight threads decide. A try of the
same strips without the band of soft blockage left 45 antenna nets that the
repair could not mend, because the diodes and repeaters need rows near the
wire.

The 1.7 points that the shallower strips gain do not bring either figure to
the specification's 55%, and the setup miss would need a fix of its own, so
the flow keeps route-14's channels. The floorplan guide (section
Utilization) gives the area that 55% would need.

Not checked: the sign-off command, the clock checks and the project's other
checks on this layout. The four-thread try's logs were lost with its build
machine, so only its figures above remain.
