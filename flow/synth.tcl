# ============================================================================
# synth.tcl  Yosys synthesis of addax_ldpc
# ============================================================================

yosys -import

set top     $::env(FLOW_DESIGN)
set lib     $::env(KIT_LIB_SLOW)
set output  $::env(FLOW_OUT)
set reports [file dirname $output]

# ----------------------------------------------------------------------------
# Cells and macros as black boxes
# ----------------------------------------------------------------------------
read_liberty -lib $lib
foreach sram_lib $::env(KIT_SRAM_LIBS) {
  read_liberty -lib $sram_lib
}

# ----------------------------------------------------------------------------
# RTL
# ----------------------------------------------------------------------------
set slang_options [list --top $top]
foreach folder $::env(SYNTH_INCLUDES) {
  lappend slang_options -I $folder
}
read_slang {*}$slang_options {*}$::env(SYNTH_FILES)
hierarchy -check -top $top

# Assertions are for simulation only
chformal -remove

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------
# The clock gate cell is instantiated in the RTL and must survive as it is
setattr -set keep 1 t:sky130_fd_sc_hd__sdlclkp_*

synth -top $top -flatten -noabc

# Flops keep the names of the registers they hold
splitnets
yosys rename -wire {t:$_*DFF*}
opt_clean -purge

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------
set dont_use {}
foreach cell $::env(KIT_DONT_USE) {
  lappend dont_use -dont_use $cell
}

dfflibmap -liberty $lib {*}$dont_use
opt

# ABC maps for delay with buffering and sizing against the port drive and load
set constraints [open $reports/abc.constr w]
puts $constraints "set_driving_cell $::env(SYNTH_DRIVER)"
puts $constraints "set_load [expr {$::env(SYNTH_LOAD_FF) / 1000.0}]"
close $constraints
abc -liberty $lib -constr $reports/abc.constr -D $::env(SYNTH_DELAY_PS) {*}$dont_use

# Constants come from tie cells and assignments become buffers
setundef -zero
hilomap -singleton -hicell {*}[list $::env(KIT_TIE_CELL) HI] -locell {*}[list $::env(KIT_TIE_CELL) LO]
splitnets
opt_clean -purge
insbuf -buf {*}[list $::env(KIT_BUFFER) A X]

check -mapped
set stat_libs [list -liberty $lib]
foreach sram_lib $::env(KIT_SRAM_LIBS) {
  lappend stat_libs -liberty $sram_lib
}
tee -o $reports/synth_stat.rpt stat {*}$stat_libs

write_verilog -noattr -noexpr -nohex -nodec $output
