# ============================================================================
# global_route.tcl  Global routing, repair and antennas around the trunks
# ============================================================================

set_thread_count $::env(FLOW_THREADS)
read_db $::env(FLOW_IN)
set ::clock_tree_built 1
source flow/timing_setup.tcl
set_propagated_clock [all_clocks]
source flow/clock_nets.tcl
source flow/trunk_wires.tcl
source flow/tie_keep_out.tcl

set block [ord::get_db_block]
set reports [file join $::env(FLOW_BUILD) reports]
file mkdir $reports

# The placement adjustments leave overflow in the gcells that the cstate
# macros' edges cut, mostly on met2. This stage routes with more of each
# layer, which the logic's 16% usage allows.
foreach {layer adjustment} $::env(GRT_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------------
# Clock trunks held
# ----------------------------------------------------------------------------
# The trunks were routed alone (flow/clock_route.tcl). Held as special nets
# they block their metal for every route of this stage, and neither
# repair nor antenna repair can route them again.
set digest [file join $::env(FLOW_BUILD) 5_2_trunks.digest]
check_trunk_digest $block $digest
dict for {name kind} [clock_nets $block {core_clk cfg_clk}] {
  [$block findNet $name] setSigType CLOCK
}
set held [hold_trunks $block]

# The trunk wires are not routing obstructions here. With them, the router
# planned a net from the channel east of cstate1 into the cstate strip
# round cstate1 (2,288 um against 633 um, setup -0.294 ns at ss in
# runs/signoff18). The entry chain and the long branches cross that
# channel only beside the macro rows, so the detailed router finds room
# round the few trunk wires left in it. The ECO rounds, which route few
# nets, keep the obstructions.

# A held trunk has no global route, and so no wire in the estimate. Its
# wire capacitance from the trunk stage stands in as the net's load.
set stream [open [file join $::env(FLOW_BUILD) 5_2_trunks.loads]]
set loaded 0
while {[gets $stream line] >= 0} {
  lassign $line name load
  set_load $load [sta::find_net [string map {\\ {}} $name]]
  incr loaded
}
close $stream
if {$loaded != [llength $held] / 3} {
  error "global_route: loads for $loaded nets, [expr {[llength $held] / 3}] trunks held"
}

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------
global_route -congestion_iterations 50 -congestion_report_file $reports/congestion_route.rpt -verbose \
  -allow_congestion
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# ----------------------------------------------------------------------------
# Repair against the routed wires
# ----------------------------------------------------------------------------
# Repair inside an incremental route stops on an edge-usage underflow of the
# router (GRT-0228, usage 65535), so the design is repaired on the estimate
# from these routes and then routed again whole, which takes two minutes.
repair_design -max_utilization $::env(REPAIR_MAX_UTIL) \
  -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_CAP_MARGIN)
repair_timing -setup \
  -setup_margin    $::env(REPAIR_SETUP_MARGIN) \
  -max_utilization $::env(REPAIR_MAX_UTIL) \
  -repair_tns      $::env(REPAIR_TNS)
repair_timing -hold \
  -hold_margin     $::env(CTS_HOLD_MARGIN) \
  -max_utilization $::env(REPAIR_MAX_UTIL)
set_placement_padding -global -left $::env(DPL_PADDING) -right $::env(DPL_PADDING)
set_placement_padding -masters $::env(KIT_TIE_CELL) -left 1 -right 1
detailed_placement

global_route -congestion_iterations 50 -congestion_report_file $reports/congestion_repair.rpt -verbose \
  -allow_congestion
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# Each SRAM input carries the gate area that its run-time LEF gives it, so
# the nets into the macros are repaired as well
set trunk_cells [trunk_cell_states $block]
set untouched [free_dont_touch_nets $block]
place_tie_keep_out $block route_keep_out_tie_
repair_antennas $::env(ROUTE_DIODE) -iterations 5 -ratio_margin $::env(GRT_ANTENNA_MARGIN)
remove_tie_keep_out $block route_keep_out_tie_
restore_dont_touch_nets $untouched
restore_trunk_cells $block $trunk_cells

# The placement check reads the held trunks' via stacks as blockages over
# the pins of their own sinks (DPL-0010), so it runs once they are released
release_nets $held
check_trunk_digest $block $digest
check_placement -verbose
global_connect
report_design_area

write_db $::env(FLOW_OUT)
