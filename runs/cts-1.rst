cts-1: a hand-placed clk_dsp tree
=================================

The tree builder's clk_dsp tree reaches every register at 8.9 to 9.5 ns at
ss against the specification's 4.5 ns, because its topology wanders over
the die and then pads the near branches to the far ones. This trial built
the tree by script on the route-3 placement, at the clock step only, and was
not taken into the flow.

* The builder's cells on both clock port nets and the whole clk_dsp tree
  were removed, so the ports drive the controllers directly.
* Each clk_dsp clock gate moved to the median of its registers. Placement
  had left many gates far from their loads (median 300 um, up to 1.1 mm).
* A clkbuf_16 root at the controller's scan mux and pairs of clkinv_16
  about 900 um apart out to 64 taps, from six halvings of the loads. At ss
  an inverter pair costs about 0.37 ns per mm of clock wire, a clkbuf_16
  chain about 0.64.
* Registers on their tap nets, clock gates behind their own drivers at the
  taps, the builder for the gate nets and taps only, and delay stages ahead
  of early taps and gates to balance them.

.. list-table::
   :header-rows: 1

   * - at ss, clock step
     - builder
     - hand-placed tree
   * - clk_dsp insertion, func / capture
     - 9.51 / 9.73 ns
     - 7.41 / 7.72 ns
   * - clk_dsp skew
     - 0.56 ns
     - 0.99 ns
   * - clk_cnv insertion / skew, func
     - 4.05 / 0.15 ns
     - 3.20 / 0.25 ns
   * - clk_dsp tree cells, hold cells
     - 4,028, 1,614
     - 7,457, 4,058

The skew fails because the layout tool balanced the branches on wires that
go round the SRAMs, while the clock check estimates them straight; on some
branches the two differ by up to 0.45 ns. Routing the long branches through
the channels between the macros, finer delay steps and copies of the wide
per-line clock gates (whose branches take 1.2 to 1.5 ns behind the gate) are
the next steps. The estimate of the least insertion with this floorplan is
about 1 ns to the controller's mux, 2 ns of wire to the far corner, a gate
and a leaf stage, which is above 4.5 ns.
