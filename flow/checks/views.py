#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

import klayout.db as db

HERE = os.path.dirname(os.path.abspath(__file__))
CORNERS = ["slow", "typ", "fast"]
MODES = ["func", "shift"]
PERIOD = 7.14
SIGNAL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
TOP_LAYERS = {133, 134}  # GDS numbers of TopVia2 and TopMetal2
INTERFACES = [
    ("processor bridge", ("pb_",)),
    ("memory controller", ("mc_",)),
    ("router", ("rt_",)),
    ("AHB-Lite and interrupts", ("ahb_", "irq_")),
    ("scan", ("scan_",)),
    ("reset", ("rst_n",)),
]

parser = argparse.ArgumentParser()
parser.add_argument("views", help="folder of the hand-off views")
parser.add_argument("--report", help="where the report goes (default: check.txt in the views folder)")
parser.add_argument("--threads", type=int, default=4)
args = parser.parse_args()
views = args.views
work = os.path.join(views, "work", "check")
os.makedirs(work, exist_ok=True)

failures = []
report = []


def fail(message):
    print("FAIL  " + message)
    failures.append(message)


def say(line=""):
    print(line)
    report.append(line)


def interface(port):
    for name, prefixes in INTERFACES:
        if port.startswith(prefixes):
            return name
    return None


def spread(values):
    return f"{min(values):.3f} to {max(values):.3f}" if values else "none"


def run(name, command, environment):
    log = os.path.join(work, name + ".log")
    result = os.path.join(work, name + ".txt")
    if os.path.isfile(result):
        os.remove(result)
    with open(log, "w") as stream:
        status = subprocess.run(command, env={**os.environ, **environment}, stdout=stream,
                                stderr=subprocess.STDOUT, timeout=1800).returncode
    with open(log) as stream:
        text = stream.read()
    errors = [line for line in text.splitlines() if re.match(r"(\[ERROR|Error)", line)]
    warnings = [line for line in text.splitlines() if re.match(r"(\[WARNING|Warning)", line)]
    rows = []
    if os.path.isfile(result):
        with open(result) as stream:
            rows = [line.rstrip("\n").split("\t") for line in stream]
    if status or errors or not rows or rows[-1] != ["done"]:
        fail(f"{name}: the session did not finish cleanly (exit {status}, {len(errors)} errors), see {log}")
    return rows, warnings


# FILES
files = ["gaur_bte.gds", "gaur_bte.lef", "gaur_bte.v", "gaur_bte_physical.v"]
files += [f"gaur_bte_{corner}.{kind}" for corner in CORNERS for kind in ("lib", "spef")]
files += [f"gaur_bte_{mode}.sdc" for mode in MODES]
missing = [name for name in files if not os.path.isfile(os.path.join(views, name)) or
           os.path.getsize(os.path.join(views, name)) == 0]
if missing:
    fail("missing or empty views: " + " ".join(missing))
    sys.exit(1)

# NETLIST PORTS
# The logical netlist's module header gives the ports, bit by bit, and the
# wrapper that instantiates the Liberty model alone.
with open(os.path.join(views, "gaur_bte.v")) as stream:
    head = stream.read(1 << 20)
declarations = re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);", head, re.M)
ports = {}
for direction, high, low, name in declarations:
    if high:
        for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
            ports[f"{name}[{bit}]"] = direction
    else:
        ports[name] = direction
wrapper = os.path.join(work, "wrapper.v")
with open(wrapper, "w") as stream:
    names = [name for _, _, _, name in declarations]
    stream.write(f"module views_top ({', '.join(names)});\n")
    for direction, high, low, name in declarations:
        stream.write(f"  {direction} {f'[{high}:{low}] ' if high else ''}{name};\n")
    stream.write(f"  gaur_bte u_block ({', '.join(f'.{name}({name})' for name in names)});\nendmodule\n")

# SESSIONS
environment = {"VIEWS_DIR": views, "VIEWS_WRAPPER": wrapper}
sessions = {"abstract": (["openroad", "-python", "-no_splash", "-exit", "-threads", "1",
                          os.path.join(HERE, "views_abstract.py")], {})}
