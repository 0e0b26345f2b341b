Interface specification
=======================

This section specifies what you see at the ports and registers of ``utr``,
fully enough to verify the core from its pins. Where two requests can meet on
one address, line or resource, the outcome is given, or the order is stated to
be free.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - function
   * - ``clk_dsp``
     - in
     - 1
     -
     - south, within 200 um of the southwest corner
     - 100 MHz from the chip PLL
   * - ``clk_cnv``
     - in
     - 1
     -
     - south, within 200 um of the southwest corner
     - 61.44 MHz from the AFE PLL
   * - ``clk_host``
     - in
     - 1
     -
     - east
     - 25 MHz from the card controller
   * - ``rst_dsp_n``, ``rst_cnv_n``, ``rst_host_n``
     - in
     - 1
     - asynchronous
     - west, west, east
     - domain resets, active low
   * - ``afe_rx_valid``, ``afe_rx_line``, ``afe_rx_data``
     - in
     - 1, 5, 16
     - clk_cnv
     - south, west half
     - receive sample of one line
   * - ``afe_tx_valid``, ``afe_tx_line``, ``afe_tx_data``
     - out
     - 1, 5, 12
     - clk_cnv
     - south, west half
     - DAC code of one line
   * - ``net_btx_*``, ``net_dtx_*``
     - in, ``ready`` out
     - 1, 5, 8, 1
     - clk_dsp
     - north
     - B and D octets to the lines
   * - ``net_brx_*``, ``net_drx_*``
     - out, ``ready`` in
     - 1, 5, 8, 1
     - clk_dsp
     - north
     - B and D octets from the lines
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - in
     - 1, 1, 12, 32
     - clk_host
     - east
     - register request
   * - ``reg_ack``, ``reg_rdata``
     - out
     - 1, 32
     - clk_host
     - east
     - register acknowledge and read data
   * - ``scan_clk``, ``scan_en``, ``test_mode``, ``test_cap_sel``
     - in
     - 1, 1, 1, 2
     -
     - west
     - test control, static in the functional mode (all 0)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 14, 14
     - scan_clk
     - west
     - scan chains (see Test mode). ``scan_out`` is 0 while ``test_mode`` is 0

Port timing
-----------

Input and output delays count from the mean clock arrival at the registers,
not from the clock pin, so the clock insertion delay does not enter them.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay
     - output delay
     - load
   * - ``afe_*``
     - clk_cnv
     - 6.0 ns
     - 6.0 ns
     - 20 fF
   * - ``net_*``
     - clk_dsp
     - 5.0 ns
     - 5.0 ns
     - 50 fF
   * - ``reg_*``
     - clk_host
     - 18.0 ns
     - 18.0 ns
     - 20 fF
   * - every port in scan shift
     - scan_clk
     - 16.0 ns
     - 16.0 ns
     - 20 fF

Every input is driven by ``sky130_fd_sc_hd__buf_4``.

AFE buses
---------

Both AFE buses run on clk_cnv and follow one fixed grid, which restarts with
every clk_cnv reset. Cycle 0 is the first clk_cnv cycle in which the
synchronized reset is high. It begins with the second rising edge of clk_cnv
after ``rst_cnv_n`` rises. A round is 128 cycles and holds 32 slots of four
cycles, slot ``s`` for line ``s``, whatever ``LINES`` is.

.. list-table::
   :header-rows: 1

   * - event for line ``s`` in round ``i``
     - cycle at the pins
   * - DAC code on ``afe_tx_*`` with ``afe_tx_valid`` high (only for ``s`` < ``LINES``)
     - ``128i + 4s + 3``
   * - receive sample expected on ``afe_rx_*``
     - ``128i + 4s + 3``

Each line therefore gets one code and gives one sample every 128 cycles
(480 kS/s), and each bus carries one line every four cycles. In slots
``s`` >= ``LINES`` ``afe_tx_valid`` stays low. ``afe_tx_line`` and
``afe_tx_data`` keep their value between codes.

AFE timing contract
~~~~~~~~~~~~~~~~~~~

The AFE must return line L's receive sample in the same clk_cnv cycle in which
``afe_tx_valid`` carries line L's transmit code. The core does not search for
samples. It takes the sample of line ``s`` only in the cycle given above, and
only if ``afe_rx_valid`` is high and ``afe_rx_line`` equals ``s``. Every other
case is ignored and not counted:

.. list-table::
   :header-rows: 1

   * - at the receive pins
     - outcome
   * - valid sample in a cycle other than the line's own
     - ignored
   * - tag ``LINES`` or higher
     - dropped after the input register, ignored
   * - no valid sample, or a wrong tag, in the line's cycle
     - the line's sample of that round is taken as 0
   * - sample before the first processed slot pair after a clk_cnv reset
     - taken as 0 (see Start-up below)

``afe_rx_valid``, ``afe_rx_line`` and ``afe_rx_data`` enter registers with no
logic in front of them, because the bus leaves only the period minus the
6.0 ns input delay. ``afe_rx_data`` is 16-bit two's complement.

Transmit codes
~~~~~~~~~~~~~~

``afe_tx_data`` is a 12-bit two's complement DAC code. Each line sends one
ternary symbol every four rounds (512 cycles) through a 16-tap pulse shaper,
so the code never exceeds 1,536 in magnitude. The filter and the shaper are
specified to the bit in *Front end and crossings*.

Transmit block ``m`` of a line is the block produced by the visit of its
receive block ``m`` (its FIR outputs in rounds ``12m`` to ``12m + 11``). The
first code of transmit block ``m`` leaves exactly 13 rounds (1,664 cycles,
27.08 us) after the last sample of receive block ``m`` arrived at the pins,
for every line. The symbol sent during receive symbol ``j`` of a line is
therefore transmit symbol ``j - 6``. A line whose queue holds no symbol at a
symbol step sends 0, and its codes fade to 0 over the four symbols of the
pulse.

Start-up after a clk_cnv reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The two FIR delay-line memories are cleared in cycles 0 to 255 (256 clk_cnv
cycles, 4.17 us). The filter processes a pair of slots only once the clear is
done, and every sample before the first processed pair counts as 0.

.. list-table::
   :header-rows: 1

   * - cycle after ``rst_cnv_n``
     - receive bus
     - transmit bus
   * - while ``rst_cnv_n`` is low
     - the input registers are held at 0 and no sample is taken
     - ``afe_tx_valid``, ``afe_tx_line`` and ``afe_tx_data`` are held at 0
   * - 0 to 2
     - samples count as 0
     - all three outputs stay 0
   * - 3 to 250
     - samples count as 0
     - first code (line 0, round 0) in cycle 3, value 0. Codes of 0 follow in
       every slot below ``LINES``
   * - 251 and 255
     - first samples used (lines 30 and 31 of round 1, with ``LINES`` 32)
     -
   * - 259 on
     - every line's samples are used (round 2 on)
     -
   * - rounds 1 to 11
     - line 31 (only with ``LINES`` 32) has its first output in round 1 at
       position 0, so its first complete receive block is block 0
     -
   * - rounds 12 to 23
     - every other line's first output has a position above 0, so its first
       complete receive block is block 1 (its outputs of rounds 12 to 23)
     -
   * - round 24
     -
     - line 31's first transmit block from a visit (block 0, with ``LINES``
       32)
   * - round ``35 + (L mod 2)``
     -
     - first transmit block from a visit of every other line L (block 1)

The first transmit blocks arrive in time when clk_dsp is out of reset and its
memory clear is done before the clk_cnv reset ends. A block that misses its
start is dropped, and the line then starts with a later block.

Network streams
---------------

The four octet streams run on clk_dsp. ``net_btx`` and ``net_dtx`` carry B and
D octets to the lines, ``net_brx`` and ``net_drx`` from the lines. Each carries
``valid``, a 5-bit ``line`` tag, an 8-bit ``data`` octet and ``ready``. An octet
is transferred in a cycle in which ``valid`` and ``ready`` are both high, and an
octet offered while ``ready`` is low is not transferred. The bit positions of B
and D octets in the frame and the line coding are specified in *Line coder and
network side*.

Transmit streams
~~~~~~~~~~~~~~~~

``net_btx_ready`` and ``net_dtx_ready`` are low while clk_dsp is in reset and
high from the first cycle after it. Counting the first rising edge of clk_dsp
after ``rst_dsp_n`` rises as edge 1, both are first high after edge 4, so the
first octet can be transferred at edge 5 (see Resets). They never depend on any
line, so every octet offered outside reset is transferred in the cycle in which
it is offered, and one full or inactive line never holds up a stream. An octet
transferred in cycle ``t`` is checked in cycle ``t + 1`` against the line's
buffer as it stands at the start of that cycle, and if stored it is in the
buffer from cycle ``t + 2``.

