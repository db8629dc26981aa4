#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import tomllib
from pathlib import Path

from gatelevel import Q_DELAY_NS, finish
from netlist import (CELL_LIBERTY, KIT_REF, REVISION_BITS, REVISION_PREFIX, SPARE_PREFIX, SRAM_LIBERTY, NetlistError,
                     read_liberty, read_spare_list, read_verilog, revision_cells, spare_cells)

SCRIPTS = Path(__file__).resolve().parent
MACRO = "RM_IHPSG13_1P_512x32_c2_bm_bist"
SRAM_CORE = KIT_REF / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"
PERIOD_NS = 8.333
IDLE_LIMIT = 0.15
WATCH_LIMIT = 0.40
ANNOTATED_LIMIT = 0.95
MBIST_LOW = 11264                    # 512 addresses x 22 operations
MBIST_HIGH = 11999
SUPPLY_V = 1.2
IR_LIMIT_PCT = 2.0                   # of the supply, at IR_MARGIN times the peak draw
IR_MARGIN = 1.25
TREE_FILE = "clock_tree_power.json"

# Each workload is a bench run and the prefix of the FIGURE lines that give its window.
RUNS = {
    "full load": ("test=workload", "workload"),
    "watch-only": ("test=watch", "watch"),
    "idle": ("test=idle", "idle"),
    "MBIST": ("test=mbist", "mbist"),
}

# The kit's clock gate has no function in Liberty. This model opens its latch while CLK is low.
CLOCK_GATE_MODEL = """
module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);
  reg enable;
  always @(CLK or GATE or SCE)
    if (!CLK)
      enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
"""

parser = argparse.ArgumentParser(description="Power of the three workloads and MBIST on a netlist, and the MBIST result.")
parser.add_argument("netlist", help="gate-level Verilog, or an OpenROAD database to write it from")
parser.add_argument("--spef", help="parasitics of the netlist; without it wire loads are estimated")
parser.add_argument("--config", default="signoff/saffron_dbg.toml", help="sign-off configuration with [power] workload")
parser.add_argument("--design", default="design.json")
parser.add_argument("--sdc", nargs="*", help="constraints of the functional mode (default: design.json's)")
parser.add_argument("--top", default="saffron_dbg")
parser.add_argument("--folder", default="build/power")
parser.add_argument("--minutes", type=float, default=5, help="limit for each simulation")
parser.add_argument("--jobs", type=int, default=4)
parser.add_argument("--signoff-report", default="build/signoff/saffron_dbg/report.json",
                    help="sign-off's report.json, for its power and static IR drop")
parser.add_argument("--revision-bits", type=int, default=REVISION_BITS, help="IDCODE version bits from tie cell pairs")
parser.add_argument("--cells-only", action="store_true", help="count the cells and simulate nothing")
parser.add_argument("--spares-in-use", help="spares that a metal ECO has connected, one name a line; without it every spare must be idle")
arguments = parser.parse_args()

folder = Path(arguments.folder).resolve()
folder.mkdir(parents=True, exist_ok=True)
(folder / TREE_FILE).unlink(missing_ok=True)
failures = []
print(f"power_workloads: {arguments.netlist}")

# BENCH AND CONSTRAINTS
design = json.loads(Path(arguments.design).read_text())
bench = design.get("bench") or {}
bench_files = bench.get("files") or ["tb/saffron_dbg_tb.sv"]
bench_top = bench.get("top") or "saffron_dbg_tb"
sdc_files = arguments.sdc if arguments.sdc is not None else design["flow"]["sdc"]


# Included files add up, as the sign-off command reads them: tables merge and arrays extend.
def read_config(path):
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


try:
    config = read_config(arguments.config)
except (OSError, tomllib.TOMLDecodeError) as error:
    finish([f"{arguments.config} cannot be read: {error}"])

# The bench checks the bank enables through the macro model that sign-off simulates, which
# wraps the kit's behavioural core, so the kit's own wrapper must stay out of the build.
bank_models = [entry["model"] for entry in config.get("macro", []) if entry.get("name") == MACRO and entry.get("model")]
if len(bank_models) != 1:
    finish([f"{arguments.config} gives no single [[macro]] model for {MACRO}"])
sram_models = [Path(bank_models[0]), SRAM_CORE]
for path in [*bench_files, *sdc_files, *sram_models, arguments.netlist, *([arguments.spef] if arguments.spef else [])]:
    if not Path(path).exists():
        finish([f"{path} does not exist"])

