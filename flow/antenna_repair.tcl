# ============================================================================
# antenna_repair.tcl  Antenna repair retried on the routed database
# ============================================================================

set_thread_count $::env(FLOW_THREADS)
read_db $::env(FLOW_IN)

set reports [file join $::env(FLOW_BUILD) reports]
file mkdir $reports
set_routing_layers -signal $::env(ROUTE_SIGNAL_LAYERS) -clock $::env(ROUTE_CLOCK_LAYERS)

# The routing stage keeps its routed database when the global router aborts
# on a heap underflow (GRT-0183) while it routes the new diodes in. Another
# margin places other diodes and the reroute can then complete, so the
# repair runs once more here. A second abort keeps the input as it is.
set failed [catch {
  for {set pass 1} {$pass <= 2} {incr pass} {
    if {![repair_antennas $::env(ROUTE_DIODE) -ratio_margin $::env(DRT_ANTENNA_MARGIN)]} {
      break
    }
    detailed_route -output_drc $reports/route_drc_antenna.rpt -verbose 1
  }
} message]

if {$failed} {
  puts "antenna repair stopped again: $message"
  file copy -force $::env(FLOW_IN) $::env(FLOW_OUT)
} else {
  check_antennas -report_file $reports/antenna_repaired.rpt
  write_db $::env(FLOW_OUT)
}