timing = ["sta", "-no_init", "-no_splash", "-exit", os.path.join(HERE, "views_timing.tcl")]
for corner in CORNERS:
    for design in ("model", "flat"):
        sessions[f"{design}_{corner}"] = (timing, {"VIEWS_DESIGN": design, "VIEWS_CORNER": corner})
for mode in MODES:
    sessions[f"sdc_{mode}"] = (timing, {"VIEWS_DESIGN": "sdc", "VIEWS_CORNER": "slow", "VIEWS_MODE": mode})
with ThreadPoolExecutor(max_workers=args.threads) as pool:
    futures = {name: pool.submit(run, name, command, {**environment, **extra,
                                                      "VIEWS_OUT": os.path.join(work, name + ".txt")})
               for name, (command, extra) in sessions.items()}
    results = {name: future.result() for name, future in futures.items()}

# GDS
layout = db.Layout()
layout.read(os.path.join(views, "gaur_bte.gds"))
tops = layout.top_cells()
box = None
if len(tops) != 1 or tops[0].name != "gaur_bte":
    fail(f"the GDS has top cells {' '.join(cell.name for cell in tops) or 'none'}, not gaur_bte alone")
else:
    box = tops[0].dbbox()
    say(f"GDS: top cell gaur_bte, bounding box {box.width():.2f} x {box.height():.2f} um")
    if any(layout.get_info(index).layer in TOP_LAYERS and not tops[0].begin_shapes_rec(index).at_end()
           for index in layout.layer_indexes()):
        fail("the GDS has shapes on TopVia2 or TopMetal2")

# LEF
rows, _ = results["abstract"]
size = next((tuple(map(float, row[1:3])) for row in rows if row[0] == "size"), (0.0, 0.0))
pins = {row[1]: row[2:] for row in rows if row[0] == "pin"}
obstructions = {}
for row in rows:
    if row[0] == "obstruction":
        obstructions.setdefault(row[1], []).append(tuple(map(float, row[2:6])))
signal_pins = {name: value for name, value in pins.items() if value[1] == "SIGNAL"}
supply_pins = {name: value for name, value in pins.items() if value[1] in ("POWER", "GROUND")}
say(f"LEF: {size[0]:.2f} x {size[1]:.2f} um, {len(signal_pins)} signal pins, supply pins "
    f"{' '.join(f'{name} ({value[1].lower()}, {value[2]})' for name, value in sorted(supply_pins.items()))}, "
    f"obstructions on {' '.join(sorted(obstructions))}")
if box and (box.width() > size[0] + 1e-3 or box.height() > size[1] + 1e-3):
    fail("the GDS is larger than the LEF outline")
if set(signal_pins) != set(ports):
    fail(f"LEF pins and netlist ports differ: {len(set(signal_pins) ^ set(ports))} names, "
         f"first {sorted(set(signal_pins) ^ set(ports))[0]}")
if sorted(supply_pins) != ["VDD", "VSS"] or any(value[2] != "TopMetal1" for value in supply_pins.values()):
    fail("the supply pins are not VDD and VSS on TopMetal1 alone")
for name, (direction, _, layers, gate, diffusion) in signal_pins.items():
    if not set(layers.split()) <= SIGNAL_LAYERS:
        fail(f"pin {name} is on {layers}")
    if direction == "OUTPUT" and float(diffusion) <= 0:
        fail(f"output pin {name} has no antenna diffusion area")
ungated = sorted(name for name, value in signal_pins.items() if value[0] == "INPUT" and float(value[3]) <= 0)
say(f"LEF: inputs without antenna gate area (no load in the block): {' '.join(ungated) or 'none'}")
if set(obstructions) != SIGNAL_LAYERS | {"OVERLAP"}:
    fail(f"obstructions on {' '.join(sorted(obstructions))}, expected Metal1 to Metal5 and OVERLAP")
if len({tuple(sorted(boxes)) for boxes in obstructions.values()}) != 1:
    fail("the obstructed areas differ between layers")
