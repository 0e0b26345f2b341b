Receive path
============

The receive path of a visit takes one block of a line (six T/2 samples) from
the receive buffer, hands it to the tap engine, and turns the echo residuals
into three symbol-spaced samples at the far end's symbol instants. The
interpolator keeps a timing loop for every line, and the AGC scales the
samples so that a symbol of +-1 reads +-4096 at the slicer. This section
defines ``visit_sched``, ``rx_buffer``, ``interp`` and ``agc`` to the bit, so
that you can write a reference model from it. Unit ports and the visit
timeline are defined in *Units and their interfaces*.

Cycle numbers count clk_dsp cycles. Cycle 0 of a visit is the cycle in which
``visit_start`` is high. Every register named below resets asynchronously
with ``dsp_rst_n`` to the value given. Per-line state is held in one register
bank per line, clocked through a ``clock_gate`` whose enable is that line's
write enable and whose test enable is ``scan_en``.

Arithmetic conventions
----------------------

All values are integers. ``>>>`` is an arithmetic shift right, which rounds
towards minus infinity. ``floor`` rounds towards minus infinity. ``sat16(x)``
limits ``x`` to -32768 ... 32767. A symbol ``a`` is decoded from its two bits
as 0 (``2'b00``), +1 (``2'b01``), -1 (``2'b11``) and 0 (``2'b10``). Sample
``k`` of a packed array is bits ``[16k+15:16k]``, read as signed.

Visit schedule
--------------

``visit_sched`` divides time into slots of 78 cycles and gives each slot to
one line, in the order 0, 1, ..., ``LINES``-1, 0, ... A slot whose line has no
complete block stays idle, and the next slot goes to the next line as usual.

.. list-table::
   :header-rows: 1

   * - register
     - width
     - reset
     - update in each cycle
   * - ``slot_count``
     - 7
     - 0
     - 0 after 77, otherwise ``slot_count`` + 1
   * - ``line_count``
     - 5
     - 0
     - when ``slot_count`` is 77, the next line (``LINES``-1 is followed by 0)
   * - ``visit_start``
     - 1
     - 0
     - 1 if ``slot_count`` is 0, ``enable`` is 1 and ``block_ready[line_count]``
       is 1, otherwise 0
   * - ``visit_line``
     - 5
     - 0
     - ``line_count`` when ``visit_start`` is loaded with 1, otherwise held

So ``visit_start`` is high in the cycle after ``slot_count`` was 0, and
``visit_line`` holds the visited line until the next visit. With ``LINES`` =
32 a round takes 2,496 cycles against a block time of 2,500 cycles, so about
one slot in 625 finds no block and stays idle. With ``LINES`` = 16 about half
of the slots stay idle.

Receive buffer
--------------

``rx_buffer`` collects the T/2 samples of each line from the receive FIFO
into two alternating block buffers per line, so that the next block can fill
while the last one waits for its visit. A word of ``read_data`` holds the
number of the sample's block modulo 4 in bits [25:24], the line in bits
[23:19], the position of the sample in its block (0 to 5) in bits [18:16] and
the sample in bits [15:0]. ``read_ready`` is a register that is 0
in reset and 1 from the first cycle after it, so every word offered from then
on is taken.

Input stage
~~~~~~~~~~~

A word taken in cycle *t* (``read_valid`` and ``read_ready`` both 1) and the
``read_flush`` pulse of cycle *t* are registered and act on the line's state
in cycle *t* + 1. The line's state shows the result from cycle *t* + 2, and so
does ``block_ready``.

Per-line state
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - field
     - width
     - reset
     - meaning
   * - ``expected``
     - 3
     - 0
     - the position that continues the partial block, 0 while no block is
       being filled
   * - ``write_buffer``
     - 1
     - 0
     - the buffer that the next block fills
   * - ``full[1:0]``
     - 2
     - 0
     - buffer *b* holds a complete block
   * - ``number[0:1]``
     - 2 x 2
     - 0
     - the block number of buffer *b*
   * - buffer 0, buffer 1
     - 6 x 16 each
     - none
     - the samples of a block, position *p* in element *p*

