import sys

import klayout.db as db

source, target = sys.argv[1:3]
x1, y1, x2, y2 = (float(value) for value in sys.argv[3:7])

# WINDOW
# The layout inside the window, as the cell "trial", for the kit's deck.
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
clipped = layout.clip(top.cell_index(), db.DBox(x1, y1, x2, y2).to_itype(layout.dbu))
window = db.Layout()
window.dbu = layout.dbu
window.create_cell("trial").copy_tree(layout.cell(clipped))
window.write(target)
print(f"{target}: {x1:.1f} {y1:.1f} to {x2:.1f} {y2:.1f} um of {source}")
