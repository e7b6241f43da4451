#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))

parser = argparse.ArgumentParser()
parser.add_argument("placed", help="placed database")
parser.add_argument("--global-placed", help="database after global placement, before repair (default: global.odb beside it)")
parser.add_argument("--config", default="flow/config.mk")
parser.add_argument("--report", help="where to write the region densities (default: beside the database)")
args = parser.parse_args()

# TARGETS
FINAL = os.environ.get("VARIANT", "base") == "final"
TARGET_UTILIZATION = 49.0                # percent, base, with the tolerance below
UTILIZATION_TOLERANCE = 1.5
FINAL_UTILIZATION = 56.0                 # percent, final revision, at most
ASPECT = 1.4
KEEPOUT = 120.0                          # um, south-east corner of the die
MACRO_GAP = 5.0                          # um between any two macro edges and from the core edge
PIN_CLEARANCE = 40.0                     # um of open core in front of every pin edge
CROSSING_SHARE = 0.5                     # of a column's Metal5 tracks left by the straps
METAL5_PITCH = 0.42
STRIDE_RESERVE = (0.08, 0.13)            # mm2 kept free by the partial blockage
SIGNAL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
SUPPLY_LAYERS = SIGNAL_LAYERS | {"TopMetal1"}
PIN_EDGES = [("pb_", "west"), ("rt_", "east"), ("mc_", "south"), ("", "north")]
GROUPS = {                               # unit, master, count
    "node map": ("u_request_mapper", "RM_IHPSG13_1P_256x32_c2_bm_bist", 4),
    "descriptors": ("u_block_engine", "RM_IHPSG13_1P_64x64_c2_bm_bist", 2),
    "count tables": ("u_count_table", "RM_IHPSG13_2P_256x16_c2_bm_bist", 2),
    "reorder buffer": ("u_remote_load_path", "RM_IHPSG13_2P_256x32_c2_bm_bist", 2),
    "coalescer": ("u_store_coalescer", "RM_IHPSG13_2P_256x32_c2_bm_bist", 2),
    "send staging": ("u_block_engine", "RM_IHPSG13_2P_256x32_c2_bm_bist", 2),
    "receive staging": ("u_target_service", "RM_IHPSG13_2P_256x32_c2_bm_bist", 2),
}

failures = []


# A miss listed in signoff/pending under its item's key (a key without a
# colon) is reported as open, and a listed item that passes fails, so that
# its row is removed.
PENDING_FILE = os.path.join(HERE, "..", "..", "signoff", "pending")
pending = set()
if os.path.exists(PENDING_FILE):
    with open(PENDING_FILE) as handle:
        pending = {line.split()[0] for line in handle if line.strip() and ":" not in line.split()[0]}
opened = []


def check(condition, message, item=None):
    if item in pending:
        if condition:
            print(f"FAIL  {message}, but signoff/pending lists {item}: remove the row")
            failures.append(message)
        else:
            print(f"OPEN  {message} (signoff/pending: {item})")
            opened.append(message)
        return
    print(("ok    " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


def dump(database):
    with tempfile.NamedTemporaryFile(suffix=".tsv", delete=False) as handle:
        path = handle.name
    env = dict(os.environ, DUMP_DB=database, DUMP_OUT=path)
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", os.path.join(HERE, "dump.tcl")],
                            env=env, capture_output=True, text=True, timeout=900)
    if result.returncode != 0 or not os.path.getsize(path):
        sys.exit(f"floorplan: could not read {database}\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    design = {"inst": [], "pin": [], "blockage": [], "obstruction": [], "layer": [],
              "special": [], "wire": [], "chain": [], "net": [], "macropins": []}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] in ("dbu", "die", "core"):
                design[fields[0]] = [float(value) for value in fields[1:]]
            elif fields[0] in design:
                design[fields[0]].append(fields[1:])
            else:
                sys.exit(f"floorplan: unparsed line in dump: {line.strip()}")
    os.unlink(path)
    for key in ("dbu", "die", "core"):
        if key not in design:
            sys.exit(f"floorplan: dump has no {key}")
    return design


