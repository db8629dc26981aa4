import os
import re
from collections import Counter, defaultdict
from pathlib import Path

KIT_REF = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
CELL_LIBERTY = KIT_REF / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_LIBERTY = KIT_REF / "sg13g2_sram" / "lib" / "RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib"

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+)|(\d+)|(\S)")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", re.S)


class NetlistError(Exception):
    pass


# LIBERTY
class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.inouts = []
        self.clock_pins = []
        self.is_flop = False
        self.is_latch = False
        self.is_clock_gate = False
        self.is_decap = False
        self.is_filler = False
        self.next_state = ""
        self.area = 0.0
        self.leakage = 0.0              # cell_leakage_power, in the library's unit

    @property
    def is_physical(self):
        # Fill, decap, tap and antenna diode cells drive nothing.
        return self.is_decap or self.is_filler or not (self.outputs or self.inouts)

    @property
    def is_buffer(self):
        # One input, one output and no state: a buffer, an inverter or a delay cell.
        return (len(self.inputs) == 1 and len(self.outputs) == 1 and not self.is_flop
                and not self.is_latch and not self.is_clock_gate)


def read_liberty(*paths):
    cells = {}
    for path in paths:
        text = Path(path).read_text()
        cell = None
        pin = None
        depth = 0
        cell_depth = pin_depth = test_depth = -1
        for line in text.splitlines():
            stripped = line.strip()
            # A test_cell group repeats the pins of the scan view.
            if cell is not None and test_depth < 0 and re.match(r"test_cell\s*\(", stripped):
                test_depth = depth
            found = re.match(r"cell\s*\(\s*\"?([\w$]+)\"?\s*\)", stripped)
            if found:
                cell = Cell(found.group(1))
                cells[cell.name] = cell
                cell_depth = depth
            found = re.match(r"(pin|bus)\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)", stripped)
            if found and cell is not None and test_depth < 0:
                pin = found.group(2)
                pin_depth = depth
            if cell is not None and test_depth < 0:
                if re.match(r"ff\s*\(", stripped) or re.match(r"ff_bank\s*\(", stripped):
                    cell.is_flop = True
                if re.match(r"latch\s*\(", stripped):
                    cell.is_latch = True
                if re.match(r"clock_gating_integrated_cell\s*:", stripped):
                    cell.is_clock_gate = True
                found = re.match(r"next_state\s*:\s*\"([^\"]*)\"", stripped)
                if found:
                    cell.next_state = found.group(1)
                if pin is None and depth == cell_depth + 1:
                    found = re.match(r"(area|cell_leakage_power)\s*:\s*([-0-9.eE+]+)", stripped)
                    if found:
                        setattr(cell, "area" if found.group(1) == "area" else "leakage", float(found.group(2)))
                    if re.match(r"is_decap_cell\s*:\s*\"?true", stripped):
                        cell.is_decap = True
                    if re.match(r"is_filler_cell\s*:\s*\"?true", stripped):
                        cell.is_filler = True
                if pin is not None:
                    found = re.match(r"direction\s*:\s*\"?(\w+)\"?", stripped)
                    if found and found.group(1) in ("input", "output", "inout"):
                        {"input": cell.inputs, "output": cell.outputs, "inout": cell.inouts}[found.group(1)].append(pin)
                    if re.match(r"clock\s*:\s*\"?true\"?", stripped):
                        cell.clock_pins.append(pin)
            depth += line.count("{") - line.count("}")
            if test_depth >= 0 and depth <= test_depth:
                test_depth = -1
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None
    if not cells:
        raise NetlistError(f"no cell in {', '.join(map(str, paths))}")
    return cells


# VERILOG
class Instance:
    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins                 # pin name to a list of bit names, most significant first


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}                  # name to (direction, [bits])
        self.widths = {}
        self.instances = {}
        self.assigns = []                # (left bits, right bits)

    def port_bits(self, direction):
        return [bit for kind, bits in self.ports.values() if kind == direction for bit in bits]


def tokens(text):
    for found in TOKEN.finditer(COMMENT.sub(" ", text)):
        escaped, word, constant, number, mark = found.groups()
        if escaped is not None:
            yield ("id", escaped)
        elif word is not None:
            yield ("id", word)
        elif constant is not None:
            yield ("const", constant)
        elif number is not None:
            yield ("num", number)
        else:
            yield ("mark", mark)


