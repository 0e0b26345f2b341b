Tap engine and slicer
=====================

The tap engine cancels the echo of the local transmit signal and computes the
decision feedback of every line, one three-symbol block per visit. It holds
each line's 128 echo coefficients, 48 DFE taps, transmit and decision history
and the errors of the line's previous visit, and it adapts the coefficients by
block LMS in the same pass that reads them. The slicer takes the equalized
samples of the block, resolves its three symbols in three consecutive cycles
and checks them against the far end's running digital sum.

This section fixes every number and rule that a bit-exact model of the two
units needs. The signals between the units, the wrapper timing and the visit
schedule are given in Units and their interfaces.

Number formats
--------------

.. list-table::
   :header-rows: 1

   * - quantity
     - format
   * - coefficient word (echo coefficient or DFE tap)
     - 32-bit two's complement. The filter uses the upper half ``hi(w) = w[31:16]``
       as a signed 16-bit value in sample units, which truncates toward minus
       infinity. The update uses all 32 bits.
   * - symbol value
     - code ``2'b01`` is +1, ``2'b11`` is -1, ``2'b00`` and ``2'b10`` are 0
   * - ternary product ``v * a``
     - ``v``, ``0`` or ``-v``, exact (17 bits for a 16-bit ``v``)
   * - ``visit_samples``, ``echo_residual``
     - six signed 16-bit samples, element ``j`` in bits ``16j+15:16j``,
       ``j = 2s + p`` for symbol ``s`` (0 the oldest) and T/2 phase ``p``
   * - ``dfe_sum``, ``agc_sample``, ``slicer_input``, ``dfe_error``
     - three signed 16-bit values, symbol ``s`` in bits ``16s+15:16s``
   * - ``sat16(x)``, ``sat32(x)``
     - ``x`` limited to -32768..32767 and to -2^31..2^31-1

Every sum below is exact before its final saturation. The widths given for the
accumulators are wide enough that no intermediate result can overflow.

Memory contents
---------------

Echo coefficient ``k`` (0 to 127) of line ``L`` lies in echo bank ``k / 16``
(integer division) at address ``16L + k mod 16``. Coefficient ``k = 2m + p``
belongs to T/2 phase ``p`` and symbol delay ``m`` (0 to 63).

DFE tap ``k`` (1 to 48) of line ``L`` lies in DFE bank ``(k - 1) / 16`` at
address ``16L + (k - 1) mod 16``. In ``coef_bank`` numbering the DFE banks are
8, 9 and 10.

The symbol memory holds eight words of line ``L`` at addresses ``8L`` to
``8L + 7``. Together they form a 256-bit history vector ``H``, word ``w`` being
``H[32w+31:32w]``:

.. list-table::
   :header-rows: 1

   * - bits of ``H``
     - contents
   * - ``2i+1:2i``, ``i`` = 0 to 75
     - transmit symbol ``T[i]``, ``T[0]`` the newest
   * - ``153+2j:152+2j``, ``j`` = 0 to 50
     - decision ``D[j]``, ``D[0]`` the newest
   * - ``255:254``
     - always written 0

Each history position is fixed relative to the block of the visit. When the
visit of receive block ``n`` of a line starts, ``T[0]`` is the newest
transmit symbol taken before the visit and ``D[0]`` is the last decision of
block ``n - 1``. The transmit history runs ahead of the receive block by the
transmit latency, so the filter skips the seven newest transmit symbols. The
transmit-history offset is 10 symbols: the echo term of delay ``m`` for symbol
``s`` of the block uses the transmit symbol that lies ``10 + m - s`` symbols
before the newest one taken before the visit, that is ``T[9 + m - s]``.

Echo filter
-----------

With ``C[k]`` the echo coefficients at the start of the visit, the echo
estimate of element ``j = 2s + p`` is

.. math::

   e_j = \sum_{m=0}^{63} \mathrm{hi}(C[2m+p]) \cdot T[9 + m - s]

accumulated in 23 bits, and

.. math::

   \mathrm{echo\_residual}_j = \mathrm{sat16}(\mathrm{visit\_samples}_j - e_j)

The estimate uses ``T[7]`` to ``T[72]``.

DFE filter
----------

With ``B[k]`` the DFE taps at the start of the visit, the DFE sum of symbol
``s`` is

.. math::

   \mathrm{dfe\_sum}_s = \mathrm{sat16}\Big(\sum_{k=s+1}^{48} \mathrm{hi}(B[k]) \cdot D[k - s - 1]\Big)