The buffers have no reset, because no visit can read a buffer before a
complete block has been written into it.

Sample handling
~~~~~~~~~~~~~~~

A registered flush sets ``expected`` and ``full`` of every line to 0, which
discards every block, partial or complete, because the flush follows a reset
of clk_cnv and the blocks belong to the old block grid. A word registered in
the same cycle is handled after the flush. A word whose line is ``LINES`` or higher is dropped.
A word for line *L* with position *p* is then handled by the first rule that
applies:

.. list-table::
   :header-rows: 1

   * - condition
     - action
   * - ``full`` is 2'b11
     - the sample is dropped and ``expected`` becomes 0
   * - *p* is 0
     - the sample is stored at position 0 of buffer ``write_buffer`` and
       ``expected`` becomes 1 (a partial block in that buffer is discarded)
   * - *p* equals ``expected`` and is not 0
     - the sample is stored at position *p* of buffer ``write_buffer`` and
       ``expected`` becomes *p* + 1; for *p* = 5 instead ``full[write_buffer]``
       is set, ``number[write_buffer]`` takes the word's block number,
       ``write_buffer`` is inverted and ``expected`` becomes 0
   * - otherwise
     - the sample is dropped and ``expected`` becomes 0

A block therefore completes only from six consecutive positions 0 to 5, so
the block grid of every line is the one set by the position counter of the
FIR. A reset of clk_dsp alone leaves the grid where it was, and a reset of
clk_cnv alone restarts it. When both buffers are full, the samples that arrive are dropped until a
visit frees a buffer, and the block they belong to is lost, because filling
starts again only at position 0.

``block_ready[L]`` is ``full[0] | full[1]`` of line *L*.

Visit
~~~~~

In the cycle of ``visit_start`` the oldest complete block of ``visit_line`` is
selected. The oldest buffer is ``write_buffer`` when both buffers are full and
the other buffer otherwise. Its six samples are loaded into ``visit_samples``
(position *p* in element *p*) and its block number into ``visit_block``, both
valid from cycle 1 and held until the next visit, and its ``full`` bit is
cleared. ``visit_samples`` and ``visit_block`` reset to 0. ``visit_block``
goes into the transmit FIFO word with the visit's ``tx_valid``, so that the
shaper sends the transmit block at the start that belongs to its number. A
sample of the visited line in the same cycle is judged on the state before
the visit, so a sample that finds both buffers full is dropped even though
the visit frees one.

Interpolator
------------

``interp`` turns the six echo residuals of a block into three symbol-spaced
samples with a cubic Lagrange interpolator in Farrow form. The far end is
loop-timed to this core's transmit clock, so every block carries exactly three
far-end symbols, and only the phase of the symbol instants has to be found and
tracked. The interpolator keeps five residuals of the previous block for each
line, which gives it an interpolation range of two symbols.

Sampling instant
~~~~~~~~~~~~~~~~

Let x[n] be the residuals of a line in T/2 steps, so that block *m* holds
x[6m] to x[6m+5]. The line's phase ``phase`` is an unsigned 22-bit number in
units of 2^-20 T/2 steps, covering 0 to just under 4 T/2 steps (two symbols).
Its integer part is ``ip = phase[21:20]`` and its interpolation fraction is
``mu = phase[19:10]`` (0 to 1023, a fraction of a T/2 step in units of 1/1024).
Symbol *k* (0 to 2) of block *m* is taken at the instant

    6m + 2k - 4 + ip + mu/1024

in T/2 steps. Its cubic uses the four residuals around the instant, which are
taken from the window w[0..10] = x[6m-5], ..., x[6m+5]. Elements 0 to 4 are
the line's stored residuals, elements 5 to 10 are ``echo_residual`` elements
0 to 5. With j = 2k + ip:

    a = w[j], b = w[j+1], c = w[j+2], d = w[j+3]

