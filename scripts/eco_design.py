#!/usr/bin/env python3
import argparse
import json
import sys
from pathlib import Path

# The patched copy's design description, with every source path taken
# from the copy. The specification, the flow and the constraints stay the
# project's own.
parser = argparse.ArgumentParser()
parser.add_argument("--source", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

source = Path(args.source)
design = json.loads((source / "design.json").read_text())


def moved(path):
    copy = source / path
    if not copy.exists():
        sys.exit(f"eco_design: {copy} is missing from the patched copy")
    return str(copy)


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["inc"] = [moved(path) for path in design["bench"]["inc"]]
design["model"] = moved(design["model"])
Path(args.out).write_text(json.dumps(design, indent=2) + "\n")
print(f"eco_design: wrote {args.out}, {len(design['files'])} sources, {len(design['bench']['plusargs'])} bench runs")
