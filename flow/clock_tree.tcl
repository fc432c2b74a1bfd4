# ============================================================================
# clock_tree.tcl  Clock trees, then timing repair against them
# ============================================================================

set_thread_count $::env(FLOW_THREADS)
read_db $::env(FLOW_IN)
source flow/timing_setup.tcl
source flow/clock_nets.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc clock_buffer {inst} {
  regexp {__(clkbuf|clkdlybuf4s)} [[$inst getMaster] getName]
}

# ----------------------------------------------------------------------------
# Macro clock pins off the tree
# ----------------------------------------------------------------------------
# The builder puts macro clock pins on a tree of their own and balances it
# against the registers with chains of delay buffers, which made the macros
# 0.6 ns later than the registers and the tree 5.5 ns deep. The pins are
# taken off here and hung on the register tree once it is built.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach name {clk0 clk1} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend macro_clock_pins $iterm
      $iterm disconnect
    }
  }
}
puts "clock pins of [llength $macro_clock_pins] macro ports taken off the tree"

# ----------------------------------------------------------------------------
# Clock gates at the clusters that they gate
# ----------------------------------------------------------------------------
# The gated net runs from the gate to the centre of its registers, so each
# gate stands at that centre instead of beside its enable logic. The strong
# gate drives the root buffer of its branch with a sharp edge.
set gate_master [[ord::get_db] findMaster $::env(CTS_GATE_CELL)]
foreach inst [$block getInsts] {
  if {![string match *__sdlclkp_* [[$inst getMaster] getName]]} {
    continue
  }
  $inst swapMaster $gate_master
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [[output_net $inst] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [inst_centre [$iterm getInst]] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {$count > 0} {
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $inst setPlacementStatus PLACED
  }
}
set_placement_padding -global -left $::env(DPL_PADDING) -right $::env(DPL_PADDING)
set_placement_padding -masters $::env(KIT_TIE_CELL) -left 1 -right 1

# Two clock cells side by side leave no room for the double-width,
# double-spaced trunks to their pins, and the trunk routing ended with
# spacing violations between two delay cells' nets. Every clock cell keeps
# CTS_CELL_PADDING sites free on each side.
set clock_masters [concat $::env(CTS_BUFFERS) $::env(CTS_ROOT_BUFFER) $::env(CTS_GATE_CELL) $::env(CTS_MACRO_BUFFER) \
  [dict keys $::env(CTS_DELAY_CELLS)]]
set_placement_padding -masters [lsort -unique $clock_masters] -left $::env(CTS_CELL_PADDING) \
  -right $::env(CTS_CELL_PADDING)
detailed_placement
estimate_parasitics -placement

source flow/clock_regions.tcl

proc um_centre {inst} {
  lassign [inst_centre $inst] x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
}

# ----------------------------------------------------------------------------
# Region taps
# ----------------------------------------------------------------------------
# The registers that core_clk clocks directly are shared out by region, each
# region's on a net of its own driven by a tap buffer at their centre. The
# builder grows a tree below each tap, and the top is built above them.
set port_net [[$block findBTerm core_clk] getNet]
set tap_master [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)]
set region_pins [dict create]
set gates {}
set gate_regions [dict create]
foreach iterm [$port_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  lassign [um_centre $inst] x y
  set region [region_of $x $y]
  if {[string match *__sdlclkp_* [[$inst getMaster] getName]]} {
    lappend gates $inst
    dict set gate_regions [$inst getName] $region
  } else {
    dict lappend region_pins $region $iterm
  }
}

set taps [dict create]
dict for {region pins} $region_pins {
  set sum_x 0
  set sum_y 0
  foreach iterm $pins {
    lassign [inst_centre [$iterm getInst]] x y
    incr sum_x $x
    incr sum_y $y
  }
  set tap [odb::dbInst_create $block $tap_master core_clk_tap_$region]
  set net [odb::dbNet_create $block clknet_core_clk_tap_$region]
  $net setSigType CLOCK
  [$tap findITerm A] connect $port_net
  [$tap findITerm X] connect $net
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $net
  }
  $tap setLocation [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]
  $tap setPlacementStatus PLACED
  dict set taps $region $tap
  puts [format "clock region %-6s %5d registers, tap at %.0f %.0f um" $region [llength $pins] \
    {*}[um_centre $tap]]
}
foreach gate $gates {
  puts [format "clock region %-6s gate %s at %.0f %.0f um" [dict get $gate_regions [$gate getName]] \
    [$gate getName] {*}[um_centre $gate]]
}
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
# The builder grows a tree below each tap and each clock gate, and nothing
# above them, since the nets are named.
set tree_nets {}
foreach tap [dict values $taps] {
  lappend tree_nets [[output_net $tap] getName]
}
foreach gate $gates {
  lappend tree_nets [[output_net $gate] getName]
}
lappend tree_nets cfg_clk
clock_tree_synthesis \
  -clk_nets [join $tree_nets " "] \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -apply_ndr none \
  -dont_use_dummy_load

