#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

from gatelevel import compile_bench, finish, run_bench
from netlist import (CELL_LIBERTY, SRAM_LIBERTY, NetlistError, drivers, loads, read_liberty, read_spare_list, read_verilog,
                     spare_cells, verilog_name)

BENCH = Path(__file__).resolve().parent / "scan_shift_tb.sv"
CHAINS = 8
SCAN_DATA_PIN = "SCD"
SCAN_ENABLE_PIN = "SCE"
BANK_CELL = "RM_IHPSG13_1P_512x32_c2_bm_bist"
BANK_CLOCKS = ("A_CLK", "A_BIST_CLK")
BANK_ENABLES = ("A_MEN", "A_WEN", "A_BIST_MEN", "A_BIST_WEN", "A_BIST_EN")   # order of the monitor's enables

parser = argparse.ArgumentParser(description="Traces every scan chain and shifts patterns through it.")
parser.add_argument("netlist")
parser.add_argument("--top", default="saffron_dbg")
parser.add_argument("--liberty", nargs="*", default=[CELL_LIBERTY, SRAM_LIBERTY])
parser.add_argument("--scan-in", default="scan_in")
parser.add_argument("--scan-out", default="scan_out")
parser.add_argument("--scan-enable", default="scan_en")
parser.add_argument("--chains", type=int, default=CHAINS, help="number of chains required")
parser.add_argument("--banks", type=int, default=12, help="number of SRAM banks required")
parser.add_argument("--folder", default="build/own_scripts/scan_shift", help="run folder")
parser.add_argument("--trace-only", action="store_true", help="trace the chains and simulate nothing")
parser.add_argument("--q-delay", type=float, default=0.1, help="ns on every flop and latch output of the models")
parser.add_argument("--minutes", type=float, default=15)
parser.add_argument("--spares-in-use", help="spares that a metal ECO has connected, one name a line; without it every spare must be idle")
arguments = parser.parse_args()

try:
    cells = read_liberty(*arguments.liberty)
    netlist = read_verilog(arguments.netlist, arguments.top)
    in_use = read_spare_list(arguments.spares_in_use) if arguments.spares_in_use else None
except (NetlistError, OSError) as error:
    print(f"scan_shift_sim: {error}")
    finish(["the netlist cannot be read"])
print(f"scan_shift_sim: {arguments.netlist}, module {netlist.module}")
failures = []
unknown = sorted({instance.cell for instance in netlist.instances.values() if instance.cell not in cells})
if unknown:
    finish([f"cells without Liberty: {' '.join(unknown)}"])
driver = drivers(netlist, cells)
load = loads(netlist)
for left, right in netlist.assigns:
    for target, source in zip(left, right):
        load.setdefault(source, []).append(("assign", target))
output_bits = set(netlist.port_bits("output"))

# CLOCK EDGE OF EACH STAGE
# A clock runs back through buffers, inverters and gates to its port. An odd number of
# inverters puts the stage on the falling edge.
edges = {}


def clock_of(net):
    inversions = 0
    for _ in range(10000):
        if net in edges:
            port, inverted = edges[net]
            return port, inverted ^ (inversions % 2)
        kind, source, pin = driver.get(net, ("none", net, None))
        if kind == "port":
            return source, inversions % 2
        if kind == "assign":
            net = source
            continue
        if kind != "cell":
            return None, 0
        cell = cells[source.cell]
        if cell.is_clock_gate:
            net = source.pins[cell.clock_pins[0]][0]
        elif cell.is_buffer:
            inversions += inverting(cell)
            net = source.pins[cell.inputs[0]][0]
        else:
            return f"{source.cell} {source.name}", inversions % 2
    return None, 0


def inverting(cell):
    return 1 if re.match(r"sg13g2_inv_", cell.name) else 0


def is_scan_flop(instance):
    cell = cells[instance.cell]
    return cell.is_flop and SCAN_DATA_PIN in cell.inputs and SCAN_ENABLE_PIN in cell.inputs


