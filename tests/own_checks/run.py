#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CHECKS = os.path.join(ROOT, "flow", "checks")
sys.path.insert(0, CHECKS)
from netlist import Netlist  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", default="build/base/place/gaur_bte.v")
parser.add_argument("--database", default="build/base/place/placed.odb")
parser.add_argument("--global-placed", default="build/base/place/global.odb")
parser.add_argument("--spef", action="append", default=[], metavar="CORNER=FILE")
parser.add_argument("--before-tree", action="store_true", help="the database is placed, without a clock tree")
parser.add_argument("--tree-database", help="a database with a clock tree, also run as a good input")
parser.add_argument("--design", default="design.json")
parser.add_argument("--out", default="build/base/checks/own_fail")
args = parser.parse_args()

os.makedirs(args.out, exist_ok=True)
results = []


def check(name, command, expect_pass, pattern):
    started = time.time()
    result = subprocess.run([sys.executable] + command + ["--out", os.path.join(args.out, name)],
                            capture_output=True, text=True)
    output = result.stdout + result.stderr
    with open(os.path.join(args.out, name + ".log"), "w") as handle:
        handle.write(output)
    lines = [line for line in output.splitlines() if re.search(pattern, line)]
    verdict = output.strip().splitlines()[-1] if output.strip() else "(no output)"
    passed = result.returncode == 0

    # A bad copy that the tools cannot read would fail for the wrong reason.
    broken = [line for line in output.splitlines() if re.search(r"compilation failed|not read|unparsed", line)]
    good = passed == expect_pass and bool(lines) and not broken
    line = (f"{'ok  ' if good else 'MISS'} {name:22} exit {result.returncode}, "
            f"{time.time() - started:4.0f} s, {(broken or lines or [verdict])[0][:160]}")
    print(line, flush=True)
    results.append(good)


def edit(text, old, new):
    if text.count(old) != 1:
        sys.exit(f"own checks: expected one {old!r} in the good input, found {text.count(old)}")
    return text.replace(old, new)


def instance_text(text, name):
    match = re.search(r"\n\s*sg13g2_\w+\s+" + re.escape(name) + r"\s*\(.*?\);", text, re.S)
    if not match:
        sys.exit(f"own checks: no instance {name} in {args.netlist}")
    return match.group(0)


def write(name, text):
    path = os.path.join(args.out, name)
    with open(path, "w") as handle:
        handle.write(text)
    return path


def openroad(name, script):
    path = write(name + ".tcl", script)
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", path],
                            capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"own checks: {path} failed: {(result.stdout + result.stderr)[-500:]}")


# SCAN LINKS
# Three flops in a row whose Q drives the next one's SCD without a buffer,
# so that one link can be cut and two can be swapped.
with open(args.netlist) as handle:
    netlist_text = handle.read()
design = Netlist(args.netlist)
driver = {design.pins[name].get("Q"): name for name, master in design.cells.items() if master.startswith("sg13g2_sdf")}
links = {}
for name, master in design.cells.items():
    if master.startswith("sg13g2_sdf") and design.pins[name].get("SCD") in driver:
        links[name] = driver[design.pins[name]["SCD"]]
successor = {before: after for after, before in links.items() if before != after}
middle = next(name for name in sorted(links) if name in successor)
first = links[middle]
last = successor[middle]

# SCAN SHIFT
scan = os.path.join(CHECKS, "scan_shift.py")
check("scan_good", [scan, args.netlist], True, r"^SCAN SHIFT PASS$")
check("scan_missing", [scan, os.path.join(args.out, "absent.v")], False, r"^FAIL  no netlist ")

block = instance_text(netlist_text, middle)
middle_scd = re.search(r"\.SCD\([^()]*\)", block).group(0)
cut = write("scan_cut.v", edit(netlist_text, block, edit(block, middle_scd, ".SCD(1'b0)")))
print(f"     scan_cut: {middle} SCD tied to 0, after {first}")
check("scan_cut", [scan, cut], False, r"^FAIL  chain \d+: 0 scan loads after ")

# A swap of the two SCD links makes the middle flop shift into itself.
block_last = instance_text(netlist_text, last)
last_scd = re.search(r"\.SCD\([^()]*\)", block_last).group(0)
swapped = edit(netlist_text, block, edit(block, middle_scd, last_scd))
swapped = edit(swapped, block_last, edit(block_last, last_scd, middle_scd))
swap = write("scan_swap.v", swapped)
print(f"     scan_swap: SCD of {middle} and {last} swapped")
check("scan_swap", [scan, swap], False, r"^FAIL  1 scan flops on no chain")

