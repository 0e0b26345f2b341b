Clocks, resets and registers
============================

This section specifies the clock controllers, the register port and its
crossing into clk_dsp, the reset of each clock domain and the register file.
The register addresses are listed in Units and their interfaces (section
Register map). This section adds their timing, their reset values and the
outcome of every access that meets another request or a reset.

Clock controllers
-----------------

Each fast clock passes through its own controller at the southwest corner,
``u_occ_dsp`` for clk_dsp (``SELECT`` 1) and ``u_occ_cnv`` for clk_cnv
(``SELECT`` 2). A controller contains two clock multiplexers, one clock gate and
a small sequencer clocked by the PLL clock itself.

.. list-table::
   :header-rows: 1

   * - instance
     - cell
     - function
   * - ``u_capture_mux``
     - ``clock_mux``
     - selects the PLL clock (``test_mode`` 0) or the gated capture pulses
       (``test_mode`` 1)
   * - ``u_scan_mux``
     - ``clock_mux``
     - selects scan_clk while ``test_mode`` and ``scan_en`` are both 1
   * - ``u_pulse_gate``
     - ``clock_gate``
     - passes the launch and capture pulses of the PLL clock
   * - ``u_start_sync``
     - ``sync_cell``
     - synchronizes the start of a capture into the PLL clock
   * - ``pulse_count``
     - two flops
     - counts the pulses, stops at two

In the functional mode the path from the PLL clock pin to the clock tree
passes through the two multiplexers only. The clock gate and the sequencer
are not on that path.

The clock that the tree receives depends on the test inputs as follows.

.. list-table::
   :header-rows: 1

   * - ``test_mode``
     - ``scan_en``
     - ``test_cap_sel``
     - clk_dsp tree
     - clk_cnv tree
     - clk_host tree
   * - 0
     - any
     - any
     - clk_dsp pin
     - clk_cnv pin
     - clk_host pin
   * - 1
     - 1
     - any
     - scan_clk
     - scan_clk
     - scan_clk
   * - 1
     - 0
     - 1
     - two clk_dsp pulses, then low
     - low
     - scan_clk
   * - 1
     - 0
     - 2
     - low
     - two clk_cnv pulses, then low
     - scan_clk
   * - 1
     - 0
     - 0 or 3
     - low
     - low
     - scan_clk

With ``test_cap_sel`` 0 the tester gives the clk_host flops one scan_clk pulse
while both fast trees stay low. Value 3 selects no domain, and no tree pulses
unless the tester pulses scan_clk.

Capture sequence
~~~~~~~~~~~~~~~~

The sequencer is held clear while ``capture_armed`` is low, that is, while
``test_mode`` is 0, ``scan_en`` is 1 or ``test_cap_sel`` selects another
domain. A capture therefore always starts from a pulse count of zero. The
table counts rising edges of the PLL clock after ``scan_en`` falls. Edge 1 is
the first rising edge that meets the recovery time of the released
synchronizer, so it can come one edge later than the first edge after the
fall.

.. list-table::
   :header-rows: 1

   * - PLL edge
     - sequencer
     - tree of the selected domain
   * - ``scan_en`` falls
     - ``capture_armed`` rises and releases the synchronizer and the counter.
       ``u_scan_mux`` switches to the pulse path, which is low
     - low
   * - 1
     - first synchronizer stage takes 1
     - low
   * - 2
     - ``capture_started`` rises, so the gate enable rises
     - low
   * - low phase after 2
     - the latch of the clock gate opens
     -
   * - 3
     - ``pulse_count`` becomes 1
     - launch pulse
   * - 4
     - ``pulse_count`` becomes 2, the gate enable falls
     - capture pulse
   * - 5 and later
     - the gate stays closed
     - low
   * - ``scan_en`` rises
     - the sequencer is cleared, ``u_scan_mux`` switches back to scan_clk
     - low until the next scan_clk pulse

The launch and capture pulses are two consecutive pulses of the PLL clock, so
the capture is at the functional period. The other controller sees
``capture_armed`` low throughout and gives no pulse.

The multiplexers switch only while both of their inputs are low, so no pulse is
shortened or added. You must keep to these tester rules for that to hold:

* Change ``scan_en`` only while scan_clk is low, and keep scan_clk low for at
  least 20 ns before and after each change.
