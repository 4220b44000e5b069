"""Repeaters on the routed wires of the nets that break a slew or capacitance limit.

Run by the ECO's repeater rounds (flow/eco.tcl, rounds 3 to 6) as
`openroad -python flow/eco_repeaters.py DB REPORT OUT`. DB is the routed database, REPORT the
timer's list of slew and capacitance violators on its extracted parasitics
(report_check_types -violators), and OUT the plan to write.

The resizer judges a net by its Steiner tree. A net that the router took round a macro or a
congested stretch is longer than that tree, and the resizer leaves it as it is: in run
rel-14 a buf_12 drove 3.3 mm of wire, 1.7 mm of it on met1, to loads 0.8 mm away (2.54 ns at
the far pin), and routing the net again alone gave the same route. So the repeaters go on the
route itself: the path from the driver to the load furthest along the wire is cut into equal
parts of at most MAX_PART_UM, with a repeater at each cut, and each repeater takes the loads
beyond it. A macro output over its capacitance limit gets a small buffer at its pin, which
takes all its loads; a net whose furthest load is nearer than MIN_ROUTE_UM has too weak a
driver, and gets a buffer beside the driver, which takes all its loads too.

An antenna section in the report (pin, required ratio, ratio, difference) names gate pins
that the diode rounds did not mend. In rel-20 and rel-21 that was a repeater input at the
end of 718 um of met1: the router had joined the diodes to the net on met2, so they did not
count for the met1 piece. Such a net is planned like a slew violator, but its route is cut
in ANTENNA_PARTS at least, so that each piece is a third as long or less.

Each plan line reads: net, buffer cell, x and y in um, then the load pins (instance/pin).
The token @previous stands for the input of the repeater on the line before, on the same net.
It stops with an error on a violator that names no pin of the database or on a net without
wires, so a stale report never passes.
"""

import heapq
import itertools
import re
import sys

import odb

MAX_PART_UM = 900.0  # longest stretch of route that one driver takes
STEP_UM = 5.0  # spacing of the candidate cut points along a route
MIN_ROUTE_UM = 200.0  # below this a buffer beside the driver takes the loads
NEAR_UM = 10.0  # furthest that a repeater stands off its route as a rule
SNAP_UM = 150.0  # furthest that it stands off a route that has no row nearer
ANTENNA_PARTS = 3  # least number of parts of a route over an antenna ratio
REPEATER = "sky130_fd_sc_hd__buf_12"
ISOLATION = "sky130_fd_sc_hd__buf_2"
DRIVER = "sky130_fd_sc_hd__buf_6"
MACRO_INPUT_SLEW_NS = 1.0  # the SDC's limit, which sign-off holds the SRAM inputs to


def violating_nets(block, report):
    """Net name -> (net, kind, worst value) for every violator in the report."""
    nets = {}
    section = None
    pattern = re.compile(r"^(\S+)\s+([\d.]+)\s+([\d.]+)\s+(-[\d.]+) \(VIOLATED\)")
    with open(report) as handle:
        for line in handle:
            if line.startswith("max slew"):
                section = "slew"
                continue
            if line.startswith("max capacitance"):
                section = "cap"
                continue
            if line.startswith("max fanout"):
                section = None
                continue
            if line.startswith("antenna"):
                section = "antenna"
                continue
            match = pattern.match(line)
            if not match or section is None:
                continue
            pin, value = match.group(1), float(match.group(3))
            inst_name, term = pin.rsplit("/", 1)
            inst = block.findInst(inst_name)
            if inst is None:
                inst = block.findInst(inst_name.replace("[", "\\[").replace("]", "\\]"))
            if inst is None:
                sys.exit(f"eco_repeaters: {pin} names no instance of the database")
            master = inst.getMaster()
            if master.isBlock() and section == "slew" and value <= MACRO_INPUT_SLEW_NS:
                continue
            iterm = inst.findITerm(term)
            if iterm is None or iterm.getNet() is None:
                sys.exit(f"eco_repeaters: {pin} is no connected pin of the database")
            net = iterm.getNet()
            if net.isSpecial() or net.getSigType() in ("CLOCK", "POWER", "GROUND"):
                continue
            if section == "antenna" and net.getName() in nets:
                continue
            entry = nets.get(net.getName())
            kind = "isolate" if section == "cap" and master.isBlock() else section if section == "antenna" else "route"
            if entry is None or value > entry[2]:
                nets[net.getName()] = (net, kind if entry is None else entry[1], value)
            if kind == "isolate":
                nets[net.getName()] = (net, kind, nets[net.getName()][2])
    return nets


