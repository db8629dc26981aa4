compact-03: first full run of the compact die
=============================================

This run took the compact level from its floorplan to sign-off with the fixes of run
compact-02 (``clk_sys`` and ``rst_sys_n`` in the middle of the south edge, row channels of 19
rows, the fitted layer table and the restored trunk buffers at global route), by ``make
compact-place``, ``make compact-global-route`` and ``make compact-signoff`` in the working tree
at seven threads, at commit 246c04d. The plan's review (design review rows 42 to 49) had been
taken into it. Sign-off passed every check but the record, which has no row for the level
yet, and every own check passed but the clock tree report, which found clk_sys skew of
0.626 ns against 0.5 ns, and the estimate correlation, which found 0.196 ns against 0.05 ns.

Flow
----

======================  ====================================================================
stage                   result
======================  ====================================================================
placement               487,342 um2 of cells, 53.8% of the rows (south 55.8%, column 55.0%,
                        channels 44.3%); 54 spare groups, farthest logic cell 119.8 um;
                        ``clk_sys`` at x 846 um
global route of the     no overflow (Metal2 34.8%, Metal3 43.6%, Metal4 6.9%, Metal5 15.8%);
placement               -0.28 ns at a packer staging register, -0.24 ns at a trigger counter
tree                    slow setup +0.027 ns, hold +0.130 ns slow and +0.051 ns fast;
                        clk_sys latency 2.595 to 2.970 ns at slow (0.374 ns); 235 delay cells
                        by the end of the run
global route            before repair -0.729 ns on 128 endpoints, no overflow; 361 trunk
                        buffers restored to ``sg13g2_buf_4``; after repair +0.016 ns, hold
                        +0.055 ns slow and -0.005 ns fast; clk_sys latency spread 0.394 ns on
                        the estimate; Metal2 41.0%, Metal3 49.8%, Metal4 10.0%, Metal5 20.6%
detailed route          24,692, 12,674, 12,554, 285, 11 and then 0 violations; 22 antenna
                        violations at global route, none after routing; 2,365,960 um of wire,
                        251,977 vias
decap                   10,148 cells, 345.7 pF
ECO, start              -0.256 ns at slow on 7 endpoints (TNS -1.134 ns), all
                        ``u_config.read_data_q`` and a clock gate enable; hold -0.038 ns at
                        fast at bank 2_0's ``A_DIN``; 7 fanout pins
ECO, steps              electrical -0.248 ns and no fanout pin; setup +0.064 ns; hold
                        +0.032 ns; electrical unchanged
final, sign-off         setup +0.064 ns at slow, hold +0.032 ns at fast
======================  ====================================================================

The detailed router reached no violation in as many rounds as release 1.2's (six), so the west
mouths at 94% of their in-channel tracks routed.

Sign-off and own checks
-----------------------

``signoff run`` on ``signoff/saffron_dbg_compact.toml``: 29 checks pass, among them DRC, LVS,
antenna, IR, every timing check and the goal ``die_area_um2`` (2,046,371 um2 against
2,050,000). The record check fails::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for saffron_dbg_compact: run once with --record, and commit it

=====================  =========================================================================
check                  result
=====================  =========================================================================
clock gating           PASS, 97.2% (4,348 of 4,471 flops)
X after reset          PASS
scan shift             PASS, 8 chains, banks quiet in shift (12 of 12)
power                  PASS: full load 24.196 mW, watch-only 8.760 mW (36.2%), idle 1.819 mW
                       (7.5%), MBIST 13.649 mW; IR 0.516% scaled; MBIST on the netlist in
                       11,268 cycles
clock tree report      FAIL: clk_sys skew 0.626 ns; tck 0.138 ns; 235 delay cells; idle and
                       watch-only targets met
spare report           PASS: 756 spare logic cells (2.55%), farthest logic cell 127.3 um
TopMetal2, clock slew  PASS
views                  PASS
estimate correlation   FAIL, 0.196 ns (below)
=====================  =========================================================================

The clk_sys skew comes from two banks. Every bank clock pin leads the registers on purpose,
by the tree step's 0.25 ns bank lead, and on the extracted wires banks 2_3 and 2_1, the east
column's MX banks, arrive at 2.380 and 2.487 ns while the other ten arrive at 2.568 to
2.704 ns and the latest register at 3.006 ns. Without the banks the clk_sys registers spread
by 0.379 ns. Run compact-04 pads those two bank clocks in the ECO.

Estimate correlation
--------------------

Slack at slow in func at the ten worst bank inputs of the extraction, on the global-route
stage's estimate and on the extraction that the ECO started from:

==========================  ==========  ===========  ==========
bank input                  estimate    extracted    difference
==========================  ==========  ===========  ==========
bank 0_2 ``A_MEN``          1.510       1.445        -0.065
bank 1_1 ``A_MEN``          1.447       1.551        +0.104
bank 0_1 ``A_MEN``          1.857       1.819        -0.038
bank 1_2 ``A_WEN``          1.740       1.861        +0.121
bank 0_0 ``A_MEN``          1.917       1.872        -0.044
bank 0_1 ``A_WEN``          1.710       1.890        +0.180
bank 0_2 ``A_WEN``          1.768       1.892        +0.125
bank 0_3 ``A_WEN``          1.929       1.912        -0.017
bank 2_3 ``A_MEN``          1.726       1.922        +0.196
bank 0_3 ``A_MEN``          2.046       1.925        -0.121
==========================  ==========  ===========  ==========

Over all 1,056 bank inputs the extraction differs from the estimate by -0.357 to +0.384 ns,
+0.028 ns on average. Release 1.2's build (run trunk-09) gave -0.228 ns extracted against
+0.229 ns estimated at bank 0_0's ``A_ADDR[8]``, and up to 0.479 ns among its ten worst, all
optimistic. The worst bank path now has 1.445 ns of slack, and its estimate is 0.065 ns
high. The ten worst still differ by up to 0.196 ns either way, which is the per-net spread
of coupling that no per-layer table follows, so the check stays open.

The ECO's start was decided by other paths: the configuration read mux (``header_q`` through
four ``sg13g2_buf_1`` to ``read_data_q[20]``) read 0.375 ns on the estimate and -0.129 ns
extracted. Its weak buffers, left by area recovery on long decode nets, turn a 10% to 35%
higher extracted load into 0.46 ns, as the bank trunks did in release 1.2. Across the 630
endpoints within 1 ns of failing on both, the extraction is 0.112 ns better than the estimate
on average.

Not run: sign-off with ``--record`` and ``--release``, and the build on a clean clone.
