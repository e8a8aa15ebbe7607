#!/usr/bin/env python3
# Metal1 beside the decap cells of a final DEF: how close the inner Metal1
# of the row cells comes to their edges (kit LEF), and how close the Metal1
# of the signal routing comes to a decap cell's inner Metal1, against
# M1.b's 0.18 um
import argparse
import bisect
import re
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--lef", required=True, type=Path, help="the kit's cell LEF")
parser.add_argument("--tech-lef", required=True, type=Path)
args = parser.parse_args()

RAIL = 0.22
SPACE = 0.18


def macros(text):
    for match in re.finditer(r"^MACRO (\S+)\n(.*?)^END \1", text, re.M | re.S):
        name, body = match.groups()
        width, height = map(float, re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body).groups())
        boxes = []
        for layer_block in re.finditer(r"LAYER (\S+) ;\n((?:\s+RECT[^\n]*\n)+)", body):
            if layer_block.group(1) == "Metal1":
                boxes += [tuple(map(float, rect)) for rect in
                          re.findall(r"RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", layer_block.group(2))]
        inner = [box for box in boxes if box[3] > RAIL and box[1] < height - RAIL]
        yield name, width, inner


def_text = Path(args.def_file).read_text()
scale = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", def_text, re.M).group(1))
components = re.search(r"^COMPONENTS.*?^END COMPONENTS", def_text, re.M | re.S).group(0)
placed = {}
for name, master, x, y in re.findall(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", components, re.M):
    placed.setdefault(master, []).append((int(x) / scale, int(y) / scale))

# inner Metal1 against the cell edge, every row cell used
cells = {name: (width, inner) for name, width, inner in macros(args.lef.read_text()) if name in placed}
edge, edge_cell = min((min(box[0], width - box[2]), name) for name, (width, inner) in cells.items() for box in inner)
print(f"row cells: {len(cells)} masters placed; inner Metal1 lies at least {edge:.3f} um inside the cell edge ({edge_cell})")
decap_edges = {name: min(min(box[0], width - box[2]) for box in inner) for name, (width, inner) in cells.items()
               if name.startswith("sg13g2_decap")}
print("decap cells: " + ", ".join(f"{name} inner Metal1 {value:.3f} um inside its edges" for name, value in sorted(decap_edges.items())))
print(f"abutting a decap cell: at least {edge + min(decap_edges.values()):.3f} um of Metal1 space, M1.b {SPACE} um")

# decap cells by row, inner metal span
height = 3.78
rows = {}
for name, (width, inner) in cells.items():
    if name.startswith("sg13g2_decap"):
        inset = decap_edges[name]
        for x, y in placed[name]:
            rows.setdefault(round(y / height), []).append((x + inset, x + width - inset))
for spans in rows.values():
    spans.sort()
starts = {row: [span[0] for span in spans] for row, spans in rows.items()}

# Metal1 of the signal routing
tech = args.tech_lef.read_text()
via_metal1 = {}
for name, body in re.findall(r"^Via\s+(\S+) DEFAULT\n(.*?)^\s*END \1", tech, re.M | re.S):
    rect = re.search(r"LAYER Metal1 ;\s+RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", body)
    if rect:
        via_metal1[name] = tuple(map(float, rect.groups()))
nets = re.search(r"^NETS.*?^END NETS", def_text, re.M | re.S).group(0)
statements = re.findall(r"(?:ROUTED|NEW) Metal1 (?:TAPER )?([^\n;]*)", nets)
via_pattern = r"\( (-?\d+) (-?\d+) \) (\S+)\s*"
wires = [statement for statement in statements if not re.fullmatch(via_pattern, statement)]
vias = [re.fullmatch(via_pattern, statement).groups() for statement in statements if re.fullmatch(via_pattern, statement)]
closest = None
near = 0
for x, y, via in vias:
    x0, y0, x1, y1 = via_metal1[via]
    x0, x1 = int(x) / scale + x0, int(x) / scale + x1
    y0, y1 = int(y) / scale + y0, int(y) / scale + y1
    for row in {int((y0 - SPACE) // height), int((y1 + SPACE) // height)}:
        if row not in rows:
            continue
        at = bisect.bisect_right(starts[row], x1 + SPACE)
        for low, high in rows[row][max(0, at - 2):at]:
            gap = max(low - x1, x0 - high, 0.0)
            closest = gap if closest is None else min(closest, gap)
            near += gap < SPACE
print(f"signal routing on Metal1: {len(wires)} wire segments, {len(vias)} Via1 enclosures; "
      f"{near} within {SPACE} um sideways of a decap cell's inner Metal1, closest {closest:.3f} um")