# NEXT STAGE OF A CHAIN
# From a net, the chain runs forward through buffers, inverters and lockup latches to the
# scan data pin of one flop or to one scan output. Any other load is functional logic.
def next_stage(net):
    found = []
    latches = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        bit, inversions = pending.pop()
        if bit in seen:
            continue
        seen.add(bit)
        if bit in output_bits and re.fullmatch(rf"{arguments.scan_out}\[\d+\]|{arguments.scan_out}", bit):
            found.append(("port", bit, inversions % 2))
        for instance, pin in load.get(bit, []):
            if instance == "assign":
                pending.append((pin, inversions))
                continue
            cell = cells[instance.cell]
            if is_scan_flop(instance) and pin == SCAN_DATA_PIN:
                found.append(("flop", instance, inversions % 2))
            elif cell.is_buffer and pin == cell.inputs[0]:
                pending.append((instance.pins[cell.outputs[0]][0], inversions + inverting(cell)))
            elif cell.is_latch and pin == "D":
                latches.append(instance)
                for output in cell.outputs:
                    pending.append((instance.pins[output][0], inversions + (1 if output.endswith("_N") else 0)))
    return found, latches


# TRACE
scan_inputs = netlist.ports.get(arguments.scan_in, ("", []))[1]
scan_outputs = netlist.ports.get(arguments.scan_out, ("", []))[1]
if len(scan_inputs) != arguments.chains or len(scan_outputs) != arguments.chains:
    failures.append(f"{len(scan_inputs)} scan inputs and {len(scan_outputs)} scan outputs, "
                    f"expected {arguments.chains} of each")
chains = []
on_chain = {}
for index, scan_input in enumerate(reversed(scan_inputs)):
    stages = []
    inverted = 0
    net = scan_input
    end = None
    while end is None:
        found, latches = next_stage(net)
        if len(found) != 1:
            where = stages[-1][0].name if stages else scan_input
            targets = ", ".join(item[1] if item[0] == "port" else item[1].name for item in found)
            end = ("broken", f"after {where}: {len(found)} next stages{' (' + targets + ')' if targets else ''}")
            break
        kind, target, inversion = found[0]
        inverted ^= inversion
        for latch in latches:
            stages.append((latch, "latch", *clock_of(latch.pins[cells[latch.cell].clock_pins[0]][0])))
        if kind == "port":
            end = ("port", target)
            break
        if target.name in on_chain:
            end = ("broken", f"{target.name} is reached again, first from chain {on_chain[target.name]}")
            break
        on_chain[target.name] = index
        clock_bits = target.pins.get(cells[target.cell].clock_pins[0], [])
        port, falling = clock_of(clock_bits[0]) if clock_bits else (None, 0)
        stages.append((target, "flop", port, falling))
        outputs = [bit for output in cells[target.cell].outputs if output == "Q" for bit in target.pins.get(output, [])]
        if len(outputs) != 1:
            end = ("broken", f"{target.name} has no Q net")
            break
        net = outputs[0]
    chains.append((scan_input, stages, end, inverted))

# LATENCY
# Times count half periods, with rising edges at even times. Bit j enters at time 2j. A flop
# takes it at its first edge after the arrival, a latch passes it in its open phase, and the
# bench samples each scan output just before a rising edge.
def latency(stages):
    time = 0
    for instance, kind, port, falling in stages:
        parity = 1 if falling else 0
        if kind == "flop":
            time += 1
            while time % 2 != parity:
                time += 1
        else:
            high = not cells[instance.cell].clock_pins[0].endswith("_N")
            open_parity = parity if high else 1 - parity
            if time % 2 != open_parity:
                time += 1
    sample = time + 1 if time % 2 else time + 2
    return sample // 2 - 1


