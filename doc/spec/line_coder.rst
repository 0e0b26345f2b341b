Line coder and network side
===========================

The line coder turns network octets into the 4B3T transmit symbols of each
line and the far end's decided symbols back into octets. It is the unit
``line_coder`` and contains ``line_tx`` (frame builder, B/D multiplexer,
scrambler and MMS43 encoder), ``line_rx`` (frame sync, code-word phase, MMS43
decoder, descrambler and B/D/M demultiplexer), ``net_if`` (the four octet
streams and the per-line octet buffers) and ``event_queue``, which puts the
unit's events on the counter port of ``regs``. This section defines them to the
bit and to the cycle, so that you can write a reference model from it. Unit
ports and the visit timeline are defined in *Units and their interfaces*.

Cycle numbers count clk_dsp cycles. Cycle 0 of a visit is the cycle in which
``visit_start`` is high. A transfer on a stream happens in a cycle in which its
valid and ready are both high. A register "written in cycle t" holds the new
value from cycle t+1. Every register resets asynchronously with ``dsp_rst_n``
to the value given. Per-line state is held in register banks, one bank per line
and kind of state, clocked through a ``clock_gate`` whose enable is that
line's write enable and whose test enable is ``scan_en``.

Symbols are two-bit codes as in *Units and their interfaces* (``2'b00`` 0,
``2'b01`` +1, ``2'b11`` -1, ``2'b10`` read as 0). In the tables below ``+``,
``-`` and ``0`` stand for +1, -1 and 0.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - meaning
   * - ``line_enable[LINES-1:0]``
     - in
     - bit L activates line L
   * - ``visit_start``, ``visit_line[4:0]``
     - in
     - start of a visit and its line
   * - ``tx_valid``, ``tx_line[4:0]``, ``tx_symbols[5:0]``
     - out
     - the visit's three transmit symbols, high in cycle 5
   * - ``dec_valid``, ``dec_line[4:0]``, ``dec_symbols[5:0]``
     - in
     - the visit's three decided symbols from the slicer
   * - ``frame_skip[2:0]``, ``frame_found``, ``frame_locked``
     - out
     - receive frame information for ``visit_line``, from cycle 1 until cycle 1
       of the next visit
   * - ``net_btx_*``, ``net_dtx_*``
     - in, ``ready`` out
     - B and D octets to the lines, with their line tag
   * - ``net_brx_*``, ``net_drx_*``
     - out, ``ready`` in
     - B and D octets from the lines, with their line tag
   * - ``sync_status[LINES-1:0]``
     - out
     - bit L high while line L is in frame sync
   * - ``count_event_valid``, ``count_event_line[4:0]``, ``count_event_kind[1:0]``
     - out
     - one counter event per cycle to ``regs``

Frame and bits
--------------

A frame has 120 symbols. Symbols 0 to 10 are the sync word, symbols 11 to 118
carry 36 MMS43 code words of three symbols each (code word k occupies symbols
11 + 3k to 13 + 3k), and symbol 119 is the M symbol. The sync and M symbols are
not MMS43 coded and carry no bits. This core sends the sync word
``+ + + - - - + - - + -`` and the M symbol 0, and expects from the far end the
sync word ``- + - - + - - - + + +``. The M symbol received is ignored.

The 36 code words carry 144 bits, numbered n = 0 to 143 in order. Code word k
carries bits 4k to 4k + 3, bit 4k first (the leftmost binary digit of the
MMS43 table). Bit n lies in group g = n div 18 at offset o = n mod 18:

.. list-table::
   :header-rows: 1

   * - offset o
     - channel
     - bit
   * - 0 to 7
     - B1 octet of group g
     - bit 7 - o of the octet (most significant first)
   * - 8 to 15
     - B2 octet of group g
     - bit 15 - o of the octet
   * - 16, 17
     - D octet g div 4 of the frame
     - bit 7 - (2 (g mod 4) + o - 16) of the octet

So a frame carries eight B pairs and two D octets. Bit 18g (o = 0) is the first
bit of a pair, bit 18g + 15 its last. Bit 16 and bit 88 are the first bits of
the two D octets, bit 71 and bit 143 their last.

Line activation
---------------

A line is active while its bit of ``line_enable`` is high. In every cycle in
which the bit is low, the line's network buffers are emptied at the end of the
cycle, and the line is marked for restart in ``line_tx`` and ``line_rx``. The
next visit that finds the line active starts from the reset values of the
per-line state below: it sends block 0 of a new frame and hunts for the
received frame. Counters in ``regs`` are not touched.

Transmit
--------

Block schedule
~~~~~~~~~~~~~~

Transmit frames are aligned to the visits: block b (0 to 39) of a line's
transmit frame holds frame symbols 3b to 3b + 2, and each visit of an active
line sends the next block. Code word k = b - 3 is built in the visit of block
b (3 to 38). Its first symbol is the last symbol of block b, and its other two
symbols are carried to the first two symbols of block b + 1.

.. list-table::
   :header-rows: 1

   * - block
     - symbol 0
     - symbol 1
     - symbol 2
   * - 0 to 2
     - sync symbol 3b
     - sync symbol 3b + 1
     - sync symbol 3b + 2
   * - 3
     - sync symbol 9
     - sync symbol 10
     - code word 0, symbol 0
   * - 4 to 38
     - carried symbol 1 of code word b - 4
     - carried symbol 2 of code word b - 4
     - code word b - 3, symbol 0
   * - 39
     - carried symbol 1 of code word 35
     - carried symbol 2 of code word 35
     - M symbol (0)

``tx_symbols`` packs symbol 0 in bits [1:0] and symbol 2 in bits [5:4]. A
visit of an inactive line sends three zero symbols and leaves its state at the
reset values.

Per-line transmit state
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - field
     - width
     - reset
     - meaning
   * - ``block``
     - 6
     - 0
     - block of the frame that the next visit sends (0 to 39)
   * - ``scrambler``
     - 23
     - 0
     - scrambler shift register ``s[22:0]``
   * - ``coder_state``
     - 2
     - S1
     - MMS43 state S1 to S4 (the running digital sum)
   * - ``carry``
     - 4
     - 0
     - symbols 1 and 2 of the last code word
   * - ``b_fill``
     - 1
     - 0
     - the current group sends the fill pattern instead of a B pair
   * - ``d_fill``
     - 1
     - 0
     - the current D octet is the fill pattern
   * - ``restart``
     - 1
     - 1
     - the line was inactive since its last visit

B/D multiplexer
~~~~~~~~~~~~~~~

The visit of block b reads, in cycle 1, the line's head B pair (the oldest
complete pair in its transmit buffer), whether one exists, the head D octet and
whether one exists. For each bit n of code word k, in the order 4k to 4k + 3:

