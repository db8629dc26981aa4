#!/usr/bin/python3
import argparse
import fnmatch
import hashlib
import json
import os
import re
import sys
import tomllib
from pathlib import Path

CORNER_VOLTAGES = {"slow": 1.08, "typ": 1.20, "fast": 1.32}
CAPACITANCE_SCALES = {"slow": "1.12", "typ": "1", "fast": "0.88"}
MODES = ("func", "shift", "mbist")
CLOCK_PORTS = ("clk_sys", "jtag_tck")
CHIP_LAYERS = {"TopMetal2"}          # left to the chip, so the abstract may not use it
SUPPLY_LAYER = "TopMetal1"
SIDES = ("south", "east", "north", "west")

MODEL_TOLERANCE_NS = 0.005           # model against flat timing in the models' setting
SIGNOFF_TOLERANCE_NS = 0.001         # own session against sign-off's figures
REFERENCE_TOLERANCE_NS = 0.005       # budget reference register against sign-off's
TAP_TOLERANCE_UM = 0.01
EDGE_TOLERANCE_UM = 0.005
SPARE_PREFIX = "spare_"
REVISION_NAME = r"u_tap\.u_revision_\d+\.u_tie_(?:high|low)"   # IDCODE version bits, listed with the spares
IN_USE_MARK = ", in use"             # end of the role of a spare that a metal ECO connected
sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "signoff" / "scripts"))
CELL_LEF = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_stdcell" / "lef" / "sg13g2_stdcell.lef"

LEF_STATEMENTS = {
    "library": {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID",
                "CLEARANCEMEASURE", "USEMINSPACING"},
    "macro": {"CLASS", "FOREIGN", "ORIGIN", "EEQ", "LEQ", "SIZE", "SYMMETRY", "SITE", "SOURCE", "POWER",
              "PROPERTY", "DENSITY", "FIXEDMASK"},
    "pin": {"TAPERRULE", "DIRECTION", "USE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "SHAPE",
            "MUSTJOIN", "PROPERTY"},
    "geometry": {"LAYER", "WIDTH", "RECT", "POLYGON", "PATH", "VIA", "CLASS"},
}


class ViewError(Exception):
    pass


def expand(name, msb, lsb):
    if msb is None:
        return [name]
    step = -1 if int(msb) > int(lsb) else 1
    return [f"{name}[{index}]" for index in range(int(msb), int(lsb) + step, step)]


# NETLIST
def read_netlist(path, top):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", path.read_text(), flags=re.S)
    module = re.search(rf"\bmodule\s+{re.escape(top)}\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.S)
    if not module:
        raise ViewError(f"no module {top}")
    header = [name.strip() for name in module.group(1).split(",") if name.strip()]
    if any(re.search(r"\b(input|output|inout)\b", name) for name in header):
        raise ViewError(f"module {top} declares its ports in the header, which this check does not read")
    ports = {}
    declared = set()
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);",
                             module.group(2), re.M):
        direction, msb, lsb, names = match.groups()
        for name in names.split(","):
            name = name.strip()
            declared.add(name)
            for bit in expand(name, msb, lsb):
                ports[bit] = direction
    missing = [name for name in header if name not in declared]
    if missing:
        raise ViewError(f"ports without a direction: {', '.join(missing)}")
    return ports


# LEF
def lef_tokens(text):
    for number, line in enumerate(text.splitlines(), 1):
        for token in re.findall(r'"[^"]*"|[^\s"]+', line.split("#", 1)[0]):
            yield token, number


class Lef:
    def __init__(self, path):
        self.tokens = list(lef_tokens(path.read_text()))
        self.position = 0
        self.macros = {}

    def next(self):
        if self.position >= len(self.tokens):
            line = self.tokens[-1][1] if self.tokens else 0
            raise ViewError(f"ends early after line {line}")
        token = self.tokens[self.position]
        self.position += 1
        return token

    def statement(self, keyword, line, context):
        if keyword not in LEF_STATEMENTS[context] and not (context == "pin" and keyword.startswith("ANTENNA")):
            raise ViewError(f"line {line}: '{keyword}' is no {context} statement")
        words = [keyword]
        while True:
            token, _ = self.next()
            if token == ";":
                return words
            words.append(token)

    def end(self, name):
        token, line = self.next()
        if token != name:
            raise ViewError(f"line {line}: END {token} where END {name} was expected")

    def geometry(self, layers):
        layer = None
        while True:
            token, line = self.next()
            if token == "END":
                return
            words = self.statement(token, line, "geometry")
            if token == "LAYER":
                layer = words[1]
            elif token in ("RECT", "POLYGON", "PATH"):
                if layer is None:
                    raise ViewError(f"line {line}: {token} before any LAYER")
                values = words[3:] if words[1] == "MASK" else words[1:]
                try:
                    numbers = [float(word) for word in values]
                except ValueError:
                    raise ViewError(f"line {line}: {token} with a value that is not a number")
                xs, ys = numbers[0::2], numbers[1::2]
                if not xs or len(xs) != len(ys):
                    raise ViewError(f"line {line}: {token} without whole points")
                layers.setdefault(layer, []).append((min(xs), min(ys), max(xs), max(ys)))

    def pin(self, name):
        pin = {"direction": None, "use": "SIGNAL", "layers": {}}
        while True:
            token, line = self.next()
            if token == "END":
                self.end(name)
                return pin
            if token == "PORT":
                self.geometry(pin["layers"])
                continue
            words = self.statement(token, line, "pin")
            if token == "DIRECTION":
                pin["direction"] = words[1].lower()
            elif token == "USE":
                pin["use"] = words[1].upper()

    def macro(self, name):
        macro = {"pins": {}, "obstructions": {}, "size": None}
        while True:
            token, line = self.next()
            if token == "END":
                self.end(name)
                return macro
            if token == "PIN":
                pin_name, _ = self.next()
                if pin_name in macro["pins"]:
                    raise ViewError(f"line {line}: pin {pin_name} appears twice")
                macro["pins"][pin_name] = self.pin(pin_name)
            elif token == "OBS":
                self.geometry(macro["obstructions"])
            else:
                words = self.statement(token, line, "macro")
                if token == "SIZE":
                    if len(words) != 4 or words[2] != "BY":
                        raise ViewError(f"line {line}: SIZE is not 'SIZE width BY height'")
                    macro["size"] = (float(words[1]), float(words[3]))

    def parse(self):
        while True:
            token, line = self.next()
            if token == "END":
                self.end("LIBRARY")
                return self.macros
            if token == "MACRO":
                name, _ = self.next()
                self.macros[name] = self.macro(name)
            elif token in ("UNITS", "PROPERTYDEFINITIONS"):
                while self.next()[0] != "END":
                    pass
                self.end(token)
            else:
                self.statement(token, line, "library")


