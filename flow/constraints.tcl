# ============================================================================
# constraints.tcl  Functional SDC as the flow times it
# ============================================================================

# The flow times with scan_en and test_mode free, so that shift paths are
# repaired too. The sign-off modes hold them by case analysis.
read_sdc $::env(FLOW_SDC)
unset_case_analysis [get_ports {test_mode scan_en}]

# Both modes hold the two ports constant, so no sign-off times a path from
# them. Timed against the functional period, the scan enable tree missed by
# up to 2.6 ns and drew the repair away from the functional paths.
set_false_path -from [get_ports {test_mode scan_en}]
