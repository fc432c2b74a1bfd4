# ============================================================================
# eco_metal.tcl  One pass of a metal-only ECO on the release DEF
# ============================================================================

set_thread_count $::env(FLOW_THREADS)
set pass $::env(ECO_METAL_PASS)

# Pass 0 writes the release database as the DEF that every pass reads, and
# the names of its dont_touch cells and nets, which DEF does not carry
if {$pass == 0} {
  read_db $::env(ECO_METAL_RELEASE)
  write_def $::env(ECO_METAL_DEF)
  set stream [open [file join $::env(ECO_METAL_WORK) dont_touch.txt] w]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
      puts $stream [list inst [$inst getName]]
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch]} {
      puts $stream [list net [$net getName]]
    }
  }
  close $stream
  exit
}

read_lef $::env(KIT_TECH_LEF)
read_lef $::env(KIT_CELL_LEF)
foreach lef $::env(FLOW_SRAM_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_METAL_DEF)
source flow/clock_nets.tcl
source flow/trunk_wires.tcl

set block [ord::get_db_block]
set work $::env(ECO_METAL_WORK)
set started [clock seconds]
set failures {}

proc step {name} {
  puts "eco_metal: pass $::pass, $name at [expr {[clock seconds] - $::started}] s"
}

proc fail {message} {
  lappend ::failures $message
  puts "eco_metal failed: $message"
}

# Status for flow/eco_metal.py: a key and a value a line
proc finish {result} {
  set stream [open [file join $::work pass$::pass.status] w]
  puts $stream "result $result"
  foreach name $::reroute {
    puts $stream "reroute $name"
  }
  foreach answer $::diodes {
    puts $stream "diode [join $answer { }]"
  }
  foreach message $::failures {
    puts $stream "failure $message"
  }
  foreach {key values} $::figures {
    foreach value $values {
      puts $stream "$key $value"
    }
  }
  close $stream
  step "ended, $result"
  exit [expr {$result eq "failed"}]
}

set reroute {}
set diodes {}
set figures {}