Farrow branches
~~~~~~~~~~~~~~~

The branches are exact integers:

.. list-table::
   :header-rows: 1

   * - branch
     - value
     - width (signed)
   * - C1 (6 times the linear term)
     - -2a - 3b + 6c - d
     - 20
   * - C2 (2 times the square term)
     - a - 2b + c
     - 18
   * - C3 (6 times the cubic term)
     - -a + 3b - 3c + d
     - 19

The weights of the branches are derived from the line's ``mu`` at each visit,
in units of 2^-14:

.. list-table::
   :header-rows: 1

   * - weight
     - value
     - range
   * - m1 (mu/6)
     - floor(8 mu / 3)
     - 0 to 2728, 12 bits
   * - m2 (mu^2/2)
     - floor(mu^2 / 128)
     - 0 to 8176, 13 bits
   * - m3 (mu^3/6)
     - floor(floor(mu^3 / 131072) / 3)
     - 0 to 2722, 12 bits

The output of symbol *k* is

    y_k = sat16(b + ((C1 m1 + C2 m2 + C3 m3 + 8192) >>> 14))

so at ``mu`` = 0 the output is exactly b.

Timing loop
~~~~~~~~~~~

The loop is updated once per visit when the slicer's results of the visit
come back on ``dec_valid``. Let a_k be the decisions of ``dec_symbols`` and
s_k the samples of ``slicer_input`` (k = 0 to 2), and let a_-1 and s_-1 be the
last decision and slicer sample of the line's previous visit, which are kept
per line. The visit's frame flags ``dec_found`` (the line's frame synchronizer
has found the sync word and is confirming or locked) and ``dec_locked`` (it is
locked) come with the decisions. The Mueller-Muller timing error of the block
is

    e = sum over k = 0, 1, 2 of (a_(k-1) s_k - a_k s_(k-1))

a 19-bit signed value that is negative when the instants are late. The line
is acquiring while its ``acq_count`` is below 127, and tracking at 127. The
gains differ between the two modes:

.. list-table::
   :header-rows: 1

   * - mode
     - proportional term ``p``
     - integral step ``i``
   * - acquiring
     - e x 8
     - none, the integrator is held at 0
   * - tracking
     - e x 2
     - e >>> 6

The loop also measures how well the line is locked. For each symbol the
level error is s_k - 4096 a_k, and its magnitude limited to 2047 is the
symbol error. The block error q is the sum of the three symbol errors.

Then, in this order:

1. ``integ_new`` is 0 while acquiring. While tracking it is ``integ`` +
   ``i``, limited to -131072 ... 131071 (18-bit signed).
2. ``raw`` = ``phase`` + ``p`` + ``integ_new``, a signed sum.
3. ``quality_new`` = ``quality`` + q if ``acq_count`` is 96 to 126, and 0
   otherwise, so ``quality`` sums the block errors of the last 31 updates of
   an acquisition. The sum is poor when ``acq_count`` is 126 and
   ``quality_new`` is 47616 or more (a mean symbol error of 512 or more).
