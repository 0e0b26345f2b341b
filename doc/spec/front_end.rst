Front end and crossings
=======================

The front end runs on clk_cnv. ``afe_rx`` registers the receive sample bus,
``rx_fir`` filters and decimates each line's samples from 480 to 240 kS/s,
and ``tx_shaper`` turns each line's transmit symbols into 12-bit DAC codes at
480 kS/s. Two asynchronous FIFOs carry the T/2 samples to clk_dsp
(``cdc_rx_fifo``) and the transmit blocks back to clk_cnv (``cdc_tx_fifo``).
``mem_clear`` zeroes a domain's memories after its reset. This section gives
every number and rule that a bit-exact model of these units needs. Unit ports
are defined in *Units and their interfaces*.

Arithmetic follows the conventions of the receive path section: all values
are integers, ``>>>`` is an arithmetic shift right, and a symbol is decoded
from its two bits as 0 (``2'b00``), +1 (``2'b01``), -1 (``2'b11``) and 0
(``2'b10``).

Cycle grid
----------

Everything in clk_cnv follows one fixed grid, counted from the reset. Cycle 0
is the first clk_cnv cycle in which ``cnv_rst_n`` is high. Because of the reset
synchronizer this is the cycle that begins with the second rising edge of
clk_cnv after ``rst_cnv_n`` rises. Cycle ``c`` lies in round ``i = floor(c /
128)``, and a block period is 12 rounds (1,536 cycles). Each round has 32 slots
of four cycles, slot ``s`` for line ``s``, whatever ``LINES`` is.

.. list-table::
   :header-rows: 1

   * - event for line ``s`` in round ``i``
     - cycle
   * - ``tx_shaper`` takes the line's state (slot step)
     - ``128i + 4s``
   * - DAC code at the ``afe_tx_*`` pins, ``afe_tx_valid`` high
     - ``128i + 4s + 3``
   * - receive sample expected at the ``afe_rx_*`` pins
     - ``128i + 4s + 3``
   * - the sample at ``fir_in_*``
     - ``128i + 4s + 4``

``afe_tx_valid`` is high only in slots ``s < LINES``. By the AFE timing
contract the AFE answers each code with the same line's receive sample in the
same cycle, so the receive samples need no search: ``rx_fir`` expects line
``s`` only at the cycle given above. ``afe_tx_line`` and ``afe_tx_data`` keep
their value between codes.

The receive sample of line ``L`` in round ``i``, written ``x_L[i]``, is
``afe_rx_data`` in cycle ``128i + 4L + 3`` if ``afe_rx_valid`` is high and
``afe_rx_line`` equals ``L`` in that cycle. Otherwise ``x_L[i]`` is 0. A sample
at any other cycle, or with a tag of ``LINES`` or higher, is ignored. Samples
before the end of the memory clear are also 0 (see below).

AFE receive register
--------------------

``afe_rx`` registers ``afe_rx_valid``, ``afe_rx_line`` and ``afe_rx_data``
straight from the pins, with no logic in front of the registers, because the
AFE bus leaves only the cycle minus the 6.0 ns input delay. The tag check
follows the register: ``fir_in_valid`` is the registered valid bit and the
registered tag below ``LINES``. All three outputs are valid one cycle after the
pins. Every register resets to 0.

Decimating filter
-----------------

Each line ``L`` gives one output in every second round, in the rounds ``i``
with ``i`` and ``L`` both even or both odd. Lines therefore alternate in their
decimation phase, so that in every pair of slots ``(2j, 2j+1)`` exactly one line
is due. The output of line ``L`` in round ``i`` is

.. math::

   a = \sum_{k=0}^{31} h[k] \cdot x_L[i-k], \qquad
   y = \mathrm{sat}((a + 2^{14}) \ggg 15)

with ``x_L`` of a negative round taken as 0, and ``sat`` limiting to -32767 ...
32767. Because the absolute coefficients sum to 54,636, ``|a|`` stays below
``2^31``, and every partial sum fits 32 bits. The coefficients are a 32-tap
Hamming-windowed sinc with its cutoff at 110 kHz. They sum to 32,768, so the
DC gain is 1. The response is flat within 0.02 dB to 80 kHz, -1.8 dB at
100 kHz, -14.6 dB at 120 kHz and at most -54.4 dB from 140 kHz on.

.. list-table::
   :header-rows: 1

   * - taps ``k``
     - ``h[k]``
   * - 0 to 7
     - -17, 58, 50, -102, -152, 164, 374, -185
   * - 8 to 15
     - -768, 69, 1404, 371, -2506, -1737, 5654, 13707
   * - 16 to 31
     - ``h[k] = h[31-k]``

The filter delay is 15.5 input samples.

Output position
---------------

The output of round ``i`` has the position ``p = floor((i mod 12) / 2)``, 0 to
5, so receive block ``m`` of a line consists of its outputs in rounds ``12m``
to ``12m+11`` and position 0 always opens a block. ``fir_out_block`` carries
the block number ``m = floor(i / 12)`` modulo 4 with every output. The position is computed
from the grid, which restarts only with ``cnv_rst_n``. A reset of clk_dsp alone
therefore leaves the block grid where it was, and ``rx_buffer`` finds it again
from the positions that travel with the samples.

Schedule and memories
---------------------

The delay lines are held in two ``mem_256x32`` memories, eight words per line
at addresses ``8L`` to ``8L + 7``, two samples a word (element 0 in bits
[15:0]). For an output due in round ``n`` the memories hold:

.. list-table::
   :header-rows: 1

   * - memory
     - word
     - element 0
     - element 1
   * - ``u_even`` (due phase)
     - ``w`` = 0 to 6
     - ``x[n-2-4w]``
     - ``x[n-4-4w]``
   * - ``u_even``
     - 7
     - ``x[n-30]``
     - ``x[n-31]``
   * - ``u_odd`` (other phase)
     - 0
     - ``x[n-1]``
     - 0
   * - ``u_odd``
     - ``w`` = 1 to 7
     - ``x[n-4w+1]``
     - ``x[n-4w-1]``

The slots of a pair arrive at ``fir_in`` four cycles apart, and the burst of
the due line starts with the second of them (cycle ``T``). In cycles ``T`` to
``T+7`` word ``w = 0`` to 7 of both memories is read, which uses both read
ports in every cycle. The four multipliers take the four samples of one read
in the same cycle, and the current sample ``x[n]`` takes the place of the
unused element of word 0 of ``u_odd``. Each product goes through two register
stages, the four products are summed in two more, and the rounded output
leaves at ``fir_out_*`` in cycle ``T + 15``, that is 16 cycles (odd lines) or
20 cycles (even lines) after its last sample reached the pins.

The burst also moves each delay line by one sample. Word ``w`` of both
memories is written in cycle ``T + w + 3`` with the contents for round
``n + 2`` (word 0 of ``u_odd`` excepted), made from the words just read and
``x[n]``. The sample of the other line of the pair is written to word 0 of
``u_odd`` in cycle ``T + 3``, with 0 in element 1. Both write ports are then
busy in every cycle, and no read and write address ever meet.

After ``cnv_rst_n`` the clk_cnv ``mem_clear`` writes zero to all 256 words of
both memories in cycles 0 to 255, and ``clear_done`` is high from cycle 256. A
pair of slots is processed only if ``clear_done`` is high in its cycle ``T``.
The first pair processed is slots 30 and 31 of round 1. All samples before
it count as 0, and outputs of unprocessed pairs are not sent. The first output
of line 31 is therefore position 0 of block 0 (with zeros before it), and every
other line starts within block 0 at a position above 0, which ``rx_buffer``
discards.

Outputs of slots ``L >= LINES`` are never sent. The filter has no way to wait:
an output for which ``fir_out_ready`` is low is lost. The FIFO is drained by
clk_dsp in every cycle, so this happens only while clk_dsp is in reset or the
FIFO is restarting.

Pulse shaper
------------

Each line sends one symbol every four rounds. The DAC code of line ``L`` in
round ``i`` depends on the phase ``q = (i - 11 - (L mod 2)) mod 12`` of the
line's transmit block. A new symbol is taken at ``q`` = 0, 4 and 8 (symbols 0,
1 and 2 of a block), and the code is

.. math::

   d = \sum_{t=0}^{3} g[(q \bmod 4) + 4t] \cdot S[t]

where ``S[0]`` is the symbol taken last and ``S[1]`` to ``S[3]`` are the three
before it (the history, zero after reset). ``afe_tx_data`` carries ``d`` as a
12-bit two's complement value. Every phase of ``g`` sums to 1,536, so ``|d|``
never exceeds 1,536 and needs no saturation.

.. list-table::
   :header-rows: 1

   * - taps ``k``
     - ``g[k]``
   * - 0 to 7
     - 11, 52, 137, 272, 439, 606, 741, 814
   * - 8 to 15
     - ``g[k] = g[15-k]``

The pulse is a four-sample rectangle smoothed by a 13-tap Hann window. Its
delay is 7.5 samples (1.9 symbols).

Transmit schedule and latency
-----------------------------

Transmit block ``m`` of line ``L`` (the block from the visit of receive block
``m``) starts with its symbol 0 at the slot step of round ``12m + 23 + (L mod
2)``. Counted at the pins, its first code leaves exactly 13 rounds (1,664
cycles, 27.08 us) after the last sample of receive block ``m`` arrived, for
every line. Transmit symbol ``j - 6`` of a line therefore starts one round
before the line's first FIR output of receive symbol ``j``.

The latency leaves room for the slowest visit. The position 5 output reaches
the FIFO at most 20 cycles after its sample. Up to 4 clk_dsp cycles of FIFO
latency, the wait for the line's slot (at most one round of 2,496 clk_dsp
cycles), the visit up to ``tx_valid`` (8 cycles), another FIFO crossing of up
to 5 clk_cnv cycles and one cycle in the queue add up to at most about 1,572
cycles. The first symbol is taken 1,661 cycles after the sample, so about 89
cycles (1.4 us) remain.