# REPORT
ends = set()
lengths = []
flops = [instance for instance in netlist.instances.values() if cells[instance.cell].is_flop]
print(f"  {'chain':<12} {'length':>6} {'latches':>7} {'falling':>7} {'shifts':>6}  clocks, end")
for index, (scan_input, stages, end, inverted) in enumerate(chains):
    flop_stages = [stage for stage in stages if stage[1] == "flop"]
    clocks = sorted({str(stage[2]) for stage in stages})
    falling = sum(1 for stage in flop_stages if stage[3])
    shifts = latency(stages)
    lengths.append((scan_input, end[1] if end[0] == "port" else None, shifts, inverted))
    print(f"  {scan_input:<12} {len(flop_stages):>6} {len(stages) - len(flop_stages):>7} {falling:>7} {shifts:>6}  "
          f"{' '.join(clocks) or '-'}, {end[1] if end[0] == 'port' else 'BROKEN ' + end[1]}{', inverted' if inverted else ''}")
    if end[0] != "port":
        failures.append(f"chain from {scan_input} is broken {end[1]}")
    else:
        if end[1] in ends:
            failures.append(f"{end[1]} ends two chains")
        ends.add(end[1])
    if not flop_stages:
        failures.append(f"chain from {scan_input} holds no flop")
    if len(clocks) > 1:
        print(f"    note: chain from {scan_input} mixes clocks {' '.join(clocks)}")
    for stage in flop_stages:
        if stage[2] not in ("clk_sys", "jtag_tck"):
            failures.append(f"{stage[0].name} on chain {scan_input} is clocked from {stage[2]}")
            break
    head_falling = 0
    for stage in flop_stages:
        if not stage[3]:
            break
        head_falling += 1
    if falling and head_falling != falling:
        failures.append(f"chain from {scan_input} has falling-edge flops behind rising-edge ones")
good = sum(1 for chain in chains if chain[2][0] == "port")
print(f"  chains: {good} complete of {len(chains)}")
if good != arguments.chains:
    failures.append(f"{good} complete chains, the design has exactly {arguments.chains}")

# FLOPS OUTSIDE THE CHAINS
# Every cell with a flop in its Liberty must be on a chain, scan flop or not. The one
# exception is the flop of each spare group, which is tied low and left out of the chains.
spares = spare_cells(netlist, cells, in_use)
failures += [f"spare cells: {problem}" for problem in spares.problems]
spare_flops = {instance.name for instance in spares.flops}
outside = [instance.name for instance in flops if instance.name not in on_chain]
spare_outside = [name for name in outside if name in spare_flops]
unexplained = [name for name in outside if name not in spare_flops]
print(f"  flops: {len(flops)}, on chains {len(on_chain)}, spare flops outside the chains {len(spare_outside)} "
      f"(of {len(spares.groups)} spare groups), other flops outside the chains {len(unexplained)}")
if unexplained:
    failures.append(f"{len(unexplained)} flops on no chain, for example {', '.join(unexplained[:5])}")
on_chain_spares = sorted(spare_flops & set(on_chain))
if on_chain_spares:
    failures.append(f"spare flops on a chain: {', '.join(on_chain_spares[:5])}")
for instance in flops:
    if instance.name in on_chain:
        bits = instance.pins.get(SCAN_ENABLE_PIN, [])
        source = bits[0] if bits else None
        for _ in range(100):
            kind, net, pin = driver.get(source, ("none", source, None))
            if kind == "assign":
                source = net
            elif kind == "cell" and cells[net.cell].is_buffer and not inverting(cells[net.cell]):
                source = net.pins[cells[net.cell].inputs[0]][0]
            else:
                break
        if source != arguments.scan_enable:
            failures.append(f"{instance.name} takes its scan enable from {source}, not {arguments.scan_enable}")
            break

# SRAM BANKS
banks = sorted(instance.name for instance in netlist.instances.values() if instance.cell == BANK_CELL)
print(f"  SRAM banks: {len(banks)}")
if len(banks) != arguments.banks:
    failures.append(f"{len(banks)} SRAM banks, the design has exactly {arguments.banks}")

if failures or arguments.trace_only:
    finish(failures)

