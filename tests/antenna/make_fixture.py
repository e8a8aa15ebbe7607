"""Writes the bad input of the strict antenna check: a GDS with three
sg13g2_inv_1 cells whose input A carries a Metal2 wire of a given area.

The inverter's gate area is 0.2418 um2 (its view's ANTENNAGATEAREA), so the
wires give antenna ratios of about 300 (over the limit of 200 and over
220), 210 (over 200, up to 220) and 20 (under 200). The cell's layout is
read from the kit at run time and referenced, not copied into the
repository.

Usage: python make_fixture.py OUT.gds
"""
import os
import sys

import klayout.db as db

GATE_AREA = 0.2418
# A's Metal1 shape in sg13g2_inv_1 (its LEF view): 0.31 1.52 0.625 1.85
VIA_BOX = (0.37, 1.59, 0.56, 1.78)
RATIOS = {"inv_ratio_300": 300.0, "inv_ratio_210": 210.0, "inv_ratio_20": 20.0}
WIDTH = 0.2


def main(path):
    kit = os.environ["PDK_ROOT"]
    layout = db.Layout()
    layout.dbu = 0.001
    layout.read(os.path.join(kit, "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"))
    inverter = layout.cell("sg13g2_inv_1")
    if inverter is None:
        sys.exit("make_fixture: sg13g2_inv_1 not in the kit's GDS")
    top = layout.create_cell("antenna_fixture")
    metal2 = layout.layer(10, 0)
    via1 = layout.layer(19, 0)
    metal1 = layout.layer(8, 0)
    for row, (name, ratio) in enumerate(RATIOS.items()):
        y0 = row * 20.0
        top.insert(db.DCellInstArray(inverter.cell_index(), db.DTrans(0.0, y0)))
        x1, y1, x2, y2 = VIA_BOX
        top.shapes(via1).insert(db.DBox(x1, y0 + y1, x2, y0 + y2))
        top.shapes(metal1).insert(db.DBox(x1 - 0.05, y0 + y1 - 0.05, x2 + 0.05, y0 + y2 + 0.05))
        # the wire leaves the via pad upward and runs east clear of the cell
        area = ratio * GATE_AREA
        pad = db.DBox(x1 - 0.05, y0 + y1 - 0.05, x2 + 0.05, y0 + 6.0)
        top.shapes(metal2).insert(pad)
        length = (area - pad.area()) / WIDTH
        top.shapes(metal2).insert(db.DBox(x1 - 0.05, y0 + 6.0 - WIDTH, x1 - 0.05 + length, y0 + 6.0))
        top.shapes(layout.layer(10, 25)).insert(db.DText(name, db.DTrans(x1, y0 + 6.0 - WIDTH / 2)))
    options = db.SaveLayoutOptions()
    options.select_cell(top.cell_index())
    layout.write(path, options)


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    main(sys.argv[1])