* First bit of a pair (o = 0): if the buffer holds a complete pair, ``b_fill``
  becomes 0 and the pair is taken (it stays at the head of the buffer).
  Otherwise ``b_fill`` becomes 1 and a transmit B pair underrun is counted
  (kind 0). A lone B1 waiting for its B2 is not a complete pair and stays in
  the buffer as B1.
* B bits send bit 15 - o of the head pair ``{B1, B2}``, or 1 when ``b_fill``
  is 1.
* Last bit of a pair (o = 15): if ``b_fill`` is 0, the head pair is removed.
* First bit of a D octet (n = 16 or 88): ``d_fill`` becomes 0 if the buffer
  holds a D octet, otherwise 1. An empty D buffer is not counted.
* D bits send the head D octet's bit, or 1 when ``d_fill`` is 1.
* Last bit of a D octet (n = 71 or 143): if ``d_fill`` is 0, the head D octet
  is removed.

A pair that is taken is sent from the buffer over the next visits, so it keeps
its place in the buffer until its last bit. Removals take effect at the end of
cycle 3. The underrun event enters the event queue in cycle 3.

Scrambler and encoder
~~~~~~~~~~~~~~~~~~~~~

Each data bit ``x``, in order, is scrambled with the polynomial
x\ :sup:`23` + x\ :sup:`5` + 1: the output is ``y = x ^ s[4] ^ s[22]``, and
``s`` becomes ``{s[21:0], y}``. The four scrambled bits, first bit leftmost,
select the code word from the MMS43 table below for the line's
``coder_state``, and the state becomes the one given beside the word (the
state plus the word's digital sum).

.. list-table::
   :header-rows: 1

   * - bits
     - S1
     - S2
     - S3
     - S4
   * - 0001
     - ``0-+`` S1
     - ``0-+`` S2
     - ``0-+`` S3
     - ``0-+`` S4
   * - 0111
     - ``-0+`` S1
     - ``-0+`` S2
     - ``-0+`` S3
     - ``-0+`` S4
   * - 0100
     - ``-+0`` S1
     - ``-+0`` S2
     - ``-+0`` S3
     - ``-+0`` S4
   * - 0010
     - ``+-0`` S1
     - ``+-0`` S2
     - ``+-0`` S3
     - ``+-0`` S4
   * - 1011
     - ``+0-`` S1
     - ``+0-`` S2
     - ``+0-`` S3
     - ``+0-`` S4
   * - 1110
     - ``0+-`` S1
     - ``0+-`` S2
     - ``0+-`` S3
     - ``0+-`` S4
   * - 1001
     - ``+-+`` S2
     - ``+-+`` S3
     - ``+-+`` S4
     - ``---`` S1
   * - 0011
     - ``00+`` S2
     - ``00+`` S3
     - ``00+`` S4
     - ``--0`` S2
   * - 1101
     - ``0+0`` S2
     - ``0+0`` S3
     - ``0+0`` S4
     - ``-0-`` S2
   * - 1000
     - ``+00`` S2
     - ``+00`` S3
     - ``+00`` S4
     - ``0--`` S2
   * - 0110
     - ``-++`` S2
     - ``-++`` S3
     - ``--+`` S2
     - ``--+`` S3
   * - 1010
     - ``++-`` S2
     - ``++-`` S3
     - ``+--`` S2
     - ``+--`` S3
   * - 1111
     - ``++0`` S3
     - ``00-`` S1
     - ``00-`` S2
     - ``00-`` S3
   * - 0000
     - ``+0+`` S3
     - ``0-0`` S1
     - ``0-0`` S2
     - ``0-0`` S3
   * - 0101
     - ``0++`` S3
     - ``-00`` S1
     - ``-00`` S2
     - ``-00`` S3
   * - 1100
     - ``+++`` S4
     - ``-+-`` S1
     - ``-+-`` S2
     - ``-+-`` S3

Symbol 0 of the word goes out in the current block, symbols 1 and 2 go into
``carry``. Sync and M symbols leave ``scrambler`` and ``coder_state``
unchanged.

Visit timing
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - cycle
     - step
   * - 0
     - ``visit_start`` and ``visit_line`` are registered
   * - 1
     - transmit state, ``restart``, ``line_enable`` and the head of the
       line's buffers are read
   * - 2
     - frame builder and B/D multiplexer
   * - 3
     - scrambler, buffer removals, underrun event into the queue
   * - 4
     - MMS43 encoder, state written
   * - 5
     - ``tx_valid`` high with ``tx_line`` and ``tx_symbols``

If ``restart`` is 1 or ``line_enable`` is low in cycle 1, the visit starts
from the reset values. If ``line_enable`` is low in cycle 1, the visit sends
zeros. ``restart`` is set at the end of every cycle in which the line's
``line_enable`` is low, and cleared when the state is written in cycle 4 if
``line_enable`` is high in that cycle.

Network transmit streams
------------------------

``net_btx_ready`` and ``net_dtx_ready`` are low in reset and high from the
first cycle after it. They never depend on any line's buffer, so every octet
offered is taken, and one full or inactive line never holds up the stream.
Each stream has one register stage at its port. An octet transferred in cycle
t is checked in cycle t + 1 and, if stored, is in the buffer from cycle t + 2.

Each active line has a transmit B buffer of three pairs (six octets) and a
transmit D buffer of two octets. B octets are paired in their arrival order on
``net_btx``: the first B octet of a line after reset or activation is B1, the
next B2, and so on. The line keeps a bit ``b_next2`` that says the next B
octet is a B2, and it toggles with every B octet for the line, stored or not.

.. list-table::
   :header-rows: 1

   * - octet
     - condition
     - result
   * - any, tag ``LINES`` or higher
     - 
     - dropped, not counted
   * - any, tag < ``LINES``
     - line inactive
     - dropped, counted (kind 1)
   * - B1
     - three complete pairs stored
     - dropped, counted (kind 1)
   * - B1
     - otherwise
     - stored as a lone B1
   * - B2
     - a lone B1 is stored
     - stored, the pair is complete
   * - B2
     - its B1 was dropped
     - dropped, counted (kind 1)
   * - D
     - two D octets stored
     - dropped, counted (kind 1)
   * - D
     - otherwise
     - stored

A dropped B1 takes its B2 with it, so the pairing never slips. The checks
see the buffer as it stands at the start of cycle t + 1, before a removal by
``line_tx`` at the end of the same cycle. Both streams
may carry the same line in the same cycle. The B and D buffers are separate,
so both octets are handled, and two drops give two events (the B drop first).
A drop event enters the event queue in cycle t + 1.

Receive
-------

Per-line receive state
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - field
     - width
     - reset
     - meaning
   * - ``mode``
     - 2
     - HUNT
     - HUNT, CONFIRM or LOCKED
   * - ``sync_count``
     - 2
     - 0
     - good sync words in CONFIRM, bad sync words in LOCKED
   * - ``position``
     - 7
     - 0
     - frame symbol number of the next received symbol (0 to 119), defined in
       CONFIRM and LOCKED
   * - ``history``
     - 
     - empty
     - the line's received symbols since reset (only the last eleven matter)
   * - ``word_place``
     - 2
     - 0
     - symbols of the current code word already received (0 to 2)
   * - ``carry``
     - 4
     - 0
     - those symbols, carried from one visit to the next
   * - ``descrambler``
     - 23
     - 0
     - descrambler shift register ``r[22:0]``
   * - ``restart``
     - 1
     - 1
     - the line was inactive since its last processed block

``history`` is kept in the hardware as the state (0 to 11) of a matcher for the
sync word, which is equivalent: the sync word is *found* at a symbol when
that symbol and the ten before it, of the same line since its last reset, are
``- + - - + - - - + + +``.

Symbol processing
~~~~~~~~~~~~~~~~~

Each block of ``dec_symbols`` is processed symbol by symbol, symbol 0 first.
For each symbol x, with p = ``position``:

* ``history`` takes x.
* In HUNT: if the sync word is found, x is frame symbol 10. ``mode`` becomes
  CONFIRM, ``sync_count`` 0, ``position`` 11 and ``word_place`` 0.
* In CONFIRM or LOCKED, x is frame symbol p, and ``position`` becomes p + 1
  (119 is followed by 0). Then:

  - p = 10 in CONFIRM: if the sync word is found, ``sync_count`` increases,
    and when it reaches 2 ``mode`` becomes LOCKED and ``sync_count`` 0. If it
    is not found, ``mode`` becomes HUNT and ``sync_count`` 0.
  - p = 10 in LOCKED: if the sync word is found, ``sync_count`` becomes 0.
    Otherwise it increases, and when it reaches 4 ``mode`` becomes HUNT,
    ``sync_count`` 0, and a loss of frame sync is counted (kind 3).
  - p = 11 to 118: x is symbol ``word_place`` of a code word. At places 0 and
    1 it goes into ``carry`` and ``word_place`` increases. At place 2 the code
    word (``carry`` symbol 0, ``carry`` symbol 1, x) is complete, it is code
    word k = (p - 13) / 3, and ``word_place`` becomes 0.
  - p = 0 to 9 and p = 119 carry no bits.

So a line locks on the third sync word in a row at the same place (the one
found while hunting and two more), and loses lock after four missed sync
words in a row. Lock is gained and lost at frame symbol 10, so the data of a
frame is either delivered whole or not at all.

The code-word phase of a line is the block symbol at which its code words
start. It is fixed when the sync word is found in HUNT: a sync word ending at
block symbol s gives phase (s + 1) mod 3. With phase 0 a block holds one whole
code word. With phase 1 a block completes a code word with its symbol 0 and
carries two symbols into the next visit. With phase 2 it completes one with
symbols 0 and 1 and carries one. ``word_place`` and ``carry`` hold the carried
symbols between visits.

Decoder, descrambler and demultiplexer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A complete code word is decoded with the MMS43 table read backwards. Every
ternary word except ``000`` appears in the table exactly once, so the decoder
needs no state. ``000`` decodes to 0000 and is a code violation, which is not
counted. The four bits, first bit first, are descrambled with the polynomial
x\ :sup:`23` + x\ :sup:`18` + 1: for a received bit ``x`` the output is
``x ^ r[17] ^ r[22]``, and ``r`` becomes ``{r[21:0], x}``. Code words are
descrambled in CONFIRM and LOCKED. Their bits are delivered to ``net_if`` only
when ``mode`` is LOCKED at the word's last symbol, with the channel that the
bit map under *Frame and bits* gives.

Receive timing
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - cycle
     - step
   * - d
     - ``dec_valid`` high, ``dec_line`` and ``dec_symbols`` registered
   * - d + 1
     - receive state, ``restart`` and ``line_enable`` of the line are read
   * - d + 2, d + 3, d + 4
     - symbols 0, 1 and 2
   * - d + 5
     - decoder and descrambler, state written, loss of frame sync into the queue
   * - d + 6 to d + 9
     - bits 4k to 4k + 3 of a delivered code word handled by ``net_if``, one a
       cycle

If ``restart`` is 1 in cycle d + 1, the block is processed from the reset
values.

A ``rx_flush`` pulse (the receive FIFO was flushed after a clk_cnv reset, so
the block grid restarted and every line's code-word phase is stale) makes
frame sync take every line as inactive in the cycle of the pulse and the four
cycles after it. Every line is then marked for restart, drops LOCKED (its
``sync_status`` bit goes to 0 without a loss of frame sync event) and hunts
again on the blocks of the new grid, and the writes of the blocks still in the
pipeline leave it marked. No bits are delivered from the old phase. In the
cycle of the pulse every receive B and D buffer that is FILLING becomes EMPTY
with its drop flag 0, without an event, while FULL buffers and the output
stages keep their pairs and octets. The transmit direction is not affected.

The octets that the far end sends between the flush and the new lock are lost
without an event, so each receive stream shows a gap in the far end's
sequence. Because delivery starts again at bit 0 of a frame, the first pair
and the first D octet after the gap are whole ones of that frame, and no
octet is assembled from bits of both sides of the gap.

If ``line_enable`` is low in cycle d + 1, the state is written with its
reset values, and no bits are delivered and no event is counted. ``restart``
is set and cleared as in the transmit direction, with the write in cycle d + 5.

Frame information for the slicer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In cycle 0 of a visit the receive state of ``visit_line`` is read, and
``frame_skip``, ``frame_found`` and ``frame_locked`` are written. Bit i of
``frame_skip`` is 1 when ``mode`` is CONFIRM or LOCKED and frame symbol
(``position`` + i) mod 120 is a sync symbol (0 to 10) or the M symbol (119).
``frame_found`` is 1 when ``mode`` is CONFIRM or LOCKED, and ``frame_locked``
when ``mode`` is LOCKED. All are 0 when the line is inactive or marked for
restart.
``sync_status[L]`` is 1 while line L is active, not marked for restart and in
LOCKED.

Network receive streams
-----------------------

Each active line has a receive B buffer of one pair and a receive D buffer of
one octet. Each buffer is EMPTY, FILLING or FULL, and has a drop flag, all
reset to EMPTY and 0. A delivered bit is handled as follows:

.. list-table::
   :header-rows: 1

   * - bit
     - condition
     - result
   * - first bit of B1
     - B buffer EMPTY
     - buffer FILLING, drop flag 0, bit stored
   * - first bit of B1
     - B buffer FILLING
     - the partial pair is discarded and receive overrun counted (kind 2),
       then as for an EMPTY buffer
   * - first bit of B1
     - B buffer FULL
     - drop flag 1, receive overrun counted (kind 2)
   * - first bit of B2
     - drop flag 1, or buffer not FILLING
     - drop flag 1, receive overrun counted (kind 2)
   * - other B bits
     - drop flag 0 and buffer FILLING
     - bit stored
   * - last bit of B2
     - 
     - drop flag 0, buffer FULL if the flag was 0 and the buffer FILLING
   * - first bit of the D octet
     - D buffer EMPTY
     - buffer FILLING, drop flag 0, bit stored
   * - first bit of the D octet
     - D buffer FILLING
     - the partial octet is discarded and receive overrun counted (kind 2),
       then as for an EMPTY buffer
   * - first bit of the D octet
     - D buffer FULL
     - drop flag 1, receive overrun counted (kind 2)
   * - other D bits
     - drop flag 0 and buffer FILLING
     - bit stored
   * - last bit of the D octet
     - 
     - drop flag 0, buffer FULL if the flag was 0 and the buffer FILLING

B octets move only in B1/B2 pairs. The bits of a B pair are stored only into
a buffer that its own B1 opened, so a FULL pair is never changed by later bits
and a pair whose first bits were not stored never becomes FULL. A pair
dropped for lack of room counts two events, one at the first bit of each
octet, and a B2 whose B1 was not stored counts one. A partial pair or octet
is left FILLING only when the line's bits stop in its middle (loss of frame
sync or a flush); the next first bit replaces it and counts one event. A
drop event enters the queue in the cycle in which its bit is handled.

Each receive stream has an output stage that holds one pair (``net_brx``) or
one octet (``net_drx``) and works in these states:

.. list-table::
   :header-rows: 1

   * - state
     - outputs
     - next state
   * - IDLE
     - valid low
     - if a line's buffer is FULL, the line is picked and registered: PICK
   * - PICK
     - valid low
     - if the picked line's buffer is still FULL, its contents move into the
       stage and the buffer becomes EMPTY: FIRST; otherwise IDLE
   * - FIRST
     - valid high, B1 (or the D octet)
     - after a transfer: SECOND for ``net_brx``, IDLE for ``net_drx``
   * - SECOND
     - valid high, B2
     - after a transfer: IDLE

The pick takes the lowest-numbered line with a FULL buffer at or above the
line after the last one picked, wrapping around to line 0. The last picked
line resets to 31, so the first search starts at line 0. ``net_brx_line`` and
``net_drx_line`` carry the line's number. B1 and B2 of a pair always leave on
consecutive transfers, and a line's octets leave each stream in their order.
The two streams are independent: they may carry the same line at the same
time, and the order between a line's B and D octets across the two streams is
not defined.

When a stream is stalled (ready low), its output stage holds, the line
buffers behind it fill, and each new octet for a full buffer is dropped and
counted as above. The other stream and the transmit direction go on. A pair
or octet in the output stage is always sent, even if its line becomes
inactive, while the line buffers of an inactive line are emptied.

After a stall a stream resumes with the next pair (or D octet) that found
room, so the octets in between are missing as whole pairs and each of them is
counted once. A single octet value does not show where the stream resumed in
the far end's sequence, because octet values recur in the traffic. Compare at
least a whole pair to find that place.

Event queue
-----------

The port ``count_event_*`` carries at most one event per cycle, while the
sources below can give up to five in one cycle. The events wait in a queue of
eight entries (line and kind). The events of each cycle are registered at the
queue's input first. In every cycle the queue hands its oldest entry, if any,
to the port registers (so ``count_event_valid`` is high in the next cycle),
then appends the registered events of the cycle before in this order, as long
as entries were free at the start of the cycle:

.. list-table::
   :header-rows: 1

   * - order
     - source
     - kind
     - cycle of the event
   * - 1
     - transmit B pair underrun
     - 0
     - cycle 3 of the visit
   * - 2
     - loss of frame sync
     - 3
     - cycle d + 5
   * - 3
     - receive overrun
     - 2
     - the cycle in which its bit is handled
   * - 4
     - transmit B octet dropped
     - 1
     - cycle t + 1 after the transfer
   * - 5
     - transmit D octet dropped
     - 1
     - cycle t + 1 after the transfer

An event that finds no free entry is lost. This happens only when both
transmit streams drop octets in more than about eight cycles in a row, in which
case the counter reads less than the number of octets dropped. Drops of
octets with a tag of ``LINES`` or higher are never counted.

Size
----

The octet buffers take most of the flops: per line 64 bits for transmit and
24 bits for receive, 2,816 flops for 32 lines. The per-line state adds 37 bits
of transmit state and 44 bits of receive state, each with a restart flag, and
the buffer control adds 12 bits per line. Reading one line out of 32 takes a
32-way selection for each state and buffer bit that a visit or a stream reads.
