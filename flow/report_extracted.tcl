# ============================================================================
# report_extracted.tcl  Timing and electrical checks on extracted parasitics
# ============================================================================

set_thread_count $::env(FLOW_THREADS)
read_db $::env(FLOW_IN)

set corner $::env(FLOW_CORNER)
set mode   $::env(FLOW_MODE)
set spef   $::env(FLOW_SPEF)

# ----------------------------------------------------------------------------
# One corner's views
# ----------------------------------------------------------------------------
# The SRAMs have a typical view only, so the typical corner takes the same
# run-time copies as the slow one
switch $corner {
  slow    { set libs [list $::env(KIT_LIB_SLOW) {*}$::env(FLOW_SRAM_LIBS_SLOW)] }
  typical { set libs [list $::env(ECO_LIB_TYPICAL) {*}$::env(FLOW_SRAM_LIBS_SLOW)] }
  fast    { set libs [list $::env(KIT_LIB_FAST) {*}$::env(FLOW_SRAM_LIBS_FAST)] }
  default { error "report: unknown corner $corner" }
}
foreach lib $libs {
  read_liberty $lib
}

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------
# The SDC measures the mean clock arrival for the port budgets, so the
# extracted clock wires must be in place before it is read. The SPEF is read
# again after it, since the timer keeps the nets' reduced models from that
# measurement and the SDC's loads would not reach them.
read_spef $spef
set ::clock_tree_built 1
read_sdc constraints/$::env(FLOW_DESIGN)_$mode.sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1
read_spef $spef

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
set prefix [file join [file dirname $::env(FLOW_OUT)] $::env(FLOW_STAGE)_${mode}_$corner]

proc figure {name value} {
  if {![string is double -strict $value]} {
    error "report: $name is not a number: $value"
  }
  return $value
}

set setup_wns  [figure "setup WNS" [expr {1e9 * [sta::worst_slack_cmd max]}]]
set setup_tns  [figure "setup TNS" [expr {1e9 * [sta::total_negative_slack_cmd max]}]]
set setup_ends [figure "setup endpoints" [sta::endpoint_violation_count max]]
set hold_wns   [figure "hold WNS" [expr {1e9 * [sta::worst_slack_cmd min]}]]
set hold_tns   [figure "hold TNS" [expr {1e9 * [sta::total_negative_slack_cmd min]}]]
set hold_ends  [figure "hold endpoints" [sta::endpoint_violation_count min]]
set slew_pins  [figure "slew pins" [sta::max_slew_violation_count]]

report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 4 > ${prefix}_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 4 > ${prefix}_hold.rpt

# The violator list must hold exactly as many pins as the count above,
# which also proves that the report was written and read
set file ${prefix}_max_slew.rpt
report_check_types -max_slew -violators -max_count 1000000 -no_line_splits -digits 4 > $file
set stream [open $file]
set listed [regexp -all -line {\(VIOLATED\)$} [read $stream]]
close $stream
if {$listed != $slew_pins} {
  error "report: $file lists $listed pins, the timer counts $slew_pins"
}

# Capacitance is read from the list of every driver pin. The violator list
# and count of this timer left out an SRAM read pin at 27.82 fF against its
# 27.56 fF, which the full list and the sign-off show over (runs/signoff13).
set file ${prefix}_max_capacitance.rpt
report_check_types -max_capacitance -max_count 1000000 -no_line_splits -digits 5 > $file
set cap_pins 0
set cap_listed 0
set near_lines {}
set stream [open $file]
while {[gets $stream line] >= 0} {
  if {[regexp {^(max capacitance|Pin\s+Limit\s+Cap\s+Slack|-+|\s*)$} $line]} {
    continue
  }
  if {![regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\((MET|VIOLATED)\)$} $line -> pin limit cap slack verdict]} {
    error "report: cannot read the line '$line' of $file"
  }
  incr cap_listed
  if {$verdict eq "VIOLATED"} {
    incr cap_pins
  }
  set near_limit [expr {$::env(ECO_PATH_CAP_SHARE) * $limit}]
  if {$cap > $near_limit} {
    lappend near_lines [format "%-40s %10.5f %10.5f %10.5f (VIOLATED)" $pin $near_limit $cap [expr {$near_limit - $cap}]]
  }
}
close $stream
if {$cap_listed == 0} {
  error "report: $file lists no pins"
}

# The near lists give the ECO rounds the nets within a margin of a limit,
# since a round that routes nets again can push its neighbours over
set near [open ${prefix}_near_capacitance.rpt w]
puts $near "max capacitance over [expr {100 * $::env(ECO_PATH_CAP_SHARE)}]% of the limit\n"
foreach line $near_lines {
  puts $near $line
}
close $near

set_max_transition $::env(ECO_PATH_SLEW) [current_design]
report_check_types -max_slew -violators -max_count 1000000 -no_line_splits -digits 4 > ${prefix}_near_slew.rpt

# Nets that the SPEF leaves bare would be timed as ideal wires. Unloaded
# outputs (SRAM read ports, spare tie outputs) count as unannotated too.
utl::teeStringBegin
report_parasitic_annotation
set annotation [utl::teeStringEnd]
if {![regexp {Found (\d+) unannotated drivers.*Found (\d+) partially unannotated drivers} $annotation \
  -> unannotated partial]} {
  error "report: cannot read report_parasitic_annotation"
}

set summary [open $::env(FLOW_OUT) w]
puts $summary "mode $mode, corner $corner, [file tail $spef]"
puts $summary [format "setup       WNS %8.3f ns  TNS %9.3f ns  %5d endpoints" $setup_wns $setup_tns $setup_ends]
puts $summary [format "hold        WNS %8.3f ns  TNS %9.3f ns  %5d endpoints" $hold_wns $hold_tns $hold_ends]
puts $summary [format "transition  %5d pins over the limit" $slew_pins]
puts $summary [format "capacitance %5d pins over the limit" $cap_pins]
puts $summary [format "parasitics  %5d drivers unannotated, %d partly" $unannotated $partial]
close $summary

set stream [open $::env(FLOW_OUT)]
puts [read $stream]
close $stream
