# ============================================================================
# eco_paths.py  Buffers along the routes of nets over their limits
# ============================================================================

import fnmatch
import heapq
import os
import re
import sys

import odb

source, target = sys.argv[1:3]
reports = sys.argv[3:]
setting = os.environ

db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
buffer_master = db.findMaster(setting["ECO_PATH_BUFFER"])
span = int(float(setting["ECO_PATH_LENGTH"]) * dbu)
max_loads = int(setting["ECO_PATH_LOADS"])
piece = 20 * dbu
margin = dbu // 5
halo = int(float(setting["FP_HALO"]) * dbu)
strong_buffer = re.compile(setting["ECO_PATH_STRONG"])
near = int(float(setting["ECO_PATH_NEAR"]) * dbu)
dont_use = setting["KIT_DONT_USE"].split()

# ----------------------------------------------------------------------------
# Nets over a limit
# ----------------------------------------------------------------------------
# The extracted reports of the routed database name the pins over their
# transition or capacitance limit at each corner
instances = {}
for inst in block.getInsts():
    instances[inst.getName().replace("\\", "")] = inst

clock_nets = set()
for net in block.getNets():
    if net.getSigType() == "CLOCK":
        clock_nets.add(net.getName())

selected = {}
over_drivers = set()
pin_line = re.compile(r"^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)$")
setup_reports = [report for report in reports if report.endswith("_setup.rpt")]
reports = [report for report in reports if report not in setup_reports]
for report in reports:
    with open(report) as stream:
        for line in stream:
            line = line.strip()
            if "VIOLATED" not in line:
                continue
            match = pin_line.match(line)
            if not match:
                sys.exit(f"eco_paths: cannot read the line '{line}' of {report}")
            inst_name, _, pin_name = match.group(1).rpartition("/")
            if inst_name not in instances:
                sys.exit(f"eco_paths: no instance for {match.group(1)} in {report}")
            iterm = instances[inst_name].findITerm(pin_name)
            if iterm is None or iterm.getNet() is None:
                sys.exit(f"eco_paths: no net at {match.group(1)} in {report}")
            net = iterm.getNet()
            selected[net.getName()] = net
            if iterm.isOutputSignal():
                over_drivers.add(inst_name)

print(f"eco_paths: {len(selected)} nets over a limit in {len(reports)} reports")

# ----------------------------------------------------------------------------
# Detours on setup paths
# ----------------------------------------------------------------------------
# Global routing can send a net round a cstate macro when the way past its
# edge is full. In runs/signoff25 one net from the cstate strip into the
# channel east of cstate1 was routed 2,235 um against a 479 um box, and its
# path missed setup by 0.574 ns at ss. Buffers along such a route keep the
# detour, so a net on a path below ECO_DETOUR_SLACK whose route is longer
# than ECO_DETOUR_RATIO times its box and ECO_DETOUR_EXTRA um more is
# routed again from global routing on instead, once. Routed alone in an ECO
# session that net took the direct way (483 um).
path_pin = re.compile(r"[\^v] (\S+)/(\w+) \(\S+\)$")
slack_line = re.compile(r"^(-?[\d.]+)\s+slack \((VIOLATED|MET)\)$")
detour_slack = float(setting["ECO_DETOUR_SLACK"])
detour_ratio = float(setting["ECO_DETOUR_RATIO"])
detour_extra = float(setting["ECO_DETOUR_EXTRA"]) * dbu
path_nets = set()
for report in setup_reports:
    pins = []
    paths = 0
    with open(report) as stream:
        for line in stream:
            line = line.strip()
            if line.startswith("Startpoint:"):
                pins = []
                continue
            match = slack_line.match(line)
            if match:
                paths += 1
                if float(match.group(1)) < detour_slack:
                    path_nets.update(pins)
                continue
            match = path_pin.search(line)
            if match:
                inst = instances.get(match.group(1))
                if inst is None:
                    sys.exit(f"eco_paths: no instance {match.group(1)} in {report}")
                iterm = inst.findITerm(match.group(2))
                if iterm is not None and iterm.isOutputSignal() and iterm.getNet() is not None:
                    pins.append(iterm.getNet().getName())
    if not paths:
        sys.exit(f"eco_paths: no path in {report}")

