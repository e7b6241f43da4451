import csv
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

kit = f"{os.environ['PDK_ROOT']}/ihp-sg13g2/libs.ref"
platform = f"{os.environ['FLOW_HOME']}/platforms/ihp-sg13g2"
width = 840
height = 600


# Draws boxes, one list for each colour, into an image.
def draw(boxes, colors, outline, image):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    for index, group in enumerate(boxes):
        layer = layout.layer(index + 1, 0)
        for box in group:
            top.shapes(layer).insert(box)
    top.shapes(layout.layer(len(boxes) + 1, 0)).insert(db.DPath([outline.p1, db.DPoint(outline.right, outline.bottom), outline.p2, db.DPoint(outline.left, outline.top), outline.p1], 1.0))
    path = image + ".gds"
    layout.write(path)
    view = lay.LayoutView()
    view.load_layout(path, True)
    view.add_missing_layers()
    colors = colors + ["#000000"]
    node = view.begin_layers()
    while not node.at_end():
        properties = node.current()
        color = int(colors[properties.source_layer - 1][1:], 16)
        properties.fill_color = color
        properties.frame_color = color
        properties.dither_pattern = 0
        node.next()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.max_hier()
    view.zoom_fit()
    view.save_image(image, width, height)
    os.remove(path)


# Cell sizes from the standard-cell and SRAM LEFs.
def cell_sizes(macros):
    sizes = {}
    for lef in [f"{platform}/lef/sg13g2_stdcell.lef"] + [f"{kit}/sg13g2_sram/lef/{macro}.lef" for macro in macros]:
        with open(lef) as stream:
            for line in stream:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    master = words[1]
                elif words[:1] == ["SIZE"]:
                    sizes[master] = (float(words[1]), float(words[3]))
    return sizes


# PLACEMENT
# Macros in grey, logic in blue, buffers and diodes in orange, from the DEF's
# components and the sizes in the LEFs.
def placed(source, image, macros):
    sizes = cell_sizes(macros)
    groups = [[], [], []]
    outline = db.DBox()
    with open(source) as stream:
        text = stream.read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    for x0, y0, x1, y1 in re.findall(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text):
        outline = db.DBox(int(x0) / scale, int(y0) / scale, int(x1) / scale, int(y1) / scale)
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for master, x, y, orientation in re.findall(r"- \S+ (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", components):
        if master.startswith("sg13g2_fill") or master not in sizes:
            continue
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        left = int(x) / scale
        bottom = int(y) / scale
        group = 0 if master in macros else 2 if "buf" in master or "dly" in master or "antenna" in master else 1
        groups[group].append(db.DBox(left, bottom, left + width, bottom + height))
    draw(groups, ["#a0a0a0", "#4a78c8", "#e08020"], outline, image)
    print(f"{image}: {len(groups[0])} macros, {len(groups[1])} logic cells, {len(groups[2])} buffers and diodes")


# CLOCK TREE
# Macros in grey, other cells in pale blue, the clock tree's buffers and gates
# in red and the routed clock nets in dark red, from a routed DEF.
def clock(source, image, macros):
    sizes = cell_sizes(macros)
    with open(source) as stream:
        text = stream.read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    x0, y0, x1, y1 = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()
    outline = db.DBox(int(x0) / scale, int(y0) / scale, int(x1) / scale, int(y1) / scale)
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    placed = re.findall(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", components)
    masters = {name: master for name, master, x, y, orientation in placed}

    # The tree's upper nets: clock nets that drive no flop and no macro,
    # drawn as thin lines; the leaf nets would hide everything else.
    nets = text[text.index("\nNETS"):text.index("END NETS")]
    tree_cells = set()
    wires = []
    for statement in nets.split(";"):
        if "+ USE CLOCK" not in statement:
            continue
        pins = re.findall(r"\( (\S+) (\S+) \)", statement)
        tree_cells.update(name for name, pin in pins if pin in ("A", "X") or masters.get(name, "").startswith("sg13g2_slgcp"))
        if any(masters.get(name, "").startswith("sg13g2_sdf") or masters.get(name, "") in macros for name, pin in pins):
            continue
        for segment in re.split(r"\+ ROUTED|NEW", statement)[1:]:
            points = []
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", segment):
                x = points[-1][0] if x == "*" else int(x) / scale
                y = points[-1][1] if y == "*" else int(y) / scale
                points.append((x, y))
            for (ax, ay), (bx, by) in zip(points, points[1:]):
                wires.append(db.DBox(min(ax, bx) - 0.8, min(ay, by) - 0.8, max(ax, bx) + 0.8, max(ay, by) + 0.8))
    groups = [[], [], [], wires]
    for name, master, x, y, orientation in placed:
        if master.startswith("sg13g2_fill") or master not in sizes:
            continue
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.DBox(int(x) / scale, int(y) / scale, int(x) / scale + width, int(y) / scale + height)
        groups[0 if master in macros else 2 if name in tree_cells else 1].append(box)
    draw(groups, ["#a0a0a0", "#c8d8f0", "#e02020", "#600000"], outline, image)
    print(f"{image}: {len(groups[0])} macros, {len(groups[2])} tree buffers and gates, {len(wires)} segments of the tree's upper nets")


# ROUTING
# The signal layers Metal2 to Metal5 from the GDS, each in its own colour.
def routed(source, image):
    layout = db.Layout()
    layout.read(source)
    top = layout.top_cell()
    layers = [(10, "#3060d0"), (30, "#30a050"), (50, "#d08020"), (67, "#b03060")]
    groups = []
    for number, color in layers:
        index = layout.find_layer(number, 0)
        groups.append([shape.dbbox() for shape in top.shapes(index).each()] if index is not None else [])
    draw(groups, [color for number, color in layers], top.dbbox(), image)
    print(f"{image}: {sum(len(group) for group in groups)} signal shapes")


# CONGESTION
# Each global-routing cell that the router reports as overflowing is drawn in
# a shade of its overflow in tracks, darker for more, inside the die outline.
def congestion(report, image, die):
    bins = [(2, "#ffd060"), (5, "#ff9030"), (10, "#e03020"), (float("inf"), "#700000")]
    groups = [[] for limit in bins]
    worst = 0
    with open(report) as stream:
        text = stream.read()
    for overflow, x0, y0, x1, y1 in re.findall(r"overflow:(\d+)\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text):
        overflow = int(overflow)
        worst = max(worst, overflow)
        box = db.DBox(float(x0), float(y0), float(x1), float(y1))
        groups[next(index for index, (limit, color) in enumerate(bins) if overflow <= limit)].append(box)
    x1, y1 = (float(value) for value in die.split("x"))
    draw(groups, [color for limit, color in bins], db.DBox(0, 0, x1, y1), image)
    print(f"{image}: {sum(len(group) for group in groups)} overflowing cells drawn, worst overflow {worst} tracks")


mode, source, image, *macros = sys.argv[1:]
if mode == "placed":
    placed(source, image, macros)
elif mode == "routed":
    routed(source, image)
elif mode == "clock":
    clock(source, image, macros)
elif mode == "congestion":
    congestion(source, image, macros[0])
else:
    sys.exit(f"unknown mode {mode}")
