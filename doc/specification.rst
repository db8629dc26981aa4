Saffron-DBG specification
=========================

Saffron-DBG is the debug and trace unit of the MCU's lockstep CPU pair. It observes the
CPU's 32-bit AHB-Lite master port, matches addresses and data, runs a two-level trigger
sequencer and an 8x8 cross-trigger matrix that can halt the CPU and freeze DMA and timers,
and writes a compressed trace into twelve 512x32 SRAMs. A host reaches it over JTAG and the
CPU through a 16-byte mailbox window on its own bus. The design is one flat level,
``saffron_dbg``, in IHP SG13G2 at 120 MHz.

This document is the plan of the design and its specification. What is visible at the
ports and registers, with the outcome wherever two requests can meet, is in the Saffron-DBG
interface specification. The requirements are those of the partition hand-off sheet.

Ports
-----

All ports are active high unless named ``_n``. Inputs are driven by sg13g2_buf_2 and outputs
load 20 fF.

==================  =====  =====  ===============================================================
port                dir    edge   function
==================  =====  =====  ===============================================================
clk_sys             in     south  system clock, 120 MHz
rst_sys_n           in     south  clk_sys domain reset, asynchronous assertion
bus_haddr[31:0]     in     south  observed AHB-Lite address
bus_htrans[1:0]     in     south  observed transfer type
bus_hwrite          in     south  observed direction
bus_hsize[2:0]      in     south  observed size
bus_hburst[2:0]     in     south  observed burst type
bus_hprot[3:0]      in     south  observed protection (bit 0 data, bit 1 privileged)
bus_hmastlock       in     south  observed lock
bus_hwdata[31:0]    in     south  observed write data
bus_hrdata[31:0]    in     south  observed read data
bus_hready          in     south  observed transfer done
bus_hresp           in     south  observed response
mbox_hrdata[31:0]   out    south  read data of the mailbox window, zero wait states
halt                out    south  CPU halt request, level
dma_freeze          out    east   DMA freeze request, level
timer_freeze        out    east   timer freeze request, level
jtag_tck            in     north  test clock, up to 20 MHz
jtag_trst_n         in     north  TAP reset, asynchronous assertion
jtag_tms            in     north  test mode select
jtag_tdi            in     north  test data in
jtag_tdo            out    north  test data out, changes on the falling edge of TCK
jtag_tdo_oe         out    north  TDO output enable, high in Shift-IR and Shift-DR
test_mode           in     west   static, high in scan shift and capture, low for MBIST
scan_en             in     west   scan shift enable
scan_in[7:0]        in     west   scan chain inputs
scan_out[7:0]       out    west   scan chain outputs
==================  =====  =====  ===============================================================

Parameters: ``N_ADDR_CMP`` (number of address comparators, even, 6 to 12, default 12, chosen from the first
synthesis as described under Size),
``WINDOW_BASE`` (byte address of the mailbox window, 16-byte aligned, default 0xE004_0000) and
``IDCODE`` (the TAP's identification code, default 0x2000_0001 from release 1.3, set by chip
integration).

The window is a slave of the CPU bus. The system's bus decoder selects ``mbox_hrdata`` for
reads of the window, so ``mbox_hrdata`` is don't-care outside a window read data phase. The
unit drives it to zero there.

Units
-----

==========================  ===================================================================
unit                        function
==========================  ===================================================================
``dbg_bus_capture``         registers the bus and forms one completed transaction per cycle
``dbg_addr_comparator``     one address comparator, ``N_ADDR_CMP`` instances
``dbg_data_comparator``     one data comparator, four instances
``dbg_trigger``             event combiners, two event counters and the four-state sequencer
``dbg_cross_trigger``       8x8 matrix and its registered outputs
``dbg_trace_encoder``       delay line, trace control, packet encoding, timestamp counter
``dbg_trace_packer``        byte packets into 128-bit words, overflow, sync, flush
``dbg_trace_buffer``        buffer owner, write pointer, the twelve banks, readout
``dbg_mbist``               March SS controller and per-bank compare
``dbg_tap``                 IEEE 1149.1 TAP on TCK with IR, IDCODE, BYPASS and PACKET
``dbg_mailbox``             window, window input, inbox, the two asynchronous FIFOs
``dbg_config``              packet decoder, configuration and status registers
``dbg_sram_512x32``         bank wrapper, ties ``A_DLY`` to 1, holds the strobes low in test mode
``dbg_revision_bit``        one IDCODE version bit on a kept pair of tie cells
``dbg_clock_gate``          clock gate wrapper on sg13g2_slgcp_1
``dbg_sync``                multi-flop synchroniser
``dbg_reset_sync``          reset synchroniser
==========================  ===================================================================

Bus capture
-----------

An AHB-Lite transfer has an address phase, accepted in a cycle with ``bus_htrans[1]`` and
``bus_hready`` high, and a data phase that follows and completes in the first later cycle with
``bus_hready`` high. A *completed transaction* is the pair of one accepted address phase and
its data phase. Its completion cycle is the cycle in which the data phase has ``bus_hready``
high. Every completed transaction is judged once, in exactly one cycle, and two transfers never
give events in the same cycle.

Capture has three register groups, all loaded straight from the ports with no logic in front:

* address-phase registers (``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hburst``, ``hprot``,
  ``hmastlock``), loaded every cycle;
* data-phase registers (``hwdata``, ``hrdata``, ``hresp``), loaded every cycle;
* ``hready`` and ``htrans[1]`` copies on the ungated branch, used for the valid flag.

A second address register holds the address phase of the transfer whose data phase is in
progress. It loads the address-phase registers when the registered ``hready`` is high and holds
otherwise. In the cycle after the completion cycle (cycle 1), the completed transaction is
available entirely from registers: the second address register and the data-phase registers.
``txn_valid`` is high in that cycle only.

Capture is behind the capture root gate, enabled by ``CTRL.DEBUG_EN``. The valid flag is on
the ungated branch, and follows two rules:

* When ``DEBUG_EN`` falls, the root gate stays open one more cycle, in which the valid flag
  loads zero, so a frozen transaction is never seen again.
* When the gate opens, the valid flag stays zero until a transaction completes whose address
  phase was accepted in a cycle whose closing edge clocked the capture registers. A transfer
  whose address phase passed while the gate was closed is ignored, even if its data phase
  completes with the gate open.

A transaction with ``bus_hresp`` high in its completion cycle is treated as any other.

Transaction kinds: a *fetch* has ``hprot[0]`` = 0, a *data read* has ``hprot[0]`` = 1 and
``hwrite`` = 0, a *data write* has ``hprot[0]`` = 1 and ``hwrite`` = 1. The access is
*privileged* when ``hprot[1]`` = 1.

Transactions that fall in the mailbox window are captured, matched and traced as any other.

Match-to-halt pipeline
----------------------

Edges are counted from the end of the completion cycle (edge 1).

====  ===================================  ====================================================
edge  registers loaded                     note
====  ===================================  ====================================================
1     capture                              completed transaction in registers in cycle 1
2     comparator match registers           masked equality, 32-bit range compare, qualifiers
3     event, counter and sequencer         combiners, terminal counts, state transition
4     matrix outputs                       ``halt``, ``dma_freeze``, ``timer_freeze``, marks
====  ===================================  ====================================================

``halt`` is therefore at its port 4 cycles after the completion cycle, against the limit of
5. The fifth cycle is spare.

Address comparators
-------------------

Comparator k has ``ACMP_VALUE[k]``, ``ACMP_MASK[k]`` and ``ACMP_CTRL[k]``.

* Equality mode (``ACMP_CTRL.RANGE`` = 0): match when ``(addr ^ VALUE) & MASK`` = 0.
* Range mode, even k only (``ACMP_CTRL.RANGE`` = 1): match when
  ``VALUE[k] <= addr <= VALUE[k+1]``, unsigned, inclusive. ``MASK[k]`` is not used. Comparator
  k+1 still reports its own equality match, and its ``VALUE`` serves as the upper bound.
  ``RANGE`` is ignored on odd k.
* The match is qualified by the kind bits ``FETCH``, ``READ`` and ``WRITE`` of ``ACMP_CTRL``:
  a transaction matches only if the bit of its kind is set.
* A comparator with ``ENABLE`` = 0 never matches. A match needs ``txn_valid``.

Each comparator has its own root gate, enabled by ``ENABLE`` and ``DEBUG_EN``.

Data comparators
----------------

