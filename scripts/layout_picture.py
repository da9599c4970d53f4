"""Small PNG of a database for the run records: macros, blocks and standard-cell density.

openroad -python -exit scripts/layout_picture.py DATABASE.odb PICTURE.png [WIDTH_PX [MARKED.txt]]

MARKED.txt lists cells to ring in red, one 'cell NAME' line each (the spare groups' tie cells, for example).
"""
import struct
import sys
import zlib

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
unit = block.getDbUnitsPerMicron()
die = block.getDieArea()
width = int(sys.argv[3]) if len(sys.argv) > 3 else 900
scale = width / (die.xMax() - die.xMin())
height = max(1, int((die.yMax() - die.yMin()) * scale))

# standard-cell area per pixel, and macros drawn over it
density = [[0.0] * width for _ in range(height)]
macros = []
for inst in block.getInsts():
    box = inst.getBBox()
    if inst.getMaster().isBlock():
        macros.append(box)
        continue
    x = min(width - 1, int((box.xMin() - die.xMin()) * scale))
    y = min(height - 1, int((box.yMin() - die.yMin()) * scale))
    density[y][x] += (box.xMax() - box.xMin()) * (box.yMax() - box.yMin()) * scale * scale

# averaged over tiles of a few pixels, so that the shade reads as utilization
tile = 5
pixels = [[(255, 255, 255)] * width for _ in range(height)]
for y in range(height):
    for x in range(width):
        ty = y - y % tile
        tx = x - x % tile
        area = sum(density[j][i] for j in range(ty, min(height, ty + tile)) for i in range(tx, min(width, tx + tile)))
        level = min(1.0, area / (tile * tile))
        if level > 0:
            shade = int(255 - 200 * level)
            pixels[y][x] = (shade, shade, 255)

for box in macros:
    x0 = int((box.xMin() - die.xMin()) * scale)
    x1 = min(width - 1, int((box.xMax() - die.xMin()) * scale))
    y0 = int((box.yMin() - die.yMin()) * scale)
    y1 = min(height - 1, int((box.yMax() - die.yMin()) * scale))
    for y in range(y0, y1 + 1):
        for x in range(x0, x1 + 1):
            edge = x in (x0, x1) or y in (y0, y1)
            pixels[y][x] = (40, 40, 40) if edge else (170, 170, 170)

# marked cells
if len(sys.argv) > 4:
    with open(sys.argv[4]) as listing:
        names = [line.split(None, 1)[1].strip() for line in listing if line.startswith("cell ")]
    for name in names:
        inst = block.findInst(name)
        if inst is None:
            sys.exit(f"no cell {name} in {sys.argv[1]}")
        box = inst.getBBox()
        cx = int(((box.xMin() + box.xMax()) / 2 - die.xMin()) * scale)
        cy = int(((box.yMin() + box.yMax()) / 2 - die.yMin()) * scale)
        for radius in (6, 7):
            for d in range(-radius, radius + 1):
                for x, y in ((cx + d, cy - radius), (cx + d, cy + radius), (cx - radius, cy + d), (cx + radius, cy + d)):
                    if 0 <= x < width and 0 <= y < height:
                        pixels[y][x] = (220, 0, 0)

# die edge
for x in range(width):
    pixels[0][x] = pixels[height - 1][x] = (0, 0, 0)
for y in range(height):
    pixels[y][0] = pixels[y][width - 1] = (0, 0, 0)

# PNG rows run north to south
raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in reversed(pixels))


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(sys.argv[2], "wb") as picture:
    picture.write(b"\x89PNG\r\n\x1a\n")
    picture.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    picture.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    picture.write(chunk(b"IEND", b""))
print(f"{sys.argv[2]}: {width} x {height} px, {len(macros)} macros")
