# Saffron-DBG

Saffron-DBG is the on-chip debug and trace unit of an automotive MCU's lockstep CPU pair, built
flat as one level, `saffron_dbg`, in IHP SG13G2 at 120 MHz. It observes the CPU's AHB-Lite
master port, matches addresses and data with twelve address and four data comparators, runs a
two-level trigger sequencer and an 8x8 cross-trigger matrix that halts the CPU and freezes DMA
and timers, and writes a compressed trace into twelve 512x32 SRAMs. A host reaches it over
JTAG and the CPU through a mailbox window on its own bus.

One netlist is laid out on two dies: the first die, 1,892.64 x 1,273.86 um, and the compact
die, 1,752.00 x 1,168.02 um (85% of the area) for a smaller slot, its own level
`saffron_dbg_compact`.

<img src="runs/backend_routed.png" width="400" alt="routed layout of the first die"> <img src="runs/compact_routed.png" width="370" alt="routed layout of the compact die">

The pictures are drawn to the same scale, both from run release-2.1. On the left the first
die: the SRAM band in the north, the logic south of it, the TAP at the north end of the central
channel. On the right the compact die: three bank columns of one segment each and four bank
rows in facing pairs, with the logic in the south region and the column between the banks.
White boxes mark the spare cell groups and green boxes the four revision tie pairs, and decap
fills the free rows (blue). `runs/clock_tree.png` draws the first die's two clock trees.

**Status: Release 2.1 (commit e37b910) is signed off on both dies.**

Release 2.1 repairs one more fault of the RTL against the specification: a `BUF_READ` or
`MBIST` answered ERROR no longer drops a trace start. Both dies were laid out anew from it on
a clean clone with an empty build folder (run release-2.1). On each level sign-off gave
SIGNOFF PASS with its figures recorded in `runs/signoff.csv`, every own check passed, and
`signoff run --release` passed at commit e37b910. The first die closed with setup +0.131 ns
and hold +0.041 ns, the compact die with setup +0.068 ns and hold +0.040 ns.

The items that stay open are listed below: the MBIST miss `mbist_word`, the compact die's
estimate correlation `compact_bank_correlation`, two mutant survivors with their reasons, and
the limits of the repair checks that the verification notes list.

## Releases

Releases are named by commit. The repository holds no tags.