Data comparator j has ``DCMP_VALUE[j]``, ``DCMP_MASK[j]`` and ``DCMP_CTRL[j]``. It judges only
data reads and writes. The compared value is the data of the access taken from its byte lanes
and zero-extended: for a byte at ``addr[1:0]`` = b it is ``data[8b+7:8b]``, for a halfword at
``addr[1]`` = h it is ``data[16h+15:16h]``, and for a word it is the whole word. The data is
``bus_hwdata`` for writes and ``bus_hrdata`` for reads, both of the completion cycle.

* Value: match when ``(value ^ VALUE) & MASK`` = 0.
* Size: ``SIZE`` = 0, 1, 2 matches only bytes, halfwords or words, and 3 matches any size.
* Direction: ``READ`` and ``WRITE`` bits, as for the address comparators.
* Privilege: ``USER`` matches ``hprot[1]`` = 0 and ``PRIV`` matches ``hprot[1]`` = 1.
* Link: with ``LINK`` = 1 the match also needs the match of address comparator ``LINK_INDEX``
  on the same transaction. An index at or above ``N_ADDR_CMP`` never matches.

The match register holds the unlinked match, and the link is applied in cycle 2, ahead of the
event combiners.

Trigger
-------

The 16 match lines are ``m[k]`` = address comparator k (k < ``N_ADDR_CMP``, the rest zero)
and ``m[12+j]`` = data comparator j.

Level 1 forms four events. Event e has ``EVT_OR[e]`` and ``EVT_AND[e]`` and fires in a
cycle when at least one mask is non-zero and both of these hold:

* ``EVT_OR[e]`` = 0, or some line of ``EVT_OR[e]`` matches;
* ``EVT_AND[e]`` = 0, or every line of ``EVT_AND[e]`` matches.

Counters. Counter c (0, 1) counts the source selected by ``CNT_CTRL[c].SOURCE`` (0 to 3:
event 0 to 3) while ``CNT_CTRL[c].ENABLE`` = 1. On the event that brings the count to
``CNT_LIMIT[c]`` the terminal count fires and the count returns to 0. A limit of 0 never
fires, and the count wraps at 2^32. The terminal count is decoded from the current count and
the current event, so it is registered at edge 3 together with the events. Writing
``CNT_CTRL[c]`` or ``CNT_LIMIT[c]``, and matrix output 6, clear the count, and a clear in the
same cycle as an event wins. A counter with ``ENABLE`` = 0 holds its count.

Sequencer. Four states S0 to S3, reset to S0. For each state s, ``SEQ[s]`` holds two
transitions A and B, each a source and a next state. Sources: 0 to 3 events 0 to 3, 4 and 5
terminal counts 0 and 1, 7 never (6 is reserved and never fires). Transition A has priority.
Event sources are the combinational events of cycle 2 and terminal counts are the registered
ones, so a transition on a terminal count takes one cycle more. Writing any ``SEQ`` register,
and matrix output 5, return the sequencer to S0. Entering S3 from another state gives a
one-cycle pulse, registered at edge 3. A sequencer reset in the same cycle as a transition wins.

The trigger's state and counts are held while ``DEBUG_EN`` is 0, since its clock stops, and
continue when it is set again. Its event registers load zero in the cycle after ``DEBUG_EN``
falls.

Cross-trigger matrix
--------------------

=====  =================================  ======  =========================================
input  source                             output  function
=====  =================================  ======  =========================================
0-3    events 0 to 3                      0       ``halt``, sticky
4      terminal count 0                   1       ``dma_freeze``, sticky
5      terminal count 1                   2       ``timer_freeze``, sticky
6      sequencer entered S3               3       trace start mark
7      software trigger (``SW_TRIGGER``)  4       trace stop mark
..                                        5       sequencer reset
..                                        6       counter clear
..                                        7       sets ``STATUS.FLAG`` at the next edge
=====  =================================  ======  =========================================

Output o fires in a cycle when any input i with ``ROUTE[o]`` bit i set is high. With
``DEBUG_EN`` at 0 no output fires, ``SW_TRIGGER`` included. Outputs are registered at edge 4. Outputs 0 to 2 are sticky: once set they stay high until a write of 1 to
their ``CLEAR`` bit, or until ``DEBUG_EN`` is cleared. A set in the same cycle as a clear wins,
so a new halt is never lost, and clearing ``DEBUG_EN`` wins over both. Outputs 3 to 7 are high
in every cycle in which a routed input is high. A route is *armed* when its ``ROUTE`` register
is non-zero.

Trace
-----

Trace control
~~~~~~~~~~~~~

The trace has the states OFF, ON, POST, FLUSH and STOPPED, read in ``STATUS.TRACE``.

* Writing ``CTRL.TRACE_EN`` from 0 to 1 *arms* the trace: the write pointer, the wrap flag,
  the packer and the sync word count are reset, and the state stays OFF.
* From OFF with ``TRACE_EN`` = 1, the trace starts (state ON) on a start mark, or at once when
  the start route is not armed. The start needs the buffer owner to be idle. A start that
  would happen while readout or MBIST owns the buffer is dropped and sets ``STATUS.START_DROPPED``.
  Without a start route the start is tried again in every cycle until the buffer is free.
  Clearing ``TRACE_EN`` ends the retries, so a write of 1 to ``CLEAR`` bit 18 then clears
  ``START_DROPPED``.
  Without a start route the delay line is stopped until the trace starts, so the trace begins
  with the first transaction that completes after the edge that executes the arm, or, for a
  start tried again, after the edge at which the owner becomes idle.
* In ON, a stop mark moves the trace to POST and loads the post-trigger count with
  ``POST_COUNT``. The count falls by one in every clk_sys cycle, idle bus cycles included, so a
  halted CPU ends it. At zero the trace ends. A ``POST_COUNT`` of 0 ends the trace right after
  the stop transaction.
* Clearing ``TRACE_EN`` in ON or POST ends the trace at once.
* When the trace ends, the state is FLUSH until the packer has written the open word. It is
  STOPPED, and the owner idle, from the edge after that write. Clearing ``TRACE_EN`` moves
  STOPPED to OFF. Start and stop marks are ignored outside OFF and ON.
* While ``PROG_TRACE`` is 0 the encoder still follows the fetches, so after it is set again
  during a trace a decoder can place execution only from the next branch packet.

The trace clocks (delay line, encoder, packer, buffer) run from the start until the padded
last word is written, so no transaction of a window is lost when its clocks stop.

Delay line and marks
~~~~~~~~~~~~~~~~~~~~

The matrix judges a transaction at edge 4. A three-stage delay line holds each completed
transaction from capture (cycle 1) to cycle 4, when its marks are at the matrix outputs, and
the encoder's first stage (E1, loaded at edge 5) takes both. The trace state is updated at E1,
so the transaction that carries a start mark is the first one traced and the transaction that
carries a stop mark is the last one before the post-trigger count. A mark in a cycle without a
transaction at E1 changes the state in the same way, and a start marker packet is then put in
the next group, a stop packet in a group of its own. The delay line is behind its own root gate, enabled while the start route is
armed or the trace is active.

Packets
~~~~~~~

The encoder writes the packets of one transaction as one *group* of bytes. A group has at
most 21 bytes, in this order:

==========  =====  ===========================================================================
packet      bytes  content
==========  =====  ===========================================================================
start       1      0x60, in the group of the first traced transaction
timestamp   7      0x46, then the 48-bit timestamp, least significant byte first
branch      2-5    0x10 + n, then the n low bytes of the target address, least significant first
exception   2      0x20, then the vector number
data        6-9    0x80 + 0x40 (write) + size (0x00, 0x10, 0x20), then the 4 address bytes and
                   1, 2 or 4 data bytes, least significant first
stop        1      0x61, in the group of the transaction that carries the stop mark
==========  =====  ===========================================================================

In the buffer, two more packets appear, written by the packer:

==========  =====  ===========================================================================
packet      bytes  content
==========  =====  ===========================================================================
padding     1      0x00, fills a word before a sync packet or at the end of a trace
overflow    1      0x50, placed ahead of the first group after one or more dropped groups. A
                   drop after the last appended group of a trace is shown only by
                   ``STATUS.TRACE_OVERFLOW``.
sync        16     0x7F, 0xA5, 0x5A, 0xA5, 0x5A, 0x00, the reference address (4 bytes), the
                   timestamp (6 bytes), always at the start of a word. The reference field is
                   free while the reference is invalid.
==========  =====  ===========================================================================

Rules for one traced transaction:

