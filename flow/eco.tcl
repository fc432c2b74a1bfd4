# ============================================================================
# eco.tcl  ECO buffers legalized, touched nets routed again
# ============================================================================

set_thread_count $::env(FLOW_THREADS)
read_db $::env(FLOW_IN)
source flow/clock_nets.tcl
source flow/trunk_wires.tcl
source flow/tie_keep_out.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set reports [file join $::env(FLOW_BUILD) reports]
file mkdir $reports
set started [clock seconds]

proc step {name} {
  puts "eco: $name at [expr {[clock seconds] - $::started}] s"
}

# ----------------------------------------------------------------------------
# Routing setup
# ----------------------------------------------------------------------------
set_routing_layers -signal $::env(ROUTE_SIGNAL_LAYERS) -clock $::env(ROUTE_CLOCK_LAYERS)
foreach {layer adjustment} $::env(GRT_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------------
# State before the ECO
# ----------------------------------------------------------------------------
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  lsort $pins
}

# Count and coordinate sum of the shapes, enough to tell a rerouted net
proc add_shape {shape} {
  upvar 2 count count sum sum
  incr count
  if {[$shape isVia]} {
    lassign [$shape getViaXY] x y
    set sum [expr {$sum + 3 * $x + 7 * $y}]
  } else {
    set sum [expr {$sum + [$shape xMin] + 3 * [$shape yMin] + 5 * [$shape xMax] + 7 * [$shape yMax] \
      + 11 * [[$shape getTechLayer] getNumber]}]
  }
}

proc net_wire {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return none
  }
  set count 0
  set sum 0
  foreach_shape $wire add_shape
  return $count:$sum
}

proc cell_state {inst} {
  list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
}

proc record_cells {block} {
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [cell_state $inst]
  }
  return $cells
}

proc record_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set nets [$net getName] [list [net_pins $net] [net_guides $net] [net_wire $net]]
    }
  }
  return $nets
}

set cells_before [record_cells $block]
set nets_before [record_nets $block]

# The buffers and nets that flow/eco_paths.py made or changed count as new,
# so that they are legalized and routed
proc eco_marked {object} {
  set mark [odb::dbBoolProperty_find $object eco_path]
  expr {$mark ne "NULL" && [$mark getValue]}
}

set resized_by_paths {}
foreach inst [$block getInsts] {
  if {[eco_marked $inst]} {
    if {[dict exists $cells_before [$inst getName]] && ![string match eco_path_buffer_* [$inst getName]]} {
      lappend resized_by_paths [$inst getName]
    }
    dict unset cells_before [$inst getName]
  }
}
foreach net [$block getNets] {
  if {[eco_marked $net]} {
    dict unset nets_before [$net getName]
  }
}
step "state recorded"

# Nets over the antenna rule, by the checker's own report
proc antenna_nets {file} {
  utl::teeStringBegin
  check_antennas -report_file $file
  set messages [utl::teeStringEnd]
  if {![regexp {Found (\d+) net violations} $messages -> count]} {
    error "eco: check_antennas gave no count"
  }
  set stream [open $file]
  set names [regexp -all -inline -line {^Net: (\S+)$} [read $stream]]
  close $stream
  set nets {}
  foreach {line name} $names {
    lappend nets $name
  }
  if {[llength $nets] != $count} {
    error "eco: $file names [llength $nets] nets, the checker counts $count"
  }
  return $nets
}

# The routing stage can leave a net over the antenna rule, and such a net
# is routed again with the touched nets, so that it gets its diodes
set antenna_before [antenna_nets $reports/eco_antenna_before.rpt]
puts "eco: [llength $antenna_before] nets over the antenna rule before the ECO"

# ----------------------------------------------------------------------------
# Clock network and wires set aside
# ----------------------------------------------------------------------------
# No clock trunk is routed again, and the trunks keep their wires and their
# double-width rule. Every wire is set aside, and only those of the nets to
# route again are dropped.
set clock_network [clock_nets $block {core_clk cfg_clk}]
set set_aside {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {![$net isSpecial] && $wire ne "NULL"} {
    odb::dbWire_detach $wire
    lappend set_aside [$net getName] $wire
  }
}
puts "eco: [dict size $clock_network] clock nets, wires of [expr {[llength $set_aside] / 2}] nets set aside"