def constant_bits(text):
    size, _, rest = text.partition("'")
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "")
    width = int(size) if size else 32
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join("xxxx" if digit in "xX" else "zzzz" if digit in "zZ" else f"{int(digit, 16):04b}" for digit in digits)
    else:
        bits = f"{int(digits, 8 if base == 'o' else 10):b}"
    bits = bits.rjust(width, "0")[-width:]
    return [f"1'b{bit}" for bit in bits]


def read_verilog(path, top=None):
    stream = list(tokens(Path(path).read_text()))
    modules = {}
    position = 0
    while position < len(stream):
        if stream[position] == ("id", "module"):
            end = position
            while stream[end] != ("id", "endmodule"):
                end += 1
            modules[stream[position + 1][1]] = stream[position + 2:end]
            position = end
        position += 1
    if not modules:
        raise NetlistError(f"{path}: no module")
    if top is None:
        top = max(modules, key=lambda name: len(modules[name]))
    if top not in modules:
        raise NetlistError(f"{path}: no module {top}")
    netlist = Netlist()
    netlist.module = top
    body = modules[top]
    statements = []
    current = []
    for token in body:
        if token == ("mark", ";"):
            statements.append(current)
            current = []
        else:
            current.append(token)
    for statement in statements:
        read_statement(netlist, statement)
    if not netlist.instances:
        raise NetlistError(f"{path}: module {top} has no instance")
    return netlist


def range_of(statement, position):
    if position < len(statement) and statement[position] == ("mark", "["):
        high = int(statement[position + 1][1])
        low = int(statement[position + 3][1])
        return high, low, position + 5
    return None, None, position


def bits_of(netlist, name, high, low):
    if high is None:
        return [name]
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def expression(netlist, statement, position, stop):
    bits = []
    while position < len(statement) and statement[position] not in stop:
        kind, value = statement[position]
        if kind == "id":
            if position + 1 < len(statement) and statement[position + 1] == ("mark", "["):
                high = int(statement[position + 2][1])
                if statement[position + 3] == ("mark", ":"):
                    low = int(statement[position + 4][1])
                    position += 6
                else:
                    low = high
                    position += 4
                bits += [f"{value}[{index}]" for index in (range(high, low - 1, -1) if high >= low else range(high, low + 1))]
                continue
            width = netlist.widths.get(value)
            bits += bits_of(netlist, value, *width) if width else [value]
        elif kind == "const":
            bits += constant_bits(value)
        elif kind == "num":
            bits += constant_bits(f"32'd{value}")
        position += 1
    return bits, position


def read_statement(netlist, statement):
    if not statement or statement[0][0] != "id":
        return
    keyword = statement[0][1]
    if keyword in ("input", "output", "inout", "wire"):
        position = 1
        if statement[position] == ("id", "wire"):
            position += 1
        high, low, position = range_of(statement, position)
        names = [value for kind, value in statement[position:] if kind == "id"]
        for name in names:
            if high is not None:
                netlist.widths[name] = (high, low)
            if keyword != "wire":
                netlist.ports[name] = (keyword, bits_of(netlist, name, high, low))
        return
    if keyword == "assign":
        equal = statement.index(("mark", "="))
        left, _ = expression(netlist, statement, 1, [("mark", "=")])
        right, _ = expression(netlist, statement, equal + 1, [])
        if len(left) != len(right):
            right = right[-len(left):] if len(right) > len(left) else ["1'b0"] * (len(left) - len(right)) + right
        netlist.assigns.append((left, right))
        return
    if keyword in ("reg", "parameter", "localparam", "supply0", "supply1", "tri"):
        return
    cell = keyword
    position = 1
    if statement[position] == ("mark", "#"):
        depth = 0
        while True:
            if statement[position] == ("mark", "("):
                depth += 1
            elif statement[position] == ("mark", ")"):
                depth -= 1
                if depth == 0:
                    position += 1
                    break
            position += 1
    name = statement[position][1]
    position += 1
    if statement[position] == ("mark", "["):
        raise NetlistError(f"instance array {name} is not read")
    pins = {}
    position += 1
    while position < len(statement):
        if statement[position] == ("mark", "."):
            pin = statement[position + 1][1]
            bits, position = expression(netlist, statement, position + 3, [("mark", ")")])
            pins[pin] = bits
        position += 1
    if name in netlist.instances:
        raise NetlistError(f"instance {name} appears twice")
    netlist.instances[name] = Instance(cell, name, pins)