* Branch. With ``CTRL.PROG_TRACE``, a fetch whose address differs from the last fetch's
  address plus the last fetch's size in bytes, modulo 2^32, is a branch target and gives a branch packet.
  The first fetch of a trace is always a branch target. n is 4 when the reference is invalid,
  else the least n in 1 to 4 for which the address bits above 8n equal the reference's. The
  address becomes the new reference. The reference is invalid at the start of a trace and
  after the packer drops a group.
* Exception. With ``PROG_TRACE``, a data read with ``VECTOR_BASE`` <= address <
  ``VECTOR_BASE`` + 1024 gives an exception packet whose vector number is
  ``(address - VECTOR_BASE) / 4``.
* Data. With ``CTRL.DATA_TRACE``, every data read and write gives a data packet with the full
  address and the value from its byte lanes, as for the data comparators.
* Timestamp. With ``CTRL.TS_EN``, a group that has a branch, exception or data packet begins
  with a timestamp packet (after the start packet).
* A transaction that gives none of these gives no group, unless it carries a mark.

A group is *self-contained* when it has no branch packet with n < 4. The timestamp counts every
clk_sys cycle while ``DEBUG_EN`` is 1 and holds otherwise, so it stays continuous across trace
windows. The value in a group is the count in the cycle in which the group is formed at E1.

Packer
~~~~~~

The packer keeps a 32-byte staging register. In every cycle of an active trace, in this order:

1. If staging holds 16 bytes or more, its first 16 bytes are written as one buffer word
   (byte i of the group stream goes to word bits ``[8i+7:8i]``). In FLUSH the groups still on
   their way from E1 are appended first, and then the remainder is written padded.
2. If a sync is due and the staging would hold at most 16 bytes after step 1, padding up to a
   word boundary and then the sync packet are appended. The sync carries the reference address
   of the group that follows it (the encoder passes each group with the reference that it was
   compressed against).
3. The cycle's group is appended if it fits in the 32 bytes, with an overflow packet ahead of
   it when the packer is dropping. While dropping, only a self-contained group is appended.
   A group that does not fit is dropped, the packer is then dropping, ``STATUS.TRACE_OVERFLOW``
   is set, and the encoder invalidates its reference for the groups that it forms from then
   on.

A sync becomes due in the cycle after the 64th word written since the arm or the last sync,
since the word count is a register. It is placed in the first cycle of ON or POST at the
packer in which it is due, idle cycles included. No sync is placed from the first FLUSH cycle
on, including the two FLUSH cycles in which the groups of the last two traced transactions
reach the packer and are appended as in ON. Its timestamp is the count in that cycle. The word count restarts when it is placed.

Drops. A group that does not fit is a *no-fit drop*: the packer sends a reference reset to the
encoder and, for that cycle and the next two, takes only self-contained groups, because the
encoder sees the reset three cycles after the packer decided and the two groups formed in
between were compressed against a reference that the reader never received. A group that is
refused only because it is not self-contained is dropped as well, but sends no reset and does
not restart the two-cycle window. After any drop the packer is *dropping* until it appends a
group, which it then precedes with an overflow packet.

Pipeline, counted from the completion cycle 0: E1 (encoding, compression, reference update, trace
state) is loaded at edge 5, so a group's timestamp is the count in cycle 5. E2 assembles the group
at edge 6. The packer decides on the group in cycle 7 and its staging is updated at edge 8. With
a stop transaction at E1 in cycle s and ``POST_COUNT`` = N, the transactions at E1 in cycles s+1
to s+N are traced and FLUSH begins in cycle s+N+1. FLUSH writes at most four words: one in each of the two cycles in which the last groups arrive,
and at most two for the bytes that remain.

At one 16-byte group per cycle (a word data access with timestamp), the packer writes one word
per cycle. A sync behind a partial word then drops one or two groups, each marked by an overflow
packet, and the word rate stays at one per cycle. A group of 18 bytes or more that meets 15 bytes
in staging does not fit while no word can be written, so a stream made only of such groups
(exception and data packets together, or groups with marks) drops until a shorter group
arrives. The timestamp is the number of earlier cycles with ``DEBUG_EN`` = 1.

Trace buffer
~~~~~~~~~~~~

The buffer holds 1,536 words of 128 bits in three segments of four banks. Word address bits
[10:9] select the segment and [8:0] the row. Bank k of a segment holds bits ``[32k+31:32k]``.
The write pointer starts at 0 when the trace is armed, wraps at 1,536 and then sets
``TRACE_PTR.WRAPPED``. A trace word enables only the four banks of its segment.

Owner. The buffer has one owner at a time: idle, trace, readout or MBIST. Trace owns it from
the start to the end of FLUSH. Readout owns it for the execution of one buffer-read packet,
and MBIST from its start to its end. Readout and MBIST start only from idle, otherwise their
packet is refused.

Readout. A buffer location is a 32-bit word: location l (0 to 6,143) is bank ``l mod 4`` of
word ``l / 4``. A read enables one bank. Every ``A_DOUT`` bit is registered by a flop at the
macro's pin edge, and the readout mux and the MBIST compare work from these registers.

Bank signals. ``A_CLK`` and ``A_BIST_CLK`` of a bank share one gated clock, enabled while
the owner is not idle. ``A_DLY`` is tied to 1 and the bit masks to all ones. While
``test_mode`` is high the bank clocks stop and the strobes are held low (section Scan).

MBIST
-----

The algorithm is March SS on all twelve banks in parallel, 22 operations per address, one per
cycle, with a solid word written and read back in place of its non-transition write:

  {any(w0); up(r0,r0,wZ,rZ,w1); up(r1,r1,wZ,rZ,w0); down(r0,r0,wF,rF,w1); down(r1,r1,wF,rF,w0); any(r0)}

Data words. "0" is the word 0x5555_5555 and "1" its complement at every address. Z is
0x0000_0000 and F is 0xFFFF_FFFF. Seen from one bit, each of the four middle elements is
either the March SS element or the same element with the non-transition write moved behind
the transition and the transition read back at once. Within a word, bits an odd distance
apart hold opposite values in 0 and 1 and equal values in Z and F, so both relations are
tested for them. Bits an even distance apart always hold equal values. The last element
leaves 0x5555_5555 in every word.

Timing. 512 x 22 = 11,264 operation cycles. ``A_BIST_EN`` rises one guard cycle before the
first operation and falls one guard cycle after the last read has been issued, with
``A_MEN`` and ``A_BIST_MEN`` low on both sides of each change. The run reports its length in
``MBIST_STATUS.CYCLES``, which must be under 12,000.

Compare. Each bank compares its registered ``A_DOUT`` with the expected word two cycles after
the read, and keeps a fail flag and the row of its first failure. MBIST is started by an MBIST
packet and its results are read in ``MBIST_STATUS`` and ``MBIST_FAIL``. A run takes 11,268
cycles. The fault classes, what the fault-injection test detects and the 16 listed misses within
a word are in the Saffron-DBG MBIST coverage note. A ``rst_sys_n`` during a run drops
``A_BIST_EN`` at once, without guard cycles, and the bank contents are then undefined.

Debug port
----------

The TAP is IEEE 1149.1 on ``jtag_tck``, with a 4-bit IR.

========  =======  ==================================================================
IR        DR       function
========  =======  ==================================================================
0x1       32 bits  IDCODE (selected after Test-Logic-Reset)
0x8       35 bits  PACKET: host packet words in, responses out
0xF       1 bit    BYPASS
others    1 bit    BYPASS
========  =======  ==================================================================

IR capture loads 0b0001. The PACKET register, shifted least significant bit first:

======  =============================  =========================================================
bits    shifted in                     captured
======  =============================  =========================================================
31:0    word                           response word
32      header flag                    response header flag
33      write: push the word           response valid (a word was taken from the FIFO)
34      ignored                        host-to-core FIFO can accept this scan's push
======  =============================  =========================================================

Capture-DR takes the oldest word of the core-to-host FIFO if there is one, and removes it.
Update-DR pushes the shifted word into the host-to-core FIFO when bit 33 is set, bit 34 of the
same scan was captured as 1, and neither side has been reset since that Capture-DR. The TAP
keeps the captured bit 34 in a TCK flop until Update-DR and clears it while the FIFO's write
side shows the reset handshake, which is how the TCK side sees ``jtag_trst_n``,
Test-Logic-Reset and ``rst_sys_n``. A push that is not taken sets the gap flag of the next word
that the FIFO takes. The TAP
port flops are placed at the north pins. ``jtag_tdo`` and ``jtag_tdo_oe`` leave from a flop on
an inverted TCK branch. Test-Logic-Reset is entered by ``jtag_trst_n`` or by five TCK cycles
with TMS high.

