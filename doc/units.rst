Units and their interfaces
==========================

The core is one flat level, ``utr``, built from the units below. This page fixes
the signals between them, their formats and the cycle on which each one is
valid, so that every unit can be written and tested on its own. Port and
register behaviour seen from outside is in the interface specification.

Common formats
--------------

.. list-table::
   :header-rows: 1

   * - item
     - format
   * - ternary symbol
     - 2 bits, two's complement: ``2'b00`` is 0, ``2'b01`` is +1, ``2'b11`` is -1
       (``2'b10`` never occurs and reads as 0)
   * - block of three symbols
     - 6 bits, symbol 0 (the oldest) in bits [1:0], symbol 2 in bits [5:4]
   * - sample
     - 16-bit signed, full scale +-32767
   * - array of N samples
     - packed, element 0 in the low 16 bits
   * - line number
     - 5 bits, ``0`` to ``LINES-1``
   * - symbol level after AGC
     - +-4096 (``SYMBOL_LEVEL``), slicer thresholds +-2048

Parameters: ``LINES`` (16 to 32, default 32) is passed to every unit that
holds per-line state.

Clocks, resets and test
-----------------------

Every unit of a domain is clocked by that domain's tree root and reset by its
synchronized reset, which is asserted asynchronously and released on the
domain's own clock:

.. list-table::
   :header-rows: 1

   * - domain
     - clock net in ``utr``
     - reset net
     - made by
   * - clk_dsp
     - ``dsp_clk``
     - ``dsp_rst_n``
     - ``u_occ_dsp`` and ``u_dsp_reset_sync``
   * - clk_cnv
     - ``cnv_clk``
     - ``cnv_rst_n``
     - ``u_occ_cnv`` and ``u_cnv_reset_sync``
   * - clk_host
     - ``host_clk``
     - ``host_rst_n``
     - ``u_host_clock_mux`` and ``u_host_reset_sync``

``scan_en`` reaches every ``clock_gate`` as its test enable. Per-line state
registers (one bank of flops per line) are clocked through a ``clock_gate``
whose enable is that line's write enable, so they hold without a feedback mux.

Wrappers
--------

Kit cells and memories are used only through these wrappers.

.. list-table::
   :header-rows: 1

   * - wrapper
     - ports
     - contents
   * - ``clock_gate``
     - ``clk``, ``enable``, ``test_enable`` in; ``gated_clk`` out
     - ``sky130_fd_sc_hd__sdlclkp_4``
   * - ``clock_mux``
     - ``clk0``, ``clk1``, ``select`` in; ``clk_out`` out (``clk1`` when select is 1)
     - ``sky130_fd_sc_hd__mux2_4``
   * - ``sync_cell`` (``WIDTH``)
     - ``clk``, ``rst_n``, ``d`` in; ``q`` out
     - two flops per bit, reset to 0; the first stage drives only the second
   * - ``reset_sync``
     - ``clk``, ``rst_in_n``, ``test_mode`` in; ``rst_out_n`` out
     - two flops, asynchronous assert, synchronous release; in test mode
       ``rst_out_n`` follows ``rst_in_n``
   * - ``mem_512x32``
     - ``clk``; write port ``write_enable``, ``write_addr[8:0]``,
       ``write_data[31:0]``; read port ``read_enable``, ``read_addr[8:0]``;
       ``read_data[31:0]`` out
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``: input registers at the pins,
       the macro, and 32 capture registers on ``dout1``
   * - ``mem_256x32``
     - as ``mem_512x32`` with 8 address bits
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``

A memory wrapper registers its inputs at the rising edge (cycle 0). The macro
takes them at the next rising edge (cycle 1), a write lands in that cycle, and
read data leaves after its falling edge into the capture registers, so
``read_data`` is valid from cycle 3 after ``read_enable`` was presented, and
holds until the next read is captured. A write presented in cycle 0 is seen by
a read presented in cycle 1 or later. Read and write addresses of one wrapper
must never be equal in the same cycle. Port 0 is write only and port 1 read
only. Chip selects are registered as deselected in reset and are also gated by
the wrapper's ``rst_n``.

clk_cnv units
-------------

``afe_rx``
   Registers ``afe_rx_valid``, ``afe_rx_line`` and ``afe_rx_data``. A sample whose
   tag is ``LINES`` or higher is dropped. Out: ``fir_in_valid``,
   ``fir_in_line[4:0]``, ``fir_in_data[15:0]``, one cycle after the pins.

``rx_fir``
   32-tap decimating FIR, one output for every second input sample of a line.
   Out to ``cdc_rx_fifo``: ``fir_out_valid``, ``fir_out_line``,
   ``fir_out_position[2:0]`` (0 to 5, the T/2 sample's place in the line's
   block), ``fir_out_block[1:0]`` (the number of the receive block, modulo 4),
   ``fir_out_data[15:0]``. The position counter of each line restarts
   at 0 with ``cnv_rst_n`` and advances with every output of that line, so
   position 0 is tied to the transmit block schedule of ``tx_shaper``.
   Memory clear: the two FIR memories are cleared by ``u_cnv_mem_clear``.

``tx_shaper``
   Takes blocks from ``cdc_tx_fifo`` (``shaper_block_valid``,
   ``shaper_block_line``, ``shaper_block_symbols[5:0]``,
   ``shaper_block_number[1:0]``, ``shaper_block_ready`` out) into a pending
   queue of six symbols per line, places each block at the start of the
   transmit block with its number, and sends one symbol a line every 512
   clk_cnv cycles into the 16-tap shaper. Drives
   ``afe_tx_valid``, ``afe_tx_line``, ``afe_tx_data`` once every four cycles.
   A line whose queue is empty sends symbol 0.

``mem_clear`` (both domains, ``WORDS``)
   After reset, ``clear_active`` is high for ``WORDS`` cycles while
   ``clear_addr`` counts from 0; the memories of the domain are written with
   zero at ``clear_addr``. ``clear_done`` then stays high until the next reset.

Crossings
---------

``cdc_rx_fifo``
   clk_cnv to clk_dsp, 26-bit words (block number, line, position, sample). Write side:
   ``write_valid``, ``write_data``, ``write_ready``; read side: ``read_valid``,
   ``read_data``, ``read_ready``, and ``read_flush``, a one-cycle pulse in
   clk_dsp when the FIFO was emptied because clk_cnv was reset. Depth 8.

``cdc_tx_fifo``
   clk_dsp to clk_cnv, 13-bit words (block number, line, three symbols). Same
   ports, with ``read_flush`` in clk_cnv. Depth 8. The block number is
   ``visit_block`` of ``rx_buffer``, which is written together with
   ``tx_valid`` because ``tx_valid`` comes before the next visit.

Each FIFO uses Gray pointers through ``sync_cell``. A reset of either domain
empties the FIFO: the other domain sees it through a synchronized request,
stops its side, and clears its own pointers on its own clock before the
reset is acknowledged.

clk_dsp units and the visit
---------------------------

A visit handles one block (six T/2 samples, three symbols) of one line. All
timing below counts clk_dsp cycles from ``visit_start`` (cycle 0). Every unit
takes the line number with its valid pulse and keeps no other copy. The whole
chain, from ``visit_start`` to ``dec_valid``, ends by cycle 70, so one visit
is in flight in each unit at a time.

``visit_sched``
   Slot counter 0 to 77 and a line counter that advances by one (modulo
   ``LINES``) every slot. At cycle 0 of a slot, if ``block_ready[line]`` is set
   and ``enable`` is high, it pulses ``visit_start`` with ``visit_line``.
   ``enable`` is the clk_dsp memory clear's ``clear_done``.

``rx_buffer``
   Two alternating blocks of six samples per line. Takes ``read_valid`` words
   from ``cdc_rx_fifo`` every cycle (``read_ready`` is always 1). A block starts
   only at position 0; every block, partial or complete, is discarded after
   ``read_flush`` or after ``dsp_rst_n``. ``block_ready[LINES-1:0]`` is set for
   a line with a complete block. At ``visit_start`` the oldest complete block
   of ``visit_line`` moves to ``visit_samples[95:0]`` and its number to
   ``visit_block[1:0]``, both valid from cycle 1 until the next
   ``visit_start``, and the block is freed. A seventh sample for a line whose two
   blocks are full overwrites nothing and is dropped.

``line_tx``
   At ``visit_start`` produces three transmit symbols of ``visit_line``:
   ``tx_valid`` pulse by cycle 8, ``tx_line``, ``tx_symbols[5:0]``. They go to
   ``cdc_tx_fifo`` and to ``tap_engine`` (transmit history).

``tap_engine``
   Reads the line's history from the symbol memory, runs the 16-cycle
   coefficient pass over the eleven banks and the block LMS update, and gives
   ``echo_valid`` (a pulse by cycle 40), ``echo_line``,
   ``echo_residual[95:0]`` (``visit_samples`` minus the six echo estimates,
   saturated), ``dfe_sum[47:0]`` (the DFE sum of each symbol without the
   in-block terms), ``dfe_tap1[15:0]`` and ``dfe_tap2[15:0]`` (the filter bits
   of d1 and d2). It takes ``tx_valid``/``tx_line``/``tx_symbols`` and
   ``dec_valid``/``dec_line``/``dec_symbols``/``dfe_error[47:0]`` to update the
   line's history and stored errors for the next visit. Host access to the
   memories: ``coef_req`` (held until ``coef_ack``), ``coef_write``,
   ``coef_bank[3:0]`` (0 to 7 echo, 8 to 10 DFE, 11 symbol memory),
   ``coef_addr[8:0]``, ``coef_wdata[31:0]``; ``coef_ack`` pulse and
   ``coef_rdata[31:0]``. Controls: ``echo_step[3:0]``, ``dfe_step[3:0]``,
   ``adapt_enable``. The banks are cleared through ``clear_active`` and
   ``clear_addr`` of ``u_dsp_mem_clear``.

``interp``
   At ``echo_valid`` takes the six residuals of ``echo_line`` and gives
   ``interp_valid``, ``interp_line``, ``interp_sample[47:0]``, the three
   symbol-spaced samples. Its timing loop for the line is updated when
   ``dec_valid`` comes back for the same visit. A ``rx_flush`` pulse (the
   receive FIFO's ``read_flush``) returns every line to the reset loop state.

``agc``
   At ``interp_valid`` scales the three samples by the line's gain:
   ``agc_valid``, ``agc_line``, ``agc_sample[47:0]``. The gain adapts so that a
   symbol of +-1 reads +-4096.

``slicer``
   Latches ``dfe_sum``, ``dfe_tap1`` and ``dfe_tap2`` at ``echo_valid``. At
   ``agc_valid`` resolves the three symbols in three consecutive cycles, each
   decision selecting the next symbol's in-block DFE term, and checks them
   against the far end's running digital sum. Takes ``frame_skip[2:0]``,
   ``frame_found`` and ``frame_locked`` from ``line_rx`` for the visit's line.
   Gives ``dec_valid``, ``dec_line``, ``dec_symbols[5:0]``, ``dec_found`` and
   ``dec_locked`` (the visit's two frame flags, for the timing loop),
   ``dfe_error[47:0]`` (slicer input minus the decided level, per symbol) and
   ``slicer_input[47:0]``.

``line_rx``
   Takes ``dec_valid``/``dec_line``/``dec_symbols``. Finds frame sync and the
   code-word phase, decodes MMS43, descrambles, and hands octets to
   ``net_if``. For ``visit_line`` it gives, from cycle 1 of a visit,
   ``frame_skip[2:0]`` (the symbols of the coming block that are sync or M
   symbols), ``frame_found`` and ``frame_locked``. The line coder takes ``rx_flush`` (the
   receive FIFO's ``read_flush``), on which every line's frame sync restarts.

``net_if``
   The four octet streams and the per-line octet buffers; its interface to
   ``line_tx`` and ``line_rx`` is internal to the line coder.

``host_if`` and ``regs``
   ``host_if`` runs the four-phase handshake in clk_host and passes one access
   at a time to ``regs`` in clk_dsp (``access_req`` level, ``access_write``,
   ``access_addr[11:0]``, ``access_wdata[31:0]``; ``access_done`` level,
   ``access_rdata[31:0]``). ``regs`` holds control and status and the
   coefficient window, and drives ``line_enable[LINES-1:0]``, ``echo_step``,
   ``dfe_step`` and ``adapt_enable``.

``occ`` (``u_occ_dsp``, ``u_occ_cnv``)
   ``pll_clk``, ``scan_clk``, ``test_mode``, ``scan_en``, ``test_cap_sel[1:0]``
   in, ``clk_out``. Parameter ``SELECT`` (1 for clk_dsp, 2 for clk_cnv).

Register map
------------

The register map is given in the interface specification (section Register map).