Pending queue
-------------

Each line keeps, in one clock-gated register bank:

.. list-table::
   :header-rows: 1

   * - state
     - width
     - reset
     - meaning
   * - ``pending[0:5]``
     - 6 x 2
     - 0
     - symbols waiting, ``pending[0]`` the oldest
   * - ``count``
     - 3
     - 0
     - number of symbols waiting, 0 to 6
   * - ``history[0:3]``
     - 4 x 2
     - 0
     - ``S[0]`` to ``S[3]``
   * - ``hold``
     - 1
     - 0
     - the next whole block in the queue skips the next block start

Every register of a line's bank resets asynchronously, so every DAC code
after a reset is formed from a cleared history, and the codes of a line stay 0
until its first block is taken.

``shaper_block_ready`` is high in every cycle except the slot steps (cycles
``c`` with ``c mod 4 = 0``) and during reset. A block carries the number of
its receive block modulo 4 (``shaper_block_number``), and it belongs to the
start of transmit block ``m`` whose number matches. When a block for line
``L`` (``L < LINES``) is accepted, let ``N`` be the number of the line's next
block start (modulo 4) and ``d`` the block's number minus ``N`` (modulo 4).
The block is handled in the same cycle by the first rule that applies:

.. list-table::
   :header-rows: 1

   * - condition
     - action
   * - ``count`` is 4 or more
     - the block is dropped (overflow)
   * - ``count`` is 3 and ``d`` is 1 + ``hold``
     - the block is queued, ``hold`` stays
   * - ``count`` is below 3 and ``d`` is 0 or 1
     - the block is queued, ``hold`` becomes 1 if ``d`` is 1 and 0 otherwise
   * - otherwise
     - the block is dropped (it is late, or a block is missing before it)