# LIBERTY
def liberty_tokens(text):
    pattern = re.compile(r'/\*.*?\*/|//[^\n]*|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"\\]+|\n|[ \t\r]+|.', re.S)
    line = 1
    for match in pattern.finditer(text):
        token = match.group()
        if token.startswith(("/*", "//", "\\\n")) or token.isspace():
            line += token.count("\n")
            continue
        if token == '"':
            raise ViewError(f"line {line}: unterminated string")
        yield token, line
        line += token.count("\n")


class Group:
    def __init__(self, kind, arguments, line):
        self.kind = kind
        self.arguments = arguments
        self.line = line
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def read_liberty(path):
    tokens = list(liberty_tokens(path.read_text()))
    position = 0

    def take():
        nonlocal position
        if position >= len(tokens):
            raise ViewError("ends early, a group is not closed")
        position += 1
        return tokens[position - 1]

    def peek():
        return tokens[position] if position < len(tokens) else (None, None)

    # OpenSTA writes the cell's area without its semicolon, so an attribute may also end at its line's end.
    def finish(line):
        token, next_line = peek()
        if token == ";":
            take()
        elif token != "}" and next_line == line:
            raise ViewError(f"line {line}: '{token}' where ';' was expected")

    def body(group):
        while True:
            name, line = take()
            if name == "}":
                return
            if not re.match(r"[A-Za-z_]", name):
                raise ViewError(f"line {line}: '{name}' where a statement was expected")
            token, _ = take()
            if token == ":":
                values = []
                while peek()[0] not in (";", "}", None) and peek()[1] == line:
                    values.append(unquote(take()[0]))
                if not values:
                    raise ViewError(f"line {line}: attribute {name} has no value")
                group.attributes[name] = " ".join(values)
                finish(line)
            elif token == "(":
                arguments = []
                while True:
                    token, _ = take()
                    if token == ")":
                        break
                    if token != ",":
                        arguments.append(unquote(token))
                if peek()[0] == "{":
                    take()
                    child = Group(name, arguments, line)
                    body(child)
                    group.groups.append(child)
                else:
                    group.attributes[name] = arguments
                    finish(line)
            else:
                raise ViewError(f"line {line}: '{token}' after {name}")

    name, line = take()
    if name != "library" or take()[0] != "(":
        raise ViewError(f"line {line}: the file does not begin with a library group")
    library = Group("library", [], line)
    while take()[0] != ")":
        pass
    if take()[0] != "{":
        raise ViewError(f"line {line}: library group without a body")
    body(library)
    if position != len(tokens):
        raise ViewError(f"line {tokens[position][1]}: text after the library group")
    return library


def liberty_pins(library, cell):
    widths = {}
    for bus_type in library.children("type"):
        widths[bus_type.arguments[0]] = (bus_type.attributes.get("bit_from"), bus_type.attributes.get("bit_to"))
    pins = {}
    for pin in cell.children("pin"):
        for name in pin.arguments:
            pins[name] = (pin.attributes.get("direction"), pin)
    for bus in cell.children("bus"):
        members = bus.children("pin")
        if not members:
            if bus.attributes.get("bus_type") not in widths:
                raise ViewError(f"line {bus.line}: bus {bus.arguments[0]} has neither member pins nor a known bus_type")
            for name in expand(bus.arguments[0], *widths[bus.attributes["bus_type"]]):
                pins[name] = (bus.attributes.get("direction"), bus)
        for pin in members:
            for name in pin.arguments:
                pins[name] = (pin.attributes.get("direction", bus.attributes.get("direction")), pin)
    return pins


