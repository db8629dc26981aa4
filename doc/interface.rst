Saffron-DBG interface
=====================

``saffron_dbg`` is seen by three parties. The CPU bus is observed on the ``bus_`` inputs, and
the CPU also reaches the unit through the mailbox window on that bus, answered on
``mbox_hrdata``. The host reaches it through the TAP on the ``jtag_`` pins. The rest of the
chip sees the results on ``halt``, ``dma_freeze`` and ``timer_freeze``. This note describes
what a testbench observes at those ports and in the registers, and the outcome wherever two
requests meet on one address or resource.

The port list, register map, packet formats and trace packets are given in the Saffron-DBG
specification (sections Ports, Registers, Packets and Trace) and are not repeated here. An
outcome given here that the specification does not state is part of the interface as
well.

Conventions
-----------

* Cycles are clk_sys cycles. Edge n is the rising edge that ends cycle n-1.
* For one transaction, cycle 0 is its completion cycle as defined in the specification's Bus
  capture section. A bench that samples at rising edges sees that ``bus_hready`` at edge 1.
* A register write takes effect at the edge at which the decoder executes its packet. That
  edge lies after the last word of the packet is stored at its source and before the
  response is in the return path. A bench that does not model the decoder's timing treats a
  transaction as free (either outcome passes) when the stage that the write affects handles
  it inside that span. We call this the write span below.
* The matrix outputs follow a ``SW_TRIGGER``, ``CLEAR`` or ``DEBUG_EN`` write one edge after
  its execution edge.

Normal operation
----------------

Bus transaction to match, halt and trace
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A transfer with ``bus_htrans[1]`` low (IDLE or BUSY) is not a transaction. Any other transfer
is judged once, in the cycle after its completion cycle, whatever its wait states.

=====  ========================================================================================
cycle  seen at the ports or in the registers
=====  ========================================================================================
< 0    address phase accepted (``bus_htrans[1]`` and ``bus_hready`` high), then any wait states
0      data phase completes, ``bus_hwdata`` or ``bus_hrdata`` valid
1      transaction in the capture registers, ``txn_valid`` high
2      comparator matches registered
3      events, terminal counts and sequencer state registered, ``CNT_VALUE`` updated
4      matrix outputs set: ``halt``, ``dma_freeze`` and ``timer_freeze`` high at the ports
5      transaction and its marks in the encoder's first stage (E1), trace state updated
=====  ========================================================================================

The bench sees ``halt`` high at edge 5 and must fail the run if it is not high by edge 6. A
sequencer transition whose source is a terminal count is one cycle later (``halt`` at edge 6),
which is still within the limit. A counter advances by at most one and the sequencer takes at
most one transition per cycle, because only one transaction is judged per cycle.

A sticky output stays high until a write of 1 to its ``CLEAR`` bit or a write that clears
``DEBUG_EN``. Its ``STATUS`` bit reads the port level.

Trace latency from E1 to the buffer is free. The bench checks the buffer contents by readout
after the trace has stopped. Two groups' timestamps differ by the distance between their
completion cycles while ``DEBUG_EN`` stayed 1. The absolute value is the count in cycle 5 of the
transaction.

Host packet over JTAG
~~~~~~~~~~~~~~~~~~~~~

1. The host loads IR 0x8 (PACKET). After Test-Logic-Reset the IR selects IDCODE.
2. Each request word takes one 35-bit DR scan with bit 33 set. Update-DR pushes the word into
   the host-to-core FIFO.
3. Bit 34, captured at Capture-DR of the same scan, tells the host whether that push was taken.
   Only the TAP writes this FIFO, so the push is taken exactly when bit 34 of its own scan read
   1 and neither side was reset between Capture-DR and Update-DR. A push that is not taken sets
   the gap flag of the next word taken. A reset of the clk_sys side counts from the TCK edge at
   which its request reaches the TCK side through the synchroniser, up to three TCK edges after
   ``rst_sys_n`` asserts. A push at an earlier Update-DR is taken and its word is lost with the
   FIFO's contents.
4. The decoder executes the packet once the header and all the words that its length field
   counts are stored. The response goes into the core-to-host FIFO never split by another
   packet's words. While the packet waits for room there, MESSAGEs from the CPU are refused.
5. Every Capture-DR with PACKET selected removes the oldest response word, if there is one, and
   captures it with bit 33 set. The host must keep every word captured with bit 33 set, because
   it is not offered again. A scan that shifts in bit 33 clear pushes nothing and only collects
   a response word.

