import argparse
import fnmatch
import re
import sys
import tomllib

import odb

UTILIZATION_TOLERANCE = 0.02          # starting utilization, as a fraction of the core
ASPECT_TOLERANCE = 0.01               # rows round the core height up
SITE_WIDTH = 0.48
SIGNAL_LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
CHIP_LAYER = "TopMetal2"


def read_settings(paths):
    # A level's own settings file follows flow/config.tcl and overrides it.
    settings = {}
    for path in paths:
        for line in open(path):
            found = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\"[^\"]*\"|\S+)", line)
            if found:
                settings[found.group(1)] = found.group(2).strip("{}\"")
    return settings


def read_block(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database, database.getChip().getBlock()


class Report:
    def __init__(self):
        self.failures = []
        self.passes = 0

    def check(self, passed, text):
        if passed:
            self.passes += 1
        else:
            self.failures.append(text)


def utilization(block, report, settings):
    dbu = block.getDbUnitsPerMicron()
    area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts())
    core = block.getCoreArea()
    value = area / (core.dx() * core.dy())
    target = float(settings["fp_utilization"])
    report.check(abs(value - target) <= UTILIZATION_TOLERANCE,
                 f"utilization at the floorplan is {100 * value:.1f}%, target {100 * target:.0f}%")
    aspect = core.dx() / core.dy()
    wanted = float(settings["fp_aspect"])
    report.check(abs(aspect - wanted) <= ASPECT_TOLERANCE * wanted,
                 f"core aspect ratio is {aspect:.3f}:1, target {wanted}:1")
    print(f"utilization at the floorplan {100 * value:.1f}%, core {core.dx() / dbu:.2f} x {core.dy() / dbu:.2f} um ({aspect:.3f}:1)")


def bank_grid(settings):
    # Row and column of each bank, and the gap required below each row but the last.
    rows = int(settings["fp_sram_rows"])
    orients = settings["fp_sram_orients"].split()
    gaps = []
    for row in range(rows - 1):
        back_to_back = orients[row] == "MX" and orients[row + 1] == "R0"
        gaps.append(float(settings["fp_back_gap"] if back_to_back else settings["fp_row_channel"]))
    by_segment = settings["fp_sram_row_key"] == "segment"
    return rows, int(settings["fp_sram_columns"]), orients, gaps, by_segment


def macros(block, report, settings):
    dbu = block.getDbUnitsPerMicron()
    grid = block.getDataBase().getTech().getManufacturingGrid()
    rows, columns, orients, gaps, by_segment = bank_grid(settings)
    report.check(len(orients) == rows, f"fp_sram_orients names {len(orients)} rows, expected {rows}")
    pattern = re.compile(settings["fp_sram_name"])
    found = {}
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        name = inst.getName()
        match = pattern.search(name)
        report.check(match is not None, f"macro {name} has no segment and bank in its name")
        x, y = inst.getLocation()
        report.check(x % grid == 0 and y % grid == 0, f"macro {name} is off the manufacturing grid")
        if not match:
            continue
        segment, bank = int(match.group(1)), int(match.group(2))
        row, column = (segment, bank) if by_segment else (bank, segment)
        found[(row, column)] = inst
        if row < len(orients):
            report.check(inst.getOrient() == orients[row], f"macro {name} is {inst.getOrient()}, not {orients[row]}")
    report.check(len(found) == rows * columns and all((row, column) in found for row in range(rows) for column in range(columns)),
                 f"found {len(found)} banks, expected {rows} rows x {columns} columns")
    if len(found) != rows * columns or len(orients) != rows:
        return

    # Rows: row 0 on the north edge, every row level, rows stacked downwards with their gaps.
    core = block.getCoreArea()
    height = found[(0, 0)].getMaster().getHeight()
    for row in range(rows):
        levels = {found[(row, column)].getLocation()[1] for column in range(columns)}
        report.check(len(levels) == 1, f"bank row {row} is not level")
    top = found[(0, 0)].getLocation()[1] + height
    report.check(core.yMax() - top < 4 * dbu, "bank row 0 does not lie along the north core edge")
    for row in range(1, rows):
        gap = found[(row - 1, 0)].getLocation()[1] - (found[(row, 0)].getLocation()[1] + height)
        wanted = gaps[row - 1]
        report.check(gap >= wanted * dbu, f"gap above bank row {row} is {gap / dbu:.2f} um, under {wanted} um")

    # Columns: column k west to east, the west columns on the west side of the channel.
    for row in range(rows):
        xs = [found[(row, column)].getLocation()[0] for column in range(columns)]
        report.check(xs == sorted(xs), f"bank row {row}: banks are not in column order west to east")
    for column in range(columns):
        report.check(len({found[(row, column)].getLocation()[0] for row in range(rows)}) == 1,
                     f"bank column {column} is not one column")
    west_columns = int(settings["fp_west_columns"])
    width = found[(0, 0)].getMaster().getWidth()
    west_edge = found[(0, west_columns - 1)].getLocation()[0] + width
    east_edge = found[(0, west_columns)].getLocation()[0]
    middle = (core.xMin() + core.xMax()) / 2
    report.check(west_edge <= middle <= east_edge, "the central channel does not straddle the middle of the core")
    # The band spans the core, so the channel is what the columns and their gaps leave.
    gap = 2 * float(settings["fp_sram_halo"]) * dbu
    wanted = core.dx() - columns * width - (columns - 2) * gap
    report.check(abs(east_edge - west_edge - wanted) <= SITE_WIDTH * dbu,
                 f"central channel is {(east_edge - west_edge) / dbu:.2f} um, the band leaves {wanted / dbu:.2f} um")
    print(f"banks: {rows} rows x {columns} columns ({' '.join(orients)}), central channel {(east_edge - west_edge) / dbu:.2f} um")


