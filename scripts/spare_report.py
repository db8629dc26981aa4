import argparse
import math
import os
import re
import sys
from collections import Counter, defaultdict

import odb
import openroad

LIMIT_FRACTION = 0.02
LIMIT_REACH_UM = 150.0
TIE_CELLS = ("sg13g2_tielo", "sg13g2_tiehi")
TIE_FANOUT = 8
NOT_LOGIC = ("CORE_SPACER", "CORE_ANTENNACELL", "CORE_WELLTAP")
SPARE_NAME = re.compile(r"^spare_(\d+)_(\w+)$")

parser = argparse.ArgumentParser(description="Spare cells, revision cells and decap of a database.")
parser.add_argument("database")
parser.add_argument("--config", default="flow/config.tcl")
parser.add_argument("--in-use", help="spares that a metal ECO has connected, one name a line; without it every spare must be idle")
arguments = parser.parse_args()

failures = []


def fail(text):
    failures.append(text)


# SETTINGS
tech = openroad.Tech()
design = openroad.Design(tech)
design.evalTclString(f"source {arguments.config}")
spare_kinds = design.evalTclString("set spare_cells").split()
revision_bits = int(design.evalTclString("set spare_revision_bits"))
decap_values = design.evalTclString("set decap_cells").split()
decap_cells = {name: float(value) for name, value in zip(decap_values[0::2], decap_values[1::2])}
typical_liberty = design.evalTclString("dict get $cell_libs typ")

database = odb.dbDatabase.create()
if not os.path.isfile(arguments.database) or odb.read_db(database, arguments.database) is None \
        or database.getChip() is None:
    sys.exit(f"spare_report: cannot read {arguments.database}\nFAIL")
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