Responses to host packets come back in request order. Messages forwarded from the CPU arrive
between them as whole packets, never split by a response. A forwarded message has opcode 5 and
a length of 1 to 3, while the response to the host's own MESSAGE has length 0.

An invalid request is still consumed as the header plus the number of words in its length
field. Its ERROR response, like a REFUSED one, has no data words.

IDCODE captures 0x2000_0001. Its version field (bits 31:28) comes from tie cells that a metal
revision can reconnect (specification, section Debug port), and a ``REG_READ`` of ID (address
0x00) returns the same version in bits 19:16, with bits 31:20 zero: 0x0002_040C with twelve
address comparators.

CPU packet through the window
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

1. The CPU may read ``MBOX_STATUS`` to find the free entries of the window input.
2. It writes the header to ``WINDOW_BASE`` + 0x4 and the data words to ``WINDOW_BASE`` + 0x0.
   Each write pushes the ``bus_hwdata`` of its completion cycle.
3. The decoder executes the packet once all its words are stored and the response fits in the
   free entries of the inbox. While the packet waits for room there, MESSAGEs from the host are
   refused.
4. The CPU polls ``MBOX_STATUS`` (inbox words, header bit) or ``PEEK`` and takes each response
   word with one ``INBOX`` read. An empty inbox reads 0. The words of a response reach the inbox
   one at a time, so the CPU reads with ``INBOX`` only words that ``MBOX_STATUS[2:0]`` counts.

The window has no HREADYOUT, so the system's bus must give a window data phase ``bus_hready``
high in the cycle after its address phase. ``mbox_hrdata`` is valid for that whole cycle and is
0 in every other cycle. The window works whatever ``DEBUG_EN`` is. Its own transactions are
also captured, matched and traced.

The window's registers are read through one mux from clk_sys registers, so a window read shows
the state at the start of its data phase. It therefore sees every window write and every
``INBOX`` read that completed in an earlier cycle, the access just before it included, and two
back-to-back ``INBOX`` reads return consecutive words. This holds for every field of
``MBOX_STATUS``. A read whose address phase is the data phase of a window write shows the free
entries without that word, bit 7 set if the write was dropped, and bit 7 clear after an
``MBOX_CLEAR`` of it.

Window accesses that the specification does not list:

* A byte or halfword write pushes the whole ``bus_hwdata`` word, and a byte or halfword read
  returns the whole register.
* A write to offset 0x8 is ignored and a read of offset 0xC returns 0.

Trace session
~~~~~~~~~~~~~

1. The host or CPU sets up comparators, events, ``ROUTE[3]`` (start), ``ROUTE[4]`` (stop),
   ``POST_COUNT`` and ``CTRL`` with ``DEBUG_EN`` and the trace kinds, keeping ``TRACE_EN`` at 0.
2. A write of ``TRACE_EN`` from 0 to 1 arms the trace. ``TRACE_PTR`` reads 0 with ``WRAPPED``
   clear and ``STATUS.TRACE`` reads OFF.
3. The trace starts on a start mark, or at once when ``ROUTE[3]`` is 0. ``STATUS`` shows trace
   ON and owner trace. Word 0 begins with the start packet, and the first fetch carries a full
   address because the reference is invalid after the start. Without a start route the delay
   line is stopped until the trace starts, so the trace begins with the first transaction that
   completes after the edge that executes the arm, or, for a start tried again, after the edge
   at which the owner becomes idle.
4. A stop mark moves the trace to POST. With ``POST_COUNT`` = N, exactly the transactions that
   complete in the N cycles after the stop transaction's completion cycle are still traced. Each transaction reaches E1 a fixed five cycles after it completes, so this
   equals N cycles counted at E1.
5. In FLUSH the groups of the last traced transactions are appended, and the open word is then
   padded with zeros and written. No sync packet is placed in FLUSH. The trace is then STOPPED
   and the owner is idle. ``TRACE_PTR`` gives the next word to be written.
6. The buffer is read with ``BUF_READ``. Location l is bank ``l mod 4`` of word ``l / 4``, so a
   128-bit word takes two packets (3 and 1 locations). Without ``WRAPPED`` the trace is words 0
   to ``TRACE_PTR`` - 1. With ``WRAPPED`` the oldest word is at ``TRACE_PTR``, and parsing
   starts at the first sync packet after it.
7. Clearing ``TRACE_EN`` returns the trace to OFF. The buffer keeps its contents until the next
   start writes over them or MBIST runs.

Between the start and the end of FLUSH, at most one segment has its banks enabled in any cycle.
The bench asserts this on every run, together with no bank enabled while the owner is idle.

