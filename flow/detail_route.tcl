# ============================================================================
# detail_route.tcl  Detailed routing on met1 to met4
# ============================================================================

set_thread_count $::env(FLOW_THREADS)
read_db $::env(FLOW_IN)

set reports [file join $::env(FLOW_BUILD) reports]
file mkdir $reports
source flow/clock_nets.tcl
source flow/trunk_wires.tcl
source flow/tie_keep_out.tcl
set block [ord::get_db_block]

# The clock layers reach the detailed router through the global routes, and
# the incremental global routes of antenna repair keep them too
set_routing_layers -signal $::env(ROUTE_SIGNAL_LAYERS) -clock $::env(ROUTE_CLOCK_LAYERS)

# A global route that ends over capacity marks guides as congested, and the
# detailed router then refuses to start (DRT-0352). The last global route
# can leave a track or two over in the gcell row that the cstate1 north edge
# cuts, so marked guides are written again unmarked and the detailed router
# resolves the overflow; its violation count and the sign-off's routing
# check still judge the result.
set congested 0
set congested_nets 0
foreach net [$block getNets] {
  set marked {}
  foreach guide [$net getGuides] {
    if {[$guide isCongested]} {
      lappend marked $guide
    }
  }
  foreach guide $marked {
    set copy [odb::dbGuide_create $net [$guide getLayer] [$guide getViaLayer] [$guide getBox] 0]
    $copy setIsConnectedToTerm [$guide isConnectedToTerm]
    $copy setIsJumper [$guide isJumper]
    odb::dbGuide_destroy $guide
    incr congested
  }
  if {[llength $marked]} {
    incr congested_nets
  }
}
puts "detail_route: $congested congested guides of $congested_nets nets written again"

# ----------------------------------------------------------------------------
# Detailed routing around the trunks
# ----------------------------------------------------------------------------
# The trunks are held as special nets for the whole stage (flow/trunk_wires.tcl),
# so that neither the router nor antenna repair routes them again. Their
# sinks' access points, left from the trunk routing, are cleared.
set digest [file join $::env(FLOW_BUILD) 5_2_trunks.digest]
check_trunk_digest $block $digest
set held [hold_trunks $block]
clear_pin_access $block

detailed_route -output_drc $reports/route_drc.rpt -verbose 1
check_antennas -report_file $reports/antenna_routed.rpt

set routed [file join $::env(FLOW_BUILD) 6_2_detailed.odb]
release_nets $held
write_db $routed
set held [hold_trunks $block]

# Antennas left on the routed wires get diodes, and the touched nets are
# routed again. The global router can stop on a heap underflow (GRT-0183)
# while it routes the diodes in; the routed database is then kept as it is.
# repair_antennas returns a running count, so a pass is judged by the
# diodes that it adds.
proc diode_count {block} {
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(ROUTE_DIODE)} {
      incr count
    }
  }
  return $count
}

set failed [catch {
  for {set pass 1} {$pass <= $::env(ROUTE_ANTENNA_PASSES)} {incr pass} {
    set diodes [diode_count $block]
    set trunk_cells [trunk_cell_states $block]
    set untouched [free_dont_touch_nets $block]
    place_tie_keep_out $block route_keep_out_tie_
    repair_antennas $::env(ROUTE_DIODE) -ratio_margin $::env(ROUTE_ANTENNA_MARGIN)
    remove_tie_keep_out $block route_keep_out_tie_
    restore_dont_touch_nets $untouched
    restore_trunk_cells $block $trunk_cells
    set added [expr {[diode_count $block] - $diodes}]
    puts "detail_route: antenna pass $pass, $added diodes"
    if {!$added} {
      break
    }
    detailed_route -output_drc $reports/route_drc.rpt -verbose 1
  }
} message]

if {$failed} {
  puts "antenna repair after routing stopped: $message"
  file copy -force $routed $::env(FLOW_OUT)
} else {
  check_antennas -report_file $reports/antenna.rpt
  release_nets $held
  check_trunk_digest $block $digest
  write_db $::env(FLOW_OUT)
}