Revision field
~~~~~~~~~~~~~~

IDCODE[31:28] is the version field, and bits 27:0 are the ``IDCODE`` parameter. The version is
2 from release 1.3 (IDCODE 0x2000_0001) and was 1 in releases 1.0 to 1.2. The four version
bits do not come from the parameter directly. Each is the output of a ``dbg_revision_bit``,
which holds a tie-high cell and a tie-low cell side by side and connects the bit to the one
that its ``BIT_VALUE`` parameter (``IDCODE[28+n]``) selects. Both cells are kept by synthesis,
the unused one with its output open, so a later mask set can change any bit by moving one net
in metal. From release 1.3 the same four nets also give ID[19:16], so IDCODE and the ID
register always show the same version. In release 1.2 ID[31:16] was the constant 1.

=====  ========================  ===================================  ===================================
bit    instance                  tie-high cell (``sg13g2_tiehi``)     tie-low cell (``sg13g2_tielo``)
=====  ========================  ===================================  ===================================
28     ``u_tap.u_revision_0``    ``u_tie_high``, output open          ``u_tie_low``, drives the bit
29     ``u_tap.u_revision_1``    ``u_tie_high``, drives the bit       ``u_tie_low``, output open
30     ``u_tap.u_revision_2``    ``u_tie_high``, output open          ``u_tie_low``, drives the bit
31     ``u_tap.u_revision_3``    ``u_tie_high``, output open          ``u_tie_low``, drives the bit
=====  ========================  ===================================  ===================================

Both tie outputs are Metal1 pins inside a 1.92 x 3.78 um cell (``L_HI`` at x 1.30 to 1.585 um,
y 2.165 to 2.91 um, ``L_LO`` at x 1.095 to 1.585 um, y 0.485 to 1.23 um, from the kit's LEF).
In principle a change touches only the interconnect above the cells: the landing of the net on
the old pin is removed, and Via1 on the new pin with a short Metal2 jog back to the net is
added, which costs the Metal1, Via1 and Metal2 masks. The flow's router can't do that. It
takes a net whole, so a swap destroys and reroutes the bit's whole net, up to the registers
that read it, on every layer that the old and the new wires use. In release 1.3 bits 28 and
29 were swapped this way, together with the change of the ID read, and the mask list was
Metal1 to Metal5 with Via1 to Via4 (Saffron-DBG release 1.3 metal change, section Layers).
The two cells of a pair abut in one row, are kept under their names by every flow step after
synthesis, and are left out of tie fanout repair. After such a change the ``IDCODE`` parameter
is set to the new value in the release's RTL patch, so that the RTL, the netlist and the
layout agree.

Mailbox
-------

The window has four word registers at ``WINDOW_BASE``. It has no wait states and always gives
OKAY.

======  =========  ===========================================================================
offset  access     function
======  =========  ===========================================================================
0x0     write      DATA: push a packet word without header flag into the window input
0x0     read       INBOX: take the oldest inbox word (0 when empty)
0x4     write      HEADER: push a packet word with header flag
0x4     read       PEEK: the oldest inbox word, not removed
0x8     read       MBOX_STATUS
0xC     write      MBOX_CLEAR, write 1 to clear a sticky bit of MBOX_STATUS
======  =========  ===========================================================================

MBOX_STATUS: bits [2:0] inbox words, bit 3 the oldest inbox word is a header, bits [6:4] free
entries of the window input, bit 7 window overflow (sticky), bit 8 the host side is in reset.

* The window input and the inbox are four entries each. A window write is judged against the
  count of the window input at the start of its data phase and stored at the end of that data
  phase. A write to a full input is dropped and sets bit 7, and the next word stored carries a
  gap flag. An ``MBOX_CLEAR`` takes effect at the same edge.
* The window decode, the window registers and the inbox run whenever the clk_sys domain is out
  of reset, whatever ``DEBUG_EN`` is.
* ``mbox_hrdata`` is driven from clk_sys registers through one mux selected by registered
  address bits.
* The host-to-core and core-to-host FIFOs are four entries of 32 bits plus header and gap
  flags, with Gray pointers crossing through ``dbg_sync``.

FIFO resets. Each FIFO side is reset asynchronously by its own domain's reset. The other
domain sees a reset through a synchronised request, held until that side has acknowledged it.
A side in reset, or waiting for the other side to clear, accepts nothing: the write side shows
full and the read side shows empty. The pointers of a FIFO cross through two more synchroniser
stages than the reset request, and the request blocks reads and writes until both pointers and
their synchronisers are back at zero, so no stale pointer can make the other side read an old
entry.

Packets
-------

Everything that configures the unit is a packet of 32-bit words. The first word of a packet
has the header flag set, the others do not.

Header word:

=======  ==================================================================================
bits     field
=======  ==================================================================================
31:28    opcode: 1 REG_WRITE, 2 REG_READ, 3 BUF_READ, 4 MBIST, 5 MESSAGE, 6 ABORT
27:26    length: words after the header (0 to 3)
25:24    status, in responses: 0 OK, 1 ERROR, 2 REFUSED; 0 in requests
23:16    tag, returned in the response
15:0     argument
=======  ==================================================================================

==========  ======  ========================  ==============================================
request     length  argument                  response
==========  ======  ========================  ==============================================
REG_WRITE   1       register address [7:0]    header
REG_READ    0       register address [7:0]    header and one data word
BUF_READ    0       count [15:14] (1 to 3),   header and count data words
                    location [12:0]
MBIST       0       0                         header
MESSAGE     1 to 3  0                         header to the source; the whole packet to the
                                              other side
ABORT       0       0                         header (no effect, OK)
==========  ======  ========================  ==============================================

A response header echoes the opcode, tag and argument and gives the status and the number of
data words that follow. A wrong length, opcode, register address or location gives ERROR, and
so do a BUF_READ count of 0 and a range past location 6,143. REG_READ and REG_WRITE need
argument bits 15:8 at zero, else ERROR. The argument of MBIST, MESSAGE and ABORT, and bit 13 of
a BUF_READ argument, are not checked. A BUF_READ or MBIST while the buffer owner is not idle,
or a MESSAGE to a full or reset destination or to one with a waiting packet, gives REFUSED.

Decoder. One decoder in the clk_sys domain executes packets from two sources, the host (the
host-to-core FIFO) and the CPU (the window input). Its rules:

* A packet is executed only when all its words are stored at its source, so the decoder never
  waits on a source. Every request fits in a four-entry source.
* A packet is executed only when its response fits in the free space of the source's return
  path (the core-to-host FIFO for the host, the inbox for the CPU). A message also needs room
  for the whole packet at the destination, else it is refused at once.
* A message is also refused while its destination source has a waiting packet. A packet is
  waiting from the first cycle in which it is complete and its response does not fit in its
  return path until the decoder starts it, even if it fits by then. The decoder judges this in
  the cycle in which it starts the message. A packet is therefore executed once its source has
  taken at most as many words from its return path as its response has (four at most),
  counted from the cycle in which it is complete.
* When both sources have an executable packet, the decoder alternates between them.
* A word without header flag at the head of a source is discarded. A header, or a word with a
  gap flag, found before a packet is complete aborts that packet: its words are discarded and
  ``STATUS.HOST_ABORT`` or ``STATUS.CPU_ABORT`` is set. A reset of the host side does the same
  to a host packet in progress.

Registers
---------

Register addresses are word addresses in the header argument. Reserved bits read as zero and
ignore writes. An unlisted address gives ERROR.

=======  ===============  ====  ==================================================================
address  register         type  fields
=======  ===============  ====  ==================================================================
0x00     ID               RO    [7:0] N_ADDR_CMP, [15:8] 4 data comparators, [19:16] version
0x01     CTRL             RW    [0] DEBUG_EN, [1] TRACE_EN, [2] PROG_TRACE, [3] DATA_TRACE,
                                [4] TS_EN
0x02     STATUS           RO    [1:0] OWNER (0 idle, 1 trace, 2 readout, 3 MBIST),
                                [4:2] TRACE (0 OFF, 1 ON, 2 POST, 3 FLUSH, 4 STOPPED),
                                [6:5] sequencer state, [7] halt, [8] dma_freeze,
                                [9] timer_freeze, sticky: [16] HOST_ABORT, [17] CPU_ABORT,
                                [18] START_DROPPED, [19] TRACE_OVERFLOW, [20] FLAG,
                                [21] MBIST_DONE
0x03     CLEAR            WO    1 clears: [7] halt, [8] dma_freeze, [9] timer_freeze,
                                [16] to [21] the sticky bits
0x04     TRACE_PTR        RO    [10:0] next word written, [16] WRAPPED
0x05     POST_COUNT       RW    [15:0] cycles after the stop mark
0x06     VECTOR_BASE      RW    [31:10] vector table base
0x07     SW_TRIGGER       WO    [0] pulses matrix input 7
0x08     MBIST_STATUS     RO    [11:0] bank fail flags, [12] done, [13] running,
                                [29:16] cycles of the current or last run, from 0 at its
                                start
0x09-0E  MBIST_FAIL[j]    RO    [8:0] first failing row of bank 2j, [24:16] of bank 2j+1
0x10-17  ROUTE[o]         RW    [7:0] inputs routed to matrix output o
0x18-1B  EVT[e]           RW    [15:0] EVT_OR, [31:16] EVT_AND
0x1C-1D  CNT_CTRL[c]      RW    [1:0] SOURCE, [4] ENABLE
0x1E-1F  CNT_LIMIT[c]     RW    [31:0]
0x20-23  SEQ[s]           RW    [2:0] source A, [5:4] next A, [10:8] source B, [13:12] next B
0x24-25  CNT_VALUE[c]     RO    [31:0]
0x26     TS_LOW           RO    timestamp [31:0]
0x27     TS_HIGH          RO    [15:0] timestamp [47:32]
0x40+4k  ACMP_VALUE[k]    RW    k < N_ADDR_CMP
0x41+4k  ACMP_MASK[k]     RW    1 = bit compared
0x42+4k  ACMP_CTRL[k]     RW    [0] ENABLE, [1] RANGE, [2] FETCH, [3] READ, [4] WRITE
0x70+4j  DCMP_VALUE[j]    RW    j < 4
0x71+4j  DCMP_MASK[j]     RW    1 = bit compared
0x72+4j  DCMP_CTRL[j]     RW    [0] ENABLE, [2:1] SIZE, [3] READ, [4] WRITE, [5] USER,
                                [6] PRIV, [7] LINK, [11:8] LINK_INDEX
=======  ===============  ====  ==================================================================

Reset values are zero except ``ACMP_MASK`` and ``DCMP_MASK``, which reset to all ones.
Clearing ``DEBUG_EN`` also clears ``halt``, ``dma_freeze`` and ``timer_freeze``.

Clock gating
------------

Clock gating has three levels on clk_sys. Two trunk gates (``dbg_clock_gate``) sit at the top
of the tree in ``saffron_dbg``. Each unit has a root gate on its branch below one of them, and
synthesis adds a gate for every register group with an enable below the root gate. A register
or bank clock pin therefore has at most three gates above it: trunk, unit root and register
gate. Every gate's test enable is ``scan_en``, so shift clocks every flop. The twelve bank
gates are the exception (section Scan).

In release 1.1 the trunk from the clk_sys port to the root gate copies ran in every cycle,
idle and watch-only included. The trunk gates stop it in idle, and stop the trace half of it
in watch-only.

==================  =================================================================
trunk gate          feeds, and is enabled by the OR of their enables
==================  =================================================================
``u_observe_gate``  the root gates that can run while trace is off: capture, the address
                    and data comparators, cross-trigger, configuration and the timestamp
``u_trace_gate``    every root gate that runs only for trace, readout or MBIST: delay
                    line, trace control, encoder, packer, buffer and MBIST
==================  =================================================================

Each unit exports the enables of its root gates, including their one-cycle ``_q`` terms, and
``saffron_dbg`` ORs them into the enable of the trunk gate above. A trunk gate is therefore open
in every cycle in which a gate below it is open, and a register sees the same clock edges
as in release 1.1. A root gate goes below ``u_trace_gate`` only if its enable is false in idle
and in watch-only.

==========================  ===============  ==================================================
branch                      trunk gate       root gate enabled by
==========================  ===============  ==================================================
capture                     observe          ``DEBUG_EN``, and one cycle after it falls
address comparator k        observe          its ``ENABLE`` and ``DEBUG_EN``
data comparator j           observe          its ``ENABLE`` and ``DEBUG_EN``
trigger                     none             ``DEBUG_EN`` and any ``EVT`` mask non-zero, or a
                                             write of a ``SEQ`` or counter register, a
                                             sequencer reset or a counter clear
cross-trigger               observe          ``DEBUG_EN`` and any route armed, or an output set
timestamp                   observe          ``DEBUG_EN``
configuration               observe          a packet pending or executing
sticky status bits          none             a set or clear strobe of a sticky bit, or MBIST
                                             done changing
delay line                  trace            start route armed or trace active
trace control               trace            ``TRACE_EN`` set or trace state not OFF, and one
                                             cycle after that falls
encoder                     trace            trace active (ON, POST, FLUSH)
packer                      trace            trace active, or the arm strobe of a
                                             ``TRACE_EN`` write
buffer                      trace            owner not idle, a read request, or the arm strobe
bank k clock                trace, buffer    bank k enabled by trace or readout, or MBIST
                                             enabling banks, and ``test_mode`` low
``A_DOUT`` registers        trace, buffer    readout busy or MBIST running
MBIST                       trace            MBIST running
mailbox (clk_sys side)      none             not gated at the root, register gates below
TAP and FIFO writes (tck)   none             not gated at the root, register gates below
==========================  ===============  ==================================================

The always-on branch of clk_sys feeds what must run whenever the domain is out of reset, with
no trunk or root gate above it: the mailbox window, inbox and the clk_sys sides of both FIFOs
(with the register gates that synthesis adds there), the pointer and reset synchronisers,
capture's valid flag and its ``hready`` and ``htrans`` copies (behind the capture copy gate,
held open), and the ``_q`` flops that hold the buffer, packer, delay line, trace control and
encoder gates open for one more cycle.

