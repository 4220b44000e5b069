"""Global-route guides of the clock tree's inner nets, lifted to met3 and met4.

Run after the final global route (flow/backend.mk) as
`openroad -python flow/clock_guides.py IN OUT`: IN is the globally routed database, OUT the
database that the detailed router reads.

The flow gives clock nets that drive clock cells the layer range met3 to met4
(flow/route.tcl), but the global router does not hold it everywhere. On the placement
after the tree (rel-21's) its first route put pclk_trunk_west_3 on met3 and met4 (1,320 um
of met4); on the repaired placement it put 959 um of that net's guides on met2 and 228 um
of the next trunk net's on met1, alike in a second route of one session (rel-21) and in a
session of its own (rel-22; 953 um in probes at one and at four threads). The detailed router
follows its guides: rel-21's routed trunk net held 909 um of met2, whose wire took 0.195 ns
at ss, and the next two trunk stages' wires 0.126 and 0.081 ns. On met4 and met3 such a
stage's wire takes a few tens of ps.

So every wire guide on met1 or met2 longer than MIN_LIFT_GCELLS global-routing cells, on a
clock net whose loads are all clock cells or clock gates (trunk, branches, routes, tap
inputs, chains, macro feeds), moves to met3 if it runs across and to met4 if it runs up.
Where it ended or met another guide of its net, a via stack from its old layer to the new
one keeps the net's guides connected. Nets into register or macro clock pins keep their
guides. The router then takes the tracks of the lifted guides on met3 and met4, which the
global route had counted on met1 and met2, so the detailed route's own violations are the
judge (flow/route.tcl reports them).
"""

import os
import sys

import odb

MIN_LIFT_GCELLS = 3  # shorter guides are pin access and local jogs
NDR_NAME = "clock_spacing"
SPACED_LAYERS = ("met3", "met4")
SPACING_FACTOR = 2
LOW_LAYERS = ("met1", "met2")
UP = {"across": "met3", "up": "met4"}
ORDER = ["li1", "met1", "met2", "met3", "met4", "met5"]
# Load pins that end the tree: register and latch clock pins. A clock gate's CLK
# (sdlclkp, dlclkp) is a load inside the tree.
LEAF_PINS = ("CLK", "CLK_N", "GATE", "GATE_N")
GATE_CELLS = ("sdlclkp", "dlclkp")


def inner_clock_net(net):
    """True for a clock net whose loads are all clock cells or clock gates."""
    if net.getSigType() != "CLOCK" or net.isSpecial():
        return False
    loads = 0
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            continue
        master = iterm.getInst().getMaster()
        if master.isBlock():
            return False
        name = iterm.getMTerm().getName()
        if name in LEAF_PINS and not any(cell in master.getName() for cell in GATE_CELLS):
            return False
        loads += 1
    return loads > 0


def gcells_of(box, other, gcell):
    """Lower-left corners of the global-routing cells where two boxes overlap."""
    x1, y1 = max(box.xMin(), other.xMin()), max(box.yMin(), other.yMin())
    x2, y2 = min(box.xMax(), other.xMax()), min(box.yMax(), other.yMax())
    if x1 >= x2 or y1 >= y2:
        return []
    cells = []
    x = x1 - (x1 % gcell)
    while x < x2:
        y = y1 - (y1 % gcell)
        while y < y2:
            cells.append((x, y))
            y += gcell
        x += gcell
    return cells


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: clock_guides.py IN OUT")
    db = odb.dbDatabase.create()
    odb.read_db(db, sys.argv[1])
    block = db.getChip().getBlock()
    tech = db.getTech()
    layers = {name: tech.findLayer(name) for name in ORDER}
    grid = block.getGCellGrid()
    if grid is None:
        sys.exit("clock_guides: the database has no global-routing grid")
    xs = grid.getGridX()
    if len(xs) < 2:
        sys.exit("clock_guides: the global-routing grid has no cells")
    gcell = xs[1] - xs[0]
    nets = lifted = 0
    length = {name: 0 for name in LOW_LAYERS}
    for net in block.getNets():
        if not inner_clock_net(net):
            continue
        guides = list(net.getGuides())
        if not guides:
            sys.exit(f"clock_guides: clock net {net.getName()} has no guides")
        moves = []
        for guide in guides:
            layer = guide.getLayer().getName()
            if layer not in LOW_LAYERS or guide.getViaLayer().getName() != layer:
                continue
            box = guide.getBox()
            if max(box.dx(), box.dy()) < MIN_LIFT_GCELLS * gcell:
                continue
            moves.append((guide, layer, UP["across" if box.dx() > box.dy() else "up"]))
        if not moves:
            continue
        nets += 1
        stacks = set()
        for guide, layer, new in moves:
            box = guide.getBox()
            ends = [(box.xMin(), box.yMin()),
                    (box.xMax() - gcell, box.yMax() - gcell)]
            for other in guides:
                if other.getId() != guide.getId():
                    ends.extend(gcells_of(box, other.getBox(), gcell))
            for x, y in ends:
                stacks.add((x, y, layer, new))
        for guide, layer, new in moves:
            box = odb.Rect(guide.getBox().xMin(), guide.getBox().yMin(),
                           guide.getBox().xMax(), guide.getBox().yMax())
            length[layer] += max(box.dx(), box.dy()) / block.getDbUnitsPerMicron()
            odb.dbGuide_destroy(guide)
            odb.dbGuide_create(net, layers[new], layers[new], box, False)
            lifted += 1
        for x, y, layer, new in sorted(stacks):
            cell = odb.Rect(x, y, x + gcell, y + gcell)
            odb.dbGuide_create(net, layers[layer], layers[layer], cell, False)
            for low, high in zip(ORDER[ORDER.index(layer):ORDER.index(new)],
                                 ORDER[ORDER.index(layer) + 1:ORDER.index(new) + 1]):
                odb.dbGuide_create(net, layers[low], layers[high], cell, False)
    # SPACING: the same nets get twice the minimum spacing on met3 and met4, where their
    # long runs lie. On rel-23's routed extraction, coupling to neighbours made 40 to 65%
    # of the trunk and branch wires' capacitance (pclk_trunk_west_3: 0.221 of 0.354 pF),
    # and each trunk stage's delay follows its load. Other layers keep the default rule,
    # so pin access is as before. The rule is set after the global route, which judged
    # such a rule before (it stripped it and overflow rose).
    rule = odb.dbTechNonDefaultRule_create(block, NDR_NAME)
    if rule is None:
        sys.exit(f"clock_guides: the database already has a rule named {NDR_NAME}")
    for layer in tech.getLayers():
        if layer.getType() != "ROUTING":
            continue
        layer_rule = odb.dbTechLayerRule_create(rule, layer)
        layer_rule.setWidth(layer.getWidth())
        spacing = layer.getSpacing()
        layer_rule.setSpacing(SPACING_FACTOR * spacing if layer.getName() in SPACED_LAYERS else spacing)
    spaced = 0
    for net in block.getNets():
        if inner_clock_net(net):
            net.setNonDefaultRule(rule)
            spaced += 1
    print(f"clock_guides: {spaced} inner clock nets get {SPACING_FACTOR} times the spacing on "
          f"{' and '.join(SPACED_LAYERS)}")
    odb.write_db(db, sys.argv[2] + ".tmp")
    os.replace(sys.argv[2] + ".tmp", sys.argv[2])
    print(f"clock_guides: {lifted} guides of {nets} inner clock nets lifted, "
          f"{length['met1']:.0f} um from met1 and {length['met2']:.0f} um from met2")


if __name__ == "__main__":
    main()