A queued block's symbols 0, 1 and 2 go to ``pending[count]`` to
``pending[count+2]`` and ``count`` grows by 3. A block for a line of
``LINES`` or higher is accepted and dropped. At each slot step with ``q mod 4
= 0`` the line takes a new symbol into ``S[0]``:

.. list-table::
   :header-rows: 1

   * - ``q``
     - a symbol is taken from ``pending[0]`` if
     - otherwise
   * - 0
     - ``count`` is 3 or more and ``hold`` is 0
     - the symbol is 0
   * - 4
     - ``count`` is 2 or 5
     - the symbol is 0
   * - 8
     - ``count`` is 1 or 4
     - the symbol is 0

A taken symbol leaves the queue, the others move down by one, and ``count``
falls by one. Every block start (``q = 0``) clears ``hold``.

The next block start of line ``L`` is its next slot step with ``q = 0``. With
``P = floor(c / 1536)`` for the cycle ``c`` of the arrival, it has the number
``P - 2`` (odd lines) or ``P - 1`` (even lines) if it lies in the same block
period, and one more if it lies in the next period.

In normal operation a block arrives between about 89 and 1,635 cycles before
its start (the visit drifts through the whole round), so ``d`` is 0, or 1
when the block arrives up to about 100 cycles before the start ahead of its
own. It can therefore arrive while the previous block still waits in full,
which is why six symbols are kept. Every block is placed by its number, so
the transmit latency stays fixed after a reset of either domain, after a
flush and across an idle visit slot. An empty queue at a block start sends a
block of three 0 symbols, which happens only for blocks that never arrived,
such as the blocks before the first complete receive block after a reset.

