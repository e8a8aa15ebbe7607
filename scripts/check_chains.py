#!/usr/bin/env python3
import argparse
import json
import re
import sys

CHAINS = 16
LENGTH_SPREAD = 2
MAX_HOP_UM = 150.0
FIRST_STAGE = re.compile(r"u_(sync|reset)_[a-z_]+[./]stage1_q(\$\w+)?$")
EXCLUDED = re.compile(r"(u_tap[./](state_q|instruction_shift_q|instruction_q|mode_scan(_q)?|mode_bist(_q)?)"
                      r"|^mode_(scan|bist)|u_sync_(scan|bist)[./](stage[12]_)?q|^(scan|bist)_core"
                      r"|u_reset_(core|handshake)[./]stage[12]_q)(\[\d+\])?(\$\w+)?$")


def distance(a, b):
    return abs(a["x"] - b["x"]) + abs(a["y"] - b["y"])


def first_stage(cell):
    if cell.get("stage") == 1:
        return True
    return any(FIRST_STAGE.search(cell.get(key, "").replace("\\", "")) for key in ("instance", "register"))


def check(description):
    faults = []
    chains = description.get("chains", [])
    if len(chains) != CHAINS:
        faults.append(f"{len(chains)} chains, not {CHAINS}")
    ports_in = [c.get("scan_in") for c in chains]
    ports_out = [c.get("scan_out") for c in chains]
    if len(set(ports_in)) != len(chains) or len(set(ports_out)) != len(chains):
        faults.append("scan ports used by more than one chain")

    seen = set()
    lengths = []
    longest = (0.0, "")
    latches = 0
    for chain in chains:
        name = f"chain {chain['index']}"
        cells = chain["cells"]
        flops = [c for c in cells if c["kind"] == "flop"]
        lengths.append(len(flops))
        if chain.get("length") != len(flops):
            faults.append(f"{name}: stated length {chain.get('length')}, {len(flops)} flops listed")
        if not flops:
            faults.append(f"{name}: no flops")
            continue
        for cell in cells:
            if cell["instance"] in seen:
                faults.append(f"{name}: {cell['instance']} appears twice")
            seen.add(cell["instance"])
            if cell["kind"] not in ("flop", "lockup"):
                faults.append(f"{name}: {cell['instance']} is of unknown kind {cell['kind']}")

        # registers that must hold their state while shifting
        for cell in flops:
            names = [cell.get(key, "").replace("\\", "") for key in ("instance", "register")]
            if any(EXCLUDED.search(n) for n in names):
                faults.append(f"{name}: {cell['instance']} ({cell['register']}) must stay out of the chains")
            elif cell.get("reset") == "trst_n" and cell["edge"] == "rise":
                faults.append(f"{name}: {cell['instance']} ({cell['register']}) is a TAP control register")
            elif re.search(r"u_reset_(core|handshake)[./]clear_n$", cell.get("reset", "")):
                faults.append(f"{name}: {cell['instance']} is held in reset in scan mode")

        # hops between neighbours, lockup latches included
        for a, b in zip(cells, cells[1:]):
            hop = distance(a, b)
            if hop > longest[0]:
                longest = (hop, f"{name}: {a['instance']} to {b['instance']}")
            if hop > MAX_HOP_UM:
                faults.append(f"{name}: hop of {hop:.1f} um from {a['instance']} to {b['instance']}")
        for a, b in zip(flops, flops[1:]):
            hop = distance(a, b)
            if hop > MAX_HOP_UM:
                faults.append(f"{name}: scan hop of {hop:.1f} um from {a['instance']} to {b['instance']}")

        # clock changes between rising-edge cells need a lockup latch of the launching clock
        previous = None
        between = []
        for cell in cells:
            if cell["kind"] == "lockup":
                between.append(cell)
                latches += 1
                continue
            if previous is not None:
                change = previous["clock"] != cell["clock"]
                half_cycle = previous["edge"] != cell["edge"]
                if change and not half_cycle and len(between) != 1:
                    faults.append(f"{name}: {previous['instance']} ({previous['clock']}) to {cell['instance']} "
                                  f"({cell['clock']}) with {len(between)} lockup latches")
                if change and not half_cycle and len(between) == 1:
                    latch = between[0]
                    if latch["clock"] != previous["clock"] or latch["edge"] != "low":
                        faults.append(f"{name}: lockup {latch['instance']} is open while {latch['clock']} is "
                                      f"{latch['edge']}, not while {previous['clock']} is low")
                if between and not (change and not half_cycle):
                    faults.append(f"{name}: lockup latch between {previous['instance']} and {cell['instance']} "
                                  f"without a clock change")
            elif between:
                faults.append(f"{name}: chain starts on a lockup latch")
            previous = cell
            between = []
        if between:
            faults.append(f"{name}: chain ends on a lockup latch")

        # a falling-edge cell between two rising ones adds no shift cycle; at
        # either end of a chain the port's half-period delay leaves it no time
        for cell in (flops[0], flops[-1]):
            if cell["edge"] != "rise":
                faults.append(f"{name}: falling-edge cell {cell['instance']} at a chain end")
        rising = sum(1 for cell in flops if cell["edge"] == "rise")
        if chain.get("flush_cycles") != rising:
            faults.append(f"{name}: stated flush of {chain.get('flush_cycles')} cycles, "
                          f"{rising} rising-edge flops listed")

        if first_stage(flops[-1]):
            faults.append(f"{name}: ends on synchronizer first stage {flops[-1]['instance']} ({flops[-1]['register']})")

    # registers outside the chains must be ones that may not shift
    for cell in description.get("excluded", []):
        names = [cell.get(key, "").replace("\\", "") for key in ("instance", "register")]
        reset = cell.get("reset", "")
        if not (any(EXCLUDED.search(n) for n in names) or reset == "trst_n"
                or re.search(r"u_reset_(core|handshake)[./]clear_n$", reset)):
            faults.append(f"{cell['instance']} ({cell['register']}) is in no chain")

    if lengths and max(lengths) - min(lengths) > LENGTH_SPREAD:
        faults.append(f"lengths from {min(lengths)} to {max(lengths)}, more than {LENGTH_SPREAD} apart")
    summary = (f"{len(chains)} chains, lengths {min(lengths, default=0)} to {max(lengths, default=0)}, "
               f"longest hop {longest[0]:.1f} um ({longest[1]}), {latches} lockup latches")
    return faults, summary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("description", help="chain description (JSON)")
    args = parser.parse_args()
    try:
        with open(args.description) as handle:
            description = json.load(handle)
        faults, summary = check(description)
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"check_chains: FAIL: cannot read {args.description}: {error!r}")
        return 1
    print(f"check_chains: {summary}")
    for fault in faults:
        print(f"check_chains: FAIL: {fault}")
    if faults:
        print(f"check_chains: FAIL ({len(faults)} faults)")
        return 1
    print("check_chains: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
