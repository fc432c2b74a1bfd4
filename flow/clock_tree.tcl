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
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
# The tree builder skips a clock net that a buffer already drives, and
# balances the gated branches only below a root of its own, so the root
# and entry buffers are added after it.
clock_tree_synthesis \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -apply_ndr none \
  -dont_use_dummy_load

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
  puts "[$inst getName]/[[$iterm getMTerm] getName] on $leaf ($best read registers)"
}

# ----------------------------------------------------------------------------
# Builder's top taken off
# ----------------------------------------------------------------------------
# The builder hangs the register tree and the clock gates on a top tree of
# its own, rooted at the south pin, and balances the gated branches with
# chains of delay buffers on its own estimate. That top took 3 ns and left
# the gated branches 1.4 ns apart at ss. It is removed here, down to the
# register tree's root (the one load of core_clk_regs) and the gates' clock
# pins, which then hang on a top of our own.
proc clock_buffer {inst} {
  regexp {__(clkbuf|clkdlybuf4s)} [[$inst getMaster] getName]
}

set port_net [[$block findBTerm core_clk] getNet]
set regs_net [$block findNet core_clk_regs]
if {$regs_net eq "NULL" || [llength [$regs_net getITerms]] != 2} {
  error "clock top: no register tree root below core_clk_regs"
}
set regs_root NULL
foreach iterm [$regs_net getITerms] {
  if {[$iterm isInputSignal]} {
    set regs_root [$iterm getInst]
  }
}

set top_buffers {}
set gates {}
set pending [list $port_net]
while {[llength $pending]} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {$inst eq $regs_root} {
      continue
    } elseif {[string match *__sdlclkp_* [[$inst getMaster] getName]]} {
      lappend gates $inst
    } elseif {[clock_buffer $inst]} {
      lappend top_buffers $inst
      lappend pending [output_net $inst]
    } else {
      error "clock top: [$inst getName] is clocked by the builder's top net [$net getName]"
    }
  }
}

