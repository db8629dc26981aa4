# Saffron-DBG

Saffron-DBG is the on-chip debug and trace unit of an automotive MCU's lockstep CPU pair, built
flat as one level, `saffron_dbg`, in IHP SG13G2 at 120 MHz. It observes the CPU's AHB-Lite
master port, matches addresses and data with twelve address and four data comparators, runs a
two-level trigger sequencer and an 8x8 cross-trigger matrix that halts the CPU and freezes DMA
and timers, and writes a compressed trace into twelve 512x32 SRAMs. A host reaches it over
JTAG and the CPU through a mailbox window on its own bus.

<img src="runs/backend_routed.png" width="480" alt="routed layout">

The picture is the routed design of release 1.0 (run release-1.0): the SRAM band in the
north, the logic south of it, the TAP at the north end of the central channel.

**Status: release 1.0, signed off.** Release 1.0 is commit ef4f776 (tag `v1.0`). `make signoff
SIGNOFF_RECORD=--record` on a clean checkout of it built every stage from an empty build
folder to GDS and the hand-off views, and ran the sign-off command and the project's own
checks. The verdict is SIGNOFF PASS (28 checks pass, 6 not applicable), every own check
passes, and `signoff run signoff/saffron_dbg.toml --release` then gave SIGNOFF PASS as well. One
target of the project's own stays open in `signoff/pending` (MBIST coverage within a word,
below). The record of the run is `runs/release-1.0.rst`, and `runs/signoff.csv` holds its
figures. Every figure below comes from that run at commit ef4f776 unless the table names
another source.

| target | limit | measured | source |
|---|---|---|---|
| clk_sys and tck setup, slow corner, extracted, 5% OCV | 0 ns slack | +0.049 ns (func and mbist), +0.102 ns (shift) | release-1.0 |
| JTAG port budgets, from the TCK pin | 45% of the TCK period | met; `jtag_tdo_oe` +0.101 ns and `jtag_tdo` +0.210 ns at slow | release-1.0 |
| bus, mailbox, halt and freeze budgets | 4.2, 3.7 and 3.3 ns | met; bus inputs +0.175 ns at slow | release-1.0 |
| hold, slow, typical and fast | 0 ns slack | +0.030 ns at fast | release-1.0 |
| equivalence with the synthesized netlist and the RTL | proved | passes | release-1.0 |
| gate-level simulation, synthesized and final netlists | every run passes | 22 of 22 | release-1.0 |
| static IR drop at the peak workload (MBIST) | 1.6% | 0.32% (3.79 mV, VSS) at 45.9 mW | release-1.0 |
| slew, capacitance, fanout | the kit's and the SDC's limits | met; worst capacitance 269 fF against 300 fF | release-1.0 |
| clock-pin slew at typical | 150 ps | 106.9 ps (own check: clk_sys 0.107 ns, tck 0.054 ns in every mode) | release-1.0 |
| port registers about the mean clock arrival | 3% of the period or 500 ps, whichever is larger | met; 0.224 ns at slow in func, 1.497 ns against 1.5 ns in shift (below) | release-1.0 |
| antenna | none | none | release-1.0 |
| DRC and LVS | clean | 0 violations, LVS clean | release-1.0 |
| size | 27,000 cells, 1.5 times allowed | 20,222 cells (29,717 placed with fill, taps and repair) | release-1.0 |
| outline | die at most 2,411,000 um2 | 1,892.64 x 1,273.86 um (2,410,958 um2); 56.2% at the floorplan, 64.9% routed | release-1.0 |
| match to halt | 5 cycles at most | 4 cycles | bench run test=halt, release-1.0 |
| throughput at peak | 1 transaction and 1 word a cycle | 1.0 and 1.0 | bench run test=workload, release-1.0 |
| no SRAM enabled in idle or watch-only, one segment at most while tracing | checked by simulation | passes in all 11 runs on RTL and netlists (12,415 cycles checked in test=mbist, 48,760 in test=jtag) | bench, release-1.0 |
| MBIST run length | under 12,000 cycles | 11,268 cycles; on the routed netlist with the SRAM models the run passes in 11,268 cycles with no fail flag | bench run test=mbist and own power script, release-1.0 |
| MBIST fault classes | all detected | 164 of 180 cases; 16 cases of coupling within a word are a listed miss (below) | tests/mbist, CI run of ef4f776 |
| flops behind clock gates | 90% at least | 97.2% (4,348 of 4,471 flops) | own clock gating script, release-1.0 |
| idle and watch-only power | 15% and 40% of full load | 8.6% and 37.1% of standard-cell full load (24.8 mW); 4.8% and 20.5% of 45.0 mW with the SRAM estimate (20.1 mW, from the macro's typical model) | own power script, release-1.0 |
| bench, coverage, mutants | pass; 90%; 26 of 30 and 14 of 20 | 11 of 11 runs; 98.4% lines and 97.0% branches; 28 of 30 and 19 of 20 | sign-off, release-1.0 |
| scan shift through every chain, no unknown output after reset | pass | pass on the routed netlist (8 chains, 4,471 flops) | own scripts, release-1.0 |
| hand-off views against sign-off | within a few ps | port paths 0.0 ps, setup and hold 0.0 ps, clock-to-output 3.8 ps, SDC registers 0.0 ps | own view check, release-1.0 |
| TopMetal2 left to the chip | no shape | none | own TopMetal2 check, release-1.0 |

## What is closed and what is open

Closed: the specification, the interface specification and the review table; the RTL of every
unit at full size, with the comparator address copies and the MBIST solid words; the testbench
and reference model with coverage, mutants and the SRAM enable check; the MBIST fault-injection
test; the flow from synthesis to GDS, timed on sign-off's parasitics and Liberty (run
correlation-01), with `make signoff` running the sign-off command and the own checks; every
sign-off check in every mode; the hand-off views and their check; the own scan, X, gating,
workload power, clock slew and TopMetal2 checks; release 1.0.