def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return max(width, 0.0) * max(height, 0.0)


def settings(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^(\w+)\s*[?:]?=\s*(.*)$", line)
            if match:
                values[match.group(1)] = match.group(2).strip()
    return values


placed = dump(args.placed)
unit = placed["dbu"][0]
um = lambda box: [float(value) / unit for value in box]
die = [value / unit for value in placed["die"]]
core = [value / unit for value in placed["core"]]
width, height = die[2] - die[0], die[3] - die[1]
core_area = (core[2] - core[0]) * (core[3] - core[1])
keepout = [die[2] - KEEPOUT, die[1], die[2], die[1] + KEEPOUT]

macros = []
cells = []
for name, master, block, kind, x1, y1, x2, y2, orient, status in placed["inst"]:
    box = um([x1, y1, x2, y2])
    if block == "1":
        macros.append({"name": name, "master": master, "box": box, "orient": orient, "status": status})
    elif kind not in ("CORE_SPACER", "CORE_ANTENNACELL") and not master.startswith(("sg13g2_fill", "sg13g2_decap")):
        cells.append({"name": name, "master": master, "box": box, "status": status})

# OUTLINE
print(f"die {width:.2f} x {height:.2f} um, core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um")
check(abs(width / height - ASPECT) < 0.01, f"outline is {width / height:.3f}:1 (target {ASPECT}:1)")

# MACROS
# Every macro is turned into a north-south column (R90 puts its pins on the
# east edge, R270 on the west edge) or stands against the north or south
# edge with its pins facing the core, so that no macro row lies between
# pieces of logic.
check(len(macros) == 16, f"{len(macros)} macros placed (16 expected)")
pin_boxes = {name: um(box) for name, *box in placed["macropins"]}
for macro in macros:
    box = macro["box"]
    inside = all(box[i] >= core[i] + MACRO_GAP - 1e-6 for i in (0, 1)) and all(box[i] <= core[i] - MACRO_GAP + 1e-6 for i in (2, 3))
    on_grid = all(abs(value * 200 - round(value * 200)) < 1e-6 for value in box)
    check(inside and on_grid and macro["status"] in ("FIRM", "LOCKED", "COVER"),
          f"{macro['name']} {MACRO_GAP:.0f} um inside the core, on the grid and fixed ({macro['status']})")
    check(overlap(box, keepout) == 0.0, f"{macro['name']} clear of the keep-out")
    pins = pin_boxes[macro["name"]]
    edge = ("west" if pins[0] <= box[0] + 1e-3 and pins[2] <= box[0] + 1.0 else
            "east" if pins[2] >= box[2] - 1e-3 and pins[0] >= box[2] - 1.0 else
            "south" if pins[1] <= box[1] + 1e-3 else "north")
    macro["edge"] = edge
    turned = macro["orient"] in ("R90", "R270") and edge in ("east", "west")
    at_edge = (macro["orient"] == "R0" and edge == "south" and box[3] >= core[3] - MACRO_GAP - 4.0) or \
              (macro["orient"] == "MX" and edge == "north" and box[1] <= core[1] + MACRO_GAP + 4.0)
    check(turned or at_edge, f"{macro['name']} {macro['orient']}, pins on its {edge} edge"
          + (" (a column)" if turned else " (against a die edge)" if at_edge else " (neither a column nor against a die edge)"))
    front = {"east": [box[2], box[1], box[2] + PIN_CLEARANCE, box[3]], "west": [box[0] - PIN_CLEARANCE, box[1], box[0], box[3]],
             "south": [box[0], box[1] - PIN_CLEARANCE, box[2], box[1]], "north": [box[0], box[3], box[2], box[3] + PIN_CLEARANCE]}[edge]
    blocked = [o["name"] for o in macros if o is not macro and overlap(front, o["box"]) > 0]
    open_core = front[0] >= core[0] and front[1] >= core[1] and front[2] <= core[2] and front[3] <= core[3]
    check(open_core and not blocked, f"{macro['name']} pins face {PIN_CLEARANCE:.0f} um of open core" + (f" (blocked by {blocked[0]})" if blocked else ""))
closest = None
for i, a in enumerate(macros):
    for b in macros[i + 1:]:
        gap = max(b["box"][0] - a["box"][2], a["box"][0] - b["box"][2], b["box"][1] - a["box"][3], a["box"][1] - b["box"][3])
        if closest is None or gap < closest[0]:
            closest = (gap, a["name"], b["name"])
if closest:
    check(closest[0] >= MACRO_GAP - 1e-6, f"closest macro edges {closest[0]:.2f} um apart ({closest[1]}, {closest[2]})")

# COLUMN CROSSINGS
# East-west nets whose pins lie on both sides of a column and within its
# height must cross it on Metal5. Each column keeps them under half of the
# Metal5 tracks that its straps leave.
columns = {}
for macro in macros:
    if macro["orient"] in ("R90", "R270"):
        key = (round(macro["box"][0], 2), round(macro["box"][2], 2))
        column = columns.setdefault(key, {"names": [], "y1": macro["box"][1], "y2": macro["box"][3]})
        column["names"].append(macro["name"])
        column["y1"] = min(column["y1"], macro["box"][1])
        column["y2"] = max(column["y2"], macro["box"][3])
nets = [um(box) for box in placed["net"]]
check(bool(nets), f"{len(nets)} signal nets read for the crossing count")
for (x1, x2), column in sorted(columns.items()):
    straps = 0.0
    for name, layer, *box in placed["special"]:
        if layer != "Metal5":
            continue
        box = um(box)
        if box[0] <= x1 + 1e-3 and box[2] >= x2 - 1e-3 and box[1] >= column["y1"] and box[3] <= column["y2"]:
            straps += box[3] - box[1] + 0.42
    tracks = int((column["y2"] - column["y1"] - straps) / METAL5_PITCH)
    crossing = sum(1 for n in nets if n[0] < x1 and n[2] > x2 and n[1] >= column["y1"] and n[3] <= column["y2"])
    label = ", ".join(name.split("/")[0] + "/" + name.split("/")[-1].replace(".u_macro", "") for name in column["names"])
    check(crossing < CROSSING_SHARE * tracks, f"column at x {x1:.1f} ({label}): {crossing} nets cross it on {tracks} Metal5 tracks ({100.0 * crossing / tracks:.0f}%)")

# ARRANGEMENT
# Columns follow the data flow from west to east.
group_boxes = {}
for group, (unit_name, master, count) in GROUPS.items():
    members = [m for m in macros if m["master"] == master and m["name"].startswith(unit_name + "/")]
    check(len(members) == count, f"{group}: {len(members)} of {count} macros found")
    if members:
        group_boxes[group] = [min(m["box"][0] for m in members), min(m["box"][1] for m in members),
                              max(m["box"][2] for m in members), max(m["box"][3] for m in members)]
centre = lambda box: ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
order = ["node map", "reorder buffer", "coalescer", "count tables", "descriptors", "send staging"]
xs = [centre(group_boxes[group])[0] for group in order if group in group_boxes]
check(xs == sorted(xs), "groups from west to east: " + ", ".join(order))
check(abs(centre(group_boxes.get("send staging", [0] * 4))[0] - centre(group_boxes.get("receive staging", [0] * 4))[0]) < 1.0,
      "send and receive staging share their columns")
for group in ("node map", "count tables", "descriptors"):
    box = group_boxes.get(group, [0] * 4)
    check(box[3] >= core[3] - MACRO_GAP - 1.0, f"{group} against the north edge (top at {box[3]:.1f})")

# KEEP-OUT
inside = [c["name"] for c in cells if overlap(c["box"], keepout) > 0]
check(not inside, f"no cell in the keep-out ({len(inside)} found)")
hard = [b for b in placed["blockage"] if overlap(um(b[:4]), keepout) >= KEEPOUT * KEEPOUT - 1 and float(b[4]) == 0.0]
check(bool(hard), "hard placement blockage over the keep-out")
routing = {name for name, level in placed["layer"] if int(level) > 0}
covered = {o[0] for o in placed["obstruction"] if overlap(um(o[1:5]), keepout) >= KEEPOUT * KEEPOUT - 1}
check(routing <= covered, f"routing obstructions over the keep-out on every layer (missing {sorted(routing - covered)})")
grid = [s for s in placed["special"] if overlap(um(s[2:6]), keepout) > 0]
check(not grid, f"no supply shape in the keep-out ({len(grid)} found)")

# STRIDE RESERVE
partial = [b for b in placed["blockage"] if 0.0 < float(b[4]) < 100.0]
reserve = sum((um(b[:4])[2] - um(b[:4])[0]) * (um(b[:4])[3] - um(b[:4])[1]) * (1 - float(b[4]) / 100.0) for b in partial) / 1e6
if FINAL:
    check(not partial, "the final revision has no stride reserve")
else:
    check(STRIDE_RESERVE[0] <= reserve <= STRIDE_RESERVE[1], f"stride reserve {reserve:.3f} mm2 by partial blockage")

# PINS
ports = {}
supply_pins = []
for name, kind, layer, x1, y1, x2, y2 in placed["pin"]:
    if kind in ("POWER", "GROUND"):
        supply_pins.append((name, layer))
        continue
    ports.setdefault(name, []).append((layer, um([x1, y1, x2, y2])))
stray = sorted({f"{name} on {layer}" for name, layer in supply_pins if layer != "TopMetal1"})
check(supply_pins and not stray, f"{len(supply_pins)} supply pins, all on TopMetal1 {stray[:4] if stray else ''}")
for name, shapes in sorted(ports.items()):
    edge = next(side for prefix, side in PIN_EDGES if name.startswith(prefix))
    layer, box = shapes[0]
    at = {"west": box[0] <= die[0] + 1e-3, "east": box[2] >= die[2] - 1e-3,
          "south": box[1] <= die[1] + 1e-3, "north": box[3] >= die[3] - 1e-3}[edge]
    if not (at and layer in SIGNAL_LAYERS and overlap(box, keepout) == 0):
        check(False, f"port {name} on the {edge} edge on {layer}")
check(len(ports) > 0, f"{len(ports)} signal ports on their edges, Metal1 to Metal5, clear of the keep-out")

# ROUTING LAYERS
high = {layer for _, layer in placed["wire"] if layer not in SIGNAL_LAYERS}
check(not high, f"signal wiring only on Metal1 to Metal5 (found {sorted(high)})")
supply = {s[1] for s in placed["special"] if s[1] != "via"}
check(supply <= SUPPLY_LAYERS and {"Metal1", "Metal5", "TopMetal1"} <= supply,
      f"grid on {sorted(supply)} (Metal1 rails, Metal5 and TopMetal1 straps)")

# SCAN
flow = settings(args.config)
chains = int(os.environ.get("SCAN_CHAINS", flow.get("SCAN_CHAINS", "0")))
lengths = []
stitched = set()
for chain in placed["chain"]:
    start, flops, end = chain[0], chain[1:-1], chain[-1]
    ended = end.startswith("scan_out") and end.split("[")[-1] == start.split("[")[-1]
    check(ended, f"chain from {start} reaches {end if ended else 'no matching scan_out'} through {len(flops)} flops")
    if flops:
        check(not flops[-1].startswith("u_reset_sync/"), f"chain from {start} does not end on a synchronizer stage")
    lengths.append(len(flops))
    stitched.update(flops)
check(len(placed["chain"]) == chains, f"{len(placed['chain'])} chains ({chains} set)")
flops = [c["name"] for c in cells if re.match(r"sg13g2_(s?dfrbp|sdfbbp)", c["master"])]
plain = [name for name in flops if name not in stitched]
check(not plain, f"every flop is on a chain ({len(plain)} of {len(flops)} are not)")
if lengths:
    check(max(lengths) - min(lengths) <= max(1, 0.02 * max(lengths)), f"chain lengths {min(lengths)} to {max(lengths)}")

# UTILIZATION
global_path = args.global_placed or os.path.join(os.path.dirname(args.placed), "global.odb")
before = dump(global_path) if os.path.exists(global_path) else None
check(before is not None, f"database before repair {global_path} exists")
macro_area = sum((m["box"][2] - m["box"][0]) * (m["box"][3] - m["box"][1]) for m in macros)
free = core_area - macro_area - KEEPOUT * KEEPOUT
regions = {}
if before:
    area_of = lambda inst: (float(inst[6]) - float(inst[4])) * (float(inst[7]) - float(inst[5])) / unit ** 2
    standard = [i for i in before["inst"] if i[2] == "0" and i[3] not in ("CORE_SPACER", "CORE_ANTENNACELL")]
    cell_area = sum(area_of(i) for i in standard)
    utilization = 100.0 * cell_area / free
    signoff_style = 100.0 * (cell_area + macro_area) / core_area
    print(f"standard cells {cell_area:.0f} um2 in {free:.0f} um2 free; utilisation_pct as signoff counts it {signoff_style:.1f}%")
    if FINAL:
        check(utilization <= FINAL_UTILIZATION,
              f"utilization {utilization:.1f}% by the plan's definition (at most {FINAL_UTILIZATION}%)",
              "floorplan-utilization-final")
    else:
        check(abs(utilization - TARGET_UTILIZATION) <= UTILIZATION_TOLERANCE,
              f"utilization {utilization:.1f}% by the plan's definition (target {TARGET_UTILIZATION}%)",
              "floorplan-utilization-base")

    # REGION DENSITY
    # Channels lie between the pin edges of two columns that face each other;
    # the memory port region runs along the south edge over the memory
    # controller's pins, 460 um up.
    channels = []
    for macro in macros:
        if macro.get("edge") != "east":
            continue
        partner = [o for o in macros if o.get("edge") == "west" and o["box"][0] > macro["box"][2]
                   and min(o["box"][3], macro["box"][3]) > max(o["box"][1], macro["box"][1])
                   and not any(m["box"][0] >= macro["box"][2] and m["box"][2] <= o["box"][0]
                               and min(m["box"][3], macro["box"][3]) > max(m["box"][1], macro["box"][1]) for m in macros)]
        if partner:
            other = min(partner, key=lambda o: o["box"][0])
            channels.append([macro["box"][2], max(macro["box"][1], other["box"][1]), other["box"][0], min(macro["box"][3], other["box"][3])])
    memory_pins = [shapes[0][1] for name, shapes in ports.items() if name.startswith("mc_")]
    memory_x = (min(b[0] for b in memory_pins), max(b[2] for b in memory_pins)) if memory_pins else (0.0, 0.0)
    memory_port = [memory_x[0], 0.0, memory_x[1], 460.0]
    area = lambda box: (box[2] - box[0]) * (box[3] - box[1])
    region_free = {
        "channels": sum(area(c) for c in channels),
        "memory port": area(memory_port) - sum(overlap(memory_port, m["box"]) for m in macros),
    }
    region_free["open"] = free - region_free["channels"] - region_free["memory port"]
    region_cells = {name: 0.0 for name in region_free}
    for inst in standard:
        box = [float(value) / unit for value in inst[4:8]]
        x, y = centre(box)
        size = area_of(inst)
        if any(c[0] <= x <= c[2] and c[1] <= y <= c[3] for c in channels):
            region_cells["channels"] += size
        elif memory_port[0] <= x <= memory_port[2] and y <= memory_port[3]:
            region_cells["memory port"] += size
        else:
            region_cells["open"] += size
    lines = [f"{'region':<12}  {'cells_um2':>10}  {'free_um2':>10}  {'density':>7}"]
    for name in ("open", "channels", "memory port"):
        density = 100.0 * region_cells[name] / region_free[name] if region_free[name] else 0.0
        lines.append(f"{name:<12}  {region_cells[name]:>10.0f}  {region_free[name]:>10.0f}  {density:>6.1f}%")
    print("\n".join(lines))
    report = args.report or os.path.join(os.path.dirname(args.placed), "regions.txt")
    with open(report, "w") as handle:
        handle.write("\n".join(lines) + "\n")

print(f"{len(failures)} failed, {len(opened)} open")
sys.exit(1 if failures else 0)