def wire_graph(net):
    """Wire points (by coordinate), edges with lengths, and the pins at points."""
    wire = net.getWire()
    if wire is None:
        sys.exit(f"eco_repeaters: {net.getName()} has no wire")
    points = {}
    edges = {}
    iterms = {}

    def link(a, b):
        length = abs(a[0] - b[0]) + abs(a[1] - b[1])
        edges.setdefault(a, []).append((b, length))
        edges.setdefault(b, []).append((a, length))

    # A branch starts on a point of an earlier path and a via joins two layers at one
    # point, so points are keyed by their coordinates.
    # A path that starts as a short (is_short) joins a junction of an earlier path
    # through a pin, with no shape between them.
    junctions = {}
    shorts = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        point = (path.point.getX(), path.point.getY())
        points[point] = point
        junctions[path.junction_id] = point
        if path.is_short:
            shorts.append((path.short_junction, point))
        shape = odb.dbWirePathShape()
        while paths.getNextShape(shape):
            end = (shape.point.getX(), shape.point.getY())
            points[end] = end
            junctions[shape.junction_id] = end
            if end != point:
                link(point, end)
            point = end
    for junction, point in shorts:
        if junction in junctions and junctions[junction] != point:
            link(junctions[junction], point)
    # A path may also start on the inside of an earlier segment (a T junction): such a
    # point splits the segment.
    segments = [(a, b) for a in edges for b, _ in edges[a] if a < b]
    for point in list(points):
        for a, b in segments:
            if point in (a, b):
                continue
            if a[0] == b[0] == point[0] and min(a[1], b[1]) < point[1] < max(a[1], b[1]):
                link(a, point)
                link(point, b)
            elif a[1] == b[1] == point[1] and min(a[0], b[0]) < point[0] < max(a[0], b[0]):
                link(a, point)
                link(point, b)
    # Routed wires do not name the pins they reach, and a wire may end on a pin at one
    # point and go on from another point of the same pin. Each pin is a node of its
    # own, joined to the wire points inside its box (or to the nearest one).
    wire_points = list(points)
    for iterm in net.getITerms():
        box = iterm.getBBox()
        hub = ("pin", iterm.getInst().getName(), iterm.getMTerm().getName())
        centre = ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)
        points[hub] = centre
        inside = [n for n in wire_points
                  if box.xMin() - 100 <= n[0] <= box.xMax() + 100 and box.yMin() - 100 <= n[1] <= box.yMax() + 100]
        if not inside:
            inside = [min(wire_points, key=lambda n: abs(n[0] - centre[0]) + abs(n[1] - centre[1]))]
        for node in inside:
            edges.setdefault(hub, []).append((node, 0))
            edges.setdefault(node, []).append((hub, 0))
        iterms.setdefault(hub, []).append(iterm)
    return points, edges, iterms


def tree_from(points, edges, root):
    """Shortest distances and parents from the root over the wire graph."""
    order = itertools.count()
    distance = {root: 0}
    parent = {root: None}
    queue = [(0, next(order), root)]
    while queue:
        dist, _, node = heapq.heappop(queue)
        if dist > distance[node]:
            continue
        for other, length in edges.get(node, ()):
            if other not in distance or dist + length < distance[other]:
                distance[other] = dist + length
                parent[other] = node
                heapq.heappush(queue, (dist + length, next(order), other))
    return distance, parent


def pin_name(iterm):
    return f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"


ROWS = []
BLOCKED = []


def on_rows(x, y):
    """Whether a point lies on a placement row and outside every hard placement blockage."""
    if any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in BLOCKED):
        return False
    return any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in ROWS)


def nearest_row_point(x, y, reach):
    """The point on a row, outside every hard placement blockage, nearest to (x, y) and
    within reach (database units, Manhattan), with its distance; None if there is none."""
    best = None
    for x0, y0, x1, y1 in ROWS:
        px = min(max(x, x0), x1)
        py = min(max(y, y0), y1)
        distance = abs(px - x) + abs(py - y)
        if distance > reach or (best is not None and distance >= best[2]):
            continue
        if not on_rows(px, py):
            continue
        best = (px, py, distance)
    return best