earlier = odb.dbStringProperty_find(block, "eco_detoured")
detoured_before = set(earlier.getValue().split()) if earlier is not None else set()
detours = []
for name in sorted(path_nets):
    net = block.findNet(name)
    if name in clock_nets or net.isSpecial() or net.isDoNotTouch() or name in detoured_before:
        continue
    wire = net.getWire()
    boxes = [iterm.getBBox() for iterm in net.getITerms()] + [bterm.getBBox() for bterm in net.getBTerms()]
    if wire is None or len(boxes) < 2:
        continue
    xs = [(box.xMin() + box.xMax()) // 2 for box in boxes]
    ys = [(box.yMin() + box.yMax()) // 2 for box in boxes]
    box_length = max(xs) - min(xs) + max(ys) - min(ys)
    length = wire.getLength()
    if length > detour_ratio * box_length and length - box_length > detour_extra:
        detours.append(name)
        selected.pop(name, None)
        print(f"eco_paths: {name} routed {length / dbu:.0f} um against a {box_length / dbu:.0f} um box"
              f" on a setup path, routed again")
print(f"eco_paths: {len(path_nets)} nets on setup paths below {detour_slack:g} ns, {len(detours)} detours")
for key, names in (("eco_detours", detours), ("eco_detoured", sorted(detoured_before | set(detours)))):
    found = odb.dbStringProperty_find(block, key)
    if found is None:
        odb.dbStringProperty_create(block, key, " ".join(names))
    else:
        found.setValue(" ".join(names))

# ----------------------------------------------------------------------------
# Placement geometry
# ----------------------------------------------------------------------------
macro_boxes = []
macro_bodies = []
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        box = inst.getBBox()
        macro_boxes.append((box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo))
        macro_bodies.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))

rows = []
for row in block.getRows():
    box = row.getBBox()
    rows.append((box.yMin(), box.xMin(), box.xMax(), row.getOrient()))
rows.sort()


def in_macro(x, y):
    for xl, yl, xh, yh in macro_boxes:
        if xl <= x <= xh and yl <= y <= yh:
            return (xl, yl, xh, yh)
    return None


def on_macro_body(x, y):
    return any(xl <= x <= xh and yl <= y <= yh for xl, yl, xh, yh in macro_bodies)


# A point on a macro is moved to the nearest outside edge of its halo
def placeable(x, y):
    box = in_macro(x, y)
    if box is None:
        return x, y
    xl, yl, xh, yh = box
    moves = [(x - xl, xl - dbu, y), (xh - x, xh + dbu, y), (y - yl, x, yl - dbu), (yh - y, x, yh + dbu)]
    _, x, y = min(moves)
    return x, y


def row_at(y):
    best = min(rows, key=lambda row: abs(row[0] - y))
    return best[0], best[3]


