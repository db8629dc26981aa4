Runs
====

Every row is a run of ``make`` on the committed flow, from synthesis to placement unless
the row says otherwise. Slacks are in ns at the slow corner, with scan flops, clock gates,
5% OCV and uncertainty in, and ideal clocks. Hold before the clock tree is shown for
reference only. Overflow is the global placer's density overflow as the run recorded
it, and the global router's for routed runs. Routed rows give the sign-off slacks, with
extracted parasitics and propagated clocks. Area is the placed design area (cells and
macros) with its utilization, or the routed cell area.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - setup WNS (clk_sys / tck)
     - setup TNS
     - hold WNS
     - overflow
     - DRC
     - area
   * - `synth-01 <synth-01.rst>`_
     - synthesis
     - none
     - none
     - none
     - none
     - not routed
     - 352,075 um2 of cells (20,077 cells)
   * - `place-01 <place-01.rst>`_
     - placement
     - +0.010 / -0.810
     - -15.40
     - -0.210
     - 0.193
     - not routed
     - 1,414,889 um2 (61%)
   * - `place-02 <place-02.rst>`_
     - placement
     - +0.541 / -0.335
     - -0.792
     - -0.395
     - 0.099
     - not routed
     - 1,406,855 um2 (60.1%)
   * - `place-03 <place-03.rst>`_
     - placement
     - +0.712 / +0.006
     - 0
     - -0.372
     - 0.194
     - not routed
     - see place-03
   * - `backend-scan <backend_scan.rst>`_, `backend-cts <backend_cts.rst>`_
     - clock trees, on an intermediate placement of the place-02 round (before the TDI change)
     - -0.125 (func, slow, scan ports aside)
     - none
     - met
     - none
     - not routed
     - none
   * - `backend-global-route <backend_global_route.rst>`_
     - global route, same placement
     - met after repair (scan ports aside)
     - none
     - -0.19
     - 0
     - not routed
     - none
   * - `backend-route <backend_route.rst>`_
     - detailed route, same placement; antenna round not finished
     - -0.446 (nominal RC extraction, an estimate)
     - none
     - -0.160
     - 0
     - 0 router violations, 45 antenna nets
     - none
   * - `route-01 <route-01.rst>`_
     - detailed route and final views, on the placement of place-03
     - -1.086 (func, slow, extracted)
     - -26.12
     - -0.049
     - 0
     - 0 router violations, 1 antenna net
     - 542,460 um2 of cells, 64.0%
   * - `eco-01 <eco-01.rst>`_
     - ECO on route-01, routed, final views
     - -0.269 (func, slow, extracted)
     - -2.66
     - met
     - 0
     - 0 router violations, 0 antenna nets
     - see route-01
   * - `route-02 <route-02.rst>`_
     - frozen RTL, detailed route, ECO and final views, full sign-off
     - -0.438 (func, slow, extracted)
     - -1.69
     - -0.009 (fast)
     - 0
     - 0 (kit deck), 0 router violations
     - 538,273 um2 of cells, 63.8%
   * - `eco-02 <eco-02.rst>`_
     - second ECO script on route-02, stopped in sign-off and reverted
     - met (func, slow, extracted)
     - 0
     - -0.083 (fast)
     - 0
     - 0 router violations, 8 antenna nets; decks not run
     - see eco-02
   * - `eco-03 <eco-03.rst>`_
     - trial ECO with sign-off's setup margin, on a copy of route-02; not adopted
     - -0.413 (func, slow, extracted)
     - -0.42
     - -0.009 (fast)
     - 0
     - 0 router violations, 0 antenna nets; decks not run
     - see eco-03
   * - `correlation-01 <correlation-01.rst>`_
     - the flow's timing against sign-off's, on route-02's final database
     - -0.438 (flow now and sign-off; flow before -0.045)
     - -1.69
     - -0.007 (flow), -0.009 (sign-off), fast
     - none
     - none
     - none
   * - `route-03 <route-03.rst>`_
     - closure flow on the address copies, detailed route and ECO trials; sign-off not run
     - -0.088 (func, slow, extracted with sign-off's rules)
     - -0.22
     - +0.033 (fast)
     - 0
     - 0 router violations, 1 antenna net
     - 20,485 cells before the back end
   * - `route-04 <route-04.rst>`_
     - closure run on the final RTL from an empty build, ECO and final views, full sign-off
       (SIGNOFF OPEN)
     - -0.0018 (jtag_tdo output budget, slow); every register path met
     - -0.002
     - +0.031 (fast)
     - 0
     - 0 (kit deck), 0 router violations
     - 557,142 um2 of cells, 64.6%
   * - `eco-04 <eco-04.rst>`_
     - trials of the fixes for route-04's two misses, on copies; sign-off not run
     - +0.149 at jtag_tdo after the tree (estimate)
     - none
     - +0.031 (fast)
     - none
     - decks not run
     - see eco-04
   * - `release-1.0 <release-1.0.rst>`_
     - both closure fixes through the whole flow from a clean checkout, ECO, final views,
       full sign-off (SIGNOFF PASS); release 1.0 at commit ef4f776
     - +0.049 / +0.101 (``jtag_tdo_oe`` output), func, slow, extracted
     - 0
     - +0.030 (fast)
     - 0
     - 0 (kit deck), 0 router violations
     - 563,144 um2 of cells, 64.9%
   * - `tree-01 <tree-01.rst>`_
     - balanced clock trees through the whole flow, ECO, final views, full sign-off (SIGNOFF
       PASS), recorded in ``signoff.csv``; started at 55a6466, finished at 866528f
     - +0.065 / +0.144 (``jtag_tdo`` output), func, slow, extracted
     - 0
     - +0.030 (fast)
     - 0
     - 0 (kit deck), 0 router violations
     - 547,457 um2 of cells, 64.2%
   * - `release-1.1 <release-1.1.rst>`_
     - release run of 5b3ee06 from a clean clone and an empty build folder, compared with
       tree-01's record (SIGNOFF PASS, record 27 of 27, ``--release`` SIGNOFF PASS); release 1.1
     - +0.065 / +0.144 (``jtag_tdo`` output), func, slow, extracted
     - 0
     - +0.030 (fast)
     - 0
     - 0 (kit deck), 0 router violations
     - 547,457 um2 of cells, 64.2%
   * - `trunk-01 <trunk-01.rst>`_
     - trunk gates of release 1.2 with every port-net gate at the pin, tree step, stopped in
       global routing
     - -1.208 / none, after the tree's repair, placement estimate
     - -1.940
     - +0.152
     - not routed
     - not routed
     - none
   * - `trunk-02 <trunk-02.rst>`_
     - trunk gates at their loads, tree step, stopped in global routing; power estimate
     - -0.789 / none, after the tree's repair, placement estimate
     - -1.117
     - +0.151
     - not routed
     - not routed
     - none
   * - `trunk-03 <trunk-03.rst>`_
     - trigger and sticky gates outside the trunk, always-on delay chain, tree step; power
       estimate
     - -0.158 / none, after the tree's repair, placement estimate
     - -0.307
     - +0.155
     - not routed
     - not routed
     - none
   * - `trunk-04 <trunk-04.rst>`_
     - first candidate of release 1.2 (4a93a79), stopped at global routing below -0.1 ns
     - -0.415 / none, global-route estimate after repair
     - -7.040
     - +0.156
     - 0
     - not routed
     - none
   * - `trunk-05 <trunk-05.rst>`_
     - release 1.2 candidate, whole flow, full sign-off (SIGNOFF PASS), recorded in
       ``signoff.csv``; started at c38e79e, resumed at 9e83eaf after a stop in routing
     - +0.047 / +0.193 (shift), func, slow, extracted
     - 0
     - +0.034 (fast)
     - 0
     - 0 (kit deck), 0 router violations
     - 571,244 um2 of cells (sign-off), 556,660 um2 of logic cells, 65.2%
   * - `trunk-06 <trunk-06.rst>`_
     - scan chains ordered by clock root, from trunk-05's placement through global routing
     - 0.000 / none, global-route estimate after repair
     - 0
     - -0.079 (fast)
     - 0
     - not routed
     - none
   * - `release-1.2 <release-1.2.rst>`_
     - release run of 13fdfec from a clean clone and an empty build folder, compared with
       trunk-05's record (SIGNOFF PASS, record 27 of 27, ``--release`` SIGNOFF PASS); release 1.2
     - +0.047 / +0.193 (shift), func, slow, extracted
     - 0
     - +0.034 (fast)
     - 0
     - 0 (kit deck), 0 router violations
     - 571,244 um2 of cells (sign-off), 556,660 um2 of logic cells, 65.2%
   * - `trunk-07 <trunk-07.rst>`_
     - scan chains by clock root and the slew repair of global routing by slack, from trunk-05's
       placement through global routing; area recovery probed on its database
     - +0.013 / none, global-route estimate after repair
     - 0
     - -0.076 (fast)
     - 0
     - not routed
     - 547,846 um2 of logic cells
   * - `trunk-08 <trunk-08.rst>`_
     - trunk-07 with the bank-writing registers' branches padded to the latest, through global
       routing
     - -0.023 / none, global-route estimate after repair
     - -0.023
     - +0.045 (fast)
     - 0
     - not routed
     - 547,031 um2 of logic cells
   * - `trunk-09 <trunk-09.rst>`_
     - release 1.2 candidate with the delay cell and area targets met, whole flow, full
       sign-off (SIGNOFF PASS), recorded in ``signoff.csv``; from trunk-05's placement, ECO
       rerun at ee51baa
     - +0.170 / +0.170 (shift), func, slow, extracted
     - 0
     - +0.030 (fast)
     - 0
     - 0 (kit deck), 0 router violations
     - 559,949 um2 of cells (sign-off), 543,599 um2 of logic cells
   * - `release-1.2b <release-1.2b.rst>`_
     - release run of 4d9b2d0 from a clean clone and an empty build folder, compared with
       trunk-09's record (SIGNOFF PASS, record 27 of 27, ``--release`` SIGNOFF PASS); release 1.2
     - +0.170 / +0.170 (shift), func, slow, extracted
     - 0
     - +0.030 (fast)
     - 0
     - 0 (kit deck), 0 router violations
     - 559,949 um2 of cells (sign-off), 543,599 um2 of logic cells
   * - `rev2-01 <rev2-01.rst>`_
     - release 1.3's metal change on trunk-09's final database, ECO level only, full sign-off
       (SIGNOFF FAIL: three Metal3 shorts and six Metal2 spacing faults against held nets'
       patches; fixed in 0cfc413)
     - +0.111, func, slow, extracted
     - 0
     - +0.031 (fast)
     - 0
     - 6 (kit deck, M2.b), 0 router violations
     - 559,949 um2 of cells, no cell added, moved or resized
   * - rev2-02
     - the same level again with the fix, from trunk-09's final database, compared with
       release-1.3's record (SIGNOFF PASS, lock and record 27 of 27 passing, every own check
       passing); stage checksums
       equal release-1.3's ECO level
     - +0.149, func, slow, extracted
     - 0
     - +0.031 (fast)
     - 0
     - 0 (kit deck), 0 router violations
     - 559,949 um2 of cells
   * - `release-1.3 <release-1.3.rst>`_
     - release run of 56769e5 from a clean clone and an empty build folder, both levels,
       recorded in ``signoff.csv`` (SIGNOFF PASS on each); release 1.3
     - +0.149 / +0.170 (shift), func, slow, extracted; release 1.2's level +0.170
     - 0
     - +0.031 (fast)
     - 0
     - 0 (kit deck), 0 router violations, on both levels
     - 559,949 um2 of cells on both levels, 34 nets rerouted
   * - `compact-01 <compact-01.rst>`_
     - compact die, global placement, failed (divergence after ten routability rounds; the
       spare stage found cells beyond reach)
     - none
     - none
     - none
     - 0.194
     - not routed
     - none
   * - `compact-02 <compact-02.rst>`_
     - compact die to global route, stopped by the stage's bar (-0.124 ns after repair)
     - +0.454 / -0.078 at placement; -0.124 at global route
     - -0.226 at global route
     - +0.004 (fast, global route)
     - 0
     - not routed
     - 487,578 um2 of cells at placement (53.8% of the rows)
   * - `compact-03 <compact-03.rst>`_
     - compact die, whole flow, full sign-off (SIGNOFF FAIL on the record only; clock tree
       report FAIL, clk_sys skew 0.626 ns; estimate correlation 0.196 ns)
     - +0.064, func, slow, extracted
     - 0
     - +0.032 (fast)
     - 0
     - 0 (kit deck), 0 router violations
     - 555,901 um2 of cells (sign-off); die 2,046,371 um2
   * - `compact-04 <compact-04.rst>`_
     - compact die, ECO again on compact-03's routed database with the bank clock step, final
       stage, views and full sign-off (SIGNOFF FAIL on the record only, then SIGNOFF PASS with
       ``--record``, recorded in ``signoff.csv``; every own check passing, the estimate
       correlation pending)
     - +0.064, func, slow, extracted
     - 0
     - +0.032 (fast)
     - 0
     - 0 (kit deck), 0 router violations
     - 555,970 um2 of cells (sign-off); die 2,046,371 um2
   * - `rebuild-01 <rebuild-01.rst>`_
     - clean clone of 246c04d, release 1.2's level and the ECO level from an empty build folder
       (SIGNOFF PASS on each, every own check passing, every stage checksum equal to
       release-1.3's)
     - +0.170 / +0.149 (ECO level), func, slow, extracted
     - 0
     - +0.030 / +0.031 (fast)
     - 0
     - 0 (kit deck), 0 router violations, on both levels
     - 559,949 um2 of cells on both levels
   * - `release-2.0 <release-2.0.rst>`_
     - both dies of the repaired RTL on clean clones from empty build folders, to sign-off
       (SIGNOFF PASS on each with ``--record``, every own check passing, ``--release``
       passing); the compact die's ECO redone with the ``clock_skew`` step
     - +0.143 / +0.066 (compact), func, slow, extracted
     - 0
     - +0.056 / +0.031 (fast)
     - 0
     - 0 (kit deck), 0 router violations, on both dies
     - 558,919 / 554,455 um2 of cells (sign-off)
   * - `release-2.1 <release-2.1.rst>`_
     - both dies with the decoder's buffer claim repaired, on a clean clone from an empty build
       folder, to sign-off (SIGNOFF PASS on each with ``--record``, every own check passing,
       ``--release`` passing)
     - +0.131 / +0.068 (compact), func, slow, extracted
     - 0
     - +0.041 / +0.040 (fast)
     - 0
     - 0 (kit deck), 0 router violations, on both dies
     - 561,981 / 552,860 um2 of cells (sign-off)
   * - `tap-fence <tap-fence.rst>`_
     - global placement, failed
     - none
     - none
     - none
     - none
     - not routed
     - none

The compact die's pictures, ``compact_placed.png`` and ``compact_routed.png``, are drawn the
same way from its own databases. The placed layout picture, ``placed.png``, is written by
``make image`` from the placed database (cells blue, flops green, clock gates red, macros yellow, blockages hatched,
TopMetal1 straps and edge bars red outlines, pins black).

``signoff.csv`` holds the main figures of the last full sign-off run. The sign-off command
writes it when it runs with ``--record`` (``make signoff SIGNOFF_RECORD=--record``), and its
record check compares later runs with it. The rows of ``saffron_dbg`` and
``saffron_dbg_compact`` come from run release-2.1. The rows of ``saffron_dbg_eco`` come from
run release-1.3 and belong to release 1.3's metal change, which runs at commit 2f90d93. The records of runs trunk-05 and
tree-01, which the first cut of 1.2 and release 1.1 were compared with, are in the history of
the file.
