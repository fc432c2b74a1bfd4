# ============================================================================
# handoff.tcl  Abstract, parasitics and timing model of the block
# ============================================================================

set_thread_count $::env(FLOW_THREADS)
read_db $::env(FLOW_IN)

set views [file dirname $::env(FLOW_OUT)]
set design $::env(FLOW_DESIGN)

write_abstract_lef -bloat_occupied_layers $views/$design.lef

# The timing model is written at the long-life corner alone, since with
# several corners loaded the views mix their delays
read_liberty $::env(KIT_LIB_SLOW)
foreach lib $::env(FLOW_SRAM_LIBS_SLOW) {
  read_liberty $lib
}
source $::env(KIT_PLATFORM)/setRC.tcl
file delete -force $views/$design.spef
extract_parasitics -ext_model_file $::env(HANDOFF_RC_RULES)
write_spef $views/$design.spef
if {![file exists $views/$design.spef]} {
  error "no parasitics extracted"
}

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
write_timing_model -library_name ${design}_$::env(HANDOFF_CORNER) $::env(FLOW_OUT)
