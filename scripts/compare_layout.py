#!/usr/bin/env python3
# Layout comparison of two revisions: only metal and via layers may differ
import argparse
import collections
import os
import re
import sys
import time

import klayout.db as db

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1"]

parser = argparse.ArgumentParser()
parser.add_argument("before", help="GDS of the base revision")
parser.add_argument("after", help="GDS of the metal-only revision")
kit_tech = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.tech/klayout/tech")
parser.add_argument("--layer-map", default=os.path.join(kit_tech, "sg13g2.map"))
parser.add_argument("--layer-names", default=os.path.join(kit_tech, "sg13g2.lyp"))
parser.add_argument("--threads", type=int, default=4)
args = parser.parse_args()

# metal and via layers from the kit's map, with their pin, fill and text datatypes
metal_layers = set()
listed = set()
for line in open(args.layer_map):
    words = line.split()
    if len(words) != 4 or words[0].startswith("#"):
        continue
    name = words[1].split("/")[0] if words[0] == "NAME" else words[0]
    if name in METALS + VIAS:
        metal_layers.add((int(words[2]), int(words[3])))
        listed.add(name)
if listed != set(METALS + VIAS):
    sys.exit(f"compare_layout: {args.layer_map} has no entry for {sorted(set(METALS + VIAS) - listed)}")

layer_names = {}
properties = open(args.layer_names).read()
for name, layer, datatype in re.findall(r"<name>([^<]+)</name>\s*<source>(\d+)/(\d+)", properties):
    layer_names[(int(layer), int(datatype))] = name


def label(info):
    return f"{layer_names.get((info.layer, info.datatype), '')} {info.layer}/{info.datatype}".strip()


def read(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"compare_layout: {path} has {len(tops)} top cells")
    return layout, tops[0]


start = time.time()
before, before_top = read(args.before)
after, after_top = read(args.after)
if before.dbu != after.dbu:
    sys.exit(f"compare_layout: database units differ ({before.dbu} and {after.dbu})")
if before_top.name != after_top.name:
    sys.exit(f"compare_layout: top cells differ ({before_top.name} and {after_top.name})")
failures = []

# A cell that draws on metal and via layers alone is a via or a routing piece. Every other
# cell (standard cells, fill, SRAMs and their parts) is a device cell and must be placed alike.
def device_cells(layout, top):
    found = set()
    for index in top.called_cells() + [top.cell_index()]:
        cell = layout.cell(index)
        for layer in layout.layer_indexes():
            info = layout.get_info(layer)
            if (info.layer, info.datatype) in metal_layers:
                continue
            if not cell.begin_shapes_rec(layer).at_end():
                found.add(cell.name)
                break
    return found


def placements(layout, top, devices):
    table = {}
    for index in top.called_cells() + [top.cell_index()]:
        cell = layout.cell(index)
        if cell.name not in devices:
            continue
        children = collections.Counter()
        for instance in cell.each_inst():
            if instance.cell.name not in devices:
                continue
            array = (instance.na, instance.nb, str(instance.a), str(instance.b)) if instance.is_regular_array() else ()
            children[(instance.cell.name, str(instance.cplx_trans), array)] += 1
        table[cell.name] = children
    return table


before_devices = device_cells(before, before_top)
after_devices = device_cells(after, after_top)
before_placements = placements(before, before_top, before_devices)
after_placements = placements(after, after_top, after_devices)
for name in sorted(before_devices ^ after_devices):
    failures.append(f"device cell {name} is only in {args.before if name in before_devices else args.after}")
for name in sorted(before_devices & after_devices):
    gone = before_placements[name] - after_placements[name]
    new = after_placements[name] - before_placements[name]
    for (child, trans, array), count in list(gone.items())[:5]:
        failures.append(f"{name}: {count} x {child} at {trans} is missing in {args.after}")
    for (child, trans, array), count in list(new.items())[:5]:
        failures.append(f"{name}: {count} x {child} at {trans} is new in {args.after}")
    if len(gone) + len(new) > 10:
        failures.append(f"{name}: {sum(gone.values())} placements missing and {sum(new.values())} new in all")
placed = sum(before_placements[before_top.name].values())
print(f"placements: {len(before_devices)} device cells, {placed} placed in {before_top.name}, "
      f"{'identical' if not failures else 'different'}")

# Texts are compared cell by cell, which is exact while the device cells are placed alike,
# and far quicker than flattening the labels of every standard cell.
def local_texts(layout, top):
    found = collections.defaultdict(set)
    for index in top.called_cells() + [top.cell_index()]:
        cell = layout.cell(index)
        for layer in layout.layer_indexes():
            info = layout.get_info(layer)
            for shape in cell.shapes(layer).each(db.Shapes.STexts):
                found[(info.layer, info.datatype)].add((cell.name, shape.text.string, shape.text.x, shape.text.y))
    return found


before_texts = local_texts(before, before_top)
after_texts = local_texts(after, after_top)

# shapes per layer, flattened by region XOR in deep mode
store = db.DeepShapeStore()
store.threads = args.threads
layers = sorted({(info.layer, info.datatype) for layout in (before, after)
                 for info in (layout.get_info(index) for index in layout.layer_indexes())})
changed = []
for layer, datatype in layers:
    info = db.LayerInfo(layer, datatype)
    before_index = before.find_layer(info)
    after_index = after.find_layer(info)
    before_region = db.Region(before_top.begin_shapes_rec(before_index), store) if before_index is not None else db.Region()
    after_region = db.Region(after_top.begin_shapes_rec(after_index), store) if after_index is not None else db.Region()
    difference = (before_region ^ after_region).count()
    text_difference = len(before_texts[(layer, datatype)] ^ after_texts[(layer, datatype)])

    if difference == 0 and text_difference == 0:
        continue
    row = (label(info), before_region.count(), after_region.count(), difference, text_difference)
    changed.append(row)
    if (layer, datatype) not in metal_layers:
        failures.append(f"layer {label(info)} differs in {difference} polygons and {text_difference} texts")

# report
if changed:
    print(f"{'layer':<22} {'shapes before':>14} {'shapes after':>14} {'XOR polygons':>13} {'texts changed':>14}")
    for name, count_before, count_after, difference, text_difference in changed:
        print(f"{name:<22} {count_before:>14} {count_after:>14} {difference:>13} {text_difference:>14}")
print(f"layers: {len(layers)} compared, {len(changed)} changed, {time.time() - start:.0f} s")
for failure in failures:
    print(f"FAIL {failure}")
if failures:
    sys.exit(1)
metal_changed = [row[0] for row in changed]
print(f"PASS only metal and via layers differ: {', '.join(metal_changed) if metal_changed else 'none'}")