# ----------------------------------------------------------------------------
# Names
# ----------------------------------------------------------------------------
# Change files use the names of the final netlist; the database keeps bus
# brackets escaped
proc find_object {kind name} {
  set name [string trimleft $name \\]
  set escaped [string map {\\ {} [ \\[ ] \\]} $name]
  foreach candidate [list $name $escaped] {
    set object [$::block find$kind $candidate]
    if {$object ne "NULL"} {
      return $object
    }
  }
  return NULL
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# ----------------------------------------------------------------------------
# Change file
# ----------------------------------------------------------------------------
# One action a line, '#' to the end of a line is a comment:
#   create_net NET
#   disconnect INST PIN
#   connect INST PIN NET       NET may be @INST/PIN, the net on that pin in
#                              the release
# Diodes that an earlier pass chose for antennas are appended as actions.
set actions {}
set stream [open $::env(ECO_METAL_CHANGE)]
set number 0
while {[gets $stream line] >= 0} {
  incr number
  regsub {(^|\s)#.*$} $line {} line
  set words [regexp -all -inline {\S+} $line]
  if {[llength $words]} {
    lappend actions [list "[file tail $::env(ECO_METAL_CHANGE)]:$number" {*}$words]
  }
}
close $stream
proc read_lines {file} {
  set lines {}
  if {[file exists $file]} {
    set stream [open $file]
    while {[gets $stream line] >= 0} {
      if {[string trim $line] ne ""} {
        lappend lines [regexp -all -inline {\S+} $line]
      }
    }
    close $stream
  }
  return $lines
}
set answers [read_lines [file join $work diodes.txt]]
foreach answer $answers {
  lappend actions [list "antenna answer" diode {*}$answer]
}

set clock_network [clock_nets $block {core_clk cfg_clk}]
set errors {}
set created {}
set opened {}
set closed {}
set edits {}

proc change_error {where message} {
  lappend ::errors "$where: $message"
}

proc resolve_pin {where inst_name pin_name} {
  set inst [find_object Inst $inst_name]
  if {$inst eq "NULL"} {
    change_error $where "no instance $inst_name"
    return NULL
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    change_error $where "no pin $pin_name on $inst_name ([[$inst getMaster] getName])"
    return NULL
  }
  if {[$iterm getSigType] in {POWER GROUND}} {
    change_error $where "$inst_name/$pin_name is a supply pin"
    return NULL
  }
  return $iterm
}

# A net named by @INST/PIN is looked up in the release, before any edit
proc resolve_net {where name} {
  if {[string index $name 0] eq "@"} {
    set split [string last / $name]
    set iterm [resolve_pin $where [string range $name 1 [expr {$split - 1}]] [string range $name [expr {$split + 1}] end]]
    if {$iterm eq "NULL"} {
      return NULL
    }
    if {[$iterm getNet] eq "NULL"} {
      change_error $where "[pin_name $iterm] is on no net"
    }
    return [$iterm getNet]
  }
  if {[dict exists $::created $name]} {
    return [dict get $::created $name]
  }
  set net [find_object Net $name]
  if {$net eq "NULL"} {
    change_error $where "no net $name"
  }
  return $net
}

proc check_clock_net {where net} {
  if {$net ne "NULL" && [dict exists $::clock_network [$net getName]]} {
    change_error $where "[$net getName] is a clock [dict get $::clock_network [$net getName]] net, which a metal-only ECO keeps"
  }
}

# Every action is checked against the state that the actions before it
# leave, and nothing is changed until all of them pass
set planned {}
foreach action $actions {
  set where [lindex $action 0]
  set words [lrange $action 1 end]
  switch -- [lindex $words 0] {
    create_net {
      if {[llength $words] != 2} {
        change_error $where "create_net takes one net name"
        continue
      }
      set name [lindex $words 1]
      if {[find_object Net $name] ne "NULL" || [find_object Inst $name] ne "NULL" || [dict exists $created $name]} {
        change_error $where "$name is already a net or an instance"
        continue
      }
      dict set created $name pending
      lappend edits [list create $name]
    }
    disconnect {
      if {[llength $words] != 3} {
        change_error $where "disconnect takes an instance and a pin"
        continue
      }
      set iterm [resolve_pin $where {*}[lrange $words 1 2]]
      if {$iterm eq "NULL"} {
        continue
      }
      set net [expr {[dict exists $planned $iterm] ? [dict get $planned $iterm] : [$iterm getNet]}]
      if {$net eq "NULL" || $net eq "open"} {
        change_error $where "[pin_name $iterm] is already open"
        continue
      }
      check_clock_net $where $net
      dict set planned $iterm open
      lappend edits [list disconnect $iterm $net]
    }
    connect -
    diode {
      if {[lindex $words 0] eq "diode"} {
        set words [list connect [lindex $words 1] DIODE [lindex $words 2]]
        set iterm [resolve_pin $where {*}[lrange $words 1 2]]
        if {$iterm ne "NULL"} {
          set now [expr {[dict exists $planned $iterm] ? [dict get $planned $iterm] : [$iterm getNet]}]
          if {$now ne "NULL" && $now ne "open"} {
            dict set planned $iterm open
            lappend edits [list disconnect $iterm $now]
          }
        }
      }
      if {[llength $words] != 4} {
        change_error $where "connect takes an instance, a pin and a net"
        continue
      }
      set iterm [resolve_pin $where {*}[lrange $words 1 2]]
      set net [resolve_net $where [lindex $words 3]]
      if {$iterm eq "NULL" || $net eq "NULL"} {
        continue
      }
      set now [expr {[dict exists $planned $iterm] ? [dict get $planned $iterm] : [$iterm getNet]}]
      if {$now ne "NULL" && $now ne "open"} {
        change_error $where "[pin_name $iterm] is on [expr {$now eq "pending" ? "a new net" : [$now getName]}]; disconnect it first"
        continue
      }
      if {$net ne "pending"} {
        check_clock_net $where $net
      }
      dict set planned $iterm $net
      lappend edits [list connect $iterm [lindex $words 3] $net]
    }
    default {
      change_error $where "unknown action [lindex $words 0]"
    }
  }
}
# A diode may be left open, no other input
dict for {iterm net} $planned {
  if {$net eq "open" && [$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $::env(ROUTE_DIODE)} {
    change_error "change" "[pin_name $iterm] is left open"
  }
}
if {[llength $errors]} {
  foreach line $errors {
    puts "eco_metal: $line"
  }
  fail "[llength $errors] errors in the change"
  finish failed
}

# ----------------------------------------------------------------------------
# State of the release
# ----------------------------------------------------------------------------
proc cell_state {inst} {
  list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]
}

proc record_cells {block} {
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [cell_state $inst]
  }
  return $cells
}

proc add_length {shape} {
  upvar 2 length length
  if {![$shape isVia]} {
    set dx [expr {[$shape xMax] - [$shape xMin]}]
    set dy [expr {[$shape yMax] - [$shape yMin]}]
    set length [expr {$length + max($dx, $dy) - min($dx, $dy)}]
  }
}

proc wire_length {net} {
  set length 0
  if {[$net getWire] ne "NULL"} {
    foreach_shape [$net getWire] add_length
  }
  expr {double($length) / [$::block getDbUnitsPerMicron]}
}

set cells_before [record_cells $block]
check_trunk_digest $block $::env(ECO_METAL_DIGEST)
step "release read"

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------
set touched {}
set length_before 0.0
proc touch {net} {
  set name [$net getName]
  if {![dict exists $::touched $name]} {
    set ::length_before [expr {$::length_before + [wire_length $net]}]
    dict set ::touched $name 1
  }
}

set made {}
set broken {}
foreach edit $edits {
  switch -- [lindex $edit 0] {
    create {
      set net [odb::dbNet_create $block [lindex $edit 1]]
      dict set created [lindex $edit 1] $net
      touch $net
    }
    disconnect {
      lassign $edit - iterm net
      touch $net
      $iterm disconnect
      lappend broken "[pin_name $iterm] from [$net getName]"
    }
    connect {
      lassign $edit - iterm name net
      if {$net eq "pending"} {
        set net [dict get $created $name]
      }
      touch $net
      $iterm connect $net
      lappend made "[pin_name $iterm] to [$net getName]"
    }
  }
}

# Nets that earlier passes found in the router's way are routed again too
set marked_nets {}
foreach line [read_lines [file join $work reroute.txt]] {
  set name [lindex $line 0]
  set net [find_object Net $name]
  if {$net eq "NULL"} {
    fail "no net $name to route again"
    continue
  }
  if {[dict exists $touched [$net getName]]} {
    continue
  }
  touch $net
  lappend marked_nets [$net getName]
}

dict for {name flag} $touched {
  set net [$block findNet $name]
  if {[dict exists $clock_network $name] && [dict get $clock_network $name] eq "trunk"} {
    fail "clock trunk $name would be routed again"
  }
  set drivers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
    }
  }
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$drivers > 1} {
    fail "net $name has $drivers drivers"
  } elseif {$drivers == 0 && $pins > 0} {
    fail "net $name has no driver"
  }
}
if {[llength $failures]} {
  finish failed
}
puts "eco_metal: [llength $made] connections made, [llength $broken] broken, [dict size $touched] nets to route"
step "change applied"

