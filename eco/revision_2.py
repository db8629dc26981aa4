import collections
import os
import random
import re
import sys

import odb
from openroad import Design, Tech

BACKEND_DIR = os.environ.get("BACKEND_DIR", "build/backend")
ECO_DIR = os.environ.get("ECO_DIR", "build/eco")
REVISION = 2
ID_BITS = (16, 17, 18, 19)                 # ID register bits that take the version
MUX_ORDER = (19, 17, 16, 18)               # by setup slack at the register in release 1.2, least first
TOP_LAYER = "Metal4"                       # new wires; Metal5 changes only where old wires go
FANOUT_LIMIT = 8                           # Liberty's default_max_fanout
THREADS = 4                                # results repeat exactly at a fixed count

tech = Tech()
design = Design(tech)
design.evalTclString("source flow/common.tcl")
design.evalTclString(f"set_thread_count {THREADS}")
design.readDb(f"{BACKEND_DIR}/final.odb")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
os.makedirs(ECO_DIR, exist_ok=True)
log = open(f"{ECO_DIR}/eco_plan.txt", "w")


def note(text):
    print(f"eco: {text}")
    log.write(text + "\n")


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2.0, (box.yMin() + box.yMax()) / 2.0)


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def um(value):
    return value / dbu


def find_inst(name):
    inst = block.findInst(name)
    if inst is None:
        sys.exit(f"eco: no cell {name}")
    return inst


def output_iterm(inst):
    outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
    if len(outputs) != 1:
        sys.exit(f"eco: {inst.getName()} has {len(outputs)} outputs")
    return outputs[0]


def loads(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()]


# REGISTERS AND REVISION CELLS
registers = {}
for bit in ID_BITS:
    registers[bit] = find_inst(f"u_config.read_data_q\\[{bit}\\]$_DFF_PN0_")

tie_pairs = []
for index in range(4):
    high = find_inst(f"u_tap.u_revision_{index}.u_tie_high")
    low = find_inst(f"u_tap.u_revision_{index}.u_tie_low")
    driving = [cell for cell in (high, low)
               if output_iterm(cell).getNet() is not None and loads(output_iterm(cell).getNet())]
    if len(driving) != 1:
        sys.exit(f"eco: version bit {index} is driven by {len(driving)} tie cells")
    tie_pairs.append({"high": high, "low": low, "driving": driving[0],
                      "level": output_iterm(driving[0]).getNet()})
old_revision = sum(1 << index for index, pair in enumerate(tie_pairs) if pair["driving"] is pair["high"])
note(f"version in the ties: {old_revision}, new version {REVISION}")

# DECODE NETS BY FUNCTION
# The ID read needs the decode of state DECODE and of the addresses that read the ID value:
# address[5:0] zero outside the comparator window (address[7:6] not 01), so 0x80 and 0xC0 as
# well as 0x00. Synthesis already built these decodes for the read mux, so the nets that
# carry them are found by simulating the netlist on biased random patterns, with every
# register output as a free input.
liberty = design.evalTclString("dict get $cell_libs slow")
functions = collections.defaultdict(dict)
cell = None
for line in open(liberty):
    match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
    if match:
        cell = match.group(1)
        continue
    match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
    if match:
        pin = match.group(1)
        continue
    match = re.match(r'\s*function\s*:\s*"(.*)"', line)
    if match and cell:
        functions[cell][pin] = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")

PATTERNS = 4096
MASK = (1 << PATTERNS) - 1
generator = random.Random(1)
drivers = {}
pins_of = {}
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isFiller() or master.isBlock():
        continue
    pins = {}
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or net.isSpecial():
            continue
        if iterm.isOutputSignal():
            drivers[net.getName()] = (inst, iterm.getMTerm().getName())
        elif iterm.isInputSignal():
            pins[iterm.getMTerm().getName()] = net.getName()
    pins_of[inst.getName()] = pins

values = {}