# The trace does not look at SCE, so only the simulation sees this one.
sce = re.search(r"\.SCE\([^()]*\)", block).group(0)
enable = write("scan_enable.v", edit(netlist_text, block, edit(block, sce, ".SCE(1'b0)")))
print(f"     scan_enable: {middle} SCE tied to 0")
check("scan_enable", [scan, enable], False, r"^FAIL  chain \d+: \d+ of \d+ bits wrong")

# FOUR-STATE RESET
xprop = os.path.join(CHECKS, "xprop.py")
check("xprop_rtl_good", [xprop, "--design", args.design], True, r"^XPROP PASS$")
check("xprop_netlist_good", [xprop, "--design", args.design, "--netlist", args.netlist], True, r"^XPROP PASS$")

with open(args.design) as handle:
    config = json.load(handle)
source = next(path for path in config["files"] if path.endswith("remote_load_path.sv"))
with open(source) as handle:
    rtl = handle.read()
config["files"] = [os.path.abspath(write("remote_load_path.sv", edit(rtl, "      pb_rsp_valid <= 1'b0;\n", "")))
                   if path == source else path for path in config["files"]]
bad_design = write("design_no_reset.json", json.dumps(config, indent=1))
print("     xprop_rtl_no_reset: pb_rsp_valid left out of the reset branch in remote_load_path.sv")
check("xprop_rtl_no_reset", [xprop, "--design", bad_design], False, r"^FAIL  pb_rsp_valid unknown in ")

flop = design.drivers["irq_done"][0].rsplit("/", 1)[0]
block = instance_text(netlist_text, flop)
reset = re.search(r"\.RESET_B\([^()]*\)", block).group(0)
unknown = write("xprop_reset_x.v", edit(netlist_text, block, edit(block, reset, ".RESET_B(1'bx)")))
print(f"     xprop_netlist_reset_x: {flop} RESET_B tied to 1'bx")
check("xprop_netlist_reset_x", [xprop, "--design", args.design, "--netlist", unknown], False,
      r"^FAIL  irq_done unknown in ")

# LAYOUT FIGURES
figures = os.path.join(CHECKS, "layout_figures.py")
stage = ["--before-tree"] if args.before_tree else []
spef = [item for corner in args.spef for item in ("--spef", corner)]
placed = ["--global-placed", args.global_placed]
check("layout_good", [figures, args.database] + placed + spef + stage, True, r"^LAYOUT FIGURES DONE$")
if args.tree_database:
    check("layout_tree_good", [figures, args.tree_database] + placed, True, r"^LAYOUT FIGURES DONE$")
check("layout_missing", [figures, os.path.join(args.out, "absent.odb")] + placed, False, r"^FAIL  no .*absent\.odb$")

with open(args.database, "rb") as handle:
    head = handle.read(1 << 20)
truncated = os.path.join(args.out, "truncated.odb")
with open(truncated, "wb") as handle:
    handle.write(head)
check("layout_truncated", [figures, truncated] + placed, False, r"^FAIL  slow: OpenROAD failed.*ORD-0054")

garbage = write("garbage.spef", '*SPEF "IEEE 1481-1998"\n*DESIGN "gaur_bte"\nnot parasitics\n')
check("layout_bad_spef", [figures, args.database] + placed + ["--spef", f"slow={garbage}"] + stage,
      False, r"^FAIL  slow: OpenROAD failed.*STA-1670")
check("layout_missing_spef", [figures, args.database] + placed + ["--spef", "slow=" + os.path.join(args.out, "absent.spef")],
      False, r"^FAIL  no parasitics .*absent\.spef for slow$")

# The database before repair has no tree, so without --before-tree its ideal
# clocks must fail.
check("layout_ideal_clocks", [figures, args.global_placed] + placed, False,
      r"^FAIL  slow: ideal clocks on a database that should have a clock tree")

# A keep-out that only limits density no longer counts as a hard blockage.
soft = os.path.abspath(os.path.join(args.out, "soft_keepout.odb"))
openroad("soft_keepout", f"""read_db {os.path.abspath(args.database)}
foreach blockage [[ord::get_db_block] getBlockages] {{
  $blockage setMaxDensity 50
}}
write_db {soft}
""")
check("layout_no_keepout", [figures, soft] + placed + spef + stage, False, r"^FAIL  no hard placement blockage")

print(f"own checks: {results.count(True)} of {len(results)} cases as expected")
sys.exit(0 if all(results) else 1)