# A tap that drives only the builder's root buffer adds a stage and nothing
# else, so the root buffer takes its place as the region's end
dict for {region tap} $taps {
  set net [output_net $tap]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1 && [clock_buffer [[lindex $loads 0] getInst]]} {
    set load [lindex $loads 0]
    $load disconnect
    $load connect $port_net
    odb::dbInst_destroy $tap
    odb::dbNet_destroy $net
    dict set taps $region [$load getInst]
  }
}

# ----------------------------------------------------------------------------
# Registers on the builder's upper nets
# ----------------------------------------------------------------------------
# A register that forms a cluster of its own is left on the net above the
# leaf buffers, one stage early and on a long wire that also feeds up to
# eight buffer inputs. Its clock pin came out at 155.8 ps at tt against 150
# (runs/signoff23). Each such register moves down to the leaf whose buffer
# stands nearest to it.
proc register_load {iterm} {
  set inst [$iterm getInst]
  expr {![[$inst getMaster] isBlock] && [$inst findITerm CLK] ne "NULL" && [$inst findITerm Q] ne "NULL"}
}

proc nearest_leaf {net x y} {
  while 1 {
    set buffers {}
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[clock_buffer [$iterm getInst]]} {
        lappend buffers [$iterm getInst]
      } elseif {[register_load $iterm]} {
        incr registers
      }
    }
    if {$registers > 0 || ![llength $buffers]} {
      return $net
    }
    set nearest ""
    foreach buffer $buffers {
      lassign [inst_centre $buffer] buffer_x buffer_y
      set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
        set next [output_net $buffer]
      }
    }
    set net $next
  }
}

set moved 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![clock_buffer $inst] && ![string match *__sdlclkp_* $master]} {
    continue
  }
  set net [output_net $inst]
  if {$net eq "NULL"} {
    continue
  }
  set buffers {}
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[clock_buffer [$iterm getInst]]} {
      lappend buffers [$iterm getInst]
    } elseif {[register_load $iterm]} {
      lappend registers $iterm
    }
  }
  if {![llength $buffers] || ![llength $registers]} {
    continue
  }
  foreach iterm $registers {
    lassign [inst_centre [$iterm getInst]] x y
    set nearest ""
    foreach buffer $buffers {
      lassign [inst_centre $buffer] buffer_x buffer_y
      set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
        set leaf [nearest_leaf [output_net $buffer] $x $y]
      }
    }
    $iterm disconnect
    $iterm connect $leaf
    incr moved
    puts "clock: [[$iterm getInst] getName] from [$net getName] to [$leaf getName]"
  }
}
puts "clock: $moved registers moved from the builder's upper nets to leaves"

# ----------------------------------------------------------------------------
# Macro clock pins on the register tree
# ----------------------------------------------------------------------------
# Each macro port joins the free leaf net that clocks most of the registers
# on its read data, so that it is balanced with the registers that capture
# it.
# The snapshot macros share their read registers behind a select mux. A
# port without read data (a write port, or an unused one) joins the leaf
# whose buffer stands nearest its clock pin.
proc read_register_clocks {net depth} {
  set clocks {}
  foreach load [$net getITerms] {
    if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} {
      continue
    }
    set clock_pin [[$load getInst] findITerm CLK]
    if {$clock_pin ne "NULL"} {
      if {[$clock_pin getNet] ne "NULL"} {
        lappend clocks [[$clock_pin getNet] getName]
      }
    } elseif {$depth > 0} {
      set next [output_net [$load getInst]]
      if {$next ne "NULL"} {
        lappend clocks {*}[read_register_clocks $next [expr {$depth - 1}]]
      }
    }
  }
  return $clocks
}

proc write_register_clocks {net depth} {
  set clocks {}
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal] || [[[$driver getInst] getMaster] isBlock]} {
      continue
    }
    set inst [$driver getInst]
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL"} {
      if {[$clock_pin getNet] ne "NULL"} {
        lappend clocks [[$clock_pin getNet] getName]
      }
    } elseif {$depth > 0} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend clocks {*}[write_register_clocks [$input getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return $clocks
}

# Only leaves of the free tree qualify: a leaf behind a clock gate would
# stop the macro's clock with the gate. The free tree is traced from the
# pin through buffers alone.
set free_nets [dict create]
set pending [list [[$block findBTerm core_clk] getNet]]
while {[llength $pending]} {
  set pending [lassign $pending net]
  dict set free_nets [$net getName] 1
  foreach load [$net getITerms] {
    set master [[[$load getInst] getMaster] getName]
    if {[$load isInputSignal] && [string match *__clkbuf_* $master]} {
      set next [output_net [$load getInst]]
      if {$next ne "NULL" && ![dict exists $free_nets [$next getName]]} {
        lappend pending $next
      }
    }
  }
}
set leaf_buffers {}
foreach inst [$block getInsts] {
  if {[string match *__clkbuf_* [[$inst getMaster] getName]]} {
    set net [output_net $inst]
    if {$net eq "NULL" || ![dict exists $free_nets [$net getName]]} {
      continue
    }
    set registers 0
    set buffers 0
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      if {[string match *__clkbuf_* [[[$load getInst] getMaster] getName]]} {
        incr buffers
      } elseif {[[$load getInst] findITerm CLK] ne "NULL"} {
        incr registers
      }
    }
    if {$registers > 0 && $buffers == 0} {
      lappend leaf_buffers $inst
    }
  }
}