A ``shaper_flush`` pulse (clk_dsp was reset) sets ``count`` and ``hold`` of
every line to 0 and leaves the history alone, so the pulse on
the line fades out normally. A flush in the cycle of a slot step applies after
that step.

Crossings
---------

Both FIFOs have eight entries and the same structure. The storage registers
belong to the write side and have no reset. The write pointer (binary and Gray,
4 bits each) and ``write_alive`` belong to the write side, the read pointer and
``read_alive`` to the read side. ``write_alive`` and ``read_alive`` reset to 0
and are 1 from the first cycle after their side's reset. Each side receives
the other side's alive bit and Gray pointer through a two-stage ``sync_cell``,
and passes the pointer through one more register before using it.

.. list-table::
   :header-rows: 1

   * - FIFO
     - write side
     - read side
     - word
   * - ``cdc_rx_fifo``
     - clk_cnv, ``rx_fir``
     - clk_dsp, ``rx_buffer``
     - block number [25:24], line [23:19], position [18:16], sample [15:0]
   * - ``cdc_tx_fifo``
     - clk_dsp, ``line_tx``
     - clk_cnv, ``tx_shaper``
     - block number [12:11], line [10:6], symbols [5:0]

The block number of a transmit word is ``visit_block`` of ``rx_buffer``,
which holds the visited block's number until the next visit and is therefore
still valid at the visit's ``tx_valid``.

A side is linked while its own alive bit and the synchronized alive bit of the
other side are both 1. ``write_ready`` is high while the write side is linked
and the FIFO is not full, and ``read_valid`` while the read side is linked and
not empty. A side that is not linked clears its pointers on its own clock, so
the FIFO restarts empty. A word written in cycle ``w`` of the write clock is
seen by ``read_valid`` three or four read clock cycles later.

Each side is reset only by its own domain's synchronized reset. A reset of the
other domain reaches it only as the fall of that domain's alive bit, through
the synchronizer. Its Gray pointer falls to 0 at the same moment, in several
bits at once, so a synchronizer can pass a mixture for one cycle. That mixture
appears one cycle after the alive bit at the latest, because of the extra
register, and by then the side has stopped using the pointer. The storage is
never reset, so the word being read when the other side is reset stays valid.

``read_flush`` is a one-cycle pulse on the read side in the cycle after it
sees the write side's alive bit fall. It does not pulse for the read side's
own reset.

Memory clear
------------

``mem_clear`` has the parameter ``WORDS`` (at most 512). ``clear_active``
resets to 1 and ``clear_addr`` to 0. From cycle 0 on, ``clear_addr`` counts up
by one in every cycle, and in the cycle after ``clear_addr`` was ``WORDS - 1``
``clear_active`` falls and ``clear_done`` rises. ``clear_done`` stays high until
the next reset. ``clear_active`` is therefore high for exactly ``WORDS``
cycles after the reset ends (cycles 0 to ``WORDS - 1``), with ``clear_addr``
equal to the cycle number.

Reset lengths
-------------

A reset of one domain alone must last until the other side of each FIFO has
seen it and cleared its pointers, which takes up to four cycles of the other
clock (sampling, two synchronizer stages and the clearing edge). The
front end therefore needs:

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time at the pin
     - derivation
   * - ``rst_cnv_n``
     - 4 clk_cnv cycles (65 ns)
     - four clk_dsp cycles (40 ns), rounded up
   * - ``rst_dsp_n``
     - 8 clk_dsp cycles (80 ns)
     - four clk_cnv cycles (65.1 ns), rounded up

Both clocks must run during the reset. The reset synchronizer holds the
domain in reset for two more cycles after the pin rises, which is the margin.
After ``rst_cnv_n`` the front end needs no further wait: ``mem_clear`` runs for
256 cycles, and the shaper sends codes of 0 from cycle 3 on until the first
transmit block arrives.