covered = sum((x2 - x1) * (y2 - y1) for x1, y1, x2, y2 in obstructions.get("Metal1", []))
say(f"LEF: each of Metal1 to Metal5 obstructed over {covered:,.0f} um2 of {size[0] * size[1]:,.0f} um2 "
    f"(the rest is the keep-out)")

# PHYSICAL AND LOGICAL NETLISTS
facts = {row[0]: row[1] for row in rows if len(row) == 2}
logical = int(next((row[1] for row in results["flat_typ"][0] if row[0] == "cells"), 0))
say(f"netlists: {logical} cells in gaur_bte.v, {facts.get('physical_cells')} in gaur_bte_physical.v "
    f"(linked on the kit's LEFs), {facts.get('physical_unconnected_supply_pins')} supply pins unconnected")
if facts.get("physical_unconnected_supply_pins") != "0" or int(facts.get("physical_cells", 0)) < logical:
    fail("the physical netlist leaves supply pins open or has fewer cells than the logical one")

# SPEF
for corner, scale in zip(CORNERS, ("1.12", "1.00", "0.88")):
    with open(os.path.join(views, f"gaur_bte_{corner}.spef")) as stream:
        unit = re.search(r"^\*C_UNIT (\S+) PF", stream.read(4096), re.M)
    rows, _ = results[f"flat_{corner}"]
    loaded = [row[1] for row in rows if row[0] == "unannotated"]
    unloaded = next((row[1] for row in rows if row[0] == "unannotated_without_load"), "?")
    say(f"SPEF {corner}: C_UNIT {unit.group(1) if unit else 'missing'} PF, every loaded net annotated"
        if not loaded else f"SPEF {corner}: {len(loaded)} loaded drivers unannotated, first {loaded[0]}")
    say(f"SPEF {corner}: {unloaded} drivers without a load and without parasitics")
    if not unit or unit.group(1) != scale:
        fail(f"gaur_bte_{corner}.spef has no C_UNIT {scale} PF")
    if loaded:
        fail(f"gaur_bte_{corner}.spef leaves {len(loaded)} loaded nets out")

# HAND-OFF SDC
for mode in MODES:
    rows, warnings = results[f"sdc_{mode}"]
    slacks = {row[1]: row[2:] for row in rows if row[0] == "slack"}
    if "max" in slacks and "min" in slacks:
        say(f"SDC {mode}: on the netlist and slow SPEF, setup WNS {float(slacks['max'][0]):.3f} ns "
            f"(TNS {float(slacks['max'][1]):.2f}), hold WNS {float(slacks['min'][0]):.3f} ns "
            f"(TNS {float(slacks['min'][1]):.2f})")
    if warnings:
        fail(f"gaur_bte_{mode}.sdc: {len(warnings)} warnings, first {warnings[0]}")

# LIBERTY
# Setup and clock-to-output come from the ports' slacks (see views_timing.tcl),
# the insertion delay from the model's clock tree arcs.
figures = {}
for corner in CORNERS:
    with open(os.path.join(views, f"gaur_bte_{corner}.lib")) as stream:
        text = stream.read()
    insertion = {}
    for side in ("min", "max"):
        arc = re.search(rf"timing_type : {side}_clock_tree_path;\s*cell_rise\(scalar\) \{{\s*values\(\"([-0-9.]+)\"\);"
                        rf"\s*\}}\s*cell_fall\(scalar\) \{{\s*values\(\"([-0-9.]+)\"\);", text)
        insertion[side] = tuple(map(float, arc.groups())) if arc else None
    if None in insertion.values():
        fail(f"gaur_bte_{corner}.lib has no clock tree arcs")
    for kind in ("model", "flat"):
        rows, _ = results[f"{kind}_{corner}"]
        for row in rows:
            if row[0] != "port" or row[1] not in ports or row[1] == "clk":
                continue
            slack_max, slack_min = (float(value) if re.match(r"^-?[0-9.]+$", value) else None for value in row[3:5])
            if row[2] == "input":
                figures[kind, corner, row[1]] = (PERIOD - slack_max if slack_max is not None else None,
                                                 -slack_min if slack_min is not None else None)
            else:
                figures[kind, corner, row[1]] = (PERIOD - slack_max if slack_max is not None else None,
                                                 slack_min)
    figures["insertion", corner] = insertion
    if "pg_pin(\"VDD\")" not in text or "pg_pin(\"VSS\")" not in text:
        fail(f"gaur_bte_{corner}.lib has no supply pins")
    area = re.search(r"\n\s*area\s*:\s*([0-9.]+)", text)
    if not area or abs(float(area.group(1)) - size[0] * size[1]) > 1.0:
        fail(f"gaur_bte_{corner}.lib: area is not the LEF outline's")