# ----------------------------------------------------------------------------
# Route graph of a net
# ----------------------------------------------------------------------------
# Nodes are the points of the routed wire, without layers; each segment is
# cut into pieces of at most 20 um so that a buffer can stand anywhere
def route_graph(wire):
    edges = {}
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    last = None
    segments = []
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            last = None
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = tuple(decoder.getPoint()[:2])
            if last is not None and point != last:
                segments.append((last, point))
            last = point
    points = set()
    for a, b in segments:
        points.add(a)
        points.add(b)

    # a junction can land inside an earlier segment
    def add(a, b):
        length = abs(a[0] - b[0]) + abs(a[1] - b[1])
        edges.setdefault(a, {})[b] = length
        edges.setdefault(b, {})[a] = length

    for a, b in segments:
        inner = [p for p in points if p != a and p != b and min(a[0], b[0]) <= p[0] <= max(a[0], b[0])
                 and min(a[1], b[1]) <= p[1] <= max(a[1], b[1]) and (p[0] == a[0] == b[0] or p[1] == a[1] == b[1])]
        stops = sorted([a, b] + inner, key=lambda p: abs(p[0] - a[0]) + abs(p[1] - a[1]))
        for start, end in zip(stops, stops[1:]):
            length = abs(start[0] - end[0]) + abs(start[1] - end[1])
            cuts = max(1, -(-length // piece))
            previous = start
            for index in range(1, cuts + 1):
                point = (start[0] + (end[0] - start[0]) * index // cuts, start[1] + (end[1] - start[1]) * index // cuts)
                add(previous, point)
                previous = point
    # the router may enter a pin at one point and leave it at another, so
    # the points on one pin shape are joined
    for iterm in wire.getNet().getITerms():
        rect = iterm.getBBox()
        inside = [p for p in points if rect.xMin() - margin <= p[0] <= rect.xMax() + margin
                  and rect.yMin() - margin <= p[1] <= rect.yMax() + margin]
        for p in inside[1:]:
            add(inside[0], p)
    return edges


def pin_node(iterm, nodes):
    rect = iterm.getBBox()

    def gap(node):
        dx = max(rect.xMin() - node[0], 0, node[0] - rect.xMax())
        dy = max(rect.yMin() - node[1], 0, node[1] - rect.yMax())
        return dx + dy

    return min(nodes, key=gap)


# ----------------------------------------------------------------------------
# Buffering
# ----------------------------------------------------------------------------
# The marks of an earlier round are cleared, and names go on from its own
for item in list(block.getInsts()) + list(block.getNets()):
    found = odb.dbBoolProperty_find(item, "eco_path")
    if found is not None:
        found.setValue(False)

count = 0
for inst in block.getInsts():
    match = re.fullmatch(r"eco_path_buffer_(\d+)", inst.getName())
    if match:
        count = max(count, int(match.group(1)) + 1)
first = count
removed_diodes = 0
touched = 0
resized = 0
resized_cells = set()


def mark(item):
    found = odb.dbBoolProperty_find(item, "eco_path")
    if found is None:
        odb.dbBoolProperty_create(item, "eco_path", True)
    else:
        found.setValue(True)


def stronger_master(master):
    # The next size of the same cell, strength 2 at least
    match = re.fullmatch(r"(.+)_(\d+)", master.getName())
    if not match or master.isBlock():
        return None
    stem, strength = match.group(1), int(match.group(2))
    pins = sorted(mterm.getName() for mterm in master.getMTerms())
    for size in (2, 4, 8, 12, 16):
        if size <= strength:
            continue
        name = f"{stem}_{size}"
        other = db.findMaster(name)
        if other is None or any(fnmatch.fnmatch(name, pattern) for pattern in dont_use):
            continue
        if sorted(mterm.getName() for mterm in other.getMTerms()) == pins:
            return other
    return None


def new_buffer(x, y, input_net):
    global count
    x, y = placeable(x, y)
    row_y, orient = row_at(y)
    buffer = odb.dbInst_create(block, buffer_master, f"eco_path_buffer_{count}")
    output = odb.dbNet_create(block, f"eco_path_net_{count}")
    count += 1
    buffer.findITerm("A").connect(input_net)
    buffer.findITerm("X").connect(output)
    buffer.setOrient(orient)
    buffer.setLocation(x - buffer_master.getWidth() // 2, row_y)
    buffer.setPlacementStatus("PLACED")
    mark(buffer)
    mark(output)
    return buffer, output


for name, net in sorted(selected.items()):
    if name in clock_nets or net.isSpecial():
        print(f"eco_paths: {name} is a clock or special net and stays as it is")
        continue
    if net.isDoNotTouch():
        print(f"eco_paths: {name} is dont_touch and stays as it is")
        continue
    wire = net.getWire()
    if wire is None:
        sys.exit(f"eco_paths: {name} has no wire")

    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    loads = [iterm for iterm in net.getITerms()
             if iterm.isInputSignal() and iterm.getInst().getMaster().getName() != setting["ROUTE_DIODE"]]
    if len(drivers) != 1 or net.getBTerms():
        print(f"eco_paths: {name} has {len(drivers)} drivers and {len(net.getBTerms())} ports and stays as it is")
        continue
    edges = route_graph(wire)
    nodes = list(edges)

    # The diodes were sized for the old route and only load the new ones. A
    # dont_touch diode (a spare put to use) stays.
    for iterm in list(net.getITerms()):
        inst = iterm.getInst()
        if inst.getMaster().getName() == setting["ROUTE_DIODE"] and not inst.isDoNotTouch():
            odb.dbInst_destroy(inst)
            removed_diodes += 1
    root = pin_node(drivers[0], nodes)
    at_node = {}
    for iterm in loads:
        at_node.setdefault(pin_node(iterm, nodes), []).append(iterm)

    # Tree of shortest wire paths from the driver
    parent = {root: None}
    distance = {root: 0}
    queue = [(0, root)]
    order = []
    while queue:
        length, node = heapq.heappop(queue)
        if length > distance[node]:
            continue
        order.append(node)
        for other, step in edges[node].items():
            if other not in distance or length + step < distance[other]:
                distance[other] = length + step
                parent[other] = node
                heapq.heappush(queue, (length + step, other))

    # From the leaves up, a buffer stands where the unbuffered wire below a
    # node, or the region that it joins, would pass the span or the load count.
    # A node in a halo takes its buffer at the halo's edge, since the router
    # runs wires along the halo between two macros for hundreds of microns
    # (about 600 um of met1 beside cstate0 in runs/signoff13).
    wire_below = {node: 0 for node in order}
    pins_below = {node: list(at_node.get(node, [])) for node in order}
    buffers = []
    for node in reversed(order):
        above = parent[node]
        if above is None:
            continue
        step = edges[node][above]
        joined_wire = wire_below[above] + step + wire_below[node]
        joined_pins = len(pins_below[above]) + len(pins_below[node])
        if pins_below[node] and not on_macro_body(*node) \
                and (joined_wire > span or joined_pins > max_loads):
            buffers.append((node, pins_below[node]))
            pins_below[above].append(("buffer", len(buffers) - 1))
            wire_below[above] += step
        else:
            pins_below[above].extend(pins_below[node])
            wire_below[above] += step + wire_below[node]

    # A logic cell over a limit at its own pin takes the next size of its
    # cell. A buffer at its pin would not help on a short route: in
    # runs/signoff18 an a2111oi_0 gave 1.33 ns into one buf_8 beside it,
    # and each round put another buf_8 in front of the last.
    driver = drivers[0].getInst()
    route = sum(edges[n][parent[n]] for n in order if parent[n])
    stronger = None
    # Registers keep their size, since a resized register moves its clock
    # pin and its leaf net would be routed again. A cell with two outputs
    # is resized once, and a dont_touch cell never.
    if driver.getName().replace("\\", "") in over_drivers and driver.getName() not in resized_cells \
            and driver.findITerm("CLK") is None and not driver.isDoNotTouch() \
            and not strong_buffer.match(driver.getMaster().getName()):
        stronger = stronger_master(driver.getMaster())
    if stronger is not None:
        print(f"eco_paths: {driver.getName()} {driver.getMaster().getName()} to {stronger.getName()}")
        if not driver.swapMaster(stronger):
            sys.exit(f"eco_paths: cannot resize {driver.getName()}")
        mark(driver)
        resized_cells.add(driver.getName())
        resized += 1

    # Any other driver but a strong buffer, an SRAM read port above all,
    # drives a buffer at its pin alone, unless it was resized for a short
    # route
    if not strong_buffer.match(driver.getMaster().getName()) and (stronger is None or route > near):
        buffers.append((root, pins_below[root]))
        pins_below[root] = [("buffer", len(buffers) - 1)]

    # Buffers made from the driver down, each on the net above it
    input_net = {}
    for index in range(len(buffers) - 1, -1, -1):
        input_net.setdefault(index, net)
        node, members = buffers[index]
        output = new_buffer(node[0], node[1], input_net[index])[1]
        for member in members:
            if isinstance(member, tuple):
                input_net[member[1]] = output
            else:
                member.disconnect()
                member.connect(output)
    mark(net)
    touched += 1
    print(f"eco_paths: {name} route {sum(edges[n][parent[n]] for n in order if parent[n]) / dbu:.0f} um, "
          f"{len(loads)} loads, {len(buffers)} buffers")

# The antenna repair names its diodes from the first free ANTENNA_n up
# and does not skip names in use after a gap, so the diodes with the
# highest numbers take the names of the removed ones
numbers = {}
for inst in block.getInsts():
    match = re.fullmatch(r"ANTENNA_(\d+)", inst.getName())
    if match:
        numbers[int(match.group(1))] = inst
gaps = [number for number in range(1, len(numbers) + 1) if number not in numbers]
highest = sorted((number for number in numbers if number > len(numbers)), reverse=True)
for gap, number in zip(gaps, highest):
    inst = numbers[number]
    if not inst.rename(f"ANTENNA_{gap}"):
        sys.exit(f"eco_paths: cannot rename {inst.getName()}")
renamed = len(gaps)

print(f"eco_paths: {touched} nets, {count - first} buffers, {resized} drivers resized, "
      f"{removed_diodes} diodes removed, {renamed} renamed")
odb.write_db(db, target)