def free_input(probability_zero=None):
    if probability_zero is None:
        return generator.getrandbits(PATTERNS)
    value = 0
    for index in range(PATTERNS):
        if generator.random() >= probability_zero:
            value |= 1 << index
    return value


def evaluate(name):
    stack = [name]
    while stack:
        current = stack[-1]
        if current in values:
            stack.pop()
            continue
        if current not in drivers:
            values[current] = free_input()
            stack.pop()
            continue
        inst, pin = drivers[current]
        master = inst.getMaster()
        function = functions.get(master.getName(), {}).get(pin)
        if master.isSequential() or function is None or master.getName().startswith("sg13g2_slgcp"):
            values[current] = free_input()
            stack.pop()
            continue
        inputs = {symbol: pins_of[inst.getName()].get(symbol) for symbol in set(re.findall(r"[A-Za-z_]\w*", function))}
        waiting = [net for net in inputs.values() if net is not None and net not in values]
        if waiting:
            stack.extend(waiting)
            continue
        if function.strip() in ("0", "1"):
            values[current] = MASK if function.strip() == "1" else 0
        else:
            scope = {symbol: (values[net] if net is not None else 0) for symbol, net in inputs.items()}
            values[current] = eval(function, {}, scope) & MASK
        stack.pop()


header = [f"u_config.header_q\\[{bit}\\]" for bit in range(8)]
state = [f"u_config.state_q\\[{bit}\\]" for bit in range(3)]
for name in header:
    values[name] = free_input(0.85)
for name in state:
    evaluate(name)


def zero(names):
    result = MASK
    for name in names:
        result &= ~values[name] & MASK
    return result


targets = {
    "address_low_zero": zero(header[0:6]),
    "address_high_not_01": ~(values[header[6]] & ~values[header[7]]) & MASK,
    "state_not_decode": ~(values[state[0]] & zero(state[1:3])) & MASK,
}
for name in list(drivers):
    evaluate(name)
carriers = {target: [] for target in targets}
for name, value in values.items():
    if name not in drivers:
        continue
    for target, expected in targets.items():
        if value == expected:
            carriers[target].append(block.findNet(name))
for target, nets in carriers.items():
    if not nets:
        sys.exit(f"eco: no net carries {target}")
    note(f"{target}: {len(nets)} nets, {' '.join(sorted(net.getName() for net in nets))}")

# FREE SPARES
groups = collections.defaultdict(dict)
for inst in block.getInsts():
    match = re.match(r"spare_(\d+)_(\w+)$", inst.getName())
    if match:
        groups[int(match.group(1))][match.group(2)] = inst


def is_free(inst, group):
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if iterm.isInputSignal() and (net is None or not net.getName().startswith(f"spare_{group:02d}_low_")):
            return False
        if iterm.isOutputSignal() and net is not None and loads(net):
            return False
    return True


group_centre = {}
for group, cells in groups.items():
    points = [centre(inst) for inst in cells.values()]
    group_centre[group] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def free_spare(group, kind):
    inst = groups[group].get(kind)
    return inst if inst is not None and is_free(inst, group) else None


# SELECT GROUP
# The select gates go to the free group nearest the four registers. Each bit's mux goes to
# the free group that gives the shortest wires to its register, its old data driver and the
# select buffer, the bit with the least setup slack choosing first. The tie nets are constant,
# so their length counts only against the tie cells' capacitance limit, which sign-off checks.
register_centre = (sum(centre(registers[bit])[0] for bit in ID_BITS) / len(ID_BITS),
                   sum(centre(registers[bit])[1] for bit in ID_BITS) / len(ID_BITS))
select_kinds = ("nand2_1", "nor2_1", "buf_4")
select_group = min((group for group in groups if all(free_spare(group, kind) for kind in select_kinds)),
                   key=lambda group: distance(group_centre[group], register_centre))
