#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict

from netlist import (CELL_LIBERTY, SRAM_LIBERTY, NetlistError, drivers, read_liberty, read_spare_list, read_verilog, spare_cells,
                     unit_of)

LIMIT_FRACTION = 0.90

# Units of the clock gating table and the least number of root gates each must have. The
# encoder carries three branches of the table: delay line, encoder and timestamp.
ROOT_UNITS = {
    "u_capture": 1,
    r"g_addr_cmp\[\d+\]": 1,
    r"g_data_cmp\[\d+\]": 1,
    "u_trigger": 1,
    "u_cross_trigger": 1,
    "u_encoder": 3,
    "u_packer": 1,
    "u_buffer": 1,
    "u_mbist": 1,
    "u_config": 1,
}
DATA_COMPARATORS = 4
# The two trunk gates at the top of the clk_sys tree sit above the unit root gates.
TRUNK_GATES = ("u_observe_gate.u_cell", "u_trace_gate.u_cell")
ADDRESS_COMPARATORS = (6, 12)

parser = argparse.ArgumentParser(description="Flops behind clock gates, by gate depth and unit.")
parser.add_argument("netlist")
parser.add_argument("--top", default="saffron_dbg")
parser.add_argument("--liberty", nargs="*", default=[CELL_LIBERTY, SRAM_LIBERTY])
parser.add_argument("--show", type=int, default=8, help="ungated flops to name in each unit")
parser.add_argument("--spares-in-use", help="spares that a metal ECO has connected, one name a line; without it every spare must be idle")
arguments = parser.parse_args()

try:
    cells = read_liberty(*arguments.liberty)
    netlist = read_verilog(arguments.netlist, arguments.top)
    in_use = read_spare_list(arguments.spares_in_use) if arguments.spares_in_use else None
except (NetlistError, OSError) as error:
    sys.exit(f"clock_gating: {error}\nFAIL")
driver = drivers(netlist, cells)
clock_ports = set()
unknown = sorted({instance.cell for instance in netlist.instances.values() if instance.cell not in cells})
if unknown:
    print(f"clock_gating: cells without Liberty: {' '.join(unknown)}\nFAIL")
    sys.exit(1)

# GATES WITH TIED ENABLES
# The tree step adds gates whose enable and test enable are tied high, so that every branch
# passes the same number of gates. They gate nothing and count as buffers.
tied_gates = set()


def tied_open(gate):
    cell = cells[gate.cell]
    for pin in cell.inputs:
        if pin in cell.clock_pins:
            continue
        bits = gate.pins.get(pin, [])
        if len(bits) != 1:
            return False
        kind, source, _ = driver.get(bits[0], ("none", None, None))
        if bits[0] not in ("1'b1", "1'h1") and not (kind == "cell" and source.cell.startswith("sg13g2_tiehi")):
            return False
    return True


# CLOCK PATH OF A NET
# A path runs back through buffers, inverters and assigns. It records each clock gate that it
# passes, and ends at a port or at the first other driver.
paths = {}


def trace(bit):
    if bit in paths:
        return paths[bit]
    seen = []
    gates = []
    net = bit
    end = None
    while end is None:
        if net in paths:
            cached_gates, end = paths[net]
            gates += cached_gates
            break
        seen.append(net)
        if len(seen) > 10000:
            end = ("loop", net)
            break
        kind, source, pin = driver.get(net, ("none", net, None))
        if kind == "port":
            end = ("port", source)
        elif kind == "assign":
            net = source
        elif kind == "cell":
            cell = cells[source.cell]
            if cell.is_clock_gate:
                if tied_open(source):
                    tied_gates.add(source.name)
                else:
                    gates.append(source)
                net = source.pins[cell.clock_pins[0]][0]
            elif cell.is_buffer:
                net = source.pins[cell.inputs[0]][0]
            else:
                end = ("cell", f"{source.cell} {source.name}")
        else:
            end = ("undriven", net)
    paths[bit] = (gates, end)
    return paths[bit]


# FLOPS
# The flops of the spare groups are clocked by a tie cell and gate nothing, so they are a
# class of their own and stay out of the gated fraction.
spares = spare_cells(netlist, cells, in_use)
spare_flops = {instance.name for instance in spares.flops}
flops = []
spare_list = []
macros = []
for instance in netlist.instances.values():
    cell = cells[instance.cell]
    if not cell.clock_pins or cell.is_clock_gate or cell.is_latch:
        continue
    if instance.name in spare_flops:
        spare_list.append(instance.name)
    else:
        (flops if cell.is_flop else macros).append(instance)
if not flops:
    print("clock_gating: no flop in the netlist\nFAIL")
    sys.exit(1)

