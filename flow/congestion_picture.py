"""Congestion picture: macros, keep-outs, cells coloured by unit and the overflowed global-route cells. Run as openroad -python flow/congestion_picture.py DB CONGESTION_REPORT PNG."""

import re
import struct
import sys
import zlib

import numpy
import odb

WIDTH_PIXELS = 1100

# COLOURS
UNITS = [
    ("u_lane0", (230, 120, 40)),
    ("u_lane1", (250, 170, 90)),
    ("u_lane2", (180, 90, 20)),
    ("u_lane3", (255, 210, 150)),
    ("u_window", (240, 200, 40)),
    ("u_linestore", (200, 60, 60)),
    ("u_merge", (60, 150, 220)),
    ("u_confirm/g_bank", (0, 90, 40)),
    ("u_confirm", (70, 180, 90)),
    ("u_frame", (150, 90, 200)),
    ("u_regs", (200, 100, 180)),
    ("u_input", (40, 200, 200)),
    ("u_output", (120, 200, 60)),
]
OTHER = (150, 150, 150)
MACRO = (70, 70, 90)
CHANNEL = (215, 215, 235)
KEEP_OUT = (190, 190, 190)
CORE = (235, 235, 235)
OVERFLOW = (0, 0, 0)
OVERFLOW_HIGH = (255, 0, 0)


def colour_of(name):
    for prefix, colour in UNITS:
        if name.startswith(prefix):
            return colour
    return OTHER


def write_png(path, pixels):
    height, width, _ = pixels.shape
    rows = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 6)) + chunk(b"IEND", b""))


database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
scale = WIDTH_PIXELS / die.dx()
height_pixels = int(die.dy() * scale) + 1
pixels = numpy.full((height_pixels, WIDTH_PIXELS, 3), CORE, dtype=numpy.uint8)


def fill(x1, y1, x2, y2, colour):
    left = int(x1 * scale)
    right = max(int(x2 * scale), left + 1)
    top = height_pixels - 1 - int(y2 * scale)
    bottom = max(height_pixels - 1 - int(y1 * scale), top + 1)
    pixels[max(top, 0):bottom, max(left, 0):right] = colour


# LAYOUT
for blockage in block.getBlockages():
    box = blockage.getBBox()
    fill(box.xMin(), box.yMin(), box.xMax(), box.yMax(), CHANNEL if blockage.isSoft() else KEEP_OUT)
for inst in block.getInsts():
    box = inst.getBBox()
    master = inst.getMaster()
    if master.isBlock():
        fill(box.xMin(), box.yMin(), box.xMax(), box.yMax(), MACRO)
    elif "tapvpwrvgnd" not in master.getName():
        fill(box.xMin(), box.yMin(), box.xMax(), box.yMax(), colour_of(inst.getName()))

# OVERFLOW
# One mark per overflowed global-route cell, red where three or more tracks are missing.
overflow = 0
marks = 0
with open(sys.argv[2]) as report:
    for line in report:
        found = re.search(r"overflow:(\d+)", line)
        if found:
            overflow = int(found.group(1))
        found = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
        if found:
            x1, y1, x2, y2 = (float(value) * dbu for value in found.groups())
            x = (x1 + x2) / 2
            y = (y1 + y2) / 2
            size = 2 / scale
            fill(x - size, y - size, x + size, y + size, OVERFLOW_HIGH if overflow >= 3 else OVERFLOW)
            marks += 1

write_png(sys.argv[3], pixels)
print(f"wrote {sys.argv[3]} ({WIDTH_PIXELS} x {height_pixels}), {marks} overflowed cells")