# COMPARISON
def compare(label, ports, view_pins, errors):
    for name, direction in ports.items():
        if name not in view_pins:
            errors.append(f"{label}: port {name} of the netlist is missing")
        elif view_pins[name] != direction:
            errors.append(f"{label}: port {name} is {view_pins[name]} here and {direction} in the netlist")
    for name in view_pins:
        if name not in ports:
            errors.append(f"{label}: pin {name} is not a port of the netlist")


def digest(path):
    total = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            total.update(block)
    return total.hexdigest()


def check_copy(view, original, errors):
    if digest(view) != digest(original):
        errors.append(f"{view}: differs from {original}")
    print(f"check_views: {view}: a copy of {original}")


# FLOORPLAN SETTINGS
def read_pin_sides(path):
    sides = {}
    for line in path.read_text().splitlines():
        found = re.match(r"\s*set\s+pins_(\w+)\s+\{([^}]*)\}", line)
        if found and found.group(1) in SIDES:
            sides[found.group(1)] = found.group(2).split()
    if set(sides) != set(SIDES):
        raise ViewError(f"{path} sets pin patterns for {', '.join(sorted(sides)) or 'no side'}, not for all four sides")
    return sides


def read_config(path):
    # Included files add up, as the sign-off command reads them: tables merge and arrays extend.
    settings = tomllib.loads(Path(path).read_text())
    included = settings.pop("include", [])
    for name in [included] if isinstance(included, str) else included:
        settings = merge(settings, read_config(name))
    return settings


def merge(first, second):
    if isinstance(first, dict) and isinstance(second, dict):
        return {**first, **{key: merge(first[key], value) if key in first else value for key, value in second.items()}}
    if isinstance(first, list) and isinstance(second, list):
        return first + second
    return first


def read_supply_taps(path):
    settings = read_config(path)
    try:
        sources = settings["power"]["sources"]
        return {net: [(layer, float(x), float(y)) for layer, x, y in sources[net]] for net in ("VDD", "VSS")}
    except (KeyError, TypeError, ValueError) as error:
        raise ViewError(f"{path} has no [power] sources for VDD and VSS as [layer, x, y] ({error})")


# ABSTRACT
def edge_of(box, size):
    width, height = size
    x1, y1, x2, y2 = box
    touched = [side for side, reached in (("south", y1 <= EDGE_TOLERANCE_UM), ("north", y2 >= height - EDGE_TOLERANCE_UM),
                                          ("west", x1 <= EDGE_TOLERANCE_UM), ("east", x2 >= width - EDGE_TOLERANCE_UM)) if reached]
    return touched[0] if len(touched) == 1 else None


def check_lef(path, top, ports, sides, taps, errors):
    macros = Lef(path).parse()
    if top not in macros:
        raise ViewError(f"no MACRO {top}")
    macro = macros[top]
    if macro["size"] is None:
        raise ViewError(f"MACRO {top} has no SIZE")
    signals = {}
    supplies = {"POWER": [], "GROUND": []}
    for name, pin in macro["pins"].items():
        if not pin["layers"]:
            errors.append(f"{path}: pin {name} has no shape on a layer")
            continue
        used = set(pin["layers"]) & CHIP_LAYERS
        if used:
            errors.append(f"{path}: pin {name} is drawn on {', '.join(sorted(used))}")
        shapes = [box for boxes in pin["layers"].values() for box in boxes]
        edges = {edge_of(box, macro["size"]) for box in shapes}
        if pin["use"] in supplies:
            if set(pin["layers"]) != {SUPPLY_LAYER}:
                errors.append(f"{path}: supply pin {name} is on {', '.join(sorted(pin['layers']))}, not on {SUPPLY_LAYER} alone")
            for x1, y1, x2, y2 in shapes:
                supplies[pin["use"]].append((name, (x1 + x2) / 2, (y1 + y2) / 2))
            continue
        signals[name] = pin["direction"]
        wanted = [side for side in SIDES if any(fnmatch.fnmatchcase(name, pattern) for pattern in sides[side])]
        if len(wanted) != 1:
            errors.append(f"{path}: pin {name} matches the floorplan's patterns of {len(wanted)} sides")
        elif edges != {wanted[0]}:
            found = ", ".join(sorted(edge or "inside" for edge in edges))
            errors.append(f"{path}: pin {name} lies on the {found} edge, where the floorplan puts it {wanted[0]}")
    compare(str(path), ports, signals, errors)
    for use, net in (("POWER", "VDD"), ("GROUND", "VSS")):
        free = list(taps[net])
        for name, x, y in supplies[use]:
            match = [tap for tap in free if abs(tap[1] - x) <= TAP_TOLERANCE_UM and abs(tap[2] - y) <= TAP_TOLERANCE_UM]
            if not match:
                errors.append(f"{path}: {use.lower()} pin {name} centred at ({x:.2f}, {y:.2f}) is none of the {net} feed points")
            else:
                free.remove(match[0])
        for layer, x, y in free:
            errors.append(f"{path}: no {use.lower()} pin at the {net} feed point ({x:.2f}, {y:.2f}) on {layer}")
    if not macro["obstructions"]:
        errors.append(f"{path}: no obstructions")
    used = set(macro["obstructions"]) & CHIP_LAYERS
    if used:
        errors.append(f"{path}: obstruction on {', '.join(sorted(used))}")
    width, height = macro["size"]
    taps_by_edge = {use: {side: sum(1 for _, _, y in supplies[use] if (y > height / 2) == (side == "north")) for side in ("north", "south")}
                    for use in supplies}
    print(f"check_views: {path}: {width:.2f} x {height:.2f} um, {len(signals)} signal pins on their floorplan sides, "
          + ", ".join(f"{use.lower()} taps {counts['north']} north {counts['south']} south" for use, counts in taps_by_edge.items())
          + f" on {SUPPLY_LAYER}, obstructions on {' '.join(macro['obstructions'])}")


