# ============================================================================
# read_registers.py  SRAM read registers placed at their dout pins
# ============================================================================

import math
import os
import sys

import odb

from macros import NAMES, find_macros

source, target = sys.argv[1:3]
setting = os.environ

db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
halo = int(round(float(setting["FP_HALO"]) * dbu))
macros = find_macros(block)


# ----------------------------------------------------------------------------
# Register of each dout pin
# ----------------------------------------------------------------------------
# A dout pin may drive at most 27.6 fF, so its register stands in the rows
# right outside the macro face. The enable multiplexer in front of a
# register goes with it. Global placement keeps these cells where they are
# put here, and detailed placement then legalizes them.
def loads(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()]


def is_register(inst):
    return inst.findITerm("CLK") is not None and inst.findITerm("D") is not None


def register_cells(net):
    for iterm in loads(net):
        inst = iterm.getInst()
        if is_register(inst) and iterm.getMTerm().getName() == "D":
            return [inst]
    for iterm in loads(net):
        inst = iterm.getInst()
        outputs = [pin for pin in inst.getITerms() if pin.isOutputSignal() and pin.getNet() is not None]
        if len(outputs) != 1 or inst.getMaster().isBlock():
            continue
        for follower in loads(outputs[0].getNet()):
            if is_register(follower.getInst()) and follower.getMTerm().getName() == "D":
                return [inst, follower.getInst()]
    return []


rows = list(block.getRows())
site_width = rows[0].getSite().getWidth()
row_height = rows[0].getSite().getHeight()


def row_box(row):
    x, y = row.getOrigin()
    return x, y, x + row.getSiteCount() * row.getSite().getWidth(), y + row_height


placed = set()
summary = []
for name in NAMES:
    macro = macros[name]
    box = macro.getBBox()
    faces = {}
    for iterm in macro.getITerms():
        pin = iterm.getMTerm().getName()
        if not pin.startswith("dout") or iterm.getNet() is None or not loads(iterm.getNet()):
            continue
        _, x, y = iterm.getAvgXY()
        side = "south" if abs(y - box.yMin()) < abs(y - box.yMax()) else "north"
        cells = [cell for cell in register_cells(iterm.getNet()) if cell.getName() not in placed]
        if cells:
            faces.setdefault(side, []).append((x, cells))
            placed.update(cell.getName() for cell in cells)

    for side, groups in faces.items():
        groups.sort(key=lambda group: group[0])
        pitch = (groups[-1][0] - groups[0][0]) / max(1, len(groups) - 1)
        width = max(sum(cell.getMaster().getWidth() for cell in cells) for _, cells in groups)
        depth = math.ceil(width / max(pitch, 1) * 1.25)

        # Rows outward from the face that cover the pins
        span = (groups[0][0] - width, groups[-1][0] + width)
        if side == "south":
            candidates = [row for row in rows if row_box(row)[3] <= box.yMin() - halo]
            candidates.sort(key=lambda row: -row_box(row)[1])
        else:
            candidates = [row for row in rows if row_box(row)[1] >= box.yMax() + halo]
            candidates.sort(key=lambda row: row_box(row)[1])
        candidates = [row for row in candidates if row_box(row)[0] <= span[0] and row_box(row)[2] >= span[1]]
        levels = sorted({row_box(row)[1] for row in candidates}, reverse=(side == "south"))[:depth]
        if len(levels) < depth:
            sys.exit(f"read_registers: no room for {depth} rows at the {side} face of {name}")
        level_rows = {level: next(row for row in candidates if row_box(row)[1] == level) for level in levels}

        cursors = {level: span[0] for level in levels}
        worst = 0
        for index, (pin_x, cells) in enumerate(groups):
            level = levels[index % depth]
            row = level_rows[level]
            row_x0 = row_box(row)[0]
            total = sum(cell.getMaster().getWidth() for cell in cells)
            x = max(cursors[level], pin_x - total // 2)
            x = row_x0 + math.ceil((x - row_x0) / site_width) * site_width
            for cell in cells:
                cell.setOrient(row.getOrient())
                cell.setLocation(x, level)
                cell.setPlacementStatus("FIRM")
                odb.dbBoolProperty_create(cell, "flow_read_register", True)
                x += cell.getMaster().getWidth()
            cursors[level] = x
            worst = max(worst, abs(x - total // 2 - pin_x) + abs(level - (box.yMin() if side == "south" else box.yMax())))
        summary.append(f"read_registers: {name:8s} {side:5s} face {len(groups):3d} pins in {depth} rows, "
                       f"worst {worst / dbu:6.1f} um from its pin")

print("\n".join(summary))
odb.write_db(db, target)