set macro_buffers 0
foreach iterm $macro_clock_pins {
  set inst [$iterm getInst]
  set port [string index [[$iterm getMTerm] getName] end]
  set votes [dict create]
  foreach pin [$inst getITerms] {
    if {[string match dout${port}* [[$pin getMTerm] getName]] && [$pin getNet] ne "NULL"} {
      foreach name [read_register_clocks [$pin getNet] 1] {
        dict incr votes $name
      }
    }
  }

  # A write-only port votes by the registers that drive its inputs
  if {[dict size $votes] == 0} {
    foreach pin [$inst getITerms] {
      set pin_name [[$pin getMTerm] getName]
      if {[regexp "^(din|addr|wmask)${port}\\\[|^(csb|web)${port}\$" $pin_name] && [$pin getNet] ne "NULL"} {
        foreach name [write_register_clocks [$pin getNet] 1] {
          dict incr votes $name
        }
      }
    }
  }
  set leaf ""
  set best 0
  dict for {name count} $votes {
    if {$count > $best && [dict exists $free_nets $name]} {
      set leaf $name
      set best $count
    }
  }
  if {$leaf eq ""} {
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set nearest ""
    foreach buffer $leaf_buffers {
      lassign [inst_centre $buffer] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
        set leaf [[output_net $buffer] getName]
      }
    }
    set best "no"
  }
  $iterm connect [$block findNet $leaf]
  puts "[$inst getName]/[[$iterm getMTerm] getName] on $leaf ($best registers)"

  # A macro clock pin far from its leaf buffer gets a buffer of its own
  # beside that buffer, so that the long wire to the macro hangs on the new
  # buffer. On the leaf itself it raised four registers' clock-pin slew at
  # tt to 151 ps against 150 ps (runs/signoff18).
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set driver [[$block findNet $leaf] getFirstDriverInst]
  lassign [inst_centre $driver] x y
  if {abs($x - $pin_x) + abs($y - $pin_y) > $::env(CTS_MACRO_REACH) * $dbu} {
    incr macro_buffers
    set master [[ord::get_db] findMaster $::env(CTS_MACRO_BUFFER)]
    set buffer [odb::dbInst_create $block $master core_clk_macro_$macro_buffers]
    set net [odb::dbNet_create $block clknet_core_clk_macro_$macro_buffers]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [$block findNet $leaf]
    $iterm disconnect
    $iterm connect $net
    [$buffer findITerm X] connect $net

    # On the side of the leaf buffer that faces the pin
    lassign [$driver getLocation] x y
    if {$pin_x < $x} {
      set x [expr {max($x - 3 * [$master getWidth], [$core xMin])}]
    } else {
      set x [expr {min($x + [[$driver getMaster] getWidth] + 2 * [$master getWidth], [$core xMax] - [$master getWidth])}]
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "  buffer [$buffer getName] beside [$driver getName]"

    # An unused port (chip select tied) also gets a buffer at the row
    # nearest its pin. Its long wire then ends on a buffer input, 14 times
    # the pin's gate area, and is routed and repaired with the trunks. On
    # the pin itself that wire stayed over the antenna rule with 121 diodes
    # and reached 0.505 ns at ss (runs/signoff28).
    set select [[$inst findITerm csb$port] getNet]
    set tied [expr {$select ne "NULL" && [$select getFirstDriverInst] ne "NULL"
                    && [[[$select getFirstDriverInst] getMaster] getName] eq $::env(KIT_TIE_CELL)}]
    if {$tied} {
      set nearest ""
      foreach row [$block getRows] {
        set box [$row getBBox]
        set row_x [expr {min(max($pin_x, [$box xMin]), [$box xMax] - [$master getWidth])}]
        set distance [expr {abs($row_x - $pin_x) + abs([$box yMin] - $pin_y)}]
        if {$nearest eq "" || $distance < $nearest} {
          set nearest $distance
          set site [list $row_x [$box yMin]]
        }
      }
      if {$nearest ne "" && $nearest <= $::env(CTS_MACRO_REACH) * $dbu} {
        set pin_buffer [odb::dbInst_create $block $master core_clk_macro_pin_$macro_buffers]
        set pin_net [odb::dbNet_create $block clknet_core_clk_macro_pin_$macro_buffers]
        $pin_net setSigType CLOCK
        [$pin_buffer findITerm A] connect $net
        $iterm disconnect
        $iterm connect $pin_net
        [$pin_buffer findITerm X] connect $pin_net
        $pin_buffer setLocation {*}$site
        $pin_buffer setPlacementStatus PLACED
        puts "  buffer [$pin_buffer getName] [expr {$nearest / $dbu}] um from the pin"
      } else {
        puts "  no row within $::env(CTS_MACRO_REACH) um of the pin"
      }
    }
  }
}

