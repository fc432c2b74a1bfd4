# ============================================================================
# spare_cells.py  Spare gate groups and layer revision cells
# ============================================================================

import fnmatch
import math
import os
import re
import sys

import numpy
import odb

from macros import find_macros

source, target = sys.argv[1:3]
setting = os.environ

db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()


def um(value):
    return value / dbu


def find_master(name):
    master = db.findMaster(name)
    if master is None:
        sys.exit(f"spare_cells: no cell {name}")
    return master


def plain(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------------------
# Site map
# ----------------------------------------------------------------------------
# Three maps hold one entry per site of every row level, counted from the
# core's south-west corner. The free map marks the sites where a new cell may
# stand, the cells map counts the cells of global placement over each site,
# and the fixed map counts the taps and other fixed cells.
rows = list(block.getRows())
site_width = rows[0].getSite().getWidth()
row_height = rows[0].getSite().getHeight()
levels = -(-core.dy() // row_height)
columns = -(-core.dx() // site_width)

free = numpy.zeros((levels, columns), dtype=bool)
orients = {}
for row in rows:
    box = row.getBBox()
    offset = box.yMin() - core.yMin()
    if offset % row_height or (box.xMin() - core.xMin()) % site_width:
        sys.exit(f"spare_cells: row {row.getName()} is off the site grid")
    level = offset // row_height
    free[level, (box.xMin() - core.xMin()) // site_width:(box.xMax() - core.xMin()) // site_width] = True
    orients[level] = row.getOrient()


def site_span(x_low, x_high):
    return max(0, (x_low - core.xMin()) // site_width), min(columns, -(-(x_high - core.xMin()) // site_width))


def level_span(y_low, y_high):
    return max(0, (y_low - core.yMin()) // row_height), min(levels, -(-(y_high - core.yMin()) // row_height))


def clear(x_low, y_low, x_high, y_high):
    first_level, last_level = level_span(y_low, y_high)
    first_site, last_site = site_span(x_low, x_high)
    free[first_level:last_level, first_site:last_site] = False


# Rows already stop at the macro halos. The soft blockages over the channel
# mouths get a margin, since legalization may push a cell into them.
macros = find_macros(block)
halo = int(round(float(setting["FP_HALO"]) * dbu))
margin = int(round(float(setting["SPARE_MARGIN"]) * dbu))
for macro in macros.values():
    box = macro.getBBox()
    clear(box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo)
for blockage in block.getBlockages():
    box = blockage.getBBox()
    clear(box.xMin() - margin, box.yMin() - margin, box.xMax() + margin, box.yMax() + margin)

cells = numpy.zeros((levels, columns), dtype=numpy.int32)
fixed = numpy.zeros((levels, columns), dtype=numpy.int32)
for inst in block.getInsts():
    if inst.getMaster().isBlock() or not inst.isPlaced():
        continue
    box = inst.getBBox()
    level = min(levels - 1, max(0, int(round((box.yMin() - core.yMin()) / row_height))))
    first_site, last_site = site_span(box.xMin(), box.xMax())
    cells[level, first_site:last_site] += 1
    if inst.isFixed():
        fixed[level, first_site:last_site] += 1


# Sum of a grid over every window of the given levels and sites, indexed by
# the window's first level and site
def window_sums(grid, height, width):
    total = numpy.zeros((grid.shape[0] + 1, grid.shape[1] + 1), dtype=numpy.int64)
    total[1:, 1:] = grid.astype(numpy.int64).cumsum(0).cumsum(1)
    return total[height:, width:] - total[:-height, width:] - total[height:, :-width] + total[:-height, :-width]


# The usable window with the fewest cells under it near a point, where a
# full window weighs as much as the whole reach of distance, or None
def best_window(x, y, reach, height, width, usable):
    crowd = window_sums(cells, height, width)
    centre_x = core.xMin() + (numpy.arange(usable.shape[1]) + width / 2) * site_width
    centre_y = core.yMin() + (numpy.arange(usable.shape[0]) + height / 2) * row_height
    near_x = numpy.nonzero(numpy.abs(centre_x - x) <= reach)[0]
    near_y = numpy.nonzero(numpy.abs(centre_y - y) <= reach)[0]
    if not len(near_x) or not len(near_y):
        return None
    distance = numpy.hypot(*numpy.meshgrid(centre_y[near_y] - y, centre_x[near_x] - x, indexing="ij"))
    score = crowd[numpy.ix_(near_y, near_x)] + distance * (height * width / reach)
    score[~usable[numpy.ix_(near_y, near_x)]] = numpy.inf
    best = numpy.unravel_index(numpy.argmin(score), score.shape)
    if not numpy.isfinite(score[best]):
        return None
    return int(near_y[best[0]]), int(near_x[best[1]])


def place(inst, level, first_site, status):
    inst.setOrient(orients[level])
    inst.setLocation(core.xMin() + first_site * site_width, core.yMin() + level * row_height)
    inst.setPlacementStatus(status)


# ----------------------------------------------------------------------------
# Layer revision cells
# ----------------------------------------------------------------------------
# The eight tie cells of the REVISION register, dont_touch since the netlist
# stage, stand fixed in one row beside the register bank. The sites on each
# side of every one, at least a tie cell's width, hold fixed fill cells, so
# that a metal change can reach both HI and LO on met1 and the well stays
# continuous.
tie_master = find_master(setting["KIT_TIE_CELL"])
pattern = setting["REVISION_CELLS"]
expected = int(setting["REVISION_COUNT"])
revision = sorted((inst for inst in block.getInsts()
                   if inst.getMaster() == tie_master and fnmatch.fnmatchcase(plain(inst.getName()), pattern)),
                  key=lambda inst: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", inst.getName())])
if len(revision) != expected:
    sys.exit(f"spare_cells: {len(revision)} tie cells match {pattern}, {expected} expected")
for inst in revision:
    if not inst.isDoNotTouch():
        sys.exit(f"spare_cells: {inst.getName()} is not dont_touch")

if revision:
    fills = sorted((find_master(name) for name in setting["FILL_CELLS"].split()), key=lambda fill: -fill.getWidth())
    tie_sites = tie_master.getWidth() // site_width
    gap_sites = -(-tie_master.getWidth() // fills[-1].getWidth()) * fills[-1].getWidth() // site_width
    width = len(revision) * (tie_sites + gap_sites) + gap_sites

    bank = setting["REVISION_BANK"] + "."
    bank_registers = [inst for inst in block.getInsts()
                      if plain(inst.getName()).startswith(bank) and inst.findITerm("CLK") is not None]
    if not bank_registers:
        sys.exit(f"spare_cells: no registers under {setting['REVISION_BANK']}")
    bank_x, bank_y = numpy.mean([[(inst.getBBox().xMin() + inst.getBBox().xMax()) / 2,
                                  (inst.getBBox().yMin() + inst.getBBox().yMax()) / 2] for inst in bank_registers], axis=0)

    # The legalizer checks a tie cell's padding against taps, so the row
    # holds none
    usable = (window_sums(free, 1, width) == width) & (window_sums(fixed, 1, width) == 0)
    spot = None
    radius = 50
    while spot is None and radius <= 400:
        spot = best_window(bank_x, bank_y, radius * dbu, 1, width, usable)
        radius *= 2
    if spot is None:
        sys.exit(f"spare_cells: no free row of {width} sites within 400 um of the register bank")
    level, first_site = spot

    # Fill cells in the gaps, widest first
    def fill_gap(position, end):
        while position < end:
            fill = next(fill for fill in fills if fill.getWidth() // site_width <= end - position)
            gap = odb.dbInst_create(block, fill, f"revision_gap_{len(gaps)}")
            place(gap, level, position, "FIRM")
            gaps.append(gap)
            position += fill.getWidth() // site_width

    gaps = []
    position = first_site
    for inst in revision:
        fill_gap(position, position + gap_sites)
        position += gap_sites
        place(inst, level, position, "FIRM")
        position += tie_sites
    fill_gap(position, position + gap_sites)
    position += gap_sites
    free[level, first_site:position] = False
    cells[level, first_site:position] += 1
    print(f"spare_cells: {len(revision)} revision cells in the row at y {um(core.yMin() + level * row_height):.2f} um,"
          f" x {um(core.xMin() + first_site * site_width):.2f} to {um(core.xMin() + position * site_width):.2f} um,"
          f" {len(gaps)} fill cells; {len(bank_registers)} register bank registers centred at ({um(bank_x):.1f},"
          f" {um(bank_y):.1f}) um")
    for inst in revision:
        box = inst.getBBox()
        print(f"spare_cells:   {inst.getName():48s} x {um(box.xMin()):8.2f}")

# ----------------------------------------------------------------------------
# Group contents
# ----------------------------------------------------------------------------
# Each entry is a label, a cell and a count, and a label with a count above
# one takes an index
members = []
for key in ("SPARE_GATES", "SPARE_FLOPS", "SPARE_DIODES"):
    fields = setting[key].split()
    if len(fields) % 3:
        sys.exit(f"spare_cells: {key} is not a list of label, cell and count")
    for label, name, count in zip(fields[0::3], fields[1::3], fields[2::3]):
        for index in range(int(count)):
            members.append((f"{label}_{index}" if int(count) > 1 else label, find_master(name), key))
members.append(("tie", tie_master, "tie"))

# A group is three rows of cells, each cell with its legalizer padding. The
# tie cell takes the middle row, so that its two nets stay short. A group
# whose flops stand apart is laid out without them, and the flops then take
# one row of their own.
padding = int(setting["DPL_PADDING"])


def layout(entries, count):
    rows_of_cells = [[] for _ in range(count)]
    row_sites = [0] * count
    for label, master, kind in sorted(entries, key=lambda member: -member[1].getWidth()):
        sites = master.getWidth() // site_width + 2 * padding
        index = count // 2 if kind == "tie" else min(range(count), key=lambda row: row_sites[row])
        rows_of_cells[index].append((label, master, kind, sites))
        row_sites[index] += sites
    return rows_of_cells, max(row_sites)


rows_of_group, group_width = layout(members, 3)
rows_without_flops, width_without_flops = layout([member for member in members if member[2] != "SPARE_FLOPS"], 3)
flop_row, flop_width = layout([member for member in members if member[2] == "SPARE_FLOPS"], 1)

# Scan enable and clock of the spare flops
scan_enables = {}
for inst in block.getInsts():
    iterm = inst.findITerm("SCE")
    if iterm is not None and iterm.getNet() is not None:
        scan_enables[iterm.getNet().getName()] = scan_enables.get(iterm.getNet().getName(), 0) + 1
if not scan_enables:
    sys.exit("spare_cells: no scan flop has a scan enable net")
scan_enable = block.findNet(max(scan_enables, key=scan_enables.get))
clock = block.findBTerm("core_clk").getNet()
if clock is None:
    sys.exit("spare_cells: core_clk drives no net")

untouchable = []


def make_group(name, windows):
    low = odb.dbNet_create(block, f"{name}_lo")
    high = odb.dbNet_create(block, f"{name}_hi")
    made = []
    for level, first_site, rows_of_cells, width in windows:
        made += make_cells(name, level, first_site, rows_of_cells, low, high)
        free[level:level + len(rows_of_cells), first_site:first_site + width] = False
        cells[level:level + len(rows_of_cells), first_site:first_site + width] += 1
    untouchable.extend((low, high))
    return made


def make_cells(name, level, first_site, rows_of_cells, low, high):
    made = []
    for row, entries in enumerate(rows_of_cells):
        position = first_site
        for label, master, kind, sites in entries:
            inst = odb.dbInst_create(block, master, f"{name}_{label}")
            place(inst, level + row, position + (sites - master.getWidth() // site_width) // 2, "PLACED")
            position += sites
            made.append(inst)
            if kind == "tie":
                inst.findITerm("LO").connect(low)
                inst.findITerm("HI").connect(high)
            elif kind == "SPARE_GATES":
                for iterm in inst.getITerms():
                    if iterm.isInputSignal():
                        iterm.connect(low)

            # A spare flop is left free, since the clock tree builder stops
            # on a dont_touch register (ODB-0370). Its reset is held high,
            # so that a scan shift passes through it.
            if kind == "SPARE_FLOPS":
                inst.findITerm("D").connect(low)
                inst.findITerm("RESET_B").connect(high)
                inst.findITerm("SCE").connect(scan_enable)
                inst.findITerm("CLK").connect(clock)
            else:
                untouchable.append(inst)
    return made


# ----------------------------------------------------------------------------
# Groups on the grid
# ----------------------------------------------------------------------------
# Every cell of a grid of about SPARE_PITCH um that holds registers gets a
# group, in the least crowded window within SPARE_SEARCH um of its grid
# point. A grid point off the box of the cell's registers (over a macro, or
# in an empty channel) is first moved to the nearest point of that box, and
# where that is no nearer a free window, to its nearest register. Global
# placement leaves a few registers over a macro, and for those the search
# widens.
def centre(insts):
    xs = [(inst.getBBox().xMin() + inst.getBBox().xMax()) / 2 for inst in insts]
    ys = [(inst.getBBox().yMin() + inst.getBBox().yMax()) / 2 for inst in insts]
    return sum(xs) / len(xs), sum(ys) / len(ys)


registers = [inst for inst in block.getInsts() if inst.findITerm("CLK") is not None and inst.findITerm("Q") is not None
             and not inst.getName().startswith("spare_")]
pitch = float(setting["SPARE_PITCH"])
search = float(setting["SPARE_SEARCH"]) * dbu
grid_columns = max(1, round(core.dx() / dbu / pitch))
grid_rows = max(1, round(core.dy() / dbu / pitch))
step_x = core.dx() / grid_columns
step_y = core.dy() / grid_rows

grid_cells = {}
for inst in registers:
    x, y = centre([inst])
    column = min(grid_columns - 1, int((x - core.xMin()) // step_x))
    grid_row = min(grid_rows - 1, int((y - core.yMin()) // step_y))
    grid_cells.setdefault((column, grid_row), []).append((x, y))

# A spare flop joins a leaf of the ungated core_clk tree. Where every
# register near a group is behind a clock gate, the nearest such leaf serves
# registers hundreds of um away, and the flop's clock pin came out at
# 159.8 ps at tt on a 740 um leaf (runs/signoff23). The flops of a group
# with no directly clocked register within SPARE_FLOP_REACH um therefore
# stand beside the nearest one that has.
def free_clock(net, depth=0):
    if net is None or depth > 16:
        return False
    if net == clock:
        return True
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            source = iterm.getInst().findITerm("A")
            return source is not None and free_clock(source.getNet(), depth + 1)
    return False


free_points = numpy.array([centre([inst]) for inst in registers if free_clock(inst.findITerm("CLK").getNet())])
if not len(free_points):
    sys.exit("spare_cells: no register is clocked directly by core_clk")
flop_reach = float(setting["SPARE_FLOP_REACH"]) * dbu


def find_window(targets, start, step, limit, height, width):
    usable = window_sums(free, height, width) == height * width
    radius = start
    while radius <= limit:
        for target_x, target_y in targets:
            spot = best_window(target_x, target_y, radius, height, width, usable)
            if spot is not None:
                return spot
        radius += step
    return None


def window_centre(level, first_site, height, width):
    return (core.xMin() + (first_site + width / 2) * site_width, core.yMin() + (level + height / 2) * row_height)


groups = {}
crowds = {}
flops_apart = {}
for (column, grid_row), points in sorted(grid_cells.items()):
    x = core.xMin() + (column + 0.5) * step_x
    y = core.yMin() + (grid_row + 0.5) * step_y
    targets = [(min(max(x, min(point[0] for point in points)), max(point[0] for point in points)),
                min(max(y, min(point[1] for point in points)), max(point[1] for point in points)))]
    targets += sorted(points, key=lambda point: math.hypot(point[0] - x, point[1] - y))
    spot = find_window(targets, search, search, pitch * dbu, 3, group_width)
    if spot is None:
        sys.exit(f"spare_cells: no free window within {pitch:g} um of the registers near ({um(x):.1f}, {um(y):.1f}) um")
    name = f"spare_x{column:02d}_y{grid_row:02d}"
    level, first_site = spot
    group_x, group_y = window_centre(level, first_site, 3, group_width)
    free_distances = numpy.hypot(free_points[:, 0] - group_x, free_points[:, 1] - group_y)
    windows = [(level, first_site, rows_of_group, group_width)]
    if free_distances.min() > flop_reach:
        spot = find_window(targets, search, search, pitch * dbu, 3, width_without_flops)
        level, first_site = spot
        flop_spot = None
        for point in free_points[numpy.argsort(free_distances)[:32]]:
            flop_spot = find_window([point], search / 2, search / 2, search, 1, flop_width)
            if flop_spot is not None:
                break
        if flop_spot is None:
            sys.exit(f"spare_cells: no free row for the flops of {name} near a directly clocked register")
        windows = [(level, first_site, rows_without_flops, width_without_flops),
                   (flop_spot[0], flop_spot[1], flop_row, flop_width)]
        flop_x, flop_y = window_centre(flop_spot[0], flop_spot[1], 1, flop_width)
        flops_apart[name] = (free_distances.min() / dbu, math.hypot(flop_x - group_x, flop_y - group_y) / dbu,
                             numpy.hypot(free_points[:, 0] - flop_x, free_points[:, 1] - flop_y).min() / dbu)
    crowds[name] = numpy.count_nonzero(cells[level:level + 3, first_site:first_site + windows[0][3]]) / (3 * windows[0][3])
    groups[name] = make_group(name, windows)


# ----------------------------------------------------------------------------
# Reach
# ----------------------------------------------------------------------------
register_points = numpy.array([centre([inst]) for inst in registers])
flop_masters = {member[1] for member in members if member[2] == "SPARE_FLOPS"}
group_points = numpy.array([centre([inst for inst in insts if inst.getMaster() not in flop_masters])
                            for insts in groups.values()])
distances = numpy.hypot(register_points[:, None, 0] - group_points[None, :, 0],
                        register_points[:, None, 1] - group_points[None, :, 1]).min(axis=1) / dbu
reach = float(setting["SPARE_REACH_UM"])
far = numpy.nonzero(distances > reach)[0]

count = sum(len(insts) for insts in groups.values())
print(f"spare_cells: {len(groups)} groups of {len(members)} cells on a {grid_columns} x {grid_rows} grid"
      f" ({step_x / dbu:.1f} x {step_y / dbu:.1f} um), {count} cells")
for name, insts in sorted(groups.items()):
    x, y = centre(insts)
    print(f"spare_cells:   {name} at ({um(x):7.1f}, {um(y):7.1f}) um, {100 * crowds[name]:3.0f}% of its sites taken before")
print(f"spare_cells: {len(flops_apart)} groups with their flops beside a directly clocked register"
      f" ({len(free_points)} such registers, reach {flop_reach / dbu:g} um)")
for name, (before, moved, after) in sorted(flops_apart.items()):
    print(f"spare_cells:   {name} nearest {before:6.1f} um from the group, flops {moved:6.1f} um away and"
          f" {after:5.1f} um from one")
print(f"spare_cells: {len(registers)} registers, farthest {distances.max():.1f} um from a group")
for index in far[:20]:
    print(f"spare_cells:   {registers[index].getName()} {distances[index]:.1f} um")
if len(far):
    sys.exit(f"spare_cells: {len(far)} registers farther than {reach:g} um from a group")
if len(groups) < int(setting["SPARE_GROUPS"]):
    sys.exit(f"spare_cells: {len(groups)} groups, {setting['SPARE_GROUPS']} expected")

# ----------------------------------------------------------------------------
# Supplies and dont_touch
# ----------------------------------------------------------------------------
# The global connection skips dont_touch cells, so the supply pins of the
# new cells and of the revision cells are joined before the flags are set
for inst in revision:
    inst.setDoNotTouch(False)
block.globalConnect(False, False)
for item in revision + untouchable:
    item.setDoNotTouch(True)

odb.dbStringProperty_create(block, "spare_groups", " ".join(sorted(groups)))
odb.write_db(db, target)