4. The new phase follows from the first case that applies:

   * False lock: the sum is poor and ``dec_found`` is 0. ``phase_new`` has
     integer part 2'b10 if ``raw[20]`` is 1 and 2'b01 if it is 0, and
     fraction ``raw[19:0]``. This is ``raw`` plus half a symbol (2^20), kept
     within 1 to 3 T/2 steps. ``acq_count`` becomes 0, so the line acquires
     again.
   * Acquiring with ``dec_found`` 1: ``phase_new`` is ``raw``, limited to 0
     ... 2^22 - 1. ``acq_count`` becomes 95 if the sum is poor and
     ``dec_locked`` is 0, so the acquisition goes on for another error sum
     while the frame is confirmed, and increases by 1 otherwise.
   * Acquiring with ``dec_found`` 0: if ``raw`` lies in 2^19 to 7 x 2^19 - 1
     (0.5 to 3.5 T/2 steps), ``phase_new`` is ``raw``. Otherwise it is
     moved by whole symbols into 1 to 3 T/2 steps: integer part 2'b01 if
     ``raw[20]`` is 1 and 2'b10 if it is 0, and fraction ``raw[19:0]``.
     ``acq_count`` increases by 1.
   * Tracking: the phase moves through the whole range without wrapping. If
     ``raw`` is below 0, ``phase_new`` is 0. If ``raw`` is 2^22 or more,
     ``phase_new`` is 2^22 - 1. In both cases ``acq_count`` becomes 0, so the
     line acquires again. Otherwise ``phase_new`` is ``raw`` and
     ``acq_count`` stays 127.

5. a_2 and s_2 become the stored a_-1 and s_-1.

The far end is loop-timed to the core's transmit clock, so its symbols keep
the AFE's grid and only their phase is unknown. A line therefore needs no
frequency estimate to acquire, and the integrator, which would carry what the
acquisition's phase steps leave in it into tracking, runs only while tracking.

The Mueller-Muller detector with ternary decisions has a second stable point
half a symbol from the eye centre, where most decisions are wrong. A line that
starts about a third of a symbol or more from the eye can settle there. The
error check at the end of each acquisition finds such a line and moves its
phase by half a symbol into the pull-in range of the eye centre. A line whose
slicer error stays high for other reasons, for example while the DFE has not
yet converged, also shows a poor sum. Once its frame synchronizer has found
the sync word, its decisions are known to be right, so it is not moved: it
goes on to tracking when locked, and acquires for another error sum while the
frame is still being confirmed, which either locks it or loses the sync word.

Acquisition starts at 2 T/2 steps, so the eye that it reaches lies near 1 to
3 T/2 steps. A line whose sync word has not been found is moved by a whole
symbol only when it leaves 0.5 to 3.5 T/2 steps, so noise at an eye near 1 or
3 T/2 steps does not move it back and forth. Such a move, and a false-lock
step, repeat or lose a symbol, which is harmless before the sync word has
been found. A line whose sync word has been found is never moved by a whole
symbol or half a symbol, so once in frame sync it does not slip. It leaves
acquisition at the locked instant, normally between 1 and 3 T/2 steps and
always within 0 to 4, and can then follow the far end's wander in either
direction until the phase reaches an end of the range, half a symbol away for
an eye at 1 or 3 T/2 steps. An end is reached only if the far end has moved by
that much, for example after a restart. The phase is then held at the end for
one update, and the acquisition that follows moves it by one symbol back
towards the middle. That repeats or loses one symbol of the line, once, which
the frame synchronizer of ``line_rx`` sees as a slip.

Per-line state
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - field
     - width
     - reset
     - written
   * - stored residuals (x[6m+1] to x[6m+5] of the last block)
     - 5 x 16
     - 0
     - at ``echo_valid``
   * - ``phase``
     - 22
     - 2^21 (2.0 T/2 steps)
     - at the loop update
   * - ``integ``
     - 18
     - 0
     - at the loop update
   * - ``acq_count``
     - 7
     - 0
     - at the loop update
   * - ``quality``
     - 18
     - 0
     - at the loop update
   * - a_-1
     - 2
     - 0
     - at the loop update
   * - s_-1
     - 16
     - 0
     - at the loop update

That makes 83 bits of loop state and 80 bits of residuals per line.

A ``rx_flush`` pulse (the receive FIFO was flushed after a clk_cnv reset)
writes the reset values above into the loop state of every line and marks
every line's residuals as unwritten, because the block grid restarts and the
stored phases belong to the old grid. Every line therefore acquires again
from the middle of the range. Loop writes in the 11 cycles after the pulse
are dropped, since their state was read before it.

