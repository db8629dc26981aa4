compact-01: first placement of the compact die
==============================================

The first run of the compact level (Saffron-DBG specification, section Compact floorplan)
took the patched RTL through synthesis, floorplan, power grid and global placement, with
release 1.2's placement settings but a density of 0.72. Synthesis gave the same netlist as the
ECO level's (``build/eco/synth.v``, equal byte for byte), and the floorplan, power grid and
pins came out as planned. Global placement did not converge, and the spare stage stopped.

Global placement ran ten rounds of its routability mode. Each round found the same
congestion, about 45% of the tiles over capacity, and inflated cells further::

    [INFO GPL-0042] Number of overflowed tiles: 17738 (45.06%)
    [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.
    [WARNING GPL-0323] Divergence detected between consecutive iterations
    [WARNING GPL-0999] Revert to iter: 2441 overflow: 0.194 HPWL: 1725922992
    [INFO GPL-1012] Total routability artificial inflation: 60062.50 (+14.09%)

The tiles over the banks, 48% of the core here against 41% on release 1.2's die, can hold
only Metal5 and count as congested whatever the placement, so the mode never reaches its
target. Release 1.2's placement ran the same mode with 35% of its tiles over capacity and
inflated cells by 4%.

The spare stage then found five logic cells more than 120 um from every free site, for
example ``_21824_`` at (10.1, 721.4) um. Global placement had left them over the back-to-back
gap between bank rows 1 and 2, at the west and east core edges, pulled by nets to two banks
whose pins face different channels. The stage counts such a cell at the nearest edge of its
keep-out, and that edge lay outside the core.

Fixes in run compact-02:

* Global placement runs without the routability mode on the compact level, at a density of
  0.65 (``flow/compact.tcl``).
* A cell that the edge rule leaves beyond the reach of every site is counted again at the
  nearest edge inside the core. The first rule stays as it was, and release 1.2's spare stage
  rerun with the change gave its old checksum.