# ----------------------------------------------------------------------------
# Held nets
# ----------------------------------------------------------------------------
# Every net but the touched ones keeps its wire as special metal, and the
# trunks' met3 and met4 wires are obstructions for the global route as in
# the ECO rounds (flow/eco.tcl)
dict for {name flag} $touched {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set held [hold_trunks $block]
set obstructions {}
foreach {net wire guides} $held {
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
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]] || [$net getWire] eq "NULL"} {
    continue
  }
  lappend held {*}[hold_net $net]
}
puts "eco_metal: [expr {[llength $held] / 3}] nets held, [llength $obstructions] trunk obstructions"
step "nets held"

# ----------------------------------------------------------------------------
# Global routing and antennas by routing
# ----------------------------------------------------------------------------
set_routing_layers -signal $::env(ROUTE_SIGNAL_LAYERS) -clock $::env(ROUTE_CLOCK_LAYERS)
foreach {layer adjustment} $::env(GRT_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -verbose -congestion_report_file [file join $work pass${pass}_congestion.rpt]
dict for {name flag} $touched {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0} {
    fail "net $name has no global route"
  }
}

# Jumpers to a higher layer near the gates answer an antenna on the global
# route without a cell
repair_antennas $::env(ROUTE_DIODE) -jumper_only -ratio_margin $::env(ECO_ANTENNA_MARGIN)
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}
step "global routing"

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------
# A pin without an access point stops the router (DRT-1231). The net on
# that pin is routed again in the next pass, with the nets of any markers.
set markers [file join $work pass${pass}_drc.rpt]
file delete $markers
utl::teeStringBegin
set stopped [catch {detailed_route -output_drc $markers -verbose 1} message]
set messages [utl::teeStringEnd]
if {$stopped} {
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $messages]
  if {![llength $pins]} {
    fail "detailed routing stopped: $message"
    finish failed
  }
  foreach {line name} $pins {
    set split [string last / $name]
    set iterm [resolve_pin router [string range $name 0 [expr {$split - 1}]] [string range $name [expr {$split + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      fail "router names $name, which has no net"
    } elseif {[dict exists $touched [[$iterm getNet] getName]]} {
      fail "router finds no access to $name of the touched net [[$iterm getNet] getName]"
    } else {
      lappend reroute [[$iterm getNet] getName]
    }
  }
  puts "eco_metal: router stopped on DRT-1231, nets [join $reroute {, }] to route again"
  finish [expr {[llength $failures] ? "failed" : "again"}]
}
set violations [drt::detailed_route_num_drvs]
step "detailed routing, $violations violations"

# Markers against untouched nets. Their nets are routed again in the next
# pass, never a clock trunk, and markers between touched nets alone fail.
set stream [open $markers]
set text [read $stream]
close $stream
set listed [regexp -all -line {^violation type:} $text]
set against {}
foreach {line sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
  foreach {match name} [regexp -all -inline {net:(\S+)} $sources] {
    set net [find_object Net $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    if {![dict exists $touched $name]} {
      dict set against $name 1
    }
  }
}
dict for {name flag} $against {
  if {[dict exists $clock_network $name] && [dict get $clock_network $name] eq "trunk"} {
    fail "router marker against clock trunk $name"
  } else {
    lappend reroute $name
  }
}
if {[llength $reroute]} {
  puts "eco_metal: $listed markers, against untouched nets [join $reroute {, }]"
  finish [expr {[llength $failures] ? "failed" : "again"}]
}
if {$listed || $violations} {
  fail "router: $violations violations, $listed markers, all on touched nets"
  finish failed
}

# ----------------------------------------------------------------------------
# Antennas by spare diodes
# ----------------------------------------------------------------------------
# A touched net still over the rule takes the nearest free spare diode to
# its worst gate, within reach, in the next pass. The checker judges the
# touched nets alone here, since every other net is special.
proc antenna_report {file} {
  utl::teeStringBegin
  check_antennas -report_file $file
  set messages [utl::teeStringEnd]
  if {![regexp {Found (\d+) net violations} $messages -> count]} {
    error "eco_metal: check_antennas gave no count"
  }
  set stream [open $file]
  set text [read $stream]
  close $stream
  set nets [regexp -all -inline -line {^Net: (\S+)$} $text]
  if {[llength $nets] / 2 != $count} {
    error "eco_metal: $file names [expr {[llength $nets] / 2}] nets, the checker counts $count"
  }
  return $text
}

set text [antenna_report [file join $work pass${pass}_antenna.rpt]]
# The report lists every gate of a violating net; only the gates with a
# VIOLATED layer take a diode
set violating {}
set net_name ""
set pin ""
foreach line [split $text \n] {
  if {[regexp {^Net: (\S+)$} $line -> net_name]} {
    dict set violating $net_name {}
    set pin ""
  } elseif {$net_name ne "" && [regexp {^\s*Pin:\s+(\S+)} $line -> pin]} {
  } elseif {$pin ne "" && [string match *VIOLATED* $line] && $pin ni [dict get $violating $net_name]} {
    dict lappend violating $net_name $pin
  }
}

# A spare diode is free while its pin is open or on a tie cell's net
proc tie_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq $::env(KIT_TIE_CELL)} {
      return 1
    }
  }
  return 0
}

