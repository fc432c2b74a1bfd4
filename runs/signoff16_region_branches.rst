====================================================
signoff16: snapshot clock tree split by region
====================================================

The last clock-net misses of runs/signoff14 lie on the snapshot datapath
clock. Its gate serves registers in four regions that the macros keep
apart: the row by snap0 (y about 1,690 um), the row by snap1 (y about
450 um), the strip between cstate1 and cstate0 (y about 1,100 um) and the
lane region (x about 2,000 to 2,340 um). The tree builder joined leaves of
different regions in the nets above them (runs/cts06).

Change
======

Commit 62fea29 added a step to flow/clock_tree.tcl after the builder: where
the sinks of a gate's tree fall into groups more than 400 um apart
(CTS_REGION_GAP), the builder's buffers above the leaves are removed and
each group gets a branch of its own, a clkbuf_16 beside the gate, a
repeater about every 600 um along an L clear of the macros, and a region
buffer at the centre of the group's leaves. Only the snapshot datapath gate
had such groups::

   clock region: ...u_datapath_gate.u_cell region 0, 25 sinks at (2159, 1199), 677 um from the gate
   clock region: ...u_datapath_gate.u_cell region 1, 6 sinks at (1112, 1692), 1122 um from the gate
   clock region: ...u_datapath_gate.u_cell region 2, 5 sinks at (1014, 1115), 643 um from the gate
   clock region: ...u_datapath_gate.u_cell region 3, 6 sinks at (1081, 448), 1153 um from the gate

A first version let the clone step share out the buffer behind the gate;
its clones moved towards their shares and left the gate's own output at
0.646 ns. The version in 62fea29 gives each branch its driver beside the
gate instead.

Runs
====

A trial from the runs/signoff14 placement (six threads) and the
clean-checkout run of 62fea29 (``make signoff``, eight threads, empty build
folder) gave the same routed and first-ECO databases byte for byte.

=============================================  ==============  ==============
Figure (6_2_routed, scripts and flow reports)  runs/signoff15  runs/signoff16
=============================================  ==============  ==============
Clock pins over 0.40 ns at ss                  18 on 3 nets    0
Worst clock pin at ss                          0.583 ns        0.367 ns
scripts/clock_routing.py pieces and vias       888             730
Off-layer met1 / met2 trunk wire               1,852 / 2,761   580 / 2,156 um
Buffers from repair at global routing          113 in 87 nets  311 in 143
Setup WNS at ss after routing                  +0.102 ns       -0.393 ns
Setup WNS at ss after ECO round 1              +0.119 ns       -0.602 ns
                                                               (11 endpoints)
Hold WNS at ss / tt / ff after routing         +0.251 / +0.089 +0.245 / +0.091
                                               / +0.028 ns     / +0.027 ns
=============================================  ==============  ==============

The clock targets moved the right way, but setup failed. The worst paths
at ss end on the snapshot pack registers and the cstate read registers.
One runs from step[6] at (2,229, 764) um in the lane region into the strip
between the cstate macros, where the net from (1,490, 1,172) um to
(1,229, 1,123) um, 260 um apart, was routed north through the channel,
along the row below snap0 and down round the west end of cstate0; the
first ECO round put three buffers on that detour::

   wire1594/X             [1490, 1172]
   eco_path_buffer_86/X   [1462, 1567]
   eco_path_buffer_87/X   [870, 1569]
   eco_path_buffer_88/X   [819, 1118]
   wire1593/X             [1229, 1123]
   ...
   -0.6020 slack (VIOLATED)

The clock wire in the east end of the strip (x 1,229 to 1,540 um) was
7,475 um against 8,321 um before, so the new branches did not fill it.
The repair at global routing placed 184 more wire buffers in all, 71 more
of them in the band of the strip (x 750 to 1,500 um), and why the router
gave up the strip for these nets was not found. The second ECO round then stopped on its placement check: a tie
cell of post1 lost its padding to a diode beside it::

   [WARNING DPL-0011] Padding check failed (1).
    u_layer_engine.u_posterior_memory.g_post\[1\].u_post.u_macro_85
   [ERROR DPL-0033] detailed placement checks failed.

The run ended there, so no sign-off ran on this layout.

Result
======

Commit 1185561 reverts 62fea29, so the flow is that of release 1.1
(commit e92c403) again and clock_transition stays in signoff/pending, with
this as its fifth attempt. A region split remains the right structure for
this clock; what is missing is a reason for the strip's detours, and the
ECO's placement check shows that the diodes of its antenna passes can
still be placed inside a tie cell's padding.