B octets travel in pairs. The first B octet of a line after a clk_dsp reset or
after the line's activation is B1, the next B2, and so on, in their order on
``net_btx``. The pairing toggles with every B octet of the line, stored or
dropped, so it never slips.

.. list-table::
   :header-rows: 1

   * - octet on ``net_btx`` or ``net_dtx``
     - condition
     - outcome
   * - any
     - tag ``LINES`` or higher
     - dropped, not counted
   * - any
     - line inactive
     - dropped, counted (``COUNT`` k = 1)
   * - B1
     - the line holds three complete pairs
     - dropped, counted (k = 1)
   * - B1
     - otherwise
     - stored as a lone B1
   * - B2
     - its B1 was stored
     - stored, the pair is complete
   * - B2
     - its B1 was dropped
     - dropped, counted (k = 1)
   * - D
     - the line holds two D octets
     - dropped, counted (k = 1)
   * - D
     - otherwise
     - stored

The line sends its frame in blocks of three symbols, one block per visit, and
takes a B pair at the first bit of each of the frame's eight groups. If the
line then holds no complete pair, the group sends fill (ones before the
scrambler) instead of the pair and a transmit B pair underrun is counted
(k = 0). A lone B1 is not a complete pair and waits for its B2. A D octet is
taken at the first bit of each of the frame's two D octets. If none is stored
the D octet is sent as ones, and this is not counted. A pair or D octet leaves
the buffer after its last bit has been sent.

Receive streams
~~~~~~~~~~~~~~~

A line delivers B and D octets only while it is in frame sync. It locks on the
third received sync word in a row at the same place and loses sync after four
missed sync words in a row (counted, k = 3). Lock is gained and lost at frame
symbol 10, so a frame's data is delivered whole or not at all. ``LINE_SYNC``
shows the state of each line.

The delivered bits fill the line's receive B buffer (one pair) and receive D
buffer (one octet). A buffer that is full or still filling cannot take the
next octet:

.. list-table::
   :header-rows: 1

   * - bit delivered by the line
     - condition
     - outcome
   * - first bit of B1
     - B buffer empty
     - the pair is stored
   * - first bit of B1
     - B buffer not empty
     - the pair is dropped, overrun counted (k = 2)
   * - first bit of B2
     - its B1 was dropped
     - overrun counted again (k = 2)
   * - first bit of the D octet
     - D buffer empty
     - the octet is stored
   * - first bit of the D octet
     - D buffer not empty
     - the octet is dropped, overrun counted (k = 2)

Each receive stream has an output stage that holds one pair (``net_brx``) or one
octet (``net_drx``). When it is empty it picks the lowest-numbered line with a
full buffer at or above the line after the last one picked, wrapping to line 0.
A clk_dsp reset empties the stage, drives ``valid``, ``line`` and ``data`` to 0
until the stage is loaded again, and starts the search at line 0. The pick and
the move into the stage take two cycles with ``valid`` low. ``valid`` then stays
high, with tag and octet held, until the octet is transferred. On ``net_brx`` B1
and B2 of a pair leave on consecutive transfers, B1 first. A line's octets leave
each stream in their order. The two streams are independent, so the order
between a line's B and D octets across the two streams is free.

Buffer depths
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - buffer
     - one for each
     - depth
   * - transmit port register
     - transmit stream
     - 1 octet
   * - transmit B buffer
     - active line
     - 3 pairs (6 octets)
   * - transmit D buffer
     - active line
     - 2 octets
   * - receive B buffer
     - active line
     - 1 pair
   * - receive D buffer
     - active line
     - 1 octet
   * - receive output stage
     - receive stream
     - 1 pair (``net_brx``), 1 octet (``net_drx``)
   * - counter event queue
     - core
     - 8 events

