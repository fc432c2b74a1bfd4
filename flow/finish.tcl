# ============================================================================
# finish.tcl  Final database, DEF and netlist
# ============================================================================

read_db $::env(FLOW_IN)

# Verilog keeps nets and instances in one name space, so a net named like an
# instance (an SRAM input buffer and its pin net) gets a suffix
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
puts "finish: $renamed nets renamed apart from instances"

set final [file dirname $::env(FLOW_OUT)]
write_def $final/$::env(FLOW_DESIGN).def
write_verilog $final/$::env(FLOW_DESIGN).v
write_verilog -include_pwr_gnd $final/$::env(FLOW_DESIGN).pwr.v

write_db $::env(FLOW_OUT)
