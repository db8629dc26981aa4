Saffron-DBG verification notes
==============================

``saffron_dbg`` is verified at its ports by one self-checking testbench,
``tb/saffron_dbg_tb.sv``, written from the Saffron-DBG specification and the Saffron-DBG
interface. It drives the CPU bus, the mailbox window and the TAP, and checks ``halt``, the
freezes, ``mbox_hrdata``, the JTAG outputs and the registers and buffer read back through
packets. Several runs take their stimulus and expected results from the cases that the
reference model writes into ``tests/cases/``.

Bench runs
----------

===========================  ==============================================================
run                          what it checks
===========================  ==============================================================
``test=workload``            full-load trace against the model, and the throughput figures
``test=watch``               the watch-only workload against the model
``test=idle``                debug disabled under the watch workload's bus traffic, with
                             the outputs and ``mbox_hrdata`` held quiet
``test=mbist``               a clean MBIST run, the requests that meet it, the buffer
                             afterwards, and a start dropped under MBIST with ``TRACE_EN``
                             cleared before the run ends, whose ``START_DROPPED`` must hold
                             until ``CLEAR`` clears it
``test=jtag``                IDCODE, BYPASS, packets over JTAG, a host that stops
                             mid-readout, messages both ways, a push not taken although
                             an entry was freed before its Update-DR, a packet from
                             each side answered within a bound while the other side
                             keeps sending messages to it, and a host message that is
                             refused while a CPU ``BUF_READ`` waits for inbox room but
                             delivered once that packet has started, with a second CPU
                             packet still stored behind it, and a host message refused
                             when it runs after a CPU ``BUF_READ`` whose ``REG_READ``
                             behind it waited for inbox room, fits again and has not
                             started
``test=window``              the window from reset with debug disabled, a halt, messages,
                             a window overflow in mid-packet, and ``MBOX_STATUS`` read
                             right behind a window write, a dropped write and an
                             ``MBOX_CLEAR``
``test=trace``               six trace cases against the model (one with a sync due in
                             FLUSH, which must be held back so that the last group is
                             written), a start after a readout, a start racing a readout,
                             a start mark against ``BUF_READ`` and ``MBIST`` packets
                             answered ERROR from either source, swept over every edge from
                             the packet's store to its response, a start at the edge
                             that executes a valid ``BUF_READ``, which is dropped, and
                             ``STATUS`` read across the end of a two-word FLUSH
``test=halt``                every comparator, each with ``RANGE`` set and fetches at and
                             around both bounds, the halt latency with 0 to 3 wait states,
                             sequences, counters, debug disabled and enabled mid-stream, the
                             event masks cleared in the cycle after an event, and
                             ``STATUS.FLAG`` set through matrix output 7 with no packet in
                             flight
``test=resets``              each reset alone in mid-traffic, both at their minimum length,
                             each reset in every cycle of a crossing, and a PACKET scan
                             held in Pause-DR across ``rst_sys_n``, whose push is not taken
``test=random +seed=1`` and  random model cases
``test=random +seed=2``
===========================  ==============================================================

SRAM enables
------------

The specification allows no enabled bank in idle or watch-only, and at most one enabled
segment in any cycle while tracing. The bench checks this at the pins of the twelve banks in
every clk_sys cycle of every run, from the end of the power-on sequence to the verdict. A bank
counts as enabled while its ``A_MEN`` or ``A_BIST_MEN`` is high or unknown. ``A_WEN`` and
``A_REN`` are shared by all twelve banks, and the kit's datasheet gives no operation while
``A_MEN`` is low, so they count only in idle and watch-only, where every enable pin of every
bank must stay low.

===============================  ==============================================================
run                              rule
===============================  ==============================================================
``test=idle``, ``test=watch``    no bank enabled, and every read and write enable low
``test=mbist``                   ``A_MEN`` low on every bank while any bank has ``A_BIST_EN``
                                 high, and the rule below in the other cycles
