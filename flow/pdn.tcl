# ============================================================================
# pdn.tcl  Power grid: met1 rails, met4 and met5 straps
# ============================================================================

set_thread_count $::env(FLOW_THREADS)
read_db $::env(FLOW_IN)

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# The met5 straps are the block's supply pins. VDD and VSS straps of one
# layer stand half a pitch apart, so every row segment of a 60 um channel
# meets both met4 straps.
define_pdn_grid -name core -voltage_domains CORE -pins met5

add_pdn_stripe -grid core -layer met1 -width $::env(PDN_RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer met4 \
  -width   $::env(PDN_MET4_WIDTH) \
  -pitch   $::env(PDN_MET4_PITCH) \
  -spacing [expr {$::env(PDN_MET4_PITCH) / 2.0 - $::env(PDN_MET4_WIDTH)}] \
  -offset  $::env(PDN_MET4_OFFSET)
add_pdn_stripe -grid core -layer met5 \
  -width   $::env(PDN_MET5_WIDTH) \
  -pitch   $::env(PDN_MET5_PITCH) \
  -spacing [expr {$::env(PDN_MET5_PITCH) / 2.0 - $::env(PDN_MET5_WIDTH)}] \
  -offset  $::env(PDN_MET5_OFFSET) \
  -extend_to_boundary

add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The SRAMs' upright met4 supply stripes join the met5 straps that cross them
define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells $::env(KIT_SRAMS) \
  -orient {R0 MX MY R180} \
  -halo "$::env(FP_HALO) $::env(FP_HALO) $::env(FP_HALO) $::env(FP_HALO)" \
  -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

write_db $::env(FLOW_OUT)