# ----------------------------------------------------------------------------
# Legalization of new and resized cells
# ----------------------------------------------------------------------------
proc changed_cells {block cells} {
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match eco_keep_out_* $name]} {
      continue
    }
    if {![dict exists $cells $name]} {
      dict set changed $name new
    } elseif {[lindex [dict get $cells $name] 0] ne [[$inst getMaster] getName]} {
      dict set changed $name resized
    }
  }
  return $changed
}

proc lock_cells_except {block changed} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

proc unlock_cells {locked} {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# ----------------------------------------------------------------------------
# Keep-out over clock wires
# ----------------------------------------------------------------------------
# A net with a wire beside a new cell is routed again, and a clock leaf net
# routed so came out 40% longer and over the clock-pin transition limit at
# tt (runs/signoff10). While new cells and diodes are placed and routed,
# every free site within 0.5 um of a clock shape on li1 to met2 therefore
# holds a fixed fill cell, and the fill cells go before the checks.
proc clock_box {shape} {
  upvar 2 boxes boxes margin margin
  if {![$shape isVia] && [[$shape getTechLayer] getName] ni {li1 met1 met2}} {
    return
  }
  if {[$shape isVia] && [[[$shape getTechVia] getBottomLayer] getName] ni {li1 met1}} {
    return
  }
  lappend boxes [list [expr {[$shape xMin] - $margin}] [expr {[$shape yMin] - $margin}] \
    [expr {[$shape xMax] + $margin}] [expr {[$shape yMax] + $margin}]]
}

# Site intervals of each row that a box list covers; rows by their lower edge
proc row_intervals {rows boxes strict} {
  upvar 1 row_pitch pitch row_base base
  set found {}
  foreach box $boxes {
    lassign $box xl yl xh yh pad
    if {$pad eq ""} {
      set pad 0
    }
    set first [expr {($yl - $base) / $pitch - 1}]
    set last [expr {($yh - $base) / $pitch + 1}]
    for {set index $first} {$index <= $last} {incr index} {
      set y [expr {$base + $index * $pitch}]
      if {![dict exists $rows $y]} {
        continue
      }
      if {$strict ? !($y < $yh && $yl < $y + $pitch) : !($y <= $yh && $yl <= $y + $pitch)} {
        continue
      }
      foreach row [dict get $rows $y] {
        lassign $row id x0 width count
        if {$strict} {
          set low [expr {int(floor(double($xl - $x0) / $width)) - $pad}]
          set high [expr {int(ceil(double($xh - $x0) / $width)) - 1 + $pad}]
        } else {
          set low [expr {int(ceil(double($xl - $x0) / $width)) - 1}]
          set high [expr {int(floor(double($xh - $x0) / $width))}]
        }
        set low [expr {max($low, 0)}]
        set high [expr {min($high, $count - 1)}]
        if {$low <= $high} {
          dict lappend found $id [list $low $high]
        }
      }
    }
  }
  return $found
}

proc merge_intervals {intervals} {
  set merged {}
  foreach interval [lsort -integer -index 0 $intervals] {
    lassign $interval low high
    if {[llength $merged] && $low <= [lindex $merged end 1] + 1} {
      lset merged end 1 [expr {max([lindex $merged end 1], $high)}]
    } else {
      lappend merged [list $low $high]
    }
  }
  return $merged
}

proc place_keep_out {block set_aside clock_network changed} {
  set margin [expr {[$block getDbUnitsPerMicron] / 2}]
  set boxes {}
  foreach {name wire} $set_aside {
    if {[dict exists $clock_network $name]} {
      foreach_shape $wire clock_box
    }
  }

  set rows {}
  set id 0
  set row_pitch 0
  set row_base ""
  foreach row [$block getRows] {
    set site [$row getSite]
    lassign [$row getOrigin] x0 y0
    dict lappend rows $y0 [list $id $x0 [$site getWidth] [$row getSiteCount]]
    set row_y($id) $y0
    set row_x($id) $x0
    set row_width($id) [$site getWidth]
    set row_pitch [$site getHeight]
    if {$row_base eq "" || $y0 < $row_base} {
      set row_base $y0
    }
    incr id
  }

  set cells {}
  foreach inst [$block getInsts] {
    if {[dict exists $changed [$inst getName]] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    set pad [expr {[[$inst getMaster] getName] eq $::env(KIT_TIE_CELL) ? 1 : 0}]
    lappend cells [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $pad]
  }
  set blocked [row_intervals $rows $boxes 0]
  set occupied [row_intervals $rows $cells 1]

  set masters {}
  foreach name $::env(FILL_CELLS) {
    set master [[ord::get_db] findMaster $name]
    lappend masters [expr {[$master getWidth] / $row_width(0)}] $master
  }
  set placed 0
  set sites 0
  dict for {id intervals} $blocked {
    set taken {}
    if {[dict exists $occupied $id]} {
      set taken [merge_intervals [dict get $occupied $id]]
    }
    foreach interval [merge_intervals $intervals] {
      lassign $interval low high
      set free {}
      foreach cell $taken {
        lassign $cell cell_low cell_high
        if {$cell_high < $low || $cell_low > $high} {
          continue
        }
        if {$cell_low > $low} {
          lappend free [list $low [expr {$cell_low - 1}]]
        }
        set low [expr {$cell_high + 1}]
      }
      if {$low <= $high} {
        lappend free [list $low $high]
      }
      foreach run $free {
        lassign $run site last
        while {$site <= $last} {
          foreach {span master} $masters {
            if {$site + $span - 1 <= $last} {
              break
            }
          }
          set inst [odb::dbInst_create $block $master eco_keep_out_$placed]
          $inst setLocation [expr {$row_x($id) + $site * $row_width($id)}] $row_y($id)
          $inst setPlacementStatus FIRM
          incr placed
          incr sites $span
          incr site $span
        }
      }
    }
  }
  puts "eco: [llength $boxes] clock shapes, $placed keep-out cells on $sites free sites"
}

proc remove_keep_out {block} {
  set removed 0
  foreach inst [$block getInsts] {
    if {[string match eco_keep_out_* [$inst getName]]} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  return $removed
}

set changed [changed_cells $block $cells_before]
place_keep_out $block $set_aside $clock_network $changed
global_connect
set locked [lock_cells_except $block $changed]
set_placement_padding -global -left $::env(DPL_PADDING) -right $::env(DPL_PADDING)
set_placement_padding -masters $::env(KIT_TIE_CELL) -left 1 -right 1
detailed_placement
unlock_cells $locked

# The routing stage's diodes and some tap cells already sit closer to their
# neighbours than the global padding, so legality is checked
# with the tie cells' padding alone
set_placement_padding -global -left 0 -right 0
check_placement -verbose

# The fill cells beside the tie cells lie inside their padding, so they are
# placed after the check and removed with the clock keep-out
place_tie_keep_out $block eco_keep_out_tie_
global_connect
step "legalization"

# ----------------------------------------------------------------------------
# Nets to route again
# ----------------------------------------------------------------------------
# A net is routed again when it is new, its pins changed, or one of its
# cells was resized or moved. Its wire is removed, and every other net keeps
# its guides and wires.
proc touched_nets {block cells nets} {
  set touched {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $nets $name] || [lindex [dict get $nets $name] 0] ne [net_pins $net]} {
      dict set touched $name 1
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![dict exists $cells [$inst getName]] || [dict get $cells [$inst getName]] ne [cell_state $inst]} {
        dict set touched $name 1
        break
      }
    }
  }
  return $touched
}

