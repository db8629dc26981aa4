release-1.3: release run of release 1.3, a metal-only change on release 1.2
===========================================================================

This run is the release run of release 1.3 (Saffron-DBG release 1.3 metal change). It built
both levels on a clean clone with an empty build folder, recorded their sign-off figures in
``runs/signoff.csv``, and then ran sign-off's release bars on both. The machine's stage
checksum lists name its CPU as AMD EPYC, with 15 logical CPUs.

How it ran
----------

A clean clone of commit 7b2dda3, release 1.2's design files, was built into an empty build
folder by ``make backend views`` at eight threads in 105 minutes. The clone was then moved to
46c2dfa and ran ``make signoff SIGNOFF_RECORD=--record``, which redid no stage of release
1.2, signed its level off, and went on to the ECO level. Two fixes arrived while release 1.2's
level was being signed off, and the clone was moved to them before make reached the ECO
level: 0cfc413, which holds the router's patches of the held nets (run rev2-01), and a9651d4,
which lets the view check read an ECO level's report. So the ECO level of this run, from the
patched copy to the views and its checks, ran on the files of a9651d4. Commit 56769e5 differs
from a9651d4 only in ``runs/`` and ``doc/verification.rst`` and adds this run's records, and
the ``--release`` runs of both levels ran on the same build at 56769e5. Release 1.3 is that
commit.

The whole ``make signoff`` took 90 minutes. Beside it, run rev2-02 built the ECO level again
from the final database of trunk-09's build in another folder, with the same files.

Verdicts
--------

``make signoff``:

- release 1.2's level: SIGNOFF PASS (28 checks pass; lock, frozen, rebuilt, levels and faults
  not applicable, record written). Its 25 figures equal trunk-09's record line for line, so
  ``runs/signoff.csv`` kept them unchanged. Mutants: 27 of 30 and 19 of 20 (6, 25 and 28, and
  104 in control logic, survive). Every own check passed, as in release-1.2b.
- the ECO level: SIGNOFF PASS (29 checks pass; lock, rebuilt, levels and faults not
  applicable, record written), with ``frozen`` 17 of 17 and the eight goals passing. Mutants:
  28 of 30 and 19 of 20 (6 and 28, and 104). Every own check passed::

    clock_gating: flops: 4471, behind a gate: 4348 (97.2%), limit 90%: PASS
    xprop_sim: build/eco/final.v: PASS
    scan_shift_sim: chains: 8 complete of 8; SRAM banks quiet in shift: 12 of 12: PASS
    PASS idle standard-cell power 7.7% of full load, limit 15% (4.2% with the SRAM estimate)
    PASS watch-only standard-cell power 36.9% of full load, limit 40% (20.1% with the SRAM estimate)
    PASS static IR drop at the peak 0.567% (6.81 mV) of 1.2 V, limit 2%
    PASS MBIST on the netlist in 11268 cycles (limits 11264 to 11999), fail flags 000, done 1
    clock_tree_report: PASS (clk_sys skew 0.455 ns, tck 0.278 ns, 249 delay cells, idle 1.851 mW, watch-only 36.9%)
    spares in use: 7, idle spare logic cells: 973; spares are 3.29% (limit 2%); farthest logic cell 121.0 um (limit 150 um): PASS
    TopMetal2: nothing drawn: PASS
    check_clock_slew: every clock tree pin within its limit in func, shift and mbist: PASS
    check_views: GDS, netlists, spare map, abstract, 6 timing models, 3 SPEF and 9 SDC agree with the database, the floorplan and sign-off: PASS

``signoff run ... --release`` on the same build, at six threads each, side by side:

- release 1.2's level: SIGNOFF PASS (29 checks pass, the record check 27 of 27), mutants 27 of
  30 and 19 of 20 with the same survivors.
- the ECO level: SIGNOFF PASS (30 checks pass, the record check 27 of 27, frozen and goals
  passing), mutants 28 of 30 and 19 of 20 with the same survivors.

The record compared here is this run's own, so it shows the build repeatable rather than
independent. Run rev2-02, in the working tree where ``signoff lock`` prints LOCK PASS, built the
ECO level again from trunk-09's final database and gave SIGNOFF PASS with 31 checks passing,
the lock and the record check (27 of 27) among them, and every own check passed on it.

Release 1.2's level rebuilt
---------------------------

All 24 stage checksums of release 1.2's level, from the synthesized netlist to the GDS, equal
those of release-1.2b and trunk-09 (listed in the record of release-1.2b). The ECO level's
stage outputs, from ``build/eco/checksums.txt``::

    c9806e395fb76dd2  build/eco/synth.v
    3c0e21828273713b  build/eco/eco.odb
    d78b907faf8d5bb8  build/eco/final.odb
    cbe2fc5d825844b4  build/eco/final.v
    176c081afc9500a7  build/eco/final.gds

Run rev2-02's build of the ECO level gave the same five checksums.

Against release 1.2
-------------------

Sign-off's figures of the two levels of this run, and the own power script's standard-cell
power at typical:

=================================================  ===============  ===============
figure                                             release 1.2      release 1.3
=================================================  ===============  ===============
setup, func and mbist, slow                        +0.170 ns        +0.149 ns
setup, shift, slow                                 +0.170 ns        +0.170 ns
setup, fast                                        +0.677 ns        +0.677 ns
hold, slow                                         +0.090 ns        +0.090 ns
hold, fast                                         +0.031 ns        +0.031 ns
setup at ``read_data_q[19]/D``, func, slow         +0.359 ns        +0.149 ns
setup at ``read_data_q[18]/D``, func, slow         +0.840 ns        +0.350 ns
setup at ``read_data_q[17]/D``, func, slow         +0.736 ns        +0.407 ns
setup at ``read_data_q[16]/D``, func, slow         +0.738 ns        +0.318 ns
hold at ``read_data_q[19:16]/D``, fast (worst)     +0.275 ns        +0.404 ns
hold at ``read_data_q[19:16]/D``, slow (worst)     +0.774 ns        +1.109 ns
standard-cell power, full load                     24.145 mW        24.148 mW
standard-cell power, watch-only                    8.911 mW         8.913 mW
standard-cell power, idle                          1.851 mW         1.851 mW
sign-off's power on its workload                   46.532 mW        46.535 mW
cells added, removed, moved, resized               none             0, 0, 0, 0
nets rerouted                                      none             34
spares in use, idle                                0, 980           7, 973
wire length                                        2,484,379 um     2,487,479 um
vias                                               241,117          241,540
masks changed                                      none             Metal1 to Metal5, Via1 to Via4
=================================================  ===============  ===============

The pin figures come from an OpenROAD session on each level's extracted SPEF (func, shift and
mbist give the same hold at these pins; shift's setup has 40 ns to spare), the rest from
sign-off's reports and the own power script. The spares in use are ``spare_53_nand2_1``,
``spare_53_nor2_1``, ``spare_53_buf_4`` and the mux2 of ``spare_53``, ``spare_55``,
``spare_48`` and ``spare_46``. The gate-level runs of sign-off on the ECO level's final netlist
pass with the patched bench, which expects IDCODE 0x2000_0001 and ID 0x0002_040C, and those on
release 1.2's final netlist with its own bench, which expects 0x1000_0001 and 0x0001_040C.

Not checked
-----------

Sign-off's DRC notes that the SRAMs are black boxes and that density was not checked, on both
levels, as in release 1.2. The integration notes' procedure for a spare flop was not run. The
ECO script was run on this machine only, at four threads.
