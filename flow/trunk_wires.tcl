# ============================================================================
# trunk_wires.tcl  Clock trunk wires held, released and compared
# ============================================================================

proc trunk_names {block} {
  set names {}
  dict for {name kind} [clock_nets $block {core_clk cfg_clk}] {
    if {$kind eq "trunk"} {
      lappend names $name
    }
  }
  return [lsort $names]
}

# ----------------------------------------------------------------------------
# Wire shapes
# ----------------------------------------------------------------------------
# Every shape of a wire calls the proc given, with the shape
proc foreach_shape {wire command} {
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set piece [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $piece]} {
      {*}$command [$piece cget -shape]
    }
  }
  $paths -delete
  $path -delete
  $piece -delete
}

# The path shapes leave out the patches (RECT entries) that a route adds
# at a pin. A patch is read from its four offsets, which follow its opcode
# in the wire, against the last point that the decoder gives on its layer.
proc wire_patches {wire} {
  set offsets {}
  set entries [$wire length]
  for {set index 0} {$index < $entries} {incr index} {
    if {([$wire getOpcode $index] & 31) == 14} {
      lappend offsets [list [$wire getData $index] [$wire getData [expr {$index + 1}]] \
        [$wire getData [expr {$index + 2}]] [$wire getData [expr {$index + 3}]]]
    }
  }
  if {![llength $offsets]} {
    return {}
  }
  set patches {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $::odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$opcode == $::odb::dbWireDecoder_POINT || $opcode == $::odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint] x y
    } elseif {$opcode == $::odb::dbWireDecoder_RECT} {
      lassign [lindex $offsets [llength $patches]] xl yl xh yh
      lappend patches [list [$decoder getLayer] [expr {$x + $xl}] [expr {$y + $yl}] [expr {$x + $xh}] [expr {$y + $yh}]]
    }
  }
  $decoder -delete
  if {[llength $patches] != [llength $offsets]} {
    error "[llength $offsets] patches in the wire of [[$wire getNet] getName], [llength $patches] decoded"
  }
  return $patches
}

proc list_shape {shape} {
  upvar 2 shapes shapes
  if {[$shape isVia]} {
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
      set via [$shape getVia]
    }
    lappend shapes [list via [$via getName] {*}[$shape getViaXY]]
  } else {
    lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
  }
}

# Sorted shapes, vias and patches of a net's wire, with its rule and pins
proc wire_record {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach_shape $wire list_shape
    foreach patch [wire_patches $wire] {
      lassign $patch layer xl yl xh yh
      lappend shapes [list patch [$layer getName] $xl $yl $xh $yh]
    }
  }
  set rule [$net getNonDefaultRule]
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient]]
  }
  list [expr {$rule eq "NULL" ? "none" : [$rule getName]}] [lsort $pins] [lsort $shapes]
}

# ----------------------------------------------------------------------------
# Digest of the trunk wires
# ----------------------------------------------------------------------------
# One line a trunk, written when the trunks are routed and compared by every
# later stage that routes
proc write_trunk_digest {block file} {
  set stream [open $file.new w]
  foreach name [trunk_names $block] {
    puts $stream [list $name {*}[wire_record [$block findNet $name]]]
  }
  close $stream
  file rename -force $file.new $file
}

proc check_trunk_digest {block file} {
  if {![file exists $file]} {
    error "trunk wires: no digest $file"
  }
  set stream [open $file]
  set recorded {}
  while {[gets $stream line] >= 0} {
    dict set recorded [lindex $line 0] [lrange $line 1 end]
  }
  close $stream
  set names [trunk_names $block]
  set changed {}
  foreach name $names {
    if {![dict exists $recorded $name]} {
      lappend changed "$name is a trunk that the digest does not hold"
      continue
    }
    lassign [dict get $recorded $name] rule pins shapes
    lassign [wire_record [$block findNet $name]] now_rule now_pins now_shapes
    if {$now_rule ne $rule} {
      lappend changed "$name has rule $now_rule, was $rule"
    } elseif {$now_pins ne $pins} {
      set gone [lmap pin $pins {expr {$pin in $now_pins ? [continue] : "{$pin}"}}]
      set added [lmap pin $now_pins {expr {$pin in $pins ? [continue] : "{$pin}"}}]
      lappend changed "$name pins changed, was [join $gone {, }], now [join $added {, }]"
    } elseif {$now_shapes ne $shapes} {
      set gone [llength [lmap shape $shapes {expr {$shape in $now_shapes ? [continue] : 1}}]]
      set added [llength [lmap shape $now_shapes {expr {$shape in $shapes ? [continue] : 1}}]]
      lappend changed "$name wire changed, $gone of [llength $shapes] shapes gone, $added added"
    }
  }
  dict for {name record} $recorded {
    if {$name ni $names} {
      lappend changed "$name is no longer a trunk"
    }
  }
  foreach line $changed {
    puts "trunk wires: $line"
  }
  if {[llength $changed]} {
    error "trunk wires: [llength $changed] of [llength $names] trunks differ from [file tail $file], first [lindex $changed 0]"
  }
  puts "trunk wires: [llength $names] trunks as in [file tail $file]"
}