# NETLIST
# Fill, decap, tap and antenna diode cells have no logic and the bench has no model for them,
# so the netlist written for simulation leaves them out. A second one keeps every cell for
# the counts.
try:
    library = read_liberty(CELL_LIBERTY, SRAM_LIBERTY)
except (NetlistError, OSError) as error:
    finish([f"the Liberty cannot be read: {error}"])
physical = sorted(name for name, cell in library.items() if cell.is_physical)
netlist_path = Path(arguments.netlist)
counted_path = netlist_path
database = netlist_path.resolve() if netlist_path.suffix == ".odb" else None
if database:
    written = folder / f"{netlist_path.stem}.v"
    counted_path = folder / f"{netlist_path.stem}_all_cells.v"
    written.unlink(missing_ok=True)
    counted_path.unlink(missing_ok=True)
    script = folder / "write_netlist.tcl"
    script.write_text(f"read_db {database}\n"
                      f"write_verilog {counted_path}\n"
                      f"write_verilog -remove_cells {{{' '.join(physical)}}} {written}\n")
    result = subprocess.run(["openroad", "-no_splash", "-exit", str(script)], capture_output=True, text=True)
    if result.returncode != 0 or not written.exists() or not counted_path.exists():
        finish([f"openroad could not write the netlists from {netlist_path}: {result.stdout.strip()[-500:]}"])
    netlist_path = written
    print(f"  netlist written to {written}, without {' '.join(physical)}")
try:
    netlist = read_verilog(netlist_path, arguments.top)
    counted = read_verilog(counted_path, arguments.top) if counted_path != netlist_path else netlist
except (NetlistError, OSError) as error:
    finish([f"the netlist cannot be read: {error}"])
unknown = sorted({instance.cell for instance in counted.instances.values() if instance.cell not in library})
if unknown:
    finish([f"cells without Liberty: {' '.join(unknown)}"])

# CELL CLASSES
# Revision tie cells are logic and are counted within it as well.
try:
    in_use = read_spare_list(arguments.spares_in_use) if arguments.spares_in_use else None
except NetlistError as error:
    finish([str(error)])
spares = spare_cells(counted, library, in_use)
revision = revision_cells(counted, library, arguments.revision_bits)
# Their faults are reported at the end, so that the runs still give their figures.
cell_failures = [f"spare cells: {problem}" for problem in spares.problems]
cell_failures += [f"revision cells: {problem}" for problem in revision.problems]
spare_names = spares.names()
classes = {"logic": [], "spares": [], "decap": [], "other physical": [], "SRAM macros": []}
for instance in counted.instances.values():
    cell = library[instance.cell]
    if instance.cell == MACRO:
        kind = "SRAM macros"
    elif instance.name in spare_names:
        kind = "spares"
    elif cell.is_decap:
        kind = "decap"
    elif cell.is_physical:
        kind = "other physical"
    else:
        kind = "logic"
    classes[kind].append(instance)
area = {kind: sum(library[instance.cell].area for instance in members) for kind, members in classes.items()}
cell_area = sum(value for kind, value in area.items() if kind != "SRAM macros")
print(f"  cells of {counted_path}, area from the typical Liberty:")
print(f"    {'class':<16} {'cells':>7} {'area um2':>11} {'of cell area':>12}")
for kind, members in classes.items():
    share = f"{100 * area[kind] / cell_area:.2f}%" if kind != "SRAM macros" and cell_area else "-"
    print(f"    {kind:<16} {len(members):>7} {area[kind]:>11.1f} {share:>12}")
other_kinds = sorted({instance.cell for instance in classes["other physical"]})
print(f"  other physical cells: {' '.join(other_kinds) or 'none'}")
print(f"  spare cells: {len(spares.instances)} in {len(spares.groups)} groups, {len(spares.flops)} flops; "
      f"revision tie cells: {len(revision.instances)}, version {revision.word(arguments.revision_bits)}; "
      f"decap cells: {len(classes['decap'])}")
if in_use is not None:
    print(f"  spares in use, counted as logic: {len(spares.used)}" + (f" ({', '.join(sorted(spares.used))})" if spares.used else ""))

# The power report finds each group by name or cell, and must find the same cells.
group_counts = {
    "spare": sum(1 for name in counted.instances if name.startswith(SPARE_PREFIX)),
    "revision": sum(1 for name in counted.instances if name.startswith(REVISION_PREFIX)),
    "decap": sum(1 for instance in counted.instances.values() if instance.cell.startswith("sg13g2_decap_")),
}
if arguments.cells_only:
    finish(cell_failures)
left = sorted({instance.cell for instance in netlist.instances.values() if library[instance.cell].is_physical})
if left:
    finish([f"the netlist for simulation holds {' '.join(left)}, which have no model; give the database"])