Special cases
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - ``net_btx`` and ``net_dtx`` carry the same line in the same cycle
     - Both octets are handled, because the B and D buffers are separate. Two
       drops give two events, the B drop first
   * - ``net_brx`` and ``net_drx`` carry the same line
     - Allowed. The streams may carry one line at the same time
   * - tag ``LINES`` or higher on a transmit stream
     - Dropped and never counted. The receive streams never carry such a tag
   * - receive stream stalled (``ready`` low)
     - The output stage holds, the line buffers behind it fill, and every
       further octet for a full buffer is dropped and counted (k = 2). The
       other receive stream and both transmit streams go on
   * - no octets on a transmit stream for an active line
     - Every group sends B fill and counts an underrun (k = 0), eight a frame.
       D octets are sent as ones without a count
   * - inactive line (``LINE_ENABLE`` bit low)
     - Its transmit and receive buffers are emptied in every cycle. Octets
       offered for it are dropped and counted (k = 1). Its visits send three 0
       symbols, deliver no octets and count no underrun or loss of sync. A
       pair or octet already in an output stage is still sent. Its counters
       keep their values
   * - activation (``LINE_ENABLE`` bit rises)
     - The line's next visit starts from the reset state. It sends block 0 of
       a new frame (the sync word) and hunts for the far end's frame. The first
       B octet after activation is B1
   * - more counter events than the queue can take
     - The queue passes one event a cycle and takes the events of a cycle only
       into entries that were free at the start of that cycle. An event that
       finds no free entry is lost. This needs both transmit streams to drop
       octets in more than about eight cycles in a row

Register port
-------------

The register port is a four-phase request and acknowledge handshake in
clk_host. Every input is sampled and every output driven by a register at the
port. Only one access is in progress at a time, so two host accesses never
meet.

.. list-table::
   :header-rows: 1

   * - step
     - ``reg_req``
     - ``reg_ack``
     - what happens
   * - 1
     - rises
     - 0
     - You raise ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata``
       valid and hold all four until ``reg_ack`` rises. The core registers the
       fields and raises its request to clk_dsp
   * - 2
     - 1
     - 0
     - The request reaches clk_dsp through a two-flop synchronizer two or three
       clk_dsp cycles later. The register file takes three clk_dsp cycles
       (decode, execute, done), and a ``COEF_DATA`` access also waits for its
       memory. The done level returns through a two-flop synchronizer
   * - 3
     - 1
     - rises
     - ``reg_rdata`` is valid with ``reg_ack`` (0 for a write)
   * - 4
     - falls
     - 1
     - You drop ``reg_req``
   * - 5
     - 0
     - falls
     - ``reg_ack`` falls after ``reg_req`` is seen low. ``reg_rdata`` holds
       until the next acknowledge
   * - 6
     - 0
     - 0
     - You may raise the next request in the cycle after ``reg_ack`` is seen
       low. The core takes it once its done level has returned low, which it
       has by then, so the latencies below hold for this request too

Count the rising edge of clk_host that first samples ``reg_req`` high as
edge 1. With clk_dsp and clk_host out of reset, ``reg_ack`` is first high
after the edge given below. The wait for a memory is given under Collisions
below.

.. list-table::
   :header-rows: 1

   * - access
     - ``reg_ack`` high after edge
     - made of
   * - any register but ``COEF_DATA``, and ``COEF_DATA`` with memory 12 to 15
     - 6
     - Edge 2 raises the request to clk_dsp. The done level rises with the
       seventh clk_dsp edge after that (two synchronizer stages, the request,
       decode, execute, done and the level itself). clk_host takes it through
       its synchronizer with edges 4 and 5 and raises ``reg_ack`` with edge 6
   * - ``COEF_DATA`` with memory 0 to 10
     - 8 to 13
     - 8 more clk_dsp cycles for the memory access, plus a wait of up to 21
       clk_dsp cycles for the coefficient pass
   * - ``COEF_DATA`` with memory 11
     - 8 to 27
     - 8 more clk_dsp cycles for the memory access, plus a wait of up to 76
       clk_dsp cycles for the visit

These figures hold at the rated clock frequencies, for every phase of clk_dsp
against clk_host, in a zero-delay simulation. When the clk_dsp period is more
than a quarter of the clk_host period, a ``COEF_DATA`` access to memory 0 to 10
can take one clk_host cycle more (``reg_ack`` after edge 14). In silicon a
synchronizer that settles late can add one clk_host cycle. A ``COEF_DATA`` access with memory 0 to 11 also waits for the memory
clear after a clk_dsp reset.

Register map
~~~~~~~~~~~~

