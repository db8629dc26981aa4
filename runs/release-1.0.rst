release-1.0: closure fixes through a full run, and release 1.0
==============================================================

Two fixes for route-04's misses had been tried on copies only (run eco-04): the tree step
removes the buffers that the builder hangs under the TDO inverter, and the ECO buffers the
long wire of a delay cell. Both went through the whole flow here, at eight threads, each
time from a clean checkout and an empty build folder, by ``make signoff
SIGNOFF_RECORD=--record``.

The first attempt, at commit a9261b3, was signed off with SIGNOFF PASS, but the view check of
``make handoff`` failed. Commit ef4f776 fixed the hand-off SDC, and the second attempt, from a
clean checkout of that commit, is release 1.0.

Flow
----

Both attempts built the same database, since ef4f776 changes only the hand-off views and the
view check.

==============================  ===========================================================
stage                           result
==============================  ===========================================================
synthesis                       20,224 cells and 12 SRAMs
floorplan                       fixed die, 56.2% utilization
placement                       -0.22 ns at slow (estimate), 757 bank input drivers
clock tree                      3 buffers removed under the TDO inverter, 147 leaf buffers
                                moved, 18 repeaters, 8 fanout splits, 178 port delay and
                                end cells, 69 buffers upsized; -0.010 ns after repair
global route                    no overflow; -0.007 ns after repair, hold +0.011 ns at fast
detailed route                  0 violations after six iterations (19,838, 8,766, 8,094,
                                270, 7, 0); 28 antenna nets, 44 diodes, 0 violations again,
                                2 antenna nets left
ECO, start                      -0.290 ns at slow, hold +0.018 ns, 7 fanout pins
final, sign-off's parasitics    +0.049 ns at slow, hold +0.030 ns at fast, no slew,
                                capacitance or fanout pin over
==============================  ===========================================================

The tree step's report shows the TDO branch fix::

    removing TDO branch buffers clkbuf_0_u_tap.tck_inverted clkbuf_1_1__f_u_tap.tck_inverted clkbuf_1_0__f_u_tap.tck_inverted
    [INFO RSZ-0026] Removed 3 buffers.

