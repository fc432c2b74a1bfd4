# ============================================================================
# eco.mk  Metal-only ECO of the routed release
# ============================================================================

ECO ?= rehearsal

ECO_DIR     ?= eco/$(ECO)
eco_dir     := $(ECO_DIR)
eco_build   := build/eco/$(ECO)
eco_src     := $(eco_build)/src
eco_keys    := $(eco_build)/keys
eco_final   := $(eco_build)/final/$(FLOW_DESIGN)
eco_reports := $(eco_build)/reports
eco_config  := signoff/eco_$(ECO).toml

# The release is taken as built and never rebuilt for an ECO, so its files
# are named by absolute path, which no rule of flow/flow.mk matches
ECO_RELEASE        ?= $(CURDIR)/$(FLOW_BUILD)/final/$(FLOW_DESIGN).odb
ECO_RELEASE_DIGEST ?= $(CURDIR)/$(FLOW_BUILD)/5_2_trunks.digest
eco_release_views  := $(addprefix $(CURDIR)/,$(flow_sram_lefs) $(flow_sram_slow) $(flow_sram_fast))

# ----------------------------------------------------------------------------
# Settings of the stage
# ----------------------------------------------------------------------------
# Passes of the stage, each from the release DEF: the first routes the
# change, and each later one also routes the untouched nets that the router
# marked or stopped on, or connects spare diodes to nets over the antenna
# rule. A spare diode must stand within the reach (um) of the gate. The
# groups lie about 200 um apart, so the reach is the 150 um within which
# every register has a group.
ECO_METAL_PASSES       := 4
ECO_METAL_SPARE_DIODES := spare_*_diode_*
ECO_METAL_DIODE_REACH  := 150

# A file of untouched nets to route again from the first pass, such as
# those that an earlier run of the stage listed
ECO_METAL_REROUTE      ?=

eco_metal_values := ECO_METAL_PASSES=$(ECO_METAL_PASSES) ECO_METAL_SPARE_DIODES=$(ECO_METAL_SPARE_DIODES) \
  ECO_METAL_DIODE_REACH=$(ECO_METAL_DIODE_REACH)

.PHONY: eco-src eco-synth eco-layout eco-signoff

