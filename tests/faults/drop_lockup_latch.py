#!/usr/bin/env python3
# deliberate test bug: the first lockup latch of one chain is left out of
# the chain description, so a clk_core flop feeds a tck flop directly
import argparse
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import chain_description  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("chains", help="chain description (JSON)")
parser.add_argument("--chain", type=int, default=4)
args = parser.parse_args()

description = chain_description.read(args.chains)
chain = chain_description.chain(description, args.chain)
latch = next(cell for cell in chain["cells"] if cell["kind"] == "lockup")
chain["cells"].remove(latch)
chain["lockup_latches"].remove(latch["instance"])
chain_description.write(args.chains, description)
print(f"chain {args.chain}: {latch['instance']} removed from {args.chains}")
