"""Feed points of the block's TopMetal1 straps under the chip's TopMetal2 grid, as a [power] table.

openroad -python -exit flow/power_sources.py DATABASE.odb PITCH WIDTH

The chip grid is taken as TopMetal2 straps running east-west across the block, VDD and VSS
alternating, PITCH um from one strap of a rail to the next and WIDTH um wide, with the first
VDD strap centred a quarter pitch above the die's south edge and each VSS strap half a pitch
above its VDD strap. Each crossing of a strap with a TopMetal1 strap of its own net is a point.
"""
import sys

import odb

database, pitch, width = sys.argv[1], float(sys.argv[2]), float(sys.argv[3])
db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
height = die.dy() / dbu

# the TopMetal1 straps of each net, as x spans with their y extent
straps = {"VDD": [], "VSS": []}
for name in straps:
    for swire in block.findNet(name).getSWires():
        for box in swire.getWires():
            if box.isVia() or box.getTechLayer().getName() != "TopMetal1":
                continue
            if box.getDY() > box.getDX():
                straps[name].append((box.xMin() / dbu, box.xMax() / dbu, box.yMin() / dbu, box.yMax() / dbu))

lines = ["[power]"]
for offset, name in ((0.25, "VDD"), (0.75, "VSS")):
    points = []
    y = offset * pitch
    while y + width / 2 <= height:
        for x0, x1, y0, y1 in sorted(straps[name]):
            if y0 <= y <= y1:
                points.append(f'["TopMetal1", {(x0 + x1) / 2:.2f}, {y:.2f}]')
        y += pitch
    if not points:
        sys.exit(f"no TopMetal1 strap of {name} under the chip grid")
    lines.append(f"sources.{name} = [")
    lines += ["  " + ", ".join(points[i:i + 6]) + "," for i in range(0, len(points), 6)]
    lines.append("]")
print("\n".join(lines))
