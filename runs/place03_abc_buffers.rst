=======================================
place03: ABC buffer chains on selects
=======================================

In place02 the worst path ran from a rotation register of the layer
schedule into a check lane. Of its 12.4 ns, 4.6 ns were eight buffers that
ABC had put in series on the rotation select, which drives about 130
multiplexer selects:

.. code-block:: text

   1.080 ^ u_layer_engine.u_layer_schedule.token_rotation[2][0]$_DFF_P_/Q
   1.633 ^ _24454_/X (sky130_fd_sc_hd__buf_4)
   ...
   5.692 ^ _24466_/X (sky130_fd_sc_hd__clkbuf_4)
   6.558 v _45059_/X (sky130_fd_sc_hd__mux2_1)
  12.408 v u_layer_engine.g_lane[1].u_check_lane.buffer_value[0][0]$_SDFF_PP1_/D
   0.004   slack (MET), after repair_timing

ABC buffers each high-fanout net as a chain of fanout-10 stages. The flow
now removes every synthesis buffer when it reads the netlist (2,312 of
them), and the tree step of place01 serves every net above 64 loads, which
gives a net of 130 loads six buffers in one level. repair_design also keeps
a 15% margin on slew and capacitance, so that the moves of timing repair
and legalization stay within the limits.

The figures at ss_100C_1v60 with the functional SDC (ideal clocks) follow.
Both runs placed the same synthesized netlist (31,909 cells with the ten
macros). The place02 slack before repair_timing was read from the same flow
on the previous netlist (31,458 cells), whose log was the last one kept.

================================  ===============  ===============
Figure                            place02          place03
================================  ===============  ===============
Worst slack before repair_timing  -1.825 ns        -0.555 ns
Setup WNS after repair            0.004 ns         0.008 ns
Setup TNS after repair            0.000 ns         0.000 ns
Hold WNS (ff_n40C_1v95, ideal)    0.064 ns         0.063 ns
Max transition misses             315              1 (0.78 ns)
Global route overflow             0                0
Design area (with macros, taps)   2,953,300 um2    2,965,709 um2
Farthest read register            26.8 um          27.2 um
================================  ===============  ===============

The worst paths of place03, one path per pair of units, are listed below
(from build/flow/reports/worst_paths.rpt). The depth counts the cells
between the launching register and the endpoint, repeaters included.

=======  =====  ============================================================
Slack    Depth  Path
=======  =====  ============================================================
0.008    27     u_syndrome.layer to u_layer_schedule.state_write_addr
0.417    25     u_layer_schedule.next_layer to u_layer_schedule.iteration_cycles
1.396    17     u_syndrome.queue_mask to u_syndrome.queue_mask
1.531    15     u_layer_schedule.update_edge to check_lane.posterior_new
1.620    11     dec_ready to u_output_stream.skid_data
1.770    18     u_posterior_loader.phase to u_posterior_loader.post_wr_data
2.687    16     u_cfg_port.held_addr to u_register_bank.read_data (crossing)
=======  =====  ============================================================

The two leading paths cross from the syndrome unit to the layer schedule
and through the schedule's interval counter. About 4 ns of the first are
repeaters on wires between the two units, which placement spreads apart.
The crossing from the held register-port address into the register bank is
bounded by 13.333 ns and decodes the address through 16 levels.

Not checked: the one remaining transition miss, hold with a real clock tree,
and routing beyond global route.
