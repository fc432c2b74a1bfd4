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
# The D of read_data[3] is ~((read_n | value_n) & ~(q & read_n)), where
# _09102_ is value_n, the inverted read value of bit 3, and _09108_ is
# held_addr == 0x02. value_n is replaced by ~(value | (state & stalled)),
# which reads stalled in a read of STATE (whose bit 3 was 0) and leaves
# every other read and the hold of q as they were. The D net itself is not
# tapped: with its o21ai_0 driver on the 103 um to the group it reached
# 1.248 ns at ss (runs/eco03).
create_net eco_value_3
disconnect spare_x13_y00_inv_0   A
connect    spare_x13_y00_inv_0   A        _09102_
connect    spare_x13_y00_inv_0   Y        eco_value_3

create_net eco_value_3_n
disconnect spare_x13_y00_a21oi   A1
connect    spare_x13_y00_a21oi   A1       _09108_
disconnect spare_x13_y00_a21oi   A2
connect    spare_x13_y00_a21oi   A2       eco_stalled
disconnect spare_x13_y00_a21oi   B1
connect    spare_x13_y00_a21oi   B1       eco_value_3
connect    spare_x13_y00_a21oi   Y        eco_value_3_n

disconnect _29309_               A2
connect    _29309_               A2       eco_value_3_n
