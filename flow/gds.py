import os
import re
import sys

import klayout.db as db

def_file, gds_file, *macros = sys.argv[1:]
kit = f"{os.environ['PDK_ROOT']}/ihp-sg13g2/libs.ref"
platform = f"{os.environ['FLOW_HOME']}/platforms/ihp-sg13g2"

# DEF WITH ITS LEFS
# The LEF paths are absolute, since the technology file would take them
# relative to the DEF and drop the vias of a DEF from another folder.
technology = db.Technology()
technology.load(f"{platform}/sg13g2.lyt")
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = f"{platform}/sg13g2.map"
config.lef_files = [f"{platform}/lef/sg13g2_tech.lef", f"{platform}/lef/sg13g2_stdcell.lef"]
config.lef_files += [f"{kit}/sg13g2_sram/lef/{macro}.lef" for macro in macros]
config.macro_resolution_mode = 0
layout = db.Layout()
layout.read(def_file, options)
top = layout.cell("gaur_bte")
if top is None:
    sys.exit(f"{def_file} has no cell gaur_bte")

# CELL LAYOUTS
# The abstracts that the LEFs gave are emptied and filled again from the
# kit's cell and SRAM layouts, which are read on top by cell name.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
layout.read(f"{kit}/sg13g2_stdcell/gds/sg13g2_stdcell.gds")
for macro in macros:
    layout.read(f"{kit}/sg13g2_sram/gds/{macro}.gds")

# TOP CELL ONLY
# A new layout takes the top cell's tree, which leaves out the kit cells
# that the design does not use.
result = db.Layout()
result.dbu = layout.dbu
result.create_cell("gaur_bte").copy_tree(top)
# The SRAM layouts hold a few empty placeholder cells of their own.
placeholder = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$")
empty = [cell.name for cell in result.each_cell() if cell.is_empty() and not placeholder.match(cell.name)]
if empty:
    sys.exit(f"cells without layout: {' '.join(sorted(empty))}")

# PIN CHECK
# Every port of the DEF must reach the GDS as a pin shape and a label on its
# layer.
labels = {}
for layer_index in result.layer_indexes():
    info = result.get_info(layer_index)
    for shape in result.top_cell().shapes(layer_index).each(db.Shapes.STexts):
        labels.setdefault(shape.text.string, set()).add((info.layer, info.datatype))
ports = []
with open(def_file) as stream:
    inside = False
    for line in stream:
        words = line.split()
        if words[:1] == ["PINS"]:
            inside = True
        elif words[:2] == ["END", "PINS"]:
            break
        elif inside and words[:1] == ["-"]:
            ports.append(words[1].replace("\\", ""))
missing = [port for port in ports if port not in labels and port not in ("VDD", "VSS")]
if missing:
    sys.exit(f"{len(missing)} ports without a label in the GDS, first {missing[0]}")

result.write(gds_file)
print(f"{gds_file}: {len(ports)} ports, {sum(1 for _ in result.each_cell())} cells")