MBIST run
~~~~~~~~~

1. With the owner idle, an MBIST packet starts the run. Its response header (OK) follows at once.
   ``MBIST_STATUS`` shows running, and ``STATUS`` shows owner MBIST.
2. Packets from both sources are executed during the run. A ``BUF_READ`` or ``MBIST`` is
   refused, and a trace start is dropped.
3. At the end ``MBIST_STATUS`` shows done and not running, with ``CYCLES`` at least 11,264 and
   under 12,000, and ``STATUS.MBIST_DONE`` is set. A clean run has no fail flag set.
4. A fail flag gives the bank and ``MBIST_FAIL`` its first failing row.

The last March element leaves 0x5555_5555 in every word, so a ``BUF_READ`` after a clean run
returns 0x5555_5555 at every location. Starting a run clears the fail flags, the failing rows
and the done bit of ``MBIST_STATUS``. MBIST runs whatever ``DEBUG_EN`` is.

Requests that meet
------------------

Packets and the mailbox
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - Host and CPU both have an executable packet in the same cycle
     - The decoder alternates. The source that was not served last goes first, and after
       ``rst_sys_n`` the host goes first.
   * - One source's response does not fit in its return path
     - Its packet waits at its source and the other source is served.
   * - Both sources write the same register
     - The write executed later stands. The order between the sources is free, apart from
       alternation.
   * - CPU write to a full window input
     - Dropped without a response. ``MBOX_STATUS`` bit 7 is set and the next word stored carries
       a gap flag. The input counts as full when it held four words at the start of the data
       phase, so an entry freed by the decoder in that cycle does not take the write.
   * - Host push whose scan captured bit 34 = 0, or with a reset of either side between its
       Capture-DR and Update-DR
     - Dropped, even when the FIFO has room at Update-DR. The next word taken carries a gap
       flag.
   * - MESSAGE to a full destination (the inbox, or the core-to-host FIFO) or to a host side in
       reset
     - REFUSED header to the source. The packet is consumed and nothing is delivered. Room is
       judged on the clk_sys side, so space that the host has just freed may not count yet, and
       the outcome is then free.
   * - MESSAGE to a source whose complete packet has found no room in its return path and has
       not been started (a host packet and the core-to-host FIFO, a CPU packet and the inbox)
     - REFUSED header to the sender. The packet is consumed and nothing is delivered. The
       waiting packet is executed at the latest when its source has taken as many words as its
       response has, counted from the cycle in which it is complete. This is judged in the
       cycle in which the decoder starts the message, so for a packet that is completed in that
       cycle the outcome is free.
   * - A header is stored while the packet before it at the same source is incomplete
     - The incomplete packet's words are discarded and ``STATUS.HOST_ABORT`` or
       ``STATUS.CPU_ABORT`` is set. The new header begins a packet.
   * - A gap-flagged word is stored while a packet is incomplete
     - The packet is aborted as above. A gap-flagged header then begins a new packet, and a
       gap-flagged data word is discarded with the aborted packet.
   * - A gap-flagged header with no packet in progress
     - Begins a packet as usual and sets no abort bit. The first packet sent after a
       drop or a reset is therefore executed.
   * - A data word at the head of a source with no packet in progress
     - Discarded, without setting an abort bit.
   * - ``rst_sys_n`` while a CPU packet is incomplete in the window input
     - The words are lost with the window input. Data words that the CPU writes after the reset
       are discarded until its next header.
   * - ``rst_sys_n`` while a host packet is in the host-to-core FIFO
     - The words are dropped. Host pushes are not taken until the reset handshake ends (bit 34
       reads 0). A scan whose Capture-DR came before the reset is not taken either, even when
       the handshake has ended by its Update-DR. If one was made, the first word taken
       afterwards carries a gap flag.
   * - ``jtag_trst_n``, or the TAP entering Test-Logic-Reset, while a host packet is incomplete
     - The packet is aborted and ``STATUS.HOST_ABORT`` is set. A packet already executed keeps
       its effect, and its response words not yet read are lost.
   * - CPU reads ``INBOX`` in the cycle in which the decoder pushes into the inbox
     - The read returns and removes the oldest word present at the start of the data phase, and
       the pushed word is stored behind it. On an empty inbox the read returns 0 and the pushed
       word stays. The decoder counts the freed entry from the next cycle.
   * - CPU reads ``MBOX_STATUS`` while a word is pushed or removed in the same cycle
     - The read shows the counts at the start of the data phase. The change is seen by the next
       read.
   * - Capture-DR while the decoder is writing a response
     - Free. The word is captured in this scan or a later one, and words are never split or
       reordered.
   * - ``MBOX_CLEAR`` of bit 7 in the cycle of a new window overflow
     - Bit 7 stays set.