# Length of a path of way points, and the point a distance along it
proc path_length {path} {
  set length 0.0
  foreach a [lrange $path 0 end-1] b [lrange $path 1 end] {
    set length [expr {$length + abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
  }
  return $length
}

proc path_point {path along} {
  foreach a [lrange $path 0 end-1] b [lrange $path 1 end] {
    lassign $a ax ay
    lassign $b bx by
    set step [expr {abs($bx - $ax) + abs($by - $ay)}]
    if {$along <= $step} {
      set share [expr {$step > 0 ? $along / $step : 0.0}]
      return [list [expr {$ax + $share * ($bx - $ax)}] [expr {$ay + $share * ($by - $ay)}]]
    }
    set along [expr {$along - $step}]
  }
  return [lindex $path end]
}

# ----------------------------------------------------------------------------
# Root and entry chain
# ----------------------------------------------------------------------------
# The core_clk root buffer stands at the centre of the lane region. A chain
# of strong buffers brings the clock to it from the south pin, up the
# channel east of cstate1 to the row above the south macro row, east along
# that row and north through the lane region, so that the middle of the
# channel, where the data of the cstate strip passes, carries no trunk.
estimate_parasitics -placement
set root_x [expr {[$core xMin] / double($dbu) + $::env(CTS_ROOT_X)}]
set root_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
insert_buffer -buffer_cell $::env(CTS_ROOT_BUFFER) -net core_clk -location [list $root_x $root_y] \
  -buffer_name core_clk_root -net_name clknet_core_clk_root
puts "core_clk root at $root_x $root_y"
set root_inst [[[[lindex [dict values $taps] 0] findITerm A] getNet] getFirstDriverInst]

# Chain points from the root back to the pin, one buffer inserted at each,
# so that every new buffer drives the one inserted before it
set entry_x [expr {[$core xMin] / double($dbu) + $::env(CTS_ENTRY_X)}]
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set pin_y [expr {[$core yMin] / double($dbu) + $::env(CTS_ENTRY_OFFSET)}]
set entry_path [list [list $entry_x $pin_y] [list $entry_x $south_y] [list $root_x $south_y] [list $root_x $root_y]]
set length [path_length $entry_path]
set stages [expr {int(ceil($length / $::env(CTS_ENTRY_SPACING)))}]
set points {}
for {set stage 1} {$stage < $stages} {incr stage} {
  lappend points [path_point $entry_path [expr {$length - $stage * $length / $stages}]]
}
lappend points [list $pin_x $pin_y]
set stage [llength $points]
foreach point $points {
  insert_buffer -buffer_cell $::env(CTS_ROOT_BUFFER) -net core_clk -location $point \
    -buffer_name core_clk_entry_$stage -net_name clknet_core_clk_entry_$stage
  puts "core_clk entry stage $stage at $point"
  incr stage -1
}

# ----------------------------------------------------------------------------
# Branches of the root
# ----------------------------------------------------------------------------
# The root drives one branch per region. A branch runs from a driver beside
# the root along a path clear of the macros (along the centre band, or up
# or down through the lane region and along the row below the north macro
# row or above the south one) to its region, with a repeater every
# CTS_BRANCH_SPACING um or less. The channel east of the cstate macros is
# crossed only at those rows and at the strip's own branch. The branch ends on the region's root buffer and clock gates.
# Every region's registers sit the same number of stages below the root,
# counting the builder's levels, so a short branch has spare stages beside
# the root.
proc pin_of {inst name} {
  sta::find_pin [string map {\\ {}} [$inst getName]]/$name
}

proc input_pin {inst} {
  expr {[string match *__sdlclkp_* [[$inst getMaster] getName]] ? "CLK" : "A"}
}

# Buffer inserted on the net of the loads' inputs, driving those inputs
proc buffer_before {loads cell x y name} {
  set pins {}
  foreach load $loads {
    lappend pins [pin_of $load [input_pin $load]]
  }
  insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $y] \
    -buffer_name $name -net_name clknet_$name
  set load [lindex $loads 0]
  return [[[$load findITerm [input_pin $load]] getNet] getFirstDriverInst]
}

# Way points from the root to a branch's end
proc branch_path {region root_x root_y end_x end_y} {
  switch $region {
    lane - east - southeast - strip {
      return [list [list $root_x $root_y] [list $end_x $root_y] [list $end_x $end_y]]
    }
    north {
      set row_y $::north_y
    }
    south {
      set row_y $::south_y
    }
    west {
      # Along whichever macro row is nearer the region's end
      set row_y [expr {abs($end_y - $::north_y) < abs($end_y - $::south_y) ? $::north_y : $::south_y}]
    }
  }
  list [list $root_x $root_y] [list $root_x $row_y] [list $end_x $row_y] [list $end_x $end_y]
}


# Levels of clock buffers from a net down to its registers, rounded mean
proc register_depth {net} {
  set levels {}
  set pending [list $net 0]
  while {[llength $pending]} {
    set pending [lassign $pending net depth]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[clock_buffer $inst] || [string match *__sdlclkp_* [[$inst getMaster] getName]]} {
        lappend pending [output_net $inst] [expr {$depth + 1}]
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend levels $depth
      }
    }
  }
  if {![llength $levels]} {
    return 0
  }
  expr {int(round([tcl::mathfunc::sum {*}$levels] / double([llength $levels])))}
}

