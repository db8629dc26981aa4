# Saffron-DBG

Saffron-DBG is the on-chip debug and trace unit of an automotive MCU's lockstep CPU pair, built
flat as one level, `saffron_dbg`, in IHP SG13G2 at 120 MHz. It observes the CPU's AHB-Lite
master port, matches addresses and data with twelve address and four data comparators, runs a
two-level trigger sequencer and an 8x8 cross-trigger matrix that halts the CPU and freezes DMA
and timers, and writes a compressed trace into twelve 512x32 SRAMs. A host reaches it over
JTAG and the CPU through a mailbox window on its own bus.

It is built as two dies of the same function. Release 1.2's die, 1,892.64 x 1,273.86 um,
carries release 1.3, a metal-only change of it. The compact die of release 2.0,
1,752.00 x 1,168.02 um (85% of the area), is the same netlist laid out anew for a smaller slot,
as its own level `saffron_dbg_compact`.

<img src="runs/backend_routed.png" width="400" alt="routed layout of release 1.2's die"> <img src="runs/compact_routed.png" width="370" alt="routed layout of the compact die">

The pictures are drawn to the same scale. On the left is the routed design of release 1.2 (run
trunk-09), whose cells, placement and clock tree release 1.3 keeps: the SRAM band in the north,
the logic south of it, the TAP at the north end of the central channel. On the right is the
compact die (run compact-04): three bank columns of one segment each and four bank rows in
facing pairs, with the logic in the south region and the column between the banks. White boxes
mark the spare cell groups and green boxes the four revision tie pairs, and decap fills the
free rows (blue). `runs/eco_revision_2.png` and `runs/eco_revision_2_zoom.png` draw release
1.3's change on its own database, and `runs/clock_tree.png` draws release 1.2's two clock trees.

**Status: release 1.3 (commit 56769e5) is signed off. Release 2.0, the compact die, is not
signed off yet.** Release 1.3 is release 1.2 with one metal-only change: the ID register reads
its version from the same four tie nets as IDCODE, and the version is 2 (IDCODE 0x2000_0001,
ID 0x0002_040C). On a clean clone built from an empty folder (run release-1.3), `make signoff`
rebuilt release 1.2's level, whose 24 stage checksums equal release-1.2b's, and gave SIGNOFF
PASS on both levels with every own check passing on each, and `signoff run --release` passed
on both, each with the record check 27 of 27.

