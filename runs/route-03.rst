route-03: the closure flow on the address copies, and two ECO trials
====================================================================

A run of the flow of commit 52aecc0 on the RTL with the address copies but before the MBIST
change, at four threads, kept as ``build/exp1`` for ECO trials. It was the first run with
the flow timed on sign-off's parasitics and Liberty (run correlation-01), the bank input
drivers and the far clock leaf moves.

==============================  ===========================================================
stage                           result
==============================  ===========================================================
synthesis                       20,485 cells (six address copies, 192 flops)
floorplan                       fixed die, 56.2% utilization
placement                       -0.03 ns at slow, 767 bank input drivers
clock tree                      108 leaf buffers moved, 15 repeaters; -0.012 ns after repair
global route                    no overflow, -0.049 ns after repair on 2 endpoints
detailed route                  0 violations after six iterations (19,007, 8,309, 7,555,
                                240, 14, 0), 1 antenna net left after the antenna round
extracted, sign-off's rules     -0.088 ns at slow, hold +0.033 ns at fast, 4 slew pins,
                                11 fanout pins
==============================  ===========================================================

The comparator paths that failed route-02 by 0.438 ns are gone from the worst list. What
was left at slow were data comparator and MBIST control paths of under 0.1 ns, and the
fanout misses were scan enable buffers that the tree builder's cloned clock gates had
loaded to 13 pins. A repair of the scan enable tree right after the tree now keeps them.

ECO trials
----------

The ECO's first step (electrical) ran twice on this database::

    eco start: setup -0.088 setup_tns -0.216 hold 0.033 hold_tns 0.000 slew 4 capacitance 0 fanout 11
    eco step1-electrical: setup -0.719 setup_tns -1.936 hold 0.033 hold_tns 0.000 slew 9 capacitance 5 fanout 2
    eco step1-electrical: rejected, worse in setup capacitance

    eco step1-electrical: setup -1.330 setup_tns -6.859 hold 0.033 hold_tns 0.000 slew 0 capacitance 6 fanout 2
    eco step1-electrical: rejected, worse in setup capacitance

In both, repair_design met the fanout limit on a trunk to twelve bank drivers by hanging
the far loads on one small buffer: a buf_1 in the first trial, and with buf_1 and buf_2
barred, a delay cell in the second, because the step had freed the delay cells for hold.
That cell drove 0.35 pF at 2.2 ns of slew and added 2.3 ns to ``mbist_addr[3]`` into
``mbist_wen``. The step rule rejected both, as it should. The electrical step now splits such
nets by position behind buf_8s before repair_design, keeps the delay cells barred, and frees
them only in the hold step.

Two more faults showed in these trials. The extraction session left 922 nets without
parasitics, because a buffer and its net shared a name and the timer read the net's nodes
as the cell's pins; the session now renames such nets first (the start figures moved from
-0.207 to -0.216 ns of TNS). And setup repair crashed in its buffer removal
(``rsz::Resizer::stitchTrees``, signal 11), which the setup step now skips.

In the second trial the setup step then resized 6 cells and rerouted 14 nets, and its
session stopped on a line of the step script that was being rewritten at that moment
(``invalid command name "t_case_analysis"``). The trials ended there, since the closing run
(route-04) was by then routed on the final RTL. Sign-off did not run on route-03.