# Every step of an ECO keeps its log in the ECO's own folder
eco-src eco-synth eco-layout eco-signoff $(eco_build)/%: flow_logs = $(eco_build)/logs

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------
# A copy of the released sources with the change's patches; the released
# files stay as they are
eco_released := $(shell find rtl model tb tests -type f -not -name '*.pyc' 2>/dev/null | sort) design.json
eco_patches  := $(sort $(wildcard $(eco_dir)/*.patch))

eco-src: $(eco_src)/design.json

$(eco_keys)/src.key: $(eco_released) $(eco_patches) FORCE
	$(call flow_key,NONE)
$(eco_src)/design.json: $(eco_keys)/src.key
	@echo "flow: eco $(ECO) sources"
	@rm -rf $(eco_build)/tmp.src && mkdir -p $(eco_build)/tmp.src
	@cp -a rtl model tb tests design.json $(eco_build)/tmp.src/
	@for patch in $(eco_patches) ; do \
	  patch -p1 --batch --forward --no-backup-if-mismatch -d $(eco_build)/tmp.src < $$patch > /dev/null || \
	    { echo "flow: $$patch does not apply" ; exit 1 ; } ; \
	done
	@if find $(eco_build)/tmp.src -name '*.rej' | grep -q . ; then echo "flow: rejected hunks" ; exit 1 ; fi
	@if [ -f $(eco_dir)/design.json ] ; then \
	  (cd $(eco_build)/tmp.src && python3 $(CURDIR)/flow/design_files.py files) | tr ' ' '\n' | sed 's|^|$(eco_src)/|' > $(eco_build)/files.patched ; \
	  (cd $(eco_dir) && python3 $(CURDIR)/flow/design_files.py files) | tr ' ' '\n' > $(eco_build)/files.signoff ; \
	  cmp -s $(eco_build)/files.patched $(eco_build)/files.signoff || \
	    { diff $(eco_build)/files.signoff $(eco_build)/files.patched ; \
	      echo "flow: $(eco_dir)/design.json does not list the patched RTL" ; exit 1 ; } ; \
	fi
	@rm -rf $(eco_src) && mv $(eco_build)/tmp.src $(eco_src)

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------
eco-synth: $(eco_build)/synth/$(FLOW_DESIGN).v

eco_rtl = $$(cd $(eco_src) && python3 $(CURDIR)/flow/design_files.py files | tr ' ' '\n' | sed 's|^|$(eco_src)/|' | tr '\n' ' ')

$(eco_keys)/synth.key: $(eco_src)/design.json $(eco_keys)/src.key flow/synth.tcl $(KIT_LIB_SLOW) $(KIT_SRAM_LIBS) FORCE
	$(call flow_key,SYNTH_%)
$(eco_build)/synth/$(FLOW_DESIGN).v: $(eco_keys)/synth.key
	$(call flow_step,SYNTH_FILES="$(eco_rtl)" SYNTH_INCLUDES='' yosys -c flow/synth.tcl,,eco_synth)

# ----------------------------------------------------------------------------
# Change on the routed release
# ----------------------------------------------------------------------------
eco_corners := slow typical fast
eco_timing  := $(foreach corner,$(eco_corners),$(eco_reports)/eco_metal_func_$(corner).rpt)

eco-layout: $(eco_final).odb $(eco_final).gds $(eco_timing)

$(eco_keys)/eco_metal.key: $(ECO_RELEASE) $(ECO_RELEASE_DIGEST) $(eco_dir)/change.txt flow/eco_metal.py flow/eco_metal.tcl \
  flow/clock_nets.tcl flow/trunk_wires.tcl $(eco_release_views) $(ECO_METAL_REROUTE) FORCE
	$(call flow_key,ROUTE_% GRT_% ECO_ANTENNA_%,$(eco_metal_values))
$(eco_final).odb: $(eco_keys)/eco_metal.key
	$(call flow_step,ECO_METAL_SPARE_DIODES='$(ECO_METAL_SPARE_DIODES)' \
	  ECO_METAL_DIODE_REACH=$(ECO_METAL_DIODE_REACH) \
	  python3 flow/eco_metal.py $(eco_dir)/change.txt $(ECO_RELEASE) $(ECO_RELEASE_DIGEST) $(flow_tmp) \
	  --work $(eco_build)/work --report $(eco_reports)/eco_metal.rpt --passes $(ECO_METAL_PASSES) \
	  $(if $(ECO_METAL_REROUTE),--reroute $(ECO_METAL_REROUTE)),,eco_metal)
$(eco_final).def $(eco_final).v $(eco_final).pwr.v: $(eco_final).odb
	@test -s $@

$(eco_keys)/eco_gds.key: $(eco_final).def flow/stream_gds.py $(KIT_LAYER_TECH) $(KIT_CELL_GDS) $(KIT_SRAM_GDS) $(eco_release_views) FORCE
	$(call flow_key,NONE)
$(eco_final).gds: $(eco_keys)/eco_gds.key
	$(call flow_step,$(PYTHON_EXE) flow/stream_gds.py $(FLOW_DESIGN) $(KIT_LAYER_TECH) $(eco_final).def $(flow_tmp) \
	  '$(KIT_TECH_LEF) $(KIT_CELL_LEF) $(flow_sram_lefs)' '$(KIT_CELL_GDS) $(KIT_SRAM_GDS)',,eco_gds)

# Each corner extracted and timed in a session of its own, as after routing
$(eco_keys)/eco_extract.key: $(eco_final).odb flow/extract.tcl FORCE
	$(call flow_key,ECO_RC_% ECO_VIA_%)
$(eco_build)/extract/eco_metal_%.spef: $(eco_keys)/eco_extract.key
	$(call flow_step,FLOW_CORNER=$* $(OPENROAD) flow/extract.tcl,$(eco_final).odb,eco_extract_$*)

$(eco_keys)/eco_report.key: $(eco_final).odb $(foreach corner,$(eco_corners),$(eco_build)/extract/eco_metal_$(corner).spef) \
  flow/report_extracted.tcl flow/corners.tcl $(FLOW_SDCS) $(KIT_LIB_SLOW) $(KIT_LIB_FAST) $(ECO_LIB_TYPICAL) $(eco_release_views) FORCE
	$(call flow_key,ECO_LIB_% ECO_PATH_SLEW ECO_PATH_CAP_SHARE)
$(eco_reports)/eco_metal_func_%.rpt: $(eco_keys)/eco_report.key
	$(call flow_step,FLOW_CORNER=$* FLOW_MODE=func FLOW_STAGE=eco_metal FLOW_SPEF=$(eco_build)/extract/eco_metal_$*.spef \
	  $(OPENROAD) flow/report_extracted.tcl,$(eco_final).odb,eco_report_$*)

.PRECIOUS: $(eco_build)/extract/eco_metal_%.spef $(eco_reports)/eco_metal_func_%.rpt

# ----------------------------------------------------------------------------
# Sign-off of the ECO
# ----------------------------------------------------------------------------
# The sign-off run of the change's own configuration, then the project's
# clock and scan checks that apply to a metal-only change. Every check runs
# even when one before it fails. ECO_SIGNOFF_FLAGS, or else SIGNOFF_FLAGS,
# reach the sign-off run, so that make signoff SIGNOFF_FLAGS=--record renews
# the change's rows of runs/signoff.csv with the block's.
eco-signoff: eco-synth eco-layout
	@mkdir -p $(eco_build)/checks
	@failed="" ; \
	signoff run $(eco_config) -j $${SIGNOFF_JOBS:-4} --out $(eco_build)/signoff $${ECO_SIGNOFF_FLAGS-$${SIGNOFF_FLAGS:-}} \
	  2>&1 | tee $(eco_build)/checks/signoff.log ; \
	grep -q -E "^SIGNOFF PASS" $(eco_build)/checks/signoff.log || failed="$$failed signoff" ; \
	for check in "clock_routing openroad -python -exit scripts/clock_routing.py $(eco_final).odb" \
	  "clock_transition openroad -python -exit scripts/clock_transition.py $(eco_final).odb --work $(eco_build)/figures/clock_transition" \
	  "scan_shift python3 scripts/scan_shift.py $(eco_final).v --work $(eco_build)/gate/scan_shift" ; do \
	  set -- $$check ; name=$$1 ; shift ; echo "check: $$name" ; \
	  if "$$@" > $(eco_build)/checks/$$name.log 2>&1 ; then tail -n 3 $(eco_build)/checks/$$name.log ; \
	  else tail -n 20 $(eco_build)/checks/$$name.log ; failed="$$failed $$name" ; fi ; \
	done ; \
	if [ -n "$$failed" ] ; then echo "eco-signoff: FAIL ($$failed )" ; exit 1 ; fi ; \
	echo "eco-signoff: PASS"