def keep_outs(block, report, settings):
    dbu = block.getDbUnitsPerMicron()
    halo = float(settings["fp_sram_halo"]) * dbu
    core = block.getCoreArea()
    hard = [blockage.getBBox() for blockage in block.getBlockages()
            if not blockage.isSoft() and blockage.getMaxDensity() == 0]
    partial = [blockage for blockage in block.getBlockages() if blockage.getMaxDensity() > 0]
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        box = inst.getBBox()
        wanted = (max(core.xMin(), box.xMin() - halo), box.yMin() - halo,
                  min(core.xMax(), box.xMax() + halo), min(core.yMax(), box.yMax() + halo))
        covered = any(b.xMin() <= wanted[0] and b.yMin() <= wanted[1] and b.xMax() >= wanted[2] and b.yMax() >= wanted[3]
                      for b in hard)
        report.check(covered, f"macro {inst.getName()} has no hard keep-out of {halo / dbu} um")
    _, _, _, gaps, _ = bank_grid(settings)
    channels = sum(gap == float(settings["fp_row_channel"]) for gap in gaps)
    report.check(len(partial) >= 2 * channels, f"{len(partial)} channel blockages, expected {2 * channels}")
    print(f"keep-outs: {len(hard)} hard, {len(partial)} partial")


def side_of(block, box):
    die = block.getDieArea()
    distances = {"west": box.xMin() - die.xMin(), "east": die.xMax() - box.xMax(),
                 "south": box.yMin() - die.yMin(), "north": die.yMax() - box.yMax()}
    return min(distances, key=distances.get)


def pins(block, report, settings):
    sides = {}
    for side in ("south", "east", "north", "west"):
        for pattern in settings[f"pins_{side}"].split():
            sides[pattern] = side
    layers = {settings["fp_pin_layer_horizontal"]: ("east", "west"), settings["fp_pin_layer_vertical"]: ("north", "south")}
    counted = 0
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        name = term.getName()
        wanted = [side for pattern, side in sides.items() if fnmatch.fnmatchcase(name, pattern)]
        report.check(len(wanted) == 1, f"port {name} has no side in the settings")
        for pin in term.getBPins():
            for box in pin.getBoxes():
                side = side_of(block, box)
                if wanted:
                    report.check(side == wanted[0], f"port {name} is on the {side} edge, not {wanted[0]}")
                layer = box.getTechLayer().getName()
                report.check(side in layers.get(layer, ()), f"port {name} is on {layer} at the {side} edge")
        counted += 1
    print(f"pins: {counted} signal ports checked")


