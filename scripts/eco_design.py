#!/usr/bin/env python3
"""Point the patched copy's design.json at the copy's own sources.

Usage: eco_design.py COPY
Sign-off reads a design file's paths from the project root, so every source, include,
bench file, case folder and the model in COPY/design.json get the prefix COPY/, and
every bench run reads its case from the copy (+cases).
"""
import json
import sys
from pathlib import Path

if len(sys.argv) != 2:
    raise SystemExit(__doc__)
copy = Path(sys.argv[1])
path = copy / "design.json"
design = json.loads(path.read_text())


def moved(name):
    target = copy / name
    if not target.exists():
        raise SystemExit(f"eco_design: {name} is not in {copy}")
    return str(target)


design["files"] = [moved(name) for name in design["files"]]
design["inc"] = [moved(name) for name in design["inc"]]
bench = design["bench"]
for key in ("files", "inc", "data"):
    bench[key] = [moved(name) for name in bench[key]]
design["model"] = moved(design["model"])
cases = moved("tests/cases")
bench["plusargs"] = [f"{run} +cases={cases}" for run in bench["plusargs"]]
path.write_text(json.dumps(design, indent=2) + "\n")
print(f"eco_design: {path} points at {copy}")
