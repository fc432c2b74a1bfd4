# ============================================================================
# taps.tcl  Rows around the macros and well taps
# ============================================================================

set_thread_count $::env(FLOW_THREADS)
read_db $::env(FLOW_IN)

# Rows are cut back by the halo around every macro, which is the keep-out
tapcell \
  -tapcell_master $::env(KIT_TAP_CELL) \
  -distance       $::env(TAP_DISTANCE) \
  -halo_width_x   $::env(FP_HALO) \
  -halo_width_y   $::env(FP_HALO)

# ----------------------------------------------------------------------------
# Short rows
# ----------------------------------------------------------------------------
# Every row needs a tap of its own, and the narrowest rows sit beside macros
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set taps [dict create]
set tap_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(KIT_TAP_CELL)} {
    set box [$inst getBBox]
    dict lappend taps [$box yMin] [$box xMin]
    incr tap_count
  }
}
set narrowest 1e9
set bare 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set width [expr {([$box xMax] - [$box xMin]) / double($dbu)}]
  set narrowest [expr {min($narrowest, $width)}]
  set tapped 0
  if {[dict exists $taps [$box yMin]]} {
    foreach x [dict get $taps [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set tapped 1
        break
      }
    }
  }
  if {!$tapped} {
    incr bare
    puts "taps: row [$row getName] ([format %.2f $width] um) has no tap"
  }
}
puts [format "taps: %d taps, %d rows, narrowest row %.2f um" $tap_count [llength [$block getRows]] $narrowest]
if {$bare} {
  error "taps: $bare rows without a tap"
}

write_db $::env(FLOW_OUT)