# ----------------------------------------------------------------------------
# Held nets
# ----------------------------------------------------------------------------
# A detailed route of the loaded database reads every wire at its layer's
# default width, so the double-width trunks break their own rule and are
# rerouted. A net that must keep its wire is therefore held as a special
# net, its shapes copied into special wires, which both routers see as fixed
# metal, and its own wire and guides set aside. A detached wire is lost on
# write_db, so every held net is released before the database is written.
proc hold_shape {swire shape} {
  if {[$shape isVia]} {
    lassign [$shape getViaXY] x y
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
      set via [$shape getVia]
    }
    odb::dbSBox_create $swire $via $x $y STRIPE
    return
  }
  hold_box $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
}

# The router reads a special wire as a centre line and a width, so the
# width must be even; a patch of odd width is read along its other side
proc hold_box {swire layer xl yl xh yh} {
  set dx [expr {$xh - $xl}]
  set dy [expr {$yh - $yl}]
  if {($dx >= $dy || $dx % 2) && $dy % 2 == 0} {
    odb::dbSBox_create $swire $layer $xl $yl $xh $yh STRIPE $::odb::dbSBox_HORIZONTAL $dy
  } elseif {$dx % 2 == 0} {
    odb::dbSBox_create $swire $layer $xl $yl $xh $yh STRIPE $::odb::dbSBox_VERTICAL $dx
  } else {
    error "held wire: shape of odd size $dx x $dy on [[$swire getNet] getName]"
  }
}

# Patches are held too: left out, the router routed other nets through
# them (4 shorts and 17 spacing errors in runs/signoff09)
proc hold_patches {swire wire} {
  foreach patch [wire_patches $wire] {
    hold_box $swire {*}$patch
  }
}

proc net_guides {net} {
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [[$guide getLayer] getName] [[$guide getViaLayer] getName] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested] [$guide isJumper] \
      [$guide isConnectedToTerm]]
  }
  lsort $guides
}

proc set_guides {net guides} {
  set tech [ord::get_db_tech]
  $net clearGuides
  foreach guide $guides {
    lassign $guide layer via_layer xl yl xh yh congested jumper term
    set box [odb::new_Rect $xl $yl $xh $yh]
    set made [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via_layer] $box $congested]
    $made setIsJumper $jumper
    $made setIsConnectedToTerm $term
    $box -delete
  }
}

proc hold_net {net} {
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  foreach_shape $wire [list hold_shape $swire]
  hold_patches $swire $wire
  odb::dbWire_detach $wire
  set guides [net_guides $net]
  $net clearGuides
  $net setSpecial
  list $net $wire $guides
}

proc release_nets {held} {
  foreach {net wire guides} $held {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    odb::dbWire_attach $wire $net
    set_guides $net $guides
  }
}

# Every trunk held; a trunk without a wire stops the stage
proc hold_trunks {block} {
  set held {}
  foreach name [trunk_names $block] {
    set net [$block findNet $name]
    if {[$net getWire] eq "NULL"} {
      error "trunk wires: trunk $name has no wire"
    }
    lappend held {*}[hold_net $net]
  }
  puts "trunk wires: [expr {[llength $held] / 3}] trunks held"
  return $held
}

# Antenna repair makes every cell whose pin it repairs FIRM and then PLACED
# again, whatever its state before, and its legalization sets each PLACED
# cell to its row's orientation. Clock gates whose enable needed a diode
# were flipped so under their held trunks (R180 to MX, MY to R0). Trunk
# cells are recorded before the repair and given back their place,
# orientation and state after it, which their own bounding boxes allow.
proc trunk_cell_states {block} {
  set states {}
  foreach name [trunk_names $block] {
    foreach iterm [[$block findNet $name] getITerms] {
      set inst [$iterm getInst]
      dict set states [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    }
  }
  return $states
}

proc restore_trunk_cells {block states} {
  set restored 0
  dict for {name state} $states {
    set inst [$block findInst $name]
    lassign $state x y orient status
    if {[list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]] ne $state} {
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus $status
      incr restored
    }
  }
  puts "trunk wires: $restored of [dict size $states] trunk cells given back their place after antenna repair"
  return $restored
}

# Antenna repair connects its diodes to the net that it repairs, and that
# stops on a dont_touch net (ODB-0373 on a layer revision net in
# runs/signoff24). The nets' flags come off for the repair and go back after
# it. The revision and spare cells keep theirs.
proc free_dont_touch_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend nets $net
    }
  }
  return $nets
}

proc restore_dont_touch_nets {nets} {
  foreach net $nets {
    $net setDoNotTouch 1
  }
}

# The router keeps the access points of earlier routes and writes back only
# those of the nets that it routes, and with held nets it then crashed in
# dbITerm::setAccessPoint. Every access point is cleared, so that the
# router works them out afresh.
proc clear_pin_access {block} {
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      $iterm clearPrefAccessPoints
    }
    $inst setPinAccessIdx -1
  }
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
          set count [llength [$mpin getPinAccess]]
          for {set index 0} {$index < $count} {incr index} {
            $mpin clearPinAccess $index
          }
        }
      }
    }
  }
}