# The MBIST window comes from the BIST enable of one bank, probed on its net at the top level.
banks = sorted(name for name, instance in netlist.instances.items() if instance.cell == MACRO)
if not banks or not netlist.instances[banks[0]].pins.get("A_BIST_EN"):
    finish([f"the netlist has no {MACRO} with an A_BIST_EN net"])
bist_net = netlist.instances[banks[0]].pins["A_BIST_EN"][0]
if not re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", bist_net):
    bist_net = f"\\{bist_net} "

# CELL MODELS
# Yosys turns each Liberty function into a module. Only the cells of the netlist are kept,
# since Verilator would take every other module as a further top.
used = sorted({instance.cell for instance in netlist.instances.values()})
cells = [cell for cell in used if cell.startswith("sg13g2_") and cell != "sg13g2_slgcp_1"]
script = folder / "models.ys"
models = folder / "models.v"
script.write_text(f"read_liberty -ignore_miss_func -ignore_miss_dir {CELL_LIBERTY}\n"
                  f"select {' '.join(cells)}\n"
                  f"write_verilog -noattr -selected {models}\n")
result = subprocess.run(["yosys", "-q", "-s", str(script)], capture_output=True, text=True)
if result.returncode != 0 or not models.exists():
    finish([f"yosys could not write the cell models: {result.stderr.strip()[-500:]}"])
# Behind a clock tree of zero-delay buffers a flop on a deep branch can take its edge after a
# flop on a shallow branch has changed, so every flop output is delayed as in the Icarus benches.
text, delayed = re.subn(r"(\b\w+ <=) ", rf"\1 #({Q_DELAY_NS}) ", models.read_text())
if delayed == 0:
    failures.append(f"no flop output to delay in {models}")
models.write_text(text)
for cell in cells:
    body = re.search(rf"^module {cell}\(.*?^endmodule", text, re.M | re.S)
    if body is None or not re.search(r"\b(assign|always)\b", body.group(0)):
        failures.append(f"no behaviour for {cell} in its Liberty")
(folder / "clock_gate.v").write_text(CLOCK_GATE_MODEL)
if failures:
    finish(failures)

# BUILD
# Verilator names the nets of Yosys and OpenROAD netlists with a leading underscore and leaves
# them out of the VCD unless told, which would leave half the pins without activity. The
# bench's main process becomes one long coroutine, and at the default -Os the C++ compiler
# spends over ten minutes on it, so the build runs at -O1.
objects = folder / "obj"
program = objects / "bench"
command = ["verilator", "--cc", "--exe", "--main", "--timing", "--trace", "--trace-underscore", "-Wno-fatal",
           "-Wno-lint", "-Wno-style", "-Wno-MULTITOP", "-DFUNCTIONAL", "--timescale", "1ns/1ps",
           f"-DPOWER_SCOPE={bench_top}.dut", f"-DPOWER_BIST_ENABLE={bench_top}.dut.{bist_net}",
           "--prefix", "Vbench", "-o", "bench", "--Mdir", str(objects), "--output-split", "20000",
           "--output-split-cfuncs", "2000", str(models), str(folder / "clock_gate.v"), *map(str, sram_models),
           str(netlist_path), *bench_files, str(SCRIPTS / "power_window.sv")]
with open(folder / "build.log", "w") as log:
    result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode == 0:
        if program.exists():
            program.unlink()
        result = subprocess.run(["make", "-s", "-C", str(objects), "-f", "Vbench.mk", "-j", str(arguments.jobs),
                                 "OPT_FAST=-O1", "OPT_GLOBAL=-O1", "OBJCACHE="], stdout=log, stderr=subprocess.STDOUT,
                                env=dict(os.environ, MAKEFLAGS=""))
if result.returncode != 0 or not program.exists():
    finish([f"the gate-level bench does not build, see {folder / 'build.log'}"])


def simulate(plusargs, log_path):
    with open(log_path, "w") as log:
        try:
            subprocess.run([str(program), *plusargs], stdout=log, stderr=subprocess.STDOUT,
                           timeout=60 * arguments.minutes, cwd=os.getcwd())
        except subprocess.TimeoutExpired:
            return None
    return Path(log_path).read_text()


def figure(log, name):
    found = re.findall(rf"^FIGURE {name} ([-0-9.eE+]+)", log, re.M)
    return float(found[-1]) if found else None


