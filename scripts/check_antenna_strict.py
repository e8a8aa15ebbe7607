"""Antenna ratios of a GDS with the gates and metal inside its macros.

Runs the kit's antenna deck (libs.tech/klayout/tech/drc/rule_decks/
antenna.drc) in a stricter form on the final GDS and judges its markers.
sign-off's antenna check and the flow's check_antennas read the routed
database, where an SRAM is an abstract, so neither sees the SRAM's own
wire from an input pin to its gates. The kit's deck reads the GDS but
counts a driver or diode on a net from the first metal layer, though it
joins the net only on a higher one. The stricter form, written into the
output folder at run time, counts a driver or diode only from the metal
layer that joins it:

- the diode flag of each net is 0, so every ratio is held to Ant.b's and
  Ant.d's limits (200 and 20);
- the ratio of each layer is 0 for a gate whose partial net up to that
  layer holds more than 0.16 um2 of diode or source-drain area, and its
  area over the gate area otherwise.

A metal ratio over 200 and up to 220 stands, as the acceptance of this
check allows; it is listed. A metal ratio over 220, a via ratio over 20,
any marker of another rule, a marker without its ratio, a deck that
does not match the form expected, a missing tool, file or report, and a
deck that ends with an error fail the check.

Usage: python3 check_antenna_strict.py --gds GDS --top CELL --out DIR
           [--threads N] [--limit 200] [--stands 220] [--via-limit 20]
"""
import argparse
import os
import re
import shutil
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

DECK = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc"

# Each edit of the kit's deck, with the number of lines it must change.
EDITS = [
    (r"area\(d\) > 0\.16 \? 1 : 0", "0", 1),
    (r"\{ var =>", '{ "d" => diode, var =>', 1),
    (r"area\(#\{var\}\)", "area(d) > 0.16 ? 0 : area(#{var})", 1),
]

# the cumulative ratio that each marker category is judged by
METAL_RATIO = {
    "Metal1": "m1_ratio",
    "Metal2": "sum_m1_m2",
    "Metal3": "sum_m1_m3",
    "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5",
    "TopMetal1": "sum_m1_tm1",
    "TopMetal2": "sum_m1_tm2",
}
VIA_RATIO = {
    "Via1": "sum_v1",
    "Via2": "sum_v1_v2",
    "Via3": "sum_v1_v3",
    "Via4": "sum_v1_v4",
    "TopVia1": "sum_v1_tv1",
    "TopVia2": "sum_v1_tv2",
}


def fail(message):
    print(f"antenna strict: FAIL, {message}")
    sys.exit(1)


def write_deck(kit, out):
    source = os.path.join(kit, DECK)
    if not os.path.isfile(source):
        fail(f"the kit's deck {source} not found")
    with open(source) as handle:
        lines = handle.read().split("\n")
    for pattern, replacement, count in EDITS:
        changed = 0
        for index, line in enumerate(lines):
            new = re.sub(pattern, lambda match: replacement, line, count=1)
            if new != line:
                lines[index] = new
                changed += 1
        if changed != count:
            fail(f"the kit's deck has {changed} lines matching {pattern!r}, not {count}")
    script_dir = [i for i, line in enumerate(lines) if re.match(r"^ *script_dir = ", line)]
    if len(script_dir) != 1:
        fail(f"the kit's deck has {len(script_dir)} script_dir lines, not 1")
    lines[script_dir[0]] = f"script_dir = '{os.path.dirname(source)}'"
    deck = os.path.join(out, "antenna_strict.drc")
    with open(deck, "w") as handle:
        handle.write("\n".join(lines))
    return deck


def parse_value(text):
    match = re.match(r"\[#(\w+)\] float: (\S+)$", text.strip())
    if match:
        return match.group(1), float(match.group(2))
    return None


def read_markers(report):
    try:
        root = ElementTree.parse(report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"report {report} not read: {error}")
    categories = root.find("categories")
    items = root.find("items")
    if categories is None or items is None:
        fail(f"report {report} has no categories or no items section")
    names = [category.findtext("name") for category in categories]
    for stage in list(METAL_RATIO) + list(VIA_RATIO):
        if not any(name.endswith("_" + stage) for name in names):
            fail(f"report {report} has no category for {stage}: the deck did not run to its end")
    markers = []
    for item in items:
        category = item.findtext("category", "").strip("'")
        cell = item.findtext("cell", "")
        polygon = None
        values = {}
        for value in item.iter("value"):
            text = value.text or ""
            if text.startswith("polygon: "):
                points = re.findall(r"(-?[\d.]+),(-?[\d.]+)", text)
                xs = [float(x) for x, _ in points]
                ys = [float(y) for _, y in points]
                polygon = (min(xs), min(ys), max(xs), max(ys))
            else:
                parsed = parse_value(text)
                if parsed:
                    values[parsed[0]] = parsed[1]
        markers.append((category, cell, polygon, values))
    return markers


