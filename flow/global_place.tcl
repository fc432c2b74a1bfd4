# ============================================================================
# global_place.tcl  Tie cells and global placement
# ============================================================================

set_thread_count $::env(FLOW_THREADS)
read_db $::env(FLOW_IN)
source flow/timing_setup.tcl

# One tie cell for each constant pin, next to it
foreach port {LO HI} {
  repair_tie_fanout -separation 5 $::env(KIT_TIE_CELL)/$port
}

set options [list -density $::env(GPL_DENSITY)]
if {$::env(GPL_TIMING_DRIVEN)} {
  lappend options -timing_driven
}
if {$::env(GPL_ROUTABILITY)} {
  lappend options -routability_driven
}

# Free sites beside every cell leave met1 room for pin access in the dense
# lane region
lappend options -pad_left $::env(GPL_PADDING) -pad_right $::env(GPL_PADDING)
global_placement {*}$options

# The SRAM read registers and input buffers were held at their pins;
# legalization may now move them by a site or two
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  foreach property {flow_read_register flow_input_buffer} {
    if {[odb::dbBoolProperty_find $inst $property] ne "NULL"} {
      $inst setPlacementStatus PLACED
    }
  }
}

global_connect
report_design_area

write_db $::env(FLOW_OUT)