# ACTIVITY
windows = {}
logs = {}
for name, (plusarg, prefix) in RUNS.items():
    log = simulate([f"+{plusarg}", f"+period_ns={PERIOD_NS}"], folder / f"{prefix}_run.log")
    logs[name] = log
    if log is None:
        failures.append(f"{plusarg} timed out on the netlist")
        continue
    if not re.search(r"^BENCH PASS", log, re.M) or re.search(r"^BENCH FAIL", log, re.M):
        failures.append(f"{plusarg} does not pass on the netlist, see {folder / (prefix + '_run.log')}")
        continue
    start, end = figure(log, f"{prefix}_start_ns"), figure(log, f"{prefix}_end_ns")
    if (start is None or end is None) and prefix == "mbist":
        rises = [float(value) for value in re.findall(r"^WINDOW bist_enable rises ([0-9.]+)", log, re.M)]
        falls = [float(value) for value in re.findall(r"^WINDOW bist_enable falls ([0-9.]+)", log, re.M)]
        if rises and falls:
            start, end = min(rises), max(falls)
    if start is None or end is None or end <= start:
        failures.append(f"{plusarg} prints no measurement window ({prefix}_start_ns, {prefix}_end_ns)")
        continue
    vcd = folder / f"{prefix}.vcd"
    if vcd.exists():
        vcd.unlink()
    log = simulate([f"+{plusarg}", f"+period_ns={PERIOD_NS}", f"+window_start_ns={start}", f"+window_end_ns={end}",
                    f"+vcd={vcd}"], folder / f"{prefix}_dump.log")
    if log is None or "WINDOW dump to" not in log or not vcd.exists():
        failures.append(f"{plusarg} left no activity for its window")
        continue
    windows[name] = (start, end, vcd)


# OpenSTA's VCD reader skips a real or string value change but then reads the variable's code
# as a time stamp when the code begins with '#', and stops. The bench's real variables are
# dropped from the copy that it reads, which takes the activity of wires and registers only.
def timing_vcd(vcd):
    copy = vcd.with_name(f"{vcd.stem}_sta.vcd")
    with open(vcd) as source, open(copy, "w") as target:
        for line in source:
            if line[:1] not in ("r", "R", "s", "S"):
                target.write(line)
    return copy