every other run                  the enabled banks lie in one segment
===============================  ==============================================================

Two more rules on the bank pins are checked outside the bench. The guard cycle on each side
of an ``A_BIST_EN`` change is asserted at every bank by the MBIST fault-injection test (MBIST
coverage notes, Guard cycles at the banks). That no bank is enabled or clocked in scan shift
is checked by the scan shift script on the final netlist (sign-off scripts notes, Scan shift).

MBIST enables all twelve banks and is not tracing, so the cycles with ``A_BIST_EN`` high are
left out of the segment rule. A trace start or a readout during MBIST would show there as
``A_MEN`` high. A readout enables one bank, so the segment rule holds in every cycle of the
other runs, and we apply it to the whole run rather than only between a trace start and the
end of its flush, which the bench cannot see cycle by cycle.

The bench may not name anything inside the design, and sign-off counts a ``bind`` in its
files as reaching inside. The banks are therefore simulated by ``tb/sram_bank_model.sv``, a
model of ``RM_IHPSG13_1P_512x32_c2_bm_bist`` that wraps the kit's behavioural core unchanged
and writes its enable pins into a package of the bench. Each bank takes its number from its
instance name (``u_bank_<segment>_<column>``), which the RTL and the flattened netlists share.
The sign-off configuration must name this file as the macro's model. Without it, or with a
bank that does not report, every run fails at its start with "SRAM enables cannot be checked".

Each run prints ``FIGURE sram_checked_cycles`` and ``FIGURE sram_enabled_cycles``, the cycles
checked and those with a bank enabled outside MBIST. In run release-2.1 the figures were the
same on the RTL, on the synthesized netlists and on the routed netlists of both dies, and no
cycle failed.

=========================  ==============  ==============  ===========
run                        cycles checked  banks enabled   under MBIST
=========================  ==============  ==============  ===========
``test=workload``          9,022           1,709           0
``test=watch``             5,142           0               0
``test=idle``              3,230           0               0
``test=mbist``             24,032          13              22,532
``test=jtag``              78,088          52              0
``test=window``            12,437          0               0
``test=trace``             76,960          4,870           0
``test=halt``              56,441          0               0
``test=resets``            47,574          33              0
``test=random +seed=1``    3,421           21              0
``test=random +seed=2``    3,421           317             0
=========================  ==============  ==============  ===========

To see the check fail, we gave a scratch copy of the RTL a second segment enable: bank 4
(segment 1, column 0) took ``bank_men[4] | bank_men[0]`` on its ``A_MEN``, so every access to
bank 0 also enabled a bank of segment 1. Seven runs failed, the first in ``test=trace`` at the
first trace word, while the RTL's own ownership assertions stayed quiet because they read the
enables ahead of the bank instances::

  ERROR 5692.1 ns cycle 683: SRAM banks 01f enabled, in segments 011 (A_MEN 01f, A_BIST_MEN 000)

A second copy with ``A_MEN`` of bank 5 tied high failed ``test=idle`` at the first cycle
checked (cycle 353, "SRAM enabled in idle: banks 020 enabled"). Neither change is in the RTL.
Since route-04, sign-off's bench, coverage and mutant runs and the power script's runs all
simulate the banks with this model.

Mutants
-------

The sign-off command plants mutants in copies of the RTL and counts one as caught when a run
fails or hangs. A mutant that survives gets a better test. When it changes nothing that the
specification defines at the ports, it stays a survivor and is listed below with the reason.
The RTL is never changed to remove one.

Five mutants survived the draw of the frozen RTL in route-02's run. For each we worked out from
the specification what the change could break at the ports, and found nothing that a test could
check. In the runs of route-04 and release 1.0, on the RTL with the address copies and the
MBIST solid words, mutants 5, 28 and 100 survive and sign-off counts mutants 25, 94 and 103 as
equivalent, so 28 of 30 and 19 of 20 are caught. In run tree-01 and the release run of 1.1, on
the same RTL and bench, mutant 25 is set aside by sign-off's rule without proof and redrawn, and
28 of 30 and 19 of 20 are caught, with mutant 103 surviving in tree-01 and in the ``--release``
run of 1.1 because its equivalence proof did not finish in time on a loaded machine.