select_cells = {kind: free_spare(select_group, kind) for kind in select_kinds}
note(f"select gates in spare_{select_group:02d}, {um(distance(group_centre[select_group], register_centre)):.1f} um from the registers")

# MUX GROUPS
data_nets = {}
mux_cells = {}
used_groups = set()
for bit in MUX_ORDER:
    data_net = registers[bit].findITerm("D").getNet()
    data_nets[bit] = data_net
    driver = data_net.getFirstOutput().getInst()

    def cost(group):
        point = group_centre[group]
        return (2 * (distance(point, centre(driver)) + distance(point, centre(registers[bit])))
                + distance(point, centre(select_cells["buf_4"])))

    group = min((group for group in groups if group not in used_groups and free_spare(group, "mux2_1")), key=cost)
    used_groups.add(group)
    mux_cells[bit] = free_spare(group, "mux2_1")
    note(f"bit {bit}: mux {mux_cells[bit].getName()}, wires about {um(cost(group)):.0f} um weighted")

# DECODE TAPS
# Each decode net is tapped on the copy nearest the select gates that still has a load to
# spare under the fanout limit.
taps = {}
for target, nets in carriers.items():
    usable = [net for net in nets if len(loads(net)) < FANOUT_LIMIT]
    if not usable:
        sys.exit(f"eco: every net that carries {target} is at the fanout limit")
    taps[target] = min(usable, key=lambda net: distance(centre(net.getFirstOutput().getInst()),
                                                         centre(select_cells["nand2_1"])))
    note(f"{target}: tapped at {taps[target].getName()}, {len(loads(taps[target]))} loads")

# NETLIST EDIT
# Spares, tie cells and their nets are dont_touch, which blocks reconnection, so the flag is
# lifted for the edit and set again after it.
changed = {}
new_pins = []


def mark(net):
    if net is not None:
        changed[net.getName()] = net


def reconnect(inst, pin, net):
    iterm = inst.findITerm(pin)
    old_net = iterm.getNet()
    objects = [object for object in (inst, old_net, net) if object is not None]
    flags = [object.isDoNotTouch() for object in objects]
    for object in objects:
        object.setDoNotTouch(False)
    mark(old_net)
    iterm.disconnect()
    iterm.connect(net)
    mark(net)
    new_pins.append(iterm)
    for object, flag in zip(objects, flags):
        object.setDoNotTouch(flag)


def new_net(name):
    if block.findNet(name) is not None or block.findInst(name) is not None:
        sys.exit(f"eco: name {name} is taken")
    return odb.dbNet_create(block, name)


address_zero_n = new_net("eco_id_address_n")
select_raw = new_net("eco_id_select_raw")
select = new_net("eco_id_select")
reconnect(select_cells["nand2_1"], "A", taps["address_low_zero"])
reconnect(select_cells["nand2_1"], "B", taps["address_high_not_01"])
reconnect(select_cells["nand2_1"], "Y", address_zero_n)
reconnect(select_cells["nor2_1"], "A", address_zero_n)
reconnect(select_cells["nor2_1"], "B", taps["state_not_decode"])
reconnect(select_cells["nor2_1"], "Y", select_raw)
reconnect(select_cells["buf_4"], "A", select_raw)
reconnect(select_cells["buf_4"], "X", select)

for bit in ID_BITS:
    index = bit - ID_BITS[0]
    mux = mux_cells[bit]
    selected = new_net(f"eco_id_data_{bit}")
    reconnect(mux, "A0", data_nets[bit])
    reconnect(mux, "A1", tie_pairs[index]["level"])
    reconnect(mux, "S", select)
    reconnect(mux, "X", selected)
    reconnect(registers[bit], "D", selected)