set free {}
set used {}
foreach answer $answers {
  lappend used [lindex $answer 0]
}
foreach inst [$block getInsts] {
  if {![string match $::env(ECO_METAL_SPARE_DIODES) [$inst getName]] || [$inst getName] in $used} {
    continue
  }
  set net [[$inst findITerm DIODE] getNet]
  if {$net eq "NULL" || [tie_net $net]} {
    lappend free $inst
  }
}

set reach [expr {$::env(ECO_METAL_DIODE_REACH) * [$block getDbUnitsPerMicron]}]
dict for {name pins} $violating {
  set net [$block findNet $name]
  if {![dict exists $touched $name]} {
    fail "untouched net $name is over the antenna rule"
    continue
  }
  if {![llength $pins]} {
    fail "antenna report names no pin of net $name"
    continue
  }
  set split [string last / [lindex $pins 0]]
  set gate [find_object Inst [string range [lindex $pins 0] 0 [expr {$split - 1}]]]
  if {$gate eq "NULL"} {
    fail "antenna report names [lindex $pins 0], which is not found"
    continue
  }
  lassign [$gate getLocation] gate_x gate_y
  set best ""
  set best_distance $reach
  foreach inst $free {
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
    if {$distance <= $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    fail "net $name is over the antenna rule at [lindex $pins 0] and no free spare diode lies within $::env(ECO_METAL_DIODE_REACH) um"
    continue
  }
  set free [lsearch -all -inline -not -exact $free $best]
  lappend diodes [list [$best getName] $name]
  puts [format "eco_metal: net %s over the antenna rule at %s, spare diode %s %.1f um away" \
    $name [lindex $pins 0] [$best getName] [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
}
if {[llength $failures]} {
  finish failed
}
if {[dict size $violating]} {
  finish again
}

# ----------------------------------------------------------------------------
# Checks of the result
# ----------------------------------------------------------------------------
release_nets $held
check_trunk_digest $block $::env(ECO_METAL_DIGEST)

set length_after 0.0
dict for {name flag} $touched {
  set length_after [expr {$length_after + [wire_length [$block findNet $name]]}]
}

set moved {}
set cells_after [record_cells $block]
dict for {name state} $cells_before {
  if {![dict exists $cells_after $name]} {
    lappend moved "$name removed"
  } elseif {[dict get $cells_after $name] ne $state} {
    lappend moved "$name now [dict get $cells_after $name], was $state"
  }
}
dict for {name state} $cells_after {
  if {![dict exists $cells_before $name]} {
    lappend moved "$name added"
  }
}
foreach line $moved {
  puts "eco_metal: cell $line"
}
if {[llength $moved]} {
  fail "[llength $moved] cells added, removed, moved or changed"
}

set text [antenna_report [file join $work antenna.rpt]]
set antennas [expr {[llength [regexp -all -inline -line {^Net: (\S+)$} $text]] / 2}]
if {$antennas} {
  fail "$antennas nets over the antenna rule"
}

set unrouted 0
dict for {name flag} $touched {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    puts "eco_metal: touched net $name has no wire"
    incr unrouted
  }
}
if {$unrouted} {
  fail "$unrouted touched nets unrouted"
}

set spares {}
foreach line [concat $made $broken] {
  if {[regexp {^(spare_\S+?)/} $line -> inst] && $inst ni $spares} {
    lappend spares $inst
  }
}
set figures [list \
  design $::env(FLOW_DESIGN) \
  created [dict keys $created] \
  made $made \
  broken $broken \
  spares [lsort $spares] \
  touched [lsort [lmap name [dict keys $touched] {expr {$name in $marked_nets ? [continue] : $name}}]] \
  marked [lsort $marked_nets] \
  length_before [format %.1f $length_before] \
  length_after [format %.1f $length_after] \
  markers $listed \
  violations $violations \
  antennas $antennas]

if {[llength $failures]} {
  finish failed
}

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------
set out $::env(ECO_METAL_OUT)
set final [file dirname $out]
write_def $final/$::env(FLOW_DESIGN).def
write_verilog $final/$::env(FLOW_DESIGN).v
write_verilog -include_pwr_gnd $final/$::env(FLOW_DESIGN).pwr.v

# The release's dont_touch marks, on the cells and nets that still stand
set stream [open [file join $work dont_touch.txt]]
set marked 0
foreach line [split [string trim [read $stream]] "\n"] {
  lassign $line kind name
  set item [expr {$kind eq "inst" ? [$block findInst $name] : [$block findNet $name]}]
  if {$item ne "NULL"} {
    $item setDoNotTouch 1
    incr marked
  }
}
close $stream
puts "eco_metal: $marked dont_touch marks of the release set again"
write_db $out
finish clean