Release 1.2 changes the RTL (trunk gates, revision ties, test-mode strobes), and the draw
changes with it. In run trunk-05 and in CI, mutants 1, 6 and 28 survive over all modules and
104 in control logic: 27 of 30 and 19 of 20 are caught in trunk-05, and 26 of 30 in the CI run
of commit d4c6340, where mutant 25 also survived. Mutants 6, 25, 28 and 104 are the changes
that release 1.1 listed as 5, 25, 28 and 100. Mutant 1 is new, and it shows a gap in the bench.
In run trunk-09 and in both runs of its release run (release-1.2b), on the same RTL and bench,
mutants 1, 6, 25 and 28 survive over all modules and 104 in control logic: 26 of 30 and 19 of
20 are caught. The bench is locked for release 1.2, and no test was added for any of them.

After release 1.2, ``test=halt`` gained a case for mutant 1, described below the table. We
ran sign-off's mutant check twice on that bench and the unchanged RTL. In both runs mutant 1 is
caught by ``test=halt``, mutants 6 and 28 survive over all modules and 104 in control logic,
and mutant 12 is set aside by sign-off's rule without proof and redrawn. Mutant 25 was set
aside in the same way in the first run and survived in the second, where that analysis did not
finish. The first run caught 28 of 30 and the second 27 of 30, with 19 of 20 in control logic
in both.

Release 1.3 keeps release 1.2's RTL and adds its change as a patch, and its ECO level draws
its own mutants from the patched RTL with the patched bench. In run release-1.3, release 1.2's
level caught 27 of 30 and 19 of 20 (mutants 6, 25 and 28 and, in control logic, 104 survive),
and the ECO level 28 of 30 and 19 of 20 (6 and 28, and 104). Run rev2-01 gave the ECO level the
same result.

Release 2.0 changes the RTL again, and the draw with it. In the CI run of commit a0add82 and
in the first sign-off of run release-2.0, mutants 6, 26, 27 and 30 survived over all modules
and 104 in control logic, with 108 surviving in CI as well. Mutant 26 changes an outcome that
the specification fixes, so ``test=jtag`` gained the checks described below the table, and in
the second sign-off of run release-2.0 it is caught: 27 of 30 and 19 of 20, with mutants 6, 27
and 30 and, in control logic, 104 surviving. Mutants 27, 30 and 108 are the changes listed
below as 25, 28 and 103.

Release 2.1 changes the decoder's buffer claim, and the draw with it. Mutant 104 is caught by
``test=trace`` since the check described below the table was added. In the sign-off of run
release-2.1, on both dies, mutants 6 and 28 survived over all modules and none in control
logic, so 28 of 30 and 20 of 20 were caught. The ``--release`` runs caught as many, with
mutants 6 and 28 surviving on the first die and 6 and 31 on the compact die. Mutants 28 and 31
are the changes listed below as 25 and 28.