# Boxes of the cells placed since the state given, 0.5 um larger, in bins
proc placed_boxes {block cells} {
  set margin [expr {[$block getDbUnitsPerMicron] / 2}]
  set bin 10000
  set bins {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] && [dict get $cells $name] eq [cell_state $inst]} {
      continue
    }
    if {[string match eco_keep_out_* $name]} {
      continue
    }
    set box [$inst getBBox]
    set xl [expr {[$box xMin] - $margin}]
    set yl [expr {[$box yMin] - $margin}]
    set xh [expr {[$box xMax] + $margin}]
    set yh [expr {[$box yMax] + $margin}]
    for {set x [expr {$xl / $bin}]} {$x <= $xh / $bin} {incr x} {
      for {set y [expr {$yl / $bin}]} {$y <= $yh / $bin} {incr y} {
        dict lappend bins $x,$y [list $xl $yl $xh $yh]
      }
    }
  }
  return $bins
}

proc near_shape {shape} {
  upvar 2 bins bins near near
  if {$near} {
    return
  }
  if {![$shape isVia] && [[$shape getTechLayer] getName] ni {li1 met1 met2}} {
    return
  }
  if {[$shape isVia] && [[[$shape getTechVia] getBottomLayer] getName] ni {li1 met1}} {
    return
  }
  set xl [$shape xMin]
  set yl [$shape yMin]
  set xh [$shape xMax]
  set yh [$shape yMax]
  for {set x [expr {$xl / 10000}]} {$x <= $xh / 10000 && !$near} {incr x} {
    for {set y [expr {$yl / 10000}]} {$y <= $yh / 10000 && !$near} {incr y} {
      if {![dict exists $bins $x,$y]} {
        continue
      }
      foreach box [dict get $bins $x,$y] {
        lassign $box bxl byl bxh byh
        if {$xl <= $bxh && $bxl <= $xh && $yl <= $byh && $byl <= $yh} {
          set near 1
          break
        }
      }
    }
  }
}

