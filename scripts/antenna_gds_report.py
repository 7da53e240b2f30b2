#!/usr/bin/env python3
"""Reads the strict antenna deck's report (scripts/check_antenna_gds.sh) on a GDS.

A gate whose cumulative metal ratio (Ant.b) is over --tolerance fails and one from 200 to that
is listed as a note. An item of any other rule, a missing category or an unread ratio fails,
since the deck then did not run as this check expects.
"""
import argparse
import re
import sys

import klayout.rdb as rdb

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
# the value that each cumulative rule compares, as the deck names it
METAL_SUMS = dict(zip(METALS, ["m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4", "sum_m1_m5",
                               "sum_m1_tm1", "sum_m1_tm2"]))
VIA_SUMS = dict(zip(VIAS, ["sum_v1", "sum_v1_v2", "sum_v1_v3", "sum_v1_v4", "sum_v1_tv1",
                           "sum_v1_tv2"]))
EXPECTED = (["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"]
            + [f"Ant.{rule}_{m}" for m in METALS for rule in "be"]
            + [f"Ant.{rule}_{v}" for v in VIAS for rule in "df"])


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def def_instances(path, sizes):
    """Instance outlines in um from a DEF's COMPONENTS section."""
    text = open(path).read()
    dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S)
    if not section:
        sys.exit("FAIL antenna: no COMPONENTS section in " + path)
    outlines = []
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          entry, re.S)
        if not match:
            continue
        name, master, x, y, orient = match.groups()
        if master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("R90", "R270", "MXR90", "MYR90"):
            width, height = height, width
        x0, y0 = int(x) / dbu, int(y) / dbu
        outlines.append((x0, y0, x0 + width, y0 + height, name.replace("\\", ""), master))
    return outlines


def holder(outlines, x, y):
    best = None
    for x0, y0, x1, y1, name, master in outlines:
        if x0 <= x <= x1 and y0 <= y <= y1:
            area = (x1 - x0) * (y1 - y0)
            if best is None or area < best[0]:
                best = (area, name, master)
    return f"{best[1]} ({best[2]})" if best else "no instance"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="the deck's lyrdb")
    parser.add_argument("--def", dest="def_path", help="the final DEF, to name the instances")
    parser.add_argument("--lef", action="append", default=[], help="LEF files for cell sizes")
    parser.add_argument("--limit", type=float, default=200.0, help="the deck's cumulative metal ratio limit")
    parser.add_argument("--tolerance", type=float, default=220.0,
                        help="the largest ratio that may stand: a gate up to it is listed, not failed")
    args = parser.parse_args()

    db = rdb.ReportDatabase()
    db.load(args.report)
    categories = {cat.name(): cat for cat in db.each_category()}
    missing = [name for name in EXPECTED if name not in categories]
    if missing:
        print(f"FAIL antenna: the report lacks the deck's categories {' '.join(missing)}")
        return 1
    outlines = def_instances(args.def_path, lef_sizes(args.lef)) if args.def_path else []

    # A gate over the limit on one layer is over it on every layer above, since the ratios add
    # up; each gate is printed once, with the first layer and the largest ratio.
    gates = {}
    unread = 0
    others = 0
    for name in EXPECTED:
        cat = categories[name]
        for item in db.each_item_per_category(cat.rdb_id()):
            values = {}
            box = None
            for value in item.each_value():
                tag = db.tag_name(value.tag_id) if value.tag_id else ""
                text = str(value)
                if tag:
                    values[tag] = float(text.split(":", 1)[1])
                elif text.startswith("polygon:"):
                    points = [tuple(map(float, p.split(","))) for p in
                              text.split("(", 1)[1].rstrip(")").split(";")]
                    xs = [p[0] for p in points]
                    ys = [p[1] for p in points]
                    box = (min(xs), min(ys), max(xs), max(ys))
            layer = name.split("_", 1)[1] if "_" in name else ""
            key = METAL_SUMS.get(layer) if name.startswith(("Ant.b", "Ant.e")) else \
                VIA_SUMS.get(layer) if name.startswith(("Ant.d", "Ant.f")) else None
            ratio = values.get(key) if key else None
            if box is None or (key and ratio is None):
                unread += 1
                print(f"FAIL antenna: an item of {name} without a readable gate or ratio")
                continue
            if not name.startswith("Ant.b"):
                others += 1
                print(f"FAIL antenna: {name} at ({(box[0] + box[2]) / 2:.2f}, {(box[1] + box[3]) / 2:.2f})"
                      f"{f' ratio {ratio:.1f}' if ratio is not None else ''}")
                continue
            gate = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            first, worst = gates.get(gate, (name, 0.0))
            gates[gate] = (first, max(worst, ratio))
    over = 0
    for (x, y), (first, ratio) in sorted(gates.items(), key=lambda g: -g[1][1]):
        where = holder(outlines, x, y) if outlines else "(no DEF given)"
        verdict = "FAIL" if ratio > args.tolerance else "NOTE"
        print(f"{verdict} antenna: ratio {ratio:.1f} from {first} at gate ({x:.2f}, {y:.2f}) in {where}")
        over += ratio > args.tolerance
    print(f"antenna: {len(gates)} gates at or over the limit of {args.limit:g}, {over} over {args.tolerance:g}; "
          f"{others} items of other rules")
    if over or others or unread:
        print(f"FAIL antenna: {over} gates over {args.tolerance:g}, {others} items of other rules, "
              f"{unread} items unread")
        return 1
    print(f"PASS antenna: no gate over {args.tolerance:g} and no item of another rule in the strict deck's "
          f"report ({len(EXPECTED)} categories)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