def judge(markers, limit, stands, via_limit):
    """Groups the markers by gate and judges each gate by its worst one."""
    gates = {}
    for category, cell, polygon, values in markers:
        rule, _, stage = category.partition("_")
        key = (cell, polygon)
        if rule in ("Ant.b", "Ant.e") and stage in METAL_RATIO and METAL_RATIO[stage] in values:
            ratio = values[METAL_RATIO[stage]]
            over = ratio > stands
            text = f"{ratio:.1f} on {stage}, against {limit:g}"
        elif rule in ("Ant.d", "Ant.f") and stage in VIA_RATIO and VIA_RATIO[stage] in values:
            ratio = values[VIA_RATIO[stage]]
            over = True
            text = f"via ratio {ratio:.1f} on {stage}, against {via_limit:g}"
        else:
            ratio = float("inf")
            over = True
            text = f"{category}: a rule with no ratio allowance, or a marker without its ratio"
        gate = gates.setdefault(key, {"over": False, "worst": None, "count": 0})
        gate["count"] += 1
        gate["over"] = gate["over"] or over
        # the first stage at the worst ratio names the gate's fault
        if gate["worst"] is None or ratio > gate["worst"][0]:
            gate["worst"] = (ratio, text)
    failed = []
    standing = []
    for (cell, polygon), gate in gates.items():
        where = f"{cell} gate at ({polygon[0]:.3f}, {polygon[1]:.3f})" if polygon else f"{cell}, no polygon"
        line = f"{where}: {gate['worst'][1]} ({gate['count']} markers)"
        (failed if gate["over"] else standing).append((gate["worst"][0], line))
    return failed, standing


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--limit", type=float, default=200.0)
    parser.add_argument("--stands", type=float, default=220.0)
    parser.add_argument("--via-limit", type=float, default=20.0)
    arguments = parser.parse_args()

    kit = os.environ.get("PDK_ROOT")
    if not kit:
        fail("PDK_ROOT is not set")
    if shutil.which("klayout") is None:
        fail("klayout not found")
    if not os.path.isfile(arguments.gds):
        fail(f"{arguments.gds} not found")
    # klayout takes a relative path from the folder of the input
    arguments.gds = os.path.abspath(arguments.gds)
    arguments.out = os.path.abspath(arguments.out)
    os.makedirs(arguments.out, exist_ok=True)
    deck = write_deck(kit, arguments.out)
    report = os.path.join(arguments.out, "antenna_strict.lyrdb")
    log = os.path.join(arguments.out, "antenna_strict.log")
    if os.path.exists(report):
        os.remove(report)

    start = time.time()
    with open(log, "w") as handle:
        result = subprocess.run(
            ["klayout", "-b", "-r", deck, "-rd", f"input={arguments.gds}", "-rd", f"topcell={arguments.top}",
             "-rd", f"report={report}", "-rd", f"threads={arguments.threads}"],
            stdout=handle, stderr=subprocess.STDOUT)
    minutes = (time.time() - start) / 60
    if result.returncode != 0:
        fail(f"klayout ended with status {result.returncode} after {minutes:.1f} min, see {log}")
    with open(log) as handle:
        errors = [line.strip() for line in handle if re.search(r"\bERROR\b|Error:", line)]
    if errors:
        fail(f"the deck logged {len(errors)} errors, first: {errors[0]}")

    markers = read_markers(report)
    failed, standing = judge(markers, arguments.limit, arguments.stands, arguments.via_limit)
    print(f"antenna strict: {arguments.gds} ({arguments.top}), {len(markers)} markers in {minutes:.1f} min, report {report}")
    for _, line in sorted(standing, reverse=True):
        print(f"antenna strict: stands (up to {arguments.stands:g}): {line}")
    for _, line in sorted(failed, reverse=True)[:40]:
        print(f"antenna strict: over: {line}")
    if len(failed) > 40:
        print(f"antenna strict: and {len(failed) - 40} more gates over")
    if failed:
        fail(f"{len(failed)} gates over the limits, {len(standing)} gates standing")
    print(f"antenna strict: PASS, no ratio over {arguments.stands:g} on metal or {arguments.via_limit:g} on vias, "
          f"{len(standing)} gates standing")


if __name__ == "__main__":
    main()