# Whether a wire has a shape on li1 to met2 within the boxes given
proc wire_near {wire bins} {
  set near 0
  foreach_shape $wire near_shape
  return $near
}

set touched [touched_nets $block $cells_before $nets_before]
foreach name $antenna_before {
  if {[dict exists $clock_network $name] && [dict get $clock_network $name] eq "trunk"} {
    puts "eco: clock trunk $name is over the antenna rule and stays as it is"
  } else {
    dict set touched $name 1
  }
}

# A new or resized cell can sit under wires that cross its site. Held, such
# wires leave met1 shorts at its pins, and kept for the router to mend, they
# stop it on a broken net (DRT-0206). Nets other than trunks with a shape on
# li1 to met2 within 0.5 um of a placed cell are therefore routed again.
set bins [placed_boxes $block $cells_before]
set beside 0
set trunks 0
foreach {name wire} $set_aside {
  if {[dict exists $touched $name] || ![wire_near $wire $bins]} {
    continue
  }
  if {[dict exists $clock_network $name] && [dict get $clock_network $name] eq "trunk"} {
    incr trunks
  } else {
    dict set touched $name 1
    incr beside
  }
}
puts "eco: $beside nets beside placed cells routed again, $trunks trunks beside them kept"

# A held net that the router of an earlier attempt left a marker against is
# routed again from global routing on, with the touched nets. Released only
# for detailed routing, such a net has no guide and stops the router
# (DRT-0218, runs/signoff20).
set rerouted 0
if {[info exists ::env(ECO_REROUTE_NETS)] && $::env(ECO_REROUTE_NETS) ne ""} {
  set stream [open $::env(ECO_REROUTE_NETS)]
  foreach name [split [string trim [read $stream]] \n] {
    if {$name eq ""} {
      continue
    }
    if {[dict exists $clock_network $name] && [dict get $clock_network $name] eq "trunk"} {
      error "eco: clock trunk $name is named to be routed again"
    }
    if {[$block findNet $name] eq "NULL"} {
      error "eco: net $name to be routed again is not found"
    }
    if {![dict exists $touched $name]} {
      dict set touched $name 1
      incr rerouted
      puts "eco: held net $name routed again after a router marker"
    }
  }
  close $stream
}
puts "eco: $rerouted held nets routed again after router markers"

# Detours that flow/eco_paths.py found on setup paths
set detours [odb::dbStringProperty_find $block eco_detours]
set detoured 0
if {$detours ne "NULL"} {
  foreach name [$detours getValue] {
    if {[dict exists $clock_network $name] || [$block findNet $name] eq "NULL"} {
      error "eco: detour $name is a clock net or not found"
    }
    dict set touched $name 1
    incr detoured
  }
  $detours setValue ""
}
puts "eco: $detoured detoured nets routed again from global routing"

