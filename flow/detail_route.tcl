# ============================================================================
# detail_route.tcl  Detailed routing on met1 to met4
# ============================================================================

set_thread_count $::env(FLOW_THREADS)
read_db $::env(FLOW_IN)

set reports [file join $::env(FLOW_BUILD) reports]
file mkdir $reports

# The clock layers reach the detailed router through the global routes, and
# the incremental global routes of antenna repair keep them too
set_routing_layers -signal $::env(ROUTE_SIGNAL_LAYERS) -clock $::env(ROUTE_CLOCK_LAYERS)

detailed_route -output_drc $reports/route_drc.rpt -verbose 1
check_antennas -report_file $reports/antenna_routed.rpt

set routed [file join $::env(FLOW_BUILD) 6_2_detailed.odb]
write_db $routed

# Antennas left on the routed wires get diodes, and the touched nets are
# routed again. The global router can stop on a heap underflow (GRT-0183)
# while it routes the diodes in; the routed database is then kept as it is.
set failed [catch {
  for {set pass 1} {$pass <= 2} {incr pass} {
    if {![repair_antennas $::env(ROUTE_DIODE) -ratio_margin $::env(ROUTE_ANTENNA_MARGIN)]} {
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
  write_db $::env(FLOW_OUT)
}