Addresses are word addresses on ``reg_addr``. Bits that a register does not
define read 0 and ignore writes. Unlisted addresses read 0, ignore writes and
are acknowledged like any other. A read returns the register's value in its
execute cycle, a ``COUNT`` read the value in its decode cycle and a
``COEF_DATA`` read the memory word as given under Collisions. Every register
is reset by ``rst_dsp_n``.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x000
     - ``ID``
     - read
     - 0x5554_0100 (``LINES`` 32)
     - ``{16'h5554, 8'h01, 3'b0, LINES[4:0]}``, so ``LINES`` of 32 reads as 0
   * - 0x001
     - ``CONTROL``
     - read/write
     - 0x0000_01AD
     - [3:0] ``echo_step``, [7:4] ``dfe_step``, [8] ``adapt_enable``. The
       reset value gives an echo step of 13 and a DFE step of 10 with
       adaptation on
   * - 0x002
     - ``STATUS``
     - read
     - 0
     - [0] the clk_dsp memory clear is done
   * - 0x004
     - ``COEF_ADDR``
     - read/write
     - 0
     - [8:0] word address, [19:16] memory. Memory 0 to 7 are the echo banks
       (coefficient k of line L at bank k / 16, word 16L + k mod 16), 8 to 10
       the DFE banks (tap k at bank 8 + (k - 1) / 16, word 16L + (k - 1) mod
       16), 11 the symbol memory (words 8L to 8L + 7). The symbol memory uses
       only bits [7:0], so its words ``w`` and ``w + 256`` are the same word,
       and bit 8 still reads back as written. Memory 12 to 15 hold nothing
   * - 0x005
     - ``COEF_DATA``
     - read/write
     -
     - A read returns the word at ``COEF_ADDR``, a write stores it. For memory
       12 to 15 a read returns 0 and a write changes nothing, answered at once
   * - 0x010
     - ``LINE_ENABLE``
     - read/write
     - 0
     - bit L activates line L. Bits from ``LINES`` up read 0
   * - 0x011
     - ``LINE_SYNC``
     - read
     - 0
     - bit L is set while line L is active and in frame sync
   * - 0x100 + 4L + k
     - ``COUNT``
     - read, write clears
     - 0
     - [7:0] event counter k of line L. A write clears it whatever the data.
       Lines ``LINES`` and up are unlisted addresses

Each line has four 8-bit counters that stop at 255 and that a read does not
change:

.. list-table::
   :header-rows: 1

   * - k
     - event
     - cycle of the event
   * - 0
     - transmit B pair underrun
     - cycle 3 of the line's visit
   * - 1
     - transmit octet dropped (B or D)
     - cycle ``t + 1`` after the transfer
   * - 2
     - receive octet overrun
     - the cycle in which the octet's first bit is handled
   * - 3
     - loss of frame sync
     - cycle 61 of the line's visit, 5 cycles after the slicer's decisions

Cycles of a visit are clk_dsp cycles counted from 0, the cycle in which the
visit's ``visit_start`` is high. The slicer gives the visit's decisions in cycle
56. The event queue registers each event at its input and appends it in the
next cycle. It passes one event a cycle to the register file, which counts it
one cycle later. Events that enter in the same cycle queue in the order underrun,
loss of sync, overrun, B drop, D drop.

Collisions
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - ``COEF_DATA`` access to memory 0 to 10 and the tap engine's coefficient
       pass
     - The access is issued only outside cycles 9 to 29 of a visit, so it never
       falls between the pass's read of a word and its write back. A write
       issued before cycle 9 is seen by that pass (and adapted by it when
       ``adapt_enable`` is 1). A read issued from cycle 30 on returns the
       updated word. The wait is at most 21 clk_dsp cycles, and the memory
       answers seven clk_dsp cycles after issue
   * - ``COEF_DATA`` access to memory 11 and a visit
     - The access is issued only from cycle 76 of a visit, with
       ``visit_start`` low and no history write back pending, so it never
       overlaps a visit's history read or write back. A host write to the
       visited line's history is not overwritten. The wait is at most 76
       clk_dsp cycles, and the memory answers seven clk_dsp cycles after issue
   * - ``COEF_DATA`` access and the memory clear
     - The access waits until the clear is done (512 clk_dsp cycles after the
       reset), then reads 0 or writes
   * - ``CONTROL`` write and a visit
     - The tap engine sees the new fields from the next clk_dsp cycle and
       samples them at ``visit_start``, so the write applies from the next
       visit that starts after that cycle
   * - ``LINE_ENABLE`` write and a visit of that line
     - The new bits apply from the clk_dsp cycle after the write's execute
       cycle, as for ``CONTROL``, which is at least 100 ns before ``reg_ack``
       rises. The transmit side reads the bit in cycle 1 of the visit and the
       receive side in cycle 57, the cycle after the slicer's decisions. Each
       follows the rules for an inactive line or an activation with the value
       it reads
   * - ``COUNT`` clear and events for the same counter
     - The clear acts in the cycle after its execute cycle. An event counted
       in that cycle is kept, so the counter reads 1, and events counted
       earlier are cleared
   * - ``COUNT`` read and events
     - Events counted from the read's decode cycle on are read by the next
       access. An event that waits in the queue when a clear executes is
       counted after the clear
   * - access while clk_dsp is in reset
     - No acknowledge. The request waits and the access is made after the
       reset
   * - access in flight when ``rst_dsp_n`` asserts
     - If its done level had reached clk_host, it is acknowledged with its data
       and not repeated, and the reset then clears a written value. Otherwise
       the access is made again after the reset. A read returns the value after
       the reset, and a write lands on the reset register file
   * - access in the first cycle after clk_dsp's reset ends
     - Taken normally. Registers read their reset values, ``STATUS`` reads 0,
       and a ``COEF_DATA`` access waits for the memory clear
   * - access while clk_host is in reset
     - Not taken. ``reg_ack`` and ``reg_rdata`` stay 0
   * - access in flight when ``rst_host_n`` asserts
     - Withdrawn without an acknowledge. If it had already been passed to the
       register file, it completes there (a write takes effect), and the next
       request waits until it has ended in clk_dsp. An access has been passed
       once clk_dsp has taken its request, at the first clk_dsp rising edge
       after clk_host edge 2 of the latency table (or the next one if the
       synchronizer settles late), which is before edge 3. A reset that
       asserts before edge 2 withdraws it, one after that clk_dsp edge lets it
       complete, and one in between may do either
   * - access in the first cycle after clk_host's reset ends
     - ``reg_req`` high is taken as a new request. Drop ``reg_req`` during
       ``rst_host_n`` unless you want the access made
   * - access during a clk_cnv reset or in the first cycle after it
     - Not affected, because the register file holds no clk_cnv state

Resets
------

Each clock domain has its own active-low reset pin. The reset is asserted
asynchronously and released through a two-flop synchronizer on the domain's
clock. In clk_dsp the synchronized reset then passes one distribution
register for each unit, so clk_dsp leaves reset one edge later than the other
two domains. The resets may overlap in any order.

Count the first rising edge of a domain's clock after its reset pin rises as
edge 1. The pin must rise at least the recovery time of the first synchronizer
stage before that edge, or the count starts one edge later.

.. list-table::
   :header-rows: 1

   * - domain
     - reset released with edge
     - first at the pins
   * - clk_dsp
     - 3
     - ``net_btx_ready`` and ``net_dtx_ready`` high after edge 4, so the first
       octet is transferred at edge 5. A register request that waited through
       the reset enters the register file after edge 6. ``STATUS`` bit 0 (the
       memory clear) is 1 after edge 515
   * - clk_cnv
     - 2
     - cycle 0 of the AFE grid begins with edge 2, and the first DAC code is
       driven in cycle 3 (see Start-up after a clk_cnv reset)
   * - clk_host
     - 2
     - ``reg_req`` is sampled from edge 3. A request high at edge 3 is
       acknowledged after edge 8

In test mode the synchronizers and the distribution registers are bypassed,
and every domain's reset follows its pin.

No port accepts a transfer while the logic behind it is in reset. In a
clk_dsp reset ``net_btx_ready`` and ``net_dtx_ready`` are low, the receive
output stages are cleared (``valid``, ``line`` and ``data`` 0) and a register
request is not acknowledged. In a clk_cnv reset the AFE input registers and
``afe_tx_valid``, ``afe_tx_line`` and ``afe_tx_data`` are held at 0. In a
clk_host reset ``reg_ack`` and ``reg_rdata`` stay 0.

In simulation, a reset whose level at the flops has no falling edge (a pin
low from time 0, or a synchronizer or distribution register that starts low)
leaves the flops behind closed clock gates at their start values, and clears
the other flops only at their first clock edge. After power-up, release every
reset pin until its domain has left reset, then assert it again.

Minimum length
~~~~~~~~~~~~~~

A domain's own registers clear as soon as its reset asserts, because the
synchronizer and the distribution registers pass the assertion without a
clock, and the memory chip selects are gated by the reset. No pipeline inside
a domain therefore sets the length. The length is set by the crossings. The
far side of each crossing must see the reset through its two synchronizer
flops and one state register before the reset ends. That takes three periods
of the receiving clock plus one for the unknown phase.

.. list-table::
   :header-rows: 1

   * - reset
     - crossings it clears
     - receiving clock, four periods
     - *Front end and crossings*
     - *Clocks, resets and registers*
   * - ``rst_dsp_n``
     - both FIFOs, register handshake
     - clk_cnv 65.1 ns, clk_host 160 ns
     - 8 clk_dsp cycles (80 ns)
     - 160 ns
   * - ``rst_cnv_n``
     - both FIFOs
     - clk_dsp 40 ns
     - 4 clk_cnv cycles (65 ns)
     - 160 ns
   * - ``rst_host_n``
     - register handshake
     - clk_dsp 40 ns
     -
     - 160 ns

*Front end and crossings* counts the FIFOs only, and its figures are below
160 ns. The specification's minimum is the largest of these. Hold every reset
pin low for at least 160 ns (16 clk_dsp, 10 clk_cnv and 4 clk_host cycles),
alone or together with the others. The 160 ns count from the pin, and after
the pin rises clk_cnv and clk_host stay in reset for two more edges of their
clock and clk_dsp for three, which is the margin.

The receiving clocks of a reset's crossings must run during the reset. The
domain's own clock need not run, because its registers clear without a clock
and it leaves reset on the edges given above once its clock runs.

.. list-table::
   :header-rows: 1

   * - reset
     - clocks that must run
   * - ``rst_dsp_n``
     - clk_cnv and clk_host
   * - ``rst_cnv_n``
     - clk_dsp
   * - ``rst_host_n``
     - clk_dsp

If clk_host stops during ``rst_dsp_n`` while an access is in flight, the
handshake does not see the reset. An access whose done level had reached the
first clk_host synchronizer stage is then acknowledged once clk_host runs
again and is also made again after the reset, so a written value survives the
reset. The outcome with a stopped clk_dsp or clk_cnv is not specified.

Reset of one domain
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - reset
     - what it clears
     - what the other domains see
   * - ``rst_dsp_n``
     - Every clk_dsp register. The register file returns to its reset values,
       so every line is inactive. The clk_dsp sides of both FIFOs and of the
       register handshake. The eleven coefficient banks and the symbol memory
       are then cleared in 512 clk_dsp cycles (5.12 us, up to edge 515), and
       visits and ``COEF_DATA`` accesses wait for that clear
     - clk_cnv sees both FIFOs flushed. The pulse shaper empties every line's
       queue and keeps its history, so the codes fade to 0. FIR outputs are lost
       until the receive FIFO restarts, and the block grid is kept. clk_host
       keeps a request waiting
   * - ``rst_cnv_n``
     - Every clk_cnv register and the clk_cnv sides of both FIFOs. The grid
       restarts at cycle 0. The two FIR memories are then cleared in 256
       clk_cnv cycles (4.17 us)
     - clk_dsp sees the receive FIFO flushed and discards every receive
       block, partial or complete, because it belongs to the old grid. Visits
       pause and resume with blocks of the new grid. With the flush every
       line's frame sync restarts, so ``sync_status`` goes to 0 and no octet
       is delivered from a code-word phase of the old grid until the line has
       locked again, and every line's timing loop restarts acquisition from
       its reset phase. A visit that starts within four clk_dsp cycles before
       or after ``rst_cnv_n`` falls loses its transmit block, because the
       transmit FIFO is no longer linked when the block is written and the
       line coder does not wait. That line's frame position still moves on,
       so its frame skips that block (three symbols) when its blocks return.
       The register port is not affected
   * - ``rst_host_n``
     - The clk_host side of the register handshake. ``reg_ack`` and
       ``reg_rdata`` go to 0 and a request in progress is withdrawn
     - clk_dsp sees the request withdrawn. An access already passed to the
       register file completes there without an acknowledge
   * - all three
     - Everything above. The resets may be released in any order
     - Each port returns as for its own domain's reset

Ports during and after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - ``rst_dsp_n``
     - ``rst_cnv_n``
     - ``rst_host_n``
   * - ``afe_rx_*``
     - Samples are taken. Outputs of the filter are lost while the receive FIFO
       restarts, and the partial blocks are discarded
     - No sample is taken in reset. Samples count from cycle 251 (see
       Start-up after a clk_cnv reset)
     - not affected
   * - ``afe_tx_*``
     - Codes continue on the grid and fade to 0. New blocks follow once visits
       run again
     - 0 in reset and in cycles 0 to 2. Codes of 0 from cycle 3. Visit
       blocks from transmit block 1 (block 0 for line 31 with ``LINES`` 32)
     - not affected
   * - ``net_btx_*``, ``net_dtx_*``
     - ``ready`` low in reset, high after edge 4 of clk_dsp. An octet in
       the port register is lost. Every line is inactive, so octets are dropped
       and counted (k = 1) until you set ``LINE_ENABLE``
     - ``ready`` stays high. Octets are stored while the buffers have room and
       dropped and counted after that, because visits pause
     - not affected
   * - ``net_brx_*``, ``net_drx_*``
     - ``valid``, ``line`` and ``data`` 0. The output stage is cleared, so a
       pair whose B1 was transferred loses its B2. Octets come again once a
       line is active and in frame sync
     - No new octets while visits pause. An octet in the output stage is still
       sent
     - not affected
   * - ``reg_*``
     - No acknowledge in reset. A waiting request enters the register file
       after edge 6 of clk_dsp. ``COEF_DATA`` waits for the memory clear (edge
       515)
     - not affected
     - ``reg_ack`` and ``reg_rdata`` 0 in reset. ``reg_req`` is sampled
       from edge 3 of clk_host

Test mode
---------

``test_mode``, ``scan_en`` and ``test_cap_sel`` are 0 in the functional mode.
Change ``test_mode`` only while every domain is in reset. In test mode the
reset synchronizers and the clk_dsp distribution registers are bypassed.

.. list-table::
   :header-rows: 1

   * - ``test_mode``
     - ``scan_en``
     - ``test_cap_sel``
     - clk_dsp flops
     - clk_cnv flops
     - clk_host flops
   * - 0
     - any
     - any
     - clk_dsp pin
     - clk_cnv pin
     - clk_host pin
   * - 1
     - 1
     - any
     - scan_clk (shift)
     - scan_clk (shift)
     - scan_clk (shift)
   * - 1
     - 0
     - 1
     - two clk_dsp pulses
     - none
     - scan_clk
   * - 1
     - 0
     - 2
     - none
     - two clk_cnv pulses
     - scan_clk
   * - 1
     - 0
     - 0 or 3
     - none
     - none
     - scan_clk

``scan_in`` and ``scan_out`` carry 14 chains, all shifted on scan_clk.
Bit ``i`` of ``scan_in`` enters chain ``i`` and bit ``i`` of ``scan_out`` is the
last flop of chain ``i`` gated by ``test_mode``, so ``scan_out`` is 0 while
``test_mode`` is 0.

.. list-table::
   :header-rows: 1

   * - bits
     - chains
   * - 0 to 11
     - clk_dsp flops, cut into twelve chains of equal length from west to east
   * - 12
     - clk_cnv flops
   * - 13
     - clk_host flops

The chains are stitched in the layout, so in a simulation of the RTL
``scan_out`` is always 0.

In a capture with ``test_cap_sel`` 1 or 2 the selected controller passes a
launch and a capture pulse of its PLL clock, on the third and fourth PLL edges
after ``scan_en`` falls (the first edge may come one edge late), and the other
controller gives no pulse. With ``test_cap_sel`` 0 you give the clk_host flops
one scan_clk pulse while both fast trees stay low. Keep to these rules:

* Change ``scan_en`` only while scan_clk is low, and keep scan_clk low for at
  least 20 ns before and after each change.
* Keep ``scan_en`` low for at least 200 ns in a capture.
* Change ``test_cap_sel`` only while ``scan_en`` is 1.

The capture sequence is specified in *Clocks, resets and registers* (section
Capture sequence).
