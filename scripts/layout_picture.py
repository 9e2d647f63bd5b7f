# -----------------------------------------------------------------------------
# layout_picture.py    placement picture coloured by unit
# -----------------------------------------------------------------------------
"""Run as: openroad -python -exit scripts/layout_picture.py DATABASE PICTURE.png"""

import struct
import sys
import zlib

import odb

WIDTH = 900

UNITS = {
    "u_loop":       (214, 96, 77),
    "u_media_link": (67, 147, 195),
    "u_intake":     (120, 180, 90),
    "u_host_link":  (240, 190, 60),
    "u_regs":       (150, 110, 190),
}
OTHER = (150, 150, 150)
MACRO = (60, 60, 60)
CORE = (236, 236, 236)
OUTSIDE = (255, 255, 255)


def write_png(path, pixels, width, height):
    rows = b"".join(b"\0" + bytes(value for pixel in pixels[y * width:(y + 1) * width] for value in pixel) for y in range(height))
    chunk = lambda kind, data: struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
die = block.getDieArea()
scale = WIDTH / die.dx()
height = int(die.dy() * scale) + 1
pixels = [OUTSIDE] * (WIDTH * height)


def paint(box, colour):
    x0 = int((box.xMin() - die.xMin()) * scale)
    x1 = max(x0 + 1, int((box.xMax() - die.xMin()) * scale))
    y0 = int((die.yMax() - box.yMax()) * scale)
    y1 = max(y0 + 1, int((die.yMax() - box.yMin()) * scale))
    for y in range(max(0, y0), min(height, y1)):
        for x in range(max(0, x0), min(WIDTH, x1)):
            pixels[y * WIDTH + x] = colour


# core rows
for row in block.getRows():
    paint(row.getBBox(), CORE)

# standard cells by top-level instance, macros on top
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or master.getType() in ("CORE_WELLTAP", "ENDCAP", "CORE_SPACER"):
        continue
    prefix = inst.getName().split(".")[0]
    paint(inst.getBBox(), UNITS.get(prefix, OTHER))

for inst in block.getInsts():
    if inst.getMaster().isBlock():
        paint(inst.getBBox(), MACRO)

write_png(sys.argv[2], pixels, WIDTH, height)
