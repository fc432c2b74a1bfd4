# ============================================================================
# handoff_model.tcl  Liberty timing model of the block at one corner
# ============================================================================

set_thread_count $::env(FLOW_THREADS)
read_db $::env(FLOW_IN)
source flow/handoff_corner.tcl
read_spef $::env(HANDOFF_SPEF)

set design $::env(FLOW_DESIGN)
set work [file dirname $::env(FLOW_OUT)]/tmp.model_$corner
set role ""
foreach entry $::env(HANDOFF_MODELS) {
  lassign [split $entry :] name check
  if {$name eq $corner} {
    set role $check
  }
}
if {$role ni {setup hold}} {
  error "handoff: HANDOFF_MODELS gives $corner no setup or hold role"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The functional hand-off SDC without driving cells or loads: the model
# would count a port's driving cell into every arc, and the output loads are
# the table's own axis. Each input takes the transition that the SDC's
# driving cell gives it in the sign-off timing instead.
set source [open $::env(HANDOFF_SDC)]
set text [read $source]
close $source
regsub -all -line {^set_driving_cell .*$} $text {} text
regsub -all -line {^set_load .*$} $text {} text

set source [open $::env(HANDOFF_SLEWS)]
set transitions 0
foreach line [split [read $source] "\n"] {
  if {[lindex $line 0] ne "slew"} continue
  lassign $line - port rise fall
  append text "set_input_transition -rise $rise \[get_ports {$port}\]\n"
  append text "set_input_transition -fall $fall \[get_ports {$port}\]\n"
  incr transitions
}
close $source
if {$transitions == 0} {
  error "handoff: no input transitions in $::env(HANDOFF_SLEWS)"
}
set target [open $work.sdc w]
puts -nonewline $target $text
close $target

set ::addax_ldpc_corner $corner
read_sdc $work.sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Ports that reach an SRAM
# ----------------------------------------------------------------------------
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set reached 0
set report [open $work.sram w]
foreach port [all_inputs] {
  if {[get_full_name $port] in $clock_ports} continue
  set cells [get_fanout -from $port -endpoints_only -flat -only_cells]
  incr reached [llength $cells]
  foreach cell $cells {
    if {[string match sky130_sram_* [get_property $cell ref_name]]} {
      puts $report "[get_full_name $port] [get_full_name $cell]"
    }
  }
}
foreach port [all_outputs] {
  set cells [get_fanin -to $port -startpoints_only -flat -only_cells]
  incr reached [llength $cells]
  foreach cell $cells {
    if {[string match sky130_sram_* [get_property $cell ref_name]]} {
      puts $report "[get_full_name $port] [get_full_name $cell]"
    }
  }
}
close $report
if {$reached == 0} {
  error "handoff: no register found behind any port"
}

# ----------------------------------------------------------------------------
# Ports under a latency-free bound
# ----------------------------------------------------------------------------
# write_timing_model gives a port under set_max_delay -ignore_clock_latency
# an arc that counts from the clock pin, which takes the clock latency off
# the bound. Each such port gets its path delay with the endpoint's check
# instead, measured here with the SDC's own derates, ahead of the SDF.
set bounded {}
foreach {line bound ports} [regexp -all -inline -line \
    {^set_max_delay ([0-9.]+) -ignore_clock_latency -from \[get_ports \{?([^\]\}]+)\}?\]$} $text] {
  foreach name $ports {
    set delays {}
    foreach edge {rise fall} {
      set paths [find_timing_paths -${edge}_from [get_ports $name] -path_delay max]
      if {![llength $paths]} {
        error "handoff: no bounded $edge path from $name"
      }
      set path [lindex $paths 0]
      set start [lindex [get_property $path points] 0]
      lappend delays [format %.5f [expr {$bound - [get_property $path slack] - [get_property $start arrival]}]]
    }
    lappend bounded $name=[join $delays :]
  }
}

# ----------------------------------------------------------------------------
# Derated delays and the model
# ----------------------------------------------------------------------------
# write_timing_model sets the SDC's derates aside, so the derated delays of
# the layout go in as SDF. A hold model takes a second pass with the early
# derates on both sides, whose clock-to-output arcs give the earliest arrival.
write_sdf -no_timestamp -no_version -digits 6 $work.sdf

# A mux select or an XOR input has a positive and a negative unate arc set
# to the output. write_sdf gives neither an input edge, and read_sdf would
# put the last one's delays on both, so each set's sense and delays go to
# handoff_derate.py, which writes those paths by input edge.
set senses [open $work.senses w]
foreach lib_cell [get_lib_cells */*] {
  set pairs {}
  foreach arc_set [concat {*}[get_timing_edges -of_objects $lib_cell]] {
    if {[$arc_set role] eq "combinational"} {
      dict incr pairs "[get_name [$arc_set from]] [get_name [$arc_set to]]"
    }
  }
  set parallel {}
  dict for {pins count} $pairs {
    if {$count > 1} {
      lappend parallel $pins
    }
  }
  if {![llength $parallel]} continue
  foreach cell [get_cells -quiet -filter "ref_name == [get_name $lib_cell]"] {
    foreach edge [concat {*}[get_timing_edges -of_objects $cell]] {
      set from [get_property [get_property $edge from_pin] lib_pin_name]
      set to [get_property [get_property $edge to_pin] lib_pin_name]
      if {"$from $to" in $parallel} {
        set delays {}
        foreach name {delay_min_rise delay_max_rise delay_min_fall delay_max_fall} {
          lappend delays [get_property $edge $name]
        }
        puts $senses "[get_full_name $cell] $from $to [get_property $edge sense] $delays"
      }
    }
  }
}
close $senses

exec python3 flow/handoff_derate.py $::env(HANDOFF_SDC) $work.senses $work.sdf $work.derated.sdf
read_sdf $work.derated.sdf
write_timing_model -library_name ${design}_$corner $work.lib

set passes [list --model $work.lib]
if {$role eq "hold"} {
  exec python3 flow/handoff_derate.py --early $::env(HANDOFF_SDC) $work.senses $work.sdf $work.early.sdf
  read_sdf $work.early.sdf
  write_timing_model -library_name ${design}_$corner $work.early.lib
  lappend passes --outputs $work.early.lib
}

set supplies {}
foreach bterm [[ord::get_db_block] getBTerms] {
  switch [$bterm getSigType] {
    POWER  { lappend supplies [$bterm getName]:power }
    GROUND { lappend supplies [$bterm getName]:ground }
  }
}
exec python3 flow/handoff_liberty.py --corner $corner --role $role --rules [file tail $rules] \
  --sdc $::env(HANDOFF_SDC) --sram $work.sram --supply {*}$supplies \
  --bounded {*}$bounded {*}$passes --out $::env(FLOW_OUT)
file delete {*}[glob $work.*]
