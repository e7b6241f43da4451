#!/usr/bin/env python3
import glob
import os
import re
import sys

# Markers by rule from the deck's report databases, leaving out those within
# 2 um of the window's edge, where the clip cuts shapes.
folder, *window = sys.argv[1:]
x1, y1, x2, y2 = (float(value) for value in window)
reports = glob.glob(os.path.join(folder, "*.lyrdb"))
if not reports:
    sys.exit(f"no deck reports in {folder}")
counts = {}
edge = 0
for report in reports:
    with open(report) as stream:
        text = stream.read()
    for item in re.findall(r"<item>(.*?)</item>", text, re.S):
        rule = re.search(r"<category>'?([^<']+)'?</category>", item)
        values = re.findall(r"(-?\d+\.?\d*),(-?\d+\.?\d*)", item)
        if not rule:
            sys.exit(f"unparsed marker in {report}")
        xs = [float(x) for x, y in values]
        ys = [float(y) for x, y in values]
        if xs and (min(xs) < x1 + 2 or max(xs) > x2 - 2 or min(ys) < y1 + 2 or max(ys) > y2 - 2):
            edge += 1
            continue
        counts[rule.group(1)] = counts.get(rule.group(1), 0) + 1
for rule, count in sorted(counts.items()):
    print(f"{rule:24s} {count}")
print(f"markers inside the window: {sum(counts.values())}; at its clipped edge: {edge}")
sys.exit(1 if counts else 0)