* Keep ``scan_en`` low for at least 200 ns in a capture. This covers six edges
  of clk_cnv (98 ns) with margin, so the sequence has ended before
  ``scan_en`` rises again.
* Change ``test_cap_sel`` only while ``scan_en`` is 1.
* Change ``test_mode`` only while every domain is in reset. ``u_capture_mux``
  switches between the PLL clock and the pulse path at that moment, and both
  can be high.

The sequencer flops are clocked by the PLL clock ahead of the tree and are
cleared during shift, so they are not part of any scan chain.

Scan chains
~~~~~~~~~~~

The chains are stitched in the layout, by location. ``scan_in[i]`` drives the
first flop of chain ``i``, and ``scan_out[i]`` is the last flop of chain ``i``
through an AND gate with ``test_mode``, so ``scan_out`` is 0 while
``test_mode`` is 0. In the RTL ``scan_out`` is tied to 0.

.. list-table::
   :header-rows: 1

   * - chains
     - flops
   * - 0 to 11
     - clk_dsp, cut into twelve chains of equal length
   * - 12
     - clk_cnv
   * - 13
     - clk_host

Each chain holds at most 3,000 flops, which sets the count at the measured
34,573 flops (route-6). The clk_dsp chains are stitched by location and
ordered after the clock tree, so neighbouring flops share a leaf.

No chain ends on the first stage of a synchronizer.

Register port
-------------

The register port on the east edge is a four-phase request and acknowledge
handshake in clk_host. Every input is sampled and every output is driven by a
register at the port.

.. list-table::
   :header-rows: 1

   * - phase
     - you (the card controller)
     - the core
   * - 1
     - raise ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata``
       valid, and hold them until ``reg_ack`` rises
     -
   * - 2
     -
     - raise ``reg_ack`` with ``reg_rdata`` valid (0 for a write)
   * - 3
     - drop ``reg_req``
     -
   * - 4
     -
     - drop ``reg_ack``. ``reg_rdata`` holds until the next acknowledge

You may raise the next request in the cycle after ``reg_ack`` is seen low.
A ``COEF_DATA`` access with memory 0 to 11 takes eight more clk_dsp cycles
than a plain register access and also waits for the coefficient memory, as
described below. The latencies in clk_host edges, and the clock conditions
under which they hold, are given in the interface specification, Register
port.

Crossing into clk_dsp
~~~~~~~~~~~~~~~~~~~~~

``host_if`` carries one access at a time across the crossing with two levels,
each through its own ``sync_cell``.

.. list-table::
   :header-rows: 1

   * - step
     - clock
     - action
   * - 1
     - clk_host
     - the request fields are taken from the pins into ``transfer_*``, and
       ``transfer_req`` rises in the same cycle
   * - 2
     - clk_dsp
     - ``transfer_req`` arrives through ``u_request_sync`` two or three
       cycles later. The fields have been stable since step 1 and are taken
       into ``access_*``, and ``access_req`` rises
   * - 3
     - clk_dsp
     - ``regs`` performs the access and raises ``access_done``. The read data
       is taken into ``rdata_hold``, ``access_req`` falls and ``done_level``
       rises
   * - 4
     - clk_host
     - ``done_level`` arrives through ``u_done_sync``. ``rdata_hold`` has been
       stable since step 3 and is taken into ``reg_rdata``, ``reg_ack`` rises
       and ``transfer_req`` falls
   * - 5
     - clk_dsp
     - the fall of ``transfer_req`` is seen and ``done_level`` falls
   * - 6
     - clk_host
     - after ``reg_req`` has dropped, ``reg_ack`` falls. A new request is taken
       only when the synchronized ``done_level`` is low again

The field paths (``transfer_*`` to ``access_*``, ``rdata_hold`` to
``reg_rdata``) are not synchronized. They are correct because their source is
stable for at least two cycles of the receiving clock before it is taken, and
keeps no reset, so a reset of its own domain cannot change it while the other
domain takes it. The constraints must bound them to one period of the
receiving clock.

Resets
------

Each domain has its own reset pin, asserted asynchronously and released
through a ``reset_sync`` on the domain's clock tree. The synchronized reset
(``dsp_rst_n``, ``cnv_rst_n``, ``host_rst_n``) rises on the second rising edge
of its clock after the pin rises.