[$regs_root findITerm A] disconnect
foreach gate $gates {
  [$gate findITerm CLK] disconnect
}
set top_nets {}
foreach inst $top_buffers {
  lappend top_nets [output_net $inst]
  odb::dbInst_destroy $inst
}
foreach net $top_nets {
  if {$net ne "NULL" && [llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
[$regs_root findITerm A] connect $port_net
foreach gate $gates {
  [$gate findITerm CLK] connect $port_net
}
puts "clock top: [llength $top_buffers] buffers of the builder's top removed, [llength $gates] gates and [$regs_root getName] on core_clk"

# ----------------------------------------------------------------------------
# Root and entry chain
# ----------------------------------------------------------------------------
# The core_clk root buffer stands at the centre of the lane region. A chain
# of strong buffers brings the clock to it from the south pin, up the
# channel between the cstate and posterior macros and along the centre band.
set root_x [expr {[$core xMin] / double($dbu) + $::env(CTS_ROOT_X)}]
set root_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
insert_buffer -buffer_cell $::env(CTS_ROOT_BUFFER) -net core_clk -location [list $root_x $root_y] \
  -buffer_name core_clk_root -net_name clknet_core_clk_root
puts "core_clk root at $root_x $root_y"

# Chain points from the root back to the pin, one buffer inserted at each,
# so that every new buffer drives the one inserted before it
set entry_x [expr {[$core xMin] / double($dbu) + $::env(CTS_ENTRY_X)}]
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set pin_y [expr {[$core yMin] / double($dbu) + $::env(CTS_ENTRY_OFFSET)}]
set east [expr {$root_x - $entry_x}]
set north [expr {$root_y - $pin_y}]
set length [expr {$east + $north}]
set stages [expr {int(ceil($length / $::env(CTS_ENTRY_SPACING)))}]
set points {}
for {set stage 1} {$stage < $stages} {incr stage} {
  set along [expr {$length - $stage * $length / $stages}]
  if {$along > $north} {
    lappend points [list [expr {$entry_x + $along - $north}] $root_y]
  } else {
    lappend points [list $entry_x [expr {$pin_y + $along}]]
  }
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
# The root drives one branch buffer beside it for the register tree and one
# for each group of clock gates. Each branch runs to its load with a
# repeater about every CTS_ENTRY_SPACING um, and every gate gets a driver of
# its own beside it, so that the nets above the gates drive buffers alone
# and the global router keeps them on the clock layers.
proc pin_of {inst name} {
  sta::find_pin [string map {\\ {}} [$inst getName]]/$name
}

proc input_pin {inst} {
  expr {[string match *__sdlclkp_* [[$inst getMaster] getName]] ? "CLK" : "A"}
}

# Buffer inserted on the net of the load's input, driving that input alone
proc buffer_before {load cell x y name} {
  set pin [pin_of $load [input_pin $load]]
  insert_buffer -buffer_cell $cell -load_pins [list $pin] -location [list $x $y] \
    -buffer_name $name -net_name clknet_$name
  return [[[$load findITerm [input_pin $load]] getNet] getFirstDriverInst]
}

proc um_centre {inst} {
  lassign [inst_centre $inst] x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
}

set root_inst [[[$regs_root findITerm A] getNet] getFirstDriverInst]
set gate_drivers {}
foreach gate $gates {
  lassign [um_centre $gate] x y
  dict set gate_drivers [$gate getName] [buffer_before $gate $::env(CTS_GATE_DRIVER) $x $y core_clk_gate_driver]
}

# Gates within CTS_GATE_GROUP um of a group's first gate share its branch
set groups {}
foreach gate $gates {
  lassign [um_centre $gate] x y
  set placed 0
  for {set index 0} {$index < [llength $groups]} {incr index} {
    lassign [lindex $groups $index] first_x first_y members
    if {abs($x - $first_x) + abs($y - $first_y) <= $::env(CTS_GATE_GROUP)} {
      lset groups $index 2 [linsert $members end $gate]
      set placed 1
      break
    }
  }
  if {!$placed} {
    lappend groups [list $x $y [list $gate]]
  }
}

set branch_loads [list $regs_root]
foreach group $groups {
  set members [lindex $group 2]
  set drivers {}
  set sum_x 0.0
  set sum_y 0.0
  foreach gate $members {
    set driver [dict get $gate_drivers [$gate getName]]
    lappend drivers [pin_of $driver A]
    lassign [um_centre $gate] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  if {[llength $members] == 1} {
    lappend branch_loads $driver
    continue
  }
  set x [expr {$sum_x / [llength $members]}]
  set y [expr {$sum_y / [llength $members]}]
  insert_buffer -buffer_cell $::env(CTS_ROOT_BUFFER) -net [[lindex $drivers 0] net] -load_pins $drivers \
    -location [list $x $y] -buffer_name core_clk_gate_group -net_name clknet_core_clk_gate_group
  lappend branch_loads [[[$driver findITerm A] getNet] getFirstDriverInst]
}

lassign [um_centre $root_inst] root_x root_y
foreach load $branch_loads {
  lassign [um_centre $load] x y
  set length [expr {abs($x - $root_x) + abs($y - $root_y)}]
  set stages [expr {int(ceil($length / $::env(CTS_ENTRY_SPACING)))}]
  # Repeaters from the load back towards the root along an L, the
  # horizontal leg first from the root
  set next $load
  for {set stage [expr {$stages - 1}]} {$stage >= 1} {incr stage -1} {
    set along [expr {$stage * $length / $stages}]
    set horizontal [expr {abs($x - $root_x)}]
    if {$along <= $horizontal} {
      set point [list [expr {$root_x + ($x > $root_x ? $along : -$along)}] $root_y]
    } else {
      set rest [expr {$along - $horizontal}]
      set point [list $x [expr {$root_y + ($y > $root_y ? $rest : -$rest)}]]
    }
    set next [buffer_before $next $::env(CTS_ROOT_BUFFER) {*}$point core_clk_repeater]
  }
  buffer_before $next $::env(CTS_ROOT_BUFFER) $root_x $root_y core_clk_branch
}
puts "clock top: [llength $branch_loads] branches, [llength $groups] gate groups"

# ----------------------------------------------------------------------------
# Tree nets held to the load that their drivers turn within the limit
# ----------------------------------------------------------------------------
# The builder loads some of its nets beyond what a clkbuf_16 drives within
# the 0.40 ns clock transition at ss (16 buffers over 1.7 mm, or a gate that
# drives eight), and a macro clock pin on a far leaf adds to that. A gate
# with too much load gets a clkbuf_16 behind it. Then, from the leaves up,
# the driver of each net over its limit is cloned with a share of the loads,
# cut along the net's longer side, so that no level is added. Each driver
# moves halfway towards its share, which shortens the long nets and keeps
# the parent net within reach.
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
    if {$driver eq "NULL" || ![clock_buffer $driver] || [load_limit $driver] == 0} {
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
puts "clock load: $gate_buffers buffers behind gates, $clones drivers cloned"

# ----------------------------------------------------------------------------
# Gated branches balanced with the register tree
# ----------------------------------------------------------------------------
# Delay cells go in front of a gate's driver until the mean clock arrival of
# its registers is within CTS_BALANCE_TOLERANCE of the register tree's, or
# in front of the register tree's root when a gated branch is the later.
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

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} {
      error "clock top: no arrival at [get_full_name $pin]"
    }
    set sum [expr {$sum + [$path arrival]}]
  }
  expr {1e9 * $sum / [llength $pins]}
}

# Cells by the delay that they add at ss, largest first
proc delay_cell {need} {
  foreach {cell delay} $::env(CTS_DELAY_CELLS) {
    if {$need >= $delay} {
      return $cell
    }
  }
  return ""
}

set_propagated_clock [all_clocks]
set regs_pins [register_pins [output_net $regs_root]]
set gated_pins {}
foreach gate $gates {
  set pins [register_pins [output_net $gate]]
  if {[llength $pins]} {
    dict set gated_pins [$gate getName] $pins
  }
}
for {set round 1} {$round <= 20} {incr round} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set reference [mean_arrival $regs_pins]
  set needs {}
  dict for {name pins} $gated_pins {
    dict set needs $name [expr {$reference - [mean_arrival $pins]}]
  }
  set earliest [tcl::mathfunc::min {*}[dict values $needs]]
  puts [format "clock top: round %d, register tree %.3f ns, gated branches %.3f to %.3f ns from it" \
    $round $reference [expr {-[tcl::mathfunc::max {*}[dict values $needs]]}] [expr {-$earliest}]]
  set inserted 0
  if {$earliest < -$::env(CTS_BALANCE_TOLERANCE)} {
    set cell [delay_cell [expr {-$earliest}]]
    if {$cell ne ""} {
      buffer_before $regs_root $cell {*}[um_centre $regs_root] core_clk_regs_delay
      incr inserted
    }
  } else {
    dict for {name need} $needs {
      set cell [delay_cell $need]
      if {$need > $::env(CTS_BALANCE_TOLERANCE) && $cell ne ""} {
        buffer_before [dict get $gate_drivers $name] $cell {*}[um_centre [$block findInst $name]] core_clk_gate_delay
        incr inserted
      }
    }
  }
  if {!$inserted} {
    break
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
