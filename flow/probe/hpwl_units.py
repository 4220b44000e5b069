"""Half-perimeter wirelength of a database's nets, summed by the unit of each driver.

usage: openroad -python -no_init -exit flow/probe/hpwl_units.py DATABASE.odb
Supply nets and nets of one pin are left out; a net without a driver counts under
'top'. A database with no net counted fails, so a foreign file never reads as zero.
"""
import collections
import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
length = collections.Counter()
count = collections.Counter()
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    boxes = [iterm.getBBox() for iterm in net.getITerms()]
    boxes += [bterm.getBBox() for bterm in net.getBTerms()]
    if len(boxes) < 2:
        continue
    unit = "top"
    for iterm in net.getITerms():
        if iterm.isOutputSignal() and "/" in iterm.getInst().getName():
            unit = iterm.getInst().getName().split("/")[0]
    key = (unit, "clock" if net.getSigType() == "CLOCK" else "signal")
    width = max(box.xMax() for box in boxes) - min(box.xMin() for box in boxes)
    height = max(box.yMax() for box in boxes) - min(box.yMin() for box in boxes)
    length[key] += (width + height) / dbu
    count[key] += 1
if not count:
    sys.exit("hpwl_units: no net counted in " + sys.argv[1])
for key in sorted(length):
    print("%-16s %-6s %6d nets %10.0f um" % (key[0], key[1], count[key], length[key]))
print("all %d nets %.0f um" % (sum(count.values()), sum(length.values())))