The trigger root gate and the sticky status gate stay on clk_sys without a trunk gate. Their
enables are decoded from register writes and source aborts late in the cycle, and in the first
trial of the trunk gates they reached the observe gate 1.3 ns after its gating check at slow,
because a trunk gate is clocked about 2 ns ahead of the registers that launch its enable.

Each root gate closes one cycle after its enable falls, and in that cycle the unit's valid,
match and event flops load zero. The capture root gate's enable comes from a configuration flop
on a gated clock, and is timed as a clock gating check, as are both trunk enables. The port
registers (capture, ``halt`` and freezes, ``mbox_hrdata``) sit behind the same number of gate
levels as every other register.

The synthesized netlist has these clock paths on clk_sys, before the tree step adds its
tied gates. A sink is a flop or one clock pin of a bank.

=================================================================  =====  ======  =========
gate path below the clk_sys port                                   gates  sinks   reg gates
=================================================================  =====  ======  =========
none                                                               0      56
register gate (mailbox)                                            1      423     16
capture copy gate                                                  1      5
observe, capture root                                              2      102
observe, capture root, register gate                               3      198     1
observe, address comparator root (12 gates)                        2      24
observe, data comparator root (4 gates)                            2      8
trigger root                                                       1      10
trigger root, register gate                                        2      64      2
observe, cross-trigger root                                        2      9
observe, configuration root                                        2      25
observe, configuration root, register gate                         3      1,585   72
sticky gate                                                        1      7
observe, timestamp gate, register gate                             3      50      3
trace, delay line gate                                             2      3
trace, delay line gate, register gate                              3      207     3
trace, trace control gate                                          2      5
trace, trace control gate, register gate                           3      16      1
trace, encoder gate                                                2      8
trace, encoder gate, register gate                                 3      479     5
trace, packer gate                                                 2      268
trace, packer gate, register gate                                  3      7       1
trace, buffer gate                                                 2      6
trace, buffer gate, register gate                                  3      56      3
trace, buffer gate, bank gate (12 gates, two clock pins each)      3      24
trace, buffer gate, ``A_DOUT`` gate                                3      384
trace, MBIST root                                                  2      56
trace, MBIST root, register gate                                   3      131     14
=================================================================  =====  ======  =========

Clock tree
~~~~~~~~~~

Both trees are balanced by construction. Padding that runs in every workload is kept to
short chains at the clk_sys pin. We build them in the tree step as follows.

