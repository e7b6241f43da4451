#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import statistics
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

HERE = os.path.dirname(os.path.abspath(__file__))
CORNERS = ["slow", "typ", "fast"]

parser = argparse.ArgumentParser()
parser.add_argument("database", help="final layout (.odb), or the placed one")
parser.add_argument("--global-placed", help="scan-inserted database at placement, before repair "
                                            "(default: place/global.odb of the same run)")
parser.add_argument("--spef", action="append", default=[], metavar="CORNER=FILE",
                    help="extracted parasitics of a corner; corners without one use placement estimates")
parser.add_argument("--before-tree", action="store_true",
                    help="the database is placed and has no clock tree, so ideal clocks are expected")
parser.add_argument("--sdc", default="constraints/func.sdc")
parser.add_argument("--out", required=True)
parser.add_argument("--timeout", type=int, default=1800)
args = parser.parse_args()

failures = []
report = []
figures = {}


def fail(message):
    print("FAIL  " + message)
    failures.append(message)


def say(line):
    print(line)
    report.append(line)


def finish():
    verdict = ("LAYOUT FIGURES FAIL: " + "; ".join(failures)) if failures else "LAYOUT FIGURES DONE"
    with open(os.path.join(args.out, "layout_figures.txt"), "w") as handle:
        handle.write("\n".join(report + [verdict]) + "\n")
    with open(os.path.join(args.out, "layout_figures.json"), "w") as handle:
        json.dump(figures, handle, indent=1, sort_keys=True)
    print(verdict)
    sys.exit(1 if failures else 0)


os.makedirs(args.out, exist_ok=True)
run_dir = os.path.dirname(os.path.dirname(os.path.abspath(args.database)))
global_placed = args.global_placed or os.path.join(run_dir, "place", "global.odb")
spefs = {}
for item in args.spef:
    corner, _, path = item.partition("=")
    if corner not in CORNERS or not path:
        fail(f"--spef {item}: expected one of {', '.join(CORNERS)}=FILE")
    elif not os.path.isfile(path):
        fail(f"no parasitics {path} for {corner}")
    spefs[corner] = path
if not shutil.which("openroad"):
    fail("no openroad on PATH")
for path in (args.database, global_placed, args.sdc):
    if not os.path.isfile(path):
        fail(f"no {path}")
if failures:
    finish()


# SESSIONS
# One OpenROAD session for each corner, so that no corner's views leak into
# another's figures, and one that reads only the geometry before repair.
def session(name, database, corner, extra):
    table = os.path.join(args.out, f"{name}.tsv")
    log = os.path.join(args.out, f"{name}.log")
    env = dict(os.environ, FIGURES_DB=database, FIGURES_CORNER=corner, FIGURES_SDC=args.sdc,
               FIGURES_OUT=table, **extra)
    try:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1",
                                 os.path.join(HERE, "layout_figures.tcl")],
                                env=env, capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        return name, None, f"{name}: over {args.timeout} s"
    with open(log, "w") as handle:
        handle.write(result.stdout + result.stderr)
    errors = [line for line in (result.stdout + result.stderr).splitlines() if re.match(r"(\[ERROR|Error)", line)]
    if result.returncode != 0 or errors or not os.path.isfile(table):
        return name, None, f"{name}: OpenROAD failed, see {log}: {' | '.join(errors[:3])}"
    rows = [line.rstrip("\n").split("\t") for line in open(table)]
    if not rows or rows[-1] != ["done"]:
        return name, None, f"{name}: {table} is incomplete"
    return name, rows[:-1], None


started = time.time()
jobs = [("before_repair", global_placed, "slow", {"FIGURES_GEOMETRY_ONLY": "1"})]
jobs += [(corner, args.database, corner, {"FIGURES_SPEF": spefs.get(corner, "")}) for corner in CORNERS]
tables = {}
with ThreadPoolExecutor(max_workers=4) as pool:
    for name, rows, error in pool.map(lambda job: session(*job), jobs):
        if error:
            fail(error)
        tables[name] = rows
if failures:
    finish()


def parse(rows, name):
    data = {"inst": {}, "blockage": [], "arrival": {}, "port_register": {}, "other": {}}
    for row in rows:
        kind = row[0]
        try:
            if kind == "inst":
                data["inst"][row[1]] = (row[2], row[3], float(row[4]))
            elif kind == "blockage":
                data["blockage"].append((float(row[1]), float(row[2]), row[3] == "1"))
            elif kind == "arrival":
                data["arrival"][(row[1].replace("\\", ""), row[2])] = (float(row[3]) * 1e9, float(row[4]) * 1e9)
            elif kind == "port_register":
                data["port_register"].setdefault(row[1].replace("\\", ""), set()).add(row[2])
            elif kind in ("core", "die"):
                data[kind] = float(row[1])
            elif kind in ("clocks", "parasitics"):
                data["other"][kind] = " ".join(row[1:])
            else:
                raise ValueError("unknown record")
        except (IndexError, ValueError):
            data.setdefault("unparsed", []).append(chr(9).join(row)[:200])
    if data.get("unparsed"):
        fail(f"{name}: {len(data['unparsed'])} unparsed lines, the first: {data['unparsed'][0]}")
    return data