Trace, buffer owner and MBIST
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - Trace start (mark, or the immediate start of an arm) while readout or MBIST owns the
       buffer
     - Dropped, ``STATUS.START_DROPPED`` set, trace stays OFF. A later start mark can still start
       it once the owner is idle. Without a start route the start is tried again in every cycle,
       and ``START_DROPPED`` is set in each, until the owner is idle and the trace starts.
       Clearing ``TRACE_EN`` ends the retries, so a write of 1 to ``CLEAR`` bit 18 then clears
       ``START_DROPPED``. A start at the edge that executes a ``BUF_READ`` or ``MBIST`` that
       takes the buffer is dropped.
   * - ``BUF_READ`` or ``MBIST`` while the owner is trace, readout or MBIST
     - REFUSED, with no effect on the buffer. This includes an ``MBIST`` during a run.
   * - ``BUF_READ`` from both sources
     - Both are executed, one after the other, because a readout owns the buffer only while its
       packet is executed. The order is free.
   * - Start and stop mark on the same transaction, trace OFF
     - The start is applied first, then the stop. The transaction is traced with the start and
       stop packets in its group, and the trace enters POST.
   * - Start and stop mark on the same transaction, trace ON
     - The start is ignored and the stop moves the trace to POST.
   * - Stop mark during POST
     - Ignored. The count is not reloaded and no stop packet is written.
   * - Start mark in FLUSH or STOPPED
     - Ignored. A new trace needs ``TRACE_EN`` cleared and set again.
   * - ``TRACE_EN`` cleared in ON or POST
     - The trace ends at once. FLUSH writes the padded open word, and the trace then passes
       through STOPPED for one cycle to OFF, because ``TRACE_EN`` is already 0.
       Transactions at E1 in the write span are free.
   * - ``TRACE_EN`` set again while the trace is in FLUSH
     - Ignored while the trace is active, so the old trace is complete and its pointer kept. The
       trace then stays STOPPED until ``TRACE_EN`` is cleared, and a new arm needs it set
       again.
   * - ``POST_COUNT`` written during POST
     - The running count is kept, and the new value applies to the next stop.
   * - ``TRACE_PTR`` read during a trace
     - Returns the pointer at the edge at which the read is executed. Words still in the packer
       are not counted, and a word written at that edge may or may not be (free).
   * - ``DEBUG_EN`` cleared during a trace
     - The trace state is unchanged. No further transaction is captured, the timestamp holds, and
       in POST the count still runs down and ends the trace.
   * - ``MBIST_STATUS`` or ``MBIST_FAIL`` read during a run
     - Shows running. A fail flag that is already set is final, with a valid first failing row.

Capture, comparators and trigger
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - ``DEBUG_EN`` cleared while a transfer is in its data phase
     - The capture gate stays open one more cycle, in which the valid flag loads zero, so the
       transfer is never judged. Transactions in the pipeline in the write span may still be
       judged or traced (free), but ``halt``, ``dma_freeze`` and ``timer_freeze`` are low from the
       edge after the write on and stay low while ``DEBUG_EN`` is 0. The clear wins over a route that fires at
       the same edge. Counters and sequencer hold their state.
   * - ``DEBUG_EN`` set while a transfer is in its wait states
     - That transfer is ignored even though it completes with the gate open. The first
       transaction judged is the first whose address phase is captured with the capture clock
       running. Address phases in the write span are free.
   * - Register write to a comparator while it matches
     - A transaction judged after the edge of the write uses the new value of that register, an
       earlier one the old value, and a transaction in the write span is free. Each register
       changes as a whole, but a setup that spans several registers passes through the mixed
       settings, so ``ENABLE`` should be cleared first.
   * - Counter event in the cycle of a counter clear (``CNT_CTRL`` or ``CNT_LIMIT`` write, or
       matrix output 6)
     - The clear wins. The event is not counted and gives no terminal count.
   * - Sequencer transition in the cycle of a sequencer reset (``SEQ`` write, or matrix output 5)
     - The sequencer is in S0 after that edge, and no S3 entry pulse is given.
   * - ``CLEAR`` of ``halt`` in the cycle in which a halt route fires
     - Set wins, so ``halt`` stays high. The same holds for ``dma_freeze``,
       ``timer_freeze`` and every sticky bit of ``STATUS`` against its own set condition.
   * - ``SW_TRIGGER`` write
     - The outputs routed from input 7 are set at the edge after the push of the write's
       response.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - ``TS_LOW`` and ``TS_HIGH`` read by two packets
     - Each read returns the count at its own execution, so the two halves can belong to
       different counts. A reader takes ``TS_HIGH``, ``TS_LOW`` and ``TS_HIGH`` again and repeats
       when the two high halves differ.
   * - ``REG_WRITE`` to a read-only register, or ``REG_READ`` of a write-only one
     - ERROR, with no effect.
   * - ``STATUS`` read while a bit changes
     - Returns the value at the edge of the read. The order is free.

