# ============================================================================
# clock_tree.tcl  Clock trees, then timing repair against them
# ============================================================================

set_thread_count $::env(FLOW_THREADS)
read_db $::env(FLOW_IN)
source flow/timing_setup.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
# The tree builder skips a clock net that a buffer already drives, and
# balances the gated branches only below a root of its own, so the entry
# buffers are added after it. The double-width rule for the trunks is
# assigned before routing, once repair has finished with the clock nets.
clock_tree_synthesis \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -apply_ndr none \
  -dont_use_dummy_load

# ----------------------------------------------------------------------------
# Entry buffers
# ----------------------------------------------------------------------------
# Each clock pin drives a strong buffer just inside the core, so that the
# wire from the south edge to the root is not driven by the port's own cell
foreach clock {core_clk cfg_clk} {
  set pin_box [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
  set y [expr {[$core yMin] / double($dbu) + $::env(CTS_ENTRY_OFFSET)}]
  insert_buffer -buffer_cell $::env(CTS_ROOT_BUFFER) -net $clock -location [list $x $y] \
    -buffer_name ${clock}_entry_buffer -net_name ${clock}_entry
}
# The default wire limit, about 4 mm, came from the estimate. A 3.2 mm
# gated-clock net into eleven leaf buffers reached 2.2 ns of transition at
# the slow corner on the extracted wires, so long clock nets are split.
repair_clock_nets -max_wire_length $::env(CTS_MAX_WIRE)
set_propagated_clock [all_clocks]

set_placement_padding -global -left $::env(DPL_PADDING) -right $::env(DPL_PADDING)
set_placement_padding -masters $::env(KIT_TIE_CELL) -left 1 -right 1
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Timing repair against the built tree
# ----------------------------------------------------------------------------
# Port budgets now count from the mean register arrival of each clock
set ::clock_tree_built 1
source flow/constraints.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_skew
report_worst_slack -max
report_worst_slack -min

repair_design -max_utilization $::env(REPAIR_MAX_UTIL) \
  -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_CAP_MARGIN)
repair_timing -setup \
  -setup_margin    $::env(REPAIR_SETUP_MARGIN) \
  -max_utilization $::env(REPAIR_MAX_UTIL) \
  -repair_tns      $::env(REPAIR_TNS)
repair_timing -hold \
  -hold_margin     $::env(CTS_HOLD_MARGIN) \
  -max_utilization $::env(REPAIR_MAX_UTIL)

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

write_db $::env(FLOW_OUT)