accumulated in 23 bits. Terms with ``k <= s`` need a decision of the current
block: tap 1 for symbols 1 and 2, and tap 2 for symbol 2. They are left out
and taken by the slicer, which receives ``dfe_tap1 = hi(B[1])`` and
``dfe_tap2 = hi(B[2])``.

Block LMS update
----------------

The update uses the errors that the line's previous visit stored (zero after
reset): the six echo errors ``E[j]``, which are that visit's
``echo_residual``, and the three DFE errors ``F[s]``, which are the
``dfe_error`` that the slicer returned for it. The regressors are the history
vectors of the current visit, so the update refers to the previous block,
three symbols further back than the filter.

.. math::

   C'[2m+p] = \mathrm{sat32}\Big(C[2m+p] + 2^{16 - \mathrm{echo\_step}} \sum_{s=0}^{2} E[2s+p] \cdot T[12 + m - s]\Big)

.. math::

   B'[k] = \mathrm{sat32}\Big(B[k] + 2^{16 - \mathrm{dfe\_step}} \sum_{s=0}^{2} F[s] \cdot D[k + 2 - s]\Big)

The three-term sum is 18 bits and the shifted value up to 34 bits, so the
step size 0 to 15 gives a step of 2^-step in sample units. ``adapt_enable``,
``echo_step`` and ``dfe_step`` are sampled in the cycle of ``visit_start``.
When ``adapt_enable`` is 0, the pass writes nothing back and every coefficient
keeps its value. The update of the echo history reaches ``T[75]`` and that of
the decisions ``D[50]``, so ``H`` holds exactly the history that a visit needs.

History and error update
------------------------

During the visit the tap engine updates the line's state for its next visit:

1. Each ``tx_valid`` whose ``tx_line`` equals the visit's line, from cycle 1
   until the next ``visit_start``, shifts the transmit history by three:
   ``T'[0]`` is symbol 2 of ``tx_symbols``, ``T'[1]`` symbol 1, ``T'[2]``
   symbol 0 and ``T'[i] = T[i - 3]`` for ``i`` from 3 to 75.
2. Each ``dec_valid`` whose ``dec_line`` equals the visit's line, before the
   next ``visit_start``, shifts the decision history in the same way with
   ``dec_symbols``.
3. ``echo_residual`` of the visit is stored as the line's echo errors in the
   cycle of ``echo_valid``.
4. Each ``dec_valid`` stores ``dfe_error`` as the DFE errors of line
   ``dec_line``, whatever the visit.

The shifted words are written back to the symbol memory within five cycles
of the shift. A ``dec_valid`` must come by cycle 74 of the visit, which leaves
its four words time to be written before the next visit. The chain ends by
cycle 70 (Units and their interfaces, section clk_dsp units and the visit).

Visit timeline
--------------

Cycles count from ``visit_start`` (cycle 0). Visits of the tap engine must be
at least 78 cycles apart. In cycle ``t`` of the coefficient pass (``t`` = 0 to
15) echo bank ``b`` reads coefficient ``16b + t`` and DFE bank ``b`` reads tap
``16b + t + 1``, both at address ``16L + t``.

.. list-table::
   :header-rows: 1

   * - cycles
     - action
   * - 1 to 8
     - symbol memory reads of words 0 to 7 of the line
   * - 12
     - each lane takes its part of ``H``
   * - 12 + t
     - bank read of pass cycle ``t`` at the memory port
   * - 13 + t
     - three-term error sum of coefficient ``t``, with the errors fanned out
       through two register stages
   * - 16 + t
     - write back of coefficient ``t`` at the memory port (only with
       ``adapt_enable``)
   * - 14 to 18
     - write back of symbol memory words 0 to 4 after ``tx_valid``
   * - 16 + t
     - filter terms of coefficient ``t`` leave the lane
   * - 37
     - ``echo_valid``, with ``echo_residual``, ``dfe_sum``, ``dfe_tap1``,
       ``dfe_tap2`` and ``echo_line``; the echo errors are stored
   * - d + 2 to d + 5
     - write back of symbol memory words 4 to 7 after ``dec_valid`` in cycle ``d``

The outputs keep their values until the next ``echo_valid``. Each bank is read
on port 1 and written on port 0, and the write of coefficient ``t`` comes five
cycles after its read, so the two ports of one bank never meet on one address.

Host access
-----------

The coefficient window reads or writes one word of one memory for the
register file (``coef_bank`` 0 to 7 echo banks, 8 to 10 DFE banks, 11 the
symbol memory, ``coef_addr`` the word address). The request is held until
``coef_ack``, which comes with ``coef_rdata`` seven cycles after the access is
issued. ``coef_rdata`` holds its value until the next read. The requester must
lower ``coef_req`` within one cycle after ``coef_ack``, because the tap engine
takes a new request from the second cycle after the acknowledge.

