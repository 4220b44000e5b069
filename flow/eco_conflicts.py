"""Nets whose routed wires lie under the cells that an ECO placed or moved.

Run by the flow (flow/backend.mk) as `openroad -python flow/eco_conflicts.py DB CELLS OUT`.
DB is the ECO's database after legalization, CELLS a file with one new or moved cell name
a line, and OUT the file to write, one net name a line. A cell's pins and obstructions lie
on li1 and met1, so a met1 wire or a via1 of another net that crosses the cell's outline
(grown by the met1 spacing) shorts or crowds them: the detailed router then has to mend
every such wire, and in run rel-6 its ECO reroute started at 15,846 violations for 974
rerouted nets and had not converged after 14 iterations. Those nets lose their wires too.

It stops with an error when a named cell is missing, so a stale list never passes.
"""

import sys

import odb

GROW_UM = 0.14  # met1 spacing in the kit's rules
BIN_UM = 20.0


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: eco_conflicts.py DB CELLS OUT")
    db_path, cells_path, out_path = sys.argv[1:]
    db = odb.dbDatabase.create()
    odb.read_db(db, db_path)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    grow = round(GROW_UM * dbu)
    bin_size = round(BIN_UM * dbu)

    with open(cells_path) as handle:
        names = [line.strip() for line in handle if line.strip()]
    boxes = {}
    bins = {}
    for name in names:
        inst = block.findInst(name)
        if inst is None:
            sys.exit(f"eco_conflicts: {name} is not in {db_path}")
        box = inst.getBBox()
        rect = (box.xMin() - grow, box.yMin() - grow, box.xMax() + grow, box.yMax() + grow)
        boxes[name] = rect
        for bx in range(rect[0] // bin_size, rect[2] // bin_size + 1):
            for by in range(rect[1] // bin_size, rect[3] // bin_size + 1):
                bins.setdefault((bx, by), []).append(name)

    def crossed(x1, y1, x2, y2):
        for bx in range(x1 // bin_size, x2 // bin_size + 1):
            for by in range(y1 // bin_size, y2 // bin_size + 1):
                for name in bins.get((bx, by), ()):
                    r = boxes[name]
                    if x1 < r[2] and x2 > r[0] and y1 < r[3] and y2 > r[1]:
                        return name
        return None

    found = {}
    shapes = 0
    for net in block.getNets():
        if net.isSpecial():
            continue
        wire = net.getWire()
        if wire is None:
            continue
        own = {iterm.getInst().getName() for iterm in net.getITerms()}
        itr = odb.dbWirePathItr()
        itr.begin(wire)
        path = odb.dbWirePath()
        hit = None
        while hit is None and itr.getNextPath(path):
            path_shape = odb.dbWirePathShape()
            while itr.getNextShape(path_shape):
                shape = path_shape.shape
                shapes += 1
                if shape.isVia():
                    via = shape.getTechVia()
                    if via is None or via.getBottomLayer().getName() != "met1":
                        continue
                elif shape.getTechLayer().getName() != "met1":
                    continue
                name = crossed(shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
                if name is not None and name not in own:
                    hit = name
                    break
        if hit is not None:
            found[net.getName()] = hit

    with open(out_path, "w") as handle:
        for name in sorted(found):
            handle.write(name + "\n")
    print(f"ECO {len(found)} nets have met1 wires or vias under {len(names)} new or moved cells "
          f"({shapes} shapes read)")


main()
