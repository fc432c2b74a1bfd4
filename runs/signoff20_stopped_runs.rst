==============================================================
signoff20 and signoff21: two runs stopped in the ECO rounds
==============================================================

Two clean-checkout runs after runs/signoff19 did not reach the sign-off.
Both ran ``make final clock-tree route-reports eco-reports handoff`` at
eight threads from a fresh clone with an empty build folder, side by side
for part of the time.

signoff20: a router violation against a held net
=================================================

Commit 2c66b45 (the clkbuf_16 macro clock buffer). The flow's reports::

   Stage       Setup WNS ss  Hold WNS ss / ff   Transition pins over (ss / tt / ff)
   6_2_routed  +0.433 ns     +0.173 / +0.032    185 / 54 / 5
   6_3_eco     +0.366 ns     +0.165 / +0.030     49 / 26 / 3

The second ECO round stopped on its own routing check::

   eco: detailed routing, 4 violations at 936 s
   eco failed: router: 4 violations, 4 markers in eco_drc.rpt
   violation type: Metal Spacing
           srcs: net:net1025 net:net4872
           bbox = (1787.6450, 812.2200) - (1787.9350, 812.3150) on Layer met1

The two other nets of the markers (net1025, u_frame_engine.root_count[2])
were held, and the router cannot mend a violation against a held net, so
all its passes ended at 4. A pass that released the held nets named in the
markers, with their stored guides, and routed again was tried on the same
6_4_paths database at the same thread count. It reproduced the 4 markers,
released the 2 nets and then stopped on ``[ERROR DRT-0218] Guide is not
connected to design for net net1025``, as the releases of runs/cts05 did.
A second pass gave the released nets a fresh global route with every
other net special (as the flow does for held nets beside new diodes)
and cleared the pin access before routing again; it stopped on the same
error for both nets. Neither was kept, so an ECO round still fails when
its detailed route leaves a violation against a held net.

signoff21: write ports on their registers' leaves
=================================================

Commit dc1362d, which adds two changes to 2c66b45: registers are not
resized by the ECO rounds, and a write-only macro port votes for its leaf
by the registers up to three cells behind its inputs. The clock stage hung
the cstate and posterior write ports on leaves of their write registers in
the lane region::

   u_layer_engine.u_check_state.u_cstate0.u_macro/clk0 on clknet_leaf_0_clknet_core_clk_tap_lane (3 registers)
     buffer core_clk_macro_9 beside clkbuf_leaf_0_clknet_core_clk_tap_lane

Those pins lie on the macros' faces up to about 1,000 um from the lane
region, and after routing they were over the data limit itself::

   6_2_routed  u_cstate0.u_macro/clk0 0.873 ns, g_post[2] clk0 0.801 ns, g_post[0] clk0 0.764 ns at ss
   6_3_eco     u_cstate0.u_macro/clk0 1.444 ns, g_post[0] clk0 1.295 ns, g_post[1] clk0 1.106 ns

The first ECO round routed 4 clock leaf nets again, and the transition
count at ss rose from 247 to 783 pins. In the second round setup at ss went
to -0.077 ns on u_frame_engine.u_snapshot_memory.step[6] to pack_word[8],
the path of runs/signoff18, through a chain of eight wire buffers from the
lane region to the west band. The run was stopped in its third round, and
the vote was reverted (commit 4b1d28e).

Figures
=======

===============================  ==================  ==================
Figure                           runs/signoff20      runs/signoff21
===============================  ==================  ==================
Stage reached                    6_4_eco (failed)    6_5_eco (stopped)
Setup WNS at ss, last report     +0.366 ns (6_3)     -0.077 ns (6_4)
Hold WNS at ff, last report      +0.030 ns           +0.010 ns
Transition pins at ss, last      49                  635
===============================  ==================  ==================

Not checked
===========

Neither run reached the sign-off command or the project's checks. The
clkbuf_16 macro buffers of runs/signoff20 were not measured by
scripts/clock_transition.py, since that runs on the final layout only.
