# ============================================================================
# extract.tcl  Parasitics of the routed layout at one corner
# ============================================================================

set_thread_count $::env(FLOW_THREADS)
read_db $::env(FLOW_IN)

# Extraction drops the router's patches, so it runs in a session of its own
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(FLOW_OUT)