def plan_route(net, dbu, least_parts=2):
    """Lines for repeaters along the route to the furthest load, nearest the end first."""
    points, edges, iterms = wire_graph(net)
    drivers = [node for node, terms in iterms.items() for t in terms if t.isOutputSignal()]
    if not drivers:
        return []
    distance, parent = tree_from(points, edges, drivers[0])
    loads = {node: [t for t in terms if t.isInputSignal()] for node, terms in iterms.items()}
    loads = {node: terms for node, terms in loads.items() if terms and node in distance}
    if not loads:
        return []
    far = max(loads, key=lambda node: distance[node])
    length = distance[far] / dbu
    if length < MIN_ROUTE_UM:
        # A short net over its limit has a weak driver: a buffer beside the driver
        # takes all its loads.
        x, y = points[drivers[0]]
        names = [pin_name(t) for terms in loads.values() for t in terms]
        return [(net.getName(), DRIVER, x / dbu, y / dbu, names)]
    parts = max(least_parts, int(length // MAX_PART_UM) + 1)
    children = {}
    for node, up in parent.items():
        if up is not None:
            children.setdefault(up, []).append(node)

    def subtree(top):
        found, stack = [], [top]
        while stack:
            node = stack.pop()
            found.append(node)
            stack.extend(children.get(node, ()))
        return found

    chain = []
    node = far
    while node is not None:
        chain.append(node)
        node = parent[node]
    chain.reverse()
    # Samples along the chain every STEP_UM: (distance, x, y, the chain node beyond).
    samples = []
    step = STEP_UM * dbu
    for up, down in zip(chain, chain[1:]):
        span = distance[down] - distance[up]
        count = max(1, int(span // step))
        for k in range(count):
            share = k / count
            samples.append((distance[up] + share * span,
                            points[up][0] + share * (points[down][0] - points[up][0]),
                            points[up][1] + share * (points[down][1] - points[up][1]), down))
    lines = []
    taken = set()
    previous = False
    for cut in range(parts - 1, 0, -1):
        target = distance[far] * cut / parts
        # The cut goes to the sample nearest the target that has a row point within
        # NEAR_UM, within half a part either way: a repeater in a channel without rows,
        # or under a placement blockage, would be legalized far from its wire. Failing
        # that, the sample nearest the target away from the route's ends; failing that,
        # a row point within SNAP_UM of the route near the target. A route may run wholly
        # beside the rows: in rel-21, 1.8 mm of a repeater's input along a channel (slew
        # 1.17 ns, left unplanned by a plan that wanted the sample itself on a row), and
        # 700 um of met1 along the edge of a cut row, 1.2 um from the next one.
        reach = distance[far] / parts / 2
        snapped = None
        for lower, upper, snap in ((target - reach, target + reach, NEAR_UM),
                                   (0.05 * distance[far], 0.95 * distance[far], NEAR_UM),
                                   (target - reach, target + reach, SNAP_UM)):
            for smp in sorted((smp for smp in samples if lower <= smp[0] <= upper),
                              key=lambda smp: abs(smp[0] - target)):
                point = nearest_row_point(smp[1], smp[2], snap * dbu)
                if point is not None:
                    snapped = (point[0], point[1], smp[3])
                    break
            if snapped is not None:
                break
        if snapped is None:
            print(f"eco_repeaters: no row within {SNAP_UM:.0f} um of {net.getName()}'s route "
                  f"near {target / dbu:.0f} um from its driver")
            continue
        x, y, down = snapped
        beyond = [t for n in subtree(down) for t in loads.get(n, ()) if pin_name(t) not in taken]
        for term in beyond:
            taken.add(pin_name(term))
        names = [pin_name(t) for t in beyond]
        if previous:
            names.append("@previous")
        if not names:
            continue
        lines.append((net.getName(), REPEATER, x / dbu, y / dbu, names))
        previous = True
    return lines


def plan_isolation(net, dbu):
    drivers = [t for t in net.getITerms() if t.isOutputSignal()]
    loads = [pin_name(t) for t in net.getITerms() if t.isInputSignal()]
    if not drivers or not loads:
        return []
    box = drivers[0].getBBox()
    x = (box.xMin() + box.xMax()) / 2 / dbu
    y = (box.yMin() + box.yMax()) / 2 / dbu
    return [(net.getName(), ISOLATION, x, y, loads)]


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: eco_repeaters.py DB REPORT OUT")
    db_path, report, out_path = sys.argv[1:]
    db = odb.dbDatabase.create()
    odb.read_db(db, db_path)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    for row in block.getRows():
        box = row.getBBox()
        ROWS.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    for blockage in block.getBlockages():
        if not blockage.isSoft():
            box = blockage.getBBox()
            BLOCKED.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    nets = violating_nets(block, report)
    lines = []
    for name in sorted(nets):
        net, kind, _ = nets[name]
        if kind == "isolate":
            lines.extend(plan_isolation(net, dbu))
        elif kind == "antenna":
            lines.extend(plan_route(net, dbu, ANTENNA_PARTS))
        else:
            lines.extend(plan_route(net, dbu))
    with open(out_path, "w") as handle:
        for net_name, cell, x, y, pins in lines:
            handle.write(f"{net_name} {cell} {x:.3f} {y:.3f} {' '.join(pins)}\n")
    print(f"eco_repeaters: {len(nets)} nets over a limit, {len(lines)} buffers planned")


if __name__ == "__main__":
    main()
