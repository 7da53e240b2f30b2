"""Small picture of a placed block: cell density, macros, keep-out, spare groups and pins.

Run inside OpenROAD's Python: openroad -python -exit flow/layout_image.py placed.odb placed.png
"""
import struct
import sys
import zlib

import odb

odb_file, png_file = sys.argv[1], sys.argv[2]
db = odb.dbDatabase.create()
odb.read_db(db, odb_file)
block = db.getChip().getBlock()
die = block.getDieArea()
width = 900
scale = width / die.dx()
height = int(die.dy() * scale) + 1
fill = [[0.0] * width for _ in range(height)]
paint = {}


def pixels(box):
    x0 = int((box.xMin() - die.xMin()) * scale)
    x1 = max(x0 + 1, int((box.xMax() - die.xMin()) * scale))
    y0 = int((box.yMin() - die.yMin()) * scale)
    y1 = max(y0 + 1, int((box.yMax() - die.yMin()) * scale))
    for y in range(max(0, y0), min(height, y1)):
        for x in range(max(0, x0), min(width, x1)):
            yield x, height - 1 - y


pixel_area = (1 / scale) ** 2
for inst in block.getInsts():
    box = inst.getBBox()
    if inst.getMaster().isBlock():
        for xy in pixels(box):
            paint[xy] = (150, 150, 160)
        continue
    area = (box.xMax() - box.xMin()) * (box.yMax() - box.yMin()) / pixel_area
    points = list(pixels(box))
    for x, y in points:
        fill[y][x] += area / len(points)
for blockage in block.getBlockages():
    for xy in pixels(blockage.getBBox()):
        paint[xy] = (210, 30, 30)
for inst in block.getInsts():
    if inst.getName().startswith("spare_") and inst.getMaster().getName().startswith("sg13g2_sdf"):
        box = inst.getBBox()
        cx, cy = (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2
        x, y = int((cx - die.xMin()) * scale), height - 1 - int((cy - die.yMin()) * scale)
        for dx in (-1, 0, 1):
            for dy in (-1, 0, 1):
                if 0 <= x + dx < width and 0 <= y + dy < height:
                    paint[(x + dx, y + dy)] = (20, 150, 40)
for bterm in block.getBTerms():
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            x = min(width - 1, int((box.xMin() - die.xMin()) * scale))
            y = min(height - 1, height - 1 - int((box.yMin() - die.yMin()) * scale))
            for dx in (-1, 0, 1):
                for dy in (-1, 0, 1):
                    if 0 <= x + dx < width and 0 <= y + dy < height:
                        paint[(x + dx, y + dy)] = (0, 0, 0)

rows = []
for y in range(height):
    row = bytearray([0])
    for x in range(width):
        if (x, y) in paint:
            row += bytes(paint[(x, y)])
        else:
            level = min(1.0, fill[y][x])
            row += bytes((int(255 - 190 * level), int(255 - 150 * level), 255))
    rows.append(bytes(row))


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


with open(png_file, "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n")
    out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    out.write(chunk(b"IDAT", zlib.compress(b"".join(rows), 9)))
    out.write(chunk(b"IEND", b""))