# CONNECTIVITY
def drivers(netlist, cells):
    driver = {}
    for bit in netlist.port_bits("input"):
        driver[bit] = ("port", bit, None)
    for instance in netlist.instances.values():
        cell = cells.get(instance.cell)
        if cell is None:
            continue
        for pin in cell.outputs:
            for bit in instance.pins.get(pin, []):
                driver[bit] = ("cell", instance, pin)
    for left, right in netlist.assigns:
        for target, source in zip(left, right):
            driver[target] = ("assign", source, None)
    return driver


def loads(netlist):
    load = {}
    for instance in netlist.instances.values():
        for pin, bits in instance.pins.items():
            for bit in bits:
                load.setdefault(bit, []).append((instance, pin))
    return load


def unit_of(name):
    return re.split(r"[./]", name, maxsplit=1)[0] if re.search(r"[./]", name) else None


# SPARE CELLS
# The flow places groups of spare cells after global placement, named spare_<group>_<what>.
# Every input is tied low by a tie cell of the group and every output is left open, so a
# spare is on no clock tree and in no scan chain.
SPARE_PREFIX = "spare_"
SPARE_NAME = re.compile(r"spare_(\d+)_\w+")
SPARE_KIND = re.compile(r"sg13g2_(nand2|nor2|and2|or2|xor2|xnor2|a21oi|o21ai|inv|buf|mux2|dfrbp|tielo)(?:_(\d+))?")
SPARE_NEEDS = {                      # kind to the least number of drive strengths in a group
    "nand2": 1, "nor2": 1, "and2": 1, "or2": 1,
    "inv": 2, "buf": 2,
    "mux2": 1, "dfrbp": 1, "tielo": 1,
}
SPARE_FLOP = "sg13g2_dfrbp_1"


class Spares:
    def __init__(self):
        self.groups = defaultdict(list)  # group number to its instances
        self.connected = set()           # names of spares with an input off its tie or a load
        self.used = set()                # names of listed spares that a metal ECO has connected
        self.problems = []

    @property
    def instances(self):
        return [instance for members in self.groups.values() for instance in members]

    @property
    def flops(self):
        # A spare in use is logic like any other, so the flops here are the idle ones.
        return [instance for instance in self.instances if instance.cell == SPARE_FLOP and instance.name not in self.used]

    def names(self):
        return {instance.name for instance in self.instances if instance.name not in self.used}


def read_spare_list(path):
    # One instance name a line, as the ECO script lists the spares that it connected.
    try:
        return {line.strip() for line in Path(path).read_text().splitlines() if line.strip()}
    except OSError as error:
        raise NetlistError(f"the list of spares in use cannot be read: {error}")


def read_bits(netlist):
    # Bits that leave through an output port or feed an assign count as used.
    used = set(netlist.port_bits("output"))
    for _, right in netlist.assigns:
        used.update(right)
    return used


