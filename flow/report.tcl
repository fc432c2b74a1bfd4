# ============================================================================
# report.tcl  Timing, congestion and area of the placed design
# ============================================================================

set_thread_count $::env(FLOW_THREADS)
read_db $::env(FLOW_IN)
source flow/corners.tcl
set_wire_rc -signal -layers {met2 met3}
set_wire_rc -clock  -layers {met3 met4}

# Functional mode as sign-off reads it, with its case analysis
read_sdc $::env(FLOW_SDC)
set_routing_layers -signal $::env(ROUTE_SIGNAL_LAYERS) -clock $::env(ROUTE_CLOCK_LAYERS)
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
estimate_parasitics -placement

set reports [file dirname $::env(FLOW_OUT)]
set summary {}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
set setup_wns [expr {1e9 * [sta::worst_slack_scene [sta::find_scene slow] max]}]
set setup_tns [expr {1e9 * [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]}]
set hold_wns  [expr {1e9 * [sta::worst_slack_scene [sta::find_scene fast] min]}]
set hold_tns  [expr {1e9 * [sta::total_negative_slack_scene_cmd [sta::find_scene fast] min]}]
lappend summary [format "setup WNS %8.3f ns  TNS %10.3f ns  (ss_100C_1v60)" $setup_wns $setup_tns]
lappend summary [format "hold  WNS %8.3f ns  TNS %10.3f ns  (ff_n40C_1v95, ideal clocks)" $hold_wns $hold_tns]

report_checks -scenes slow -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 3 > $reports/setup_paths.rpt
report_checks -scenes fast -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 > $reports/hold_paths.rpt
report_checks -scenes slow -path_delay max -to [get_ports llr_ready] -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 3 > $reports/llr_ready.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt

# Worst endpoints with start, end and logic depth, one path each. The path
# lists its pins from the end back to the clock source; the startpoint is
# the first register clock pin or data input port on it.
set paths [find_timing_paths -scenes slow -path_delay max -group_path_count 200 -endpoint_path_count 1 -sort_by_slack]
set listing [open $reports/worst_paths.rpt w]
puts $listing [format "%9s %5s  %-64s %s" slack depth startpoint endpoint]
foreach path_end $paths {
  set pins [[$path_end path] pins]
  set start [lindex $pins end]
  set cells {}
  foreach pin $pins {
    set inst [$pin instance]
    if {$inst ne "NULL" && [lsearch -exact $cells $inst] < 0} {
      lappend cells $inst
    }
    set start $pin
    if {[regexp {/CLK$} [get_full_name $pin]] || ($inst eq "NULL" && $pin ne [lindex $pins 0])} {
      break
    }
  }
  set start_name [expr {[regexp {/CLK$} [get_full_name $start]] ? [get_full_name [$start instance]] : [get_full_name $start]}]
  puts $listing [format "%9.3f %5d  %-64s %s" [expr {1e9 * [$path_end slack]}] [expr {max(0, [llength $cells] - 2)}] \
    $start_name [get_full_name [$path_end pin]]]
}
close $listing

# ----------------------------------------------------------------------------
# Congestion
# ----------------------------------------------------------------------------
# The clock nets have no tree yet, so their thousands of sinks are left out
utl::teeStringBegin
global_route -allow_congestion -skip_large_fanout_nets 500 -congestion_report_file $reports/congestion.rpt -verbose
set routing [utl::teeStringEnd]
if {[regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\d+)} $routing -> overflow]} {
  lappend summary "global route overflow $overflow"
}
set routing_log [open $reports/global_route.rpt w]
puts $routing_log $routing
close $routing_log

# ----------------------------------------------------------------------------
# Area
# ----------------------------------------------------------------------------
utl::teeStringBegin
report_design_area
lappend summary [string trim [utl::teeStringEnd]]
report_cell_usage -file $reports/cell_usage.rpt

set output [open $::env(FLOW_OUT) w]
puts $output [join $summary \n]
close $output
puts [join $summary \n]