def center(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def is_input(iterm):
    mterm = iterm.getMTerm()
    return mterm.getIoType() == "INPUT" and mterm.getSigType() not in ("POWER", "GROUND")


def is_output(iterm):
    mterm = iterm.getMTerm()
    return mterm.getIoType() == "OUTPUT" and mterm.getSigType() not in ("POWER", "GROUND")


def loads(net, driver):
    return [iterm for iterm in net.getITerms() if iterm.getInst() != driver.getInst() or iterm.getMTerm() != driver.getMTerm()] \
        + list(net.getBTerms())


def check_supplies(inst):
    # global_connect skips dont_touch cells, so their supply pins are checked here.
    for iterm in inst.getITerms():
        kind = iterm.getMTerm().getSigType()
        if kind in ("POWER", "GROUND"):
            net = iterm.getNet()
            if net is None or net.getSigType() != kind:
                fail(f"{inst.getName()}/{iterm.getMTerm().getName()} is not on a {kind.lower()} net")


def net_driver(net):
    for iterm in net.getITerms():
        if is_output(iterm):
            return iterm
    return None


# SPARE CELLS
groups = defaultdict(list)
logic = []
for inst in block.getInsts():
    master = inst.getMaster()
    found = SPARE_NAME.match(inst.getName())
    if found:
        groups[found.group(1)].append(inst)
    elif not master.isBlock() and master.getType() not in NOT_LOGIC:
        logic.append(inst)

spare_logic = Counter()
spare_ties = 0
tie_pins = Counter()
connections = defaultdict(list)     # spare name to what connects it outside its group
logic_spares = set()
for number, members in sorted(groups.items()):
    prefix = f"spare_{number}_"
    kinds = set()
    for inst in members:
        master = inst.getMaster()
        name = inst.getName()
        check_supplies(inst)
        if master.getName() in TIE_CELLS:
            spare_ties += 1
            for iterm in inst.getITerms():
                net = iterm.getNet()
                if is_output(iterm) and net is not None:
                    strangers = [load.getInst().getName() for load in net.getITerms() if load.getInst() != inst
                                 and not load.getInst().getName().startswith(prefix)] + [port.getName() for port in net.getBTerms()]
                    if strangers:
                        connections[name].append(f"{name} ties {', '.join(strangers[:3])} outside its group")
            continue
        kind = name[len(prefix):]
        kinds.add(kind)
        spare_logic[master.getName()] += 1
        logic_spares.add(name)
        if master.getName() != "sg13g2_" + kind:
            fail(f"{name} is a {master.getName()}, replaced or resized")
        for iterm in inst.getITerms():
            net = iterm.getNet()
            pin = iterm.getMTerm().getName()
            if is_output(iterm) and net is not None and loads(net, iterm):
                connections[name].append(f"{name}/{pin} drives {net.getName()}")
            if not is_input(iterm):
                continue
            driver = None if net is None else net_driver(net)
            if driver is None or driver.getInst().getMaster().getName() not in TIE_CELLS \
                    or not driver.getInst().getName().startswith(prefix):
                connections[name].append(f"{name}/{pin} is on {'no net' if net is None else net.getName()}, "
                                         f"not on a tie cell of its group")
                continue
            tie_pins[driver.getInst().getName()] += 1
            if master.isSequential() and net.getSigType() == "CLOCK":
                fail(f"{name}/{pin} is on the clock net {net.getName()}")
    missing = sorted(set(kind[len("sg13g2_"):] for kind in spare_kinds) - kinds)
    if missing:
        fail(f"spare_{number} has no {', '.join(missing)}")
for tie, count in sorted(tie_pins.items()):
    if count > TIE_FANOUT:
        fail(f"{tie} drives {count} spare inputs, over {TIE_FANOUT}")

# SPARES IN USE
# A spare is in use when an input is off its group's tie net or its output has a load. Without
# a list every spare must be idle. With the ECO's list, exactly the listed spares are in use.
# A spare in use is a logic cell from then on and needs no dont_touch.
listed = set()
if arguments.in_use:
    try:
        with open(arguments.in_use) as stream:
            listed = {line.strip() for line in stream if line.strip()}
    except OSError as error:
        fail(f"the list of spares in use cannot be read: {error}")
in_use = sorted(name for name in connections if name in listed)
for name, found in sorted(connections.items()):
    if name not in listed:
        for text in found:
            fail(text)
        if arguments.in_use:
            fail(f"{name} is in use but not in {arguments.in_use}")
spare_names = {inst.getName() for members in groups.values() for inst in members}
for name in sorted(listed - spare_names):
    fail(f"{name} is listed in {arguments.in_use} but is no spare cell")
for name in sorted(listed & spare_names - set(connections)):
    fail(f"{name} is listed in {arguments.in_use} but is still tied and open")
for members in groups.values():
    for inst in members:
        if inst.getName() not in in_use and not inst.isDoNotTouch() \
                and (inst.getMaster().getName() in TIE_CELLS or not inst.getMaster().isSequential()):
            fail(f"{inst.getName()} has no dont_touch")

spare_total = sum(spare_logic.values())
idle_total = spare_total - len(logic_spares & set(in_use))
print(f"spare_report: {arguments.database}")
print(f"  groups: {len(groups)}")
print(f"  spare logic cells: {spare_total} ({', '.join(f'{name} {count}' for name, count in sorted(spare_logic.items()))})")
print(f"  spare tie cells: {spare_ties}")
print(f"  spares in use: {len(in_use)}, idle spare logic cells: {idle_total}")
for name in in_use:
    print(f"    {name} ({block.findInst(name).getMaster().getName()})")
if not groups:
    fail("no spare group")
logic_total = len(logic) + spare_total - idle_total
fraction = idle_total / logic_total if logic_total else 0.0
print(f"  logic cells without spares, fill, decap and antennas: {logic_total}; spares are {100 * fraction:.2f}% "
      f"(limit {100 * LIMIT_FRACTION:.0f}%)")
if fraction < LIMIT_FRACTION:
    fail(f"spare logic cells are {100 * fraction:.2f}% of the logic cells, under {100 * LIMIT_FRACTION:.0f}%")

# REACH
# A group's centre is the centre of the box around its cells.
centers = {}
for number, members in groups.items():
    boxes = [inst.getBBox() for inst in members]
    centers[number] = ((min(box.xMin() for box in boxes) + max(box.xMax() for box in boxes)) / 2,
                       (min(box.yMin() for box in boxes) + max(box.yMax() for box in boxes)) / 2)
farthest = (0.0, None, None)
if centers:
    for inst in logic:
        x, y = center(inst)
        distance, number = min((math.hypot(x - gx, y - gy), number) for number, (gx, gy) in centers.items())
        if distance > farthest[0]:
            farthest = (distance, inst.getName(), number)
    reach = farthest[0] / dbu
    print(f"  farthest logic cell: {farthest[1]}, {reach:.1f} um from the centre of spare_{farthest[2]} "
          f"(limit {LIMIT_REACH_UM:.0f} um)")
    if reach > LIMIT_REACH_UM:
        fail(f"{farthest[1]} lies {reach:.1f} um from the nearest group centre, over {LIMIT_REACH_UM:.0f} um")

# REVISION CELLS
for bit in range(revision_bits):
    cells = {}
    for side, cell in (("high", "sg13g2_tiehi"), ("low", "sg13g2_tielo")):
        name = f"u_tap.u_revision_{bit}.u_tie_{side}"
        inst = block.findInst(name)
        if inst is None:
            fail(f"revision cell {name} is missing")
        elif inst.getMaster().getName() != cell:
            fail(f"revision cell {name} is a {inst.getMaster().getName()}, not {cell}")
        else:
            cells[side] = inst
            check_supplies(inst)
            if not inst.isDoNotTouch():
                fail(f"revision cell {name} has no dont_touch")
    if len(cells) != 2:
        continue
    drivers = []
    for side, inst in cells.items():
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if is_output(iterm) and net is not None and loads(net, iterm):
                drivers.append((side, net, len(loads(net, iterm))))
    high, low = cells["high"].getBBox(), cells["low"].getBBox()
    adjacent = high.yMin() == low.yMin() and (high.xMax() == low.xMin() or low.xMax() == high.xMin())
    where = ", ".join(f"{inst.getName()} at {inst.getBBox().xMin() / dbu:.2f} {inst.getBBox().yMin() / dbu:.2f} um"
                      for inst in cells.values())
    drives = "; ".join(f"u_tie_{side} drives {net.getName()} ({count} load{'s' if count != 1 else ''})"
                       for side, net, count in drivers) or "no cell drives the bit"
    print(f"  revision bit {bit}: {where}, {'side by side' if adjacent else 'apart'}; {drives}")
    if not adjacent:
        fail(f"revision bit {bit}: its tie cells are not side by side in one row")
    if len(drivers) != 1:
        fail(f"revision bit {bit}: {len(drivers)} of its tie cells drive a load, expected one")
    elif not drivers[0][1].isDoNotTouch():
        fail(f"revision bit {bit}: net {drivers[0][1].getName()} has no dont_touch")

# DECAP
decaps = Counter(inst.getMaster().getName() for inst in block.getInsts() if inst.getMaster().getName() in decap_cells)
leakage = {}
with open(typical_liberty) as liberty:
    text = liberty.read()
unit = re.search(r'leakage_power_unit\s*:\s*"1(\w+)"', text)
scale = {"pW": 1e-12, "nW": 1e-9, "uW": 1e-6, "mW": 1e-3}.get(unit.group(1) if unit else None)
for name in decap_cells:
    found = re.search(r"cell\s*\(\s*\"?" + name + r"\"?\s*\)\s*\{(.*?)\n  \}", text, re.S)
    value = found and re.search(r"cell_leakage_power\s*:\s*([\d.eE+-]+)", found.group(1))
    if not value or scale is None:
        fail(f"no leakage of {name} in {typical_liberty}")
        continue
    leakage[name] = float(value.group(1)) * scale
capacitance = sum(count * decap_cells[name] for name, count in decaps.items())
power = sum(count * leakage.get(name, 0.0) for name, count in decaps.items())
listed = ", ".join(f"{name} {count}" for name, count in sorted(decaps.items())) or "none"
print(f"  decap cells: {sum(decaps.values())} ({listed}), {capacitance / 1000:.1f} pF, "
      f"leakage {1e6 * power:.1f} uW at typical")

for failure in failures:
    print(f"  error: {failure}")
print("FAIL" if failures else "PASS")
sys.exit(1 if failures else 0)
