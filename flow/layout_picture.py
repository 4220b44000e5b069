"""Layout picture: macros, and standard cells coloured by unit. Run as openroad -python flow/layout_picture.py DB PNG."""

import struct
import sys
import zlib

import numpy
import odb

WIDTH_PIXELS = 1100

# UNIT COLOURS
UNITS = [
    ("u_lane", (230, 120, 40)),
    ("u_window", (240, 200, 40)),
    ("u_linestore", (200, 60, 60)),
    ("u_merge", (60, 150, 220)),
    ("u_confirm", (70, 180, 90)),
    ("u_frame", (150, 90, 200)),
    ("u_regs", (200, 100, 180)),
    ("u_input", (40, 200, 200)),
    ("u_output", (120, 200, 60)),
]
OTHER = (150, 150, 150)
MACRO = (70, 70, 90)
BACKGROUND = (255, 255, 255)
CORE = (235, 235, 235)


def colour_of(name):
    for prefix, colour in UNITS:
        if name.startswith(prefix):
            return colour
    return OTHER


def write_png(path, pixels):
    height, width, _ = pixels.shape
    rows = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
die = block.getDieArea()
scale = WIDTH_PIXELS / die.dx()
height_pixels = int(die.dy() * scale) + 1
pixels = numpy.zeros((height_pixels, WIDTH_PIXELS, 3), dtype=numpy.uint8)
pixels[:, :] = BACKGROUND


def fill(box, colour):
    x0 = int((box.xMin() - die.xMin()) * scale)
    x1 = max(x0 + 1, int((box.xMax() - die.xMin()) * scale))
    y0 = int((box.yMin() - die.yMin()) * scale)
    y1 = max(y0 + 1, int((box.yMax() - die.yMin()) * scale))
    pixels[height_pixels - y1:height_pixels - y0, x0:x1] = colour


fill(block.getCoreArea(), CORE)

# CELLS AND MACROS
for instance in block.getInsts():
    master = instance.getMaster()
    if master.isFiller() or master.getType() in ("CORE_WELLTAP", "CORE_SPACER"):
        continue
    if master.isBlock():
        fill(instance.getBBox(), MACRO)
    else:
        fill(instance.getBBox(), colour_of(instance.getName()))

write_png(sys.argv[2], pixels)
print(f"wrote {sys.argv[2]} ({WIDTH_PIXELS} x {height_pixels})")