1. Every clk_sys register and bank clock pin sits behind exactly three gates, and every tck
   register behind one, the TDO branch aside. A branch with fewer gets gates whose enable and
   test enable are tied high, so that every branch passes the same number of gates. On the
   port net, the register gates of the always-on branch (mailbox, trigger root, sticky
   status) get their tied gate above them rather than below, so that they are clocked one gate
   later. Their enables come from bus inputs and from packet decode late in the cycle. The
   gate delays still differ with their loads, and steps 4 and 5 balance the rest. The tied
   gates gate nothing, and the clock gating figure counts them as buffers.
2. A gate whose loads spread wider than 200 um, or number more than 32, is copied, one copy
   for each group of loads, and every gate is placed at the middle of what it drives. The
   lower level goes first, so the copies of a root gate sit among the register gates that
   they feed. Copies share the original's clock, enable and test enable, so each unit is still
   stopped by its own enable. Where the copies of one gate spread across the die, the ECO
   splits their enable net by position, each group behind a buffer. The gates on the clk_sys
   port net are never copied: the two trunk gates and the tied gates there stay single, so
   the part of the tree that runs in every workload reaches only them.
3. Everything on the clk_sys port net except the two trunk gates hangs below one root buffer
   at the pin (``clock_always_on_root``). The tree builder then makes the port's short tree to
   the three roots (the two trunk gates and that buffer), and a local subtree below every
   gate, without its own latency balancing. A leaf whose registers spread wider than 120 um is
   split by position.
4. Each of the three roots takes a chain of ``sg13g2_buf_2`` right above it, sized at slow on
   placement estimates so that its latest branch (below the second gates) lies within 0.1 ns
   of the latest branch of the whole tree. One chain above a root replaces a chain below each
   of its root gates, and a later clock at a trunk gate leaves its gating check more time.
   These chains run in every workload, and hold a few buffers each.
5. The branches are then balanced at slow on placement estimates, first below each second gate
   (a root gate copy, or the second gate of an always-on branch) and then below each last
   gate: a branch whose mean arrival lies more than 0.2 ns below the latest branch gets a chain
   of ``sg13g2_buf_2`` right below its gate, sized to bring it 0.1 ns below the latest. A
   branch that holds a register writing a bank (one whose output reaches a bank's input pin
   through buffers and inverters only: the packer's staging registers and some MBIST
   registers) is padded once it lies more than 0.1 ns below the latest, to 0.05 ns below it,
   so that the banks' data inputs, which need 0.33 ns of hold at fast, are not written from
   registers clocked ahead of the bank. These buffers run only while the unit above them runs,
   except on the always-on branch.
6. The twelve bank clock pins (``A_CLK`` and ``A_BIST_CLK`` on one net per bank, each behind
   the trace gate, the buffer root gate and its bank gate) are held 0.25 ns ahead of the
   latest register branch. The macro's Liberty gives its clock pin no insertion delay, so the
   pin is the point that we balance. The early bank clock gives the banks' input hold (0.37 ns
   required at slow on ``A_MEN`` and ``A_WEN``) margin without delay cells, and gives the read
   path from ``A_DOUT`` to its registers the same time back. The write path loses it, and has
   about 5 ns to spare.

The targets, on the routed layout with sign-off's parasitics in func at slow, are a skew
(latest minus earliest arrival over the registers and bank clock pins) of at most 0.5 ns for
each clock, the TDO branch aside, and at most 300 delay cells in the netlist. In release 1.2
the clk_sys pins arrive between 2.532 and 2.987 ns at slow (skew 0.455 ns), the bank pins
first, 0.12 to 0.46 ns ahead of the latest register, and the tck pins between 1.427 and
1.705 ns (0.278 ns). The netlist holds 249 delay cells (release 1.1: 230), 106 of them on the
banks' data inputs and 18 on scan links.

The TDO and TDO_OE flops sit on their own inverted tck branch at the north pins, 1.2 ns ahead
of the tck tree, because their half-cycle output budget leaves no room for the tree's
latency. Sign-off holds the other port registers to 3% of the clock's period or 500 ps of the
mean arrival, whichever is larger: 0.5 ns for ``clk_sys`` in func and mbist, and 1.5 ns for
``jtag_tck`` and for ``clk_sys`` at the 50 ns of shift.

Clocks, resets and modes
------------------------

========  ==========================================  =======================================
mode      clocks                                      held
========  ==========================================  =======================================
func      clk_sys 8.333 ns, tck 50 ns, asynchronous   ``test_mode`` = 0, ``scan_en`` = 0
shift     clk_sys and tck at 50 ns                    ``test_mode`` = 1, ``scan_en`` = 1
mbist     clk_sys 8.333 ns, tck 50 ns                 ``test_mode`` = 0, ``scan_en`` = 0,
                                                      BIST enable register = 1
========  ==========================================  =======================================

Resets assert asynchronously and release through ``dbg_reset_sync`` (two flops) in their
domain. ``test_mode`` bypasses the reset synchronisers.

* ``rst_sys_n`` resets the whole clk_sys domain: configuration, trace, buffer owner, MBIST,
  window, inbox, and the clk_sys sides of both FIFOs. The tck side sees it as a held request:
  the host-to-core FIFO drops its words and the core-to-host FIFO shows empty until both sides
  are clear. The TAP state and IR are not affected.
* ``jtag_trst_n`` (or Test-Logic-Reset) resets the TAP and the tck sides of both FIFOs. The
  clk_sys side sees it as a held request: a host packet in progress is aborted, the
  host-to-core FIFO shows empty and the core-to-host FIFO full until both sides are clear.
  Configuration, trace and the CPU's path are not affected.

At power-on ``jtag_trst_n`` must be asserted with ``rst_sys_n`` or before it is released. Without
it the tck sides of the FIFOs start in an unknown state that the clk_sys side would read (an
X-propagation simulation with the TAP reset eight cycles late shows ``halt`` unknown).

Minimum reset length: ``rst_sys_n`` low for 2 clk_sys cycles, ``jtag_trst_n`` low for 2 TCK
cycles. Neither needs cycles of the other clock, because the request to the other side is held
until it is acknowledged. After the release, the window accepts a write in the first cycle
after the reset synchroniser releases (2 clk_sys edges), and the host can push once bit 34 of
the PACKET register reads 1.

Scan
----

Full scan: every flop is a scan flop, in 8 chains (``scan_in[7:0]`` to ``scan_out[7:0]``),
seven on clk_sys and one on tck with the tck chain's falling-edge flops at its head. No chain
ends on a synchroniser's first stage. In shift, ``scan_en`` opens every clock gate except the
bank gates. The clk_sys chains take the flops of one clock root after another (the always-on
branch, then the observe and the trace trunk gate), each root's flops in order of position,
so that only the chains that straddle two roots link flops whose clocks share no more than the
port's net, whose hold at fast would otherwise need delay cells.

The banks are quiet while ``test_mode`` is high, in shift and in scan capture alike, because
their enables then carry scan data:

* ``dbg_sram_512x32`` holds ``A_MEN``, ``A_WEN``, ``A_REN``, ``A_BIST_EN``, ``A_BIST_MEN``,
  ``A_BIST_WEN`` and ``A_BIST_REN`` low, whatever drives them (trace, readout or MBIST).
* The twelve bank gates take their enable ANDed with ``test_mode`` low, and their test enable
  is tied low, so ``A_CLK`` and ``A_BIST_CLK`` stop.
* The ``A_DOUT`` registers are scan flops and keep ``scan_en`` on their own gate. In capture
  they load the macro's last output, so a test program must treat what they capture as
  unknown.

The shift constraints hold the banks' ``A_DOUT`` pins by case analysis. With no clock at the
banks these pins start no timed path, and their registers' ``D`` pins would otherwise be
unconstrained endpoints. The own scan shift simulation checks that no bank clock pin sees an
edge in shift.

With ``test_mode`` low nothing of this changes the function. MBIST runs with ``test_mode``
low, as the mbist mode states.

Size
----

The hand-off sheet estimates about 31,000 cells, with 8 address comparators and 6 to 12
accepted after trial synthesis. The first synthesis at 8 comparators gave 18,676 cells in the
flat netlist (21,229 counted per unit, the configuration registers and the packer being the
largest units). Each further pair of comparators adds about 500 cells, so ``N_ADDR_CMP`` is
set to 12, the value nearest the estimate, and the planned size is corrected to 27,000 cells,
of which sign-off allows 1.5 times. At 12 comparators the flat netlist has 20,077 cells and 352,075 um2 of standard cells
(23,139 counted per unit, before scan flops, buffers and the clock tree). The per-unit counts
are recorded in the run records.

