import json
import sys
from pathlib import Path

# Only these folders are copied and patched. The bench opens its test cases by a path from
# the checkout's root, so "data" keeps naming tests/cases there, like the specification,
# the flow settings and the constraints.
COPIED = ("rtl/", "tb/", "model/")

if len(sys.argv) != 2:
    raise SystemExit("usage: patched_design.py COPY_FOLDER")
copy = Path(sys.argv[1])
design = json.loads(Path("design.json").read_text())


def moved(path):
    if path is None or not path.startswith(COPIED):
        return path
    target = copy / path
    if not target.exists():
        raise SystemExit(f"patched_design: {target} is missing from the copy")
    return str(target)


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["inc"] = [moved(path) for path in design["bench"]["inc"]]
design["model"] = moved(design["model"])
(copy / "design.json").write_text(json.dumps(design, indent=2) + "\n")