In clk_dsp, ``dsp_rst_n`` does not reach the units directly. It feeds one
``reset_stage`` for each unit, a distribution register, so
that no reset net spans the die. The stages in the top serve the two FIFOs'
clk_dsp sides, the memory clear, the visit scheduler, the receive buffer, the
interpolator, the AGC, the slicer, ``host_if`` and ``regs``. ``tap_engine``
holds one for each coefficient bank with its lane and one each for its
controller with the symbol memory, its error store and its sums.
``line_coder`` holds one each for the transmit side, the receive side, the
network side and its event queue. A stage clears asynchronously with
``dsp_rst_n`` and releases one clk_dsp edge after it, so every clk_dsp unit
leaves reset on the third rising edge after the pin rises. Below, the end of
the clk_dsp reset means that edge. In test mode the synchronizers are
bypassed, each stage follows its input like the synchronizer, and every
domain's reset follows its pin.

Hold every reset pin low for at least 160 ns, which is four clk_host periods
(16 clk_dsp and 10 clk_cnv cycles). A domain's own flops are cleared at once
when its reset asserts, through the synchronizer and, in clk_dsp, the stages,
neither of which needs a clock to assert. The length is set by the other side
of each crossing, which must see the cleared level through its two
synchronizer flops and one state register before the reset ends, three periods
of the receiving clock plus one period for the unknown phase. For clk_host as
the receiving clock this is 4 x 40 ns. The receiving clocks must therefore run
during the reset (clk_cnv and clk_host during ``rst_dsp_n``, clk_dsp during
``rst_cnv_n`` and ``rst_host_n``). After the pin rises, clk_cnv and clk_host
stay in reset for two more edges of their clock and clk_dsp for three, which
is the margin. The resets may overlap in any order.

.. list-table::
   :header-rows: 1

   * - reset
     - what it clears
     - what the other domains see
   * - ``rst_dsp_n``
     - every clk_dsp register, the register file (to the values in the table
       below), the clk_dsp side of the register handshake and of both FIFOs.
       The eleven coefficient banks and the symbol memory are then cleared
     - The register port keeps a request waiting while ``dsp_rst_n`` is low.
       clk_cnv sees the FIFOs flushed
   * - ``rst_cnv_n``
     - every clk_cnv register, the clk_cnv side of both FIFOs. The two FIR
       memories are then cleared
     - clk_dsp sees the receive FIFO flushed (``read_flush``). The register
       port is not affected
   * - ``rst_host_n``
     - the clk_host side of the register handshake: ``reg_ack`` and
       ``reg_rdata`` go to 0 and a request in progress is withdrawn. The
       request fields keep their values
     - clk_dsp sees ``transfer_req`` fall. An access already passed to the
       register file completes there without an acknowledge

Memory clear
~~~~~~~~~~~~

The memory wrappers hold their chip selects deselected while their reset is
low, and the chip selects are also gated by that reset, so an asynchronous
reset never starts a write. Their address and data registers have no reset,
so a reset that arrives next to a clock edge can cut a write short but never
moves it to another address. The memories hold unknown data after a reset,
so each domain clears its memories before use:

.. list-table::
   :header-rows: 1

   * - domain
     - memories
     - clear
     - what waits for it
   * - clk_dsp
     - eleven coefficient banks and the symbol memory
     - 512 clk_dsp cycles (5.12 us) after the clk_dsp reset ends
     - visits and ``COEF_DATA`` accesses. ``STATUS`` bit 0 reads 1 when the
       clear is done
   * - clk_cnv
     - the two FIR memories
     - 256 clk_cnv cycles (4.17 us) after ``cnv_rst_n`` rises
     - FIR outputs

Register handshake across a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The handshake is left in a defined state by either reset alone, and never
gives an acknowledge that belongs to an earlier request.

* A clk_dsp reset while a request is in flight clears the clk_dsp side. When
  the clk_dsp reset ends, the request, still held by clk_host, is seen again and
  the access is performed after the reset, so the acknowledge comes once it
  completes. A read returns the value after the reset, and a write lands on
  the reset register file. If the access had completed and its done level had
  reached clk_host before the reset, it is acknowledged with its data and is
  not repeated. A write acknowledged in this way is then cleared by the reset
  like any other register contents. This needs clk_host to run during the
  reset, so that it drops the request before the reset ends.
