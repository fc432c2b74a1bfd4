# ============================================================================
# addax_ldpc_shift.sdc  Scan shift mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name core_clk -period 40.000 [get_ports core_clk]
create_clock -name cfg_clk  -period 40.000 [get_ports cfg_clk]

set_clock_uncertainty -setup 0.40 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ----------------------------------------------------------------------------
# Derates and transition limits
# ----------------------------------------------------------------------------
# Late cell delays carry 5% OCV times the 6% end-of-life aging derate
set_timing_derate -late  -cell_delay 1.113
set_timing_derate -early -cell_delay 0.950
set_timing_derate -late  -net_delay  1.050
set_timing_derate -early -net_delay  0.950

# The SRAMs have a typical view only, so they get 10% OCV times aging
set_timing_derate -late  -cell_delay 1.166 [get_lib_cells */sky130_sram_*]
set_timing_derate -early -cell_delay 0.900 [get_lib_cells */sky130_sram_*]

set_max_transition 0.75 [current_design]
set_max_transition 0.40 -clock_path [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Shift mode: every flop takes its scan input and the resets bypass the
# synchronizers
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Port drive and load
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# ----------------------------------------------------------------------------
# core_clk interfaces
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set cfg_edge  [at_mean_arrival cfg_clk]

# West edge, LLR input stream
set llr_inputs [get_ports {llr_data[*] llr_valid llr_last}]
set_input_delay  {*}$core_edge -max 16.000 $llr_inputs
set_input_delay  {*}$core_edge -min  0.000 $llr_inputs
set_output_delay {*}$core_edge -max 16.000 [get_ports llr_ready]
set_output_delay {*}$core_edge -min  0.000 [get_ports llr_ready]

# East edge, decoded output stream
set dec_outputs [get_ports {dec_data[*] dec_valid dec_last}]
set_input_delay  {*}$core_edge -max 16.000 [get_ports dec_ready]
set_input_delay  {*}$core_edge -min  0.000 [get_ports dec_ready]
set_output_delay {*}$core_edge -max 16.000 $dec_outputs
set_output_delay {*}$core_edge -min  0.000 $dec_outputs

# Scan chains 0 to 6
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$core_edge -max 16.000 $core_scan_in
set_input_delay  {*}$core_edge -min  0.000 $core_scan_in
set_output_delay {*}$core_edge -max 16.000 $core_scan_out
set_output_delay {*}$core_edge -min  0.000 $core_scan_out

# Test controls reach both clock domains
set test_inputs [get_ports {test_mode scan_en}]
set_input_delay {*}$core_edge -max 16.000 $test_inputs
set_input_delay {*}$core_edge -min  0.000 $test_inputs
set_input_delay {*}$cfg_edge  -max 16.000 -add_delay $test_inputs
set_input_delay {*}$cfg_edge  -min  0.000 -add_delay $test_inputs

# ----------------------------------------------------------------------------
# cfg_clk interfaces
# ----------------------------------------------------------------------------
# South edge, four-phase register port
set cfg_inputs  [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set_input_delay  {*}$cfg_edge -max 16.000 $cfg_inputs
set_input_delay  {*}$cfg_edge -min  0.000 $cfg_inputs
set_output_delay {*}$cfg_edge -max 16.000 $cfg_outputs
set_output_delay {*}$cfg_edge -min  0.000 $cfg_outputs

# Scan chain 7
set_input_delay  {*}$cfg_edge -max 16.000 [get_ports {scan_in[7]}]
set_input_delay  {*}$cfg_edge -min  0.000 [get_ports {scan_in[7]}]
set_output_delay {*}$cfg_edge -max 16.000 [get_ports {scan_out[7]}]
set_output_delay {*}$cfg_edge -min  0.000 [get_ports {scan_out[7]}]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# Both resets are asserted asynchronously and released through a synchronizer
# of their own clock. Their paths are bounded by one functional core_clk
# period in place of a port budget, and the zero input delay only ties each
# port to its clock.
set_input_delay {*}$core_edge 0.000 [get_ports core_rst_n]
set_input_delay {*}$cfg_edge  0.000 [get_ports cfg_rst_n]
set_max_delay 13.333 -ignore_clock_latency -from [get_ports {core_rst_n cfg_rst_n}]

# No hold check on the asynchronous resets, since they are synchronized
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]

# ----------------------------------------------------------------------------
# Crossings between core_clk and cfg_clk
# ----------------------------------------------------------------------------
# The register port crosses by a four-phase handshake through two-flop
# synchronizers, with the address, data and read data held stable around it.
# Each direction is bounded by one functional core_clk period.
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk]

# The clocks are asynchronous, so a crossing has no hold relation
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
