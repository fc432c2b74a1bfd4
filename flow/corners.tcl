# ============================================================================
# corners.tcl  Slow and fast timing views
# ============================================================================

# The SRAM views are run-time copies without the 0.04 ns pin transition
# limit, which no driver meets. The SDC sets the transition limit instead.
define_corners slow fast

read_liberty -corner slow $::env(KIT_LIB_SLOW)
read_liberty -corner fast $::env(KIT_LIB_FAST)
foreach lib $::env(FLOW_SRAM_LIBS_SLOW) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FLOW_SRAM_LIBS_FAST) {
  read_liberty -corner fast $lib
}

source $::env(KIT_PLATFORM)/setRC.tcl