set leaves 0
dict for {name kind} $clock_network {
  if {[dict exists $touched $name]} {
    if {$kind eq "trunk"} {
      error "eco: clock trunk $name was changed"
    }
    incr leaves
  }
}
foreach {name wire} $set_aside {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    odb::dbWire_destroy $wire
    continue
  }
  odb::dbWire_attach $wire $net
  if {[dict exists $touched $name]} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets to route again, $leaves of them clock leaf nets"

# ----------------------------------------------------------------------------
# Global routing and antennas of the touched nets
# ----------------------------------------------------------------------------
# Every net that is not routed again is held (flow/trunk_wires.tcl)
proc hold_nets {block touched} {
  set held {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]] || [$net getWire] eq "NULL"} {
      continue
    }
    lappend held {*}[hold_net $net]
  }
  return $held
}

# Diodes go on the nets being routed, from their global routes. The repair
# judges every net that is not special and removes the wires of all such
# nets afterwards, which is why the other nets are held first. Each pass of
# it frees the cells whose pins it repaired, so it runs one pass at a time,
# with every cell but the new diodes locked.
proc repair_routed {block margin} {
  set cells [record_cells $block]
  set total 0
  set diodes 0
  for {set pass 1} {$pass <= $::env(ECO_ANTENNA_PASSES)} {incr pass} {
    set locked [lock_cells_except $block {}]
    set untouched [free_dont_touch_nets $block]
    set total [repair_antennas $::env(ROUTE_DIODE) -ratio_margin $margin -allow_congestion]
    restore_dont_touch_nets $untouched
    unlock_cells $locked
    if {$pass > 1 && $total == $diodes} {
      break
    }
    set diodes $total
  }
  dict for {name state} $cells {
    if {[cell_state [$block findInst $name]] ne $state} {
      error "eco: antenna repair moved $name"
    }
  }
  return $cells
}

# Held nets other than trunks with a shape on li1 to met2 within 0.5 um of
# a cell placed since the state given
proc held_beside {block cells held clock_network} {
  set bins [placed_boxes $block $cells]
  set beside {}
  foreach {net wire guides} $held {
    set name [$net getName]
    if {[wire_near $wire $bins] && !([dict exists $clock_network $name] && [dict get $clock_network $name] eq "trunk")} {
      dict set beside $name 1
    }
  }
  return $beside
}

proc global_route_nets {block name nets} {
  global_route -allow_congestion -verbose -congestion_report_file $::reports/congestion_eco_$name.rpt
  set unguided 0
  dict for {net_name flag} $nets {
    set net [$block findNet $net_name]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0} {
      puts "eco: net $net_name has no guides"
      incr unguided
    }
  }
  if {$unguided} {
    error "eco: $unguided nets to route without guides"
  }
}