With them gone, the two falling-edge TDO flops are clocked 1.52 ns before the mean tck
arrival at slow (flow estimate at global route). Sign-off does not count those two flops
among the tck port registers (20 of the flow's 22), and their output budget is judged from
the TCK pin, where ``jtag_tdo`` went from -0.0018 ns in route-04 to +0.210 ns
(``jtag_tdo_oe`` +0.101 ns).

The ECO steps::

    eco start: setup -0.290 setup_tns -0.839 hold 0.018 hold_tns 0.000 slew 0 capacitance 0 fanout 7
    split_far_clock_leaves: 2 buffers inserted
    buffer_delay_cell_loads: 0 buffers inserted
    split_signal_fanout: 17 buffers inserted
    eco step1-electrical: setup -0.290 setup_tns -0.943 hold 0.018 hold_tns 0.000 slew 0 capacitance 0 fanout 0
    eco step2-setup: setup 0.049 setup_tns 0.000 hold 0.018 hold_tns 0.000 slew 0 capacitance 0 fanout 0
    eco step3-hold: setup 0.049 setup_tns 0.000 hold 0.030 hold_tns 0.000 slew 0 capacitance 0 fanout 0
    eco step4-electrical: setup 0.049 setup_tns 0.000 hold 0.030 hold_tns 0.000 slew 0 capacitance 0 fanout 0

Every step was kept, and each ended without antenna violations. No delay cell drove a wire
over its limit in this run, so ``buffer_delay_cell_loads`` inserted nothing, and its effect
rests on the eco-04 trial alone.

First attempt: the view check
-----------------------------

Sign-off of a9261b3 passed (SIGNOFF PASS, 28 checks). The own clock gating, X, scan shift,
workload power and clock slew scripts passed, and ``make handoff`` failed::

    build/views/saffron_dbg_func.sdc: tck budgets count from push_word[9]$_DFF_PN0_/CLK, +15.3 ps from sign-off's u_tap.ir_shift_q[2]$_DFF_PN0_/CLK at typ_1p20V_25C
    check_views: 3 errors: FAIL

The hand-off SDC of each mode was written with all three corners loaded, so its budgets
counted from the register that lies nearest the mean arrival over all three, while sign-off
times one corner at a time and picks its register for that corner. For tck no register lies
within 15 ps of the mean at every corner, and the check allows 5 ps. The views now hold one
SDC for each mode and corner, each from a session with only that corner loaded, and all nine
count from sign-off's own registers (0.0 ps). The check was seen to fail on a copy with the
slow file copied over the typical one, with the same line as above.

Release run
-----------

A clean checkout of ef4f776 and ``make signoff SIGNOFF_RECORD=--record`` rebuilt every stage
from an empty build folder, then ran the sign-off command and the own scripts. The whole make
took 84 minutes at eight threads (23:14 to 00:37 by the machine's clock)::

    PASS  electrical   28 of 28 items passed, 128 s
    PASS  slack        60 of 60 items passed, 129 s
    PASS  clocks       24 of 24 items passed, 236 s
    PASS  drc          3 of 3 items passed, 1082 s
    SIGNOFF PASS saffron_dbg: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
      flops: 4471, behind a gate: 4348 (97.2%), limit 90%
      chains: 8 complete of 8, flops on chains: 4471 of 4471
      PASS idle standard-cell power 8.6% of full load, limit 15% (4.8% with the SRAM estimate)
      PASS watch-only standard-cell power 37.1% of full load, limit 40% (20.5% with the SRAM estimate)
      PASS MBIST on the netlist in 11268 cycles (limits 11264 to 11999), fail flags 000, done 1
    check_clock_slew: mode func: every clock tree pin within its limit: PASS
    check_views: GDS, netlists, abstract, 6 timing models, 3 SPEF and 9 SDC agree with the database, the floorplan and sign-off: PASS

The clock gating, X after reset, scan shift, workload power, clock slew, TopMetal2 and view
checks all passed, and make ended with status 0. ``signoff run signoff/saffron_dbg.toml
--release`` followed on the same build, with the record check against the new
``runs/signoff.csv``::

    PASS  record       27 of 27 items passed, 0 s
    SIGNOFF PASS saffron_dbg: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The lock check has nothing to compare in a checkout outside the project's working tree, and
reads N/A in both runs. ``signoff lock`` in the working tree, at the same limits file,
printed::

    pass files: 0 of 1 locked files are missing or changed
    LOCK PASS
 The row ``mbist_word`` of ``signoff/pending`` is the project's own and is not
judged by sign-off, so the release bars pass with it listed.

The two attempts are the same run twice. The final netlists are identical, the SPEF files
differ only in their date line, and every figure of the flow and of sign-off above came out
the same in both.

==========================================  ====================  ====================
figure                                      route-04              release-1.0
==========================================  ====================  ====================
setup WNS, slow (worst item)                -0.0018 ns, 1 port    +0.049 ns
hold WNS, fast                              +0.031 ns             +0.030 ns
pins over slew / capacitance                0 / 1                 0 / 0
clock-pin slew at typical                   88.9 ps               106.9 ps
port registers, worst against its window    0.383 of 1.5 ns       1.497 of 1.5 ns (shift)
IR drop at the peak workload                0.31% at 45.7 mW      0.32% at 45.9 mW
cells (logic)                               20,222                20,222
routed cell area, utilization               557,142 um2, 64.6%    563,144 um2, 64.9%
DRC, LVS, antenna                           clean                 clean
==========================================  ====================  ====================

Clock-pin slew rose from 88.9 to 106.9 ps, at the clock pin of ``u_buffer.wrapped``, and the
port register window in shift is nearly used up by a Gray synchroniser flop of the mailbox
(``u_mailbox.u_host_to_core.u_wr_gray_sync.stage[4]``), clocked 1.497 ns before the mean
clk_sys arrival at slow. Both pass, and neither was looked into further in this run.

Not checked
-----------

Sign-off's own notes on the release run name what its passing checks leave out:

* DRC did not check density, and treats the SRAM as a black box, as LVS does.
* Equivalence compares only with ``scan_en`` and ``test_mode`` at 0, and not ``scan_out``.
* Crossings did not search shift mode, and judge structure only (Gray coding, pulse widths
  and data stability are left to the bench). The ``rst_sys_n`` entry is listed with a reason
  and not verified.
* Power comes from a bench run without cell delays, so glitch power is left out. IR drop is
  static, with ideal supplies at the five feed points of each rail.
* Two listed registers are not held to the mean clock arrival, and ``jtag_trst_n`` and
  ``rst_sys_n`` are timed by ``set_max_delay`` alone.
