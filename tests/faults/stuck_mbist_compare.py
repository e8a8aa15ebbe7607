#!/usr/bin/env python3
# deliberate test bug: the read-compare enable of one MBIST collar is held
# low, so its macro never reports a failing word
import argparse
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist_pin import tie_low  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--collar", default="u_lane1.u_collar3", help="collar of the macro that the MBIST run faults")
args = parser.parse_args()

tie_low(args.netlist, f"{args.collar}.compare[1]$_DFF_PN0_", "D")
