"""Writes a small GDS for the antenna check on the layout (make antenna-gds):
one gate whose poly contact carries a Metal1 wire of 30 um2, 461 times the
gate's 0.065 um2, and with "good" a diffusion of 1 um2 joined to the same
wire by Metal1, which the deck counts as its diode. The bad form must fail
the check and the good one pass it (make antenna-gds-fail).

usage: antenna_fixture.py good|bad OUT.gds
"""
import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
LAYERS = {name: layout.layer(*pair) for name, pair in
          {"activ": (1, 0), "poly": (5, 0), "cont": (6, 0), "metal1": (8, 0)}.items()}
top = layout.create_cell("gaur_bte")


def box(layer, x1, y1, x2, y2):
    top.shapes(LAYERS[layer]).insert(db.DBox(x1, y1, x2, y2))


# The gate: 0.13 um of poly across 0.5 um of active.
box("activ", 0, 0, 1.0, 0.5)
box("poly", 0.43, -0.3, 0.56, 1.5)
box("poly", 0.3, 1.2, 0.7, 1.6)
box("cont", 0.42, 1.32, 0.58, 1.48)
box("metal1", 0.35, 1.25, 0.65, 101.25)
if sys.argv[1] == "good":
    box("activ", 0.0, 102.0, 1.0, 103.0)
    box("cont", 0.42, 102.42, 0.58, 102.58)
    box("metal1", 0.35, 100.0, 0.65, 103.0)
elif sys.argv[1] != "bad":
    sys.exit("usage: antenna_fixture.py good|bad OUT.gds")
layout.write(sys.argv[2])
