#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("pins", help="pins.txt of the pin-access trial")
parser.add_argument("definition", help="the trial's routed DEF")
args = parser.parse_args()

# ROUTE POINTS
# Every point of a net's routing in the DEF: wire ends and via places.
with open(args.definition) as stream:
    text = stream.read()
if "\nNETS" not in text or "END NETS" not in text:
    sys.exit(f"{args.definition} has no NETS section")
nets = text[text.index("\nNETS"):text.index("END NETS")]
points = {}
for statement in nets.split(";"):
    name = re.search(r"-\s+(\S+)", statement)
    if not name:
        continue
    found = []
    for segment in re.split(r"\+ ROUTED|\+ FIXED|NEW", statement)[1:]:
        last = None
        for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", segment):
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            found.append((x, y))
            last = (x, y)
    points[name.group(1).replace("\\", "")] = found

# PINS
# A pin counts as reached when a wire end or via of its net lies on it, or
# within 0.2 um beyond its edge in x, where a jog leaves it.
reached = 0
missed = []
idle = 0
with open(args.pins) as stream:
    for line in stream:
        fields = line.split()
        if len(fields) == 3 and fields[2] == "unconnected":
            idle += 1
            continue
        if len(fields) != 8:
            sys.exit(f"unparsed line in {args.pins}: {line.strip()}")
        macro, pin, net = fields[:3]
        x1, y1, x2, y2, pins = (int(value) for value in fields[3:])
        if pins < 2:
            idle += 1
            continue
        if any(x1 - 200 <= x <= x2 + 200 and y1 <= y <= y2 for x, y in points.get(net.replace("\\", ""), [])):
            reached += 1
        else:
            missed.append(f"{macro}/{pin} ({net})")

print(f"pins reached by their net's route: {reached}; not reached: {len(missed)}; unconnected or alone on their net: {idle}")
for name in missed[:20]:
    print(f"  not reached: {name}")
sys.exit(1 if missed or not reached else 0)
