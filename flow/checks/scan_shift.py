#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
from netlist import Netlist  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("netlist", help="scan-stitched gate-level netlist (placed or routed)")
parser.add_argument("--out", required=True, help="folder for the models, the simulation and the report")
parser.add_argument("--chains", type=int, default=8)
parser.add_argument("--extra-bits", type=int, default=256, help="bits compared on each chain after it is full")
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--timeout", type=int, default=1800, help="seconds for compilation and for simulation")
args = parser.parse_args()

failures = []


def fail(message):
    print("FAIL  " + message)
    failures.append(message)


def finish():
    with open(os.path.join(args.out, "scan_shift.txt"), "w") as handle:
        handle.write("\n".join(report) + "\n")
        handle.write(("SCAN SHIFT FAIL: " + "; ".join(failures)) if failures else "SCAN SHIFT PASS")
        handle.write("\n")
    print(("SCAN SHIFT FAIL: " + "; ".join(failures)) if failures else "SCAN SHIFT PASS")
    sys.exit(1 if failures else 0)


os.makedirs(args.out, exist_ok=True)
report = [f"netlist {os.path.abspath(args.netlist)}"]
for tool in ("iverilog", "vvp"):
    if not shutil.which(tool):
        fail(f"no {tool} on PATH")
sram = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.ref/sg13g2_sram/verilog")
if not os.path.isdir(sram):
    fail(f"no SRAM models at {sram}")
if not os.path.isfile(args.netlist):
    fail(f"no netlist {args.netlist}")
if failures:
    finish()

# CHAIN TRACE
# Each chain is followed from its scan input through buffers, inverters and
# assignments to the next flop's SCD pin, until it reaches a scan output.
try:
    design = Netlist(args.netlist)
except (OSError, ValueError) as error:
    fail(f"netlist not read: {error}")
    finish()


def next_stops(net):
    stops = []
    pending = [(net, False)]
    visited = set()
    while pending:
        net, inverted = pending.pop()
        if net in visited:
            continue
        visited.add(net)
        if design.ports.get(net) == "output" and net.startswith("scan_out["):
            stops.append(("port", net, inverted))
        for left in design.aliases.get(net, []):
            pending.append((left, inverted))
        for instance, pin in design.loads.get(net, []):
            master = design.cells[instance]
            if master.startswith("sg13g2_sdf") and pin == "SCD":
                stops.append(("flop", instance, inverted))
            elif design.is_buffer(instance) and pin == "A":
                output = design.pins[instance].get("X", design.pins[instance].get("Y"))
                if output:
                    pending.append((output, inverted != design.is_inverter(instance)))
    return stops


scan_flops = {name for name, master in design.cells.items() if master.startswith("sg13g2_sdf")}
chains = []
on_chain = set()
for chain in range(args.chains):
    start = f"scan_in[{chain}]"
    if design.ports.get(start) != "input":
        fail(f"no input port {start}")
        chains.append(None)
        continue
    flops = []
    inverted = False
    net = start
    ending = None
    while True:
        stops = next_stops(net)
        if len(stops) != 1:
            fail(f"chain {chain}: {len(stops)} scan loads after {flops[-1] if flops else start}: "
                 + ", ".join(name for _, name, _ in stops[:4]))
            break
        kind, name, flip = stops[0]
        inverted = inverted != flip
        if kind == "port":
            ending = name
            break
        if name in on_chain:
            fail(f"chain {chain}: {name} is reached twice")
            break
        on_chain.add(name)
        flops.append(name)
        net = design.pins[name].get("Q")
        if not net:
            fail(f"chain {chain}: {name} has no Q connection")
            break
    if ending is None:
        chains.append(None)
        continue
    if ending != f"scan_out[{chain}]":
        fail(f"chain {chain} ends at {ending}")
    drivers = design.drivers.get(ending, [])
    if len(drivers) != 1:
        fail(f"{ending} has {len(drivers)} drivers: {', '.join(drivers)}")
    chains.append((len(flops), inverted))
    line = f"chain {chain}: {len(flops)} flops{' inverted' if inverted else ''}, {flops[0] if flops else '-'} to {flops[-1] if flops else '-'}"
    print(line)
    report.append(line)

missing = scan_flops - on_chain
line = f"scan flops {len(scan_flops)}, on chains {len(on_chain)}"
print(line)
report.append(line)
if missing:
    fail(f"{len(missing)} scan flops on no chain, for example {sorted(missing)[0]}")
