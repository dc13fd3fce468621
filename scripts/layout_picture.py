# openroad -python scripts/layout_picture.py DATABASE PNG [PATTERN]
# cell density in grey, macros in green, the signal pins in red, and the cells whose names match
# PATTERN in blue
import re
import struct
import sys
import zlib

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
die = block.getDieArea()

width = 1600
scale = width / die.dx()
height = int(die.dy() * scale) + 1
density = [[0.0] * width for _ in range(height)]
colour = [[None] * width for _ in range(height)]


def pixels(box):
    x0 = int((box.xMin() - die.xMin()) * scale)
    x1 = max(x0 + 1, int((box.xMax() - die.xMin()) * scale))
    y0 = int((die.yMax() - box.yMax()) * scale)
    y1 = max(y0 + 1, int((die.yMax() - box.yMin()) * scale))
    return range(max(y0, 0), min(y1, height)), range(max(x0, 0), min(x1, width))


pixel_area = (1 / scale) ** 2
marked = re.compile(sys.argv[3]) if len(sys.argv) > 3 else None
marks = 0
for inst in block.getInsts():
    box = inst.getBBox()
    rows, columns = pixels(box)
    if marked and marked.search(inst.getName()):
        marks += 1
        for y in rows:
            for x in columns:
                colour[y][x] = (30, 60, 220)
        continue
    if inst.getMaster().isBlock():
        for y in rows:
            for x in columns:
                colour[y][x] = (40, 110, 70)
        continue
    share = box.getDX() * box.getDY() / pixel_area / max(1, len(rows) * len(columns))
    for y in rows:
        for x in columns:
            density[y][x] += share

for term in block.getBTerms():
    if term.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in term.getBPins():
        for shape in pin.getBoxes():
            rows, columns = pixels(shape)
            for y in range(max(rows.start - 2, 0), min(rows.stop + 2, height)):
                for x in range(max(columns.start - 2, 0), min(columns.stop + 2, width)):
                    colour[y][x] = (200, 30, 30)

raw = bytearray()
for y in range(height):
    raw.append(0)
    for x in range(width):
        if colour[y][x]:
            raw.extend(colour[y][x])
        else:
            level = 255 - int(min(1.0, density[y][x]) * 200)
            raw.extend((level, level, level))


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


if marked and not marks:
    sys.exit(f"layout_picture: no cell matches {sys.argv[3]}")
with open(sys.argv[2], "wb") as picture:
    picture.write(b"\x89PNG\r\n\x1a\n")
    picture.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    picture.write(chunk(b"IDAT", zlib.compress(bytes(raw), 9)))
    picture.write(chunk(b"IEND", b""))