# TIMING MODELS
def numbers(text, line):
    try:
        return [float(value) for value in text.replace(" ", "").split(",") if value]
    except ValueError:
        raise ViewError(f"line {line}: '{text}' is not a list of numbers")


def lookup(index, values, load):
    if len(index) != len(values) or not index:
        raise ViewError("a table whose index and values differ in length")
    if len(index) == 1:
        return values[0]
    at = 1
    while at < len(index) - 1 and load > index[at]:
        at += 1
    low, high = index[at - 1], index[at]
    return values[at - 1] + (values[at] - values[at - 1]) * (load - low) / (high - low)


def model_arcs(pins):
    inputs = {}
    outputs = {}
    others = 0
    for name, (_, pin) in pins.items():
        if pin.kind != "pin":
            continue
        for timing in pin.children("timing"):
            related = timing.attributes.get("related_pin", "")
            kind = timing.attributes.get("timing_type", "")
            found = re.fullmatch(r"(setup|hold)_(rising|falling)", kind)
            if found:
                check = found.group(1)
                edge = "rise" if found.group(2) == "rising" else "fall"
                for table in timing.groups:
                    transition = {"rise_constraint": "rise", "fall_constraint": "fall"}.get(table.kind)
                    if transition is None:
                        raise ViewError(f"line {table.line}: {table.kind} in a {kind} arc")
                    values = numbers(" ".join(table.attributes.get("values", [])), table.line)
                    if len(values) != 1:
                        raise ViewError(f"line {table.line}: a {kind} constraint with {len(values)} values")
                    key = (name, check, transition, related, edge)
                    if key in inputs:
                        raise ViewError(f"line {table.line}: a second {kind} {table.kind} of {name} against {related}")
                    inputs[key] = values[0]
                continue
            found = re.fullmatch(r"(rising|falling)_edge", kind)
            if found:
                edge = "rise" if found.group(1) == "rising" else "fall"
                for table in timing.groups:
                    transition = {"cell_rise": "rise", "cell_fall": "fall"}.get(table.kind)
                    if transition is None:
                        continue
                    index = numbers(" ".join(table.attributes.get("index_1", [])), table.line)
                    values = numbers(" ".join(table.attributes.get("values", [])), table.line)
                    if len(index) != len(values):
                        raise ViewError(f"line {table.line}: {table.kind} with {len(index)} loads and {len(values)} values")
                    key = (name, transition, related, edge)
                    if key in outputs:
                        raise ViewError(f"line {table.line}: a second {kind} {table.kind} of {name} from {related}")
                    outputs[key] = (index, values)
                continue
            if kind in ("min_clock_tree_path", "max_clock_tree_path"):
                others += 1
                continue
            raise ViewError(f"line {timing.line}: pin {name} has a {kind or 'untyped'} arc, which this check does not compare")
    return inputs, outputs, others


def check_liberty(path, corner, top, ports, errors):
    library = read_liberty(path)
    cells = [cell for cell in library.children("cell") if cell.arguments[:1] == [top]]
    if len(cells) != 1:
        raise ViewError(f"expected one cell {top}, found {len(cells)}")
    voltage = library.attributes.get("nom_voltage")
    try:
        if abs(float(voltage) - CORNER_VOLTAGES[corner]) > 1e-3:
            errors.append(f"{path}: nom_voltage {voltage} V, where the {corner} corner is {CORNER_VOLTAGES[corner]} V")
    except (TypeError, ValueError):
        errors.append(f"{path}: nom_voltage '{voltage}' is not a number")
    units = (library.attributes.get("time_unit"), library.attributes.get("capacitive_load_unit"))
    if units != ("1ns", ["1", "pF"]):
        errors.append(f"{path}: units {units}, where this check reads ns and pF")
    pins = liberty_pins(library, cells[0])
    compare(str(path), ports, {name: direction for name, (direction, _) in pins.items()}, errors)
    for clock in CLOCK_PORTS:
        if clock in pins and pins[clock][1].attributes.get("clock") != "true":
            errors.append(f"{path}: {clock} is not marked as a clock")
    capacitance = {}
    for name, (_, pin) in pins.items():
        try:
            capacitance[name] = float(pin.attributes.get("capacitance", 0.0))
        except ValueError:
            raise ViewError(f"line {pin.line}: capacitance of {name} is not a number")
    inputs, outputs, others = model_arcs(pins)
    return inputs, outputs, capacitance, others


# PORT TIMING
def read_tsv(path, kinds):
    rows = {kind: [] for kind in kinds}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] not in kinds or len(fields) != kinds[fields[0]]:
            raise ViewError(f"{path} line {number}: '{line}' is no row this check reads")
        rows[fields[0]].append(fields[1:])
    return rows


