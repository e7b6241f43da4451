#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", help="gate-level netlist to simulate in place of the RTL of design.json")
parser.add_argument("--design", default="design.json")
parser.add_argument("--out", required=True, help="folder for the models, the simulation and the report")
parser.add_argument("--timeout", type=int, default=1800, help="seconds for compilation and for simulation")
args = parser.parse_args()

# PORT CLASSES
# Control ports must be 0 or 1 in every cycle from the reset on. Data ports
# must be known whenever their qualifier is high (the bench names it); their
# unknown cycles outside it are reported but allowed. In functional mode a
# scan output shows the last flop of its chain, which may have no reset, so it
# is qualified by test_mode.
CONTROL = ["pb_req_ready", "pb_rsp_valid", "pb_rsp_error", "mc_req_valid", "mc_req_write", "mc_rd_ready",
           "rt_inj_valid", "rt_inj_vc", "rt_inj_tail", "rt_ej_credit", "ahb_hreadyout", "ahb_hresp",
           "irq_done", "irq_error"]
DATA = ["pb_rsp_data", "mc_req_addr", "mc_req_wdata", "rt_inj_flit", "ahb_hrdata", "scan_out"]
TRAFFIC = ["replies", "acks", "responses", "answered", "reads", "writes"]

failures = []
report = []


def fail(message):
    print("FAIL  " + message)
    failures.append(message)


def say(line):
    print(line)
    report.append(line)


def finish():
    verdict = ("XPROP FAIL: " + "; ".join(failures)) if failures else "XPROP PASS"
    with open(os.path.join(args.out, "xprop.txt"), "w") as handle:
        handle.write("\n".join(report + [verdict]) + "\n")
    print(verdict)
    sys.exit(1 if failures else 0)


os.makedirs(args.out, exist_ok=True)
for tool in ("iverilog", "vvp"):
    if not shutil.which(tool):
        fail(f"no {tool} on PATH")
sram = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.ref/sg13g2_sram/verilog")
if not os.path.isdir(sram):
    fail(f"no SRAM models at {sram}")
try:
    with open(args.design) as handle:
        design = json.load(handle)
except (OSError, ValueError) as error:
    fail(f"{args.design} not read: {error}")
if failures:
    finish()

# SOURCES
models = os.path.join(args.out, "cells.v")
result = subprocess.run([sys.executable, os.path.join(HERE, "gate_models.py"), models], capture_output=True, text=True)
if result.returncode != 0:
    fail(f"cell models not written: {result.stdout}{result.stderr}")
    finish()
if args.netlist:
    say(f"netlist {os.path.abspath(args.netlist)}")
    design_files = [args.netlist]
else:
    say(f"RTL of {args.design}")
    design_files = design["files"]
memories = design.get("macros") or []
sources = [os.path.join(HERE, "xprop_tb.sv")] + design_files + [models]
sources += [os.path.join(sram, f"{memory}.v") for memory in memories]
sources += [os.path.join(sram, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
            os.path.join(sram, "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")]
absent = [source for source in sources if not os.path.isfile(source)]
if absent:
    fail(f"no {', '.join(absent)}")
    finish()

# SIMULATION
started = time.time()
image = os.path.join(args.out, "xprop.vvp")
defines = [f"-D{name}" for name in (design.get("defines") or [])] if not args.netlist else []
try:
    result = subprocess.run(["iverilog", "-g2012", "-DFUNCTIONAL"] + defines + ["-s", "xprop_tb", "-o", image] + sources,
                            capture_output=True, text=True, timeout=args.timeout)
except subprocess.TimeoutExpired:
    fail(f"compilation took over {args.timeout} s")
    finish()
with open(os.path.join(args.out, "compile.log"), "w") as handle:
    handle.write(result.stdout + result.stderr)
if result.returncode != 0:
    errors = [line for line in (result.stdout + result.stderr).splitlines() if "error" in line.lower()]
    fail(f"compilation failed ({len(errors)} errors, see {args.out}/compile.log): " + " | ".join(errors[:4]))
    finish()
try:
    result = subprocess.run(["vvp", "-n", image], capture_output=True, text=True, timeout=args.timeout)
except subprocess.TimeoutExpired:
    fail(f"simulation took over {args.timeout} s")
    finish()
with open(os.path.join(args.out, "simulation.log"), "w") as handle:
    handle.write(result.stdout + result.stderr)
if result.returncode != 0 or "XPROP DONE" not in result.stdout:
    fail(f"simulation did not finish, see {args.out}/simulation.log")

# RESULTS
ports = {}
traffic = None
for line in result.stdout.splitlines():
    if not line.startswith("XPROP") or line == "XPROP DONE":
        continue
    port = re.match(r"XPROP port (\w+) reset (\d+) run (\d+) qualified (\d+)$", line)
    counts = re.match(r"XPROP traffic " + " ".join(rf"{item} (\d+)" for item in TRAFFIC) + r" cycles (\d+)$", line)
    if port:
        ports[port.group(1)] = tuple(int(value) for value in port.groups()[1:])
    elif counts:
        traffic = dict(zip(TRAFFIC + ["cycles"], (int(value) for value in counts.groups())))
    else:
        fail(f"bench: {line[:200]}")

if traffic is None:
    fail("the bench printed no traffic counts")
else:
    say("traffic " + ", ".join(f"{key} {value}" for key, value in traffic.items()))
    for item in TRAFFIC:
        if traffic[item] == 0:
            fail(f"no {item} in the traffic, so the run proves little")

say(f"{'port':16} {'class':8} {'reset':>6} {'run':>6} {'qualified':>9}")
for name in CONTROL + DATA:
    if name not in ports:
        fail(f"no record of {name}")
        continue
    in_reset, in_run, qualified = ports[name]
    kind = "control" if name in CONTROL else "data"
    say(f"{name:16} {kind:8} {in_reset:6} {in_run:6} {qualified:9}")
    if kind == "control" and in_reset + in_run:
        fail(f"{name} unknown in {in_reset} reset and {in_run} later cycles")
    if kind == "data" and qualified:
        fail(f"{name} unknown in {qualified} cycles with its qualifier high")
for name in sorted(set(ports) - set(CONTROL) - set(DATA)):
    fail(f"port {name} has no class")
say(f"cycles are counted at the rising edge; simulation {time.time() - started:.0f} s")
finish()
