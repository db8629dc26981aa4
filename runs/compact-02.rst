compact-02: placement, tree and global route of the compact die
================================================================

With the fixes of run compact-01, the compact level placed without divergence, built its
clock trees and reached the end of the global-route stage, which then refused detailed
routing: its slack after repair, -0.124 ns on five endpoints, was below the stage's bar of
-0.1 ns. The plan's review (rows 42 to 49 of the design review) read this run's placement.

=================================  ======================================================
stage                              result
=================================  ======================================================
placement                          487,578 um2 of cells, 53.8% of the rows (south 55.3%,
                                   column 53.2%, channels 50.9%); 60 spare groups, farthest
                                   logic cell 119.4 um; ideal clocks: clk_sys +0.454 ns,
                                   tck -0.078 ns
global route of the placement      no overflow; -1.73 ns at bank 0_0's ``A_MEN`` with the
                                   platform's Metal5 capacitance, -3.00 ns with the stage's
tree                               slow setup +0.055 ns, hold +0.183 ns slow and +0.050 ns
                                   fast; clk_sys latency 2.662 to 3.086 ns at slow (0.425 ns)
global route, before repair        no overflow; setup -1.253 ns, TNS -21.26 ns
global route, after repair         setup -0.124 ns (5 endpoints, worst a trigger counter),
                                   hold +0.175 ns slow, +0.004 ns fast; clk_sys latency
                                   2.716 to 3.288 ns on the estimate (0.572 ns)
layer use                          Metal2 40.8%, Metal3 49.8%, Metal4 11.3%, Metal5 22.4%
=================================  ======================================================

The pin placer had put ``clk_sys`` 508 um from the west corner, so the farthest bank clock
pin lay 1,984 um from it along the axes (release 1.2: 1,845 um), and the clock latency spread
on the routed estimate reached 0.572 ns. The review also found that the row channels' mouths
carry more than the plan counted, because Metal5 over a bank leads to no pin (row 42), and the
correlation study of release 1.2's flow (Saffron-DBG specification, section Estimate
correlation) gave the global-route stage a fitted layer table and the restoring of weak trunk
buffers to the banks.

Fixes in run compact-03, all in the compact level's settings or behind settings that release
1.2 leaves off:

* ``clk_sys`` and ``rst_sys_n`` are held to the middle 60 um of the south edge.
* The row channels grow from 17 to 19 rows of pitch, 15 um of the south region.
* The global-route stage and the global route of the placement estimate with the fitted
  layer table, and trunk buffers over 0.08 pF are restored to ``sg13g2_buf_4`` after area
  recovery.
