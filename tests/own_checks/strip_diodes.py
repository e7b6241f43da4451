"""Writes a copy of a layout's GDS without its diodes: every instance of
sg13g2_antennanp in the top cell is taken out. It is a bad input for the
antenna check on the GDS (make antenna-gds ANTENNA_GDS=...), which must
fail it.

usage: strip_diodes.py IN.gds OUT.gds
"""
import sys

import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
diode = layout.cell("sg13g2_antennanp")
if diode is None:
    sys.exit(f"{sys.argv[1]} has no sg13g2_antennanp cell")
removed = 0
for inst in list(top.each_inst()):
    if inst.cell_index == diode.cell_index():
        inst.delete()
        removed += 1
layout.write(sys.argv[2])
print(f"diodes taken out: {removed}")