# SHIFT
# Every bank gets a monitor on its clock and enable pins, reached by name from the bench.
folder = Path(arguments.folder)
folder.mkdir(parents=True, exist_ok=True)
program = folder / "scan_shift.vvp"
monitors = folder / "scan_shift_banks.sv"
lines = ["module scan_shift_banks;"]
for index, name in enumerate(banks):
    path = f"scan_shift_tb.dut.{verilog_name(name)}"
    enables = ", ".join(f"{path}.{pin}" for pin in BANK_ENABLES)
    lines += [f"  scan_shift_bank #(.NAME(\"{name}\")) bank_{index} (",
              "    .clk_sys    (scan_shift_tb.clk_sys),",
              f"    .a_clk      ({path}.{BANK_CLOCKS[0]}),",
              f"    .a_bist_clk ({path}.{BANK_CLOCKS[1]}),",
              f"    .enables    ({{{enables}}})",
              "  );"]
monitors.write_text("\n".join(lines + ["endmodule", ""]))
if not compile_bench(folder, program, [arguments.netlist, BENCH, monitors], top=["scan_shift_tb", "scan_shift_banks"],
                     q_delay_ns=arguments.q_delay):
    finish(["the netlist and bench do not build"])
plusargs = []
for scan_input, scan_output, shifts, inverted in lengths:
    index = int(re.search(r"\[(\d+)\]", scan_input).group(1))
    output = int(re.search(r"\[(\d+)\]", scan_output).group(1))
    plusargs += [f"shifts{index}={shifts}", f"out{index}={output}", f"invert{index}={inverted}"]
code, log = run_bench(program, plusargs, folder / "scan_shift.log", arguments.minutes)
if code is None:
    failures.append(f"the shift simulation timed out after {arguments.minutes} minutes")
elif code != 0:
    failures.append(f"the shift simulation ended with code {code}")
if "SHIFT DONE" not in log:
    failures.append("the shift bench did not reach its end")
results = re.findall(r"^SHIFT chain (\d+) compared (\d+) mismatches (\d+)(.*)$", log, re.M)
for chain, compared, mismatches, rest in results:
    print(f"  shift chain {chain}: {compared} bits compared, {mismatches} mismatches{rest}")
    if int(compared) == 0 or int(mismatches):
        failures.append(f"chain {chain} did not shift its pattern")
if len(results) != arguments.chains:
    failures.append(f"the bench reported {len(results)} chains")

# QUIET BANKS
# In shift every bank must be disabled and its clock pins still, whatever the scan data.
cycles = re.search(r"^SHIFT cycles (\d+)", log, re.M)
reports = re.findall(r"^BANK (\S+) clock_edges (\d+) bist_clock_edges (\d+) enabled_cycles (\d+) seen ([01]{5}) "
                     r"first_edge ([-0-9.]+)\s*$", log, re.M)
print(f"  SRAM banks in shift, over {cycles.group(1) if cycles else 'an unknown number of'} shift cycles:")
print(f"    {'bank':<30} {'A_CLK':>6} {'A_BIST_CLK':>10} {'enabled':>8}  enables seen high or unknown")
quiet = 0
for name, clock_edges, bist_clock_edges, enabled, seen, first_edge in sorted(reports):
    pins = [pin for pin, flag in zip(BANK_ENABLES, seen) if flag == "1"]
    print(f"    {name:<30} {clock_edges:>6} {bist_clock_edges:>10} {enabled:>8}  {' '.join(pins) or '-'}")
    if int(clock_edges) or int(bist_clock_edges):
        failures.append(f"{name} clocked in shift: {clock_edges} A_CLK and {bist_clock_edges} A_BIST_CLK rising edges, "
                        f"the first at {first_edge} ns")
    if int(enabled):
        failures.append(f"{name} enabled in shift in {enabled} cycles ({' '.join(pins)})")
    if not (int(clock_edges) or int(bist_clock_edges) or int(enabled)):
        quiet += 1
print(f"  SRAM banks quiet in shift: {quiet} of {len(banks)}")
if cycles is None or sorted(name for name, *_ in reports) != banks:
    failures.append(f"the bench reported {len(reports)} of the {len(banks)} SRAM banks")
finish(failures)