# VERSION TIES
# A bit changes by moving its level net to the other cell of its pair. The cell that is
# let go keeps the pair's open net, renamed after the cell that now drives it.
for index, pair in enumerate(tie_pairs):
    wanted = pair["high"] if (REVISION >> index) & 1 else pair["low"]
    if wanted is pair["driving"]:
        continue
    released = pair["driving"]
    open_net = output_iterm(wanted).getNet()
    wanted_pin = output_iterm(wanted).getMTerm().getName()
    released_pin = output_iterm(released).getMTerm().getName()
    reconnect(wanted, wanted_pin, pair["level"])
    if open_net is not None:
        reconnect(released, released_pin, open_net)
        side = "tie_high" if released is pair["high"] else "tie_low"
        open_net.rename(f"u_tap.u_revision_{index}.{side}")
    note(f"version bit {index}: level net moved from {released.getName()} to {wanted.getName()}")

# The level nets now carry both IDCODE and ID, and every change in the net list is final.
for name, net in list(changed.items()):
    if not net.getITerms() and not net.getBTerms():
        sys.exit(f"eco: net {name} is left with no pins")
spares_used = sorted([mux.getName() for mux in mux_cells.values()] + [inst.getName() for inst in select_cells.values()])
with open(f"{ECO_DIR}/eco_spares.txt", "w") as out:
    out.write("\n".join(spares_used) + "\n")
joined = sorted(set(net.getName() for net in changed.values()))
note(f"{len(joined)} nets changed, {len(spares_used)} spares used")

