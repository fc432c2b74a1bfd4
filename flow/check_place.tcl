# ============================================================================
# check_place.tcl  Constraint and supply checks on the placed database
# ============================================================================

set_thread_count $::env(FLOW_THREADS)
read_db $::env(FLOW_IN)
source flow/corners.tcl

set mode $::env(FLOW_MODE)
set failures {}
set summary {}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The mode's SDC is read as sign-off reads it. Any warning while it is read,
# an object that matches nothing above all, fails the check.
utl::teeStringBegin
read_sdc constraints/$::env(FLOW_DESIGN)_$mode.sdc
set messages [utl::teeStringEnd]
set warnings [regexp -all -inline -line {^.*\[WARNING [A-Z]+-[0-9]+\].*$} $messages]
foreach warning $warnings {
  lappend failures "sdc: $warning"
}
lappend summary "sdc $mode: [llength $warnings] warnings"

# Unconstrained endpoints, missing port delays, unclocked registers, loops
utl::teeStringBegin
check_setup -verbose
set messages [string trim [utl::teeStringEnd]]
if {$messages ne ""} {
  lappend failures "check_setup: [lindex [split $messages \n] 0] ..."
}
lappend summary "check_setup $mode: [expr {$messages eq "" ? "clean" : "not clean"}]"

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_pins
      if {$open_pins <= 10} {
        puts "supply: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      }
    }
  }
}
if {$open_pins} {
  lappend failures "supply: $open_pins supply pins without a net"
}
# Cells are not on their rows before legalization, so the grid is checked
# for its own connections; every supply pin is on its net from above
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "supply: $net: $message"
  }
}
lappend summary "supply pins unconnected: $open_pins"

foreach line $summary {
  puts "check: $line"
}
if {[llength $failures]} {
  foreach failure $failures {
    puts "check failed: $failure"
  }
  error "check: [llength $failures] failures in $mode mode"
}

set report [open $::env(FLOW_OUT) w]
puts $report [join $summary \n]
close $report