| version | commit | run record | verdict | open at release |
|---|---|---|---|---|
| 2.1 | e37b910 | `runs/release-2.1.rst` | SIGNOFF PASS on both dies with `--record`, every own check passing on each, `--release` passing on each | `mbist_word`; `compact_bank_correlation` (0.130 ns); mutant survivors 6 and 28 on both dies (6 and 31 in the compact die's `--release` draw) |
| 2.0 | 096423e | `runs/release-2.0.rst` | SIGNOFF PASS on both dies with `--record`, every own check passing on each, `--release` passing on each | `mbist_word`; `compact_bank_correlation` (0.286 ns); mutant survivors 6, 27, 30 and 104 on both dies |
| 1.3 | 56769e5 | `runs/release-1.3.rst` (first run of the change: `runs/rev2-01.rst`) | SIGNOFF PASS on release 1.2's level and on the ECO level, every own check passing on each, `--release` passing on each, record 27 of 27; masks Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4 and Metal5 | `mbist_word`; mutant survivors 6, 25, 28 and 104 (1.2 level), 6, 28 and 104 (ECO level); Metal5 and Via4 in the mask list only because the router reroutes nets whole (review row 36) |
| 1.2 | 4d9b2d0 | `runs/release-1.2b.rst` (record of `runs/trunk-09.rst`) | SIGNOFF PASS, record 27 of 27 against trunk-09, every own check passing, `--release` passing | `mbist_word`; five mutant survivors; ECO start -0.228 ns (closed by the ECO) |
| 1.2, first cut | 13fdfec | `runs/release-1.2.rst` (record of `runs/trunk-05.rst`) | SIGNOFF PASS, record 27 of 27 against trunk-05, every own check passing (clock tree report PENDING on the delay cells), `--release` passing | delay cells 369 against 300 and logic area 556,660 against 547,457 um2; `mbist_word`; four mutant survivors |
| 1.1 | 5b3ee06 | `runs/release-1.1.rst` (record of `runs/tree-01.rst`) | SIGNOFF PASS, record 27 of 27 against tree-01, every own check passing, `--release` passing | `mbist_word`; three mutant survivors; idle 3.10 mW and watch-only 39.8%; banks clocked in shift |
| 1.0 | ef4f776 | `runs/release-1.0.rst` | SIGNOFF PASS, every own check passing, `--release` passing | `mbist_word`; far leaf placement of the tree step (review row 19); a port register 3 ps inside its window in shift; clock skew of 2.7 ns paid for with 1,370 delay cells; three mutant survivors |

Earlier releases stay buildable from their commits, release 1.0 not bit for bit (below). Release
1.3's metal change on release 1.2's database (Saffron-DBG release 1.3 metal change) keeps its
patch, change script, make rules and sign-off configuration in `eco/`, outside the build and
CI, and runs at commit 2f90d93 with `make eco-signoff`, where `make signoff` also rebuilds
release 1.2's database bit for bit. Releases 2.0 and 2.1 carry the change in their RTL.

## What changed in release 2.1

- A `BUF_READ` or `MBIST` claims the trace buffer against a trace start only while it is
  answered OK (Saffron-DBG specification, sections Trace control and Packets). A packet
  answered ERROR or REFUSED, from either source, no longer drops a start that meets its
  decoding. A start at the edge that executes a packet that takes the buffer is still
  dropped. The bench checks of `test=trace` that show this failed on release 2.0's RTL.
- The interface specification gives the outcome of a start at the edge that executes a
  `BUF_READ` or `MBIST`, and the specification the edge at which FLUSH ends. A new check of
  the latter catches mutant 104, which had survived every release.
- Both dies are laid out anew. No script or setting of the flow changed.

Release 2.0 repaired five faults against the interface specification, timed `scan_en` in
shift and took release 1.3's ID change into its RTL (`runs/release-2.0.rst`).

## Targets

Figures of run release-2.1 (below), against the limits of the Saffron-DBG specification and
the release targets, with release 2.0's first die for comparison.

| target | limit | first die | compact die | release 2.0, first die |
| --- | --- | --- | --- | --- |
| clk_sys and tck setup, slow corner, extracted, 5% OCV | 0 ns slack | +0.131 ns (from `bus_haddr[10]` to a clock gate enable; `jtag_tdo` +0.146 ns) | +0.068 ns (in the packet decoder; `jtag_tdo_oe` +0.131 ns) | +0.143 ns |
| hold, slow, typical and fast | 0 ns slack | +0.041 ns at fast | +0.040 ns at fast | +0.056 ns at fast |
| `scan_en` in shift, budget 22.5 ns | 0 ns slack | setup +17.883 ns at slow, hold +0.264 ns at fast | setup +18.009 ns at slow, hold +0.439 ns at fast | setup +17.326 ns, hold +0.395 ns |
| clk_sys skew, func, slow, over registers and bank clock pins | 0.5 ns | 0.485 ns | 0.439 ns | 0.466 ns |
| tck skew, func, slow, the TDO branch aside | 0.5 ns | 0.124 ns | 0.219 ns | 0.275 ns |
| clock insertion delay, func, slow (earliest, mean, latest) | none; for the chip's tree | clk_sys 2.612, 2.832, 3.097 ns; tck 1.269, 1.332, 1.392 ns | clk_sys 2.454, 2.715, 2.893 ns; tck 1.276, 1.358, 1.495 ns | clk_sys 3.242, 3.387, 3.708 ns |
| delay cells in the final netlist | 300 at most | 285, none on a clock net | 261, none on a clock net | 287 |
| standard-cell power, full load, watch-only, idle, MBIST (own power script, typical) | idle 15% and watch-only 40% of full load; release targets idle 2.14 mW, watch-only 38% | 24.32, 8.87 (36.5%), 2.05 (8.4%) and 13.91 mW; the clock trees take 46.8%, 51.6%, 59.8% and 56.6% | 24.10, 8.63 (35.8%), 1.89 (7.8%) and 13.13 mW; the clock trees take 46.6%, 50.9%, 58.7% and 55.8% | 24.18, 8.83 (36.5%), 2.09 (8.6%) and 13.59 mW |
| cell area | release target: logic below 547,457 um2 | 544,010 um2 of logic cells, spares 16,547 um2, decap 287,176 um2 (own power script); sign-off's cell area 561,981 um2 | 539,000 um2 of logic cells, spares 13,064 um2, decap 120,923 um2 (own power script); sign-off's cell area 552,860 um2 | 543,148 um2 of logic cells |
| ECO start (routed database on sign-off's parasitics, slow) | none | +0.076 ns, hold -0.048 ns, 1 capacitance and 8 fanout pins; ECO steps electrical, setup, hold, electrical | -0.093 ns, hold -0.018 ns, 7 fanout pins; ECO steps electrical, clock_skew (5 tree pads out), bank_clock (1 buffer), setup, hold, electrical | +0.143 ns |
| spare cells | 2% of the logic cells, every logic cell within 150 um of a group | 1,064 logic cells in 76 groups (3.58% of 29,730), farthest logic cell 119.8 um | 840 logic cells in 60 groups (2.85% of 29,451), farthest logic cell 133.0 um | 938 in 67 groups (3.14%), 124.4 um |
| decap | stated | 23,096 cells, 800.0 pF | 9,880 cells, 336.0 pF | 800.0 pF |
| port registers about the mean clock arrival | 3% of the period or 500 ps, whichever is larger | 0.265 ns (sign-off's `port_skew_ns`) | 0.177 ns | 0.321 ns |
| bus, mailbox, halt and freeze budgets | 4.2, 3.7 and 3.3 ns | met (bus inputs +0.131 ns, `mbox_hrdata` +2.218 ns, `halt` +3.716 ns at slow) | met (bus inputs +0.270 ns, `mbox_hrdata` +1.786 ns, `halt` +3.615 ns at slow) | met |
| static IR drop at the peak | 2% of 1.2 V at 1.25 times the peak | 0.32% at sign-off's 50.9 mW; 0.55% scaled to 1.25 times the MBIST estimate of 68.9 mW | 0.30% at sign-off's 50.1 mW; 0.51% scaled to 1.25 times the MBIST estimate of 68.1 mW | 0.32%; 0.54% scaled |
| clock-pin slew at typical | 150 ps | within the limit in func, shift and mbist (own check; worst 126.7 ps at a bank's `A_CLK`) | within the limit in func, shift and mbist (own check) | within the limit |
| slew, capacitance, fanout | the kit's and the SDC's limits | met | met | met |
| equivalence with the synthesized netlist and the RTL | proved | passes | passes | passes |
| gate-level simulation, synthesized and final netlists | every run passes | 22 of 22 | 22 of 22 | 22 of 22 |
| antenna, DRC and LVS | clean | clean (0 DRC, 0 router violations) | clean (0 DRC, 0 router violations) | clean |
| size | 27,000 cells, 1.5 times allowed | 20,266 cells synthesized | the same netlist | 20,365 |
| outline | die at most 2,411,000 um2; compact goal 2,050,000 um2 | 1,892.64 x 1,273.86 um (2,410,958 um2) | 1,752.00 x 1,168.02 um (2,046,371 um2) | 2,410,958 um2 |
| flops behind clock gates | 90% at least | 97.2% (4,317 of 4,440 flops; the 76 spare flops apart) | 97.2% (4,317 of 4,440; the 60 spare flops apart) | 97.2% |
| match to halt, throughput, SRAM enables | 5 cycles; 1 transaction and 1 word a cycle; checked by simulation | 4 cycles; 1.0 and 1.0; passes in all 11 runs | same bench, passes | same |
| MBIST run length and fault classes | under 12,000 cycles; all detected | 11,268 cycles, passing on the routed netlist; 164 of 180 fault cases (16 a listed miss) | 11,268 cycles on the routed netlist | 11,268; 164 of 180 |
| bench, coverage, mutants | pass; 90%; 26 of 30 and 14 of 20 | 11 of 11; 98.7% and 97.4%; 28 of 30 and 20 of 20 | 11 of 11; 98.7% and 97.4%; 28 of 30 and 20 of 20 | 11 of 11; 98.7% and 97.4%; 27 of 30 and 19 of 20 |
| scan shift, banks quiet in shift, no unknown output after reset | pass | pass on the routed netlist (8 chains, 4,440 flops; no bank clock edge and no bank enable in shift) | pass on the routed netlist | pass |
| hand-off views against sign-off | within a few ps | port paths 0.0 ps, clock-to-output within 3.4 ps, SDC registers 0.0 ps, spare map against the DEF | port paths 0.0 ps, clock-to-output within 3.3 ps, SDC registers 0.0 ps, spare map against the DEF | pass |
| TopMetal2 left to the chip | no shape | none | none | none |

The skew, delay-cell and power-share figures and the insertion delays come from the own clock
tree report, which gives them for every clock, mode and corner and holds the release's power
targets too. Sign-off's own `clock_skew_ns` is the tck figure with the two TDO flops, which are
clocked from the falling edge ahead of the tree on purpose. The IR figure scales sign-off's
static drop linearly to 1.25 times the larger of its own power and the highest workload of the
own power script, an estimate rather than an analysis of that workload.

## What is closed and what is open

Closed: the specification, the interface specification and the review table; the RTL of every
unit at full size, with the repairs of releases 2.0 and 2.1; the testbench and reference model with
coverage, mutants and the SRAM enable check; the MBIST fault-injection test; the flow from
synthesis to GDS for both dies, with their ECOs as scripted stages; the hand-off views of both
dies; releases 1.0 to 1.3, 2.0 and 2.1.

Open:
- MBIST misses 16 of 180 fault cases, coupling within a word between bits an even distance
  apart, after three different attempts (MBIST coverage notes), row `mbist_word` of both levels.
- On the compact die the global-route estimate and the extraction differ by up to 0.130 ns
  among the ten worst bank paths, against about 0.05 ns, although all ten have 1.44 ns of slack
  or more (row `compact_bank_correlation`, Saffron-DBG specification, section Estimate
  correlation).
- Mutants 6 and 28 (all modules) survive on both dies, and 6 and 31 in the compact die's
  release-bar run, with their reasons in the verification notes.
- The checks added for the repairs of releases 2.0 and 2.1 cover less than the rules they stand for, and
  the verification notes list where (section Limits of the repair checks). A `rst_sys_n`
  that reaches the TCK side only after a scan's Update-DR still lets that push be taken, a
  bound that the interface specification states.
- The integration notes' procedure for a spare flop has not been run.

## Results and the machine

A build of release 1.0's commit on another machine placed differently from global placement on.
The cause was in the flow, not in the machine: global placement packed the JTAG port cells in
the order of their object handles, whose text holds a memory address. Since commit bd4da18 the
cells are sorted by name, and every later run that was repeated reproduced its stage checksums.
`make signoff` ends with `make checksums`, which writes a checksum of every stage's output to
`build/checksums.txt` and `build/compact/checksums.txt`, and the run records list them, so that
two machines' runs can be compared stage by stage. Run release-2.1 ran on a machine whose
checksum lists name its CPU as AMD EPYC with 15 logical CPUs.

## Building and testing

The project needs the `signoff` command installed on the machine, with Yosys (with read_slang),
OpenROAD, Verilator, Icarus Verilog 13 and the IHP SG13G2 PDK in `$PDK_ROOT`. `build/` holds
every result and is not committed.

```
make ci              # the test command: sign-off's lock, design, bench, coverage and mutants checks,
                     # the MBIST fault-injection test, and the flow through global placement of both
                     # dies, side by side
make                 # synthesis to placement of the first die, reports, the layout picture and the
                     # floorplan check
make signoff         # both dies to the GDS, the hand-off views, the sign-off command and the
                     # project's own checks; SIGNOFF_RECORD=--record renews runs/signoff.csv
make handoff         # every hand-off view from the final database, then the view check against
                     # sign-off's reports of it (after make signoff)
make compact-place   # the compact die through placement, its picture, floorplan check and a global
                     # route of the placement
make compact-signoff # the compact die's level alone, to its views, sign-off and own checks
```

`make signoff` runs the two dies side by side (eight and seven threads). Their hand-off views
lie in `build/views` and `build/compact/views`. The compact die's settings are
`flow/compact.tcl`, which `flow/config.tcl` sources last when make runs with
`LEVEL_CONFIG=flow/compact.tcl`, as `flow/compact.mk` does.

`make checksums` writes a checksum of every stage's output, and `make runs/clock_tree.png`
draws the clock trees, both from the build folder.

`.ci/run` installs what is missing and runs `make ci`. On a fresh clone of 9a59d0e, with an
empty home folder, it passed in 4.3 minutes, with mutants 6 and 28 surviving.

## Documents

- `doc/specification.rst`: the Saffron-DBG specification, with the floorplan and clocking.
- `doc/interface.rst`: what is seen at the ports and registers.
- `doc/integration.rst`: integration notes.
- `doc/design_review.rst`: the review table.
- `doc/eco_revision_2.rst`: release 1.3's metal change, its plan and figures.
- `doc/mbist.rst`: MBIST coverage.
- `doc/verification.rst`: the testbench's runs and the mutants that survive, with the reasons.
- `doc/signoff_scripts.rst`: the project's own sign-off scripts.
- `runs/README.rst`: the table of runs and their records.