proc tcl::mathfunc::sum {args} {
  set total 0.0
  foreach value $args {
    set total [expr {$total + $value}]
  }
  return $total
}

# Loads at each branch's end, in groups that each get a last stage of
# their own: the region's root buffer, and the region's clock gates, those
# within CTS_GATE_GROUP um of a group's first gate together
set branch_loads [dict create]
set end_groups [dict create]
dict for {region tap} $taps {
  dict lappend branch_loads $region $tap
  dict lappend end_groups $region [list $tap]
}
foreach gate $gates {
  set region [dict get $gate_regions [$gate getName]]
  dict lappend branch_loads $region $gate
  lassign [um_centre $gate] x y
  set groups [expr {[dict exists $end_groups $region] ? [dict get $end_groups $region] : {}}]
  set placed 0
  for {set index 0} {$index < [llength $groups]} {incr index} {
    set first [lindex $groups $index 0]
    if {![string match *__sdlclkp_* [[$first getMaster] getName]]} {
      continue
    }
    lassign [um_centre $first] first_x first_y
    if {abs($x - $first_x) + abs($y - $first_y) <= $::env(CTS_GATE_GROUP)} {
      lset groups $index [linsert [lindex $groups $index] end $gate]
      set placed 1
      break
    }
  }
  if {!$placed} {
    lappend groups [list $gate]
  }
  dict set end_groups $region $groups
}

# Hops of a branch, each CTS_BRANCH_SPACING um or less
proc branch_hops {length} {
  expr {max(1, int(ceil($length / $::env(CTS_BRANCH_SPACING))))}
}

proc hop_point {path length hops hop} {
  path_point $path [expr {$hop * $length / $hops}]
}

lassign [um_centre $root_inst] root_x root_y
set branch_paths [dict create]
set branch_hops [dict create]
set stages_needed 1
dict for {region loads} $branch_loads {
  set end_x 0.0
  set end_y 0.0
  if {[dict exists $taps $region]} {
    lassign [um_centre [dict get $taps $region]] end_x end_y
    set depth [register_depth [output_net [dict get $taps $region]]]
  } else {
    foreach load $loads {
      lassign [um_centre $load] x y
      set end_x [expr {$end_x + $x / [llength $loads]}]
      set end_y [expr {$end_y + $y / [llength $loads]}]
    }
    set depth 0
  }
  set path [branch_path $region $root_x $root_y $end_x $end_y]
  set hops [branch_hops [path_length $path]]
  dict set branch_paths $region $path
  dict set branch_hops $region [list $hops $depth]
  set stages_needed [expr {max($stages_needed, $hops + $depth)}]
}

# Each branch from its end back to the root: a last stage for each group
# of end loads, repeaters along the path, the driver beside the root, then
# the spare stages beside the root, so that every region's registers sit
# the same number of stages below the root. A stage that stands at the
# root is set a little to the west of the stage after it.
proc stage_point {path length hops stages stage} {
  set hop [expr {$stage - 1 - ($stages - $hops)}]
  if {$hop > 0} {
    return [hop_point $path $length $hops $hop]
  }
  lassign [lindex $path 0] x y
  list [expr {$x - 6.0 * ($stages - $stage)}] $y
}

dict for {region groups} $end_groups {
  set path [dict get $branch_paths $region]
  set length [path_length $path]
  lassign [dict get $branch_hops $region] hops depth
  set stages [expr {$stages_needed - $depth}]
  set point [stage_point $path $length $hops $stages $stages]
  set loads {}
  foreach group $groups {
    lappend loads [buffer_before $group $::env(CTS_ROOT_BUFFER) {*}$point core_clk_branch_${region}_$stages]
  }
  for {set stage [expr {$stages - 1}]} {$stage >= 1} {incr stage -1} {
    set point [stage_point $path $length $hops $stages $stage]
    set loads [list [buffer_before $loads $::env(CTS_ROOT_BUFFER) {*}$point core_clk_branch_${region}_$stage]]
  }
  puts [format "clock branch %-6s %6.0f um, %d hops, %d stages, %d levels below, %d end groups" $region \
    $length $hops $stages $depth [llength $groups]]
}