say()
say("Clock insertion delay in the models (min and max clock tree path, rise/fall, ns)")
say()
say("| corner | min | max |")
say("|---|---|---|")
for corner in CORNERS:
    insertion = figures["insertion", corner]
    if None not in insertion.values():
        say(f"| {corner} | {insertion['min'][0]:.3f} / {insertion['min'][1]:.3f} | "
            f"{insertion['max'][0]:.3f} / {insertion['max'][1]:.3f} |")

say()
say("Port timing in the models at 20 fF (ns, across the interface's ports)")
say()
say("| interface | corner | input setup | input hold | clock to output, max | clock to output, min |")
say("|---|---|---|---|---|---|")
for name, _ in INTERFACES:
    for corner in CORNERS:
        inputs = [figures["model", corner, port] for port, direction in ports.items()
                  if direction == "input" and interface(port) == name and ("model", corner, port) in figures]
        outputs = [figures["model", corner, port] for port, direction in ports.items()
                   if direction == "output" and interface(port) == name and ("model", corner, port) in figures]
        say(f"| {name} | {corner} | {spread([s for s, _ in inputs if s is not None])} | "
            f"{spread([h for _, h in inputs if h is not None])} | {spread([d for d, _ in outputs if d is not None])} | "
            f"{spread([d for _, d in outputs if d is not None])} |")

# MODEL AGAINST NETLIST
# The same ports timed on the netlist with its SPEF under the same
# constraints. Setup, hold and the latest clock-to-output must agree within
# TOLERANCE. The model has one clock-to-output arc, from the latest paths, so
# its earliest clock-to-output is later than the netlist's and is only
# reported. The reset's model arc comes from its maximum-delay exception,
# which the netlist run does not set, so it is left out.
TOLERANCE = 0.010
say()
say("Model minus netlist with SPEF (ns, range over the ports)")
say()
say("| corner | input setup | input hold | clock to output, max | clock to output, min |")
say("|---|---|---|---|---|")
for corner in CORNERS:
    differences = [[], [], [], []]
    for port, direction in ports.items():
        model = figures.get(("model", corner, port))
        flat = figures.get(("flat", corner, port))
        if port == "rst_n" or not model or not flat:
            continue
        offset = 2 if direction == "output" else 0
        for index in (0, 1):
            if model[index] is not None and flat[index] is not None:
                differences[offset + index].append(model[index] - flat[index])
            elif (model[index] is None) != (flat[index] is None):
                fail(f"{port} at {corner}: the model and the netlist disagree on whether it is timed")
    say(f"| {corner} | " + " | ".join(f"{min(values):+.3f} to {max(values):+.3f}" if values else "none"
                                      for values in differences) + " |")
    for label, values in zip(("input setup", "input hold", "latest clock-to-output"), differences[:3]):
        if values and max(abs(value) for value in values) > TOLERANCE:
            fail(f"{corner}: the model's {label} is up to {max(values, key=abs):+.3f} ns off the netlist's")

untimed = sorted(port for port, direction in ports.items()
                 if port != "clk" and figures.get(("model", "slow", port), (None, None))[0] is None)
say()
say(f"ports without a timing arc in the models: {' '.join(untimed) or 'none'}")

verdict = ("VIEWS FAIL: " + "; ".join(failures)) if failures else "VIEWS DONE"
with open(args.report or os.path.join(views, "check.txt"), "w") as stream:
    stream.write("\n".join(report + ["", verdict]) + "\n")
print(verdict)
sys.exit(1 if failures else 0)
