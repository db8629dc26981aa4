route-04: closure run on the final RTL, full sign-off
====================================================

The RTL with the address copies and the MBIST solid words went through the whole flow from
an empty build, at eight threads, with the flow timed on sign-off's parasitics and Liberty
(run correlation-01), the bank input drivers, the far clock leaf moves and the stepped ECO.
``make backend views`` built the database, and ``make signoff SIGNOFF_RECORD=--record`` then
found every stage up to date and ran the sign-off command and the project's own checks on it.

==============================  ===========================================================
stage                           result
==============================  ===========================================================
synthesis                       20,236 cells
floorplan                       fixed die, 56.2% utilization (20,224 cells, 359,380 um2)
placement                       -0.25 ns at slow (estimate), 756 bank input drivers
clock tree                      145 leaf buffers moved, 18 repeaters, 10 fanout splits,
                                136 port delay and end cells, 56 buffers upsized;
                                -0.049 ns after repair
global route                    no overflow; -0.167 ns after repair in the first run,
                                -0.022 ns with the second setup pass (below)
detailed route                  0 violations after nine iterations (19,926, 10,121, 9,838,
                                947, 349, 190, 79, 14, 14, 0); 29 antenna nets, diodes,
                                0 violations again, 2 antenna nets left
ECO, start                      -0.609 ns at slow, hold +0.023 ns, 5 slew, 3 capacitance
                                and 2 fanout pins
final, sign-off's parasitics    -0.002 ns at slow on jtag_tdo, hold +0.031 ns at fast, no
                                slew or fanout pin over, 1 capacitance pin over
==============================  ===========================================================

Global route stopped the first time at the detailed-route gate::

    global route, after repair
      slow  setup wns   -0.167 ns  tns     -0.231 ns  hold wns    0.183 ns  tns      0.000 ns
    Error: global_route.tcl, 59 setup slack -0.167 ns at global route is below -0.100 ns: detailed routing is not started

Setup repair had reached -0.086 ns on ``u_mailbox.u_host_to_core.rd_ptr[2]``, and the hold
repair after it put six delay cells (3.9 ns) on paths that this one shares with short ones
into late-clocked registers. A second setup pass after hold, sizing and buffering around
the delay cells without removing any, brought the stage to -0.022 ns.

ECO
---

After detailed routing the worst paths were the range compares of comparator pair 0 (-0.609
ns), size-1 gates driving 0.1 pF of routed wire from the pair's address copy, and the data
comparators' match paths. Each step below ran on a fresh extraction with sign-off's rules::

    eco start: setup -0.609 setup_tns -2.297 hold 0.023 hold_tns 0.000 slew 5 capacitance 3 fanout 2
    split_far_clock_leaves: 2 buffers inserted
    split_signal_fanout: 8 buffers inserted
    eco step electrical: 12 cells new, resized or moved, 19 nets rerouted
    eco step1-electrical: setup -0.609 setup_tns -2.297 hold 0.023 hold_tns 0.000 slew 0 capacitance 1 fanout 0
    [INFO RSZ-0051] Resized 15 instances: 15 up, 0 up match, 0 down, 0 VT
    eco step setup: 15 cells new, resized or moved, 48 nets rerouted
    eco step2-setup: setup -0.002 setup_tns -0.002 hold 0.023 hold_tns 0.000 slew 0 capacitance 1 fanout 0
    [INFO RSZ-0032] Inserted 7 hold buffers.
    eco step3-hold: setup -0.002 setup_tns -0.002 hold 0.031 hold_tns 0.000 slew 0 capacitance 1 fanout 0
    eco step4-electrical: setup -0.002 setup_tns -0.002 hold 0.031 hold_tns 0.000 slew 0 capacitance 1 fanout 0

Every step was kept, and each ended without antenna violations. The split of far clock
groups put the TAP reset synchroniser's flops behind a buffer of their own, which the
review had found 900 um from its leaf buffer. Two misses are left:

* ``jtag_tdo`` misses its half-cycle output budget by 2 ps at slow. Setup repair found no
  move on the port path (flop, port buffer, pin).
* ``hold13252/X``, a delay cell that global route's hold repair placed on a long wire, drives
  0.35 pF against the cell's 0.30 pF. The electrical step leaves the delay cells barred and
  did not buffer the net.

Clock-pin slew, from the project's own check on the same parasitics, is 0.089 ns on clk_sys
and 0.038 ns on tck at typical in every mode, against 0.150 ns.

Sign-off
--------

``make signoff SIGNOFF_RECORD=--record``, with every stage found up to date::

    OPEN  electrical   22 of 28 items passed, 119 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst hold13252/X 352.9 fF (at most 300)
    OPEN  slack        57 of 60 items passed, 120 s
            fail output_setup/func/slow_1p08V_125C: -0.001762 ns (at least 0), jtag_tdo$_DFF_PN0_/Q to jtag_tdo; 1 of 37 endpoints miss, by 0.001762 ns in all
    PASS  clocks       24 of 24 items passed, 244 s
    PASS  ir           2 of 2 items passed, 342 s
    PASS  lvs          10 of 10 items passed, 459 s
    PASS  mutants      2 of 2 items passed, 463 s
    SIGNOFF OPEN saffron_dbg (not signed off): 27 passed; open: slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

The capacitance miss also shows at typical (317 fF) in every mode, and the output miss in
shift (-0.001625 ns) and mbist. The flow's final report had read both exactly: setup
-0.002 ns on ``jtag_tdo``, hold +0.031 ns at fast (sign-off +0.031366 ns) and one
capacitance pin.

==========================================  ====================  ====================
figure                                      route-02              route-04
==========================================  ====================  ====================
setup WNS, slow (worst item)                -0.438 ns, 10 ends    -0.0018 ns, 1 port
hold WNS, fast                              -0.009 ns             +0.031 ns
pins over slew / capacitance                64 / 0                0 / 1
clock-pin slew at typical                   290 ps                88.9 ps
IR drop at the peak workload                0.26%                 0.31% at 45.7 mW
cells (logic)                               20,089                20,222
routed cell area, utilization               538,273 um2, 63.8%    557,142 um2, 64.6%
DRC, LVS, antenna                           clean                 clean
==========================================  ====================  ====================

The first start of this sign-off run was stopped after its slack group, because the
pending row for the port miss had been keyed ``setup/*``, which sign-off reported as a row
under which nothing fails. The row was keyed ``output_setup/*`` and the run started again.