# ----------------------------------------------------------------------------
# Tree nets held to the load that their drivers turn within the limit
# ----------------------------------------------------------------------------
# The builder loads some of its nets beyond what a clkbuf_16 drives within
# the 0.40 ns clock transition at ss (16 buffers over 1.7 mm, or a gate that
# drives eight), and a macro clock pin on a far leaf adds to that. From the
# leaves up, the driver of each net over its limit is cloned with a share
# of the loads, cut along the net's longer side, so that no level is added.
# Each driver moves halfway towards its share, which shortens the long nets
# and keeps the parent net within reach. The designed top is left as it
# is. A gate with too much load then gets a clkbuf_16 behind it.
proc net_load {driver} {
  set pin [sta::find_pin [string map {\\ {}} [$driver getName]]/[[lindex [output_terms $driver] 0] getName]]
  expr {1e12 * [[$pin net] capacitance [sta::find_scene slow] max]}
}

proc output_terms {inst} {
  set terms {}
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
      lappend terms $mterm
    }
  }
  return $terms
}

proc load_limit {driver} {
  set master [[$driver getMaster] getName]
  if {[dict exists $::env(CTS_MAX_LOAD) $master]} {
    return [dict get $::env(CTS_MAX_LOAD) $master]
  }
  return 0
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Depth of every core_clk net below the pin
set depths [dict create [$port_net getName] 0]
set pending [list $port_net]
while {[llength $pending]} {
  set pending [lassign $pending net]
  set depth [dict get $depths [$net getName]]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && ([clock_buffer $inst] || [string match *__sdlclkp_* [[$inst getMaster] getName]])} {
      set next [output_net $inst]
      if {$next ne "NULL" && ![dict exists $depths [$next getName]]} {
        dict set depths [$next getName] [expr {$depth + 1}]
        lappend pending $next
      }
    }
  }
}
set deepest [tcl::mathfunc::max {*}[dict values $depths]]

set clones 0
for {set level $deepest} {$level >= 1} {incr level -1} {
  estimate_parasitics -placement
  set heavy {}
  dict for {name depth} $depths {
    if {$depth != $level} {
      continue
    }
    set net [$block findNet $name]
    set driver [$net getFirstDriverInst]
    if {$driver eq "NULL" || ![clock_buffer $driver] || [load_limit $driver] == 0 \
        || [string match core_clk_* [$driver getName]]} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    set shares [expr {min([llength $loads], int(ceil([net_load $driver] / [load_limit $driver])))}]
    if {$shares >= 2} {
      lappend heavy $net $driver $loads $shares
    }
  }
  foreach {net driver loads shares} $heavy {
    set order {}
    set xs {}
    set ys {}
    foreach iterm $loads {
      lassign [inst_centre [$iterm getInst]] x y
      lappend order [list $x $y $iterm]
      lappend xs $x
      lappend ys $y
    }
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set order [lsort -integer -index $axis $order]
    lassign [$driver getLocation] driver_x driver_y
    set parent [[$driver findITerm A] getNet]
    for {set share 0} {$share < $shares} {incr share} {
      set first [expr {$share * [llength $order] / $shares}]
      set last [expr {($share + 1) * [llength $order] / $shares - 1}]
      set part [lrange $order $first $last]
      if {$share == 0} {
        set owner $driver
      } else {
        incr clones
        set owner [odb::dbInst_create $block [$driver getMaster] clock_clone_$clones]
        set clone_net [odb::dbNet_create $block clknet_clock_clone_$clones]
        $clone_net setSigType CLOCK
        [$owner findITerm A] connect $parent
        [$owner findITerm X] connect $clone_net
        foreach entry $part {
          set iterm [lindex $entry 2]
          $iterm disconnect
          $iterm connect $clone_net
        }
        dict set depths [$clone_net getName] $level
      }
      # Each driver goes halfway from the old position to its share's centre
      set sum_x 0
      set sum_y 0
      foreach entry $part {
        incr sum_x [lindex $entry 0]
        incr sum_y [lindex $entry 1]
      }
      set x [expr {($driver_x + $sum_x / [llength $part]) / 2}]
      set y [expr {($driver_y + $sum_y / [llength $part]) / 2}]
      $owner setLocation $x $y
      $owner setPlacementStatus PLACED
    }
  }
  if {[llength $heavy]} {
    puts "clock load: level $level, [expr {[llength $heavy] / 4}] nets shared out"
  }
}

# The clones below a gate load it beyond its own limit
estimate_parasitics -placement
set gate_buffers 0
foreach gate $gates {
  if {[net_load $gate] > [load_limit $gate]} {
    set net [output_net $gate]
    lassign [um_centre $gate] x y
    insert_buffer -buffer_cell $::env(CTS_ROOT_BUFFER) -net [$net getName] -location [list $x $y] \
      -buffer_name clock_gate_buffer -net_name clknet_clock_gate_buffer
    incr gate_buffers
  }
}
puts "clock load: $gate_buffers buffers behind gates, $clones drivers cloned"