# The touched nets are routed globally and get diodes from those routes. A
# new diode can block the pins of a held net beside it (DRT-0218). Such nets
# are released and routed globally too, with the routed nets made special,
# until no new diode lands beside a held net.
# A round that finds nothing to route leaves the wires as they are for the
# checks.
if {[dict size $touched]} {
  # The global router takes no capacity for special wires, and planned the
  # touched nets through the trunks' metal in the channel east of cstate1,
  # which the detailed router then routed round the macro (runs/cts08). The
  # trunks are held from the start, and their met3 and met4 wires are
  # routing obstructions for every global route of the round.
  set trunks_held [hold_trunks $block]
  set obstructions {}
  foreach {net wire guides} $trunks_held {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia] || [[$sbox getTechLayer] getName] ni {met3 met4}} {
          continue
        }
        lappend obstructions [odb::dbObstruction_create $block [$sbox getTechLayer] \
          [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
  puts "eco: [llength $obstructions] trunk obstructions"
  global_route_nets $block first $touched
  set held [hold_nets $block $touched]
  set cells [repair_routed $block $::env(ECO_ANTENNA_MARGIN)]
  for {set pass 1} {1} {incr pass} {
    set beside [held_beside $block $cells $held $clock_network]
    set leaves [llength [lmap name [dict keys $beside] {expr {[dict exists $clock_network $name] ? 1 : [continue]}}]]
    puts "eco: [dict size $beside] held nets beside new diodes, $leaves of them clock leaf nets"
    if {![dict size $beside]} {
      break
    }
    if {$pass > $::env(ECO_ANTENNA_PASSES)} {
      error "eco: diodes still beside held nets after $::env(ECO_ANTENNA_PASSES) passes"
    }
    release_nets $held
    dict for {name flag} $beside {
      odb::dbWire_destroy [[$block findNet $name] getWire]
    }
    dict for {name flag} $touched {
      [$block findNet $name] setSpecial
    }
    global_route_nets $block beside$pass $beside
    set held [hold_nets $block $beside]
    set cells [repair_routed $block $::env(ECO_ANTENNA_MARGIN)]
    dict for {name flag} $touched {
      [$block findNet $name] clearSpecial
    }
    set touched [dict merge $touched $beside]
  }
  puts "eco: [expr {[llength $held] / 3}] nets held, [dict size $touched] routed"
  step "global routing and antenna repair"

  # ----------------------------------------------------------------------------
  # Detailed routing of the touched nets
  # ----------------------------------------------------------------------------
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  clear_pin_access $block
  set markers [file join $reports eco_drc.rpt]
  file delete $markers
  detailed_route -output_drc $markers -verbose 1

  # A detailed route can come out longer than its global route and pass the
  # antenna rule that its diodes were sized for. Such nets get diodes from
  # their detailed routes and are routed again, with the held nets still
  # special and every other cell locked.
  proc diode_count {block} {
    set count 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq $::env(ROUTE_DIODE)} {
        incr count
      }
    }
    return $count
  }

  for {set pass 1} {$pass <= $::env(ECO_ANTENNA_PASSES)} {incr pass} {
    set diodes [diode_count $block]
    set locked [lock_cells_except $block {}]
    set untouched [free_dont_touch_nets $block]
    repair_antennas $::env(ROUTE_DIODE) -ratio_margin $::env(ECO_ANTENNA_MARGIN)
    restore_dont_touch_nets $untouched
    unlock_cells $locked
    set added [expr {[diode_count $block] - $diodes}]
    puts "eco: antenna pass $pass after detailed routing, $added diodes"
    if {!$added} {
      break
    }
    detailed_route -output_drc $markers -verbose 1
  }
  set violations [drt::detailed_route_num_drvs]
  release_nets $held
  release_nets $trunks_held
  step "detailed routing, $violations violations"
} else {
  set markers [file join $reports eco_drc.rpt]
  close [open $markers w]
  set violations 0
  puts "eco: no nets to route"
}

puts "eco: [remove_keep_out $block] keep-out cells removed"
set_placement_padding -global -left 0 -right 0
set_placement_padding -masters $::env(KIT_TIE_CELL) -left 1 -right 1
check_placement -verbose

# ----------------------------------------------------------------------------
# Checks of the routed result
# ----------------------------------------------------------------------------
# Union of the shapes of one net that touch on a layer, with its pins; a pin
# outside the first pin's group is open
proc shape_root {name node} {
  upvar #0 $name parent
  while {$parent($node) != $node} {
    set parent($node) $parent($parent($node))
    set node $parent($node)
  }
  return $node
}

proc add_rect {shape} {
  upvar 2 rects rects node node
  set ::open_parent($node) $node
  if {[$shape isVia]} {
    lassign [$shape getViaXY] x y
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
      set via [$shape getVia]
    }
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getType] eq "ROUTING"} {
        dict lappend rects [$layer getName] [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] $node]
      }
    }
  } else {
    dict lappend rects [[$shape getTechLayer] getName] [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $node]
  }
  incr node
}

