# ============================================================================
# report_placement.py  Macros, density by region and SRAM read registers
# ============================================================================

import sys

import odb

from macros import NAMES, find_macros

source, target = sys.argv[1:3]

db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
macros = find_macros(block)
lines = []


def um(value):
    return value / dbu


def edge(name, side):
    box = macros[name].getBBox()
    return {"west": box.xMin(), "east": box.xMax(), "south": box.yMin(), "north": box.yMax()}[side]


# ----------------------------------------------------------------------------
# Outline and macros
# ----------------------------------------------------------------------------
die = block.getDieArea()
lines.append(f"die  {um(die.dx()):9.2f} x {um(die.dy()):9.2f} um")
lines.append(f"core {um(core.dx()):9.2f} x {um(core.dy()):9.2f} um at ({um(core.xMin()):.2f}, {um(core.yMin()):.2f})")
lines.append("")
lines.append(f"{'macro':8s} {'orient':6s} {'x0':>9s} {'y0':>9s} {'x1':>9s} {'y1':>9s}")
for name in NAMES:
    box = macros[name].getBBox()
    lines.append(f"{name:8s} {macros[name].getOrient():6s} {um(box.xMin()):9.2f} {um(box.yMin()):9.2f} {um(box.xMax()):9.2f} {um(box.yMax()):9.2f}")

# ----------------------------------------------------------------------------
# Density by region
# ----------------------------------------------------------------------------
# Regions of the plan, from the placed macros. Free area is the row area
# inside the region; cell area counts every cell whose centre lies in it,
# taps included.
regions = {
    "west band": (core.xMin(), edge("chbuf1", "north"), edge("cstate1", "west"), edge("chbuf0", "south")),
    "cstate north strip": (edge("cstate0", "west"), edge("cstate0", "north"), edge("cstate0", "east"), edge("snap0", "south")),
    "cstate shared strip": (edge("cstate1", "west"), edge("cstate1", "north"), edge("cstate1", "east"), edge("cstate0", "south")),
    "cstate south strip": (edge("cstate1", "west"), edge("snap1", "north"), edge("cstate1", "east"), edge("cstate1", "south")),
    "cstate-lane channel": (edge("cstate1", "east"), edge("snap1", "north"), edge("post2", "west"), edge("snap0", "south")),
    "lane region": (edge("post2", "west"), edge("post2", "north"), edge("post3", "east"), edge("post0", "south")),
    "east band": (edge("post3", "east"), core.yMin(), core.xMax(), core.yMax()),
    "north write strip": (edge("post0", "west"), edge("post0", "north"), edge("post1", "east"), core.yMax()),
    "south write strip": (edge("post2", "west"), core.yMin(), edge("post3", "east"), edge("post2", "south")),
    "north row channels": (edge("chbuf0", "east"), edge("chbuf0", "south"), edge("snap0", "west"), core.yMax()),
    "south row channels": (edge("chbuf1", "east"), core.yMin(), edge("snap1", "west"), edge("chbuf1", "north")),
}


def clipped_area(box, region):
    x0, y0, x1, y1 = region
    dx = min(box[2], x1) - max(box[0], x0)
    dy = min(box[3], y1) - max(box[1], y0)
    return dx * dy if dx > 0 and dy > 0 else 0


def row_box(row):
    x, y = row.getOrigin()
    site = row.getSite()
    return x, y, x + row.getSiteCount() * site.getWidth(), y + site.getHeight()


row_boxes = [row_box(row) for row in block.getRows()]
cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock() and inst.isPlaced()]

lines.append("")
lines.append(f"{'region':22s} {'free um2':>11s} {'cells um2':>11s} {'cells':>7s} {'density':>8s}")
for name, region in regions.items():
    free = sum(clipped_area(box, region) for box in row_boxes)
    area = 0
    count = 0
    for inst in cells:
        box = inst.getBBox()
        x, y = (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2
        if region[0] <= x < region[2] and region[1] <= y < region[3]:
            area += box.getDX() * box.getDY()
            count += 1
    density = area / free if free else 0.0
    lines.append(f"{name:22s} {free / dbu / dbu:11.0f} {area / dbu / dbu:11.0f} {count:7d} {100 * density:7.1f}%")

# Densest 50 um bins
bin_size = 50 * dbu
bins = {}
for inst in cells:
    box = inst.getBBox()
    key = ((box.xMin() - core.xMin()) // bin_size, (box.yMin() - core.yMin()) // bin_size)
    bins[key] = bins.get(key, 0) + box.getDX() * box.getDY()
lines.append("")
lines.append("densest 50 um bins (cell area over bin area, rows or not):")
for (column, row), area in sorted(bins.items(), key=lambda item: -item[1])[:5]:
    lines.append(f"  x {um(core.xMin() + column * bin_size):7.0f}  y {um(core.yMin() + row * bin_size):7.0f}  {100 * area / bin_size / bin_size:5.1f}%")

# ----------------------------------------------------------------------------
# SRAM read data to registers
# ----------------------------------------------------------------------------
# Each used dout pin must reach its register within about 100 um, because
# the pin drives at most 27.6 fF. Buffers on the way are followed.
def register_loads(net, depth=0):
    found = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if inst.findITerm("CLK") is not None and iterm.getMTerm().getName() in ("D", "SCD"):
            found.append((iterm, depth))
        elif depth < 4:
            output = [pin for pin in inst.getITerms() if pin.isOutputSignal() and pin.getNet() is not None]
            for pin in output:
                found.extend(register_loads(pin.getNet(), depth + 1))
    return found


def pin_centre(iterm):
    _, x, y = iterm.getAvgXY()
    return x, y


lines.append("")
lines.append(f"{'macro':8s} {'port':5s} {'used':>4s} {'worst um':>9s} {'over 100':>8s} {'via logic':>9s}  worst pin")
overall = 0.0
for name in NAMES:
    for port in ("dout0", "dout1"):
        distances = []
        through_logic = 0
        for iterm in macros[name].getITerms():
            if not iterm.getMTerm().getName().startswith(port + "["):
                continue
            net = iterm.getNet()
            if net is None or not any(load.isInputSignal() for load in net.getITerms()):
                continue
            x, y = pin_centre(iterm)
            loads = register_loads(net)
            if any(depth > 0 for _, depth in loads):
                through_logic += 1
            distance = max((abs(pin_centre(load)[0] - x) + abs(pin_centre(load)[1] - y) for load, _ in loads), default=0)
            distances.append((distance, iterm.getMTerm().getName()))
        if not distances:
            continue
        worst, pin = max(distances)
        overall = max(overall, worst)
        over = sum(1 for distance, _ in distances if distance > 100 * dbu)
        lines.append(f"{name:8s} {port:5s} {len(distances):4d} {um(worst):9.1f} {over:8d} {through_logic:9d}  {pin}")
lines.append(f"farthest read register: {um(overall):.1f} um (Manhattan, pin to register input)")

with open(target, "w") as report:
    report.write("\n".join(lines) + "\n")
print("\n".join(lines))
