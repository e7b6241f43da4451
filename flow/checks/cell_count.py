#!/usr/bin/env python3
import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("stat", help="stat -json output of synthesis")
parser.add_argument("--open-blocks", type=int, required=True)
args = parser.parse_args()

with open(args.stat) as file:
    modules = json.load(file)["modules"]

top = modules.get("\\gaur_bte")
if top is None:
    sys.exit("cell_count: no gaur_bte module in " + args.stat)

# PER MODULE
rows = []
for name, module in modules.items():
    if name == "\\gaur_bte":
        continue
    types = module["num_cells_by_type"]
    macros = sum(count for cell, count in types.items() if cell.startswith("RM_IHPSG13"))
    flops = sum(count for cell, count in types.items() if "_dfrbp" in cell or "_sdf" in cell)
    buffers = sum(count for cell, count in types.items() if cell.startswith(("sg13g2_buf", "sg13g2_tie")))
    rows.append((name.lstrip("\\"), module["num_cells"] - macros, flops, buffers, module["area"]))
types = top["num_cells_by_type"]
own = sum(count for cell, count in types.items() if cell.startswith("sg13g2_"))
rows.append(("gaur_bte (top only)", own, 0, 0, 0.0))

width = max(len(row[0]) for row in rows)
print(f"OPEN_BLOCKS = {args.open_blocks}")
print(f"{'module':<{width}}  {'cells':>7}  {'flops':>6}  {'buffers':>7}  {'area_um2':>10}")
for name, cells, flops, buffers, area in sorted(rows, key=lambda row: -row[1]):
    print(f"{name:<{width}}  {cells:>7}  {flops:>6}  {buffers:>7}  {area:>10.0f}")

# TOTAL
total_cells = sum(row[1] for row in rows)
total_flops = sum(row[2] for row in rows)
total_area = sum(row[4] for row in rows)
print(f"{'total':<{width}}  {total_cells:>7}  {total_flops:>6}  {'':>7}  {total_area:>10.0f}")
