import re
import sys

# resistors of a PSM SPICE netlist with a node inside a window, in um
spice, x0, x1, y0, y1 = sys.argv[1], *map(float, sys.argv[2:6])
dbu = 1000.0
node = re.compile(r"(\w+?)_(\w+?)_(-?\d+)_(-?\d+)$")


def place(name):
    match = node.match(name)
    if not match:
        return None
    return match.group(2), int(match.group(3)) / dbu, int(match.group(4)) / dbu


def inside(spot):
    return spot and x0 <= spot[1] <= x1 and y0 <= spot[2] <= y1


rows = []
with open(spice) as handle:
    for line in handle:
        if not line.startswith("R"):
            continue
        name, a, b, value = line.split()
        pa, pb = place(a), place(b)
        if inside(pa) or inside(pb):
            rows.append((min(pa[1], pb[1]), a, b, float(value[2:])))
for x, a, b, ohms in sorted(rows):
    print(f"{a:34s} {b:34s} {ohms:10.4f}")