before = parse(tables["before_repair"], "before_repair")
corners = {corner: parse(tables[corner], corner) for corner in CORNERS}
final = corners["slow"]
if failures:
    finish()

# UTILIZATION
# The plan's definition: standard cells of the scan-inserted netlist at
# placement, before the tree and repair, over the core less the macros and the
# keep-out. Sign-off's utilisation_pct counts cells and macros over the core.
STANDARD = {"CORE", "CORE_TIEHIGH", "CORE_TIELOW", "CORE_ANTENNACELL"}


def areas(data):
    macros = sum(area for _, kind, area in data["inst"].values() if kind == "BLOCK")
    cells = sum(area for master, kind, area in data["inst"].values()
                if kind in STANDARD and not re.match(r"sg13g2_(fill|decap)", master))
    return macros, cells


macro_area, final_cells = areas(final)
_, scan_cells = areas(before)
keepout = sum(area for area, density, soft in final["blockage"] if not soft and density == 0.0)
if keepout == 0.0:
    fail("no hard placement blockage, so no keep-out to take from the core")
free = final["core"] - macro_area - keepout
figures.update(core_area_um2=final["core"], macro_area_um2=macro_area, keepout_area_um2=keepout,
               scan_cell_area_um2=scan_cells, final_cell_area_um2=final_cells,
               utilization_plan_pct=100.0 * scan_cells / free,
               utilization_final_cells_pct=100.0 * final_cells / free,
               utilisation_signoff_definition_pct=100.0 * (final_cells + macro_area) / final["core"])
say(f"layout {os.path.abspath(args.database)}")
say(f"before repair {os.path.abspath(global_placed)}")
say(f"core {final['core']:.0f} um2, macros {macro_area:.0f} um2, keep-out {keepout:.0f} um2, free {free:.0f} um2")
say(f"utilization by the plan's definition {figures['utilization_plan_pct']:.1f}% "
    f"({scan_cells:.0f} um2 of scan-inserted cells before repair)")
say(f"utilization of the free area with the final cells {figures['utilization_final_cells_pct']:.1f}% "
    f"({final_cells:.0f} um2, tree and repair included)")
say(f"utilisation_pct by sign-off's definition (cells and macros over the core) "
    f"{figures['utilisation_signoff_definition_pct']:.1f}%")

# CLOCKS
port_registers = final["port_register"]
figures["port_registers"] = len(port_registers)
say(f"port registers (D, SCD or Q within one gate of a port, buffers not counted): {len(port_registers)}")
if not port_registers:
    fail("no port registers found")
for corner in CORNERS:
    data = corners[corner]
    say(f"{corner}: clocks {data['other'].get('clocks', '?')}, parasitics {data['other'].get('parasitics', '?')}")
    if data["other"].get("clocks") != "propagated":
        if args.before_tree:
            say(f"{corner}: ideal clocks, so neither insertion delay nor skew is measured on this database")
        else:
            fail(f"{corner}: ideal clocks on a database that should have a clock tree, so neither "
                 f"insertion delay nor skew is measured")
        continue
    arrivals = data["arrival"]
    if not arrivals:
        fail(f"{corner}: no clock arrivals")
        continue
    flops = [late for (inst, pin), (late, _) in arrivals.items() if pin == "CLK"]
    macros = [late for (inst, pin), (late, _) in arrivals.items() if pin.endswith("_CLK")]
    by_instance = {name: value for (name, pin), value in arrivals.items()}
    ports = [by_instance[inst][0] for inst in port_registers if inst in by_instance]
    unclocked = sorted(inst for inst in port_registers if inst not in by_instance)
    if unclocked:
        fail(f"{corner}: no clock arrival for {len(unclocked)} port registers, for example {unclocked[0]}")
    if not flops or not macros or not ports:
        fail(f"{corner}: arrivals missing (flops {len(flops)}, macro pins {len(macros)}, port registers {len(ports)})")
        continue
    mean = statistics.mean(ports)
    deviation = max(abs(value - mean) for value in ports)
    lead = statistics.mean(flops) - statistics.mean(macros)
    figures[corner] = {"insertion_flops_ns": [min(flops), statistics.mean(flops), max(flops)],
                       "insertion_macros_ns": [min(macros), statistics.mean(macros), max(macros)],
                       "macro_lead_ns": lead, "port_register_mean_ns": mean,
                       "port_register_deviation_ns": deviation,
                       "port_register_spread_ns": max(ports) - min(ports)}
    say(f"{corner}: insertion delay at flops {min(flops):.3f} / {statistics.mean(flops):.3f} / {max(flops):.3f} ns "
        f"(min / mean / max, {len(flops)} pins)")
    say(f"{corner}: insertion delay at macros {min(macros):.3f} / {statistics.mean(macros):.3f} / {max(macros):.3f} ns "
        f"({len(macros)} pins), macro lead {lead:.3f} ns")
    say(f"{corner}: port registers mean {mean:.3f} ns, largest deviation from the mean {deviation * 1000:.0f} ps, "
        f"spread {(max(ports) - min(ports)) * 1000:.0f} ps")
say(f"run time {time.time() - started:.0f} s")
finish()
