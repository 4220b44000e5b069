#!/usr/bin/env python3
import argparse
import re
import sys

START = ".. pin order tables, written by make pin-table"
END = ".. end of the pin order tables"
EDGES = [
    ("west", "South to north, offsets from the south-west corner.", "receiver"),
    ("east", "South to north, offsets from the south-east corner.", "downstream stage"),
    ("south", "West to east, offsets from the south-west corner.", "APB and scan"),
]


class Fault(Exception):
    pass


def read_order(path):
    names = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("#"):
                names.append(line)
    return names


# LAYOUT READERS
# Each returns the die size and, for every signal pin, its layer and rectangle in um.
def read_def(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not section:
        raise Fault(f"{path}: no UNITS, DIEAREA or PINS section")
    scale = float(units.group(1))
    x1, y1, x2, y2 = (int(value) for value in die.groups())
    if (x1, y1) != (0, 0):
        raise Fault(f"{path}: the die does not start at the origin")
    pins = {}
    for statement in section.group(1).split(";"):
        tokens = statement.split()
        if len(tokens) < 2 or tokens[0] != "-":
            continue
        name = tokens[1]
        if "SPECIAL" in tokens or "POWER" in tokens or "GROUND" in tokens:
            continue
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if not layer or not place:
            raise Fault(f"{path}: pin {name} has no shape or is not placed")
        corners = [(int(layer.group(2)), int(layer.group(3))), (int(layer.group(4)), int(layer.group(5)))]
        turn = {
            "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
            "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
            "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
        }.get(place.group(3))
        if turn is None:
            raise Fault(f"{path}: pin {name} has orientation {place.group(3)}")
        origin_x, origin_y = int(place.group(1)), int(place.group(2))
        points = [turn(x, y) for x, y in corners]
        xs = [origin_x + x for x, _ in points]
        ys = [origin_y + y for _, y in points]
        rect = (min(xs) / scale, min(ys) / scale, max(xs) / scale, max(ys) / scale)
        pins[name] = (layer.group(1), rect)
    return x2 / scale, y2 / scale, pins


def read_lef(path):
    text = open(path).read()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        raise Fault(f"{path}: no SIZE")
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.groups()
        if not re.search(r"USE\s+SIGNAL", body):
            continue
        shape = re.search(r"LAYER\s+(\S+)\s*;\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", body)
        if not shape:
            raise Fault(f"{path}: pin {name} has no shape")
        pins[name] = (shape.group(1), tuple(float(value) for value in shape.groups()[1:]))
    return float(size.group(1)), float(size.group(2)), pins


# SIDES AND OFFSETS
def side_of(rect, width, height):
    x1, y1, x2, y2 = rect
    sides = [side for side, touches in (
        ("west", abs(x1) < 1e-6), ("east", abs(x2 - width) < 1e-6),
        ("south", abs(y1) < 1e-6), ("north", abs(y2 - height) < 1e-6)) if touches]
    return sides[0] if len(sides) == 1 else None


def offset_of(rect, side):
    x1, y1, x2, y2 = rect
    return (y1 + y2) / 2 if side in ("west", "east") else (x1 + x2) / 2


def number(value):
    text = f"{value:.2f}"
    return text if abs(float(text) - value) < 1e-6 else f"{value:.3f}"


def edge_rows(layout, west, east):
    width, height, pins = layout
    placed = {"west": [], "east": [], "south": [], "north": []}
    faults = []
    for name, (layer, rect) in pins.items():
        side = side_of(rect, width, height)
        if side is None:
            faults.append(f"pin {name} does not sit on exactly one edge")
            continue
        placed[side].append((offset_of(rect, side), name, layer))
    for side in placed:
        placed[side].sort()

    for side, order in (("west", west), ("east", east)):
        for name in order:
            if name not in pins:
                faults.append(f"pin {name} of the {side} list is missing in the design")
        names = [name for _, name, _ in placed[side]]
        if names != order:
            stray = [name for name in names if name not in order]
            if stray:
                faults.append(f"{side} edge holds pins that its list does not name: {' '.join(stray[:8])}")
            elif all(name in pins for name in order):
                faults.append(f"{side} edge pins are not in the order of its list")
    for _, name, _ in placed["south"]:
        if name in west or name in east:
            faults.append(f"pin {name} sits on the south edge")
    if placed["north"]:
        faults.append(f"north edge holds pins: {' '.join(name for _, name, _ in placed['north'][:8])}")
    if faults:
        raise Fault("\n".join(faults))
    return placed


# TABLES
def table(rows, side):
    header = ("Pin", "Side", "Layer", "Offset (um)")
    cells = [(f"``{name}``", side, layer, number(offset)) for offset, name, layer in rows]
    widths = [max(len(row[column]) for row in cells + [header]) for column in range(4)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in cells:
        lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def document(placed, width, height):
    lines = [
        START,
        "",
        "The tables below are generated by flow/pin_table.py from the pin lists and the final layout,",
        "and ``make pin-table`` writes them again. Each offset is the pin's centre along its edge, on a",
        f"die of {width:g} x {height:g} um.",
        "",
    ]
    for side, direction, neighbour in EDGES:
        lines.append(f"{side.capitalize()} edge ({neighbour}, {len(placed[side])} pins). {direction}")
        lines.append("")
        lines += table(placed[side], side)
        lines.append("")
    lines.append(END)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Pin order tables from a DEF or LEF of the block.")
    parser.add_argument("layout", help="the final DEF, or the block's LEF")
    parser.add_argument("--west", default="flow/pins_west.txt")
    parser.add_argument("--east", default="flow/pins_east.txt")
    parser.add_argument("--rst", help="document whose pin order tables are replaced")
    args = parser.parse_args()
    try:
        reader = read_lef if args.layout.endswith(".lef") else read_def
        width, height, pins = reader(args.layout)
        if not pins:
            raise Fault(f"{args.layout}: no signal pins")
        placed = edge_rows((width, height, pins), read_order(args.west), read_order(args.east))
        text = document(placed, width, height)
        if not args.rst:
            sys.stdout.write(text)
            return 0
        old = open(args.rst).read()
        begin = old.find(START)
        end = old.find(END)
        if begin < 0 or end < begin:
            raise Fault(f"{args.rst}: no place marked for the pin order tables")
        with open(args.rst, "w") as handle:
            handle.write(old[:begin] + text + old[end + len(END) + 1:])
        counts = ", ".join(f"{side} {len(placed[side])}" for side, _, _ in EDGES)
        print(f"pin_table: {counts} pins written to {args.rst}")
        return 0
    except (Fault, OSError) as fault:
        print(f"pin_table: {fault}", file=sys.stderr)
        print("pin_table: FAIL", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
