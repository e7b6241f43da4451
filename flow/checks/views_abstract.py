import os

from openroad import Design, Tech

kit = f"{os.environ['PDK_ROOT']}/ihp-sg13g2/libs.ref"
platform = f"{os.environ['FLOW_HOME']}/platforms/ihp-sg13g2"
views = os.environ["VIEWS_DIR"]
tech = Tech()
design = Design(tech)
rows = []

# ABSTRACT
# Read as the chip would read it, beside the kit's LEFs.
design.evalTclString(f"read_lef {platform}/lef/sg13g2_tech.lef")
design.evalTclString(f"read_lef {platform}/lef/sg13g2_stdcell.lef")
for macro in os.environ["MACROS"].split():
    design.evalTclString(f"read_lef {kit}/sg13g2_sram/lef/{macro}.lef")
design.evalTclString(f"read_lef {views}/gaur_bte.lef")
database = tech.getDB()
master = database.findMaster("gaur_bte")
microns = database.getTech().getDbUnitsPerMicron()
rows.append(["size", master.getWidth() / microns, master.getHeight() / microns])
rows.append(["class", master.getType()])
for mterm in master.getMTerms():
    layers = sorted({box.getTechLayer().getName() for pin in mterm.getMPins() for box in pin.getGeometry()})
    gate = sum(area for area, _ in mterm.getDefaultAntennaModel().getGateArea()) if mterm.hasDefaultAntennaModel() else 0.0
    diffusion = sum(area for area, _ in mterm.getDiffArea())
    rows.append(["pin", mterm.getName(), mterm.getIoType(), mterm.getSigType(), " ".join(layers), gate, diffusion])
for box in master.getObstructions():
    rows.append(["obstruction", box.getTechLayer().getName(), box.xMin() / microns, box.yMin() / microns,
                 box.xMax() / microns, box.yMax() / microns])

# PHYSICAL NETLIST
design.evalTclString(f"read_verilog {views}/gaur_bte_physical.v")
design.evalTclString("link_design gaur_bte")
cells = 0
unconnected = 0
for inst in design.getBlock().getInsts():
    cells += 1
    unconnected += sum(1 for iterm in inst.getITerms()
                       if iterm.getMTerm().getSigType() in ("POWER", "GROUND") and iterm.getNet() is None)
rows.append(["physical_cells", cells])
rows.append(["physical_unconnected_supply_pins", unconnected])

rows.append(["done"])
with open(os.environ["VIEWS_OUT"], "w") as stream:
    for row in rows:
        stream.write("\t".join(str(value) for value in row) + "\n")
