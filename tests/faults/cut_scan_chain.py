#!/usr/bin/env python3
# deliberate test bug: the scan input of one flop in mid-chain is tied low,
# as if the stitch had left the chain open there
import argparse
import json
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist_pin import tie_low  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--chains", required=True, help="chain description (JSON)")
parser.add_argument("--chain", type=int, default=5)
parser.add_argument("--position", type=int, default=100)
args = parser.parse_args()

chain = next(c for c in json.loads(Path(args.chains).read_text())["chains"] if c["index"] == args.chain)
cell = chain["cells"][args.position]
if cell["kind"] != "flop":
    raise SystemExit(f"chain {args.chain} position {args.position} is a {cell['kind']}, not a flop")
tie_low(args.netlist, cell["instance"], "SCD")
