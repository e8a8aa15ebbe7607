#!/usr/bin/env python3
# deliberate test bug: one flop of a chain is described 400 um east of its
# place, which leaves a hop of over 150 um on each side of it
import argparse
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import chain_description  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("chains", help="chain description (JSON)")
parser.add_argument("--chain", type=int, default=9)
parser.add_argument("--position", type=int, default=100)
parser.add_argument("--shift-um", type=float, default=400.0)
args = parser.parse_args()

description = chain_description.read(args.chains)
cell = chain_description.chain(description, args.chain)["cells"][args.position]
cell["x"] = round(cell["x"] + args.shift_um, 2)
chain_description.write(args.chains, description)
print(f"chain {args.chain}: {cell['instance']} moved to x {cell['x']} um in {args.chains}")