failures = [f"spare cells: {problem}" for problem in spares.problems]
depths = Counter()
by_unit = defaultdict(Counter)
ungated = defaultdict(list)
ends = Counter()
root_gates = defaultdict(set)
below_trunk = Counter()
for instance in flops:
    clock_bits = instance.pins.get(cells[instance.cell].clock_pins[0], [])
    if len(clock_bits) != 1:
        failures.append(f"flop {instance.name} has no clock net")
        continue
    gates, end = trace(clock_bits[0])
    ends[end] += 1
    for gate in gates:
        if gate.name in TRUNK_GATES:
            below_trunk[gate.name] += 1
    unit_gates = [gate for gate in gates if gate.name not in TRUNK_GATES]
    if unit_gates:
        root = unit_gates[-1]
        root_unit = unit_of(root.name)
        if root_unit is not None:
            root_gates[root_unit].add(root.name)
    unit = unit_of(instance.name) or (unit_of(unit_gates[-1].name) if unit_gates else None) or "top level"
    depths[len(gates)] += 1
    by_unit[unit][min(len(gates), 2)] += 1
    if not gates:
        ungated[unit].append(instance.name)

# REPORT
total = len(flops)
gated = total - depths[0]
fraction = gated / total
print(f"clock_gating: {arguments.netlist}, module {netlist.module}")
print(f"  flops: {total}, behind a gate: {gated} ({100 * fraction:.1f}%), limit {100 * LIMIT_FRACTION:.0f}%")
listed = ", ".join(sorted(spare_list)[:arguments.show]) + (f" and {len(spare_list) - arguments.show} more"
                                                           if len(spare_list) > arguments.show else "")
print(f"  spare flops, left out of the figure: {len(spare_list)} in {len(spares.groups)} spare groups"
      + (f" ({listed})" if spare_list else ""))
if in_use is not None:
    print(f"  spares in use, counted as logic: {len(spares.used)}" + (f" ({', '.join(sorted(spares.used))})" if spares.used else ""))
print(f"  gates with tied enables, counted as buffers: {len(tied_gates)}")
print("  trunk gates: " + ", ".join(f"{name} above {below_trunk[name]} flops" for name in TRUNK_GATES))
for name in TRUNK_GATES:
    if not below_trunk[name]:
        failures.append(f"no flop below the trunk gate {name}")
for depth in sorted(depths):
    print(f"  behind {depth} gate level{'s' if depth != 1 else ''}: {depths[depth]}")
print("  clock sources:")
for (kind, name), count in ends.most_common():
    print(f"    {kind} {name}: {count} flops")
    if kind != "port":
        failures.append(f"{count} flops are clocked from {kind} {name}, not from a clock port")
print(f"  {'unit':<22} {'flops':>6} {'0 gates':>8} {'1 gate':>7} {'2+ gates':>9}  root gates")
for unit in sorted(by_unit):
    counts = by_unit[unit]
    names = sorted(root_gates.get(unit, ()))
    shown = ", ".join(name[len(unit) + 1:] for name in names) or "-"
    print(f"  {unit:<22} {sum(counts.values()):>6} {counts[0]:>8} {counts[1]:>7} {counts[2]:>9}  {shown}")
for unit in sorted(set(root_gates) - set(by_unit)):
    print(f"  {unit:<22} {0:>6} {'':>8} {'':>7} {'':>9}  {', '.join(sorted(root_gates[unit]))}")

# Macro clocks are listed for reference and judged by nobody here.
macro_depths = Counter(len(trace(instance.pins[cells[instance.cell].clock_pins[0]][0])[0]) for instance in macros
                       if instance.pins.get(cells[instance.cell].clock_pins[0]))
if macros:
    print("  macro clock pins by gate levels: " + ", ".join(f"{depth}: {count}" for depth, count in sorted(macro_depths.items())))

print("  flops behind no gate, by unit:")
for unit in sorted(ungated):
    names = ungated[unit]
    listed = ", ".join(names[:arguments.show]) + (f" and {len(names) - arguments.show} more" if len(names) > arguments.show else "")
    print(f"    {unit} ({len(names)}): {listed}")

# JUDGEMENT
units = set(by_unit) | set(root_gates)
for pattern, least in ROOT_UNITS.items():
    matched = sorted(unit for unit in units if re.fullmatch(pattern, unit))
    if not matched:
        failures.append(f"no unit instance matches {pattern}")
    for unit in matched:
        if len(root_gates.get(unit, ())) < least:
            failures.append(f"{unit} has {len(root_gates.get(unit, ()))} root gates, needs {least}")
address_units = [unit for unit in units if re.fullmatch(r"g_addr_cmp\[\d+\]", unit)]
if not ADDRESS_COMPARATORS[0] <= len(address_units) <= ADDRESS_COMPARATORS[1]:
    failures.append(f"{len(address_units)} address comparators found, expected 6 to 12")
data_units = [unit for unit in units if re.fullmatch(r"g_data_cmp\[\d+\]", unit)]
if len(data_units) != DATA_COMPARATORS:
    failures.append(f"{len(data_units)} data comparators found, expected {DATA_COMPARATORS}")
if depths[2] + sum(count for depth, count in depths.items() if depth > 2) == 0:
    failures.append("no flop sits behind two gate levels")
if fraction < LIMIT_FRACTION:
    failures.append(f"{100 * fraction:.1f}% of flops behind a gate, under {100 * LIMIT_FRACTION:.0f}%")

for failure in failures:
    print(f"  error: {failure}")
print("FAIL" if failures else "PASS")
sys.exit(1 if failures else 0)
