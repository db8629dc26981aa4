rev2-01: first full run of the release 1.3 metal change
=======================================================

This run built the ECO level of release 1.3 with ``make eco-signoff`` at commit 2d4b320, on
the final database of release 1.2 from run trunk-09's build, whose 24 stage checksums equal
release-1.2b's. It is the first run of the whole level (Saffron-DBG release 1.3 metal
change). It failed, and its fault is fixed in commit 0cfc413.

What it found
-------------

Sign-off gave SIGNOFF FAIL with 27 checks passing. ``frozen`` passed 17 of 17 (0 cells
added, removed, moved or resized, 34 nets rerouted), and so did equivalence against the
patched RTL, gate-level simulation (22 of 22), the bench and every timing check. Routing, LVS
and DRC failed on the same cause::

    fail shorts: 3 shorts: eco_id_select to net8524 on Metal3 at 1167.355 223.860 um,
      net12363 to u_tap.u_revision_2.level on Metal3 at 1151.515 288.540 um,
      _06502_ to u_tap.u_revision_2.level on Metal3 at 1194.245 288.540 um
    fail rule/M2.b: 6 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 um.' at (865.44, 261.85)
      in saffron_dbg, (961.98, 772.57) in saffron_dbg, (1161.60, 194.25) in saffron_dbg and 3 more

The detailed router itself reported no violation. Each held net (``net8524``, ``net12363``,
``_06502_`` and the six in the spacing faults) has a minimum-area patch of the router's, a
RECT record of its wire, where the new wire runs. ``net8524``, for one, carries a Metal3 patch
from its via stack at (1166.88, 223.86) to x 1167.45, and ``eco_id_select`` drops onto Metal3
at x 1167.26. The script had built the held nets' fixed shapes with OpenDB's wire path
iterator, which returns segments and vias but no patches, so the router never saw them.

Fix
---

The script now decodes every RECT record of a held net's wire from the point and layer before
it and holds the patch with the other shapes, and it counts a Metal2 patch over a newly
connected pin as blocking that pin. On a trial database with the fix, sign-off's routing
check passed 6 of 6 with no violation, and frozen (17 of 17) and antenna passed too.

The own checks
--------------

Every own check passed on this database except the view check, which could not start because
the ECO level's ``report.json`` names the frozen start database as well as the final one::

    check_views: cannot start: build/signoff/saffron_dbg_eco/report.json names 2 databases

It now takes the final database by its path (commit a9651d4), and passed on this run's views.
The other figures of the run: clock gating 97.2% (4,348 of 4,471 flops), scan shift through
all chains, no unknown output after reset, standard-cell power 24.148, 8.913, 1.852 and 14.573
mW for full load, watch-only, idle and MBIST (watch-only 36.9%, idle 7.7%), MBIST on the
netlist in 11,268 cycles, clock skews 0.455 and 0.278 ns, 249 delay cells, the seven spares
named in use and 973 idle, and every clock pin within its slew limit. The record check failed
as expected, since ``runs/signoff.csv`` held no row of the level yet.