The compact die (run compact-04, in the working tree) passed every sign-off check on its own
level, DRC, LVS, antenna, IR and timing in every mode and corner included, with setup
+0.064 ns and hold +0.032 ns, and its die of 2,046,371 um2 meets the goal of 2,050,000 um2.
Sign-off's record check failed on it only because `runs/signoff.csv` had no row for the level
yet, and a second sign-off of the same build with `--record` then gave SIGNOFF PASS and wrote
the level's 25 figures there. Every own check passed: clock gating 97.2%, X after reset, scan shift, idle 7.5% and
watch-only 36.2% of full load, IR 0.52% scaled, MBIST on the netlist, clock tree report
(clk_sys skew 0.438 ns after the ECO padded two banks' clock pins, 237 delay cells), spares,
TopMetal2, clock slew and the views. The estimate correlation of its bank paths stays open
(below). The release run on a clean clone, with `--record` and `--release` on all three levels,
is still to be made.

The stage scripts now read the compact level's own settings file, and release 1.2's level
still rebuilds bit for bit: a clean clone of commit 246c04d rebuilt it from an empty folder
(run rebuild-01) with all 24 stage checksums equal to release-1.3's and SIGNOFF PASS, and the ECO
stage, whose scripts changed after that commit, gave its old checksum again in the working
tree.

## Releases

Releases are named by commit. The repository holds no tags.

| version | commit | run record | verdict | open at release |
|---|---|---|---|---|
| 1.3 | 56769e5 | `runs/release-1.3.rst` (first run of the change: `runs/rev2-01.rst`) | SIGNOFF PASS on release 1.2's level and on the ECO level, every own check passing on each, `--release` passing on each, record 27 of 27; masks Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4 and Metal5 | `mbist_word`; mutant survivors 6, 25, 28 and 104 (1.2 level), 6, 28 and 104 (ECO level); ECO start -0.228 ns of the 1.2 level (closed by its ECO); Metal5 and Via4 in the mask list only because the router reroutes nets whole (review row 36) |
| 1.2 | 4d9b2d0 | `runs/release-1.2b.rst` (record of `runs/trunk-09.rst`) | SIGNOFF PASS, record 27 of 27 against trunk-09, every own check passing, `--release` passing | `mbist_word`; five mutant survivors; ECO start -0.228 ns (closed by the ECO) |
| 1.2, first cut | 13fdfec | `runs/release-1.2.rst` (record of `runs/trunk-05.rst`) | SIGNOFF PASS, record 27 of 27 against trunk-05, every own check passing (clock tree report PENDING on the delay cells), `--release` passing | delay cells 369 against 300 and logic area 556,660 against 547,457 um2; `mbist_word`; four mutant survivors |
| 1.1 | 5b3ee06 | `runs/release-1.1.rst` (record of `runs/tree-01.rst`) | SIGNOFF PASS, record 27 of 27 against tree-01, every own check passing, `--release` passing | `mbist_word`; three mutant survivors; idle 3.10 mW and watch-only 39.8%; banks clocked in shift |
| 1.0 | ef4f776 | `runs/release-1.0.rst` | SIGNOFF PASS, every own check passing, `--release` passing | `mbist_word`; far leaf placement of the tree step (review row 19); a port register 3 ps inside its window in shift; clock skew of 2.7 ns paid for with 1,370 delay cells; three mutant survivors |

Releases 1.0 and 1.1 and the first cut of 1.2 stay buildable from their commits, and release
1.2 is also rebuilt, bit for bit, as the first level of release 1.3. Release 1.0
cannot be rebuilt bit for bit, because its global placement depended on object addresses
(below).

## What changed in release 1.3

Metal only, on release 1.2's routed database, which `make` rebuilds from 1.2's unchanged RTL
and scripts (Saffron-DBG release 1.3 metal change):

- ID[19:16] (register 0x00) reads the four tie nets of the TAP's version field through four
  spare mux2 cells in front of `u_config.read_data_q[19:16]`, selected in state DECODE for
  address 0x00 (the select also covers 0x80 and 0xC0, which answer ERROR). The select taps three decode nets
  that the read mux already has, through a spare nand2, nor2 and buf_4. Bits 31:20 read zero.
- The tie pairs of version bits 0 and 1 are swapped, so the version is 2 in IDCODE and ID alike.
  A later revision changes the tie pairs alone.
- The script routes only the changed nets while every other net is held as fixed shapes, with
  the router's own patches. Nine nets that covered a newly connected pin, or met the change in a
  violation, are rerouted too: 34 nets in all, and the frozen check proves that no other wire
  changed on the mask layers.
- The RTL, model and bench change is `eco/revision_2.patch`, which make applies to a copy, and
  `signoff/saffron_dbg_eco.toml` signs the level off with the same limits, a `[frozen]` table
  and goals of no cell added, removed, moved or resized and at most 34 nets rerouted.
- The bench gained two cases in `test=halt`: the event masks cleared in the cycle after an
  event (mutant 1 is now caught) and `STATUS.FLAG` set through matrix output 7 with no packet
  in flight (review row 21).
- Review rows 34 to 41: the ID finding and the one-reviewer review of the change's plan.

## What changed in release 1.2

- Two trunk gates at the top of the clk_sys tree (`u_observe_gate`, `u_trace_gate`), each
  enabled by the OR of the enables of the gates below it, stop the tree in idle and its trace
  half in watch-only. Everything else on the port net hangs below one root buffer, and a short
  chain above each of the three roots balances them (Saffron-DBG specification, sections Clock
  gating and Clock tree).
- Spare cells: 70 groups of 14 logic cells and four tie cells, placed after global placement
  so that every logic cell lies within 150 um of a group. The spare map is among the hand-off
  views, and the integration notes say how a metal-only fix uses the spares.
- The four IDCODE version bits come from tie pairs (`u_tap.u_revision_<n>`) that a change of
  Metal1, Via1 and Metal2 alone can swap. The version stays 1.
- With `test_mode` high the banks are disabled and their clocks stop, so scan shift and
  capture never clock or write them (review row 24 closed).
- Decap: 0.79 nF of `sg13g2_decap_8` and `decap_4` in the free rows before detailed routing.
- Global routing estimates Metal5 at its extracted capacitance. Its electrical repair holds
  the nets of paths within 1 ns of failing to 1.0 ns of slew and leaves the others at the
  kit's limit, and an area recovery then downsizes cells on paths with slack, with every net
  held to 1.5 ns of slew after it (runs trunk-07 and trunk-09).
- The clk_sys scan chains take the flops of one clock root after another, and the branches
  with registers that write the banks are clocked with the latest branches, so that hold at
  fast needs fewer delay cells (Saffron-DBG specification, sections Scan and Clock tree; runs
  trunk-06 and trunk-08).
- The ECO's electrical step upsizes any driver still over its capacitance limit on the
  extracted wires.
- The final stage reports TMS and TDI setup and hold, which the integration notes cite.

## Targets

Release 1.3's own targets are those of the change, on top of every limit of the
specification, which the ECO level is held to as release 1.2's level is. Figures of run
release-1.3, against release 1.2's level of the same run.

| target | limit | release 1.3 (ECO level) | release 1.2 level |
|---|---|---|---|
| cells added, removed, moved, resized | 0 each | 0, 0, 0, 0 | none |
| nets rerouted | 34 at most, the plan's count | 34 | none |
| base layers, placement, clock tree, pins, pin order, outline, ports | unchanged | unchanged (frozen check, 17 of 17) | none |
| masks that change | as few as the change needs, never TopMetal1 | Metal1 to Metal5, Via1 to Via4 (Metal5 and Via4 only lose old wires) | none |
| IDCODE and ID on the final netlist | the version of the ties | 0x2000_0001 and 0x0002_040C (gate-level runs) | 0x1000_0001 and 0x0001_040C |
| setup, slow, extracted, 5% OCV | 0 ns slack | +0.149 ns (func, mbist), +0.170 ns (shift) | +0.170 ns |
| setup at `read_data_q[19:16]/D`, slow | 0 ns slack | +0.149, +0.350, +0.407, +0.318 ns (bits 19 to 16) | +0.359, +0.840, +0.736, +0.738 ns |
| hold, slow, typical and fast | 0 ns slack | +0.031 ns at fast | +0.031 ns |
| standard-cell power, full load, watch-only, idle (own power script) | idle 2.14 mW, watch-only 38% | 24.148, 8.913 (36.9%), 1.852 mW | 24.145, 8.911 (36.9%), 1.851 mW |
| spares | 2% idle, 150 um reach | 7 in use, 973 idle (3.29% of the logic cells) | 980 idle |
| every other sign-off check and own check | pass | pass | pass |

The table below gives release 1.2's level, which release 1.3 keeps, and the compact die of
release 2.0 beside it. Release 1.2's figures are those of run trunk-09 at commit ee51baa, equal
to the release runs' (every stage's checksum agrees), unless the row says otherwise. The
compact die's are those of run compact-04 in the working tree, not yet of a release run, and
it is held to the same limits and targets with its own outline goal.

