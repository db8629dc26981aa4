#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# Sign-off extracts once and derives each corner by scaling capacitance in the header.
CAP_SCALE = {"slow": 1.12, "typ": 1.0, "fast": 0.88}

parser = argparse.ArgumentParser(description="Write one SPEF per corner from a nominal extraction.")
parser.add_argument("spef", type=Path)
parser.add_argument("prefix", help="output path before _CORNER.spef")
args = parser.parse_args()

with args.spef.open() as source:
    header = []
    for line in source:
        header.append(line)
        if line.startswith("*C_UNIT"):
            break
    else:
        sys.exit(f"corner_spef: no *C_UNIT line in {args.spef}")
    match = re.fullmatch(r"\*C_UNIT\s+([0-9.eE+-]+)\s+(\w+)\s*", header[-1])
    if not match:
        sys.exit(f"corner_spef: cannot read {header[-1].strip()}")
    nominal, unit = float(match.group(1)), match.group(2)
    body = source.read()

for corner, scale in CAP_SCALE.items():
    header[-1] = f"*C_UNIT {nominal * scale:g} {unit}\n"
    Path(f"{args.prefix}_{corner}.spef").write_text("".join(header) + body)
    print(f"corner_spef: {args.prefix}_{corner}.spef, C_UNIT {nominal * scale:g} {unit}")
