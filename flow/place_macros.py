# ============================================================================
# place_macros.py  SRAM arrangement and channel blockages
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
core = block.getCoreArea()


def um(value):
    return value / dbu


def to_dbu(value):
    return int(round(value * dbu))


# ----------------------------------------------------------------------------
# Macros by query
# ----------------------------------------------------------------------------
macros = find_macros(block)
names = NAMES

# ----------------------------------------------------------------------------
# Grid rules
# ----------------------------------------------------------------------------
site = block.getRows()[0].getSite()
site_width = um(site.getWidth())
core_x0, core_y0, core_x1, core_y1 = map(um, (core.xMin(), core.yMin(), core.xMax(), core.yMax()))
channel = float(setting["FP_CHANNEL"])
write_strip = float(setting["FP_WRITE_STRIP"])
top_pitch = float(setting["FP_MACRO_TOP_PITCH"])
top_offset = float(setting["FP_MACRO_TOP_OFFSET"])


def on_site_grid(x):
    return core_x0 + math.ceil((x - core_x0) / site_width - 1e-6) * site_width


def top_on_grid(top):
    return round((top - top_offset) / top_pitch) * top_pitch + top_offset


def size(name):
    master = macros[name].getMaster()
    return um(master.getWidth()), um(master.getHeight())


# ----------------------------------------------------------------------------
# Arrangement
# ----------------------------------------------------------------------------
# Rotations by 90 degrees are never used: the macros' met4 supply stripes
# must stay upright to cross the horizontal met5 straps. Mirroring turns the
# used faces toward rows. Port 0 data opens on the south face in R0, its
# controls on the west face, and port 1 on the north and east faces.
wide_width, wide_height = size("chbuf0")
narrow_width, narrow_height = size("post0")
placement = {}

# North row, flush with the core top: chbuf0 mirrored so that its port 0
# controls face the channel that snap0's controls face too
placement["chbuf0"] = (core_x0, core_y1 - wide_height, "MY")
snap_x = on_site_grid(core_x0 + wide_width + channel)
placement["snap0"] = (snap_x, core_y1 - wide_height, "R0")

# South row, flush with the core bottom, port 0 data facing the centre band
placement["chbuf1"] = (core_x0, core_y0, "R180")
placement["snap1"] = (snap_x, core_y0, "MX")

# Centre column: both read ports face the shared strip between them, and the
# write ports face the strips toward the north and south rows
cstate_x = on_site_grid(core_x0 + float(setting["FP_CSTATE_X"]))
span_bottom = core_y0 + wide_height
span_top = core_y1 - wide_height
gap = (span_top - span_bottom - 2 * wide_height) / 3
cstate1_top = top_on_grid(span_bottom + gap + wide_height)
cstate0_top = top_on_grid(span_top - gap)
placement["cstate1"] = (cstate_x, cstate1_top - wide_height, "R0")
placement["cstate0"] = (cstate_x, cstate0_top - wide_height, "MX")

# Posterior macros: read ports face the lanes, write ports face a row strip
# along the core edge
post_x = on_site_grid(core_x0 + float(setting["FP_POST_X"]))
post_east_x = on_site_grid(post_x + narrow_width + channel)
north_top = top_on_grid(core_y1 - write_strip)
south_top = top_on_grid(core_y0 + write_strip + narrow_height)
placement["post0"] = (post_x, north_top - narrow_height, "MX")
placement["post1"] = (post_east_x, north_top - narrow_height, "MX")
placement["post2"] = (post_x, south_top - narrow_height, "R0")
placement["post3"] = (post_east_x, south_top - narrow_height, "R0")

for name in names:
    inst = macros[name]
    x, y, orient = placement[name]
    inst.setOrient(orient)
    inst.setLocation(to_dbu(x), to_dbu(y))
    box = inst.getBBox()
    inst.setLocation(2 * to_dbu(x) - box.xMin(), 2 * to_dbu(y) - box.yMin())
    inst.setPlacementStatus("FIRM")
    box = inst.getBBox()
    print(f"place_macros: {name:8s} {orient:5s} x {um(box.xMin()):8.2f} .. {um(box.xMax()):8.2f}"
          f"  y {um(box.yMin()):8.2f} .. {um(box.yMax()):8.2f}  {inst.getName()}")

# ----------------------------------------------------------------------------
# Channel blockages
# ----------------------------------------------------------------------------
# Soft blockages keep global placement out of the channels that carry the
# posterior write buses and the clock trunk. Repair buffers and legalization
# may still use them.
def edge(name, side):
    box = macros[name].getBBox()
    return um({"west": box.xMin(), "east": box.xMax(), "south": box.yMin(), "north": box.yMax()}[side])


channels = {
    "post0-post1": (edge("post0", "east"), edge("post0", "south"), edge("post1", "west"), core_y1),
    "post2-post3": (edge("post2", "east"), core_y0, edge("post3", "west"), edge("post2", "north")),
    "snap0-post0": (edge("snap0", "east"), edge("post0", "south"), edge("post0", "west"), core_y1),
    "snap1-post2": (edge("snap1", "east"), core_y0, edge("post2", "west"), edge("post2", "north")),
}
for label, (x0, y0, x1, y1) in channels.items():
    blockage = odb.dbBlockage_create(block, to_dbu(x0), to_dbu(y0), to_dbu(x1), to_dbu(y1))
    blockage.setSoft()
    print(f"place_macros: soft blockage {label:12s} x {x0:8.2f} .. {x1:8.2f}  y {y0:8.2f} .. {y1:8.2f}")

odb.write_db(db, target)