if any(chain is None for chain in chains):
    finish()

# SIMULATION
started = time.time()
models = os.path.join(args.out, "cells.v")
result = subprocess.run([sys.executable, os.path.join(HERE, "gate_models.py"), models],
                        capture_output=True, text=True)
if result.returncode != 0:
    fail(f"cell models not written: {result.stdout}{result.stderr}")
    finish()
memories = sorted(set(master for master in design.cells.values() if master.startswith("RM_IHPSG13")))
sources = [os.path.join(HERE, "scan_shift_tb.sv"), args.netlist, models]
sources += [os.path.join(sram, f"{memory}.v") for memory in memories]
sources += [os.path.join(sram, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
            os.path.join(sram, "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")]
absent = [source for source in sources if not os.path.isfile(source)]
if absent:
    fail(f"no {', '.join(absent)}")
    finish()
image = os.path.join(args.out, "scan_shift.vvp")
try:
    result = subprocess.run(["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "scan_shift_tb", "-o", image] + sources,
                            capture_output=True, text=True, timeout=args.timeout)
except subprocess.TimeoutExpired:
    fail(f"compilation took over {args.timeout} s")
    finish()
with open(os.path.join(args.out, "compile.log"), "w") as handle:
    handle.write(result.stdout + result.stderr)
if result.returncode != 0:
    fail(f"compilation failed, see {args.out}/compile.log: {(result.stdout + result.stderr).strip()[-500:]}")
    finish()

longest = max(length for length, _ in chains)
cycles = longest + args.extra_bits
try:
    result = subprocess.run(["vvp", "-n", image, f"+cycles={cycles}", f"+seed={args.seed}"],
                            capture_output=True, text=True, timeout=args.timeout)
except subprocess.TimeoutExpired:
    fail(f"simulation took over {args.timeout} s")
    finish()
with open(os.path.join(args.out, "simulation.log"), "w") as handle:
    handle.write(result.stdout + result.stderr)
if result.returncode != 0 or "SCAN DONE" not in result.stdout:
    fail(f"simulation did not finish, see {args.out}/simulation.log")
    finish()
sent = {}
seen = {}
for line in result.stdout.splitlines():
    match = re.match(r"SCAN chain (\d+) (in|out) ([01xz]+)$", line)
    if match:
        (sent if match.group(2) == "in" else seen)[int(match.group(1))] = match.group(3)
    elif line.startswith("SCAN") and line != "SCAN DONE":
        fail(f"unexpected simulation line: {line[:200]}")

# COMPARISON
# After its n-th shift edge a chain of length L shows the bit that went in
# before edge n - L + 1, so seen[k] must equal sent[k - L + 1] from k = L - 1.


def matches(bits_in, bits_out, delay, inverted):
    flip = {"0": "1", "1": "0"}
    for k in range(delay - 1, len(bits_out)):
        expected = bits_in[k - delay + 1]
        if (flip[expected] if inverted else expected) != bits_out[k]:
            return False
    return True


for chain, (length, inverted) in enumerate(chains):
    bits_in = sent.get(chain)
    bits_out = seen.get(chain)
    if bits_in is None or bits_out is None or len(bits_in) != cycles or len(bits_out) != cycles:
        fail(f"chain {chain}: the simulation printed no complete record")
        continue
    compared = cycles - length + 1
    wrong = sum(1 for k in range(length - 1, cycles)
                if bits_out[k] != ({"0": "1", "1": "0"}[bits_in[k - length + 1]] if inverted else bits_in[k - length + 1]))
    unknown = [bits_in[k - length + 1] for k in range(length - 1, cycles) if bits_out[k] in "xz"]
    line = f"chain {chain}: length {length}, {compared} bits compared, {wrong} wrong, {len(unknown)} unknown"
    if unknown:
        line += f" ({unknown.count('1')} where a 1 was sent)"
    if wrong:
        observed = [delay for delay in range(1, cycles - args.extra_bits // 2)
                    if matches(bits_in, bits_out, delay, inverted)]
        line += f", pattern seen after {observed[0]} shifts" if observed else ", pattern never seen"
        fail(f"chain {chain}: {wrong} of {compared} bits wrong")
    print(line)
    report.append(line)
report.append(f"simulation {cycles} shift cycles, {time.time() - started:.0f} s")
finish()