# ----------------------------------------------------------------------------
# Regions and gated branches balanced
# ----------------------------------------------------------------------------
# Each region's registers below its root buffer, and each gate's registers,
# form a group. Delay cells go in front of a group's root buffer or gate
# until its mean clock arrival at ss is within CTS_BALANCE_TOLERANCE of the
# latest region's before balancing. A gated group later than that moves to
# an earlier stage of its branch where that stage stands within
# CTS_GATE_REACH um.
proc register_pins {net} {
  set pins {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[clock_buffer $inst]} {
        lappend pending [output_net $inst]
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![[$inst getMaster] isBlock] \
                  && ![string match *__sdlclkp_* [[$inst getMaster] getName]]} {
        lappend pins [pin_of $inst CLK]
      }
    }
  }
  return $pins
}

proc arrivals {pins limit} {
  set values {}
  foreach pin $pins {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $limit]
    if {$path eq "NULL"} {
      error "clock top: no arrival at [get_full_name $pin]"
    }
    lappend values [expr {1e9 * [$path arrival]}]
  }
  return $values
}

proc mean {values} {
  expr {[tcl::mathfunc::sum {*}$values] / double([llength $values])}
}


# The delay cell whose delay at ss comes nearest the need, where it leaves
# less error than none
proc delay_cell {need} {
  set best ""
  set error $need
  foreach {cell delay} $::env(CTS_DELAY_CELLS) {
    if {abs($need - $delay) < $error} {
      set best $cell
      set error [expr {abs($need - $delay)}]
    }
  }
  return $best
}

set_propagated_clock [all_clocks]
set groups [dict create]
dict for {region iterms} $region_pins {
  set pins {}
  foreach iterm $iterms {
    lappend pins [pin_of [$iterm getInst] [[$iterm getMTerm] getName]]
  }
  dict set groups tap_$region [list $pins [dict get $taps $region] $region]
}
foreach gate $gates {
  set pins [register_pins [output_net $gate]]
  if {[llength $pins]} {
    dict set groups [$gate getName] [list $pins $gate [dict get $gate_regions [$gate getName]]]
  }
}

set reference ""
set balance_cells [dict create]
for {set round 1} {$round <= 20} {incr round} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set means [dict create]
  dict for {name group} $groups {
    dict set means $name [mean [arrivals [lindex $group 0] max]]
  }
  if {$reference eq ""} {
    set reference 0.0
    dict for {region tap} $taps {
      set reference [expr {max($reference, [dict get $means tap_$region])}]
    }
    dict for {name mean} $means {
      puts [format "clock balance: %-58s %.3f ns before balancing" $name $mean]
    }
  }
  puts [format "clock balance: round %d, latest region %.3f ns, groups %.3f to %.3f ns" $round $reference \
    [tcl::mathfunc::min {*}[dict values $means]] [tcl::mathfunc::max {*}[dict values $means]]]
  if {$round > 1} {
    dict for {name mean} $means {
      if {abs($mean - $reference) > $::env(CTS_BALANCE_TOLERANCE)} {
        puts [format "clock balance:   %-58s %.3f ns" $name $mean]
      }
    }
  }
  set changed 0
  dict for {name group} $groups {
    lassign $group pins driver region
    set need [expr {$reference - [dict get $means $name]}]
    if {$need > $::env(CTS_BALANCE_TOLERANCE)} {
      # A region's root buffer may have clones beside it, on the same net
      set loads [list $driver]
      if {[string match tap_* $name]} {
        set loads {}
        foreach iterm [[[$driver findITerm A] getNet] getITerms] {
          if {[$iterm isInputSignal]} {
            lappend loads [$iterm getInst]
          }
        }
      }
      # Each further cell of a group stands 10 um west of the one before, so
      # that the double-width wires between them keep their spacing
      set cell [delay_cell $need]
      if {$cell ne ""} {
        dict incr balance_cells $name
        lassign [um_centre $driver] x y
        set x [expr {$x - 10.0 * ([dict get $balance_cells $name] - 1)}]
        buffer_before $loads $cell $x $y core_clk_balance
        incr changed
      }
    } elseif {$need < -$::env(CTS_BALANCE_TOLERANCE) && ![string match tap_* $name]} {
      # One stage up the branch, where that stage stands within reach
      set input [[$driver findITerm CLK] getNet]
      set stage [$input getFirstDriverInst]
      if {[string match core_clk_branch_* [$stage getName]]} {
        set earlier [[$stage findITerm A] getNet]
        lassign [um_centre [$earlier getFirstDriverInst]] x y
        lassign [um_centre $driver] driver_x driver_y
        if {abs($x - $driver_x) + abs($y - $driver_y) <= $::env(CTS_GATE_REACH)} {
          [$driver findITerm CLK] disconnect
          [$driver findITerm CLK] connect $earlier
          puts "clock balance: $name [format %.3f [expr {-$need}]] ns late, moved to [$earlier getName]"
          incr changed
        }
      }
    }
  }
  if {!$changed} {
    break
  }
}