The tap engine issues an access in a cycle in which ``coef_req`` is high,
``clear_done`` is high, no access is in progress, and the addressed memory is
free:

.. list-table::
   :header-rows: 1

   * - ``coef_bank``
     - issued when
     - reaches the memory port
   * - 0 to 10
     - the visit cycle is not in 9 to 29
     - 2 cycles after issue
   * - 11
     - the visit cycle is 76 or later, ``visit_start`` is low and no symbol
       memory write back is pending
     - 1 cycle after issue
   * - 12 to 15
     - at once; nothing is accessed and a read returns 0
     -

A host access therefore never falls between a pass's read of a word and its
write back. A bank write issued before cycle 9 is seen by the pass, and a bank
read issued from cycle 30 on returns the updated word. A symbol memory access
never overlaps a visit's history read or write back, so a host write to the
history of the visited line is not overwritten. Until the first visit after
reset every memory is free.

Memory clear and reset
----------------------

While ``clear_active`` is high the tap engine writes zero at ``clear_addr``
in all eleven banks and at ``clear_addr[7:0]`` in the symbol memory, on port
0. Visits and host accesses wait for ``clear_done``.

``rst_n`` resets every control register, the stored errors of every line to
zero, the outputs to zero and the memory chip selects to deselected. A visit
or host access in progress when the reset comes is dropped without an
acknowledge. The coefficients and the history are cleared by the memory clear
that follows the reset.

Slicer
------

The slicer latches ``dfe_sum``, ``dfe_tap1`` and ``dfe_tap2`` (``S_s``,
``d_1``, ``d_2``) in the cycle of ``echo_valid``. In the cycle of
``agc_valid`` it takes ``agc_sample`` (``x_s``), ``agc_line``,
``frame_skip`` and ``frame_locked``. Symbols are resolved in order, each
decision ``a_s`` (+1, 0 or -1) entering the next symbol's value:

.. math::

   y_0 = x_0 - S_0, \qquad
   y_1 = x_1 - S_1 - d_1 a_0, \qquad
   y_2 = x_2 - S_2 - d_2 a_0 - d_1 a_1

Each ``y_s`` is exact (19 bits). The level is +-4096 and the raw decision is
+1 when ``y_s > 2048``, -1 when ``y_s < -2048`` and 0 otherwise.

The running digital sum of the far end is tracked per line as an interval
``[lo, hi]`` within 0 to 5 that contains every sum consistent with the
decisions so far. It resets to ``[0, 5]``. For each symbol that is checked,
a raw +1 with ``lo = 5`` and a raw -1 with ``hi = 0`` would leave the allowed
range and are replaced by 0, the nearest allowed level. The interval then
moves with the final decision:

.. list-table::
   :header-rows: 1

   * - decision
     - new interval
   * - +1
     - ``[lo + 1, min(hi + 1, 5)]``
   * - 0
     - unchanged
   * - -1
     - ``[max(lo - 1, 0), hi - 1]``

A symbol is checked when ``frame_locked`` is 1 and its bit of
``frame_skip`` is 0. A symbol flagged in ``frame_skip`` (sync word or M
symbol) is not checked and leaves the interval unchanged. With
``frame_locked`` 0 no symbol is checked and the interval of the line is set
to ``[0, 5]`` at the end of the block.

The outputs are ``dec_symbols`` (``2'b01``, ``2'b00`` or ``2'b11``), the
final decisions, ``slicer_input_s = sat16(y_s)`` and
``dfe_error_s = sat16(y_s - 4096 a_s)``, with ``dec_line = agc_line``.

.. list-table::
   :header-rows: 1

   * - cycle after ``agc_valid``
     - action
   * - 0
     - ``y_0``, the three candidates of ``y_1`` and the three partial sums of
       ``y_2`` are formed
   * - 1
     - the nine candidates of ``y_2`` and the comparisons of all 13
       candidates; the line's interval is read
   * - 2, 3, 4
     - decisions ``a_0``, ``a_1``, ``a_2``, each selecting the next symbol's
       comparisons and updating the interval
   * - 5
     - ``slicer_input`` and ``dfe_error``; the interval is stored
   * - 6
     - ``dec_valid`` with ``dec_line``, ``dec_symbols``, ``dfe_error``,
       ``slicer_input``, and ``dec_found`` and ``dec_locked``, the values of
       ``frame_found`` and ``frame_locked`` taken with the visit

The outputs keep their values until the next ``dec_valid``. The one-cycle
loop of cycles 2 to 4 is a three-way select by the previous decision and the
interval update.