The RTL is frozen at commit 27d2e29, whose flat netlist has 20,089 cells and 351,770 um2 of
standard cells. A later RTL change needs a reason from a report, a review finding or a failing
test, and is listed in the run records with that reason. Two such changes followed, the
comparator address copies and the MBIST solid words (rows 16 and 17 of the review table), and
the flat netlist of release 1.0 has 20,224 cells, of which sign-off counts 20,222 with buffers
and ties aside, against the 27,000 planned.

Floorplan
---------

The die was derived at RTL freeze from the synthesized area at 56% starting utilization and an
aspect of 1.5:1, with the long edges north and south. It is fixed from then on. The floorplan
takes the die below as given rather than recomputing it from a later netlist, so that an RTL
change moves no edge, and the floorplan report gives the utilization that
results.

* Area: the frozen netlist's 351,770 um2 of cells and 956,639 um2 of banks (twelve of
  416.64 x 191.34 um) need 2,336,445 um2 of core at 56%. At 1.5:1 the core is
  1,872.48 x 1,251.18 um (2,342,810 um2, 1.497:1, the height rounded to whole rows), and the
  die adds margins of 10.08 um (east and west) and 11.34 um (north and south) for the edge
  bars.

  ========  ===============  ===============  ==============
  outline   width            height           area
  ========  ===============  ===============  ==============
  core      1,872.48 um      1,251.18 um      2,342,810 um2
  die       1,892.64 um      1,273.86 um      2,410,958 um2
  ========  ===============  ===============  ==============

* SRAM band: three rows along the north edge, one per segment (segment 0 at the top), and four
  columns, one per bank index, so that each 32-bit slice of the trace word serves one column.
  Columns 0 and 1 are west and 2 and 3 east of the central channel. The channel takes what the
  banks and two 20 um column gaps leave of the core width, 1,872.48 - 4 x 416.64 - 40 =
  165.9 um. The plan's 250 um assumed 31,000 cells. Rows are 80 um apart, the band is 737 um
  high, and every bank is in R0 with its pins facing south.
* The channel carries about 202 nets north to the upper segments (170 bank inputs and 32 read
  bits), 42% of its Metal2 and Metal4 tracks. The TAP sits at its north end beside the JTAG
  pins, and the mailbox, decoder and MBIST controller at its south mouth.
* Each row channel holds its banks' ``A_DOUT`` registers, placed under the bank pins.
* South of the band, about 514 um high, lie capture along the bus pins, the comparators around it,
  trigger and matrix beside ``halt``, and the encoder and packer between capture and the
  channel. The freeze flops sit at the east end.
* Pins: bus, mailbox, ``halt``, ``clk_sys`` and ``rst_sys_n`` on the south edge, the freezes on
  the east, JTAG on the north at the channel, and the DFT ports on the west.
* Routing: signals on Metal2 to Metal5, with only Metal5 free over the banks. TopMetal1
  carries power and TopMetal2 stays empty.
* Power grid: Metal1 followpins on rows that end 10 um short of every bank, Metal5 stripes of 4 um at a 22 um pitch across every bank's
  Metal4 supply stripes (with VDD stripes in the 38.8 um pin band as well as over the array),
  TopMetal1 straps of 10 um at a 75 um pitch per rail over the whole die, and a TopMetal1 bar
  at each of the five taps per rail on the north and south edges (VDD three north and two south,
  VSS two north and three south). The bars keep 2 um from the straps' ends and lie on the
  5 nm grid. The taps are the sign-off feed points.
* Spare cells: after global placement the flow adds groups of 14 spare logic cells (nand2,
  nor2, and2, or2, xor2, xnor2, a21oi, o21ai, two inverters, two buffers, a 2:1 mux and a
  flop with asynchronous reset) with four tie-low cells, each group 28.8 x 7.56 um in two
  rows. The groups cover the placed logic by query so that every logic cell lies within
  150 um of a group's centre, the row channels and the central channel included, and the
  spare logic cells are at least 2% of the logic cells. Their use for metal-only fixes is
  given in the Saffron-DBG integration notes (section Spare cells and metal-only fixes).
* Decap: before detailed routing, sg13g2_decap_8 and decap_4 (35.5 and 17.9 fF each, from an
  AC simulation of the kit's cell netlists with its models at 1.2 V and 27 C, which
  ``scripts/decap_capacitance.py`` repeats) go into the free rows where the VDD drop is
  highest, up to 0.8 nF in all, keeping 8 sites of plain fill beside every cell, so that the
  ECO's resized and added cells are legalized next to their old place. Plain fill takes the
  rest. In a trial without that margin, a resized gate next to a decap cell was pushed 153 um
  away.

Compact floorplan
-----------------

The compact die is a second die of the same netlist, the level ``saffron_dbg_compact``, in an
outline of at most 2,050,000 um2 (85% of the first die). The level has its own settings file
(``flow/compact.tcl``), which overrides the floorplan, pin, placement, global-route and thread
settings of the flow, and every stage script reads it. Figures below come from the floorplan
report and from run compact-03, which placed the die and routed the placement globally
(``make route-estimate``).

* Outline: at 1.5:1 the goal allows a die 1,169.0 um high. Whole rows give 309 rows
  (1,168.02 um), and 1.5 times that is 3,650 sites (1,752.00 um). With release 1.2's margins
  the core is 1,731.84 x 1,145.34 um (1.512:1), and the frozen netlist's 360,844 um2 of cells
  and the banks start at 66.4% of it.

  ========  ===============  ===============  ==============
  outline   width            height           area
  ========  ===============  ===============  ==============
  core      1,731.84 um      1,145.34 um      1,983,546 um2
  die       1,752.00 um      1,168.02 um      2,046,371 um2
  ========  ===============  ===============  ==============

* Bank columns: four columns across take 4 x 416.64 um and two 20 um gaps, which leaves
  25.3 um for a central channel. The 210 nets into the upper banks need about 115 um at the
  60% fill that release 1.2's channel was held to, so at most three columns fit across.
  Three columns and one gap leave 461.9 um, and the central channel becomes the logic column.
* Bank rows: twelve banks in three columns make four rows, 765.4 um of banks. With a channel
  below each R0 row the band would be over 1,000 um high and leave about 140 um south of it
  for capture, the comparators and the bus pins. The rows are paired instead: an R0 row over
  an MX row face their pins into one shared channel, and the pairs stand back to back. Two
  channels of 73.3 um and a 9.0 um gap (the row grid rounds the 71.82 and 7.56 um settings
  up) make a 922.3 um band and leave 213 um of rows south of it.
* Data flow: a column holds one segment, so a trace word writes the four banks of one column,
  and each segment's enables and bank clock gate serve one column. A row holds one bank index,
  so bit slice k of the trace word runs along one channel to the three banks of row k. Rows 0
  and 1 (slices 0 and 1) share the upper channel, rows 2 and 3 the lower one. Segments 0 and 1
  are west of the logic column and segment 2 east of it.
* Row channels: each bank's ``A_DOUT`` registers sit in the two rows beyond its halo, and its
  input drivers in the next two (rows 3 and 4), so the two sides take eight of the channel's
  14 rows. Every read word leaves a channel at its mouth on the logic column, where the
  readout mux and the MBIST controller sit. A mouth's nets can use only Metal3 and Metal5
  inside the channel, since a net on Metal5 over a bank has no way down to a pin. The west
  mouths carry 226 nets (the input nets and read words of four banks) on 239 tracks at the
  floorplan's 30% reserve (94%), or 78% of what global routing leaves with its reserves of 0.2
  on Metal3 and 0.1 on Metal5. The east mouths carry 158 (66%). These mouths are the
  tightest places of the die, and detailed routing is the test of them.
* Logic column: 461.9 um between the bank columns. The 210 nets to the banks use 16% of its
  1,347 Metal2 and Metal4 tracks. The TAP sits at its north end under the JTAG pins.