# ----------------------------------------------------------------------------
# Insertion delay and skew by region, before routing
# ----------------------------------------------------------------------------
# Arrivals at ss (latest) and at ff (earliest) on estimated wires, by group,
# and the spread between the groups of every pair of regions
estimate_parasitics -placement
sta::worst_slack_cmd max
set region_arrivals [dict create]
puts "clock groups: name, registers, ss min/mean/max, ff min/mean/max (ns)"
dict for {name group} $groups {
  lassign $group pins driver region
  set slow [arrivals $pins max]
  set fast [arrivals $pins min]
  dict lappend region_arrivals $region {*}[lmap s $slow f $fast {list $s $f}]
  puts [format "  %-58s %5d  %6.3f %6.3f %6.3f   %6.3f %6.3f %6.3f" $name [llength $pins] \
    [tcl::mathfunc::min {*}$slow] [mean $slow] [tcl::mathfunc::max {*}$slow] \
    [tcl::mathfunc::min {*}$fast] [mean $fast] [tcl::mathfunc::max {*}$fast]]
}
puts "clock regions: pair, ss skew, ff skew (ns; latest of either less earliest of either)"
set regions [lsort [dict keys $region_arrivals]]
foreach a $regions {
  foreach b $regions {
    if {[string compare $a $b] > 0} {
      continue
    }
    set slow {}
    set fast {}
    foreach entry [concat [dict get $region_arrivals $a] [dict get $region_arrivals $b]] {
      lappend slow [lindex $entry 0]
      lappend fast [lindex $entry 1]
    }
    puts [format "  %-6s %-6s %6.3f %6.3f" $a $b \
      [expr {[tcl::mathfunc::max {*}$slow] - [tcl::mathfunc::min {*}$slow]}] \
      [expr {[tcl::mathfunc::max {*}$fast] - [tcl::mathfunc::min {*}$fast]}]]
  }
}

# cfg_clk has a small tree beside the register port, behind one entry buffer
set pin_box [[lindex [[$block findBTerm cfg_clk] getBPins] 0] getBBox]
set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set y [expr {[$core yMin] / double($dbu) + $::env(CTS_ENTRY_OFFSET)}]
insert_buffer -buffer_cell $::env(CTS_ROOT_BUFFER) -net cfg_clk -location [list $x $y] \
  -buffer_name cfg_clk_entry_1 -net_name clknet_cfg_clk_entry_1

# The wire from each clock pin to the first buffer is split where it passes
# the limit. The command leaves the nets below the root alone, so a lower
# limit did not change the tree (runs/cts04).
repair_clock_nets -max_wire_length $::env(CTS_MAX_WIRE)
set_propagated_clock [all_clocks]

detailed_placement
estimate_parasitics -placement

# Every net of the tree is a clock net for the router, the split and entry
# nets included
dict for {name kind} [clock_nets $block {core_clk cfg_clk}] {
  [$block findNet $name] setSigType CLOCK
}

# ----------------------------------------------------------------------------
# Timing repair against the built tree
# ----------------------------------------------------------------------------
# Port budgets now count from the mean register arrival of each clock
set ::clock_tree_built 1
source flow/constraints.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_latency -clock core_clk
report_clock_latency -clock cfg_clk
report_clock_skew
report_worst_slack -max
report_worst_slack -min

repair_design -max_utilization $::env(REPAIR_MAX_UTIL) \
  -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_CAP_MARGIN)
repair_timing -setup \
  -setup_margin    $::env(REPAIR_SETUP_MARGIN) \
  -max_utilization $::env(REPAIR_MAX_UTIL) \
  -repair_tns      $::env(REPAIR_TNS)
repair_timing -hold \
  -hold_margin     $::env(CTS_HOLD_MARGIN) \
  -max_utilization $::env(REPAIR_MAX_UTIL)

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Clock trunks at twice the minimum width and spacing
# ----------------------------------------------------------------------------
# The rule is given before global routing, so that the router reserves the
# trunks' tracks on met3 and met4
create_ndr -name clock_trunk -width $::env(ROUTE_CLOCK_RULE) -spacing $::env(ROUTE_CLOCK_RULE)
set trunks 0
dict for {name kind} [clock_nets $block {core_clk cfg_clk}] {
  [$block findNet $name] setSigType CLOCK
  if {$kind eq "trunk"} {
    assign_ndr -ndr clock_trunk -net $name
    incr trunks
  }
}
puts "clock_trunk rule on $trunks nets"

estimate_parasitics -placement
report_clock_latency -clock core_clk
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

write_db $::env(FLOW_OUT)