# HOLD EVERY OTHER WIRE
# The router moves neighbours and clock trunks even in an incremental run, so every net
# outside the change is turned into a special net whose wires are fixed shapes, and its own
# wire is detached until routing ends. Its global routing guides are dropped, since the router
# stops on old guides above the top layer of the change.
# A net whose Metal2 lies over a pin that the change connects anew would leave that pin no
# access point, so such a net is released and rerouted with the change. Clock nets are never
# released.
pin_boxes = collections.defaultdict(list)
BIN = 10 * dbu
for iterm in new_pins:
    box = iterm.getBBox()
    for bin_x in range(box.xMin() // BIN, box.xMax() // BIN + 1):
        for bin_y in range(box.yMin() // BIN, box.yMax() // BIN + 1):
            pin_boxes[(bin_x, bin_y)].append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def over_new_pin(x0, y0, x1, y1):
    for bin_x in range(x0 // BIN, x1 // BIN + 1):
        for bin_y in range(y0 // BIN, y1 // BIN + 1):
            for u0, v0, u1, v1 in pin_boxes.get((bin_x, bin_y), ()):
                if x0 < u1 and u0 < x1 and y0 < v1 and v0 < y1:
                    return True
    return False


def wire_patches(wire):
    # The path iterator leaves out the router's patches (RECT records), which fill minimum
    # area at via stacks. They are decoded here from the point and layer that precede them.
    found = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    point = None
    opcode = decoder.next()
    while opcode != odb.dbWireDecoder.END_DECODE:
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer()
        elif opcode == odb.dbWireDecoder.POINT:
            point = decoder.getPoint()
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            point = decoder.getPoint_ext()[:2]
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            layer = decoder.getTechVia().getTopLayer()
        elif opcode == odb.dbWireDecoder.VIA:
            layer = decoder.getVia().getTopLayer()
        elif opcode == odb.dbWireDecoder.RECT:
            index = decoder.getJunctionId()
            dx0, dy0, dx1, dy1 = (wire.getData(index + offset) for offset in range(4))
            found.append((layer, point[0] + dx0, point[1] + dy0, point[0] + dx1, point[1] + dy1))
        opcode = decoder.next()
    return found


def clock_net(net):
    if net.getSigType() == "CLOCK" or net.getNonDefaultRule() is not None:
        return True
    if re.search(r"clk|clock", net.getName()):
        return True
    return any(iterm.getMTerm().getSigType() == "CLOCK" for iterm in net.getITerms())


# Nets that an earlier round left in a violation with the change are released as well.
release_file = f"{ECO_DIR}/eco_release.txt"
earlier = set(open(release_file).read().split()) if os.path.exists(release_file) else set()
held = []
released = []
for net in block.getNets():
    wire = net.getWire()
    if net.isSpecial() or wire is None:
        continue
    if net.getName() in changed:
        odb.dbWire_destroy(wire)
        continue
    shapes = []
    blocking = False
    path_iterator = odb.dbWirePathItr()
    path_iterator.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while path_iterator.getNextPath(path):
        while path_iterator.getNextShape(shape):
            box = shape.shape
            if box.isVia():
                via = box.getTechVia() or box.getVia()
                x, y = box.getViaXY()
                shapes.append((via, x, y))
                metal2 = "Metal2" in (via.getBottomLayer().getName(), via.getTopLayer().getName())
            else:
                shapes.append((box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
                metal2 = box.getTechLayer().getName() == "Metal2"
            if metal2 and over_new_pin(box.xMin(), box.yMin(), box.xMax(), box.yMax()):
                blocking = True
    for patch in wire_patches(wire):
        shapes.append(patch)
        if patch[0].getName() == "Metal2" and over_new_pin(*patch[1:]):
            blocking = True
    if (blocking or net.getName() in earlier) and not clock_net(net):
        odb.dbWire_destroy(wire)
        released.append(net.getName())
        changed[net.getName()] = net
        continue
    swire = odb.dbSWire_create(net, "ROUTED")
    for item in shapes:
        if len(item) == 3:
            odb.dbSBox_create(swire, item[0], item[1], item[2], "NONE")
        else:
            odb.dbSBox_create(swire, *item, "NONE")
    wire.detach()
    net.setSpecial()
    net.clearGuides()
    held.append((net, wire))
note(f"{len(released)} nets released: {' '.join(sorted(released))}")
note(f"{len(held)} nets held as fixed shapes")

# ROUTE THE CHANGE
design.evalTclString("read_libraries")
design.evalTclString(f"set_routing_layers -signal Metal2-{TOP_LAYER} -clock Metal2-{TOP_LAYER}")
design.evalTclString("global_route -allow_congestion -verbose")
if os.path.exists(f"{ECO_DIR}/eco_drc.rpt"):
    os.remove(f"{ECO_DIR}/eco_drc.rpt")
design.evalTclString(f"detailed_route -output_drc {ECO_DIR}/eco_drc.rpt -droute_end_iter 30 "
                     "-no_pin_access -verbose 1")

# ROUND RESULT
# A violation against a held net can't be repaired in this round, because that net's shapes
# are fixed. Its held nets are listed for release, and the caller runs the next round.
violations = 0
blockers = set()
for line in open(f"{ECO_DIR}/eco_drc.rpt"):
    if line.startswith("violation type"):
        violations += 1
    elif line.strip().startswith("srcs:"):
        for name in re.findall(r"net:(\S+)", line):
            if name not in changed and block.findNet(name) is not None:
                blockers.add(name)
note(f"detailed routing: {violations} violations, {len(blockers)} held nets in them")
if violations:
    if not blockers or any(clock_net(block.findNet(name)) for name in blockers):
        sys.exit("eco: violations that releasing held nets can't repair")
    with open(release_file, "w") as out:
        out.write("\n".join(sorted(earlier | blockers)) + "\n")
    sys.exit(3)

# RESTORE THE HELD WIRES
for net, wire in held:
    net.destroySWires()
    net.clearSpecial()
    wire.attach(net)
unrouted = [name for name, net in changed.items() if net.getWire() is None and len(net.getITerms()) > 1]
if unrouted:
    sys.exit(f"eco: {len(unrouted)} changed nets left unrouted: {' '.join(unrouted)}")
with open(f"{ECO_DIR}/eco_nets.txt", "w") as out:
    out.writelines(f"{name}\tjoined\n" for name in joined)
    out.writelines(f"{name}\treleased\n" for name in sorted(released))
design.writeDb(f"{ECO_DIR}/eco.odb")
note(f"written {ECO_DIR}/eco.odb")
