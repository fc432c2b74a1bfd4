# ============================================================================
# flow.mk  Synthesis, floorplan and placement of addax_ldpc
# ============================================================================

include flow/settings.mk

FLOW_BUILD   ?= build/flow
FLOW_NETLIST ?= $(FLOW_BUILD)/synth/$(FLOW_DESIGN).v
FLOW_SDC     := constraints/$(FLOW_DESIGN)_func.sdc
FLOW_SDCS    := constraints/$(FLOW_DESIGN)_func.sdc constraints/$(FLOW_DESIGN)_shift.sdc

flow_keys    := $(FLOW_BUILD)/keys
flow_logs    := $(FLOW_BUILD)/logs
flow_reports := $(FLOW_BUILD)/reports

# RTL: the list in design.json where it exists, else every file in rtl/
FLOW_RTL = $(if $(wildcard design.json),$(shell python3 flow/design_files.py files),$(sort $(wildcard rtl/*.sv)))
FLOW_RTL_INCLUDES = $(if $(wildcard design.json),$(shell python3 flow/design_files.py inc))

# Every setting reaches the tools as an environment variable
flow_settings := $(shell sed -n 's/^\([A-Z][A-Z0-9_]*\) *:=.*/\1/p' flow/settings.mk)
flow_env = env $(foreach name,$(flow_settings) FLOW_BUILD FLOW_NETLIST FLOW_SDC,$(name)='$($(name))') \
  FLOW_SRAM_LIBS_SLOW='$(flow_sram_slow)' FLOW_SRAM_LIBS_FAST='$(flow_sram_fast)' FLOW_SRAM_LEFS='$(flow_sram_lefs)'
flow_tools = $(shell openroad -version 2>/dev/null) $(shell yosys -V 2>/dev/null)

OPENROAD := openroad -no_splash -exit
OPENROAD_PYTHON := openroad -python -exit
PYTHON_EXE ?= python3

# ----------------------------------------------------------------------------
# Content keys
# ----------------------------------------------------------------------------
# A step's key holds the hashes of its inputs, its settings and the tool
# versions. The key file is rewritten only when that content changes, and
# each output depends on its key alone, so dates never start a rerun.
flow_values = $(foreach name,$(filter $(1) KIT_% FLOW_%,$(flow_settings)),$(name)=$($(name)))

define flow_key
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^) ; echo '$(strip $(call flow_values,$(1)) $(2))' ; echo '$(flow_tools)' ; } > $@.new
	@if cmp -s $@.new $@ ; then rm -f $@.new ; else mv -f $@.new $@ ; echo "flow: $(basename $(@F)) inputs changed" ; fi
endef

# A step writes its output under a temporary name and keeps its log
flow_log = $(flow_logs)/$(if $(3),$(3),$(basename $(@F))).log
flow_tmp = $(@D)/tmp.$(@F)

define flow_step
	@mkdir -p $(@D) $(flow_logs)
	@echo "flow: $(if $(3),$(3),$(basename $(@F)))"
	@rm -f $(flow_tmp)
	@$(flow_env) FLOW_IN=$(2) FLOW_OUT=$(flow_tmp) $(1) > $(flow_log) 2>&1 || \
	  { tail -n 40 $(flow_log) ; echo "flow: failed, log in $(flow_log)" ; exit 1 ; }
	@mv -f $(flow_tmp) $@
endef

.PHONY: FORCE synth floorplan place place-detail place-report check-floorplan flow-env clock-tree trunks route final handoff \
  clock-gate-regions spare-report spare-picture \
  final-pictures route-reports eco-reports eco
FORCE:

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
synth: $(FLOW_BUILD)/synth/$(FLOW_DESIGN).v

$(flow_keys)/synth.key: $(FLOW_RTL) $(wildcard design.json) flow/synth.tcl $(KIT_LIB_SLOW) $(KIT_SRAM_LIBS) FORCE
	$(call flow_key,SYNTH_%,$(FLOW_RTL_INCLUDES))

$(FLOW_BUILD)/synth/$(FLOW_DESIGN).v: $(flow_keys)/synth.key
	$(call flow_step,SYNTH_FILES='$(FLOW_RTL)' SYNTH_INCLUDES='$(FLOW_RTL_INCLUDES)' yosys -c flow/synth.tcl,,1_synth)

# ----------------------------------------------------------------------------
# Run-time SRAM views
# ----------------------------------------------------------------------------
# Each corner gets its own copy, renamed so that both can be loaded, and
# without the 0.04 ns pin transition limit that stops repair at the slow
# corner. The SDC's limit applies instead.
flow_sram_slow := $(foreach sram,$(KIT_SRAMS),$(FLOW_BUILD)/lib/$(sram)_slow.lib)
flow_sram_fast := $(foreach sram,$(KIT_SRAMS),$(FLOW_BUILD)/lib/$(sram)_fast.lib)

$(flow_keys)/lib.key: $(KIT_SRAM_LIBS) flow/flow.mk FORCE
	$(call flow_key,KIT_%)

$(flow_sram_slow) $(flow_sram_fast) &: $(flow_keys)/lib.key
	@mkdir -p $(FLOW_BUILD)/lib
	@for sram in $(KIT_SRAMS) ; do \
	  for corner in slow fast ; do \
	    sed -e '/max_transition *: *0\.04 *;/d' -e "s/^\( *library *(\)\([^)]*\))/\1\2_$$corner)/" \
	      $(KIT_SRAM_DIR)/lib/$${sram}_TT_1p8V_25C.lib > $(FLOW_BUILD)/lib/$${sram}_$$corner.lib ; \
	  done ; \
	done

# The SRAM LEFs give no gate area on their inputs, so check_antennas cannot
# see a long net into a macro. The run-time copies give every input the area
# of a small gate, and antenna repair protects those nets too.
flow_sram_lefs := $(foreach sram,$(KIT_SRAMS),$(FLOW_BUILD)/lef/$(sram).lef)

$(flow_keys)/lef.key: $(KIT_SRAM_LEFS) flow/flow.mk FORCE
	$(call flow_key,SRAM_%)

$(flow_sram_lefs) &: $(flow_keys)/lef.key
	@mkdir -p $(FLOW_BUILD)/lef
	@for sram in $(KIT_SRAMS) ; do \
	  sed -e 's/^VERSION 5\.4 ;/VERSION 5.7 ;/' -e '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA $(SRAM_GATE_AREA) ;' \
	    $(KIT_SRAM_DIR)/lef/$${sram}.lef > $(FLOW_BUILD)/lef/$${sram}.lef ; \
	done

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
floorplan: $(FLOW_BUILD)/2_7_pdn.odb

$(flow_keys)/2_1_netlist.key: $(FLOW_NETLIST) flow/netlist.tcl flow/corners.tcl $(KIT_TECH_LEF) $(KIT_CELL_LEF) $(flow_sram_lefs) \
  $(KIT_LIB_SLOW) $(KIT_LIB_FAST) $(flow_sram_slow) $(flow_sram_fast) FORCE
	$(call flow_key,REVISION_%)
$(FLOW_BUILD)/2_1_netlist.odb: $(flow_keys)/2_1_netlist.key
	$(call flow_step,$(OPENROAD) flow/netlist.tcl,)

$(flow_keys)/2_2_scan.key: $(FLOW_BUILD)/2_1_netlist.odb flow/scan_replace.py FORCE
	$(call flow_key,NONE)
$(FLOW_BUILD)/2_2_scan.odb: $(flow_keys)/2_2_scan.key
	$(call flow_step,$(OPENROAD_PYTHON) flow/scan_replace.py $(FLOW_BUILD)/2_1_netlist.odb $(flow_tmp),)

$(flow_keys)/2_3_outline.key: $(FLOW_BUILD)/2_2_scan.odb flow/outline.tcl FORCE
	$(call flow_key,FP_%)
$(FLOW_BUILD)/2_3_outline.odb: $(flow_keys)/2_3_outline.key
	$(call flow_step,$(OPENROAD) flow/outline.tcl,$(FLOW_BUILD)/2_2_scan.odb)

$(flow_keys)/2_4_macros.key: $(FLOW_BUILD)/2_3_outline.odb flow/place_macros.py flow/macros.py FORCE
	$(call flow_key,FP_%)
$(FLOW_BUILD)/2_4_macros.odb: $(flow_keys)/2_4_macros.key
	$(call flow_step,$(OPENROAD_PYTHON) flow/place_macros.py $(FLOW_BUILD)/2_3_outline.odb $(flow_tmp),)

$(flow_keys)/2_5_pins.key: $(FLOW_BUILD)/2_4_macros.odb flow/place_pins.py flow/macros.py FORCE
	$(call flow_key,FP_%)
$(FLOW_BUILD)/2_5_pins.odb: $(flow_keys)/2_5_pins.key
	$(call flow_step,$(OPENROAD_PYTHON) flow/place_pins.py $(FLOW_BUILD)/2_4_macros.odb $(flow_tmp),)

$(flow_keys)/2_6_taps.key: $(FLOW_BUILD)/2_5_pins.odb flow/taps.tcl FORCE
	$(call flow_key,FP_HALO TAP_%)
$(FLOW_BUILD)/2_6_taps.odb: $(flow_keys)/2_6_taps.key
	$(call flow_step,$(OPENROAD) flow/taps.tcl,$(FLOW_BUILD)/2_5_pins.odb)

$(flow_keys)/2_7_pdn.key: $(FLOW_BUILD)/2_6_taps.odb flow/pdn.tcl FORCE
	$(call flow_key,FP_HALO PDN_%)
$(FLOW_BUILD)/2_7_pdn.odb: $(flow_keys)/2_7_pdn.key
	$(call flow_step,$(OPENROAD) flow/pdn.tcl,$(FLOW_BUILD)/2_6_taps.odb)

# ----------------------------------------------------------------------------
# Global placement, scan chains and the CI checks
# ----------------------------------------------------------------------------
# place is the CI target: it fails on an unconstrained endpoint, an SDC
# object that matches nothing, an illegal macro or an unconnected supply.
place: $(FLOW_BUILD)/3_4_checked.ok

flow_timing_inputs := flow/corners.tcl flow/timing_setup.tcl flow/constraints.tcl $(FLOW_SDCS) $(KIT_LIB_SLOW) $(KIT_LIB_FAST) $(flow_sram_slow) $(flow_sram_fast)

$(flow_keys)/3_1_registers.key: $(FLOW_BUILD)/2_7_pdn.odb flow/read_registers.py flow/macros.py FORCE
	$(call flow_key,FP_HALO)
$(FLOW_BUILD)/3_1_registers.odb: $(flow_keys)/3_1_registers.key
	$(call flow_step,$(OPENROAD_PYTHON) flow/read_registers.py $(FLOW_BUILD)/2_7_pdn.odb $(flow_tmp),)

$(flow_keys)/3_1_buffers.key: $(FLOW_BUILD)/3_1_registers.odb flow/input_buffers.py flow/macros.py FORCE
	$(call flow_key,DPL_%)
$(FLOW_BUILD)/3_1_buffers.odb: $(flow_keys)/3_1_buffers.key
	$(call flow_step,$(OPENROAD_PYTHON) flow/input_buffers.py $(FLOW_BUILD)/3_1_registers.odb $(flow_tmp),)

$(flow_keys)/3_2_global.key: $(FLOW_BUILD)/3_1_buffers.odb flow/global_place.tcl $(flow_timing_inputs) FORCE
	$(call flow_key,GPL_% ROUTE_%)
$(FLOW_BUILD)/3_2_global.odb: $(flow_keys)/3_2_global.key
	$(call flow_step,$(OPENROAD) flow/global_place.tcl,$(FLOW_BUILD)/3_1_buffers.odb)

# Spare groups in the gaps of global placement and the layer revision
# cells in a row beside the register bank. The register bank is placed only
# now, and the spare flops go into the scan chains with every other flop.
$(flow_keys)/3_2_spares.key: $(FLOW_BUILD)/3_2_global.odb flow/spare_cells.py flow/macros.py FORCE
	$(call flow_key,SPARE_% REVISION_% FP_HALO DPL_PADDING FILL_CELLS)
$(FLOW_BUILD)/3_2_spares.odb: $(flow_keys)/3_2_spares.key
	$(call flow_step,$(OPENROAD_PYTHON) flow/spare_cells.py $(FLOW_BUILD)/3_2_global.odb $(flow_tmp),)

$(flow_keys)/3_3_stitched.key: $(FLOW_BUILD)/3_2_spares.odb flow/scan_stitch.py FORCE
	$(call flow_key,SCAN_%)
$(FLOW_BUILD)/3_3_stitched.odb: $(flow_keys)/3_3_stitched.key
	$(call flow_step,$(OPENROAD_PYTHON) flow/scan_stitch.py $(FLOW_BUILD)/3_2_spares.odb $(flow_tmp),)

flow_checks := $(flow_reports)/check_func.rpt $(flow_reports)/check_shift.rpt $(flow_reports)/check_floorplan.rpt

$(flow_keys)/3_4_checked.key: $(FLOW_BUILD)/3_3_stitched.odb flow/check_place.tcl scripts/check_floorplan.py $(flow_timing_inputs) FORCE
	$(call flow_key,FP_% SCAN_% ROUTE_% PDN_%)
$(flow_reports)/check_%.rpt: $(flow_keys)/3_4_checked.key
	$(call flow_step,$(if $(filter floorplan,$*),$(OPENROAD_PYTHON) scripts/check_floorplan.py --odb $(FLOW_BUILD)/3_3_stitched.odb --settings flow/settings.mk --report $(flow_tmp),FLOW_MODE=$* $(OPENROAD) flow/check_place.tcl),$(FLOW_BUILD)/3_3_stitched.odb)
$(FLOW_BUILD)/3_4_checked.ok: $(flow_checks)
	@touch $@

# ----------------------------------------------------------------------------
# Repair and detailed placement
# ----------------------------------------------------------------------------
place-detail: $(FLOW_BUILD)/4_3_placed.odb

$(flow_keys)/4_1_trees.key: $(FLOW_BUILD)/3_3_stitched.odb flow/fanout_trees.py FORCE
	$(call flow_key,TREE_%)
$(FLOW_BUILD)/4_1_trees.odb: $(flow_keys)/4_1_trees.key
	$(call flow_step,$(OPENROAD_PYTHON) flow/fanout_trees.py $(FLOW_BUILD)/3_3_stitched.odb $(flow_tmp),)

$(flow_keys)/4_2_repaired.key: $(FLOW_BUILD)/4_1_trees.odb flow/repair.tcl $(flow_timing_inputs) FORCE
	$(call flow_key,REPAIR_% ROUTE_%)
$(FLOW_BUILD)/4_2_repaired.odb: $(flow_keys)/4_2_repaired.key
	$(call flow_step,$(OPENROAD) flow/repair.tcl,$(FLOW_BUILD)/4_1_trees.odb)

$(flow_keys)/4_3_placed.key: $(FLOW_BUILD)/4_2_repaired.odb flow/detail_place.tcl FORCE
	$(call flow_key,DPL_%)
$(FLOW_BUILD)/4_3_placed.odb: $(flow_keys)/4_3_placed.key
	$(call flow_step,$(OPENROAD) flow/detail_place.tcl,$(FLOW_BUILD)/4_2_repaired.odb)

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
clock-tree: $(FLOW_BUILD)/5_1_clocked.odb $(flow_reports)/clock_regions.rpt

$(flow_keys)/5_1_clocked.key: $(FLOW_BUILD)/4_3_placed.odb flow/clock_tree.tcl flow/clock_regions.tcl flow/clock_nets.tcl $(flow_timing_inputs) FORCE
	$(call flow_key,CTS_% REPAIR_% ROUTE_% DPL_% KIT_TIE_CELL)
$(FLOW_BUILD)/5_1_clocked.odb: $(flow_keys)/5_1_clocked.key
	$(call flow_step,$(OPENROAD) flow/clock_tree.tcl,$(FLOW_BUILD)/4_3_placed.odb)

# Clock arrival by region and by gate at ss and ff on estimated wires, and
# the skew between regions that exchange data, before any routing
$(flow_keys)/clock_regions.key: $(FLOW_BUILD)/5_1_clocked.odb flow/report_clock_regions.tcl flow/clock_regions.tcl \
  $(flow_timing_inputs) FORCE
	$(call flow_key,CTS_%)
$(flow_reports)/clock_regions.rpt: $(flow_keys)/clock_regions.key
	$(call flow_step,$(OPENROAD) flow/report_clock_regions.tcl,$(FLOW_BUILD)/5_1_clocked.odb,clock_regions)

# ----------------------------------------------------------------------------
# Clock trunks
# ----------------------------------------------------------------------------
# The nets above the leaf buffers are routed alone, ahead of every signal
# net, and later stages hold their wires. The digest of those wires is
# written with the database, and each routing stage after it is compared
# against it.
trunks: $(FLOW_BUILD)/5_2_trunks.odb

flow_trunk_digest := $(FLOW_BUILD)/5_2_trunks.digest
flow_trunk_loads  := $(FLOW_BUILD)/5_2_trunks.loads

$(flow_keys)/5_2_trunks.key: $(FLOW_BUILD)/5_1_clocked.odb flow/clock_route.tcl flow/clock_nets.tcl flow/trunk_wires.tcl \
  $(flow_timing_inputs) FORCE
	$(call flow_key,ROUTE_% GRT_% DPL_% ECO_RC_%)
$(FLOW_BUILD)/5_2_trunks.odb: $(flow_keys)/5_2_trunks.key
	$(call flow_step,$(OPENROAD) flow/clock_route.tcl,$(FLOW_BUILD)/5_1_clocked.odb)
$(flow_trunk_digest) $(flow_trunk_loads): $(FLOW_BUILD)/5_2_trunks.odb
	@test -s $@ || { echo "flow: $@ missing, run 5_2_trunks again" ; exit 1 ; }

# The trunks alone against the double-width rule on met3 and met4 and the
# 0.40 ns clock limit at ss, which they must pass before signal routing
flow_trunk_checks := $(flow_reports)/trunks_routing.rpt $(flow_reports)/trunks_transition.rpt

$(flow_keys)/5_2_checked.key: $(FLOW_BUILD)/5_2_trunks.odb scripts/clock_routing.py scripts/clock_transition.py \
  scripts/physical_figures.py $(flow_timing_inputs) FORCE
	$(call flow_key,ECO_RC_%)
$(flow_reports)/trunks_routing.rpt: $(flow_keys)/5_2_checked.key
	$(call flow_step,$(OPENROAD_PYTHON) scripts/clock_routing.py $(FLOW_BUILD)/5_2_trunks.odb --report $(flow_tmp),,5_2_routing)
$(flow_reports)/trunks_transition.rpt: $(flow_keys)/5_2_checked.key
	$(call flow_step,$(OPENROAD_PYTHON) scripts/clock_transition.py $(FLOW_BUILD)/5_2_trunks.odb --trunks \
	  --work $(FLOW_BUILD)/figures/trunks_transition --report $(flow_tmp),,5_2_transition)

# ----------------------------------------------------------------------------
# Routing and fill
# ----------------------------------------------------------------------------
route: $(FLOW_BUILD)/6_7_filled.odb

$(flow_keys)/6_1_global.key: $(FLOW_BUILD)/5_2_trunks.odb $(flow_trunk_digest) $(flow_trunk_loads) $(flow_trunk_checks) \
  flow/global_route.tcl flow/clock_nets.tcl \
  flow/trunk_wires.tcl flow/tie_keep_out.tcl $(flow_timing_inputs) FORCE
	$(call flow_key,ROUTE_% GRT_% REPAIR_% CTS_HOLD_% DPL_% FILL_CELLS KIT_TIE_CELL)
$(FLOW_BUILD)/6_1_global.odb: $(flow_keys)/6_1_global.key
	$(call flow_step,$(OPENROAD) flow/global_route.tcl,$(FLOW_BUILD)/5_2_trunks.odb)

$(flow_keys)/6_2_routed.key: $(FLOW_BUILD)/6_1_global.odb $(flow_trunk_digest) flow/detail_route.tcl flow/clock_nets.tcl \
  flow/trunk_wires.tcl flow/tie_keep_out.tcl FORCE
	$(call flow_key,ROUTE_% FILL_CELLS KIT_TIE_CELL)
$(FLOW_BUILD)/6_2_routed.odb: $(flow_keys)/6_2_routed.key
	$(call flow_step,$(OPENROAD) flow/detail_route.tcl,$(FLOW_BUILD)/6_1_global.odb)

# ----------------------------------------------------------------------------
# Extraction, extracted timing and the ECO rounds
# ----------------------------------------------------------------------------
# Each corner is extracted in a run of its own and timed in another, with
# only that corner's views, as sign-off does. Each ECO round buffers the nets
# that the extracted reports of the stage before show over a transition or
# capacitance limit along their own routes (flow/eco_paths.py), then
# legalizes the new buffers and routes only the touched nets (flow/eco.tcl).
# Fill reads the result of the fourth round.
flow_corners := slow typical fast

define flow_extracted
$(flow_keys)/$(1)_extract.key: $(FLOW_BUILD)/$(1).odb flow/extract.tcl FORCE
	$$(call flow_key,ECO_RC_% ECO_VIA_%)
$(FLOW_BUILD)/extract/$(1)_%.spef: $(flow_keys)/$(1)_extract.key
	$$(call flow_step,FLOW_CORNER=$$* $(OPENROAD) flow/extract.tcl,$(FLOW_BUILD)/$(1).odb,$(1)_extract_$$*)

$(flow_keys)/$(1)_report.key: $(FLOW_BUILD)/$(1).odb $(foreach corner,$(flow_corners),$(FLOW_BUILD)/extract/$(1)_$(corner).spef) \
  flow/report_extracted.tcl $(flow_timing_inputs) FORCE
	$$(call flow_key,ECO_LIB_% ECO_PATH_SLEW ECO_PATH_CAP_SHARE)
$(flow_reports)/$(1)_func_%.rpt: $(flow_keys)/$(1)_report.key
	$$(call flow_step,FLOW_CORNER=$$* FLOW_MODE=func FLOW_STAGE=$(1) FLOW_SPEF=$(FLOW_BUILD)/extract/$(1)_$$*.spef \
	  $(OPENROAD) flow/report_extracted.tcl,$(FLOW_BUILD)/$(1).odb,$(1)_report_$$*)
endef
$(eval $(call flow_extracted,6_2_routed))
$(eval $(call flow_extracted,6_3_eco))
$(eval $(call flow_extracted,6_4_eco))
$(eval $(call flow_extracted,6_5_eco))
$(eval $(call flow_extracted,6_6_eco))

eco: $(FLOW_BUILD)/6_6_eco.odb

route-reports: $(foreach corner,$(flow_corners),$(flow_reports)/6_2_routed_func_$(corner).rpt)
eco-reports: $(foreach corner,$(flow_corners),$(flow_reports)/6_6_eco_func_$(corner).rpt)

# One ECO round: the paths of the nets over a limit in the reports of the
# stage before it, then the routing of the touched nets. A round routes
# the nets beside its new cells again, and some of them come out longer, so
# each later round takes the nets that the one before pushed over.
flow_path_reports = $(foreach corner,$(flow_corners),$(foreach check,max_slew max_capacitance,\
  $(flow_reports)/$(1)_func_$(corner)_$(check).rpt)) \
  $(foreach check,near_slew near_capacitance setup,$(flow_reports)/$(1)_func_slow_$(check).rpt)

define flow_eco_round
$(flow_keys)/$(2)_paths.key: $(FLOW_BUILD)/$(1).odb $(foreach corner,$(flow_corners),$(flow_reports)/$(1)_func_$(corner).rpt) \
  flow/eco_paths.py FORCE
	$$(call flow_key,ECO_PATH_% ECO_DETOUR_% FP_HALO ROUTE_DIODE KIT_DONT_USE)
$(FLOW_BUILD)/$(2)_paths.odb: $(flow_keys)/$(2)_paths.key
	$$(call flow_step,$(OPENROAD_PYTHON) flow/eco_paths.py $(FLOW_BUILD)/$(1).odb $$(flow_tmp) \
	  $(call flow_path_reports,$(1)),$(FLOW_BUILD)/$(1).odb)

$(flow_keys)/$(2)_eco.key: $(FLOW_BUILD)/$(2)_paths.odb $(flow_trunk_digest) flow/eco.tcl flow/eco_round.sh \
  flow/clock_nets.tcl flow/trunk_wires.tcl flow/tie_keep_out.tcl FORCE
	$$(call flow_key,ECO_% ROUTE_% GRT_% DPL_% FILL_CELLS KIT_TIE_CELL)
$(FLOW_BUILD)/$(2)_eco.odb: $(flow_keys)/$(2)_eco.key
	$$(call flow_step,bash flow/eco_round.sh,$(FLOW_BUILD)/$(2)_paths.odb)
endef
$(eval $(call flow_eco_round,6_2_routed,6_3))
$(eval $(call flow_eco_round,6_3_eco,6_4))
$(eval $(call flow_eco_round,6_4_eco,6_5))
$(eval $(call flow_eco_round,6_5_eco,6_6))

$(flow_keys)/6_7_filled.key: $(FLOW_BUILD)/6_6_eco.odb flow/fill.tcl FORCE
	$(call flow_key,FILL_%)
$(FLOW_BUILD)/6_7_filled.odb: $(flow_keys)/6_7_filled.key
	$(call flow_step,$(OPENROAD) flow/fill.tcl,$(FLOW_BUILD)/6_6_eco.odb)

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------
flow_final := $(FLOW_BUILD)/final/$(FLOW_DESIGN)

final: $(flow_final).odb $(flow_final).gds

$(flow_keys)/7_1_final.key: $(FLOW_BUILD)/6_7_filled.odb flow/finish.tcl FORCE
	$(call flow_key,NONE)
$(flow_final).odb: $(flow_keys)/7_1_final.key
	$(call flow_step,$(OPENROAD) flow/finish.tcl,$(FLOW_BUILD)/6_7_filled.odb,7_1_final)

$(flow_keys)/7_2_gds.key: $(flow_final).odb flow/stream_gds.py $(KIT_LAYER_TECH) $(KIT_CELL_GDS) $(KIT_SRAM_GDS) FORCE
	$(call flow_key,NONE)
$(flow_final).gds: $(flow_keys)/7_2_gds.key
	$(call flow_step,$(PYTHON_EXE) flow/stream_gds.py $(FLOW_DESIGN) $(KIT_LAYER_TECH) $(flow_final).def $(flow_tmp) \
	  '$(KIT_TECH_LEF) $(KIT_CELL_LEF) $(flow_sram_lefs)' '$(KIT_CELL_GDS) $(KIT_SRAM_GDS)',,7_2_gds)

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# GDS, LEF abstract, netlists, the SPEF of each corner, the stand-alone SDC of
# each mode and the Liberty models, in one folder for chip integration. Each
# timing view comes from a session that loads its own corner alone.
flow_handoff     := $(FLOW_BUILD)/handoff/$(FLOW_DESIGN)
handoff_modes    := func shift
handoff_spefs    := $(foreach corner,$(HANDOFF_CORNERS),$(flow_handoff)_$(corner).spef)
handoff_sdcs     := $(foreach mode,$(handoff_modes),$(flow_handoff)_$(mode).sdc)
handoff_models   := $(foreach model,$(HANDOFF_MODELS),$(flow_handoff)_$(firstword $(subst :, ,$(model))).lib)
handoff_reads    := $(foreach mode,$(handoff_modes),$(foreach corner,$(HANDOFF_CORNERS),$(flow_reports)/handoff_sdc_$(mode)_$(corner).rpt))
handoff_arrivals  = $(foreach corner,$(HANDOFF_CORNERS),$(flow_reports)/arrival_$(1)_$(corner).rpt)
handoff_libs     := $(foreach corner,$(HANDOFF_CORNERS),$(KIT_LIB_DIR)/sky130_fd_sc_hd__$(corner).lib) \
  $(flow_sram_slow) $(flow_sram_fast) $(KIT_SRAM_LIBS)

# Stems of the form MODE_CORNER
handoff_mode      = $(firstword $(subst _, ,$*))
handoff_corner    = $(patsubst $(handoff_mode)_%,%,$*)

# Only patterns name these keys and reports, so make would remove them as
# intermediate files and rerun their steps every time
.PRECIOUS: $(flow_keys)/8_3_spef_%.key $(flow_keys)/8_4_arrival_%.key $(flow_keys)/8_5_sdc_%.key \
  $(flow_keys)/8_6_model_%.key $(flow_keys)/8_7_read_%.key $(flow_reports)/arrival_%.rpt

handoff: $(flow_handoff).gds $(flow_handoff).lef $(handoff_spefs) $(handoff_sdcs) $(handoff_models) $(handoff_reads)
	@ls -l $(FLOW_BUILD)/handoff

# GDS as streamed, with the SRAM layouts and no time stamps
$(flow_keys)/8_1_gds.key: $(flow_final).gds FORCE
	$(call flow_key,NONE)
$(flow_handoff).gds: $(flow_keys)/8_1_gds.key
	$(call flow_step,cp $(flow_final).gds $(flow_tmp),,8_1_gds)

# LEF abstract; the session writes both netlists beside it
$(flow_keys)/8_2_views.key: $(flow_final).odb flow/handoff.tcl FORCE
	$(call flow_key,NONE)
$(flow_handoff).lef: $(flow_keys)/8_2_views.key
	$(call flow_step,$(OPENROAD) flow/handoff.tcl,$(flow_final).odb,8_2_views)
$(flow_handoff).v $(flow_handoff).pwr.v: $(flow_handoff).lef
	@test -f $@

# Parasitics, one corner a session
$(flow_keys)/8_3_spef_%.key: $(flow_final).odb flow/handoff_spef.tcl flow/handoff_corner.tcl $(HANDOFF_RC_RULES) \
  $(handoff_libs) FORCE
	$(call flow_key,HANDOFF_%,$*)
$(flow_handoff)_%.spef: $(flow_keys)/8_3_spef_%.key
	$(call flow_step,HANDOFF_CORNER=$* $(OPENROAD) flow/handoff_spef.tcl,$(flow_final).odb,8_3_spef_$*)

# Mean register clock arrival of each clock, by mode and corner
$(flow_keys)/8_4_arrival_%.key: $(flow_final).odb $(handoff_spefs) flow/handoff_arrival.tcl flow/handoff_corner.tcl \
  $(FLOW_SDCS) $(handoff_libs) FORCE
	$(call flow_key,HANDOFF_%,$*)
$(flow_reports)/arrival_%.rpt: $(flow_keys)/8_4_arrival_%.key
	$(call flow_step,HANDOFF_MODE=$(handoff_mode) HANDOFF_CORNER=$(handoff_corner) \
	  HANDOFF_SDC=constraints/$(FLOW_DESIGN)_$(handoff_mode).sdc HANDOFF_SPEF=$(flow_handoff)_$(handoff_corner).spef \
	  $(OPENROAD) flow/handoff_arrival.tcl,$(flow_final).odb,8_4_arrival_$*)

# Stand-alone SDC of each mode, with those arrivals as numbers
$(flow_keys)/8_5_sdc_%.key: constraints/$(FLOW_DESIGN)_%.sdc flow/handoff_sdc.py $(call handoff_arrivals,%) FORCE
	$(call flow_key,HANDOFF_%,$*)
$(flow_handoff)_%.sdc: $(flow_keys)/8_5_sdc_%.key
	$(call flow_step,python3 flow/handoff_sdc.py constraints/$(FLOW_DESIGN)_$*.sdc $(flow_tmp) $(call handoff_arrivals,$*),,8_5_sdc_$*)

# Liberty timing models of the functional mode, one corner a session
$(flow_keys)/8_6_model_%.key: $(flow_final).odb $(handoff_spefs) $(flow_handoff)_func.sdc $(flow_reports)/arrival_func_%.rpt \
  flow/handoff_model.tcl flow/handoff_corner.tcl flow/handoff_derate.py flow/handoff_liberty.py $(handoff_libs) FORCE
	$(call flow_key,HANDOFF_%,$*)
$(flow_handoff)_%.lib: $(flow_keys)/8_6_model_%.key
	$(call flow_step,HANDOFF_CORNER=$* HANDOFF_SDC=$(flow_handoff)_func.sdc HANDOFF_SPEF=$(flow_handoff)_$*.spef \
	  HANDOFF_SLEWS=$(flow_reports)/arrival_func_$*.rpt $(OPENROAD) flow/handoff_model.tcl,$(flow_final).odb,8_6_model_$*)

# Each stand-alone SDC read by a bare sta on the kit's Liberty and the netlist
$(flow_keys)/8_7_read_%.key: $(flow_handoff).v $(handoff_sdcs) flow/handoff_read_sdc.tcl $(handoff_libs) FORCE
	$(call flow_key,HANDOFF_%,$*)
$(flow_reports)/handoff_sdc_%.rpt: $(flow_keys)/8_7_read_%.key
	$(call flow_step,HANDOFF_MODE=$(handoff_mode) HANDOFF_CORNER=$(handoff_corner) \
	  HANDOFF_SDC=$(flow_handoff)_$(handoff_mode).sdc HANDOFF_NETLIST=$(flow_handoff).v \
	  sta -no_splash -exit flow/handoff_read_sdc.tcl,,8_7_read_$*)

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
flow_placed_reports := $(flow_reports)/timing.rpt $(flow_reports)/placement.rpt $(flow_reports)/clock_trial.rpt \
  $(flow_reports)/placed.png

place-report: $(flow_placed_reports)

$(flow_keys)/reports.key: $(FLOW_BUILD)/4_3_placed.odb flow/report.tcl flow/report_placement.py flow/report_clock_trial.tcl flow/macros.py flow/picture.tcl $(flow_timing_inputs) FORCE
	$(call flow_key,ROUTE_% FP_% REPORT_%)
$(flow_reports)/timing.rpt: $(flow_keys)/reports.key
	$(call flow_step,$(OPENROAD) flow/report.tcl,$(FLOW_BUILD)/4_3_placed.odb)
$(flow_reports)/placement.rpt: $(flow_keys)/reports.key
	$(call flow_step,$(OPENROAD_PYTHON) flow/report_placement.py $(FLOW_BUILD)/4_3_placed.odb $(flow_tmp),)
$(flow_reports)/clock_trial.rpt: $(flow_keys)/reports.key
	$(call flow_step,$(OPENROAD) flow/report_clock_trial.tcl,$(FLOW_BUILD)/4_3_placed.odb)
$(flow_reports)/placed.png: $(flow_keys)/reports.key
	$(call flow_step,QT_QPA_PLATFORM=offscreen openroad -no_splash -gui -exit flow/picture.tcl,$(FLOW_BUILD)/4_3_placed.odb)

# Pictures of the final layout: wires, and the cell density
final-pictures: $(flow_reports)/final.png $(flow_reports)/final_density.png

$(flow_keys)/final_pictures.key: $(flow_final).odb flow/picture_routed.tcl flow/picture.tcl FORCE
	$(call flow_key,REPORT_%)
$(flow_reports)/final.png: $(flow_keys)/final_pictures.key
	$(call flow_step,QT_QPA_PLATFORM=offscreen openroad -no_splash -gui -exit flow/picture_routed.tcl,$(flow_final).odb,final_picture)
$(flow_reports)/final_density.png: $(flow_keys)/final_pictures.key
	$(call flow_step,QT_QPA_PLATFORM=offscreen openroad -no_splash -gui -exit flow/picture.tcl,$(flow_final).odb,final_density)

# Spare groups and revision cells of the final layout, and a picture of
# them on the placed one
spare-report: $(flow_reports)/spares.rpt
spare-picture: $(flow_reports)/spares.png

$(flow_keys)/spare_report.key: $(flow_final).odb scripts/spare_report.py FORCE
	$(call flow_key,SPARE_% REVISION_%)
$(flow_reports)/spares.rpt: $(flow_keys)/spare_report.key
	$(call flow_step,$(OPENROAD_PYTHON) scripts/spare_report.py $(flow_final).odb --report $(flow_tmp),,spare_report)

$(flow_keys)/spare_picture.key: $(FLOW_BUILD)/4_3_placed.odb flow/picture_spares.tcl FORCE
	$(call flow_key,REPORT_% REVISION_%)
$(flow_reports)/spares.png: $(flow_keys)/spare_picture.key
	$(call flow_step,QT_QPA_PLATFORM=offscreen openroad -no_splash -gui -exit flow/picture_spares.tcl,$(FLOW_BUILD)/4_3_placed.odb,spare_picture)

# Clock gates by the regions of their registers, on the placed database or
# on CLOCK_GATE_DB
CLOCK_GATE_DB ?= $(FLOW_BUILD)/4_3_placed.odb
clock-gate-regions:
	@$(flow_env) FLOW_IN=$(CLOCK_GATE_DB) $(OPENROAD) scripts/clock_gate_regions.tcl 2>&1 | grep -v '^\[INFO ODB'

check-floorplan: $(FLOW_BUILD)/4_3_placed.odb
	$(OPENROAD_PYTHON) scripts/check_floorplan.py --odb $(FLOW_BUILD)/4_3_placed.odb --settings flow/settings.mk

# Settings as shell exports, for running a step by hand
flow-env:
	@$(foreach name,$(flow_settings) FLOW_BUILD FLOW_NETLIST FLOW_SDC,echo "export $(name)='$($(name))'" ;) \
	echo "export FLOW_SRAM_LIBS_SLOW='$(flow_sram_slow)'" ; echo "export FLOW_SRAM_LIBS_FAST='$(flow_sram_fast)'"