Resets
------

The two resets are independent. Each FIFO side that belongs to the other domain sees a reset
as a held request, and the FIFO is usable again only after a handshake between the two sides
has run on both clocks. The host sees the end of the handshake as bit 34 of the PACKET register
reading 1, and the CPU as ``MBOX_STATUS`` bit 8 reading 0. With
both clocks running the handshake ends within 16 cycles of the slower clock after the later
release, and the bench uses this as its time-out.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * -
     - ``rst_sys_n`` alone
     - ``jtag_trst_n`` alone, or Test-Logic-Reset
     - both
   * - minimum length (specification)
     - 2 clk_sys cycles
     - 2 TCK cycles
     - each its own, in any overlap
   * - logic reset
     - the clk_sys domain, including the window, inbox and clk_sys sides of both FIFOs
     - the TAP, its IR and the tck sides of both FIFOs
     - all
   * - ``halt``, ``dma_freeze``, ``timer_freeze``
     - low as soon as the reset asserts, and low after it
     - unchanged
     - low
   * - ``mbox_hrdata``
     - 0 during the reset, then 0 outside a window read data phase
     - unchanged
     - 0
   * - ``jtag_tdo_oe``, ``jtag_tdo``
     - unchanged, the TAP keeps running
     - ``jtag_tdo_oe`` low during the reset and in Test-Logic-Reset, ``jtag_tdo`` low during the
       reset and free while ``jtag_tdo_oe`` is low
     - low
   * - PACKET bits 33 and 34 captured
     - 0 until the handshake ends
     - 0 until the handshake ends
     - 0 until the handshake ends
   * - ``MBOX_STATUS``
     - 0 during the reset, then bit 8 reads 1 until the handshake ends
     - bit 8 reads 1 until the handshake ends, the rest unchanged
     - 0 during, bit 8 then reads 1 until the handshake ends
   * - packets
     - a CPU packet in the window input is lost, and so are the words in both FIFOs
     - a host packet at the source, complete or not, is aborted (``HOST_ABORT``), both FIFOs
       lose their words, and a CPU MESSAGE is refused until the handshake ends
     - all words lost
   * - other state
     - registers, trace state, ``TRACE_PTR``, timestamp, counters and MBIST reset. The bank
       contents are undefined, since the reset can cut a write.
     - configuration, trace and the CPU's path unchanged
     - as ``rst_sys_n``
   * - first access
     - a window transfer whose address phase is in the first cycle after the synchroniser
       releases, which is the cycle ending at the third clk_sys edge after ``rst_sys_n`` rises.
       An earlier window write is lost without the overflow flag and an earlier read returns 0.
       The host pushes once bit 34 reads 1.
     - the TAP stays in Test-Logic-Reset for the first two TCK rising edges after
       ``jtag_trst_n`` rises and then follows TMS. The host loads IR 0x8 and pushes once bit 34
       reads 1.
     - each as alone, in any order of release

Further rules for the reset tests:

* A word in flight across a FIFO when either reset asserts has either been delivered already or
  is lost. After the handshake neither side reads an entry written before the reset.
* With TCK stopped, ``rst_sys_n`` alone completes on the clk_sys side, but the handshake waits
  for TCK, so ``MBOX_STATUS`` bit 8 reads 1 and CPU messages are refused until TCK runs.
  ``jtag_trst_n`` with clk_sys stopped waits in the same way.
* The tck sides of the FIFOs are held in reset while the TAP is in Test-Logic-Reset, so a TAP parked there keeps the host side in reset.
* ``scan_out`` has no function in func mode and is not checked there.
* ``test_mode`` bypasses the reset synchronisers, so the first-access rules above hold only with
  ``test_mode`` at 0.
* While ``test_mode`` is high the twelve banks are neither enabled nor clocked (specification,
  section Scan). A trace, buffer read or MBIST run started then writes nothing, and what it
  reads is undefined. In func and mbist mode ``test_mode`` is 0 and the banks behave as
  described above.
