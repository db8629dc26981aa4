# Saffron-DBG

Saffron-DBG is the on-chip debug and trace unit of an automotive MCU's lockstep CPU pair, built
flat as one level, `saffron_dbg`, in IHP SG13G2 at 120 MHz. It observes the CPU's AHB-Lite
master port, matches addresses and data with twelve address and four data comparators, runs a
two-level trigger sequencer and an 8x8 cross-trigger matrix that halts the CPU and freezes DMA
and timers, and writes a compressed trace into twelve 512x32 SRAMs. A host reaches it over
JTAG and the CPU through a mailbox window on its own bus.

<img src="runs/backend_routed.png" width="480" alt="routed layout">

The picture is the routed design of run route-02: the SRAM band in the north, the logic
south of it, the TAP at the north end of the central channel.

**Status: not signed off.** The RTL is frozen at commit 27d2e29. The flow of commit 10c8866
builds it to GDS (run route-02), and a full `signoff run` with `--record` has run on the
result: DRC and LVS are clean, and setup, hold, slew and clock-pin slew miss by the figures
below. Those misses stand in `signoff/pending`, and the record of the run is
`runs/signoff.csv`. The figures below come from route-02 unless the table names another run.

| target | limit | measured | source |
|---|---|---|---|
| clk_sys setup, slow corner, extracted, 5% OCV | 0 ns slack | -0.438 ns on 10 endpoints (shared comparator address register to far match flops) | route-02 |
| tck and JTAG half-cycle paths | 45% of TCK for the pad ring | met | route-02 |
| hold, slow, typical and fast | 0 ns slack | -0.009 ns at fast on 1 endpoint (scan_in[5]) | route-02 |
| equivalence with the synthesized netlist and the RTL | proved | passes | route-02 |
| gate-level simulation, synthesized and final netlists | every run passes | passes | route-02 |
| static IR drop at the peak workload | 1.6% | 0.26% (3.1 mV) at 42.1 mW | route-02 |
| slew, capacitance, fanout | the kit's and the SDC's limits | 64 slew pins over at slow (bank inputs), fanout met | route-02 |
| clock-pin slew at typical | 150 ps | 290 ps at 19 pins of one TAP register | route-02 |
| port registers about the mean clock arrival | 3% of the period or 500 ps | met | route-02 |
| antenna | none | none | route-02 |
| DRC and LVS | clean | clean | route-02 |
| size | about 31,000 cells | 20,089 cells flat at N_ADDR_CMP = 12 (planned size corrected) | route-02 |
| outline | 1.5:1 at 56% | 1,892.64 x 1,273.86 um die (2,410,958 um2), 1.497:1 core, 55.8% | route-02 |
| match to halt | 5 cycles at most | 4 cycles | bench run test=halt |
| throughput at peak | 1 transaction and 1 word a cycle | 1.0 and 1.0 | bench run test=workload |
| MBIST run length | under 12,000 cycles | 11,268 cycles | bench run test=mbist |
| MBIST fault classes | all detected | 108 of 140 cases; 32 cases of coupling within a word are listed misses | tests/mbist |
| flops behind clock gates | 90% at least | 97.1% | own clock gating script |
| idle and watch-only power | 15% and 40% of full load | 8.8% and 31.7% (full load 21.9 mW of standard cells); SRAM power from its typical model only | own power script, route-02 |
| bench, coverage, mutants | pass; 90%; 26 of 30 and 14 of 20 | 11 of 11 runs; 98.4% and 96.9%; 27 of 30 and 18 of 20 | sign-off, route-02 |
| scan shift through every chain, no unknown output after reset | pass | pass on the routed netlist | own scripts, route-02 |

## What is closed and what is open

Closed: the specification, the interface specification and the review table; the RTL of every
unit at full size, now frozen; the testbench and reference model with coverage and mutants; the
MBIST fault-injection test; the flow from synthesis to GDS, with `make signoff` running the
sign-off command and the own checks; the hand-off views (abstract and three timing models);
DRC, LVS, equivalence, gate-level simulation, crossings, structure, the grid, routing, antennas,
IR drop and power; the own scan, X, gating and workload power checks.

Open, each in `signoff/pending` with its figure:
- Setup at the slow corner on 10 comparator match paths (-0.438 ns) and one scan input hold
  at the fast corner (-0.009 ns).
- Slew at 64 bank input pins, driven by small wire buffers.
- Clock-pin slew at 19 flops of a TAP register that sit 550 um from their clock buffer.

A second ECO script (run eco-02) closed setup but left more slew, hold and antenna misses,
and was reverted. A trial with a larger setup margin alone (run eco-03) left the worst path
at -0.413 ns, because the repair times on nominal extraction. The next round times setup on
an extraction scaled to the slow corner, repairs fewer cells at a time, extracts between
rounds and loops the antenna repair. The five surviving mutants are listed with their reasons in the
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