Open:
- MBIST misses 16 of 180 fault cases, coupling within a word between bits an even distance
  apart, after three different attempts (MBIST coverage notes). Every data word of the march writes
  such bits alike, and a third data pair does not fit in the spare cycles. The row
  `mbist_word` in `signoff/pending` is the project's own and is not judged by sign-off.
- The far clock leaf placement of the tree step keeps the flaw that the review found (row
  19). The ECO splits far register groups, which kept every clock pin under 150 ps at
  typical, but the tree step itself is not changed.
- In shift mode at the slow corner, a Gray synchroniser flop of the mailbox that is a port
  register in that mode (`u_mailbox.u_host_to_core.u_wr_gray_sync.stage[4]`) is clocked 1.497 ns before the mean
  clk_sys arrival, 3 ps inside sign-off's 1.5 ns window for port registers. It passes, but any
  change to the clock tree can break it.
- The three mutants that survive the release run's draw are listed with their reasons in the
  verification notes.

## Building and testing

The project needs the `signoff` command installed on the machine, with Yosys (with read_slang),
OpenROAD, Verilator, Icarus Verilog 13 and the IHP SG13G2 PDK in `$PDK_ROOT`. `build/` holds
every result and is not committed.

```
make ci          # the test command: sign-off's lock, design, bench, coverage and mutants checks,
                 # the MBIST fault-injection test, and the flow through global placement
make             # synthesis to placement, reports, the layout picture and the floorplan check
make signoff     # every stage to the GDS, the hand-off views, the sign-off command and the
                 # project's own checks; SIGNOFF_RECORD=--record renews runs/signoff.csv
make handoff     # every hand-off view from the final database, then the view check against
                 # sign-off's reports of it (after make signoff)
```

`.ci/run` installs what is missing and runs `make ci`. On a fresh clone of ef4f776, with an
empty home folder, it passed in 6.5 minutes.

## Documents

- `doc/specification.rst`: the Saffron-DBG specification, with the floorplan and clocking.
- `doc/interface.rst`: what is seen at the ports and registers.
- `doc/integration.rst`: integration notes.
- `doc/design_review.rst`: the review table.
- `doc/mbist.rst`: MBIST coverage.
- `doc/verification.rst`: the testbench's runs and the mutants that survive, with the reasons.
- `doc/signoff_scripts.rst`: the project's own sign-off scripts.
- `runs/README.rst`: the table of runs and their records.
