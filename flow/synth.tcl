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

# Element widths of the register arrays
set arrays [regexp -all -inline {memory (?:width (\d+) )?size \d+ \\(\S+)} [yosys tee -q -s result.string dump m:*]]

synth -top $top -flatten -noabc

# Flops keep the names of the registers they hold
splitnets

# memory_share packs neighbouring elements of an array into one wide word,
# which memory_map names by word (token_word[0][10] holds token_word[1][2]).
# Each bit is renamed after its element, through a temporary name because
# both numberings use the same names.
set words [dict create]
foreach wire [split [yosys tee -q -s result.string select -list w:*] \n] {
  if {[regexp {^[^/]+/(.+)\[(\d+)\]\[(\d+)\]$} $wire - array word bit]} {
    dict lappend words $array $word $bit
  }
}
set renames {}
foreach {- width array} $arrays {
  if {$width eq ""} { set width 1 }
  if {![dict exists $words $array]} { continue }
  set packed 0
  foreach {word bit} [dict get $words $array] { set packed [expr {max($packed, $bit + 1)}] }
  set factor [expr {$packed / $width}]
  if {$factor < 2} { continue }
  foreach {word bit} [dict get $words $array] {
    set element "$array\[[expr {$word * $factor + $bit / $width}]\]"
    if {$width > 1} { append element "\[[expr {$bit % $width}]\]" }
    lappend renames "$array\[$word\]\[$bit\]" $element
  }
}
yosys cd $top
foreach {old new} $renames { yosys tee -q rename $old $new.packed }
foreach {old new} $renames { yosys tee -q rename $new.packed $new }
yosys cd ..
yosys log "Array bits renamed after their elements: [expr {[llength $renames] / 2}]"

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
