# ============================================================================
# clock_nets.tcl  Clock nets found by tracing from the clock pins
# ============================================================================

# A clock net is a trunk when every load is a clock buffer, inverter or
# gate, and a leaf when it reaches a register or macro clock pin. Antenna
# diodes count as neither, since repair puts them on the long trunks.
proc clock_tree_cell {inst} {
  regexp {__(clkbuf|clkinv|buf|inv|clkdlybuf4s[0-9]+|sdlclkp|dlclkp)_} [[$inst getMaster] getName]
}

proc clock_tree_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc clock_nets {block ports} {
  set found {}
  set pending {}
  foreach port $ports {
    lappend pending [[$block findBTerm $port] getNet]
  }
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $found [$net getName]]} {
      continue
    }
    set trunk 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match *__diode_* [[$inst getMaster] getName]]} {
        continue
      }
      if {[clock_tree_cell $inst] && [[$iterm getMTerm] getName] in {A CLK}} {
        lappend pending [clock_tree_output $inst]
      } else {
        set trunk 0
      }
    }
    dict set found [$net getName] [expr {$trunk ? "trunk" : "leaf"}]
  }
  return $found
}

# The trunk rule off every net that carries it, and back on again
proc clock_rule_off {block} {
  set ruled {}
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      lappend ruled [$net getName]
      $net setNonDefaultRule NULL
    }
  }
  return $ruled
}

proc clock_rule_on {block names} {
  set rule [$block findNonDefaultRule clock_trunk]
  foreach name $names {
    [$block findNet $name] setNonDefaultRule $rule
  }
}
