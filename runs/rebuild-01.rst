rebuild-01: release 1.2's level and the ECO level rebuilt with the compact die's scripts
=========================================================================================

The stage scripts changed for the compact die: the floorplan, global placement, spare,
placement repair and global-route stages read settings that only the compact level sets, and
the stamps of the stages name the level's settings file as well. This run checked that
release 1.2's level and the ECO level of release 1.3 still build bit for bit. A clean clone of
commit 246c04d ran ``make level-signoff`` from an empty build folder at eight threads, on a
machine whose checksum lists name its CPU as AMD EPYC with 15 logical CPUs. It took
208.5 minutes, beside the compact die's runs in the working tree.

Results:

* Release 1.2's level: all 24 stage checksums equal release-1.3's (run release-1.3), GDS
  included. SIGNOFF PASS (29 checks pass; lock, frozen, rebuilt, levels and faults not
  applicable), the record check passing against the committed rows.
* The ECO level: its five stage checksums equal release-1.3's. SIGNOFF PASS (30 checks pass;
  lock, rebuilt, levels and faults not applicable), ``frozen`` and the goals passing.
* Every own check of both levels passed, with release-1.3's figures: clock gating 97.2%, X
  after reset, scan shift through 8 chains, idle 7.7% and watch-only 36.9% of full load, IR
  0.567% scaled, MBIST on the netlist in 11,268 cycles, clock tree report (clk_sys skew
  0.455 ns, 249 delay cells), spare report, TopMetal2, clock slew and the views.

The ECO scripts changed after 246c04d (the compact die's bank clock step). Release 1.2's ECO
stage, rerun in the working tree with those scripts and settings, gave the checksum of
release-1.3's ``build/backend/eco.odb`` again, and its later stages take that database as
their input.

The lock check is not applicable in a clone, because the locked copy of the limits lies
outside the repository. ``signoff run --release`` was not run.