Timeline
~~~~~~~~

Let E be the cycle of ``echo_valid`` and D the cycle of ``dec_valid``.

.. list-table::
   :header-rows: 1

   * - cycle
     - event
   * - E
     - ``echo_residual`` and the state of ``echo_line`` are registered, and
       the line's stored residuals are replaced by elements 1 to 5 of
       ``echo_residual``
   * - E + 1 to E + 3
     - symbols 0, 1 and 2 enter the branch stages, one a cycle
   * - E + 7, E + 8, E + 9
     - ``interp_sample`` elements 0, 1 and 2 change to the new values
   * - E + 9
     - ``interp_valid`` is high for one cycle, with ``interp_line``;
       ``interp_sample`` and ``interp_line`` hold until cycle E + 7 of the
       next visit
   * - D
     - ``dec_symbols``, ``slicer_input`` and the loop state of ``dec_line``
       are registered
   * - D + 11
     - the new loop state of ``dec_line`` is written, and read from cycle
       D + 12

The unit takes one visit at a time. ``echo_valid`` pulses must be at least 5
cycles apart and ``dec_valid`` pulses at least 12 cycles apart, and a line's
``echo_valid`` must not come between its ``dec_valid`` and cycle D + 11.
Visits 78 cycles apart meet all three.

AGC
---

``agc`` multiplies the three samples of a visit by the line's gain and adapts
the gain from the peak of its own output, so that a symbol of +-1 reads
+-4096 at its output.

Gain format
~~~~~~~~~~~

The gain ``g`` of each line is an unsigned 22-bit number in units of 2^-16
(0 to just under 64). It resets to 65536 (unity). The multiplier uses its
upper 16 bits, ``g16 = g[21:6]`` (units of 2^-10).

Every gain resets asynchronously, so the first visit of every line after a
reset is made at unity gain.

Output
~~~~~~

For each sample x_k of ``interp_sample``:

    y_k = sat16((x_k g16 + 512) >>> 10)

Gain update
~~~~~~~~~~~

After the outputs of a visit, the gain of the visit's line is updated from
the block peak M = max(|y_0|, |y_1|, |y_2|), where |-32768| is 32768. The
update is relative to the gain before the visit:

    e = 4096 - M

    g_new = g + ((e g16) >>> 12), limited to 4096 ... 4194303

In a block that carries at least one nonzero symbol the peak reads the
symbol level, so ``e`` is the level error. Each block corrects the gain by
1/64 of the relative error (e/4096), and a line that starts at unity with a
weak signal raises its gain by 1/64 per block until its peak reaches 4096.
The lower limit 4096 is a gain of 1/16.

Timeline
~~~~~~~~

Let I be the cycle of ``interp_valid``.

.. list-table::
   :header-rows: 1

   * - cycle
     - event
   * - I
     - ``interp_sample``, ``interp_line`` and the gain of ``interp_line`` are
       registered
   * - I + 1, I + 2
     - the three products, in two multiplier stages
   * - I + 3
     - rounding and saturation
   * - I + 4
     - ``agc_valid`` is high for one cycle; ``agc_sample`` and ``agc_line``
       are valid in this cycle and hold until cycle I + 4 of the next visit
   * - I + 4 to I + 6
     - magnitudes, peak and error
   * - I + 7, I + 8
     - the gain product, on the multiplier of sample 0
   * - I + 9
     - the new gain is written, and read from cycle I + 10

``interp_valid`` pulses must be at least 10 cycles apart, and a line's next
``interp_valid`` must not come before cycle I + 10.

Visit timeline
--------------

With ``echo_valid`` at cycle 40 at the latest, ``interp_valid`` comes at cycle
49, and the slicer's ``dec_valid`` at cycle 56, inside the limit of cycle 70. The interpolator's loop update for the
visit ends by cycle 81, long before the line's next visit, which comes at
least 16 slots later.