def layers(block, report, settings):
    report.check(settings["fp_signal_layers"] == f"{SIGNAL_LAYERS[0]}-{SIGNAL_LAYERS[-1]}",
                 f"signal layers are set to {settings['fp_signal_layers']}")
    report.check(settings["pdn_strap_layer"] == "TopMetal1", "the straps are not on TopMetal1")
    on_chip_layer = 0
    for net in block.getNets():
        for wire in net.getSWires():
            for box in wire.getWires():
                names = [box.getTechLayer().getName()] if not box.isVia() else []
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    names = [via.getTopLayer().getName(), via.getBottomLayer().getName()]
                on_chip_layer += CHIP_LAYER in names
        signal_wire = net.getWire()
        if signal_wire is not None and net.getSigType() not in ("POWER", "GROUND"):
            decoder = odb.dbWireDecoder()
            decoder.begin(signal_wire)
            while decoder.next() != odb.dbWireDecoder.END_DECODE:
                layer = decoder.getLayer()
                if layer is not None and layer.getType() == "ROUTING":
                    report.check(layer.getName() in SIGNAL_LAYERS, f"net {net.getName()} is routed on {layer.getName()}")
    for term in block.getBTerms():
        for pin in term.getBPins():
            on_chip_layer += sum(box.getTechLayer().getName() == CHIP_LAYER for box in pin.getBoxes())
    report.check(on_chip_layer == 0, f"{on_chip_layer} shapes on {CHIP_LAYER}")
    print(f"layers: signals on {settings['fp_signal_layers']}, {on_chip_layer} shapes on {CHIP_LAYER}")


def scan(block, report, settings):
    flops = [inst for inst in block.getInsts() if inst.getMaster().isSequential()]
    # Spare flops (spare_*) are plain flops on tie cells, outside every chain.
    spares = [inst.getName() for inst in flops if inst.getName().startswith("spare_")]
    plain = [inst.getName() for inst in flops
             if inst.getMaster().getName().startswith("sg13g2_df") and not inst.getName().startswith("spare_")]
    report.check(not plain, f"{len(plain)} flops have no scan twin, for example {plain[:3]}")
    print(f"scan: {len(spares)} spare flops left out")
    chains = 0
    for term in block.getBTerms():
        if not fnmatch.fnmatchcase(term.getName(), "scan_in*"):
            continue
        net = term.getNet()
        if net is not None and any(iterm.getMTerm().getName() == "SCD" for iterm in net.getITerms()):
            chains += 1
    stitched = settings["scan_stitched"] == "1"
    wanted = int(settings["scan_chain_count"]) if stitched else 0
    report.check(chains == wanted, f"{chains} scan chains start at scan_in, expected {wanted}")
    print(f"scan: {len(flops)} flops, {len(plain)} without scan, {chains} chains"
          + ("" if stitched else " (chains are stitched after placement)"))


def read_config(path):
    # Included files add up, as the sign-off command reads them: tables merge and arrays extend.
    settings = tomllib.load(open(path, "rb"))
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


def taps(block, report, toml_path, taps_path):
    sources = read_config(toml_path)["power"]["sources"]
    built = {}
    for line in open(taps_path):
        net, _, _, x, y = line.split()[:5]
        built.setdefault(net, []).append((float(x), float(y)))
    for net in ("VDD", "VSS"):
        given = sorted((x, y) for layer, x, y in sources[net])
        report.check(given == sorted(built.get(net, [])),
                     f"[power] sources.{net} in {toml_path} differ from the floorplan's taps")
        report.check(all(layer == "TopMetal1" for layer, _, _ in sources[net]), f"sources.{net} are not on TopMetal1")
    print(f"taps: {sum(len(v) for v in built.values())} feed points match {toml_path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--config", required=True, action="append")
    parser.add_argument("--signoff", default="signoff/saffron_dbg.toml")
    parser.add_argument("--taps", default="build/flow/power_taps.txt")
    arguments = parser.parse_args()

    settings = read_settings(arguments.config)
    report = Report()
    _, floorplan = read_block(arguments.floorplan)
    utilization(floorplan, report, settings)
    _, placed = read_block(arguments.placed)
    macros(placed, report, settings)
    keep_outs(placed, report, settings)
    pins(placed, report, settings)
    layers(placed, report, settings)
    scan(placed, report, settings)
    taps(placed, report, arguments.signoff, arguments.taps)

    for failure in report.failures:
        print(f"FAIL {failure}")
    print(f"check_floorplan: {report.passes} passed, {len(report.failures)} failed")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
