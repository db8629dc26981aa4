Saffron-DBG design review
=========================

The plan of ``saffron_dbg`` was reviewed against the partition hand-off sheet before design
work, by working concrete cases through it and recomputing its budgets. Each of rows 1 to 15 is
a case that failed against the plan, with the fix now in the Saffron-DBG specification. Rows 1
to 9 are the findings of that review, and rows 10 to 15 are further cases that failed against
the plan. Rows 16 to 19 come from the same kind of review of four later changes for timing
closure and MBIST coverage, and give the failing case or, where none was found, the case worked
through, with the next routed run's sign-off named where only that run can show the result.
Rows 20 to 24 are the findings of a review of the balanced clock tree plan of release 1.1
(Saffron-DBG specification, Clock tree) by one reviewer, made before the first full run of that
plan. Rows 25 to 33 are the findings of a review of the release 1.2 plan (trunk gates, banks
quiet in test mode, revision cells, spare cells and decap) by one reviewer, made before the
first run of that plan. Row 34 is a fault found by reading release 1.2 (its README, run
records, RTL and layout picture), which the metal change of release 1.3 fixes. Rows 35 to 41 are
the findings of a review of that change's plan (Saffron-DBG release 1.3 metal change) by one
reviewer, made before the first full run of the change. Rows 42 to 49 are the findings of a
review of the compact derivative's floorplan plan (Saffron-DBG specification, sections Compact
floorplan and Estimate correlation) by one reviewer, made with the requirements before the
derivative's first full run, on the plan and its placed database of run compact-02. Every other covering test named here has run and passes on the RTL, the
bench through the sign-off bench check. Bench runs are runs of the top-level testbench with the
named ``+test=`` value.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 38 20

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - After ``rst_sys_n`` debug is disabled and the capture gate is closed, so a CPU write to
       the window is never registered and the CPU can never send the packet that enables debug.
       Window reads return whatever the frozen address flops select.
     - high
     - Window decode and window registers are in ``dbg_mailbox`` on a branch that runs whenever
       the clk_sys domain is out of reset, with register gates below it.
     - bench run test=window: the unit is configured through the window from reset with debug
       disabled
   * - 2
     - A packet compressed against a dropped packet is rebuilt against the wrong address, and
       every later address is wrong. After a wrap the oldest word starts mid-packet with no full
       address.
     - high
     - A drop invalidates the compression reference. The packer drops until a self-contained
       group and writes an overflow packet ahead of it. A word-aligned sync packet with full
       address and timestamp follows every 64 words.
     - bench run test=trace (cases trace_overflow and trace_wrap), buffer compared byte for byte
       with the model, whose decoder parses it back
   * - 3
     - The alignment delay sat behind the trace-on gate, so the triggering transaction was lost
       at a start. At a stop only full words were written, so with a post-trigger count of 0
       the trigger's own packet never reached the buffer.
     - high
     - The delay line has its own gate (start route armed or trace active). Start and stop
       travel as marks on the transaction. The packer pads and writes the open word at every
       end of trace. Count and staging as in rows 10 and 13.
     - bench run test=trace, with post-trigger counts 0 and 24 and halt on the same
       trigger
   * - 4
     - The host halts the CPU and sends it a 5-word message. The decoder waits on the full
       inbox and the release packet waits behind it. With TCK stopped the return FIFO never
       drains. A reset or a dropped window word in mid-packet misaligns every later word.
     - high
     - Header flag on every word. The decoder starts a packet only when its response fits and
       otherwise serves the other source. A message to a full or reset destination is refused.
       Buffer reads and messages are at most four words. A mid-packet header, a gap or a source
       reset aborts the packet.
     - bench runs test=window (message to a halted CPU then release, window overflow
       mid-packet), test=jtag (host stops mid-readout), test=resets (rst_sys_n mid-packet)
   * - 5
     - Write A completes its data phase in the cycle of fetch B's address phase, so a two-step
       sequence on A then B sees both events at once, steps once and never halts. A counter
       adds 1 for 2 events.
     - high
     - Comparators judge one completed transaction (address and data phase) per cycle. Cycle 0
       of the halt latency is the completion cycle.
     - bench run test=halt, with 0 to 3 wait states
   * - 6
     - A trace start armed before MBIST fires during it. The packer enables four banks while
       ``A_BIST_EN`` is 1, the writes are lost and twelve banks are enabled. ``A_BIST_EN`` falls
       during a write, and a readout during MBIST returns march data.
     - high
     - One buffer owner at a time. MBIST and readout start only from idle, and a trace start
       during readout or MBIST is dropped and flagged. One guard cycle with both enables low on
       each side of an ``A_BIST_EN`` change. ``A_CLK`` and ``A_BIST_CLK`` on one gated net.
     - bench run test=mbist (trace start and readout during MBIST), with the RTL's segment and
       guard-cycle assertions on every run
   * - 7
     - Debug is disabled with a counter route armed. Capture freezes on a valid fetch while the
       comparator gate stays open, so the counter runs on at 120 MHz and halts with nothing
       observed, again after re-enable.
     - medium
     - The capture valid flag is on the ungated branch. A root gate closes one cycle after its
       enable falls, and its valid, match and event flops load zero in that cycle.
     - bench run test=halt (debug disabled mid-stream with a counter route, then re-enabled)
   * - 8
     - TMS and TDI are driven on the falling edge. With 45% of the period for the pad ring they
       leave 1.0 ns to the rising edge, while a full-cycle constraint shows 25 ns of false
       slack.
     - medium
     - TMS and TDI are constrained from the falling edge. The TAP is one-hot with TMS as the
       last select, and its port flops sit at the north pins. TDO leaves from a flop on an
       inverted TCK branch.
     - sign-off timing of the routed design in every mode (runs route-01 and route-02): the
       JTAG paths meet; every bench run drives TMS and TDI on the falling edge
   * - 9
     - With a solid background both bits of a neighbouring pair in one word are always written
       alike, so a coupling fault from bit 7 to bit 8 is never seen. A second background pass
       does not fit in 12,000 cycles.
     - medium
     - The background is 0x5555_5555 and its complement, so neighbouring bits of a word always
       hold opposite values within the 22 operations per address. Which intra-word coupling
       faults this detects is shown by test.
     - MBIST fault-injection test in tests/mbist/: 108 of 140 fault cases detected; the 32
       missed cases, all coupling within a word, are listed misses
   * - 10
     - A post-trigger count in transactions never ends while the CPU is halted, so the trace
       never stops and the buffer stays owned.
     - high
     - The post-trigger count runs in clk_sys cycles, idle bus cycles included.
     - bench run test=trace: POST_COUNT 24 with halt on the stop trigger, the trace reaches
       STOPPED and is read while the CPU is halted
   * - 11
     - A CPU halted with an unfinished packet in the window input left the decoder waiting on
       that source, which locked the host out.
     - high
     - A packet executes only when all its words are stored at its source. Requests are at most
       four words and the window input has four entries.
     - bench run test=window: a CPU header followed by a halt before its data word, then host
       packets
   * - 12
     - After a reset of one FIFO side the pointer and the reset indication crossed in separate
       synchronisers, so the other side could see a stale pointer and execute an old packet.
     - high
     - The pointers cross through four stages and the reset request and acknowledgement through
       two. The request blocks reads and writes on both sides, and the handshake's round trip
       keeps each side blocked for at least five of its own edges after the other side has
       cleared, which flushes the pointer synchronisers.
     - bench run test=resets: each reset in each cycle of a transfer, and jtag_trst_n with
       non-zero host-to-core pointers
   * - 13
     - A trace start right after a trace stop cleared the staging register before the padded
       last word of the first trace was written, so the end of that trace was lost.
     - medium
     - The trace clocks run until the padded last word is written. Staging is cleared at the arm
       and never at a start, and a new trace needs a new arm.
     - bench run test=trace: a new arm and a second trace right after a stop
   * - 14
     - Debug enabled during a transfer's wait states paired that transfer's data phase with an
       old address.
     - medium
     - The valid flag stays zero until a transaction completes whose address phase was captured
       with the capture clock running.
     - bench run test=halt: debug enabled during the wait states of a transfer, no false halt
   * - 15
     - A checkerboard used only in the descending MBIST elements changed a word's background
       between elements, so those elements no longer ran March SS on each bit and coupling
       faults between words were lost.
     - medium
     - Every address keeps one background and its complement through all six elements.
     - MBIST fault-injection test in tests/mbist/: all 40 cases of coupling between words
       detected
   * - 16
     - No failing case. The six copies of the data phase address (``compare_addr``, one per
       comparator pair) share the reset, gated clock and ``hready_q`` enable of ``txn_addr``, so
       with wait states, after a reset and around a change of ``DEBUG_EN`` every comparator pair
       sees the address that the data comparators and the encoder see, in the same cycle. A
       transaction that completes in cycle 0 is loaded at edge 1, matched at edge 2 and halts
       at edge 4. In the netlist, register merging folds the unkept ``txn_addr`` into the copy
       of pair 1 (flops named ``g_addr_cmp[2].u_comparator.txn_addr``), which therefore also
       drives the encoder's delay line and the data comparators' lane selects, and the design
       gains 160 flops rather than 192. All of them are behind two gate levels, 97.2% of the
       4,471 flops are behind a gate, and the seven clk_sys chains hold 603 or 604 flops.
     - low
     - None needed for function. At the global route stage of that commit the worst setup path
       was not a comparator path. In release 1.0 it is one again (``g_addr_cmp[4]``,
       +0.049 ns at slow), and it is met. If ``txn_addr`` is to stay a register of its own, as the change
       intends, it must be added to ``synth_kept_registers``.
     - bench run test=halt: every comparator, also in range mode, halts 4 cycles after the
       completion cycle with 0 to 3 wait states. Sign-off of release 1.0: equivalence of the
       netlists with the RTL proved, and the comparator match paths met at slow (worst
       +0.049 ns, ``g_addr_cmp[4]``)
   * - 17
     - No failing case. Odd bits see {w0; up(r0,r0,w0,r0,w1); up(r1,r1,w0,r0,w0);
       down(r0,r0,w1,r1,w1); down(r1,r1,w1,r1,w0); r0} and even bits {w1; up(r1,r1,w0,r0,w0);
       up(r0,r0,w0,r0,w1); down(r1,r1,w1,r1,w0); down(r0,r0,w1,r1,w1); r1}, so every bit keeps
       the double read, a non-transition write of each value read back before the next write,
       and both transitions in both address orders. ``solid_q`` passes through the same two
       stages as ``data_q``, so a read issued in cycle t is compared with its own word in t+2.
       The march with and without the solid words was worked through for every
       single-cell fault, every ordered bit pair of a word and every bit pair between words in
       both address orders, from six start words. No case detected before is lost, and a
       stuck-open word that returns the last word read is now caught at every row instead of
       only the first and last. The run stays at 11,268 cycles and leaves 0x5555_5555 in every
       word.
     - none
     - None needed.
     - MBIST fault-injection test in tests/mbist/: 185 cases pass, 164 detected and the 16
       listed misses. Bench run test=mbist: ``CYCLES`` 11,268 and the buffer reads 0x5555_5555
       after MBIST. No test covers coupling between words from an odd to an even bit, or between
       two even bits, yet
   * - 18
     - No failing case. Every bank input ends in a buf_4 placed 20 to 35 um below its pin, or
       within about 200 um of the 8 to 16 pins of an MBIST data net. A buf_4 reaches the 0.6 ns
       limit at slow only near 0.37 pF, the load of some 1,900 um of wire, so the limit holds
       whatever the trunk does. At the clock tree stage of this commit, 1,048 of the 1,068 bank
       input pins hang on such a buffer and 20 ``A_DIN`` pins of segment 2 on hold delay cells
       16 to 29 um from the pin, and the worst bank input slew at slow is 0.155 ns on placement
       estimates. The drivers only add delay ahead of the bank pins, so hold gains and the worst
       bank input setup slack at slow is +2.78 ns. ``A_DOUT`` is not touched, and the inserted
       cells are non-inverting, so readout and MBIST keep their function.
     - none
     - None needed.
     - sign-off of release 1.0: no pin over its slew limit (worst bank pin 0.174 ns at slow,
       ``A_BIST_DIN[21]`` of bank 2_2), setup and hold met at the bank inputs, and all 11
       bench runs pass on the final netlist
   * - 19
     - A far leaf is moved to the centroid of its registers even when they lie in two distant
       groups. At the clock tree stage of this commit, ``clkbuf_4_10__f_jtag_tck`` clocks three
       TAP flops near (880, 1240) um and the TAP reset synchroniser (``u_tap.u_trst_sync``) near
       (315, 440) um. It is moved to (654, 1001) um, about 465 um and 900 um from the two
       groups, and the synchroniser's clock pins see 245 ps of slew at typical (293 ps at slow)
       on placement estimates, against sign-off's 150 ps, and ``repair_clock_slew`` cannot
       upsize a buf_16. Also, 14 of the 18 repeaters sit on the tck tree, and the stages of each
       tck-side Gray synchroniser are spread over five to seven leaves behind different
       repeaters. In ``u_core_to_host.u_wr_gray_sync`` stage[6] is clocked 0.12 ns after
       stage[9] at fast, leaving 0.10 ns of hold slack, on the kind of path that failed hold in
       run eco-02. Port registers are balanced after the move and stay within 0.25 ns of the mean
       at slow, inside sign-off's window of 0.5 ns on clk_sys, as in route-02.
     - medium
     - In release 1.1 the tree step no longer moves a leaf. Every gate is copied per group of
       loads within 200 um, so no branch below a gate spreads wider than that, and a leaf whose
       registers spread wider than 120 um is split by position into one buffer per group. The
       stages of a ``dbg_sync`` are not kept on one leaf, and the balanced tree holds their
       clocks within the tree's skew instead.
     - sign-off of release 1.0: clock-pin slew 106.9 ps at typical and hold +0.030 ns at fast,
       with the ECO's split of far groups. Runs tree-01 and release-1.1: the ECO's far-leaf
       split (at 400 um) inserts no buffer, and hold and clock-pin slew are met at sign-off
   * - 20
     - The banks' data and address inputs need far more hold than the plan checks.
       ``A_DIN`` and ``A_BIST_DIN`` need 0.89 ns at slow (0.34 ns at fast) and ``A_ADDR`` and
       ``A_BIST_ADDR`` 0.87 ns (0.35 ns), against the 0.37 ns of ``A_MEN`` and ``A_WEN``. For
       an MBIST write to bank 2_1, with a launch flop of 0.37 ns clock-to-output and a bank
       input buffer of 0.23 ns, a bank clock 0.25 ns early leaves -0.09 ns at slow before OCV,
       and less where the launching branch lies up to 0.2 ns below the latest. About 178 nets
       then need a delay cell, which with the 170 of the trials exceeds the cap of 300, while
       an early bank clock of 0.8 ns that would avoid them breaks the 0.5 ns skew target, which
       counts the bank pins.
     - high
     - The early bank clock stays inside the skew target. Each bank gate drives its pins
       directly, with the builder's buffers below it removed, so that the banks come out early
       and are padded up to 0.25 ns ahead rather than the registers being padded past them. The
       rest of the bank input hold is repaired with delay cells, about 180 at the tree step in
       the trials, which leaves room under the cap because the balanced tree needs few
       elsewhere. The read path from ``A_DOUT`` gains the same time.
     - runs tree-01 and release-1.1: hold met at every bank input at slow and fast (worst
       hold +0.030 ns at fast), 230 delay cells in the final netlist, and a clk_sys skew of
       0.445 ns with the bank pins 0.15 to 0.45 ns ahead of the latest register, from the own
       clock tree report
   * - 21
     - The plan's gating table has no branch that wakes the trace state on a ``TRACE_EN``
       write without a start route, none for the arm resets of the buffer and packer, and
       none for the sticky status bits. As written, a trace never starts and ``STATUS.FLAG``
       never sets while no packet is in flight.
     - high (against the table)
     - The RTL has these gates, and the table lacked them: the trace control gate (enabled
       by ``TRACE_EN`` set or a trace state other than OFF), the arm strobe in the packer and
       buffer enables, and the sticky status gate (a set or clear strobe, or MBIST done
       changing). The table in the specification now lists every gate, with the bank and
       ``A_DOUT`` gates.
     - bench runs test=trace and test=workload (every trace case starts and is decoded against
       the model) and test=mbist (``START_DROPPED`` set by a trace start during MBIST, and MBIST
       done read back), in the sign-off bench check of tree-01; bench run test=halt
       (``STATUS.FLAG`` set through matrix output 7 by a fetch with no packet in flight, read
       back and cleared, twice), which fails on a copy of the RTL whose sticky status gate
       does not open for that set
   * - 22
     - Equal gate counts do not give equal gate delays. ``sg13g2_slgcp_1`` takes 0.23 ns into
       13 fF and 0.74 ns into 0.13 pF at slow, so two branches with two gates each can differ
       by 0.51 ns, and the balance rests on the buffer chains. A chain's fast-to-slow delay
       ratio (0.51) differs from a loaded gate's (0.43), so a branch balanced at slow is about
       0.08 ns off at fast. No skew is measured at fast, and scan links that cross branches
       have about 0.19 ns of hold margin there.
     - low
     - The plan now says that the gates equalise the number of gate levels and that the chains
       balance the rest. Every gate drives one builder root buffer or its pins, which bounds
       its load. The own clock tree report gives the skew at every corner, and hold repair runs
       at fast in func and in shift.
     - runs tree-01 and release-1.1: the clock tree report's clk_sys skew of 0.277 ns at
       typical and 0.190 ns at fast, and hold met at fast in every mode at sign-off (+0.030 ns
       in func and mbist, shift within 0.1 ps of it)
   * - 23
     - Not every padding buffer stops with its branch. Chains below gates with tied enables
       (mailbox, synchronisers, the capture valid flag) run in idle, and these light branches
       are the earliest, so they get the longest chains (about 1 ns, eight ``sg13g2_buf_2``
       of about 2.7 uW each at 120 MHz). Every root gate copy's clock pin also toggles in idle.
     - low
     - The plan says so. The chains are sized from measured arrivals, and the idle and
       watch-only ratios are measured on the final netlist with the own power script against
       15% and 40% of full load.
     - runs tree-01 and release-1.1: idle at 12.9% and watch-only at 39.8% of full load, up
       from 8.6% and 37.1% in release 1.0, and the tree's share of idle power at 78.4%, from
       the own power script and clock tree report
   * - 24
     - The bank gates take ``scan_en`` as their test enable, so in shift all twelve banks are
       clocked at 20 MHz while their enables come from flops that carry scan data, and
       ``A_BIST_EN`` has no timing arc in the macro's Liberty.
     - low
     - None in release 1.1. In release 1.2 every enable and write strobe of a bank is held low
       while ``test_mode`` is high, and the bank gates take ``test_mode`` instead of
       ``scan_en``, so the banks are neither clocked nor enabled in scan shift and capture. The
       MBIST fault test asserts that ``A_BIST_EN`` changes only between cycles in which its
       bank is disabled.
     - scan shift simulation on the final netlists of runs trunk-05 and release-1.2 (no bank
       enable high and no bank clock edge in shift), which fails on release 1.1's netlist
       with all twelve banks clocked in 988 shift cycles; MBIST fault test
   * - 25
     - The four version bits are the constant 4'h1. Synthesis folds a constant into the IDCODE
       capture logic, so no bit net is left to move, and a tie cell shared with other constant
       loads, or replaced by the tie repair at its loads, changes more than the bit.
     - high
     - Each bit comes from its own ``dbg_revision_bit`` with a kept tie pair, which synthesis
       cannot fold. The spares stage sets dont_touch on the eight cells and places each pair
       side by side. The tie repair of placement leaves dont_touch cells alone. A revision
       change also changes the RTL value and the IDCODE that the bench expects, so it comes
       with an RTL patch for the equivalence reference (integration notes, Spare cells).
     - runs trunk-05 and release-1.2: the spare report finds all eight cells, each pair side by
       side, with the
       tie that drives each bit; bench run test=jtag reads IDCODE
   * - 26
     - Placed at the pin, the gates on the clk_sys port net are not a short stub: the tree
       builder balances every sink of the port net, and the mailbox register gates sit about
       1.2 mm away, so the trunk gates take their latency and the always-on branches need more
       padding.
     - medium
     - The trunk gates and the tied gates of the port net stay single at the middle of what
       they drive. Everything on the port net but the trunk gates hangs below one root buffer
       at the pin, a chain above each of the three roots brings its latest branch to the
       tree's latest, and the register gates on the port net get their tied gate above them.
       The first trial placed the port-net gates at the pin: the mailbox gate enables then
       missed their gating checks by up to 1.8 ns, and the tree builder moved the unfixed trunk
       gates back to their loads.
     - runs trunk-01 to trunk-03 (trials through the tree step); runs trunk-05 and release-1.2:
       port budgets met at sign-off (bus inputs +0.047 ns, ``mbox_hrdata`` +2.351 ns)
   * - 27
     - Paths between the two trunk gates share only the port net. With about 2.7 ns of
       insertion delay and 5% OCV, the common path credit lost is about 0.24 ns at slow,
       more than release 1.1's setup and hold margins (capture to the delay line, timestamp
       to encoder, configuration to buffer and MBIST, the FIFOs and the decoder, and scan
       links that cross from one trunk to the other).
     - medium
     - None in the structure. Setup and hold repair after the tree, at global routing and in
       the ECO run on these paths at slow and fast, and the delay cells stay counted against
       their cap of 300.
     - runs trunk-05 and release-1.2: setup +0.047 ns and hold +0.034 ns at sign-off, but 369
       delay cells against the cap of 300, 88 of them on scan inputs at global routing (8 in
       release 1.1), mostly on chain links between flops below different roots. Runs trunk-06
       to trunk-08 order each chain by clock root and clock the bank-writing registers with the
       latest branches; runs trunk-09 and release-1.2b: setup +0.170 ns, hold +0.030 ns and
       249 delay cells, 18 of them on scan inputs at global routing
   * - 28
     - Spare groups at 120 um reach need at least 51 groups (30 south of the band, 16 in the
       row channels, two columns in the 250 um central channel), so the planned 45 groups of
       12 cells give too few, and 500 to 550 cells are below 2% of 31,000.
     - medium
     - The spares stage covers the placed logic by query, greedily, at 120 um, and adds groups
       until every logic cell is covered: 70 groups of 14 logic cells (980 cells) in the
       release.
     - runs trunk-05 and release-1.2: the spare report gives 3.27% of the logic cells and the
       farthest logic cell at 121.0 um; runs trunk-09 and release-1.2b: 3.31%, 121.0 um
   * - 29
     - The area target cannot be met as written: every part of the plan adds cells (trunk
       gates and a second trunk tree, tied gates, OR trees, about 72 ``test_mode`` gates,
       revision ties, hold repair for row 27), and none takes any away.
     - medium
     - The target stays as stated (cell area without spares and decap below release 1.1's
       547,457 um2 in the final netlist), and the result is measured, not assumed.
     - runs trunk-05 and release-1.2: 556,660 um2 of logic cells by the own power script, over
       the target; runs trunk-09 and release-1.2b: 543,599 um2, under it, after the slew repair
       of global routing was held to the paths near failing and an area recovery was added
       there (runs trunk-07 and trunk-09)
   * - 30
     - The skew target of 0.5 ns includes the bank clock pins, which are held up to 0.45 ns
       ahead of the registers, so one register 0.1 ns late within the balance band gives
       0.55 ns.
     - low
     - The clock tree report gives registers and bank pins apart, with the skew over both, as
       in release 1.1. The bank lead stays the balance step's setting.
     - runs trunk-05 and release-1.2: own clock tree report, clk_sys skew 0.495 ns with the
       bank pins 2.549 to 2.909 ns and the registers to 3.044 ns; runs trunk-09 and
       release-1.2b: 0.455 ns, bank pins 2.532 to 2.865 ns, registers to 2.987 ns
   * - 31
     - A spare ``sg13g2_dfrbp_1`` is no scan flop and sits behind no gate, so a fix that uses one
       leaves a register outside scan and without a gated clock, and the gating and chain
       checks would count the spare flops against their targets.
     - low
     - The gating, scan and X checks count spare flops as their own class, apart from the
       targets. A fix that uses a spare flop clocks it from a leaf of its unit's tree, in
       metal, and leaves it outside scan (integration notes, Spare cells). The spare flops
       are not dont_touch, because a dont_touch flop stops the tree builder.
     - runs trunk-05 and release-1.2: clock gating, scan shift and X checks on the final netlist
   * - 32
     - A reset in mid-MBIST makes ``A_BIST_EN`` and ``A_BIST_MEN`` fall together, and
       ``test_mode`` rising with the BIST enable at 1 forces ``A_BIST_EN`` low without a
       guard cycle. Static timing never checks that ``A_BIST_EN`` settles.
     - low
     - The assertion watches the fault test's MBIST runs, which have no reset in mid-run. A reset in
       mid-MBIST abandons the run, as the specification says, and the bank contents are then
       undefined. ``test_mode`` may change only while ``rst_sys_n`` is asserted
       (integration notes). No path delay is set on ``A_BIST_EN``: the guard cycles give it
       a whole cycle before and after each change, which the MBIST test asserts.
     - MBIST fault-injection test, every bank's pins
   * - 33
     - The idle breakdown does not add up (2.40 mW of tree and 0.3 mW of the rest against 3.10
       mW), and decap leakage and area are not bounded; decap placed before the repair at
       global routing leaves it no free sites.
     - low
     - The breakdown was taken again per workload on the trial database, with the own power
       script's estimate for idle and watch-only. Decap goes in at the routing stage, after
       the repair at global routing, at about half of the free rows (1 nF, 22 uW at typical).
     - runs trunk-02 and trunk-03 (power estimates at the tree); runs trunk-05 and release-1.2,
       own power script: idle 1.865 mW, watch-only 36.9% of full load, decap leakage 17.8 uW
       at typical; runs trunk-09 and release-1.2b: 1.851 mW, 36.9%, 17.5 uW
   * - 34
     - The version is visible twice, and only IDCODE[31:28] is metal-programmable. ID[31:16]
       (register 0x00) is the constant 1, which synthesis folds into the read logic. With the
       tie pairs swapped to version 2 as the integration notes describe, the host reads IDCODE
       0x2000_0001 while a ``REG_READ`` of ID still returns version 1.
     - medium
     - Release 1.3 changes metal only: ID[19:16] comes from the four tie nets through four spare
       muxes, bits 31:20 read zero, and the ties give version 2. Release 1.2's RTL stays as it
       is, and the RTL change is a patch.
     - run release-1.3: sign-off's gate-level runs on the final netlist of the 1.3 level with the
       patched bench (``test=jtag`` expects IDCODE 0x2000_0001 and ID 0x0002_040C), and on
       release 1.2's final netlist with its own bench (version 1)
   * - 35
     - The plan's select, ``address == 0x00``, misses 0x80 and 0xC0. The read mux gives the ID
       value wherever ``address[5:0]`` is zero and ``address[7:6]`` is not 01, so with header
       argument 0x80 the patched RTL loads version 2 into ``read_data_q[19:16]`` in DECODE while
       the change keeps 1. No port shows it (the packet answers ERROR), but the register's next
       state differs.
     - high
     - The select is ``address[5:0] == 0`` and ``address[7:6] != 01`` and DECODE, from the
       read mux's own decode nets.
     - run release-1.3: sign-off's equivalence checks (``equiv`` against the patched RTL
       synthesized, ``rtl`` against the patched RTL) on the 1.3 level
   * - 36
     - The mask list is longer than the change needs. Metal5 and Via4 change only because whole
       nets are destroyed and rerouted, three old data nets and three version nets among them,
       not because a new wire needs them.
     - medium
     - None in this release. OpenROAD's router takes a net whole, and keeping the old Metal5
       segments would need wire surgery that the flow does not have. New wires are held to
       Metal4, so Metal5 and Via4 only lose shapes, and the mask list says so.
     - run release-1.3: frozen check on the 1.3 level, layer items Via4 and Metal5
   * - 37
     - A later tie-only revision costs more masks than the specification promised (Metal1, Via1
       and Metal2). Rerouted the same way, a swap destroys the bit's whole net, which after
       release 1.3 runs to the IDCODE register and to an ID mux.
     - medium
     - The specification (section Revision field) and the integration notes (section Spare
       cells and metal-only fixes) now say that a swap reroutes the bit's whole net with the
       flow's router, and give release 1.3's mask list.
     - run release-1.3: frozen check on the 1.3 level, whose layer items list the version nets of
       bits 0 and 1 on every changed layer
   * - 38
     - The plan's net count does not add up: its groups give 26 nets and the bound was 36, so
       one unplanned reroute could have passed the frozen check.
     - low
     - The plan lists the rerouted nets by name (seven tie nets, not six). The goal bounds
       ``nets_rerouted`` at the 34 rerouted nets that carry a wire, and the frozen exceptions
       name exactly those.
     - run release-1.3: goal ``nets_rerouted`` and the frozen exceptions, each of which must match
       a change
   * - 39
     - The plan claimed that hold at the four registers only gains, but the select adds new
       paths into their D pins, and hold was given at one corner in one mode. The select path is
       also one cycle, not more, since ``header_q`` and ``state_q`` load on the edge that enters
       DECODE.
     - low
     - The plan says so, and the run record gives setup and hold at the four D pins at slow and
       fast in func, shift and mbist.
     - run release-1.3: sign-off's timing of every mode at both corners, and the pin table of its
       run record
   * - 40
     - The specification and the interface specification still described release 1.2 (ID
       version 1, bit 28 on the tie-high cell, IDCODE 0x1000_0001), while the bench is written
       from them.
     - low
     - Both now describe release 1.3 and keep release 1.2's values as history. The patched
       bench expects version 2 and release 1.2's bench version 1.
     - run release-1.3 and CI: sign-off's bench check on the 1.3 level
   * - 41
     - Two cases the plan left open: the long version nets end at mux gates and a metal-only
       change can add no antenna diode, and a clock net covering a newly connected pin can't be
       released.
     - low
     - The plan says that the script stops with an error in the second case. The first is left
       to the antenna check, and a violation would need another route, not a cell.
     - run release-1.3: sign-off's antenna check on the 1.3 level
   * - 42
     - The plan counted Metal5 over the two facing bank rows in a row channel's mouth (620
       tracks, 36%). A net there has no way down to a pin, since Metal2 to Metal4 are blocked
       over a bank, and the global route of run compact-02's placement used none of it: 234
       nets crossed the lower channel's west mouth on 265 usable tracks (88%).
     - high
     - The floorplan counts only Metal3 and Metal5 inside the channel and stops above 100% of
       them. The channels grew from 17 to 19 rows of pitch (65.7 to 73.3 um), for 15 um of the
       south region, which puts the west mouths at 93% of their tracks at the floorplan's
       reserve of 30%.
     - run compact-03: global route without overflow and detailed routing of the channels
   * - 43
     - The plan quoted -1.73 ns from a global route of the placement with the platform's Metal5
       capacitance. With the global-route stage's own value the same route read -3.00 ns at bank
       0_0's ``A_MEN`` and -0.69 ns at a trigger counter, and every one of the 15 worst clk_sys
       endpoints failed, against one in release 1.2's placement.
     - medium
     - The global route of the placement (``make route-estimate``) uses the stage's layer table
       through the same file as the stage. Its figures in the plan come from that.
     - run compact-03: ``route_estimate.txt`` and the global-route stage's report
   * - 44
     - The worst clk_sys path at placement was ``bus_hready`` through the window decode to the
       inbox registers, +0.454 ns (release 1.2: +0.679 ns), which release 1.2's loss from
       placement to sign-off (0.51 ns) would turn into about -0.05 ns.
     - medium
     - None in the floorplan. The global-route stage and the ECO repair such paths on routed
       wires, and the run records report the bus paths among the worst paths.
     - run compact-03: setup at every stage and sign-off's port budgets
   * - 45
     - The pin placer put ``clk_sys`` 508 um from the west corner, so the farthest clk_sys
       register (bank 2_0's ``A_DOUT`` registers) was 2,171 um from it along the axes (release
       1.2: 2,023 um) and the always-on mailbox 1,342 um (1,052 um), against a skew limit that
       release 1.2 met with 45 ps to spare.
     - medium
     - ``clk_sys`` and ``rst_sys_n`` are held to the middle 60 um of the south edge
       (``pins_south_middle``). In run compact-03 ``clk_sys`` sits at 846 um and the farthest
       bank clock pin is 1,645 um from it.
     - runs compact-03 and compact-04: clock tree report. Run compact-03 found 0.626 ns, from
       two banks whose clock pins came out early on the extracted wires, and the ECO's bank
       clock step of run compact-04 brought it to 0.438 ns with 237 delay cells
   * - 46
     - The plan said that global placement may fill a row channel to 25%, while run compact-02's
       channels held 50.9% at placement: the registers at the pins, the bank drivers, 1,051
       tie cells and the spares are placed there outside that limit.
     - low
     - The plan gives the channels' density as placed (44.3% in run compact-03 with the wider
       channels) and says what fills them.
     - run compact-03: placement reports
   * - 47
     - The floorplan report gave the region south of the band from the nominal band height
       (243.90 um) while the rows it placed left 238.14 um.
     - low
     - The report adds the south region's extent from the placed rows.
     - run compact-03: floorplan report
   * - 48
     - The plan quoted release 1.2's static drop at sign-off's power (0.30%) as the peak, and
       claimed shorter current paths. An IR estimate of both placements at 72.5 mW gave VDD
       5.77 mV and VSS 6.73 mV on the compact die against 8.17 and 5.70 mV on release 1.2's, so
       the ground drop is 18% higher.
     - low
     - The plan gives the drop at the peak per rail and drops the claim. Both stay far inside
       19.2 mV.
     - the compact level's sign-off IR check and the own power script's scaled figure
   * - 49
     - The plan's figures rested on a run with no record.
     - low
     - Runs compact-01 to compact-03 have records and rows in the table of runs.
     - runs table
