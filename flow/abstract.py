import os
import re
import sys

import odb
from openroad import Design, Tech

SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYER = "TopMetal1"
SUPPLIES = ("VDD", "VSS")

tech = Tech()
design = Design(tech)
design.readDb(os.environ["START"])
block = design.getBlock()
out = os.environ["STAGE_DIR"]
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()


def microns(value):
    return value / dbu


def fail(message):
    sys.exit(f"abstract.py: {message}")


def occupied_layers(path):
    with open(path) as stream:
        text = stream.read()
    obstructions = re.search(r"^  OBS\n(.*?)^  END", text, re.S | re.M)
    return set(re.findall(r"LAYER (\S+) ;", obstructions.group(1))) if obstructions else set()


# KEEP-OUTS
# An obstruction on every routing layer is a keep-out, which the abstract
# leaves free for the chip. The database's obstructions are removed in this
# session only, so that the abstracts below show the block's own shapes.
routing = {layer.getName() for layer in block.getTech().getLayers() if layer.getType() == "ROUTING"}
stacks = {}
for obstruction in block.getObstructions():
    box = obstruction.getBBox()
    corners = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
    stacks.setdefault(corners, set()).add(box.getTechLayer().getName())
keepouts = [corners for corners, layers in stacks.items() if layers == routing]
for obstruction in list(block.getObstructions()):
    odb.dbObstruction.destroy(obstruction)

# ABSTRACT
raw = f"{out}/work/abstract.lef"
design.evalTclString(f"write_abstract_lef -bloat_occupied_layers {raw}")
layers = occupied_layers(raw)
if not layers <= set(SIGNAL_LAYERS) | {SUPPLY_LAYER}:
    fail(f"the block has shapes on {' '.join(sorted(layers - set(SIGNAL_LAYERS) - {SUPPLY_LAYER}))}")

# SUPPLY METAL
# Every TopMetal1 shape of the grid, via landings included, must lie inside
# a supply pin, so that TopMetal1 needs no obstruction.
for name in SUPPLIES:
    pins = [(box.xMin(), box.yMin(), box.xMax(), box.yMax())
            for pin in block.findBTerm(name).getBPins() for box in pin.getBoxes()]
    for swire in block.findNet(name).getSWires():
        for box in swire.getWires():
            shapes = []
            if box.isVia():
                via = box.getBlockVia() or box.getTechVia()
                x, y = box.getViaXY()
                shapes = [(x + part.xMin(), y + part.yMin(), x + part.xMax(), y + part.yMax())
                          for part in via.getBoxes() if part.getTechLayer().getName() == SUPPLY_LAYER]
            elif box.getTechLayer().getName() == SUPPLY_LAYER:
                shapes = [(box.xMin(), box.yMin(), box.xMax(), box.yMax())]
            for x1, y1, x2, y2 in shapes:
                if not any(x1 >= a and y1 >= b and x2 <= c and y2 <= d for a, b, c, d in pins):
                    fail(f"{name} has {SUPPLY_LAYER} metal outside its pins at "
                         f"({microns(x1)}, {microns(y1)}) ({microns(x2)}, {microns(y2)})")

# SIGNAL METAL
# With the supply wires and pins also removed, whatever is left on TopMetal1
# belongs to a signal.
for name in SUPPLIES:
    for swire in list(block.findNet(name).getSWires()):
        odb.dbSWire.destroy(swire)
    for pin in list(block.findBTerm(name).getBPins()):
        odb.dbBPin.destroy(pin)
signals_only = f"{out}/work/signals.lef"
design.evalTclString(f"write_abstract_lef -bloat_occupied_layers {signals_only}")
layers = occupied_layers(signals_only)
if not layers <= set(SIGNAL_LAYERS):
    fail(f"signals or cells have shapes on {' '.join(sorted(layers - set(SIGNAL_LAYERS)))}")

# OBSTRUCTIONS
# Metal1 to Metal5 are obstructed over the outline less the keep-outs, and
# the OVERLAP layer gives the same outline, so that the chip can place and
# route in a keep-out. TopMetal1 has only the supply pins, and TopMetal2
# stays free.
x0, y0 = die.xMin(), die.yMin()
cuts = sorted({die.yMin(), die.yMax()} | {y for box in keepouts for y in (box[1], box[3])})
slabs = []
for low, high in zip(cuts, cuts[1:]):
    spans = [(die.xMin(), die.xMax())]
    for x1, y1, x2, y2 in keepouts:
        if y1 <= low and y2 >= high:
            spans = [piece for a, b in spans for piece in ((a, min(b, x1)), (max(a, x2), b)) if piece[1] > piece[0]]
    if slabs and slabs[-1][1] == low and slabs[-1][2] == spans:
        slabs[-1][1] = high
    else:
        slabs.append([low, high, spans])
rectangles = [(a, low, b, high) for low, high, spans in slabs for a, b in spans]
obstruction = ["  OBS"]
for layer in SIGNAL_LAYERS + ["OVERLAP"]:
    obstruction.append(f"    LAYER {layer} ;")
    for x1, y1, x2, y2 in rectangles:
        obstruction.append(f"      RECT {microns(x1 - x0):.3f} {microns(y1 - y0):.3f} {microns(x2 - x0):.3f} {microns(y2 - y0):.3f} ;")
obstruction.append("  END")

# ANTENNA AREAS
# write_abstract_lef gives none, so the chip's antenna check would not see
# the gates and drivers behind the block's pins.
antenna = {}
for bterm in block.getBTerms():
    net = bterm.getNet()
    if bterm.getSigType() != "SIGNAL" or net is None:
        continue
    gate = diffusion = 0.0
    for iterm in net.getITerms():
        master_term = iterm.getMTerm()
        if iterm.isInputSignal() and master_term.hasDefaultAntennaModel():
            gate += sum(area for area, _ in master_term.getDefaultAntennaModel().getGateArea())
        if iterm.isOutputSignal():
            diffusion += sum(area for area, _ in master_term.getDiffArea())
    lines = []
    if diffusion:
        lines.append(f"    ANTENNADIFFAREA {diffusion:.4f} ;")
    if gate:
        lines += ["    ANTENNAMODEL OXIDE1 ;", f"      ANTENNAGATEAREA {gate:.4f} ;"]
    antenna[bterm.getName()] = lines

# LEF
with open(raw) as stream:
    text = stream.read()
text = re.sub(r"^  OBS\n.*?^  END\n", "\n".join(obstruction) + "\n", text, count=1, flags=re.S | re.M)


def add_antenna(match):
    return match.group(0) + "".join(line + "\n" for line in antenna.get(match.group(1), []))


text = re.sub(r"^  PIN (\S+)\n(?:    (?:DIRECTION|USE) [^\n]*\n)+", add_antenna, text, flags=re.M)
with open(f"{out}/gaur_bte.lef", "w") as stream:
    stream.write(text)
print(f"gaur_bte.lef: {len(antenna)} signal pins, {len(keepouts)} keep-outs, {len(rectangles)} obstruction rectangles a layer")
