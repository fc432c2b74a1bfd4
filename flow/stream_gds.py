# ============================================================================
# stream_gds.py  GDS from the final DEF and the kit layouts
# ============================================================================

import os
import sys

import klayout.db as kdb

design, tech_file, def_file, gds_file = sys.argv[1:5]
# The LEF reader looks for relative paths beside the DEF
lef_files = [os.path.abspath(path) for path in sys.argv[5].split()]
layouts = sys.argv[6].split()

tech = kdb.Technology()
tech.load(tech_file)
options = tech.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = kdb.Layout()
layout.read(def_file, options)
top = layout.cell(design)

# Cells come from the LEF views as outlines and pins. They are emptied, and
# the kit layouts fill them; the vias that the DEF reader made are kept.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in layouts:
    layout.read(path)

stream = kdb.Layout()
stream.dbu = layout.dbu
stream_top = stream.create_cell(design)
stream_top.copy_tree(top)

empty = [cell.name for cell in stream.each_cell() if cell.is_empty()]
orphans = [cell.name for cell in stream.each_cell() if cell.name != design and cell.parent_cells() == 0]
for name in empty:
    print(f"stream_gds: cell {name} has no layout")
for name in orphans:
    print(f"stream_gds: cell {name} is not placed in {design}")
if empty or orphans:
    sys.exit(1)

# Without time stamps the same DEF always streams the same bytes
save_options = kdb.SaveLayoutOptions()
save_options.set_format_from_filename(gds_file)
save_options.gds2_write_timestamps = False
stream.write(gds_file, save_options)
print(f"stream_gds: {gds_file}, {sum(1 for _ in stream.each_cell())} cells")
