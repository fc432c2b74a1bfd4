# ============================================================================
# picture.tcl  Small layout picture of a placed database
# ============================================================================

read_db $::env(FLOW_IN)

# Macros and the cell density map: single cells are too small to show, and
# the supply straps would cover the picture
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Heat Maps/Placement Density" visible true
gui::set_heatmap Placement ShowLegend 1

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
set resolution [expr {([$die xMax] - [$die xMin]) / double($dbu) / $::env(REPORT_PICTURE_WIDTH)}]

save_image -area $area -resolution $resolution $::env(FLOW_OUT)
