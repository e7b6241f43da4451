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
TARGET_UTILIZATION = 49.0                # percent, with the tolerance below
UTILIZATION_TOLERANCE = 1.5
ASPECT = 1.4
KEEPOUT = 120.0                          # um, south-east corner of the die
MACRO_GAP = 5.0                          # um between any two macro edges
CHANNEL = (58.0, 66.0)                   # um between the pin edges of a pair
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


def check(condition, message):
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
              "special": [], "wire": [], "chain": []}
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
check(len(macros) == 16, f"{len(macros)} macros placed (16 expected)")
for macro in macros:
    box = macro["box"]
    inside = box[0] >= core[0] and box[1] >= core[1] and box[2] <= core[2] and box[3] <= core[3]
    on_grid = all(abs(value * 200 - round(value * 200)) < 1e-6 for value in box)
    check(inside and on_grid and macro["status"] in ("FIRM", "LOCKED", "COVER"),
          f"{macro['name']} inside the core, on the grid and fixed ({macro['status']})")
    check(overlap(box, keepout) == 0.0, f"{macro['name']} clear of the keep-out")
    check(macro["orient"] in ("R0", "MX"), f"{macro['name']} orientation {macro['orient']} (R0 or MX)")
closest = None
for i, a in enumerate(macros):
    for b in macros[i + 1:]:
        gap = max(b["box"][0] - a["box"][2], a["box"][0] - b["box"][2], b["box"][1] - a["box"][3], a["box"][1] - b["box"][3])
        if closest is None or gap < closest[0]:
            closest = (gap, a["name"], b["name"])
if closest:
    check(closest[0] >= MACRO_GAP - 1e-6, f"closest macro edges {closest[0]:.2f} um apart ({closest[1]}, {closest[2]})")

# Pins face the channel: an R0 macro has them on its south edge and a mirrored
# one on its north edge; each pin edge must face another macro's pin edge.
for macro in macros:
    facing = None
    for other in macros:
        if other is macro or other["orient"] == macro["orient"]:
            continue
        shared = min(macro["box"][2], other["box"][2]) - max(macro["box"][0], other["box"][0])
        if shared <= 0:
            continue
        if macro["orient"] == "R0":
            distance = macro["box"][1] - other["box"][3]
        else:
            distance = other["box"][1] - macro["box"][3]
        if CHANNEL[0] <= distance <= CHANNEL[1]:
            facing = (other["name"], distance)
    check(facing is not None, f"{macro['name']} pins face a channel" + (f" of {facing[1]:.1f} um to {facing[0]}" if facing else ""))

# ARRANGEMENT
group_boxes = {}
for group, (unit_name, master, count) in GROUPS.items():
    members = [m for m in macros if m["master"] == master and m["name"].startswith(unit_name + "/")]
    check(len(members) == count, f"{group}: {len(members)} of {count} macros found")
    if members:
        group_boxes[group] = [min(m["box"][0] for m in members), min(m["box"][1] for m in members),
                              max(m["box"][2] for m in members), max(m["box"][3] for m in members)]
centre = lambda box: ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
places = {
    "node map": lambda x, y, box: x < width / 2 and box[3] > core[3] - 15,
    "descriptors": lambda x, y, box: x > width / 2 and box[3] > core[3] - 15,
    "count tables": lambda x, y, box: x > 0.7 * width and height * 0.4 < y < height * 0.85,
    "reorder buffer": lambda x, y, box: x < width / 2 and height * 0.45 < y < height * 0.8,
    "coalescer": lambda x, y, box: x < width / 2 and height * 0.25 < y < height * 0.5,
    "send staging": lambda x, y, box: box[1] < core[1] + 1.0,
    "receive staging": lambda x, y, box: y < height * 0.3 and box[1] > core[1] + 1.0,
}
for group, box in group_boxes.items():
    x, y = centre(box)
    check(places[group](x, y, box), f"{group} in its place of the plan (centre {x:.0f}, {y:.0f})")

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
if os.environ.get("VARIANT", "base") == "final":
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
    check(abs(utilization - TARGET_UTILIZATION) <= UTILIZATION_TOLERANCE,
          f"utilization {utilization:.1f}% by the plan's definition (target {TARGET_UTILIZATION}%)")

    # REGION DENSITY
    # Channels are the spaces between the pin edges of each pair; the memory
    # port region runs from the staging row to the east edge below y 460.
    channels = []
    for macro in macros:
        if macro["orient"] != "MX":
            continue
        partner = [o for o in macros if o["orient"] == "R0" and min(o["box"][2], macro["box"][2]) > max(o["box"][0], macro["box"][0])
                   and CHANNEL[0] <= o["box"][1] - macro["box"][3] <= CHANNEL[1]]
        if partner:
            channels.append([macro["box"][0], macro["box"][3], macro["box"][2], partner[0]["box"][1]])
    staging_east = group_boxes.get("send staging", [0, 0, 0, 0])[2]
    memory_port = [staging_east, 0.0, die[2], 460.0]
    area = lambda box: (box[2] - box[0]) * (box[3] - box[1])
    region_free = {
        "channels": sum(area(c) for c in channels),
        "memory port": area(memory_port) - KEEPOUT * KEEPOUT - sum(overlap(memory_port, m["box"]) for m in macros),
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

print(f"{len(failures)} failed")
sys.exit(1 if failures else 0)
