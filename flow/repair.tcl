# ============================================================================
# repair.tcl  Port buffers, electrical repair and setup repair
# ============================================================================

set_thread_count $::env(FLOW_THREADS)
read_db $::env(FLOW_IN)
source flow/timing_setup.tcl
estimate_parasitics -placement

# Every port that switches gets a buffer next to its pin
buffer_ports -inputs -outputs -buffer_cell $::env(KIT_BUFFER)

# The margins leave room for the moves of timing repair and legalization
repair_design -max_utilization $::env(REPAIR_MAX_UTIL) \
  -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_CAP_MARGIN)

# The clock trees come later, so only setup is repaired here
repair_timing -setup \
  -setup_margin    $::env(REPAIR_SETUP_MARGIN) \
  -max_utilization $::env(REPAIR_MAX_UTIL) \
  -repair_tns      $::env(REPAIR_TNS)

global_connect
report_worst_slack -max
report_tns
report_design_area

write_db $::env(FLOW_OUT)