| target | limit | release 1.2 | compact die (run compact-04) | release 1.1 |
| --- | --- | --- | --- | --- |
| clk_sys and tck setup, slow corner, extracted, 5% OCV | 0 ns slack | +0.170 ns (func, mbist and shift) | +0.064 ns (func, mbist and shift, at the TDO output) | +0.065 ns, +0.144 ns (shift) |
| hold, slow, typical and fast | 0 ns slack | +0.030 ns at fast | +0.032 ns at fast | +0.030 ns at fast |
| clk_sys skew, func, slow, over registers and bank clock pins | 0.5 ns | 0.455 ns (bank clock pins 2.532 to 2.865 ns, registers to 2.987 ns) | 0.438 ns (bank clock pins from 2.568 ns, registers to 3.006 ns); 0.626 ns before the ECO's bank clock step (run compact-03) | 0.445 ns |
| tck skew, func, slow, the TDO branch aside | 0.5 ns | 0.278 ns | 0.138 ns | 0.189 ns |
| clock insertion delay, func, slow (earliest, mean, latest) | none; for the chip's tree | clk_sys 2.532, 2.742, 2.987 ns; tck 1.427, 1.546, 1.705 ns | clk_sys 2.568, 2.770, 3.006 ns; tck 1.266, 1.349, 1.404 ns | clk_sys 2.250, 2.483, 2.695 ns; tck 1.212, 1.339, 1.401 ns |
| delay cells in the final netlist | 300 at most | 249 (4,066 um2), none on a clock net | 237, none on a clock net | 230 |
| standard-cell power, full load, watch-only, idle, MBIST (own power script, typical) | idle 15% and watch-only 40% of full load; release targets idle 2.14 mW, watch-only 38% | 24.15, 8.91 (36.9%), 1.85 (7.7%) and 14.57 mW; the clock trees take 47.1%, 53.0%, 63.2% and 57.2% | 24.20, 8.76 (36.2%), 1.82 (7.5%) and 13.66 mW; the clock trees take 47.1%, 52.4%, 62.8% and 56.0% | 23.98, 9.55 (39.8%), 3.10 (12.9%) and 14.07 mW; trees 45.8%, 55.4%, 78.4%, 55.8% |
| cell area | release target: logic below 547,457 um2 | 543,599 um2 of logic cells, spares 15,241 um2, decap 282,324 um2 (own power script); sign-off's cell area 559,949 um2 | 543,449 um2 of logic cells, spares 11,757 um2, decap 124,392 um2 (own power script); sign-off's cell area 555,970 um2 | 547,457 um2 (sign-off); logic 545,833 um2 by the same count |
| ECO start (routed database on sign-off's parasitics, slow) | none | -0.228 ns on 5 endpoints (four bank `A_ADDR[8]` pins), hold +0.013 ns, 2 capacitance and 2 fanout pins; closed by the ECO | -0.256 ns on 7 endpoints (the configuration read mux), hold -0.038 ns, 7 fanout pins; closed by the ECO | -0.780 ns (4 endpoints), hold +0.029 ns, 1 capacitance and 6 fanout pins |
| spare cells | 2% of the logic cells, every logic cell within 150 um of a group | 980 logic cells in 70 groups (3.31% of 29,606), farthest logic cell 121.0 um | 756 logic cells in 54 groups (2.55% of 29,690), farthest logic cell 127.3 um | none |
| decap | stated | 22,696 cells, 786.5 pF, 17.5 uW of leakage at typical | 10,148 cells, 345.7 pF | none |
| port registers about the mean clock arrival | 3% of the period or 500 ps, whichever is larger | 0.156 ns (sign-off's `port_skew_ns`) | 0.123 ns | 0.118 ns |
| JTAG port budgets, from the TCK pin | 45% of the TCK period | met; `jtag_tdo` +0.170 ns, `jtag_tms` and `jtag_tdi` +1.200 ns at slow; TMS and TDI hold 23.944 ns at slow (final stage's report) | met; `jtag_tdo` +0.064 ns at slow | `jtag_tdo` +0.144 ns, `jtag_tdi` +1.146 ns |
| bus, mailbox, halt and freeze budgets | 4.2, 3.7 and 3.3 ns | met (bus inputs +0.219 ns, `mbox_hrdata` +2.281 ns, `halt` +3.515 ns at slow) | met (sign-off's slack check in every mode and corner) | met |
| static IR drop at the peak | 2% of 1.2 V at 1.25 times the peak | 0.30% at sign-off's 46.5 mW; 0.57% scaled to 1.25 times the MBIST estimate of 71.5 mW | 0.27% at sign-off's 45.7 mW; 0.52% scaled to 1.25 times the MBIST estimate of 70.6 mW | 0.31%; 0.60% scaled |
| clock-pin slew at typical | 150 ps | 47.9 ps (sign-off); 121.3 ps at a bank's `A_CLK` (own check) | 143.7 ps (sign-off); 131.4 ps at a bank's `A_CLK` (own check) | 54.1 ps; 123.9 ps |
| slew, capacitance, fanout | the kit's and the SDC's limits | met | met | met |
| equivalence with the synthesized netlist and the RTL | proved | passes | passes | passes |
| gate-level simulation, synthesized and final netlists | every run passes | 22 of 22 | 22 of 22 | 22 of 22 |
| antenna, DRC and LVS | clean | clean (0 DRC, 0 router violations) | clean (0 DRC, 0 router violations) | clean |
| size | 27,000 cells, 1.5 times allowed | 20,272 cells synthesized | 20,342 cells synthesized (release 1.3's netlist) | 20,222 |
| outline | die at most 2,411,000 um2 | 1,892.64 x 1,273.86 um (2,410,958 um2) | goal 2,050,000 um2 at most: 1,752.00 x 1,168.02 um (2,046,371 um2) | same |
| flops behind clock gates | 90% at least | 97.2% (4,348 of 4,471 flops; tied gates count as buffers; the 70 spare flops apart) | 97.2% (4,348 of 4,471) | 97.2% |
| match to halt, throughput, SRAM enables | 5 cycles; 1 transaction and 1 word a cycle; checked by simulation | 4 cycles; 1.0 and 1.0; passes in all 11 runs | same bench, passes | same |
| MBIST run length and fault classes | under 12,000 cycles; all detected | 11,268 cycles, passing on the routed netlist; 164 of 180 fault cases (16 a listed miss); `A_BIST_EN` changes only with its bank disabled | 11,268 cycles, passing on the routed netlist | 11,268; 164 of 180 |
| bench, coverage, mutants | pass; 90%; 26 of 30 and 14 of 20 | 11 of 11; 98.4% and 97.0%; 26 of 30 and 19 of 20 (both runs of the release) | passes; 98.4% and 97.0%; 27 of 30 and 19 of 20 | 11 of 11; 98.4%, 97.0%; 28 of 30, 19 of 20 |
| scan shift, banks quiet in shift, no unknown output after reset | pass | pass on the routed netlist (8 chains, 4,471 flops; no bank clock edge and no bank enable in shift) | pass on the routed netlist (8 chains, banks quiet in shift) | chains passed; banks clocked in every shift cycle |
| hand-off views against sign-off | within a few ps | port paths 0.0 ps, clock-to-output within 1.8 ps, SDC registers 0.0 ps, spare map against the DEF | pass | 0.0 ps, 3.3 ps |
| TopMetal2 left to the chip | no shape | none | none | none |

The skew, delay-cell and power-share figures and the insertion delays come from the own clock
tree report, which gives them for every clock, mode and corner and holds the release's power
targets too. Sign-off's own `clock_skew_ns` (1.573 ns) is the tck figure with the two TDO
flops, which are clocked from the falling edge ahead of the tree on purpose. The IR figure
scales sign-off's static drop linearly to 1.25 times the larger of its own power and the
highest workload of the own power script, an estimate rather than an analysis of that
workload.

## What is closed and what is open

Closed: the specification, the interface specification and the review table (rows 34 to 41
from release 1.3: the ID finding and the one-reviewer review of the change's plan; rows 42 to
49: the one-reviewer review of the compact die's plan); the RTL of every unit at full size;
the testbench and reference model with coverage, mutants and the SRAM enable check; the MBIST
fault-injection test; the flow from synthesis to GDS, rebuilt bit for bit from release 1.2's
commit files; the metal-only change of release 1.3 as a script on that database, with its
patch, its own sign-off configuration, its frozen check and goals, and every own check run on
it; the hand-off views of both levels; releases 1.0, 1.1, 1.2 and 1.3. For the compact die:
its floorplan plan (Saffron-DBG specification, sections Compact floorplan and Estimate
correlation), its settings file and make targets, its level in CI, and a whole run to sign-off
in the working tree (run compact-04).

Open:
- Release 2.0, the compact die, is not signed off. Its sign-off and own checks have run in the
  working tree only (run compact-04, whose figures are the level's rows in `runs/signoff.csv`).
  The release run, on a clean clone with an empty build folder, building the three levels side
  by side and then `--release` on each, has not been run.
- On the compact die the global-route estimate and the extraction differ by up to 0.196 ns among
  the ten worst bank paths, against about 0.05 ns, although all ten have 1.4 ns of slack or
  more and the mean difference over every bank input is +0.028 ns (row
  `compact_bank_correlation`, Saffron-DBG specification, section Estimate correlation). Its ECO
  still starts at -0.256 ns, on the configuration read mux, whose weak buffers on long decode
  nets read up to 0.5 ns worse extracted than estimated (`runs/compact-03.rst`).
- MBIST misses 16 of 180 fault cases, coupling within a word between bits an even distance
  apart, after three different attempts (MBIST coverage notes), row `mbist_word` of both levels.
- Mutants 6, 25 and 28 (all modules) and 104 (control) survive on release 1.2's level, 6, 28
  and 104 on the ECO level, and 6, 25, 28 and 104 on the compact die (run compact-04), all with
  their reasons in the verification notes. Mutant 25 is caught or set aside by chance from run
  to run.
- The routed database of release 1.2 enters its ECO at -0.228 ns, because the global-route
  estimate reads the nets to the bank address pins at about half their extracted load. The ECO
  closes it (setup +0.170 ns), and the database is frozen for release 1.3, so it stays as it is
  (`runs/trunk-09.rst`).
- Metal5 and Via4 are in release 1.3's mask list although no new wire lies on them. The router
  reroutes a net whole, and seven of the rerouted nets crossed part of the die on Metal5 (review
  row 36). A later tie-only revision reroutes its version nets whole in the same way, so it costs
  more than the Metal1, Via1 and Metal2 that a landing change at the pair would (row 37).
- The integration notes' procedure for a spare flop has not been run: release 1.3 uses spare
  logic cells only.

## Results and the machine

A build of release 1.0's commit on another machine placed differently from global placement on
(756 bank input drivers against 757, 161 leaf buffers moved against 147, 135 port delay cells
against 178, ECO start -0.512 against -0.290 ns). It met every target but failed sign-off's
record check (`excepted_endpoints` 10,778 against 10,794). The cause was in the flow, not in
the machine. Global placement packed the JTAG port cells in the order of their object handles,
and a handle's text holds the object's memory address, which address space randomisation
changes from run to run. On this machine alone, twelve runs of the steps before global
placement gave six different orders, and a CI run of release 1.0's commit placed differently
from the release. Since commit bd4da18 the cells are sorted by name. Nineteen runs of those
steps under changed conditions (repeats, environment, CPU affinity, 32 CPUs reported to the
program, FMA masked in the C library's maths routines, one and eight threads) gave one order,
global placement gave one checksum in every case, and every later stage that was rerun, to the
routed database, reproduced its checksum. Run tree-01 and the release run, built side by side
from the same design files, gave the same checksum at all 23 stage outputs, GDS included. `make
signoff` ends with `make checksums`, which writes a checksum of every stage's output to
`build/checksums.txt`, and the run records list them, so that two machines' runs can be
compared stage by stage. The other machine's CPU is unknown, and AVX-512 could not be tried
here.

Release 1.3's run (release-1.3) ran on a clean clone with an empty build folder on a machine
whose stage checksum lists name its CPU as AMD EPYC with 15 logical CPUs. Every one of the 24
stage outputs of release 1.2's level equals release-1.2b's, and the ECO level's stage outputs
(`build/eco/checksums.txt`) are listed in the run record, so that a rebuild on another machine
can be compared stage by stage and recognised as one.

## Building and testing

The project needs the `signoff` command installed on the machine, with Yosys (with read_slang),
OpenROAD, Verilator, Icarus Verilog 13 and the IHP SG13G2 PDK in `$PDK_ROOT`. `build/` holds
every result and is not committed.

```
make ci              # the test command: sign-off's lock, design, bench, coverage and mutants checks
                     # and the bench of release 1.3's patched copy, the MBIST fault-injection test,
                     # and the flow through global placement of both dies, side by side
make                 # synthesis to placement of release 1.2's die, reports, the layout picture and
                     # the floorplan check
make signoff         # every level to the GDS, the hand-off views, the sign-off command and the
                     # project's own checks; SIGNOFF_RECORD=--record renews runs/signoff.csv
make handoff         # every hand-off view from the final database, then the view check against
                     # sign-off's reports of it (after make signoff)
make eco-signoff     # release 1.3's level alone: the patched copy, its synthesis, the change script
                     # on release 1.2's final database, its final stage, views, sign-off and own checks
make eco-bench       # sign-off's design and bench checks on the patched copy (part of make ci)
make compact-place   # the compact die through placement, its picture, floorplan check and a global
                     # route of the placement
make compact-signoff # the compact die's level alone, to its views, sign-off and own checks
```

`make signoff` runs release 1.2's level and then release 1.3's, and beside them the compact die's
(eight and seven threads). Each level's hand-off views lie in `build/views`, `build/eco/views`
and `build/compact/views`. The compact die's settings are `flow/compact.tcl`, which
`flow/config.tcl` sources last when make runs with `LEVEL_CONFIG=flow/compact.tcl`, as
`flow/compact.mk` does.

`make checksums` writes a checksum of every stage's output, and `make runs/clock_tree.png`
draws the clock trees, both from the build folder.

`.ci/run` installs what is missing and runs `make ci`, which also applies the `eco/` patch to
a copy and runs the bench of release 1.3's level beside release 1.2's, and takes both dies
through global placement, their floorplan checks and sign-off's early run. On a fresh clone of
5d3a853, with an empty home folder, it passed in 7.3 minutes.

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