def read_port_timing(path, ports):
    rows = read_tsv(path, {"clock": 4, "arc": 9})
    clocks = {name: source for name, source, _ in rows["clock"]}
    if not clocks:
        raise ViewError(f"{path} names no clock")
    inputs = {}
    late = {}
    early = {}
    for port, check, transition, clock, edge, value, _, other in rows["arc"]:
        if port not in ports or clock not in clocks or check not in ("setup", "hold") or transition not in ("rise", "fall") \
                or edge not in ("rise", "fall"):
            raise ViewError(f"{path}: an arc row of {port} names what this check does not know")
        value = float(value)
        if ports[port] == "input":
            key = (port, check, transition, clocks[clock], edge)
            if key not in inputs or value > inputs[key][0]:
                inputs[key] = (value, other)
        else:
            key = (port, transition, clocks[clock], edge)
            if check == "setup" and (key not in late or value > late[key][0]):
                late[key] = (value, other)
            if check == "hold" and (key not in early or value < early[key][0]):
                early[key] = (value, other)
    return inputs, late, early


def read_loads(path):
    loads = {}
    for line in path.read_text().splitlines():
        found = re.match(r"set_load -pin_load (\S+) \[get_ports \{([^}]+)\}\]$", line)
        if found:
            loads[found.group(2)] = float(found.group(1))
    return loads


def describe(key):
    if len(key) == 5:
        return f"{key[1]} ({key[2]} at the port, {key[3]} {key[4]})"
    return f"clock-to-output ({key[1]} at the port, from {key[2]} {key[3]})"


def compare_arcs(label, model, flat, errors, value=lambda key, figure: figure):
    worst = (0.0, None)
    for key in sorted(set(model) | set(flat)):
        if key not in flat:
            errors.append(f"{label}: {key[0]} {describe(key)} is in the model, but no such path is in flat timing")
            continue
        if key not in model:
            errors.append(f"{label}: {key[0]} {describe(key)} has a path in flat timing, but no arc in the model")
            continue
        figure = value(key, model[key])
        difference = figure - flat[key][0]
        if abs(difference) > worst[0]:
            worst = (abs(difference), key)
        if abs(difference) > MODEL_TOLERANCE_NS:
            errors.append(f"{label}: {key[0]} {describe(key)}: model {figure:.5f} ns, flat timing {flat[key][0]:.5f} ns "
                          f"({flat[key][1]}), {1000 * difference:+.1f} ps apart (limit {1000 * MODEL_TOLERANCE_NS:.0f} ps)")
    return worst


def check_model(path, corner, side, top, ports, flat, loads, errors):
    inputs, outputs, capacitance, others = check_liberty(path, corner, top, ports, errors)
    if not flat:
        raise ViewError("no flat timing to compare with")
    flat_inputs, late, early = flat

    def output_delay(key, table):
        return lookup(*table, capacitance[key[0]] + loads.get(key[0], 0.0))
    worst_input = compare_arcs(str(path), inputs, flat_inputs, errors)
    worst_output = compare_arcs(str(path), outputs, late if side == "late" else early, errors, output_delay)
    print(f"check_views: {path}: {len(inputs)} setup and hold figures and {len(outputs)} {side} clock-to-output tables "
          f"against flat timing, at most {1000 * worst_input[0]:.1f} and {1000 * worst_output[0]:.1f} ps apart "
          f"({others} clock latency arcs not compared)")


