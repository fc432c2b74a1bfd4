# ============================================================================
# picture_routed.tcl  Layout picture of the routed block
# ============================================================================

read_db $::env(FLOW_IN)

# Signal wires on met1 to met4 over the macros; supply nets and fill would
# cover the picture
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Layers/met5" visible false
gui::set_display_controls "Layers/via4" visible false
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
set resolution [expr {([$die xMax] - [$die xMin]) / double($dbu) / $::env(REPORT_PICTURE_WIDTH)}]

save_image -area $area -resolution $resolution $::env(FLOW_OUT)
