#!/usr/bin/env python3
# deliberate test bug: the first lockup latch of one chain is left out of
# the chain description, so a clk_core flop feeds a tck flop directly.
# Without --chain the first chain that has a lockup latch is taken, since
# which chains hold one follows the layout.
import argparse
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import chain_description  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("chains", help="chain description (JSON)")
parser.add_argument("--chain", type=int)
args = parser.parse_args()

description = chain_description.read(args.chains)
if args.chain is None:
    chain = next((c for c in description["chains"] if c["lockup_latches"]), None)
    if chain is None:
        raise SystemExit(f"{args.chains}: no chain has a lockup latch")
    args.chain = chain["index"]
else:
    chain = chain_description.chain(description, args.chain)
latch = next((cell for cell in chain["cells"] if cell["kind"] == "lockup"), None)
if latch is None:
    raise SystemExit(f"{args.chains}: chain {args.chain} has no lockup latch")
chain["cells"].remove(latch)
chain["lockup_latches"].remove(latch["instance"])
chain_description.write(args.chains, description)
print(f"chain {args.chain}: {latch['instance']} removed from {args.chains}")
