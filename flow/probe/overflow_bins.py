"""Bins the overflow of a global-route congestion report on a coarse grid.

usage: python3 flow/probe/overflow_bins.py congestion.rpt [BIN_X_UM [BIN_Y_UM]]
Each overflowed global-route cell adds its overflow to the bin of its centre. A report
with no parsed cell fails, so an empty or foreign file is never read as zero.
"""
import collections
import re
import sys

path = sys.argv[1]
bin_x = float(sys.argv[2]) if len(sys.argv) > 2 else 200.0
bin_y = float(sys.argv[3]) if len(sys.argv) > 3 else 100.0
bins = collections.Counter()
overflow = None
cells = 0
with open(path) as report:
    for line in report:
        match = re.search(r"overflow:(\d+)", line)
        if match:
            overflow = int(match.group(1))
        match = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
        if match and overflow is not None:
            x = (float(match.group(1)) + float(match.group(3))) / 2
            y = (float(match.group(2)) + float(match.group(4))) / 2
            bins[(int(y // bin_y), int(x // bin_x))] += overflow
            cells += 1
            overflow = None
if not cells:
    with open(path) as report:
        if report.read().strip():
            sys.exit(f"{path}: no overflowed cell parsed")
print("total overflow", sum(bins.values()), "in", cells, "global-route cells")
columns = range(0, max((k[1] for k in bins), default=0) + 1)
print("y\\x   " + " ".join("%5d" % (x * bin_x) for x in columns))
for row in sorted({k[0] for k in bins}, reverse=True):
    print("%5d " % (row * bin_y) + " ".join("%5s" % bins.get((row, x), "") for x in columns))
