# ============================================================================
# settings.mk  Flow settings of addax_ldpc
# ============================================================================

# ----------------------------------------------------------------------------
# Design and kit
# ----------------------------------------------------------------------------
FLOW_DESIGN     := addax_ldpc
FLOW_THREADS    := 8

KIT_PLATFORM    := $(FLOW_HOME)/platforms/sky130hd
KIT_TECH_LEF    := $(KIT_PLATFORM)/lef/sky130_fd_sc_hd.tlef
KIT_CELL_LEF    := $(KIT_PLATFORM)/lef/sky130_fd_sc_hd_merged.lef
KIT_LIB_DIR     := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
KIT_LIB_SLOW    := $(KIT_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
KIT_LIB_FAST    := $(KIT_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib
KIT_SRAM_DIR    := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
KIT_SRAMS       := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
KIT_SRAM_LEFS   := $(foreach sram,$(KIT_SRAMS),$(KIT_SRAM_DIR)/lef/$(sram).lef)
KIT_SRAM_LIBS   := $(foreach sram,$(KIT_SRAMS),$(KIT_SRAM_DIR)/lib/$(sram)_TT_1p8V_25C.lib)
KIT_SRAM_GDS    := $(foreach sram,$(KIT_SRAMS),$(KIT_SRAM_DIR)/gds/$(sram).gds)
KIT_CELL_GDS    := $(KIT_PLATFORM)/gds/sky130_fd_sc_hd.gds
KIT_LAYER_TECH  := $(KIT_PLATFORM)/sky130hd.lyt
KIT_RC_RULES    := $(KIT_PLATFORM)/rcx_patterns.rules
SRAM_GATE_AREA  := 0.06
KIT_SITE        := unithd
KIT_TAP_CELL    := sky130_fd_sc_hd__tapvpwrvgnd_1
KIT_TIE_CELL    := sky130_fd_sc_hd__conb_1
KIT_BUFFER      := sky130_fd_sc_hd__buf_4
KIT_DONT_USE    := sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_* \
                   sky130_fd_sc_hd__edfxtp_1 sky130_fd_sc_hd__edfxbp_1

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# ABC maps for delay against the slow corner, with arithmetic left to ABC
# rather than to the kit's full-adder cells. The target leaves room in the
# 13.333 ns period for clock-to-output, setup, uncertainty, the late derate
# and wires.
SYNTH_DELAY_PS  := 8000
SYNTH_DRIVER    := sky130_fd_sc_hd__buf_2
SYNTH_LOAD_FF   := 10

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Core from 45% utilization of every instance, macros and scan flops
# included, at 1.4:1. FP_CORE_WIDTH and FP_CORE_HEIGHT fix it at RTL freeze.
# Repair buffers may raise the figure to FP_UTILIZATION_MAX.
FP_UTILIZATION      := 0.45
FP_UTILIZATION_MAX  := 0.48
FP_ASPECT           := 1.4
FP_CORE_WIDTH       := 2955.96
FP_CORE_HEIGHT      := 2099.84
FP_MARGIN_X         := 19.78
FP_MARGIN_ROWS      := 7
FP_MACRO_TOP_PITCH  := 6.9
FP_MACRO_TOP_OFFSET := 0.8

# Macro arrangement, x from the core's west edge
FP_CSTATE_X         := 780
FP_POST_X           := 1520
FP_CHANNEL          := 60
FP_WRITE_STRIP      := 60
FP_HALO             := 6

# Pins: met3 on the west and east edges, met2 on the south edge
FP_PIN_LAYER_WEST_EAST := met3
FP_PIN_LAYER_SOUTH     := met2
FP_PIN_TRACKS          := 4
FP_PIN_DEPTH           := 1.0

TAP_DISTANCE        := 14

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# Static drop, per rail, against 2% of 1.80 V = 36 mV. The load is 5 mW for
# each of the ten macros and about 50 mW of logic, 56 mA in all. The met5
# straps are taken as fed only at the west and east edges, where a chip grid
# on the same layer can join them; sign-off feeds them along their length
# and reads less.
#
# met5, horizontal, 3,030 um long, 0.0285 ohm/sq. A strap carries the band
# of height P5 that it crosses. The worst band is a macro row: four macros in
# 416 um give 27 uA per um of height, so 30 uA/um is taken. With a uniform
# load fed at both ends the drop is I R / 8:
#   30e-6 * P5 * 0.0285 * 3030 / (8 * w5) = 3.24e-4 * P5 / w5 volts
# A share of 24 mV allows P5 / w5 <= 74. With w5 = 3.2 um a pitch of
# 108.8 um (32 met5 tracks) gives 11 mV and crosses every macro's supply
# stripes with at least three straps of each net.
#
# met4, vertical, 0.047 ohm/sq, between met5 straps 108.8 um apart, at a
# local logic load of 0.1 uA/um2:
#   1e-7 * P4 * (0.047 / w4) * 108.8^2 / 8 = 0.18 mV at P4 = 40.8, w4 = 1.6
# met1 rails, 0.48 um, 0.125 ohm/sq, each serving 5.44 um of rows:
#   1e-7 * 5.44 * (0.125 / 0.48) * P4^2 / 8 = 0.03 mV at P4 = 40.8
# The drop is about 11 mV (0.6%) in all. The met4 pitch is set by the
# channels instead: with VDD and VSS half a pitch apart, any row of 42.4 um
# or more meets both, and the narrowest channel rows are 45 um.
PDN_RAIL_WIDTH  := 0.48
PDN_MET4_WIDTH  := 1.6
PDN_MET4_PITCH  := 40.8
PDN_MET4_OFFSET := 10.2
PDN_MET5_WIDTH  := 3.2
PDN_MET5_PITCH  := 108.8
PDN_MET5_OFFSET := 27.2

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# The logic fills about a tenth of the free area, so the target density
# groups each unit's cells rather than spreading them across the core.
GPL_DENSITY          := 0.55
GPL_TIMING_DRIVEN    := 0
GPL_ROUTABILITY      := 0

# Cell pins are on li1, so every pin takes a met1 via. At the first pass's
# 80 to 100% local density met1 had no room for neighbouring pins, and
# detailed routing did not converge. Free sites beside every cell keep the
# dense units at 40 to 70%. The global placer needs its own padding, since
# set_placement_padding reaches only the legalizer.
GPL_PADDING          := 2
DPL_PADDING          := 1

# Scan chains are stitched after global placement along bands of this height
SCAN_CORE_CHAINS     := 7
SCAN_CFG_CHAINS      := 1
SCAN_BAND_UM         := 40

# ----------------------------------------------------------------------------
# Spare cells and layer revision
# ----------------------------------------------------------------------------
# Spare groups for metal-only changes stand on a grid of about SPARE_PITCH
# um over the rows, each in the emptiest window within SPARE_SEARCH um of its
# grid point and SPARE_MARGIN um clear of the channel blockages. Every
# register must lie within SPARE_REACH_UM um of a group (straight line,
# centre to centre), and the stage fails below SPARE_GROUPS groups. A
# group's flops stand apart, beside the nearest register on the ungated
# clock, when none lies within SPARE_FLOP_REACH um, the builder's cluster
# diameter (CTS_CLUSTER_DIAMETER). The mux
# is a mux2_2, as wide as a mux2_1. The other gates stay at strength 1,
# since their _2 cells are up to twice as wide and a repair through spares
# drives a local load, or the buf_4 for a long one.
SPARE_PITCH          := 200
SPARE_SEARCH         := 50
SPARE_MARGIN         := 5
SPARE_REACH_UM       := 150
SPARE_GROUPS         := 60
SPARE_FLOP_REACH     := 60
SPARE_GATES          := nand2 sky130_fd_sc_hd__nand2_1 2 nor2 sky130_fd_sc_hd__nor2_1 2 inv sky130_fd_sc_hd__inv_1 2 \
                        mux2 sky130_fd_sc_hd__mux2_2 1 xor2 sky130_fd_sc_hd__xor2_1 1 a21oi sky130_fd_sc_hd__a21oi_1 1 \
                        o21ai sky130_fd_sc_hd__o21ai_1 1 buf4 sky130_fd_sc_hd__buf_4 1
SPARE_FLOPS          := flop sky130_fd_sc_hd__sdfrtp_1 2
SPARE_DIODES         := diode sky130_fd_sc_hd__diode_2 2

# Tie cells of the layer revision bits, dont_touch from the netlist on and
# placed in one row beside the register bank's registers
REVISION_CELLS       := u_register_bank.u_layer_revision_*.u_cell
REVISION_COUNT       := 8
REVISION_BANK        := u_register_bank

# Signals on met1 to met4; met5 carries power only
ROUTE_SIGNAL_LAYERS  := met1-met4
ROUTE_CLOCK_LAYERS   := met3-met4
ROUTE_ADJUSTMENTS    := met1 0.45 met2 0.35 met3 0.1 met4 0.1
ROUTE_CLOCK_RULE     := met3 *2 met4 *2
# met1 keeps the placement adjustment, so that the global router plans no
# more met1 than pin access leaves; met2 takes more, where the cstate
# macros' edges cut the gcells
GRT_ADJUSTMENTS      := met1 0.45 met2 0.2 met3 0.1 met4 0.1
# Antenna repair on the global routes takes a wider margin than on the
# detailed routes, since with 30% the detailed routes still broke the rule
# on 141 nets
GRT_ANTENNA_MARGIN   := 50
ROUTE_DIODE          := sky130_fd_sc_hd__diode_2
ROUTE_ANTENNA_MARGIN := 30
# Rounds of diodes and rerouting after detailed routing; on the df9c540
# layout two rounds left one net (runs/signoff07)
ROUTE_ANTENNA_PASSES := 3

# Nets with more loads than the limit (scan enable, synchronized resets,
# rotation selects) get a tree of clusters before repair
TREE_FANOUT_LIMIT    := 64
TREE_GROUP           := 24
TREE_BUFFER          := sky130_fd_sc_hd__buf_8

# Repair up to REPAIR_MAX_UTIL percent of the free area. On the 9eebc43
# layout the last repair's global-route view read setup -0.60 and hold
# -0.51 ns at ss, and the extracted view -0.687 and -0.553 ns (runs/route07),
# so the setup and hold margins cover about 0.1 and 0.05 ns of step.
REPAIR_SETUP_MARGIN  := 0.1
REPAIR_MAX_UTIL      := 60
REPAIR_TNS           := 100
REPAIR_SLEW_MARGIN   := 15
REPAIR_CAP_MARGIN    := 15

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
CTS_ROOT_BUFFER      := sky130_fd_sc_hd__clkbuf_16
CTS_BUFFERS          := sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
CTS_ENTRY_OFFSET     := 12
# Root at the centre of the lane region, x from the core's west edge. The
# entry chain runs from the pin up the channel at CTS_ENTRY_X to the row
# above the south macro row, along it and north to the root, with a buffer
# about every CTS_ENTRY_SPACING um. A net with one load
# carries about 0.15 pF at that length, which a clkbuf_16 turns within
# about 0.25 ns at ss.
CTS_ROOT_X           := 2045
CTS_ENTRY_X          := 1492
CTS_ENTRY_SPACING    := 1000
CTS_GATE_CELL        := sky130_fd_sc_hd__sdlclkp_4
# Each branch of the root has a repeater every CTS_BRANCH_SPACING um or
# less (about 0.15 pF of double-width trunk with one load), and a last
# stage of its own for the region's root buffer and for each group of
# gates within CTS_GATE_GROUP um. Registers within
# CTS_CHANNEL_REACH um of the channel east of the cstate macros count to
# the lane region. Delay cells, with the delay that each adds at ss, bring
# each group's mean register arrival to within the tolerance (ns) of the
# latest region's, half the smallest step; a late gate moves up its branch
# by a stage that stands within CTS_GATE_REACH um. The clock pin of a
# macro port more than CTS_MACRO_REACH um from its leaf buffer gets a
# buffer of its own beside that leaf buffer: a clkbuf_16, since clkbuf_8
# gave up to 0.52 ns at ss on the 800 um to the macro (runs/signoff19).
# An unused port's pin gets a second one at the nearest row within the
# same reach (runs/signoff29).
CTS_BRANCH_SPACING   := 1000
CTS_CHANNEL_REACH    := 30
CTS_GATE_REACH       := 400
CTS_GATE_GROUP       := 40
CTS_MACRO_REACH      := 250
CTS_MACRO_BUFFER     := sky130_fd_sc_hd__clkbuf_16
CTS_CELL_PADDING     := 2
CTS_DELAY_CELLS      := sky130_fd_sc_hd__clkdlybuf4s50_2 0.95 sky130_fd_sc_hd__clkdlybuf4s25_2 0.55 \
                        sky130_fd_sc_hd__clkdlybuf4s18_2 0.40 sky130_fd_sc_hd__clkbuf_2 0.25
CTS_BALANCE_TOLERANCE := 0.13
# Load (pF) that each tree driver turns within about 0.30 ns at ss, against
# the 0.40 ns clock limit, and within the 150 ps register clock pin limit
# at tt. A net over it is shared out among clones of its driver.
CTS_MAX_LOAD         := sky130_fd_sc_hd__clkbuf_16 0.14 sky130_fd_sc_hd__clkbuf_8 0.07 \
                        sky130_fd_sc_hd__clkbuf_4 0.035 sky130_fd_sc_hd__sdlclkp_4 0.03
CTS_CLUSTER_SIZE     := 24
CTS_CLUSTER_DIAMETER := 60
CTS_MAX_WIRE         := 2000
CTS_HOLD_MARGIN      := 0.05

# ----------------------------------------------------------------------------
# Extraction and ECO
# ----------------------------------------------------------------------------
# The routed database is extracted with the kit's calibre rules, one corner
# a run: maximum RC at ss, nominal at tt, minimum at ff. The technology
# LEF has no cut resistance, so the cuts take the kit's values in ohms.
ECO_RC_DIR           := $(PDK_ROOT)/sky130A/libs.tech/openlane
ECO_RC_SLOW          := $(ECO_RC_DIR)/rules.openrcx.sky130A.max.calibre
ECO_RC_TYPICAL       := $(ECO_RC_DIR)/rules.openrcx.sky130A.nom.calibre
ECO_RC_FAST          := $(ECO_RC_DIR)/rules.openrcx.sky130A.min.calibre
ECO_VIA_OHMS         := mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38
ECO_LIB_TYPICAL      := $(KIT_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib

# Nets over a transition or capacitance limit in the extracted reports, or
# over 0.65 ns or 95% of their capacitance limit at ss, are buffered along
# their own routes: a buf_8 wherever the wire below a point would pass
# 600 um or 12 pins, and one at the driver unless that is a buffer of
# strength 8 or more, so that an SRAM read port drives a buffer at its pin
# alone. A logic driver listed at its own pin takes the next size of its
# cell (2 at least) instead, and keeps the buffer at its pin only on a
# route over 100 um.
ECO_PATH_SLEW        := 0.65
ECO_PATH_CAP_SHARE   := 0.95
ECO_PATH_BUFFER      := sky130_fd_sc_hd__buf_8
ECO_PATH_LENGTH      := 600
ECO_PATH_LOADS       := 12
ECO_PATH_STRONG      := sky130_fd_sc_hd__(clk)?buf_(8|12|16)$$
ECO_PATH_NEAR        := 100

# A net on a setup path of the extracted reports with less than 0.1 ns of
# slack at ss, routed more than twice its box and 500 um beyond it, is
# routed again from global routing on in the next round, once, in place of
# buffers along its route
ECO_DETOUR_SLACK     := 0.1
ECO_DETOUR_RATIO     := 2
ECO_DETOUR_EXTRA     := 500

# Routed nets get diodes from their global routes, with the margin (%) of
# the global routing stage, and then from their detailed routes, in up to
# eight passes of the repair
ECO_ANTENNA_MARGIN   := 50
ECO_ANTENNA_PASSES   := 8

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
FILL_CELLS           := sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# Extraction takes the kit's maximum, nominal and minimum RC rules, in the
# order of the corners. Timing models: setup at ss, hold at ff.
HANDOFF_CORNERS      := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_RC_RULES     := $(foreach rc,max nom min,$(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$(rc).calibre)
HANDOFF_MODELS       := ss_100C_1v60:setup ff_n40C_1v95:hold

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
REPORT_PICTURE_WIDTH := 800
