# ============================================================================
# global_route.tcl  Global routing, repair, antennas and the clock trunk rule
# ============================================================================

set_thread_count $::env(FLOW_THREADS)
read_db $::env(FLOW_IN)
set ::clock_tree_built 1
source flow/timing_setup.tcl
set_propagated_clock [all_clocks]
source flow/clock_nets.tcl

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
# Clock trunks at twice the minimum width and spacing
# ----------------------------------------------------------------------------
# The clock tree stage gave the rule to every trunk. A trunk that repair
# made since then gets it here, before the router plans its tracks.
set trunks 0
dict for {name kind} [clock_nets $block {core_clk cfg_clk}] {
  set net [$block findNet $name]
  $net setSigType CLOCK
  if {$kind eq "trunk"} {
    if {[$net getNonDefaultRule] eq "NULL"} {
      assign_ndr -ndr clock_trunk -net $name
    }
    incr trunks
  }
}
puts "clock_trunk rule on $trunks nets"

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
# The router stops on a heap underflow (GRT-0183) in the maze route of a
# trunk that carries the rule while it routes the diodes in, so the rule is
# taken off for the repair and given back after it
set ruled [clock_rule_off $block]
repair_antennas $::env(ROUTE_DIODE) -iterations 5 -ratio_margin $::env(GRT_ANTENNA_MARGIN)
clock_rule_on $block $ruled
check_placement -verbose
global_connect
report_design_area

write_db $::env(FLOW_OUT)