* Logic region: the south region has 366,596 um2 of rows, the logic column 412,336 um2 and
  the row channels 126,773 um2, 905,705 um2 in all. At placement the cells took 487,342 um2,
  53.8% of the rows (south 55.8%, column 55.0%, channels 44.3%, where the registers at the
  pins, the bank drivers, a tie cell for each tied bank pin and the spares are placed outside
  global placement's 25% limit). Release 1.2's cells grew by 15% from placement to its final
  netlist, which here gives about 561,000 um2 after repair, 62% of the rows. Global placement
  aims at 65% and runs without its routability mode, whose congestion estimate counts the
  tiles over the banks (48% of the core here). In run compact-01 that mode inflated cells by
  14% over ten rounds without nearing its target, and the placement then diverged.
* Pins: 147 on the south edge (112 bus inputs, ``mbox_hrdata``, ``halt``, ``clk_sys`` and
  ``rst_sys_n``), with ``clk_sys`` and ``rst_sys_n`` held to the middle 60 um of the edge and
  the rest placed against the logic, the six JTAG pins on the north edge above the logic
  column, and the two freezes on the east edge and the 18 DFT ports on the west edge, both
  within the south region's rows.
* Paths: the first cell of every bus input lies within 202 um of its pin (release 1.2:
  82 um), well inside the 3.88 ns from pin to flop. The registers of the match-to-halt stages
  lie within 763 um of ``halt`` (release 1.2: 615 um), each stage with a whole cycle. The
  longest nets run from the logic column to the far ends of the west channels, about 860 um,
  and each bank input has its own driver there. The global route of the placement has no
  overflow and reads -0.28 ns at a packer staging register and -0.24 ns at a trigger counter,
  before any repair on routed wires.
* Clock trees: the farthest bank clock pin is 1,645 um from the ``clk_sys`` pin along the
  axes (release 1.2: 1,845 um). The trees keep release 1.2's structure and targets. On the
  extracted wires of run compact-03 the clock pins of banks 2_3 and 2_1 came out 0.2 to
  0.3 ns earlier than the tree step's estimate put them, 0.626 ns ahead of the latest
  register. The compact level's ECO therefore begins, after its electrical step, with a
  step that puts ``sg13g2_buf_2`` stages at any bank clock pin more than 0.45 ns ahead of the
  latest register at slow, one for each 0.09 ns, and lets the hold step after it repair the
  banks' inputs (run compact-04: four buffers, skew 0.438 ns). On the repaired netlist the
  tree step's pads above bank 1_2 also delayed the ``A_DOUT`` registers on the same branch,
  so a step before it takes tree pads out above the latest sinks, each only while no sink
  below it becomes earlier than the earliest one, until the sinks lie within 0.45 ns (run
  release-2.1: five pads out and one bank clock buffer in, skew 0.439 ns).
* Power grid: release 1.2's grid on the new outline, 23 pairs of TopMetal1 straps. An MX bank
  keeps its ``VDD!`` band at its north edge, where the Metal5 VDD stripes at 157 and 179 um from
  its south edge cross it, so the macro grid needs no change, and every bank gets the same
  number of vias to its supply stripes in either orientation. The taps lie at 175.2, 525.6,
  876.0, 1,226.4 and 1,576.8 um on the north and south edges, VDD three north and two south.
  An IR estimate of run compact-02's placement at 72.5 mW (about the MBIST peak) gave
  5.77 mV on VDD and 6.73 mV on VSS, against 8.17 and 5.70 mV for release 1.2's placement,
  all far inside the 19.2 mV limit.
* Spare cells: release 1.2's groups and reach. At the spare stage, 54 groups (756 spare
  logic cells, 2.55%) reached every logic cell within 119.8 um.
* Decap: what the free rows hold after routing with the 8-site margin beside every cell, about
  a third of release 1.2's 0.79 nF by the area left.

The outline cannot shrink much further. The width holds three bank columns and a logic
column that takes the channel units and the encoder and packer, and the height holds the band
and a south region for capture along the bus pins. The west channel mouths already carry 94%
of their tracks, so the band cannot lose height. Each 5% off the die takes about 100,000 um2
from the 905,705 um2 of rows, which would put the cells after repair at 69%, where release
1.2's most crowded region finished at 53%.

Estimate correlation
--------------------

Release 1.2's routed database entered its ECO at -0.228 ns, on four bank ``A_ADDR[8]`` pins
that the global-route stage had timed with 0.17 to 0.29 ns to spare. We read the stage's
estimate and sign-off's extraction of trunk-09's databases side by side, net by net, to find
why.

* The record's "about half" (0.126 pF against 0.261 pF on the net of ``place7742``) was read
  in a later session that loaded the global-route database without the stage's Metal5
  capacitance, which the stage script alone set. The stage itself read 0.227 pF, 13% low.
* Routed length, vias and pin capacitance are not the cause. Routed wires are 0% to 7%
  longer than their guides, and the stage's capacitance per um is right on average on every
  layer. Its resistance is the platform's, 1.5 to 6 times the extracted 0.44 ohm/um.

  ======  ==================  =================  ===============================
  layer   stage C (fF/um)     fitted C (fF/um)   stage R against fitted (ohm/um)
  ======  ==================  =================  ===============================
  Metal2  0.169               0.158              2.54 against 0.44
  Metal3  0.183               0.191              1.54 against 0.44
  Metal4  0.166               0.170              0.63 against 0.44
  Metal5  0.183               0.182              0.68 against 0.44
  ======  ==================  =================  ===============================

* The trunks from the read stage to the bank input drivers run side by side in the channels
  and over the banks, and each extracts within about 17% of its estimate, either way, from
  its coupling to its neighbours. The area recovery of the stage had left ``sg13g2_buf_1`` on
  them at 0.8 to 1.6 ns of slew, where 15% of load costs 0.07 to 0.17 ns a stage. Five such
  stages on the ``A_ADDR[8]`` trunk made the 0.40 to 0.48 ns between the estimate and the
  extraction. No setting of the estimate alone closes that spread.

The derivative's flow takes two fixes, both from its settings file. Every estimate on routed
guides uses one layer table fitted to trunk-09's extraction over 12,720 signal nets, in the
stage and in any later session that reads its database (``flow/route_parasitics.tcl``).
After the area recovery, a buffer on a trunk to the bank input drivers that drives more than
0.08 pF goes back to ``sg13g2_buf_4``. Applied to trunk-09's databases as a trial, the two
fixes moved the ten worst bank paths of the extraction to +1.2 ns or more, with the estimate
within -0.04 to +0.12 ns of the extraction on each, the error mostly pessimistic. The
derivative's run records give the estimate and the extraction of its worst bank paths side by
side. Release 1.2's flow keeps its settings, so that its level rebuilds bit for bit.

Budgets
-------

* clk_sys 8.333 ns, setup uncertainty 0.25 ns (3%), hold 0.05 ns, 5% OCV. tck 50 ns, setup
  uncertainty 1.5 ns. Setup is met at slow (1.08 V, 125 C), hold at slow and fast.
* CPU bus inputs arrive 4.2 ns after the clock, leaving 8.333 - 4.2 - 0.25 = 3.88 ns to the
  capture flops. ``mbox_hrdata`` must leave 3.7 ns before the next edge, ``halt`` and the
  freezes 3.3 ns.
* JTAG ports have 45% of the TCK period each way for the pad ring, against the pin. The host
  drives TMS and TDI on the falling edge, so they arrive 22.5 ns after it and must meet the
  rising edge with 25 - 22.5 - 1.5 = 1.0 ns left. TDO and TDO_OE leave on the falling edge and
  are captured outside on the rising edge, with the same 1.0 ns for the tree, clock-to-output
  and buffer.
* DFT ports: ``scan_en`` and ``scan_in`` arrive and ``scan_out`` leaves within 45% of the 50 ns
  shift period (22.5 ns), chains 0 to 6 against clk_sys and chain 7 against tck, whose input
  counts from the falling edge because the chain begins with the falling-edge TDO flops.
  ``test_mode`` is static. In func and mbist the scan ports carry no data, so their setup
  checks are dropped there and their hold checks kept.
* The asynchronous reset pins are bounded by one period of the clock that they reach
  (``rst_sys_n``) and by half a TCK period (``jtag_trst_n``). Crossings between clk_sys and tck
  are bounded by one clk_sys period in each direction, and their hold checks are removed.
* IR drop: 2% of 1.2 V at 1.25 times the peak draw. Static drop scales with current, so we hold
  2 / 1.25 = 1.6% (19.2 mV) at the peak workload's own power.
* Power, standard cells only (total less macros), from the testbench's activity on the final
  netlist: idle at most 15% and watch-only at most 40% of full-load trace.

Workloads
---------

Three workloads of the testbench define the power targets. Each keeps the bus busy with one
transaction per cycle.

===========  ====================================================================================
workload     configuration
===========  ====================================================================================
full load    every comparator enabled and routed, program and data trace with timestamps, trace on
watch-only   every comparator enabled with halt routes, no trace route, ``TRACE_EN`` = 0
idle         ``DEBUG_EN`` = 0
===========  ====================================================================================

The peak draw is the greater of full-load trace (four banks enabled per word) and MBIST on all
twelve banks. The sign-off power workload is the peak one.
