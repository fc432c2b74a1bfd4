# ============================================================================
# detail_place.tcl  Legal placement
# ============================================================================

set_thread_count $::env(FLOW_THREADS)
read_db $::env(FLOW_IN)

# A tie cell beside some cells breaks npc.2, so it keeps a site free each side
set_placement_padding -global -left $::env(DPL_PADDING) -right $::env(DPL_PADDING)
set_placement_padding -masters $::env(KIT_TIE_CELL) -left 1 -right 1

detailed_placement
optimize_mirroring
check_placement -verbose

write_db $::env(FLOW_OUT)
