#!/usr/bin/env python3
"""Capacitance between VDD and VSS of the kit's decap cells, and of the block."""
import argparse
import math
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

OSDI = ["psp103.osdi", "psp103_nqs.osdi", "r3_cmc.osdi", "mosvar.osdi"]


class CheckError(Exception):
    pass


def subcircuit(netlist_text, cell):
    match = re.search(rf"^\.subckt\s+{re.escape(cell)}\s+(.*?)^\.ends\b[^\n]*$",
                      netlist_text, re.M | re.S | re.I)
    if not match:
        raise CheckError(f"no subcircuit {cell} in the cell netlist")
    body = match.group(0)
    header = body.splitlines()[0].split()
    pins = [pin.upper() for pin in header[2:]]
    if pins != ["VDD", "VSS"]:
        raise CheckError(f"{cell}: pins {' '.join(header[2:])}, expected VDD VSS")
    devices = [line for line in body.splitlines()[1:] if re.match(r"\s*[XxMm]\S*\s", line)]
    if not devices:
        raise CheckError(f"{cell}: the subcircuit has no devices")
    return body


# The cell sits between a 1 V AC source over the DC supply and ground, and
# its capacitance is the imaginary part of the supply current over 2 pi f.
def simulate(cell, body, models, osdi_dir, supply, frequency):
    deck = "\n".join([
        f"* {cell}: capacitance between VDD and VSS at {supply} V",
        f".lib '{models}' mos_tt",
        body,
        ".temp 25",
        f"vsupply vdd 0 dc {supply} ac 1",
        "vground vss 0 dc 0",
        f"xcell vdd vss {cell}",
        ".control",
        f"ac lin 1 {frequency} {frequency}",
        f"let capacitance = -imag(i(vsupply)) / (2 * pi * {frequency})",
        "print capacitance",
        "quit",
        ".endc",
        ".end",
        "",
    ])
    with tempfile.TemporaryDirectory() as work:
        Path(work, ".spiceinit").write_text("".join(f"osdi '{osdi_dir / name}'\n" for name in OSDI))
        Path(work, "deck.cir").write_text(deck)
        env = dict(os.environ, HOME=work)
        result = subprocess.run(["ngspice", "-b", "deck.cir"], cwd=work, env=env,
                                capture_output=True, text=True, timeout=120)
    output = result.stdout + result.stderr
    if result.returncode != 0:
        raise CheckError(f"{cell}: ngspice exited with {result.returncode}:\n{output[-2000:]}")
    for line in output.splitlines():
        if re.search(r"\berror\b", line, re.I) and "no error" not in line.lower():
            raise CheckError(f"{cell}: ngspice: {line.strip()}")
    values = re.findall(r"^capacitance\s*=\s*([-+0-9.eE]+)\s*$", output, re.M)
    if len(values) != 1:
        raise CheckError(f"{cell}: no capacitance in the ngspice output:\n{output[-2000:]}")
    capacitance = float(values[0])
    if not math.isfinite(capacitance) or capacitance <= 0:
        raise CheckError(f"{cell}: capacitance {capacitance} F is not positive")
    return capacitance


def placed_counts(def_path, cells):
    counts = dict.fromkeys(cells, 0)
    in_components = False
    seen = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                in_components = seen = True
                continue
            if line.startswith("END COMPONENTS"):
                in_components = False
                continue
            if in_components:
                match = re.match(r"\s*-\s+\S+\s+(\S+)", line)
                if match and match.group(1) in counts:
                    counts[match.group(1)] += 1
    if not seen:
        raise CheckError(f"{def_path}: no COMPONENTS section")
    if not any(counts.values()):
        raise CheckError(f"{def_path}: no decap cell ({', '.join(cells)}) is placed")
    return counts


def main():
    pdk = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2"
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", type=Path, default=pdk / "libs.ref/sg13g2_stdcell/spice/sg13g2_stdcell.spice")
    parser.add_argument("--models", type=Path, default=pdk / "libs.tech/ngspice/models/cornerMOSlv.lib")
    parser.add_argument("--osdi", type=Path, default=pdk / "libs.tech/ngspice/osdi")
    parser.add_argument("--cells", nargs="+", default=["sg13g2_decap_4", "sg13g2_decap_8"])
    parser.add_argument("--supply", type=float, default=1.2)
    parser.add_argument("--frequency", type=float, default=1e6)
    parser.add_argument("--def", dest="def_path", type=Path, help="placed counts from this DEF")
    parser.add_argument("--out", type=Path, help="also write the table here")
    args = parser.parse_args()

    try:
        for path in [args.netlist, args.models] + [args.osdi / name for name in OSDI] + ([args.def_path] if args.def_path else []):
            if not path.is_file():
                raise CheckError(f"{path} not found")
        text = args.netlist.read_text()
        counts = placed_counts(args.def_path, args.cells) if args.def_path else {}
        lines = [f"decap capacitance: ngspice, mos_tt, 25 C, VDD {args.supply} V, AC at {args.frequency:g} Hz, "
                 f"netlist {args.netlist.name}"]
        total = 0.0
        for cell in args.cells:
            capacitance = simulate(cell, subcircuit(text, cell), args.models, args.osdi, args.supply, args.frequency)
            if args.def_path:
                block = capacitance * counts[cell]
                total += block
                lines.append(f"decap capacitance: {cell} {capacitance * 1e15:.2f} fF x {counts[cell]} placed = {block * 1e12:.1f} pF")
            else:
                lines.append(f"decap capacitance: {cell} {capacitance * 1e15:.2f} fF")
        if args.def_path:
            lines.append(f"decap capacitance: PASS block total {total * 1e9:.3f} nF between VDD and VSS "
                         f"({sum(counts.values())} decap cells, {args.def_path})")
        else:
            lines.append("decap capacitance: PASS")
    except (CheckError, OSError, subprocess.TimeoutExpired, UnicodeDecodeError) as error:
        print(f"decap capacitance: FAIL {error}")
        return 1
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.out:
        args.out.parent.mkdir(parents=True, exist_ok=True)
        args.out.write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
