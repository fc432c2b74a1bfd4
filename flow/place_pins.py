# ============================================================================
# place_pins.py  Block pins by edge
# ============================================================================

import os
import sys

import odb

from macros import find_macros

source, target = sys.argv[1:3]
setting = os.environ

db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()


def to_dbu(value):
    return int(round(value * dbu))


def bits(name, width):
    return [f"{name}[{index}]" for index in range(width)]


macros = find_macros(block)


def macro_box(name):
    return macros[name].getBBox()


# ----------------------------------------------------------------------------
# Pin groups
# ----------------------------------------------------------------------------
# West and east streams sit at mid-height, beside their input and output
# registers. The south group fills the south-east corner below the output
# and register-port logic. core_clk enters alone through the channel between
# snap1 and post2, next to the lane region where its tree is rooted.
west = ["llr_ready", "llr_valid", "llr_last"] + bits("llr_data", 48)
east = ["dec_ready", "dec_valid", "dec_last"] + bits("dec_data", 32)
south = (bits("scan_in", 8) + bits("scan_out", 8) + ["scan_en", "test_mode", "core_rst_n", "cfg_rst_n", "cfg_clk",
         "cfg_req", "cfg_we", "cfg_ack"] + bits("cfg_addr", 6) + bits("cfg_wdata", 32) + bits("cfg_rdata", 32))

horizontal = tech.findLayer(setting["FP_PIN_LAYER_WEST_EAST"])
vertical = tech.findLayer(setting["FP_PIN_LAYER_SOUTH"])
pin_depth = float(setting["FP_PIN_DEPTH"])
pin_tracks = int(setting["FP_PIN_TRACKS"])


def track_grid(layer, direction):
    grid = block.findTrackGrid(layer)
    origins = grid.getGridX() if direction == "x" else grid.getGridY()
    return origins[0], origins[1] - origins[0]


def place(name, layer, x, y, along):
    bterm = block.findBTerm(name)
    if bterm is None:
        sys.exit(f"place_pins: no port {name}")
    half = layer.getWidth()
    depth = to_dbu(pin_depth)
    if along == "x":
        box = (x - half, y, x + half, y + depth) if y == die.yMin() else (x - half, y - depth, x + half, y)
    else:
        box = (x, y - half, x + depth, y + half) if x == die.xMin() else (x - depth, y - half, x, y + half)
    pin = odb.dbBPin_create(bterm)
    odb.dbBox_create(pin, layer, *box)
    pin.setPlacementStatus("FIRM")


def column(names, layer, x, centre):
    origin, pitch = track_grid(layer, "y")
    step = pitch * pin_tracks
    first = centre - step * (len(names) - 1) // 2
    first = origin + ((first - origin) // pitch) * pitch
    for index, name in enumerate(names):
        place(name, layer, x, first + index * step, "y")
    return first, first + step * (len(names) - 1)


def row(names, layer, y, first):
    origin, pitch = track_grid(layer, "x")
    step = pitch * pin_tracks
    first = origin + ((first - origin) // pitch) * pitch
    for index, name in enumerate(names):
        place(name, layer, first + index * step, y, "x")
    return first, first + step * (len(names) - 1)


middle = (die.yMin() + die.yMax()) // 2
span = column(west, horizontal, die.xMin(), middle)
print(f"place_pins: west  {len(west):3d} pins, y {span[0] / dbu:8.2f} .. {span[1] / dbu:8.2f}")
span = column(east, horizontal, die.xMax(), middle)
print(f"place_pins: east  {len(east):3d} pins, y {span[0] / dbu:8.2f} .. {span[1] / dbu:8.2f}")

# South-east corner: the group is centred in the band east of post3
origin, pitch = track_grid(vertical, "x")
band_west = macro_box("post3").xMax()
band_east = block.getCoreArea().xMax()
length = pitch * pin_tracks * (len(south) - 1)
span = row(south, vertical, die.yMin(), (band_west + band_east - length) // 2)
print(f"place_pins: south {len(south):3d} pins, x {span[0] / dbu:8.2f} .. {span[1] / dbu:8.2f}")

clock_x = (macro_box("snap1").xMax() + macro_box("post2").xMin()) // 2
span = row(["core_clk"], vertical, die.yMin(), clock_x)
print(f"place_pins: core_clk at x {span[0] / dbu:8.2f}")

unplaced = [bterm.getName() for bterm in block.getBTerms() if not bterm.getBPins()]
if unplaced:
    sys.exit(f"place_pins: ports without a place: {' '.join(unplaced)}")

odb.write_db(db, target)
