# ============================================================================
# change.txt  Rehearsal ECO: layer revision 0x01, STATE[3] output stalled
# ============================================================================
# Instance and net names are those of the release 1.4 netlist. A net written
# as @INST/PIN is the net on that pin in the release.

# ----------------------------------------------------------------------------
# Layer revision bit 0
# ----------------------------------------------------------------------------
# The HI pin drives a net of its own with no load, which is cleared first
disconnect u_register_bank.u_layer_revision_0.u_cell  LO
disconnect u_register_bank.u_layer_revision_0.u_cell  HI
connect    u_register_bank.u_layer_revision_0.u_cell  HI  @u_register_bank.u_layer_revision_0.u_cell/LO

# ----------------------------------------------------------------------------
# Output stall register, in the group west of the east output ports
# ----------------------------------------------------------------------------
# dec_valid & ~dec_ready, taken from the output port's own net and from the
# input buffer of dec_ready, loaded every cycle and reset by the core reset
# tree leaf of the registers beside the flop.
create_net eco_dec_valid_n
disconnect spare_x13_y04_inv_0   A
connect    spare_x13_y04_inv_0   A        dec_valid
connect    spare_x13_y04_inv_0   Y        eco_dec_valid_n

# dec_ready passes the group's mux, whose select stays on the tie, so that
# the path into the flop is not too short for hold at ff.
create_net eco_dec_ready_delayed
disconnect spare_x13_y04_mux2    A0
connect    spare_x13_y04_mux2    A0       @input136/X
connect    spare_x13_y04_mux2    X        eco_dec_ready_delayed

create_net eco_stall_next
disconnect spare_x13_y04_nor2_0  A
connect    spare_x13_y04_nor2_0  A        eco_dec_valid_n
disconnect spare_x13_y04_nor2_0  B
connect    spare_x13_y04_nor2_0  B        eco_dec_ready_delayed
connect    spare_x13_y04_nor2_0  Y        eco_stall_next

disconnect spare_x13_y04_flop_0  D
connect    spare_x13_y04_flop_0  D        eco_stall_next
disconnect spare_x13_y04_flop_0  RESET_B
connect    spare_x13_y04_flop_0  RESET_B  @u_frame_engine.u_candidate_select.stage3_valid$_DFF_PN0_/RESET_B

# The flop's Q stays on its scan chain. The buf_4 of four groups carry it
# the 850 um south to the register bank, no wire of it over 300 um, since
# a long net into the mux broke the met4 antenna rule in an earlier layout.
create_net eco_stalled_0
disconnect spare_x13_y04_buf4    A
connect    spare_x13_y04_buf4    A        @spare_x13_y04_flop_0/Q
connect    spare_x13_y04_buf4    X        eco_stalled_0

create_net eco_stalled_1
disconnect spare_x13_y03_buf4    A
connect    spare_x13_y03_buf4    A        eco_stalled_0
connect    spare_x13_y03_buf4    X        eco_stalled_1

create_net eco_stalled_2
disconnect spare_x13_y02_buf4    A
connect    spare_x13_y02_buf4    A        eco_stalled_1
connect    spare_x13_y02_buf4    X        eco_stalled_2

create_net eco_stalled
disconnect spare_x13_y01_buf4    A
connect    spare_x13_y01_buf4    A        eco_stalled_2
connect    spare_x13_y01_buf4    X        eco_stalled

# ----------------------------------------------------------------------------
# STATE[3] in the read path, in the group beside read_data[3]
# ----------------------------------------------------------------------------
# _08828_ is ~read (no request seen, no access ready, or a write) and
# _09108_ is held_addr == 0x02. In a read of STATE the old D of
# read_data[3] is 0, so the mux
#   D = (read & state) ? stalled : old D
# gives exactly old D | (read & state & stalled).
create_net eco_state_n
disconnect spare_x13_y00_inv_0   A
connect    spare_x13_y00_inv_0   A        _09108_
connect    spare_x13_y00_inv_0   Y        eco_state_n

create_net eco_read_state
disconnect spare_x13_y00_nor2_0  A
connect    spare_x13_y00_nor2_0  A        _08828_
disconnect spare_x13_y00_nor2_0  B
connect    spare_x13_y00_nor2_0  B        eco_state_n
connect    spare_x13_y00_nor2_0  Y        eco_read_state

create_net eco_read_data_3
disconnect spare_x13_y00_mux2    S
connect    spare_x13_y00_mux2    S        eco_read_state
disconnect spare_x13_y00_mux2    A0
connect    spare_x13_y00_mux2    A0       @u_register_bank.read_data[3]$_SDFFCE_PN0P_/D
disconnect spare_x13_y00_mux2    A1
connect    spare_x13_y00_mux2    A1       eco_stalled
connect    spare_x13_y00_mux2    X        eco_read_data_3

disconnect u_register_bank.read_data[3]$_SDFFCE_PN0P_  D
connect    u_register_bank.read_data[3]$_SDFFCE_PN0P_  D  eco_read_data_3
