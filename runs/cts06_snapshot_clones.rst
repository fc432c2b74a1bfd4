=================================================
cts06: snapshot clock clones, two tree trials
=================================================

Three nets of the snapshot datapath clock stay over the 0.40 ns clock
transition at ss (scripts/clock_transition.py on runs/signoff13):

.. code-block:: text

   clknet_1_0_0_u_frame_engine.u_snapshot_memory.datapath_clk   6   0.593
   clknet_clock_clone_34                                        8   0.510
   clknet_clock_clone_33                                        4   0.469

The leaves of this clock stand in four places: by snap0 (y about
1,690 um), by snap1 (y about 450 um), in the strip between cstate1 and
cstate0 (y about 1,100 um) and in the lane region (x about 2,000 to
2,340 um). clknet_1_0_0 runs from (1,173, 1,019) um in the strip to
clkbuf_2_0 at (1,045, 570) um south of cstate1, on 646 um of met1 and
509 um of met2 after the antenna repair. clone 34 drives two leaves in the
strip and two south of cstate1 (798 um of met3, 721 um of met4), and
clone 33 two leaves by snap0 and one in the lane region. Each clone
driver is itself fed from clknet_1_0_0, so that net's driver output is at
0.421 ns before its wire.

Both trials ran from the placement of runs/signoff13 (4_3_placed) with
six threads, through the tree, global and detailed routing; the scripts
ran on the 6_2_routed database. Neither is in the flow.

Clone shares by the smaller cut (trial ck9)
===========================================

flow/clock_tree.tcl cuts the loads of a net over its clone limit into
shares along the longer side of their bounding box. The trial cut along
the axis that gives the smaller summed half perimeters of the shares
instead. At the tree stage clone 34 kept the same four leaves (half
perimeter 904 um), since the builder's level-2 net already held leaves
on both sides of cstate1, and the largest clone net grew from 1,345 um to
1,660 um of half perimeter. The trial was stopped in global routing.

Obstruction-aware builder with repeaters (trial ck10)
=====================================================

The tree builder ran with -obstruction_aware and -distance_between_buffers
500, so that long tree wires get repeaters and no buffer lands on a
macro. The builder added core_clk repeaters, 75 drivers were cloned
(58 before), and the result was worse:

==========================================  ==============  ==============
Figure (6_2_routed, scripts)                runs/signoff13  trial ck10
==========================================  ==============  ==============
Clock nets over 0.40 ns at ss               3               6
Clock pins over 0.40 ns at ss               18              32
Worst clock pin                             0.593 ns        0.906 ns
                                                            (core_clk
                                                            repeater)
Snapshot clock gate output                  under 0.40 ns   0.767 ns
==========================================  ==============  ==============

The repeaters' nets (clknet_core_clk_repeater4736 at 0.906 ns) and a new
snapshot clone (clknet_clock_clone_50 at 0.896 ns) were routed on met1
and met2 by the antenna repair like clknet_1_0_0 before, and clone 34
stayed at 0.499 ns.

Result
======

Neither change is kept. The snapshot clock's misses come from the way the
builder groups its leaves across cstate1 and from the antenna repair
routing trunks on signal layers. A tree for this clock that groups its
leaves by region (snap0, snap1, strip, lane region) before the builder
runs, for example with one clock gate for each region, together with the
trunk guides of runs/cts05, is the remaining fix. It needs a full run,
since the equivalence and rtl checks must accept the split gate.