# SRAM ENERGY
# Liberty groups as nested dictionaries: kind, name, attributes and subgroups.
def liberty_groups(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    root = {"kind": "", "name": "", "attributes": {}, "groups": []}
    stack = [root]
    syntax = r'(\w+)\s*\(([^()]*)\)\s*\{|\}|(\w+)\s*:\s*("[^"]*"|[^;{}]*?)\s*;|(\w+)\s*\(([^()]*)\)\s*;'
    for found in re.finditer(syntax, text):
        if found.group(1):
            group = {"kind": found.group(1), "name": found.group(2).strip().strip('"'), "attributes": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
        elif found.group(0) == "}":
            if len(stack) == 1:
                raise ValueError("unbalanced braces")
            stack.pop()
        elif found.group(3):
            stack[-1]["attributes"][found.group(3)] = found.group(4).strip('"').strip()
        else:
            stack[-1]["attributes"][found.group(5)] = found.group(6).strip().strip('"')
    return root


def unit_scale(text, units):
    found = re.fullmatch(r"\s*\(?\s*([0-9.]+)\s*,?\s*([a-zA-Z]+)\s*\)?\s*", text or "")
    if not found or found.group(2).lower() not in units:
        raise ValueError(f"unit {text!r} not read")
    return float(found.group(1)) * units[found.group(2).lower()]


# Each pin bit of the macro gets its internal energies in J per transition, with the when
# condition as a function of the pin levels. Scalar tables only, as in the kit's SRAM Liberty.
def macro_energies(path, cell_name):
    library = next(group for group in liberty_groups(Path(path).read_text())["groups"] if group["kind"] == "library")
    capacitance = unit_scale(library["attributes"].get("capacitive_load_unit"), {"pf": 1e-12, "ff": 1e-15})
    voltage = unit_scale(library["attributes"].get("voltage_unit", "1V"), {"v": 1.0, "mv": 1e-3})
    leakage_unit = unit_scale(library["attributes"].get("leakage_power_unit"),
                              {"mw": 1e-3, "uw": 1e-6, "nw": 1e-9, "pw": 1e-12})
    cells = [group for group in library["groups"] if group["kind"] == "cell" and group["name"] == cell_name]
    if len(cells) != 1:
        raise ValueError(f"no cell {cell_name}")
    cell = cells[0]
    if any(group["kind"] == "leakage_power" for group in cell["groups"]):
        raise ValueError("conditional leakage not read")
    energies = {}
    members = [(group, member) for group in cell["groups"] if group["kind"] in ("pin", "bus")
               for member in [group, *(child for child in group["groups"] if child["kind"] == "pin")]]
    for group, member in members:
        entries = []
        for power in member["groups"]:
            if power["kind"] != "internal_power":
                continue
            values = {}
            for table in power["groups"]:
                numbers = table["attributes"].get("values", "").replace('"', "").split(",")
                if table["kind"] in ("rise_power", "fall_power"):
                    if len(numbers) != 1:
                        raise ValueError(f"{member['name']}: {table['kind']} is not a scalar")
                    values[table["kind"]] = float(numbers[0]) * capacitance * voltage ** 2
            condition = power["attributes"].get("when")
            if condition and re.search(r"[^\w\s!&|*+()]", condition):
                raise ValueError(f"{member['name']}: when {condition!r} not read")
            if condition:
                python = re.sub(r"[A-Za-z_]\w*", lambda name: f"levels.get({name.group(0)!r}, 0)", condition)
                python = python.replace("!", " not ").replace("&", " and ").replace("*", " and ")
                python = python.replace("|", " or ").replace("+", " or ").strip()
                test = eval(f"lambda levels: {python}")
            else:
                test = None
            entries.append((test, values.get("rise_power", 0.0), values.get("fall_power", 0.0)))
        if not entries:
            continue
        found = re.fullmatch(r"(\w+)\[(\d+)(?::(\d+))?\]", member["name"])
        if found:
            high, low = int(found.group(2)), int(found.group(3) or found.group(2))
            bits = [f"{found.group(1)}[{index}]" for index in range(min(high, low), max(high, low) + 1)]
        elif group["kind"] == "bus" and member is group:
            raise ValueError(f"{member['name']}: bus-level internal power not read")
        else:
            bits = [member["name"]]
        for bit in bits:
            energies.setdefault(bit, []).extend(entries)
    leakage = float(cell["attributes"].get("cell_leakage_power", "nan")) * leakage_unit
    if not energies or leakage != leakage:
        raise ValueError(f"{cell_name} has no internal power or no leakage")
    return energies, leakage


# Every pin transition of a macro costs the energy of each table whose when condition holds
# on the pin levels just before it. OpenSTA instead takes each condition's probability from
# the pins' duty cycles as if they were independent, which undercounts a bank whose clock
# runs only while its own enable is high.
def macro_energy(vcd, scopes, energies):
    codes = {}
    path = []
    with open(vcd) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                path.append(words[2])
            elif words[0] == "$upscope":
                path.pop()
            elif words[0] == "$var" and ".".join(path) in scopes:
                codes.setdefault(words[3], []).append((scopes[".".join(path)], words[4], int(words[2])))
            elif words[0] == "$enddefinitions":
                break
        found = {(instance, pin) for entries in codes.values() for instance, pin, _ in entries}
        pins = sorted({re.sub(r"\[.*", "", bit) for bit in energies})
        missing = [f"{instance}/{pin}" for instance in scopes.values() for pin in pins if (instance, pin) not in found]
        if missing:
            raise ValueError(f"no activity in the VCD for {len(missing)} macro pins, first {missing[0]}")
        values = {instance: {} for instance in scopes.values()}
        levels = {instance: {} for instance in scopes.values()}
        energy = {instance: 0.0 for instance in scopes.values()}
        changes = []

        def settle():
            for instance, pin, width, new in changes:
                old = values[instance].get(pin)
                if old is None:
                    continue
                for index, (before, after) in enumerate(zip(old, new)):
                    if before == after or before not in "01" or after not in "01":
                        continue
                    bit = pin if width == 1 else f"{pin}[{width - 1 - index}]"
                    for test, rise, fall in energies.get(bit, ()):
                        if test is None or test(levels[instance]):
                            energy[instance] += rise if after == "1" else fall
            for instance, pin, width, new in changes:
                values[instance][pin] = new
                if width == 1:
                    levels[instance][pin] = 1 if new == "1" else 0
            changes.clear()

        for line in stream:
            first = line[:1]
            if first == "#":
                settle()
                continue
            if first in ("0", "1", "x", "z", "X", "Z"):
                value, code = first.lower(), line[1:].strip()
            elif first in ("b", "B"):
                value, code = line[1:].split()
                value = value.lower()
            else:
                continue
            for instance, pin, width in codes.get(code, ()):
                changes.append((instance, pin, width, value.rjust(width, value[0] if value[0] in "xz" else "0")))
        settle()
    return energy


# POWER
try:
    energies, sram_leakage = macro_energies(SRAM_LIBERTY, MACRO)
except (OSError, ValueError, StopIteration) as error:
    finish([*failures, f"{SRAM_LIBERTY} cannot be read for internal power: {error}"])
scopes = {f"{bench_top}.dut.{bank}": bank for bank in banks}
power = {}
group_leakage = {}
tree = {}
for name, (start, end, vcd) in windows.items():
    environment = dict(os.environ, POWER_LIBERTY=f"{CELL_LIBERTY} {SRAM_LIBERTY}", POWER_NETLIST=str(netlist_path),
                       POWER_TOP=arguments.top, POWER_SDC=" ".join(sdc_files), POWER_SPEF=arguments.spef or "",
                       POWER_VCD=str(timing_vcd(vcd)), POWER_SCOPE=f"{bench_top}/dut", POWER_MACRO=MACRO,
                       POWER_ODB=str(database or ""))
    report_path = folder / f"{vcd.stem}_power.txt"
    with open(report_path, "w") as report:
        result = subprocess.run(["openroad" if database else "sta", "-no_splash", "-exit", str(SCRIPTS / "power_report.tcl")],
                                env=environment, stdout=report, stderr=subprocess.STDOUT, timeout=1800)
    report = report_path.read_text()
    total = re.search(r"^Total\s+[-0-9.eE+]+\s+[-0-9.eE+]+\s+([-0-9.eE+]+)\s+([-0-9.eE+]+)", report, re.M)
    counts = dict((source, int(count)) for source, count in re.findall(r"^(\w+)\s+(\d+)\s*$", report, re.M))
    macros = re.search(r"^macro instances: (\d+)", report, re.M)
    macro_pins = re.search(r"^macro inputs: (\d+) with activity of (\d+)", report, re.M)
    rows = re.findall(r"^\s*[-0-9.eE+]+\s+[-0-9.eE+]+\s+([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+(\S+)\s*$", report, re.M)
    parasitics = re.search(r"^parasitics: (.+)$", report, re.M)
    if (result.returncode != 0 or total is None or parasitics is None or "unannotated" not in counts or macros is None
            or int(macros.group(1)) != len(banks) or len(rows) != len(banks) or macro_pins is None
            or re.search(r"^(\[ERROR|Error)", report, re.M)):
        failures.append(f"no power report for {name}, see {report_path}")
        continue
    if macro_pins.group(1) != macro_pins.group(2) or int(macro_pins.group(2)) == 0:
        failures.append(f"{name}: {macro_pins.group(1)} of {macro_pins.group(2)} macro inputs have activity, see {report_path}")
        continue
    try:
        energy = macro_energy(vcd, scopes, energies)
    except (OSError, ValueError) as error:
        failures.append(f"{name}: no SRAM estimate from {vcd}: {error}")
        continue
    sram = sum(energy.values()) / ((end - start) * 1e-9) + sram_leakage * len(banks)
    macro = sum(float(value) for _, value, _ in rows)
    fraction = 1 - counts["unannotated"] / max(1, sum(counts.values()))
    power[name] = (float(total.group(2)) - macro, sram, macro, fraction)
    groups = {group: (int(count), float(value)) for group, count, value in
              re.findall(r"^cell group (\w+): (\d+) cells, power [-0-9.eE+]+ [-0-9.eE+]+ ([-0-9.eE+]+) ", report, re.M)}
    for group, count in group_counts.items():
        if group not in groups:
            failures.append(f"{name}: no {group} cell figure, see {report_path}")
        elif groups[group][0] != count:
            failures.append(f"{name}: the power report finds {groups[group][0]} {group} cells, the netlist holds {count}")
    group_leakage[name] = (float(total.group(1)) - sum(float(value) for value, _, _ in rows), groups)
    tree_cells = re.search(r"^clock tree cells: (\d+)\s*$", report, re.M)
    tree_power = re.search(r"^clock tree power: ([-0-9.eE+]+) ([-0-9.eE+]+) ([-0-9.eE+]+) ([-0-9.eE+]+) ", report, re.M)
    clock_group = re.search(r"^Clock\s+[-0-9.eE+]+\s+[-0-9.eE+]+\s+[-0-9.eE+]+\s+([-0-9.eE+]+)", report, re.M)
    if tree_cells is None or tree_power is None or clock_group is None:
        problem = re.search(r"^clock tree failed: (.*)$", report, re.M)
        failures.append(f"{name}: no clock tree power ({problem.group(1) if problem else 'no figure'}), see {report_path}")
        continue
    internal, switching, leakage, tree_total = (1e3 * float(value) for value in tree_power.groups())
    tree[name] = {"window_ns": [start, end], "std_cells_mw": 1e3 * power[name][0], "tree_cells": int(tree_cells.group(1)),
                  "tree_internal_mw": internal, "tree_switching_mw": switching, "tree_leakage_mw": leakage,
                  "tree_mw": tree_total, "clock_group_mw": 1e3 * float(clock_group.group(1))}

# REPORT
if arguments.spef:
    print(f"  typical corner, functional constraints, parasitics from {arguments.spef}")
elif database:
    print("  typical corner, functional constraints, no SPEF: wire loads estimated from placement, so every figure is an estimate")
else:
    print("  typical corner, functional constraints, no SPEF: pin loads only, so every figure is an estimate")
print(f"  SRAM power is an estimate from the typical Liberty of {MACRO} alone, the internal energy of")
print("  each pin transition under the enables of that moment and the leakage; 'SRAM sta' is OpenSTA's own figure")
full = power.get("full load")
if full and full[0] <= 0:
    failures.append("full load has no standard-cell power to compare with")
    full = None
print(f"  {'workload':<11} {'window ns':<19} {'std cells mW':>12} {'SRAM est. mW':>12} {'total mW':>9} "
      f"{'std to full':>11} {'total to full':>13} {'SRAM sta mW':>11} {'annotated':>9}")
for name, (cells, sram, macro, fraction) in power.items():
    start, end, _ = windows[name]
    cell_ratio = f"{100 * cells / full[0]:.1f}%" if full else "-"
    total_ratio = f"{100 * (cells + sram) / (full[0] + full[1]):.1f}%" if full else "-"
    print(f"  {name:<11} {start:>9.1f}-{end:<9.1f} {1e3 * cells:>12.3f} {1e3 * sram:>12.3f} {1e3 * (cells + sram):>9.3f} "
          f"{cell_ratio:>11} {total_ratio:>13} {1e3 * macro:>11.3f} {100 * fraction:>8.1f}%")
    if fraction < ANNOTATED_LIMIT:
        failures.append(f"{name}: {100 * fraction:.1f}% of pins annotated, under {100 * ANNOTATED_LIMIT:.0f}%")

# LEAKAGE OF THE CELL GROUPS
# Leakage hardly depends on the workload, so the full-load window stands for all four.
if "full load" in group_leakage:
    cell_leakage, groups = group_leakage["full load"]
    print(f"  leakage in the full-load window, standard cells {1e6 * cell_leakage:.3f} uW:")
    print(f"    {'group':<10} {'cells':>6} {'leakage uW':>11} {'of cell leakage':>15}")
    for group in group_counts:
        if group in groups:
            count, value = groups[group]
            share = f"{100 * value / cell_leakage:.2f}%" if cell_leakage > 0 else "-"
            print(f"    {group:<10} {count:>6} {1e6 * value:>11.4f} {share:>15}")
else:
    failures.append("no leakage of the cell groups: full load has no power report")

# CLOCK TREE POWER
# Read by scripts/clock_tree_report.py. Buffers, inverters, delay cells and gates on clock
# nets, with the switching of the nets that they drive.
tree_path = folder / TREE_FILE
tree_path.write_text(json.dumps({"netlist": str(arguments.netlist), "corner": "typical",
                                 "parasitics": arguments.spef or "estimate", "workloads": tree}, indent=1) + "\n")
print(f"  clock tree power of {len(tree)} workloads written to {tree_path}")

# The targets hold standard-cell power alone. The ratio with the SRAM estimate is for information.
for name, limit in (("idle", IDLE_LIMIT), ("watch-only", WATCH_LIMIT)):
    if full is None or name not in power:
        failures.append(f"no {name} ratio: a workload has no power figure")
        continue
    cells, sram = power[name][:2]
    ratio = cells / full[0]
    verdict = "PASS" if ratio <= limit else "FAIL"
    print(f"  {verdict} {name} standard-cell power {100 * ratio:.1f}% of full load, limit {100 * limit:.0f}% "
          f"({100 * (cells + sram) / (full[0] + full[1]):.1f}% with the SRAM estimate)")
    if ratio > limit:
        failures.append(f"{name} at {100 * ratio:.1f}% of full load, over {100 * limit:.0f}%")

# PEAK WORKLOAD
configured = config.get("power", {}).get("workload")
if "full load" not in power or "MBIST" not in power:
    failures.append("no peak check: full load or MBIST has no power figure")
elif configured is None:
    failures.append(f"{arguments.config} names no [power] workload")
else:
    peak = max(("full load", "MBIST"), key=lambda name: sum(power[name][:2]))
    other = "MBIST" if peak == "full load" else "full load"
    wanted = RUNS[peak][0]
    verdict = "PASS" if wanted in configured.split() else "FAIL"
    print(f"  {verdict} peak workload {peak} ({wanted}, {1e3 * sum(power[peak][:2]):.3f} mW against "
          f"{1e3 * sum(power[other][:2]):.3f} mW), configured {configured!r}")
    if verdict == "FAIL":
        failures.append(f"the sign-off power workload {configured!r} is not the peak run {wanted}")

# IR DROP AT THE PEAK
# Sign-off's static analysis runs at its own power figure. The static drop of a linear grid
# scales with the total current as long as the current keeps its distribution, so the drop is
# scaled to the margin times the larger of sign-off's figure and the highest workload here.
try:
    figures = json.loads(Path(arguments.signoff_report).read_text())["figures"]
    signoff_mw, signoff_pct = float(figures["power_mw"]), float(figures["ir_drop_pct"])
except (OSError, ValueError, KeyError, TypeError) as error:
    failures.append(f"no sign-off power and IR drop from {arguments.signoff_report}: {error}")
else:
    if "full load" not in power or "MBIST" not in power or signoff_mw <= 0:
        failures.append("no IR figure at the peak: full load or MBIST has no power figure, or sign-off's power is zero")
    else:
        highest = max(power, key=lambda name: sum(power[name][:2]))
        highest_mw = 1e3 * sum(power[highest][:2])
        peak_mw = max(signoff_mw, highest_mw)
        scaled_pct = signoff_pct * IR_MARGIN * peak_mw / signoff_mw
        verdict = "PASS" if scaled_pct <= IR_LIMIT_PCT else "FAIL"
        source = "sign-off's own figure" if signoff_mw >= highest_mw else f"{highest} with the SRAM estimate"
        print(f"  {verdict} static IR drop at the peak {scaled_pct:.3f}% ({10 * SUPPLY_V * scaled_pct:.2f} mV) of "
              f"{SUPPLY_V} V, limit {IR_LIMIT_PCT:g}%: sign-off's {signoff_pct:.3f}% at {signoff_mw:.3f} mW scaled "
              f"linearly to {IR_MARGIN} x {peak_mw:.3f} mW ({source})")
        print("  note: a linear scaling of sign-off's static analysis, not an analysis of its own.")
        print("  A static drop in a linear grid scales with the total current for a fixed current distribution,")
        print(f"  and the {highest} current is distributed differently from sign-off's workload.")
        if verdict == "FAIL":
            failures.append(f"static IR drop {scaled_pct:.3f}% at {IR_MARGIN} x {peak_mw:.3f} mW, "
                            f"over {IR_LIMIT_PCT:g}%")

# MBIST ON THE NETLIST
log = logs.get("MBIST") or ""
cycles = re.findall(r"^FIGURE mbist_cycles (\d+)\s*$", log, re.M)
status = re.findall(r"^MBIST_STATUS ([0-9a-fA-F]{8})\b", log, re.M)
verdict = re.findall(r"^BENCH (PASS|FAIL)\s*$", log, re.M)
for line in [f"FIGURE mbist_cycles {cycles[-1]}" if cycles else "no FIGURE mbist_cycles line",
             f"MBIST_STATUS {status[-1]}" if status else "no MBIST_STATUS line",
             f"BENCH {verdict[-1]}" if verdict else "no BENCH line"]:
    print(f"  MBIST netlist run: {line}")
if not cycles or not status:
    failures.append(f"the MBIST run on the netlist gives no cycle count or status, see {folder / 'mbist_run.log'}")
else:
    count = int(cycles[-1])
    word = int(status[-1], 16)
    flags = word & 0xFFF
    done = bool(word >> 12 & 1)
    problems = []
    if not MBIST_LOW <= count <= MBIST_HIGH:
        problems.append(f"{count} cycles outside {MBIST_LOW} to {MBIST_HIGH}")
    if word >> 16 & 0x3FFF != count:
        problems.append(f"MBIST_STATUS counts {word >> 16 & 0x3FFF} cycles")
    if flags or not done:
        problems.append(f"fail flags {flags:03x}, done {int(done)}")
    if verdict[-1:] != ["PASS"]:
        problems.append("the bench run does not pass")
    print(f"  {'FAIL' if problems else 'PASS'} MBIST on the netlist in {count} cycles (limits {MBIST_LOW} to "
          f"{MBIST_HIGH}), fail flags {flags:03x}, done {int(done)}")
    failures += [f"MBIST on the netlist: {problem}" for problem in problems]
finish(failures + cell_failures)
