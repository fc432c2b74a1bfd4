# ============================================================================
# tie_keep_out.tcl  Fixed fill beside tie cells while diodes are placed
# ============================================================================

# repair_antennas tries a diode's site against the outlines of the fixed
# cells and not against their padding, so it can put a diode against a tie
# cell (round 2 of runs/signoff16, the routing stage of runs/signoff27). While
# diodes are placed, the free site either side of every tie cell therefore
# holds a fixed fill cell named with the given prefix.
proc place_tie_keep_out {block prefix} {
  set rows {}
  foreach row [$block getRows] {
    lassign [$row getOrigin] x0 y0
    dict lappend rows $y0 [list $x0 [expr {$x0 + [[$row getSite] getWidth] * [$row getSiteCount]}]]
  }

  set master ""
  foreach name $::env(FILL_CELLS) {
    set fill [[ord::get_db] findMaster $name]
    if {$master eq "" || [$fill getWidth] < [$master getWidth]} {
      set master $fill
    }
  }
  set width [$master getWidth]
  set height [$master getHeight]

  set bin 10000
  set ties 0
  set sites {}
  set bins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(KIT_TIE_CELL) || ![$inst isPlaced]} {
      continue
    }
    incr ties
    set box [$inst getBBox]
    set y [$box yMin]
    if {![dict exists $rows $y]} {
      continue
    }
    foreach x [list [expr {[$box xMin] - $width}] [$box xMax]] {
      set inside 0
      foreach span [dict get $rows $y] {
        lassign $span row_low row_high
        if {$x >= $row_low && $x + $width <= $row_high} {
          set inside 1
        }
      }
      if {!$inside} {
        continue
      }
      for {set bin_x [expr {$x / $bin}]} {$bin_x <= ($x + $width) / $bin} {incr bin_x} {
        for {set bin_y [expr {$y / $bin}]} {$bin_y <= ($y + $height) / $bin} {incr bin_y} {
          dict lappend bins $bin_x,$bin_y [llength $sites]
        }
      }
      lappend sites [list $x $y [$inst getOrient]]
    }
  }

  set taken {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    set xl [$box xMin]
    set yl [$box yMin]
    set xh [$box xMax]
    set yh [$box yMax]
    for {set bin_x [expr {$xl / $bin}]} {$bin_x <= $xh / $bin} {incr bin_x} {
      for {set bin_y [expr {$yl / $bin}]} {$bin_y <= $yh / $bin} {incr bin_y} {
        if {![dict exists $bins $bin_x,$bin_y]} {
          continue
        }
        foreach index [dict get $bins $bin_x,$bin_y] {
          lassign [lindex $sites $index] x y
          if {$xl < $x + $width && $x < $xh && $yl < $y + $height && $y < $yh} {
            dict set taken $index 1
          }
        }
      }
    }
  }

  set placed 0
  for {set index 0} {$index < [llength $sites]} {incr index} {
    if {[dict exists $taken $index]} {
      continue
    }
    lassign [lindex $sites $index] x y orient
    set inst [odb::dbInst_create $block $master $prefix$placed]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr placed
  }
  puts "tie keep-out: $ties tie cells, $placed keep-out cells beside them, [dict size $taken] sites beside them taken"
}

proc remove_tie_keep_out {block prefix} {
  set removed 0
  foreach inst [$block getInsts] {
    if {[string match $prefix* [$inst getName]]} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  puts "tie keep-out: $removed keep-out cells removed"
  return $removed
}
