#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

from gatelevel import compile_bench, finish, run_bench
from netlist import (CELL_LIBERTY, REVISION_BITS, SRAM_LIBERTY, NetlistError, read_liberty, read_spare_list, read_verilog,
                     revision_cells, spare_cells, verilog_name)

BENCH = Path(__file__).resolve().parent / "xprop_tb.sv"

# halt and the freezes stop the CPU, DMA and timers, jtag_tdo_oe drives the board's TDO line,
# mbox_hrdata goes to the CPU's read mux and jtag_tdo is sampled by the host whenever the
# enable is high. scan_out is read only in shift, after a flush, so it is not judged.
CONTROL_OUTPUTS = ["halt", "dma_freeze", "timer_freeze", "mbox_hrdata", "jtag_tdo_oe", "jtag_tdo"]

parser = argparse.ArgumentParser(description="No control output is unknown after the minimum resets.")
parser.add_argument("netlist", nargs="+", help="gate-level netlist files")
parser.add_argument("--folder", default="build/own_scripts/xprop", help="run folder")
parser.add_argument("--cycles", type=int, default=3000, help="clk_sys cycles after the resets")
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--order", choices=["together", "system_first"], default="together",
                    help="both resets from one instant, or the TAP reset after rst_sys_n")
parser.add_argument("--q-delay", type=float, default=0.1, help="ns on every flop and latch output of the models")
parser.add_argument("--minutes", type=float, default=10)
parser.add_argument("--top", default="saffron_dbg")
parser.add_argument("--revision-bits", type=int, default=REVISION_BITS, help="IDCODE version bits from tie cell pairs")
parser.add_argument("--spares-in-use", help="spares that a metal ECO has connected, one name a line; without it every spare must be idle")
arguments = parser.parse_args()

folder = Path(arguments.folder)
folder.mkdir(parents=True, exist_ok=True)
program = folder / "xprop.vvp"
print(f"xprop_sim: {' '.join(arguments.netlist)}")

# TIED CELLS
# A spare flop has its reset tied low, so its Q must be 0 from the start. The revision tie
# cells must give their fixed levels.
netlist = None
try:
    cells = read_liberty(CELL_LIBERTY, SRAM_LIBERTY)
    in_use = read_spare_list(arguments.spares_in_use) if arguments.spares_in_use else None
    for path in arguments.netlist:
        if re.search(rf"^\s*module\s+{re.escape(arguments.top)}\b", Path(path).read_text(), re.M):
            netlist = read_verilog(path, arguments.top)
except (NetlistError, OSError) as error:
    finish([f"the netlist cannot be read: {error}"])
if netlist is None:
    finish([f"no module {arguments.top} in {' '.join(arguments.netlist)}"])
failures = []
spares = spare_cells(netlist, cells, in_use)
revision = revision_cells(netlist, cells, arguments.revision_bits)
failures += [f"spare cells: {problem}" for problem in spares.problems]
failures += [f"revision cells: {problem}" for problem in revision.problems]
spare_flops = sorted(spares.flops, key=lambda instance: instance.name)
ties = revision.instances
print(f"  spare cells: {len(spares.instances)} in {len(spares.groups)} groups, {len(spare_flops)} of them flops with "
      f"the reset tied low")
if in_use is not None:
    print(f"  spares in use, not held to a level: {len(spares.used)}" + (f" ({', '.join(sorted(spares.used))})" if spares.used else ""))
print(f"  revision tie cells: {len(ties)} for {arguments.revision_bits} bits, version {revision.word(arguments.revision_bits)}")

levels = {
    "spare_q": [(instance, "Q", "0") for instance in spare_flops],
    "revision": [(instance, cells[instance.cell].outputs[0], "1" if instance.cell == "sg13g2_tiehi" else "0")
                 for instance in ties],
}
monitors = folder / "xprop_tied.sv"
lines = ["module xprop_tied;"]
for name, members in levels.items():
    if not members:
        continue
    pins = ", ".join(f"xprop_tb.dut.{verilog_name(instance.name)}.{pin}" for instance, pin, _ in members)
    bits = "".join(level for _, _, level in members)
    lines += [f"  xprop_levels #(.NAME(\"{name}\"), .WIDTH({len(members)}), .LEVELS({len(members)}'b{bits})) u_{name} (",
              f"    .value ({{{pins}}})",
              "  );"]
monitors.write_text("\n".join(lines + ["endmodule", ""]))

# BUILD AND RUN
if not compile_bench(folder, program, [*arguments.netlist, BENCH, monitors], top=["xprop_tb", "xprop_tied"],
                     q_delay_ns=arguments.q_delay):
    finish([*failures, "the netlist and bench do not build"])
code, log = run_bench(program, [f"seed={arguments.seed}", f"cycles={arguments.cycles}", f"order={arguments.order}"], folder / "xprop.log",
                      arguments.minutes)

# RESULTS
if code is None:
    failures.append(f"the simulation timed out after {arguments.minutes} minutes")
elif code != 0:
    failures.append(f"the simulation ended with code {code}")
if "XPROP DONE" not in log:
    failures.append("the bench did not reach its end")
for line in log.splitlines():
    if line.startswith("XPROP") and "DONE" not in line:
        print(f"  {line[6:]}")
for name in CONTROL_OUTPUTS:
    found = re.search(rf"^XPROP {name} samples (\d+) unknown (\d+)", log, re.M)
    if not found:
        failures.append(f"no result for {name}")
    elif int(found.group(1)) == 0:
        failures.append(f"{name} was never sampled")
    elif int(found.group(2)):
        failures.append(f"{name} was unknown in {found.group(2)} of {found.group(1)} samples")
for name, members in levels.items():
    found = re.search(rf"^XPROP {name} cells (\d+) samples (\d+) wrong (\d+)", log, re.M)
    if not members:
        continue
    if not found or int(found.group(1)) != len(members):
        failures.append(f"no result for the {len(members)} {name} cells")
    elif int(found.group(2)) == 0:
        failures.append(f"the {name} cells were never sampled")
    elif int(found.group(3)):
        failures.append(f"the {name} cells were off their fixed level in {found.group(3)} of {found.group(2)} samples")
finish(failures)