def spare_cells(netlist, cells, in_use=None):
    spares = Spares()
    faults = defaultdict(list)       # instance name to what connects it outside its group
    driver = drivers(netlist, cells)
    load = loads(netlist)
    used = read_bits(netlist)
    for instance in netlist.instances.values():
        if not instance.name.startswith(SPARE_PREFIX):
            continue
        name = SPARE_NAME.fullmatch(instance.name)
        kind = SPARE_KIND.fullmatch(instance.cell)
        if name is None:
            spares.problems.append(f"{instance.name} has no group number after {SPARE_PREFIX}")
        elif kind is None or (kind.group(1) == "dfrbp" and instance.cell != SPARE_FLOP):
            spares.problems.append(f"{instance.name} is a {instance.cell}, which is no spare cell")
        else:
            spares.groups[name.group(1)].append(instance)

    for group, members in sorted(spares.groups.items()):
        prefix = f"{SPARE_PREFIX}{group}_"
        strengths = defaultdict(set)
        for instance in members:
            found = SPARE_KIND.fullmatch(instance.cell)
            strengths[found.group(1)].add(found.group(2))
        missing = [f"{kind} ({len(strengths[kind])} of {least} drive strengths)" if least > 1 else kind
                   for kind, least in SPARE_NEEDS.items() if len(strengths[kind]) < least]
        if missing:
            spares.problems.append(f"spare group {group} lacks {', '.join(missing)}")

        for instance in members:
            cell = cells[instance.cell]
            outside = faults[instance.name]
            if instance.cell.startswith("sg13g2_tielo"):
                for bit in instance.pins.get(cell.outputs[0], []):
                    strangers = [other.name for other, _ in load.get(bit, []) if other is not instance
                                 and not other.name.startswith(prefix)]
                    if strangers or bit in used:
                        outside.append(f"{instance.name} ties {', '.join(strangers[:3]) or bit} outside its group")
                continue
            for pin in cell.inputs:
                bits = instance.pins.get(pin, [])
                kind, source, _ = driver.get(bits[0], ("none", None, None)) if len(bits) == 1 else ("none", None, None)
                if not (kind == "cell" and source.cell.startswith("sg13g2_tielo") and source.name.startswith(prefix)):
                    outside.append(f"{instance.name}/{pin} is not tied low by a tie cell of group {group}")
            for pin in cell.outputs:
                for bit in instance.pins.get(pin, []):
                    readers = [f"{other.name}/{other_pin}" for other, other_pin in load.get(bit, []) if other is not instance]
                    if readers or bit in used:
                        outside.append(f"{instance.name}/{pin} is not open, it drives {', '.join(readers[:3]) or bit}")

    # SPARES IN USE
    # Without a list every spare must still be tied and open. With one, exactly the listed
    # spares are connected.
    listed = set(in_use or ())
    spares.connected = {name for name, outside in faults.items() if outside}
    for name, outside in faults.items():
        if name in listed and outside:
            spares.used.add(name)
        elif outside:
            spares.problems += outside
            if in_use is not None:
                spares.problems.append(f"{name} is in use but not in the list of spares in use")
    names = {instance.name for instance in spares.instances}
    for name in sorted(listed - names):
        spares.problems.append(f"{name} is listed as in use but is no spare cell")
    for name in sorted(listed & names - spares.used):
        spares.problems.append(f"{name} is listed as in use but is still tied and open")
    return spares


# REVISION CELLS
# Each version bit of the IDCODE comes from a pair of tie cells, of which exactly one drives
# the bit and the other is left open, so that a metal change can swap them.
REVISION_BITS = 4
REVISION_PREFIX = "u_tap.u_revision_"
REVISION_NAME = re.compile(r"u_tap\.u_revision_(\d+)\.u_tie_(high|low)")
REVISION_CELLS = {"high": "sg13g2_tiehi", "low": "sg13g2_tielo"}


class Revision:
    def __init__(self):
        self.cells = {}                  # (bit, side) to instance
        self.value = {}                  # bit to the value that drives it
        self.problems = []

    @property
    def instances(self):
        return [self.cells[key] for key in sorted(self.cells)]

    def word(self, bits=REVISION_BITS):
        return "".join(str(self.value.get(bit, "-")) for bit in reversed(range(bits)))


def revision_cells(netlist, cells, bits=REVISION_BITS):
    revision = Revision()
    load = loads(netlist)
    used = read_bits(netlist)
    for instance in netlist.instances.values():
        if not instance.name.startswith(REVISION_PREFIX):
            continue
        found = REVISION_NAME.fullmatch(instance.name)
        if found is None or int(found.group(1)) >= bits:
            revision.problems.append(f"{instance.name} is none of the {2 * bits} revision tie cells")
        elif instance.cell != REVISION_CELLS[found.group(2)]:
            revision.problems.append(f"{instance.name} is a {instance.cell}, not a {REVISION_CELLS[found.group(2)]}")
        else:
            revision.cells[(int(found.group(1)), found.group(2))] = instance
    if bits and not revision.cells:
        revision.problems.append(f"no revision tie cells, expected {bits} pairs "
                                 f"{REVISION_PREFIX}<n>.u_tie_high and u_tie_low")
        return revision
    for bit in range(bits):
        pair = {side: revision.cells.get((bit, side)) for side in REVISION_CELLS}
        absent = [side for side, instance in pair.items() if instance is None]
        if absent:
            revision.problems.append(f"revision bit {bit} has no tie {' or '.join(absent)} cell")
            continue
        driving = []
        for side, instance in pair.items():
            output = cells[instance.cell].outputs[0]
            if any(bit_name in used or len(load.get(bit_name, [])) > 1 for bit_name in instance.pins.get(output, [])):
                driving.append(side)
        if len(driving) != 1:
            revision.problems.append(f"revision bit {bit}: {len(driving)} of its two tie cells drive a load, expected exactly one")
        else:
            revision.value[bit] = 1 if driving[0] == "high" else 0
    return revision


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "
