# Saffron-DBG

Saffron-DBG is the on-chip debug and trace unit of an automotive MCU's lockstep CPU pair, built
flat as one level, `saffron_dbg`, in IHP SG13G2 at 120 MHz. It observes the CPU's AHB-Lite
master port, matches addresses and data with twelve address and four data comparators, runs a
two-level trigger sequencer and an 8x8 cross-trigger matrix that halts the CPU and freezes DMA
and timers, and writes a compressed trace into twelve 512x32 SRAMs. A host reaches it over
JTAG and the CPU through a mailbox window on its own bus.

<img src="runs/backend_routed.png" width="480" alt="routed layout">

The picture is the routed design of run route-04: the SRAM band in the north, the logic
south of it, the TAP at the north end of the central channel.

**Status: not signed off.** Commit 005c5e5 was built from an empty build folder to GDS (run
route-04), and `make signoff SIGNOFF_RECORD=--record` ran the sign-off command and the
project's own checks on it. The verdict is SIGNOFF OPEN: 27 checks pass, and slack and
electrical are open with the two misses below, each in `signoff/pending`. The record of the
run is `runs/signoff.csv`. The figures below come from route-04 at commit 005c5e5 unless the
table names another source.

| target | limit | measured | source |
|---|---|---|---|
| clk_sys and tck setup, slow corner, extracted, 5% OCV | 0 ns slack | every register path met; `jtag_tdo` misses its output budget by 0.002 ns (below) | route-04 |
| JTAG port budgets, from the TCK pin | 45% of the TCK period | `jtag_tdo` 0.0018 ns over at slow in func, shift and mbist; the other JTAG ports met | route-04 |
| bus, mailbox, halt and freeze budgets | 4.2, 3.7 and 3.3 ns | met | route-04 |
| hold, slow, typical and fast | 0 ns slack | +0.031 ns at fast | route-04 |
| equivalence with the synthesized netlist and the RTL | proved | passes | route-04 |
| gate-level simulation, synthesized and final netlists | every run passes | 22 of 22 | route-04 |
| static IR drop at the peak workload (MBIST) | 1.6% | 0.31% (3.7 mV) at 45.7 mW | route-04 |
| slew, capacitance, fanout | the kit's and the SDC's limits | slew and fanout met; one hold delay cell at 353 fF against 300 fF (below) | route-04 |
| clock-pin slew at typical | 150 ps | 88.9 ps (own check: clk_sys 0.089 ns, tck 0.038 ns in every mode) | route-04 |
| port registers about the mean clock arrival | 3% of the period or 500 ps | met | route-04 |
| antenna | none | none | route-04 |
| DRC and LVS | clean | 0 violations, LVS clean | route-04 |
| size | 27,000 cells, 1.5 times allowed | 20,222 cells (29,379 placed with fill, taps and repair) | route-04 |
| outline | die at most 2,411,000 um2 | 1,892.64 x 1,273.86 um (2,410,958 um2); 56.2% at the floorplan, 64.6% routed | route-04 |
| match to halt | 5 cycles at most | 4 cycles | bench run test=halt, route-04 |
| throughput at peak | 1 transaction and 1 word a cycle | 1.0 and 1.0 | bench run test=workload, route-04 |
| no SRAM enabled in idle or watch-only, one segment at most while tracing | checked by simulation | passes in all 11 runs on RTL and netlists (12,415 cycles checked in test=mbist, 48,760 in test=jtag) | bench, route-04 |
| MBIST run length | under 12,000 cycles | 11,268 cycles, also on the routed netlist | bench run test=mbist and own power script, route-04 |
| MBIST fault classes | all detected | 164 of 180 cases; 16 cases of coupling within a word are listed misses (below) | tests/mbist, commit 4fabfe1 |
| flops behind clock gates | 90% at least | 97.2% | own clock gating script, route-04 |
| idle and watch-only power | 15% and 40% of full load | 8.7% and 37.3% of standard-cell full load (24.5 mW); 4.8% and 20.5% of 44.7 mW with the SRAM estimate (20.1 mW, from the macro's typical model) | own power script, route-04 |
| bench, coverage, mutants | pass; 90%; 26 of 30 and 14 of 20 | 11 of 11 runs; 98.4% lines and 97.0% branches; 28 of 30 and 19 of 20 | sign-off, route-04 |
| scan shift through every chain, no unknown output after reset | pass | pass on the routed netlist | own scripts, route-04 |
| TopMetal2 left to the chip | no shape | none | own TopMetal2 check, route-04 |

## What is closed and what is open

Closed: the specification, the interface specification and the review table; the RTL of every
unit at full size, with the comparator address copies and the MBIST solid words; the testbench
and reference model with coverage, mutants and the SRAM enable check; the MBIST fault-injection
test; the flow from synthesis to GDS, timed on sign-off's parasitics and Liberty (run
correlation-01), with `make signoff` running the sign-off command and the own checks; the
hand-off views and their check; DRC, LVS, equivalence, gate-level simulation, crossings,
structure, the grid, routing, antennas, IR drop, power, clock-pin slew and hold; the own scan,
X, gating, workload power and clock slew checks.

Open, each in `signoff/pending` with its figure:
- `jtag_tdo` misses its half-cycle output budget by 0.0018 ns at slow. The ECO's setup step
  found no repair on that port path (TDO flop, port buffer, pin).
- One hold delay cell (`hold13252`) drives 353 fF at slow against its 300 fF limit. The
  ECO's electrical step keeps delay cells barred and did not buffer the net.
- MBIST misses 16 of 180 fault cases, coupling within a word between bits an even distance
  apart, after three different attempts (doc/mbist.rst). Every data word of the march writes
  such bits alike, and a third data pair does not fit in the spare cycles.
- The far clock leaf placement of the tree step has the flaw that the review found (row 19).
  The ECO splits far register groups, which kept every clock pin under 150 ps at typical in
  route-04, but the tree step itself is not yet changed.

Run route-03 and the ECO trials on it found the faults that the ECO now avoids, and run
route-04 records the closure run. After route-04, the tree step removes the buffers that the
builder puts under the TDO inverter and the ECO buffers a delay cell's long wire. Trials on
copies (run eco-04) show both misses gone (`jtag_tdo` +0.149 ns after the tree, no
capacitance pin over after the ECO), but no full run of the present flow has been signed off
yet. The hand-off views are built by `make handoff`, and release
1.0 has not been cut. The three mutants that survive route-04's draw are listed with their reasons in the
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

`.ci/run` installs what is missing and runs `make ci`.

## Documents

- `doc/specification.rst`: the Saffron-DBG specification, with the floorplan and clocking.
- `doc/interface.rst`: what is seen at the ports and registers.
- `doc/integration.rst`: integration notes.
- `doc/design_review.rst`: the review table.
- `doc/mbist.rst`: MBIST coverage.
- `doc/verification.rst`: the testbench's runs and the mutants that survive, with the reasons.
- `doc/signoff_scripts.rst`: the project's own sign-off scripts.
- `runs/README.rst`: the table of runs and their records.
