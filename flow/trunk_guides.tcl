# ============================================================================
# trunk_guides.tcl  Trunk guides kept through antenna repair
# ============================================================================

# Antenna repair routes every net that gets a diode again through the
# incremental global router, which leaves the clock layers and the trunk
# rule aside: 36 trunks came out partly on met1 and met2 in runs/signoff10,
# the worst clock net of the snapshot clock among them. The trunks' guides
# are therefore saved before a repair and given back after it, with a met1
# and met2 guide over each new diode and the cell that it protects, so that
# the detailed router connects the diode at the pin and keeps the trunk on
# met3 and met4.

proc guide_list {net} {
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [[$guide getLayer] getName] [[$guide getViaLayer] getName] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested] [$guide isJumper] \
      [$guide isConnectedToTerm]]
  }
  lsort $guides
}

proc net_diodes {net} {
  set diodes {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match *__diode_* [[$inst getMaster] getName]]} {
      lappend diodes [$inst getName]
    }
  }
  lsort $diodes
}

proc save_trunk_guides {block} {
  set saved {}
  dict for {name kind} [clock_nets $block {core_clk cfg_clk}] {
    if {$kind eq "trunk"} {
      set net [$block findNet $name]
      dict set saved $name [list [guide_list $net] [net_diodes $net]]
    }
  }
  return $saved
}

# Grid line at or below (side 0) or at or above (side 1) a coordinate
proc grid_line {lines value side} {
  set found [expr {$side ? [lindex $lines end] : [lindex $lines 0]}]
  foreach line $lines {
    if {$side == 0 && $line <= $value} {
      set found $line
    }
    if {$side == 1 && $line >= $value} {
      return $line
    }
  }
  return $found
}

proc restore_trunk_guides {block saved} {
  set tech [[ord::get_db] getTech]
  set grid [$block getGCellGrid]
  set grid_x [lsort -integer [$grid getGridX]]
  set grid_y [lsort -integer [$grid getGridY]]
  set restored 0
  set diode_guides 0
  dict for {name state} $saved {
    lassign $state guides diodes
    set net [$block findNet $name]
    if {[guide_list $net] eq $guides} {
      continue
    }
    $net clearGuides
    foreach guide $guides {
      lassign $guide layer via_layer xl yl xh yh congested jumper term
      set box [odb::new_Rect $xl $yl $xh $yh]
      set made [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via_layer] $box $congested]
      $made setIsJumper $jumper
      $made setIsConnectedToTerm $term
      $box -delete
    }

    # Each new diode stands beside the buffer input that it protects
    foreach diode [net_diodes $net] {
      if {$diode in $diodes} {
        continue
      }
      set diode_box [[$block findInst $diode] getBBox]
      set nearest ""
      set distance 0
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match *__diode_* [[$inst getMaster] getName]] || ![$iterm isInputSignal]} {
          continue
        }
        set box [$inst getBBox]
        set gap [expr {abs([$box xMin] + [$box xMax] - [$diode_box xMin] - [$diode_box xMax]) \
          + abs([$box yMin] + [$box yMax] - [$diode_box yMin] - [$diode_box yMax])}]
        if {$nearest eq "" || $gap < $distance} {
          set nearest $box
          set distance $gap
        }
      }
      set xl [grid_line $grid_x [expr {min([$diode_box xMin], [$nearest xMin])}] 0]
      set yl [grid_line $grid_y [expr {min([$diode_box yMin], [$nearest yMin])}] 0]
      set xh [grid_line $grid_x [expr {max([$diode_box xMax], [$nearest xMax])}] 1]
      set yh [grid_line $grid_y [expr {max([$diode_box yMax], [$nearest yMax])}] 1]
      set box [odb::new_Rect $xl $yl $xh $yh]
      set lower [odb::dbGuide_create $net [$tech findLayer met1] [$tech findLayer met2] $box 0]
      $lower setIsConnectedToTerm 1
      odb::dbGuide_create $net [$tech findLayer met2] [$tech findLayer met3] $box 0
      $box -delete
      incr diode_guides
    }
    incr restored
  }
  puts "trunk guides given back on $restored trunks, $diode_guides diodes guided"
  return $restored
}
