Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and read only the requirements and the plan. Each finding below names the case
that fails, its severity, the change made (or the reason for none) and the test
or run that covers it, with its result. A second review of the plan gave the
findings S1 to S5, and a review of the floorplan change that moved the
symbol memory to the south edge gave F1 to F3. The bench runs are named as in the verification plan.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A line's slot comes every 2,496 clk_dsp cycles and its block every 2,500,
       so the wait from a complete block to its visit sweeps 0 to 25 us. With
       one block buffer per line the next block overwrites the waiting one in
       most visits.
     - high
     - ``rx_buffer`` holds two alternating blocks per line (12 samples).
     - bench run ``drift`` (clk_cnv 0.9% slow, so every line sees the whole
       drift range), octets checked end to end; passes
   * - R2
     - Visit times drift against the shaper, which needs one symbol per line
       every 512 clk_cnv cycles. A shared FIFO cannot reorder symbols, and an
       idle slot would starve the shaper and move the echo delay.
     - high
     - Per-line queue of pending symbols in ``tx_shaper``, read on a fixed
       clk_cnv schedule a fixed number of cycles after the receive block.
     - bench runs ``drift`` (DAC codes decoded by the far-end receiver across
       idle slots), ``echo`` and ``resets``; all pass (route-11)
   * - R3
     - Visit blocks lie on the local grid, so a far-end code word can start on
       the second or third symbol of a block and every triple is split.
     - high
     - ``line_rx`` finds a code-word phase per line at frame sync and carries
       up to two symbols into the next visit. The far end's running digital sum
       is tracked per symbol.
     - bench run ``workload`` (lines at each of the three code-word phases);
       passes
   * - R4
     - After reset the banks and the symbol memory hold unknown data. The first
       pass reads X, the update writes it back, and the four-state reset
       simulation fails. A reset asserted mid-pass can corrupt a word.
     - high
     - ``mem_clear`` writes zero to every word after each reset. Visits and
       host accesses wait for it. Chip selects reset to deselected and are
       gated by the synchronized reset.
     - bench runs ``reset_sweep`` (clk_dsp reset at every second cycle of a
       slot) and ``host`` (coefficient window right after the clear), both
       passing, and the four-state check ``check-xprop``
   * - R5
     - ``dout1`` allows 27.6 fF, about 150 to 300 um of wire, and the plan put
       the capture registers up to 1 mm away.
     - high
     - The 32 capture registers of each bank are placed along its ``dout1``
       pins, and the pass pipelines onward at one register stage per
       millimetre.
     - sign-off electrical check at both corners, and the floorplan check
   * - R6
     - SRAM pins lie on all four sides, and address and mask pins carry a
       40 ps slew limit that no kit cell meets at ss.
     - medium
     - Channels on all four sides of every bank, registers at each pin group,
       ``wmask0`` tied, the pins listed as macro pins with an SDC limit of
       their own.
     - routing without overflow at the channels, sign-off electrical check
   * - R7
     - A block's echo terms reach 66 symbols back, but by its visit at least 7
       newer transmit symbols have been written, so a 69-symbol history loses
       the oldest.
     - medium
     - The symbol memory keeps at least 76 transmit symbols and 51 decisions
       per line, with the offset fixed in symbols in the specification.
     - bench run ``echo`` (echo tail on coefficients 122 to 127); passes, with
       the tail checked within a tolerance, not bit for bit
   * - R8
     - The B streams carry no channel bit, so one late octet swaps B1 and B2
       for good.
     - medium
     - B octets move only in pairs, and the first B octet after a line's reset
       or activation is B1.
     - bench run ``octets`` (underrun and overrun at each pair position and at
       the frame boundary); passes
   * - R9
     - Both controllers started on one ``scan_en`` fall, so every capture
       pulsed clk_dsp and clk_cnv at an unknown phase.
     - medium
     - ``test_cap_sel[1:0]`` selects one domain per capture.
     - ``check-occ``, a zero-delay simulation of the final netlist (two pulses
       to the selected tree, none to the others, for each setting), and bench
       run ``capture``
   * - R10
     - With domain-pure chains and a small clk_host domain, seven chains carry
       at least 2,550 flops each.
     - medium
     - Six clk_dsp chains, one clk_cnv and one clk_host, at most 3,000 flops
       each.
     - ``check-scan`` through every chain passes. The chains hold 5,393 flops
       against 3,000, since the design has 34,400 flops against the plan's
       21,500; the floorplan check lists the miss
   * - R11
     - The 5.0 ns network output delay was read as counted from the clock pin,
       which leaves -1 ns against 4.5 ns of insertion.
     - none
     - No change. Port budgets count from the mean clock arrival at the
       registers, and the port registers sit at their pins on ordinary
       branches of the tree.
     - sign-off sdc, slack and clocks checks in func and capture
   * - R12
     - Four multipliers and two reads a cycle are exactly the FIR's load. If
       every line decimates on the same phase, a line's next sample arrives
       during its own read burst.
     - low
     - The decimation phase alternates between lines.
     - bench run ``workload`` (all lines active, FIR outputs feed the checked
       octets); passes
   * - S1
     - Receive samples carry only a line tag, so after ``rst_cnv_n`` alone a
       partial block in ``rx_buffer`` is completed by new samples and the
       block grid slips against the shaper.
     - high
     - Each sample carries its position (0 to 5) in the block schedule through
       the FIFO. ``rx_buffer`` starts a block only at position 0 and discards
       partial blocks after either reset.
     - bench run ``resets`` (each fast-domain reset alone in mid-traffic);
       passes (route-11)
   * - S2
     - The sync word and the M symbol are not MMS43 coded, so a slicer that
       sums every symbol drifts by one each frame and judges valid symbols
       against wrong limits.
     - high
     - ``line_rx`` gives the slicer the coming block's frame position. The
       slicer holds its sum on sync and M symbols and checks nothing until
       frame sync.
     - bench run ``workload`` (many frames per line, octets checked); passes
   * - S3
     - With ready tied to a line's buffer, one full or inactive line stops the
       shared transmit stream, and one B pair of storage cannot absorb the
       frame's pause.
     - high
     - ``net_btx_ready`` and ``net_dtx_ready`` do not depend on any line.
       Octets for a full or inactive line are dropped and counted. Three B
       pairs and two D octets are buffered per line.
     - bench run ``octets``; passes
   * - S4
     - A line whose phase settles near the interpolator's wrap point slips a
       symbol at each wrap, which moves the frame and loses octets.
     - medium
     - The interpolator keeps earlier samples for a range of two symbols and
       starts at the middle of the range. Tracking never wraps. Acquisition
       holds no integrator, wraps only outside 0.5 to 3.5 T/2 steps, and
       never wraps or steps a line whose sync word has been found.
     - bench run ``far_ends``, still far ends at every sample offset with
       flat and sloped pulses and noise, each line checked to keep frame
       sync and every octet after its sync; bench run ``drift``, whose line
       4 is moved 0.2 AFE samples across the old wrap point with every octet
       checked; both pass
   * - S5
     - An asynchronous clear of one FIFO end by the other domain's reset can
       change the valid flag in the setup window of live logic.
     - medium
     - The surviving domain receives the other reset through a synchronizer,
       stops its side and clears its own pointers on its own clock. The
       minimum reset length covers that sequence.
     - bench run ``reset_sweep`` (clk_cnv reset at each cycle around a FIFO
       transfer, from a random start state); passes
   * - F1
     - On the south edge the symbol memory's read port stands about 616 um
       from the core's centre (91 um before), so the history that each lane
       takes at the start of a pass runs up to about 2.4 mm to the farthest
       bank with no added register stage, and the plan's floorplan places the
       memory near the slicer.
     - medium
     - No stage added. The plan's one stage per millimetre covers the lane to
       accumulator and error to lane paths, and the history path is one
       clk_dsp cycle, which sign-off times at ss with 5% OCV. The floorplan
       page gives the new place and its reason.
     - slack check of route-12: every path of the symbol memory meets
       setup at ss; the two ends that miss are network input ports
   * - F2
     - The symbol memory's first place on the south edge (y 65.28) left a
       48.96 um channel to the core's south edge, under the 60 um minimum, on
       the edge that carries its whole write port.
     - low
     - The column placement keeps a whole channel to the core's south edge;
       the memory stands at y 114.24 with its top edge level with DFE bank 0.
     - macros check and ``make check-floorplan`` (channels) of route-12;
       both pass
   * - F3
     - Two channels measure 59.80 um, not 60: the west edge and DFE bank 0 to
       the east column.
     - low
     - DFE bank 0 to the east column is 60.26 um with the site of margin, and
       so is the symbol memory to DFE bank 0. The band's columns start at
       x 74.98 on the site grid, 59.8 um from the core's west edge and 74.98
       um from the die's, and the floorplan page says so.
     - ``make check-floorplan`` (channels, edge channels) of route-12; both
       pass, narrowest 60.3 um