# SPARE MAP
# The views step lists every spare cell of the final database with the cell and a point of
# it in um. Each row must be a spare of the netlist, lie inside the die and on that cell as
# the DEF places it. After a metal ECO the role of each spare that it connected ends in
# ", in use", and no other.
def netlist_spares(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", path.read_text(), flags=re.S)
    spares = {}
    names = rf"{SPARE_PREFIX}[\w$\[\]]*|{REVISION_NAME}"
    for cell, name in re.findall(rf"^\s*([A-Za-z_]\w*)\s+\\?({names})\s*\(", text, re.M):
        if name in spares:
            raise ViewError(f"{path}: instance {name} appears twice")
        spares[name] = cell
    return spares


def def_placement(path, names):
    units = None
    die = None
    placed = {}
    statement = ""
    inside = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                points = [(float(x), float(y)) for x, y in re.findall(r"\(\s*(-?[\d.]+)\s+(-?[\d.]+)\s*\)", line)]
                if len(points) != 2:
                    raise ViewError(f"{path}: a DIEAREA that is not one rectangle")
                die = points
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                statement += line
                if ";" not in line:
                    continue
                found = re.match(r"\s*-\s+(\S+)\s+(\S+)\s.*?\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)",
                                 statement, re.S)
                name = statement.split()[1].replace("\\", "") if len(statement.split()) > 1 else ""
                if name in names:
                    placed[name] = found.groups()[1:] if found else None
                statement = ""
    if units is None or die is None or not inside:
        raise ViewError(f"{path} has no UNITS, DIEAREA or COMPONENTS")
    box = [value / units for point in die for value in point]
    return box, {name: None if where is None else (where[0], float(where[1]) / units, float(where[2]) / units, where[3])
                 for name, where in placed.items()}


def cell_sizes(path):
    sizes = {}
    for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", path.read_text(), re.M | re.S):
        found = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
        if found:
            sizes[name] = (float(found.group(1)), float(found.group(2)))
    if not sizes:
        raise ViewError(f"{path}: no MACRO with a SIZE")
    return sizes


def check_spare_map(path, backend, errors):
    spares = netlist_spares(backend / "final.v")
    lines = path.read_text().splitlines()
    if not lines:
        raise ViewError("empty, not even a header")
    header = lines[0].split("\t")
    if len(header) not in (4, 5) or header[:2] != ["name", "cell"] or not header[2].startswith("x") \
            or not header[3].startswith("y") or header[4:] not in ([], ["role"]):
        raise ViewError(f"the first line '{lines[0]}' is no header of name, cell, x, y and an optional role")
    rows = {}
    roles = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            name, cell, x, y = fields[0], fields[1], float(fields[2]), float(fields[3])
        except (IndexError, ValueError):
            raise ViewError(f"line {number}: '{line}' is no row of name, cell, x and y")
        if len(fields) != len(header):
            raise ViewError(f"line {number}: '{line}' has {len(fields)} fields, the header {len(header)}")
        if name in rows:
            errors.append(f"{path} line {number}: {name} is listed twice")
        rows[name] = (cell, x, y, number)
        roles[name] = fields[4] if len(fields) > 4 else ""
    die, placed = def_placement(backend / "final.def", set(rows) | set(spares))
    sizes = cell_sizes(CELL_LEF)
    for name in sorted(set(spares) - set(rows)):
        errors.append(f"{path}: no row for the spare {name} ({spares[name]}) of the netlist")
    for name, (cell, x, y, number) in sorted(rows.items(), key=lambda item: item[1][3]):
        if name not in spares:
            errors.append(f"{path} line {number}: {name} is no spare cell of the netlist")
            continue
        if cell != spares[name]:
            errors.append(f"{path} line {number}: {name} is a {cell} here and a {spares[name]} in the netlist")
        if not (die[0] <= x <= die[2] and die[1] <= y <= die[3]):
            errors.append(f"{path} line {number}: {name} at ({x:.3f}, {y:.3f}) lies outside the die "
                          f"({die[0]:g}, {die[1]:g}) to ({die[2]:g}, {die[3]:g})")
        where = placed.get(name)
        if where is None or where[0] != spares[name] or spares[name] not in sizes:
            errors.append(f"{path} line {number}: {name} is not placed as a {spares[name]} in the DEF")
            continue
        width, height = sizes[spares[name]]
        if where[3] in ("E", "W", "FE", "FW"):
            width, height = height, width
        tolerance = EDGE_TOLERANCE_UM
        if not (where[1] - tolerance <= x <= where[1] + width + tolerance and where[2] - tolerance <= y <= where[2] + height + tolerance):
            errors.append(f"{path} line {number}: {name} at ({x:.3f}, {y:.3f}) is off its cell, placed at "
                          f"({where[1]:.3f}, {where[2]:.3f}) in the DEF")
    groups = {re.match(rf"{SPARE_PREFIX}(\d+)_", name).group(1) for name in spares if re.match(rf"{SPARE_PREFIX}\d+_", name)}
    connected = spares_in_use(backend / "final.v")
    marked = {name for name, row in roles.items() if row.endswith(IN_USE_MARK)}
    for name in sorted(connected - marked):
        errors.append(f"{path}: {name} is in use in the netlist, but its row is not marked '{IN_USE_MARK.strip(', ')}'")
    for name in sorted(marked - connected):
        errors.append(f"{path}: {name} is marked in use, but the netlist still has it tied and open")
    print(f"check_views: {path}: {len(lines) - 1} rows for the {len(spares)} spare and revision cells of the netlist, spares in {len(groups)} "
          f"groups, positions held to the die of {die[2] - die[0]:g} x {die[3] - die[1]:g} um and to the DEF's placement; "
          f"spares in use {len(connected)}" + (f" ({', '.join(sorted(connected))})" if connected else ""))


def spares_in_use(netlist_path):
    try:
        from netlist import CELL_LIBERTY, NetlistError, read_liberty, read_verilog, spare_cells
    except ImportError as error:
        raise ViewError(f"the netlist reader cannot be loaded: {error}")
    try:
        cells = read_liberty(CELL_LIBERTY)
        return spare_cells(read_verilog(netlist_path), cells).connected
    except NetlistError as error:
        raise ViewError(f"{netlist_path}: {error}")


# SIGN-OFF'S REPORTS
def read_signoff_report(folder, odb):
    report = json.loads((folder / "report.json").read_text())
    # An ECO level's report also names its frozen start database, so the final one is taken
    # by its path.
    databases = {name: value for name, value in report.get("inputs", {}).items() if name.endswith(".odb")}
    if str(odb) in databases:
        database = databases[str(odb)]
    elif len(databases) == 1:
        database = next(iter(databases.values()))
    else:
        raise ViewError(f"{folder}/report.json names {len(databases)} databases, and {odb} is not one of them")
    if database != digest(odb):
        raise ViewError(f"sign-off's reports in {folder} are of another database than {odb}; run the sign-off command on it first")
    return report


def signoff_folder(folder, mode, corner):
    found = sorted(path for path in (folder / "timing" / mode).glob(f"{corner}_*") if path.is_dir())
    if len(found) != 1:
        raise ViewError(f"{folder}/timing/{mode} holds {len(found)} folders of the {corner} corner")
    return found[0]


def read_signoff_timing(path):
    paths = {}
    references = {}
    sinks = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        try:
            if fields[0] == "slack":
                side, role, _, slack, endpoint, startpoint = fields[1:]
                if "/" not in endpoint or "/" not in startpoint:
                    paths[(side, role, endpoint)] = (startpoint, float(slack))
            elif fields[0] == "reference":
                references[fields[1]] = (fields[2], float(fields[3]))
            elif fields[0] == "sink":
                sinks[(fields[1], fields[2])] = float(fields[3])
        except ValueError:
            raise ViewError(f"{path} line {number}: '{line}' cannot be read")
    if not paths or not references or not sinks:
        raise ViewError(f"{path} holds no port paths, references or clock sinks")
    return paths, references, sinks


def compare_signoff_paths(label, own_path, signoff, errors):
    own = {}
    for side, role, endpoint, startpoint, slack in read_tsv(own_path, {"clock": 4, "path": 6})["path"]:
        own[(side, role, endpoint)] = (startpoint, float(slack))
    worst = 0.0
    for key in sorted(set(own) | set(signoff)):
        if key not in own or key not in signoff:
            errors.append(f"{label}: the {key[1]} path to {key[2]} is listed {'by sign-off only' if key in signoff else 'here only'}")
            continue
        if own[key][0] != signoff[key][0]:
            errors.append(f"{label}: the {key[1]} path to {key[2]} starts at {own[key][0]} here, at {signoff[key][0]} at sign-off")
            continue
        difference = abs(own[key][1] - signoff[key][1])
        worst = max(worst, difference)
        if difference > SIGNOFF_TOLERANCE_NS:
            errors.append(f"{label}: {key[1]} slack at {key[2]} is {own[key][1]:.6f} ns here and {signoff[key][1]:.6f} ns at sign-off")
    return own, worst


def port_summary(paths, ports):
    summary = {}
    for (side, role, endpoint), (startpoint, slack) in paths.items():
        port = endpoint if "/" not in endpoint else startpoint
        group = ("inputs" if ports.get(port) == "input" else "outputs", "setup" if side == "max" else "hold")
        if group not in summary or slack < summary[group][0]:
            summary[group] = (slack, port)
    return summary


# CONSTRAINTS
# Sign-off writes its SDC with capacitance in fF, and each corner's budgets count from the
# register nearest that corner's mean clock arrival.
def sdc_lines(path, load_scale):
    lines = []
    references = {}
    for line in path.read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        found = re.search(r"-clock \[get_clocks \{([^}]+)\}\].*-reference_pin \[get_pins \{([^}]+)\}\]", line)
        if found:
            references.setdefault(found.group(1), set()).add(found.group(2))
        line = re.sub(r"-reference_pin \[get_pins \{[^}]+\}\]", "-reference_pin REGISTER", line)
        load = re.match(r"(set_load -pin_load )(\S+)( .*)$", line)
        if load:
            line = f"{load.group(1)}{float(load.group(2)) * load_scale:.6f}{load.group(3)}"
        lines.append(line)
    return lines, references


def check_constraints(path, mode, corner, signoff, errors):
    own, references = sdc_lines(path, 1000.0)
    budgets = sum(1 for line in own if line.startswith(("set_input_delay", "set_output_delay")))
    if not budgets:
        errors.append(f"{path}: no input or output delay")
    for clock, pins in references.items():
        if len(pins) != 1:
            errors.append(f"{path}: budgets of {clock} count from {len(pins)} registers")
    folder = signoff_folder(signoff, mode, corner)
    theirs, _ = sdc_lines(folder / "effective.sdc", 1.0)
    if own != theirs:
        first = next((index for index, (line, other) in enumerate(zip(own, theirs)) if line != other), min(len(own), len(theirs)))
        errors.append(f"{path}: line {first + 1} of the commands differs from sign-off's {folder.name}: "
                      f"'{own[first] if first < len(own) else 'end of file'}'")
    _, signoff_references, sinks = read_signoff_timing(folder / "sta.tsv")
    offsets = []
    for clock, pins in references.items():
        pin = sorted(pins)[0]
        if clock not in signoff_references or (clock, pin) not in sinks:
            errors.append(f"{path}: {pin} is no register of {clock} at sign-off's {folder.name}")
            continue
        offset = sinks[(clock, pin)] - signoff_references[clock][1]
        offsets.append(offset)
        if abs(offset) > REFERENCE_TOLERANCE_NS:
            errors.append(f"{path}: {clock} budgets count from {pin}, {1000 * offset:+.1f} ps from sign-off's "
                          f"{signoff_references[clock][0]} at {folder.name}")
    worst = max((abs(offset) for offset in offsets), default=0.0)
    print(f"check_views: {path}: {len(own)} commands, {budgets} port delays, as sign-off read them at {folder.name}; "
          f"budgets count from {', '.join(sorted(pin for pins in references.values() for pin in pins))}, "
          f"within {1000 * worst:.1f} ps of sign-off's registers")


# PARASITICS
def check_parasitics(path, corner, nominal, signoff_spef, errors):
    scale = f"*C_UNIT {CAPACITANCE_SCALES[corner]} PF"
    with open(path) as view, open(nominal) as extracted, open(signoff_spef) as theirs:
        for number, (line, original, other) in enumerate(zip(view, extracted, theirs), 1):
            if line.startswith("*C_UNIT"):
                if line.strip() != scale or original.strip() != "*C_UNIT 1 PF" or other.strip() != scale:
                    errors.append(f"{path}: '{line.strip()}' where sign-off has '{other.strip()}' and {corner} takes '{scale}'")
                continue
            if line.startswith("*DATE"):
                continue
            if line != original or line != other:
                errors.append(f"{path} line {number}: differs from {nominal} or from sign-off's {signoff_spef.name}")
                return
        if next(view, None) is not None or next(extracted, None) is not None or next(theirs, None) is not None:
            errors.append(f"{path}: not as long as {nominal} and sign-off's {signoff_spef.name}")
            return
    print(f"check_views: {path}: {scale}, otherwise sign-off's {signoff_spef.name} line for line")


def main():
    parser = argparse.ArgumentParser(description="Hold the hand-off views to the final database, the floorplan and sign-off's timing.")
    parser.add_argument("views", type=Path, help="folder of the views")
    parser.add_argument("--backend", type=Path, required=True, help="folder of the final database")
    parser.add_argument("--signoff", type=Path, required=True, help="sign-off's output folder of this level")
    parser.add_argument("--config", type=Path, default=Path("flow/config.tcl"))
    parser.add_argument("--signoff-config", type=Path, default=Path("signoff/saffron_dbg.toml"))
    parser.add_argument("--top", default="saffron_dbg")
    arguments = parser.parse_args()
    top = arguments.top
    views = arguments.views

    errors = []
    try:
        ports = read_netlist(arguments.backend / "final.v", top)
        sides = read_pin_sides(arguments.config)
        taps = read_supply_taps(arguments.signoff_config)
        read_signoff_report(arguments.signoff, arguments.backend / "final.odb")
    except (OSError, UnicodeDecodeError, tomllib.TOMLDecodeError, json.JSONDecodeError, ViewError) as error:
        print(f"check_views: cannot start: {error}")
        print("check_views: FAIL")
        return 1
    print(f"check_views: {arguments.backend}/final.v: {len(ports)} ports of {top}; sign-off's reports are of this database")

    def attempt(label, check):
        try:
            return check()
        except (OSError, UnicodeDecodeError, IndexError, KeyError, ValueError, ViewError) as error:
            errors.append(f"{label}: cannot check: {error}")
            return None

    attempt(views / f"{top}.gds", lambda: check_copy(views / f"{top}.gds", arguments.backend / "final.gds", errors))
    attempt(views / f"{top}.v", lambda: check_copy(views / f"{top}.v", arguments.backend / "final.v", errors))
    attempt(views / f"{top}_pg.v", lambda: check_copy(views / f"{top}_pg.v", arguments.backend / "final_pg.v", errors))
    attempt(views / f"{top}_spares.tsv", lambda: check_spare_map(views / f"{top}_spares.tsv", arguments.backend, errors))
    attempt(views / f"{top}.lef", lambda: check_lef(views / f"{top}.lef", top, ports, sides, taps, errors))
    for mode in MODES:
        for corner in CORNER_VOLTAGES:
            sdc = views / f"{top}_{mode}_{corner}.sdc"
            attempt(sdc, lambda sdc=sdc, mode=mode, corner=corner: check_constraints(sdc, mode, corner, arguments.signoff, errors))
    loads = attempt(views / f"{top}_func_typ.sdc", lambda: read_loads(views / f"{top}_func_typ.sdc")) or {}

    for corner in CORNER_VOLTAGES:
        spef = views / f"{top}_{corner}.spef"
        attempt(spef, lambda: check_parasitics(spef, corner, arguments.backend / "final.spef",
                                              arguments.signoff / "parasitics" / f"{signoff_folder(arguments.signoff, 'func', corner).name}.spef",
                                              errors))
        own = views / "ports" / f"signoff_{corner}.tsv"

        def against_signoff():
            paths, _, _ = read_signoff_timing(signoff_folder(arguments.signoff, "func", corner) / "sta.tsv")
            return compare_signoff_paths(str(own), own, paths, errors)
        signed_off = attempt(own, against_signoff)
        reference = views / "ports" / f"model_{corner}.tsv"
        flat = attempt(reference, lambda: read_port_timing(reference, ports))
        for suffix, side in (("", "late"), ("_min", "early")):
            model = views / f"{top}_{corner}{suffix}.lib"
            attempt(model, lambda: check_model(model, corner, side, top, ports, flat, loads, errors))
        if signed_off:
            summary = port_summary(signed_off[0], ports)
            print(f"check_views: {own}: {len(signed_off[0])} port paths as sign-off's to {1000 * signed_off[1]:.1f} ps; worst "
                  + ", ".join(f"{group} {check} {slack:.3f} ns ({port})" for (group, check), (slack, port) in sorted(summary.items())))

    for error in errors:
        print(f"  {error}")
    if errors:
        print(f"check_views: {len(errors)} errors: FAIL")
        return 1
    print(f"check_views: GDS, netlists, spare map, abstract, {2 * len(CORNER_VOLTAGES)} timing models, {len(CORNER_VOLTAGES)} SPEF "
          f"and {len(MODES) * len(CORNER_VOLTAGES)} SDC agree with the database, the floorplan and sign-off: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
