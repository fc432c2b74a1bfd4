# ============================================================================
# eco.tcl  Timing repair on the routed layout
# ============================================================================

set_thread_count $::env(FLOW_THREADS)
read_db $::env(FLOW_IN)
set ::clock_tree_built 1
source flow/timing_setup.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set reports [file join $::env(FLOW_BUILD) reports]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# The resizer estimates the nets that it changes from global routes, so the
# block is routed globally first. The other nets keep the extracted
# parasitics.
foreach {layer adjustment} $::env(GRT_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50 -allow_congestion
global_route -start_incremental
estimate_parasitics -global_routing
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)
report_worst_slack -max
report_worst_slack -min
report_tns

# Removing a buffer merges two nets, which the incremental global route
# cannot follow (GRT-0013)
repair_timing -setup -skip_buffer_removal \
  -setup_margin    $::env(ECO_SETUP_MARGIN) \
  -max_utilization $::env(REPAIR_MAX_UTIL)
repair_timing -hold \
  -hold_margin     $::env(ECO_HOLD_MARGIN) \
  -max_utilization $::env(REPAIR_MAX_UTIL)

# Only new and resized cells may move in legalization
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global -left $::env(DPL_PADDING) -right $::env(DPL_PADDING)
set_placement_padding -masters $::env(KIT_TIE_CELL) -left 1 -right 1
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "eco: [llength $changed] new or resized cells"

# ----------------------------------------------------------------------------
# Routing of the touched nets
# ----------------------------------------------------------------------------
set nets [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $nets] nets routed again"

# The detailed router keeps the wires of the other nets
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt
set_routing_layers -signal $::env(ROUTE_SIGNAL_LAYERS)
detailed_route -output_drc $reports/route_eco_drc.rpt -verbose 1

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# As after detailed routing, a heap underflow of the global router (GRT-0183)
# keeps the database as it was routed
set routed [file join $::env(FLOW_BUILD) 6_3_routed.odb]
write_db $routed

set failed [catch {
  for {set pass 1} {$pass <= $::env(ECO_ANTENNA_PASSES)} {incr pass} {
    if {![repair_antennas $::env(ROUTE_DIODE) -ratio_margin $::env(ROUTE_ANTENNA_MARGIN)]} {
      break
    }
    detailed_route -output_drc $reports/route_eco_drc.rpt -verbose 1
  }
} message]

if {$failed} {
  puts "antenna repair after the ECO stopped: $message"
  file copy -force $routed $::env(FLOW_OUT)
} else {
  check_antennas -report_file $reports/antenna_eco.rpt
  write_db $::env(FLOW_OUT)
}