* A clk_host reset while a request is in flight withdraws it. If the access
  has already been passed to the register file, it completes there (a write
  takes effect) but raises no done level, so no acknowledge follows. The next
  request waits until that access has ended in clk_dsp.
* ``reg_req`` high when ``host_rst_n`` rises is a new request. Drop
  ``reg_req`` while ``rst_host_n`` is low unless you want the access made.

Register file
-------------

``regs`` runs in clk_dsp. It takes an access in three cycles after
``access_req`` rises (decode, execute, done) and holds ``access_done`` high
until ``access_req`` falls. Bits that a register does not define read 0 and
ignore writes. Addresses that are not listed read 0, ignore writes, and are
acknowledged like any other.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - reset
     - read
     - write
   * - 0x000
     - ``ID``
     - 0x5554_0100 (``LINES`` 32)
     - ``{16'h5554, 8'h01, 3'b0, LINES[4:0]}``
     - ignored
   * - 0x001
     - ``CONTROL``
     - 0x0000_01AD
     - ``echo_step`` [3:0], ``dfe_step`` [7:4], ``adapt_enable`` [8]
     - sets the three fields, which the tap engine sees from the next cycle
   * - 0x002
     - ``STATUS``
     - 0
     - [0] the clk_dsp memory clear is done
     - ignored
   * - 0x004
     - ``COEF_ADDR``
     - 0
     - word address [8:0], memory [19:16]
     - sets both fields
   * - 0x005
     - ``COEF_DATA``
     -
     - the word at ``COEF_ADDR``
     - stores the word at ``COEF_ADDR``
   * - 0x010
     - ``LINE_ENABLE``
     - 0
     - bit L for line L, bits from ``LINES`` up read 0
     - sets the line enables
   * - 0x011
     - ``LINE_SYNC``
     -
     - bit L set while line L is in frame sync
     - ignored
   * - 0x100 + 4L + k
     - ``COUNT``
     - 0
     - [7:0] event counter k of line L
     - clears the counter, whatever the data

The reset value of ``CONTROL`` gives an ``echo_step`` of 13 and a
``dfe_step`` of 10 with adaptation on. With larger updates the echo canceller
adapts on the far-end signal and a line does not lock.

A ``COEF_DATA`` access with memory 0 to 11 raises ``coef_req`` to the tap
engine and is acknowledged after ``coef_ack``. Memory 12 to 15 is answered by
the register file at once, a read returns 0 and a write changes nothing.
``COUNT`` addresses of lines ``LINES`` and up are unlisted addresses.

Event counters
~~~~~~~~~~~~~~

Each line has four 8-bit counters (k = 0 transmit B pair underrun, 1 transmit
octet dropped, 2 receive octet overrun, 3 loss of frame sync), which count
``count_event_*`` from the line coder one cycle after the event and stop at
255. A read does not change a counter. The four counters of one line are
clocked through one ``clock_gate``, which runs only in cycles in which one of
them is updated or cleared. An event with a line number of ``LINES`` or more
is not counted.

Collisions at the register port
-------------------------------

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - ``COEF_DATA`` access and the tap engine's coefficient pass
     - The access waits until the addressed memory is free of the pass, as
       given in Tap engine and slicer (section Host access). A bank write
       issued before cycle 9 of a visit is seen by that pass, and a bank read
       issued from cycle 30 on returns the updated word. The acknowledge
       waits for the access
   * - ``COEF_DATA`` access and the memory clear
     - the access waits until the clear is done, then reads 0 or writes
   * - host clear of a counter and events for that counter
     - the clear acts in the cycle after its execute cycle. An event counted
       in that cycle is kept, so the counter reads 1, and events counted
       earlier are cleared
   * - counter read and events
     - the read returns the value in the decode cycle of the access. Events
       counted from that cycle on are read by the next access
   * - access while ``dsp_rst_n`` is low
     - the request waits, and the access is made after the reset
   * - access in the first cycle after the clk_dsp reset ends
     - taken normally. Registers read their reset values, ``STATUS`` reads 0,
       and a ``COEF_DATA`` access waits for the memory clear
   * - access while ``host_rst_n`` is low
     - not taken. ``reg_ack`` stays low
   * - access in the first cycle after ``host_rst_n`` rises
     - taken as a new request
   * - access during a clk_cnv reset
     - not affected, because the register file holds no clk_cnv state