proc open_pins {net} {
  array unset ::open_parent
  set rects {}
  set pins {}
  set node 0
  foreach iterm [$net getITerms] {
    set ::open_parent($node) $node
    lappend pins $node [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      dict lappend rects [$layer getName] [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] $node]
    }
    incr node
  }
  foreach bterm [$net getBTerms] {
    set ::open_parent($node) $node
    lappend pins $node [$bterm getName]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict lappend rects [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $node]
      }
    }
    incr node
  }
  foreach_shape [$net getWire] add_rect

  dict for {layer boxes} $rects {
    set active {}
    foreach box [lsort -integer -index 0 $boxes] {
      lassign $box xl yl xh yh owner
      set kept {}
      foreach other $active {
        lassign $other other_xl other_yl other_xh other_yh other_owner
        if {$other_xh < $xl} {
          continue
        }
        lappend kept $other
        if {$other_yl <= $yh && $yl <= $other_yh} {
          set a [shape_root ::open_parent $owner]
          set b [shape_root ::open_parent $other_owner]
          if {$a != $b} {
            set ::open_parent($a) $b
          }
        }
      }
      lappend kept $box
      set active $kept
    }
  }

  set first [shape_root ::open_parent [lindex $pins 0]]
  set open {}
  foreach {pin name} $pins {
    if {[shape_root ::open_parent $pin] != $first} {
      lappend open $name
    }
  }
  return $open
}

check_trunk_digest $block [file join $::env(FLOW_BUILD) 5_2_trunks.digest]

set failures {}

if {![file exists $markers]} {
  lappend failures "router marker file $markers missing"
} else {
  set stream [open $markers]
  set listed [regexp -all -line {^violation type:} [read $stream]]
  close $stream
  if {$listed || $violations} {
    lappend failures "router: $violations violations, $listed markers in [file tail $markers]"
  }
}

set signal_nets 0
set opens 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  incr signal_nets
  if {[$net getWire] eq "NULL"} {
    incr opens
    puts "eco: unrouted net [$net getName]"
    continue
  }
  set open [open_pins $net]
  if {[llength $open]} {
    incr opens
    puts "eco: open net [$net getName] at [lrange $open 0 3]"
  }
}
if {$signal_nets == 0} {
  lappend failures "no signal nets checked"
}
if {$opens} {
  lappend failures "$opens of $signal_nets signal nets unrouted or open"
}

set changed_wires 0
dict for {name before} $nets_before {
  set net [$block findNet $name]
  if {$net eq "NULL" || [dict exists $touched $name]} {
    continue
  }
  if {[lindex $before 2] ne [net_wire $net] || [lindex $before 1] ne [net_guides $net]} {
    incr changed_wires
    puts "eco: held net $name has a new wire or guides"
  }
}
if {$changed_wires} {
  lappend failures "$changed_wires held nets changed"
}

set antennas [llength [antenna_nets $reports/eco_antenna.rpt]]
if {$antennas} {
  lappend failures "$antennas nets over the antenna rule"
}

puts "eco: $signal_nets signal nets checked, $opens open, $changed_wires untouched nets changed, $antennas antenna nets"
# The signal nets that the router's markers name, for the next attempt
if {[file exists $markers]} {
  set stream [open $markers]
  set marked {}
  foreach {match name} [regexp -all -inline {net:(\S+)} [read $stream]] {
    if {$name ni $marked && !([dict exists $clock_network $name] && [dict get $clock_network $name] eq "trunk")} {
      lappend marked $name
    }
  }
  close $stream
  set stream [open [file rootname $::env(FLOW_OUT)].marked w]
  puts -nonewline $stream [join $marked \n]
  close $stream
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "eco failed: $failure"
  }
  error "eco: [llength $failures] checks failed"
}

# ----------------------------------------------------------------------------
# Figures and the database
# ----------------------------------------------------------------------------
proc cell_area {block names} {
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach name $names {
    set master [[$block findInst $name] getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $area
}

set changed [changed_cells $block $cells_before]
set added {}
set resized {}
dict for {name kind} $changed {
  lappend [expr {$kind eq "new" && $name ni $resized_by_paths ? "added" : "resized"}] $name
}
set buffers {}
foreach name $added {
  if {![string match *__diode_* [[[$block findInst $name] getMaster] getName]]} {
    lappend buffers $name
  }
}
puts [format "eco: %d cells added (%.1f um2), %d of them buffers (%.1f um2), %d resized" \
  [llength $added] [cell_area $block $added] [llength $buffers] [cell_area $block $buffers] [llength $resized]]
puts "eco: [dict size $touched] nets routed again"

global_connect
step "done"

write_db $::env(FLOW_OUT)