.. list-table::
   :header-rows: 1
   :widths: 6 9 25 60

   * - mutant
     - draw
     - change
     - why it survives
   * - 1
     - all
     - The hold term of the trigger root gate's enable is inverted (``active | !active_q``).
     - Caught by ``test=halt`` since the case described below was added. While the trigger is
       armed nothing changes. When every ``EVT`` mask is cleared with debug enabled, the gate
       closes at once instead of one cycle later, and ``active_q``, which is clocked behind the
       same gate, keeps it closed. An event that fired in the last armed cycle then stays at the
       matrix inputs until a ``SEQ`` or counter write, a sequencer reset or a counter clear
       opens the gate. Release 1.2's bench had no case that cleared the masks in the cycle after
       an event, which was a gap in the bench and not a change that the specification leaves
       free.
   * - 26 (2.0)
     - all
     - The CPU's waiting flag in ``dbg_config`` drops once the waiting packet fits, not once it
       starts (``~start_cpu`` stuck at 0).
     - Caught by ``test=jtag`` since release 2.0's checks were added. A host MESSAGE that the
       decoder starts after the CPU's packet fits again but before it starts is delivered,
       where the specification refuses it.
   * - 6 (5 in 1.1)
     - all
     - The clock into the gate of bank 5 (segment 1, column 1) is inverted, so the bank is
       clocked on the falling edge of clk_sys.
     - Every bank input comes from a flop on the rising edge and is steady through the cycle,
       so the bank writes and reads the same words half a cycle early. Its ``A_DOUT`` reaches
       the ``A_DOUT`` register one edge early and is held there. In a readout the next read of
       that bank comes several cycles later, and in MBIST a fault-free bank returns the same
       word on every read that follows a read. Buffer contents, readout data and MBIST results
       are unchanged. What changes is timing (the bank's inputs get half a period), which is a
       matter for static timing, not for a zero-delay bench.
   * - 25
     - all
     - The root gate of address comparator 0 stays open.
     - The match flop's input already contains ``ENABLE`` and ``DEBUG_EN``, so with its clock
       running it loads zero in every cycle in which the closed gate would have held zero. Only
       clock power changes. Power is judged on the final netlist by the project's power script,
       not by the bench.
   * - 28
     - all
     - ``done_seen_q`` in ``dbg_config`` loses its reset.
     - The flop delays ``MBIST_STATUS.done`` by one cycle, and the rising edge of ``done`` sets
       ``STATUS.MBIST_DONE``. Every ``rst_sys_n`` also clears ``done``, and the internal reset
       spans at least two clk_sys edges because of the reset synchroniser. The flop's gate is
       open while ``done`` and ``done_seen_q`` differ, so it loads zero within the reset.
       ``done`` can rise again only after a complete run of 11,268 cycles.
   * - 104 (100 in 1.1)
     - control
     - The packer signals the end of the flush one cycle after the flush request, whatever is
       left in staging.
     - Caught by ``test=trace`` since the case described below the table was added. With more
       than 16 bytes staged, the trace reaches STOPPED at the edge at which the second, padded
       word is written, instead of one edge later as the specification states. Buffer contents
       and ``TRACE_PTR`` are unchanged.
   * - 103
     - control
     - The gate of the ``A_DOUT`` registers stays open whenever the buffer clock runs.
     - The registers are then also clocked while the trace owns the buffer. A bank's ``A_DOUT``
       changes only on a read, and every read lies in a readout or an MBIST run, when the gate
       is open anyway. The extra edges reload the value already held, so readout data and MBIST
       compares are unchanged and only power rises.

No check was added to the bench for mutants 6, 25, 28 and 103. A check on the phase of a bank
clock, or on a clock gate that only saves power, would test the RTL rather than the
specification.

The case for mutant 104 is part of ``test=trace``. The specification fixes the edge at which
the trace is ON after a start fetch, the cycle in which FLUSH begins after a stop fetch with
``POST_COUNT`` 3, and STOPPED from the edge after the padded word's write. The edge at which a
window ``REG_READ`` of ``STATUS`` sees the state is not documented, so a first sweep places the
read against the start and a second moves the same read across the end of a FLUSH with 24
bytes staged. The write edge is taken from the banks' ``A_MEN``, because the trace latency to
the buffer is free. A copy of the RTL with the mutation fails::

  ERROR 636573.8 ns cycle 76383: STATUS read 4 edges after FLUSH began, padded word written 4 edges after it: STATUS 00000010, expected TRACE 3 and OWNER 1

The case for mutant 1 is part of ``test=halt``. Comparator 0 has a mask of zero and matches
every transaction, and event 0 is routed to ``dma_freeze``, ``timer_freeze`` and
``STATUS.FLAG``, with counter 0 and the sequencer (S0 to S1) on event 0. The CPU writes the
packet that clears ``EVT[0]`` in an unbroken stream of transactions and keeps reading
``MBOX_STATUS`` until the response is in the inbox. Event 0 therefore fires in the cycle before
the write, at whichever edge the decoder executes it. After the response, the specification
allows no event, and the case checks that:

* ``CNT_VALUE[0]`` and the sequencer state (S1) hold across 16 more fetches
* a ``CLEAR`` of both freezes and ``FLAG`` leaves them low at the ports and in ``STATUS``
* a halt route from event 0, armed afterwards, does not raise ``halt``

A copy of the RTL with the mutation fails ``test=halt`` at the second check, and the ``STATUS``
and ``halt`` checks fail after it::

  ERROR 379219.8 ns cycle 45503: freezes after CLEAR with EVT[0] cleared: {timer,dma} = 11

The same run passes on the RTL, and the other ten runs pass on both.

The checks for mutant 26 are part of ``test=jtag``. In one, the CPU's ``REG_READ`` waits
behind its own ``BUF_READ`` for inbox room, the CPU reads the inbox so that the ``REG_READ``
fits again before the ``BUF_READ`` ends, and a host MESSAGE completes meanwhile, so that the
decoder's alternation starts the message between the two CPU packets. A bisection over the
CPU's start against the message's Update-DR finds a try with that order, and the message must
be refused. A copy of the RTL with the mutation delivers it and fails::

  ERROR 653691.8 ns cycle 78437: offset 7: host message delivered after the CPU's BUF_READ although the REG_READ behind it had waited for inbox room and had not started

The other check catches the flag held after its packet starts: a host message started
between a started CPU ``BUF_READ`` and a second CPU packet must be delivered. The host's own
flag has no such check, because a waiting host packet starts in the first cycle in which its
response fits, which leaves a CPU message no room anyway.

One more mutant, comparator 10's range compare inverted, survived one sign-off run and was
caught in another, so the bench had caught it only by chance. ``test=halt`` now sets
``RANGE`` on every comparator and checks each probe around both bounds. The check fails on a
copy of the RTL with that mutation (all twelve probes of comparator 10), and the mutant is
caught in the full sign-off run of route-02.

What was run
------------

The sign-off run of release 1.0 passes the bench, coverage and mutants checks on the RTL and
bench of commit ef4f776. All 11 runs pass on the RTL and on both netlists, coverage reaches
98.4% of lines and 97.0% of branches, and 28 of 30 mutants are caught over all modules and 19
of 20 in control logic. The full sign-off run of route-02, on the frozen RTL before the
address copies and the solid words, had caught 27 of 30 and 18 of 20.

Each of route-02's five survivors was also planted by hand in a scratch copy of the frozen RTL,
one mutation per copy, and the eleven runs were repeated on it, once from an all-zero start and
once from an all-ones start. The all-ones build leaves out the RTL's assertions, because from
that start the MBIST guard assertion fires at the first edge, before the reset has acted. Every
change of ``mbox_hrdata``, ``halt``, ``dma_freeze``, ``timer_freeze``, ``jtag_tdo`` and
``jtag_tdo_oe`` was recorded and compared with the unmutated RTL.

.. list-table::
   :header-rows: 1
   :widths: 8 20 20 52

   * - mutant
     - runs passing
     - port records
     - further check
   * - 5
     - 11 of 11, both starts
     - identical in all 11
     - none
   * - 25
     - 11 of 11, both starts
     - identical in all 11
     - none
   * - 28
     - 11 of 11, both starts
     - identical in all 11
     - An MBIST run, three more each after a ``rst_sys_n`` at a different cycle, and a fifth
       after a ``CLEAR``, from both starts. ``MBIST_DONE`` is clear after each reset and set
       after every run, as on the unmutated RTL.
   * - 100
     - 11 of 11, both starts
     - identical in all 11
     - From the all-zero start, every buffer write (pointer, word and cycle) is the same in the
       trace, workload, jtag and random runs, and STOPPED comes one cycle earlier in each
       two-word flush.
   * - 103
     - 11 of 11, both starts
     - identical in all 11
     - none

Gate-level simulation of the mutants and a bench with faults injected into the banks were not
run. The MBIST fault-injection test in ``tests/mbist/`` connects ``dbg_mbist`` to behavioural
memories without ``dbg_trace_buffer``, so mutants 5 and 103 are outside its reach.

Limits of the repair checks
---------------------------

The checks added for the repairs of releases 2.0 and 2.1 each failed on the RTL before the
repair and pass after it. They cover less than the rules they stand for:

* ``MBOX_STATUS`` behind a window write is checked after header writes and an
  ``MBOX_CLEAR``, not after data writes, and bit 8 is not checked there.
* The push whose scan captured bit 34 = 0 relies on a fixed order of which scans capture 0,
  which the check verifies as its setup, so a change of that order fails the run rather than
  passing it.
* A ``rst_sys_n`` that reaches the TCK side through its synchroniser only after Update-DR
  lets that push be taken, and its word is lost with the FIFO. The interface specification
  states this bound, and no test covers it.
* The wait bound is checked with 1-word messages, a ``BUF_READ`` of count 3 and one ratio of
  TCK to clk_sys. In the CPU direction the CPU reads one inbox word for each message that the
  host tries, so the competition is forced rather than free-running.
* The checks for mutant 26 take the ``BUF_READ``'s execution time from a first pass on the
  same RTL and expect buffer locations 0 to 2 to be non-zero. The host's own waiting flag has
  no check.
* ``trace_flush_sync`` covers one stop position (the sync falls due with the last traced
  group) and one way of ending (``POST_COUNT`` 3). The position one group earlier is checked
  only by the model's unit test, and an end by clearing ``TRACE_EN`` or with ``POST_COUNT`` 0
  is not checked.
* ``START_DROPPED`` is the only gated register that the bench checks after its gate closes.
  The other registers on gated clocks that set a status bit or drive another unit were read
  for the same fault, and none was found apart from the packer's staging in the cycle after
  FLUSH.
* The start against packets answered ERROR is swept for four CPU packets (``BUF_READ`` of
  count 0, past location 6,143 and of length 1, ``MBIST`` of length 1) and for one host packet
  (``BUF_READ`` past location 6,143) at one ratio of TCK to clk_sys. A start four edges after
  the CPU packet's store would need the fetch and the packet's last word to complete in one
  cycle, which one bus master cannot do, so only the host sweep covers that distance.
* The specification does not say whether ERROR or REFUSED wins for an invalid ``BUF_READ``
  or ``MBIST`` while the owner is not idle. The sweeps accept REFUSED only where the start
  may come before the packet's execution, and the repaired RTL answered ERROR in every try.
* The documents place the edge that executes a valid ``BUF_READ`` only between its store
  and its response, so the check finds it as the first start edge at which the packet is
  answered OK. A design that started the trace and refused the readout at that edge would
  move the boundary one edge later and still pass. A valid ``MBIST`` at the start's edge is
  not checked, because each try costs a full MBIST run.
* The end of FLUSH is checked for one case (``POST_COUNT`` 3, 24 bytes staged, CPU reads). It
  assumes that a ``REG_READ`` executes at the same distance after its store in both sweeps and
  that ``STATUS.TRACE`` and ``STATUS.OWNER`` change in the same order against a read. An end by
  clearing ``TRACE_EN`` or with ``POST_COUNT`` 0, and a FLUSH with 16 bytes or fewer staged,
  are not checked.
