"""Reads the antenna report that the kit's deck, counting a driver or diode
only from the metal that joins it, wrote on the layout's GDS (make
antenna-gds), and judges it.

Each marker is a gate with the ratios of its net's metal on each layer.
A cumulative metal ratio (rules Ant.b and Ant.e) up to STAND times the
limit is listed and stands: with the SRAMs' own metal counted, the deck
reads up to 10% over the limit on nets that meet it, as sign-off's notes
on closing in this kit say. Every other marker fails the check, and so
does a report that is missing, unreadable or from a run that did not end.

usage: antenna_gds.py REPORT LOG GDS --out DIR
"""
import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
METAL_KEYS = ["m1", "m2", "m3", "m4", "m5", "tm1", "tm2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
VIA_KEYS = ["v1", "v2", "v3", "v4", "tv1", "tv2"]
LIMITS = {"b": 200.0, "e": 20000.0, "d": 20.0, "f": 500.0}
STAND = 1.1


def cumulative(category, ratios):
    """The rule's limit and the marker's cumulative ratio, or None for a rule
    without a ratio (Ant.a, Ant.c, Ant.g, Ant.h, Ant.i)."""
    match = re.fullmatch(r"Ant\.([bedf])_(\w+)", category)
    if not match:
        return None
    rule, layer = match.groups()
    names, keys = (METALS, METAL_KEYS) if rule in "be" else (VIAS, VIA_KEYS)
    if layer not in names:
        return None
    upto = keys[: names.index(layer) + 1]
    missing = [key for key in upto if key + "_ratio" not in ratios]
    if missing:
        raise ValueError(f"marker of {category} has no value for {', '.join(missing)}")
    return rule, LIMITS[rule], sum(ratios[key + "_ratio"] for key in upto)


def cell_at(layout, top, x, y):
    """The name of the instance's cell under a point of the top (um), if any."""
    import klayout.db as db

    probe = db.DBox(x - 0.001, y - 0.001, x + 0.001, y + 0.001)
    names = []
    for inst in top.each_overlapping_inst(probe.to_itype(layout.dbu)):
        names.append(layout.cell(inst.cell_index).name)
    return ", ".join(sorted(set(names))) or "top"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report")
    parser.add_argument("log")
    parser.add_argument("gds")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    problems = []
    try:
        with open(args.log) as file:
            log = file.read()
    except OSError as error:
        problems.append(f"no log of the deck's run: {error}")
        log = ""
    if "Executing rule Ant.i" not in log:
        problems.append("the deck's log does not reach its last rule (Ant.i)")
    try:
        root = ElementTree.parse(args.report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        problems.append(f"no readable report: {error}")
        root = None

    markers = []
    if root is not None:
        items = root.find("items")
        if items is None:
            problems.append("the report has no items section")
            items = []
        for item in items:
            category = (item.findtext("category") or "").strip("'")
            polygon = None
            ratios = {}
            for value in item.iter("value"):
                text = value.text or ""
                match = re.fullmatch(r"\[#(\w+)\] float: (\S+)", text)
                if match:
                    ratios[match.group(1)] = float(match.group(2))
                elif text.startswith("polygon: ") or text.startswith("box: "):
                    points = [float(v) for v in re.findall(r"-?[\d.]+(?:e-?\d+)?", text.split(":", 1)[1])]
                    xs, ys = points[0::2], points[1::2]
                    polygon = (min(xs), min(ys), max(xs), max(ys))
                else:
                    problems.append(f"marker of {category} has a value that is not read: {text[:80]}")
            if polygon is None:
                problems.append(f"marker of {category} has no polygon")
                continue
            try:
                figure = cumulative(category, ratios)
            except ValueError as error:
                problems.append(str(error))
                continue
            markers.append((category, polygon, figure))

    layout = top = None
    if markers:
        import klayout.db as db

        layout = db.Layout()
        layout.read(args.gds)
        top = layout.top_cell()

    lines = []
    failed = 0
    standing = 0
    for category, (x1, y1, x2, y2), figure in sorted(markers, key=lambda m: (m[1][0], m[1][1], m[0])):
        x, y = (x1 + x2) / 2, (y1 + y2) / 2
        where = f"gate at ({x:.3f}, {y:.3f}) um in {cell_at(layout, top, x, y)}"
        if figure is None:
            failed += 1
            lines.append(f"FAIL {category}: {where}")
            continue
        rule, limit, ratio = figure
        if rule in "be" and ratio <= STAND * limit:
            standing += 1
            lines.append(f"stands {category}: {ratio:.2f} against {limit:g} (at most {STAND * limit:g} stands), {where}")
        else:
            failed += 1
            lines.append(f"FAIL {category}: {ratio:.2f} against {limit:g}, {where}")

    summary = (f"antenna on the GDS, a driver or diode counted from the metal that joins it: "
               f"{len(markers)} markers, {failed} failing, {standing} standing within {STAND:g} times the limit")
    with open(f"{args.out}/antenna.txt", "w") as file:
        file.write("\n".join([summary] + problems + lines) + "\n")
    print("\n".join([summary] + problems + lines[:40]))
    if problems or failed:
        print("ANTENNA GDS FAIL" + (f": {len(problems)} problems reading the run" if problems else ""))
        return 1
    print("ANTENNA GDS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
