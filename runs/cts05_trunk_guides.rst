=================================================
cts05: clock wires kept through antenna repair and ECO
=================================================

runs/signoff10 left three clock misses with one cause in common: a clock
net that a later step routed again without the clock layers.

- The first ECO round routed clknet_leaf_15_core_clk_regs again, because
  a new buffer stood beside its met1 wire (flow/eco.tcl routes every net
  with a shape on li1 to met2 within 0.5 um of a new cell). The net grew
  from 515 um to 708 um, and 9 register clock pins went to 168 ps at tt
  against 150 ps. Round 1 routed 23 clock leaf nets again in this way.
- The antenna repairs at global routing and after detailed routing route
  every net that gets a diode through the incremental global router, with
  the trunk rule off and without the clock layers. 43 trunks changed their
  guides at global routing on this clock tree, clknet_1_0_0 of the snapshot
  clock among them (0.548 ns at ss, scripts/clock_transition.py), and 324
  of the 888 pieces that scripts/clock_routing.py counts lay on such
  trunks.

Changes
=======

Keep-out over clock wires (flow/eco.tcl, commit b97a41c). Before the new
cells are legalized, every free site within 0.5 um of a clock shape on li1
to met2 gets a fill cell, placed FIRM, so that the legalizer and the
antenna repair put new buffers and diodes elsewhere. The fill cells are
removed before the round's checks, and check_placement runs after that.

Trunk guides (flow/trunk_guides.tcl, commit 59e9ad9). Each antenna repair
saves the guides of every trunk before it runs and gives them back after
it, with a met1 and met2 guide over each new diode and the buffer input
that it protects. The detailed router then connects the diode at the pin
and keeps the trunk on met3 and met4. The routing stage's antenna loop now
stops when a pass adds no diode; it used to take the running count that
repair_antennas returns for a flag and always ran three passes.

Trials
======

Each trial started from a database of runs/signoff10 and ran at eight
threads.

ECO round 1 on the runs/signoff10 input (6_3_paths):

=======================================  ===============  ================
Figure (flow/eco.tcl log)                runs/signoff10   keep-out
=======================================  ===============  ================
Keep-out cells (sites)                   -                30,461 (79,036)
Nets beside placed cells routed again    1,075            1,063
Clock leaf nets routed again             23               0
Held nets beside new diodes (passes)     485, 37, 0       573, 83, 19, 0
Clock leaf nets among them               not counted      0
Nets routed again in all                 1,975            2,116
Buffers added                            226              226
Opens, violations, antenna nets          0, 0, 0          0, 0, 0
Run time                                 479 s            566 s
Setup WNS at ss (flow's reports)         +0.117 ns        +0.108 ns
Hold WNS at ss                           +0.251 ns        +0.245 ns
Transition over at ss (pins)             69               92
=======================================  ===============  ================

Global and detailed routing from the runs/signoff10 clock tree
(5_1_clocked), with the trunk guides; scripts on the 6_2_routed database:

=======================================  ===============  ================
Figure                                   runs/signoff10   trunk guides
=======================================  ===============  ================
Trunks given their guides back           -                43 (40 diodes)
                                                          at global route,
                                                          3 after routing
Antenna passes after routing             3 (always)       3 (145, 38, 6
                                                          diodes)
Router violations, antenna nets          0, 0             0, 0
scripts/clock_routing.py pieces          888              709
Off-layer met1 / met2 wire               1,852 / 2,761 um 471 / 1,688 um
Clock nets over 0.40 ns at ss            3 (0.548 ns)     3 (0.474 ns)
clknet_1_0_0 of the snapshot clock       0.548 ns         0.471 ns
=======================================  ===============  ================

The three nets left over 0.40 ns are the snapshot clock's trunk
clknet_1_0_0 and the clones clknet_clock_clone_33 and 34, all on met3 and
met4 now, whose loads are spread from snap0 and snap1 to the lane region.
Of the 709 pieces, 431 lie less than 5 um beyond a pin (pin access that
reaches further than the script's 2 um) and 127 more than 10 um; the
longest are met1 runs of up to 32 um on clknet_core_clk_branch4731 and
clknet_5_11__leaf_core_clk_regs, which this trial did not trace further.

A third trial lowered the clone limit of a clkbuf_16 from 0.14 pF to
0.10 pF (CTS_MAX_LOAD), with the trunk guides, from the runs/signoff10
placement. The tree builder then cloned 127 drivers instead of 58, and the
extra clones loaded their parents instead: five nets went over 0.40 ns
(worst 0.565 ns on clknet_clock_clone_82, and the snapshot clock gate's
own output at 0.559 ns), 932 pieces were counted, setup at ss fell from
+0.102 to +0.035 ns and hold at ff from +0.028 to +0.012 ns on the flow's
extracted reports. That change is not in the flow.

Diodes beside held nets after routing
=====================================

The full run (runs/signoff11) stopped in its first ECO round with six met1
shorts between tree_u_layer_engine_message_degree6_0_6 and net4226 at
(1378.4, 1126.6) um::

   eco: detailed routing, 6 violations at 1396 s
   eco failed: router: 6 violations, 6 markers in eco_drc.rpt

The router had ended at 0 violations before the antenna passes; the 54
diodes of the first pass after routing brought the count back, and it
stayed at 3 to 6. The passes after routing placed diodes under held wires,
which the round checks beside the diodes of global routing only. With the
keep-out the free sites near the clock wires are gone, so the diodes land
elsewhere than in runs/signoff10, which had the same weakness without
meeting it.

A first fix released the held nets beside the new diodes and let the
router route them on their stored guides. The router stopped on DRT-0218
(guides not connected to the pins of _06153_ and six other nets), since
those guides did not reach the pins any more.

A second fix (commit fe5774c) put fixed fill cells, before each pass, on
the free sites within 0.5 um of a held li1 or met1 shape within 5 um of a
gate of the routed nets (131,891 sites in the first pass). The round then
ended at 0 violations, 0 opens and 0 antenna nets, but setup fell apart on
the flow's extracted reports:

==========================  ==========  ==========  ==========
Figure (ss, flow reports)   6_2_routed  round 1     round 2
==========================  ==========  ==========  ==========
Setup WNS                   +0.111 ns   -0.768 ns   -0.948 ns
Hold WNS                    +0.217 ns   +0.217 ns   +0.214 ns
Transition over (pins)      252         89          65
Capacitance over (pins)     7           1           0
==========================  ==========  ==========  ==========

The worst path runs through net4394 (wire4402 to wire4401), which the
round routed again at 2,307 um of wire against 539 um before (0.46 pF,
1.7 ns in the next buffer). The same round with the clock keep-out alone,
on the runs/signoff10 input, gave +0.108 ns at ss and 855 um for that
net, so the fill cells beside the held wires are the likely cause: they
stand just where the routed nets reach their pins. The run was stopped
during round 3.

The third fix (commit 42d005e) took those fill cells out again and treated
held nets beside the diodes of the passes after routing as the round
already treats those beside the diodes of global routing: released, routed
globally again with the routed nets set aside, and held again without them
before the next detailed route. runs/signoff12 resumed the runs/signoff11
build at the first ECO round with it, and the router stopped on DRT-0218
for the same nets as with the stored guides (_06153_, _06280_, _07096_ and
others), and again after a fourth change that worked the pin access out
afresh before that route (commit c025a10). Why the guides of those nets
miss their pins was not found.

Outcome
=======

No ECO variant routed the layout with the trunk guides cleanly and kept
its timing, and the time for a further full run was short. The trunk
guides (with the routing stage's diode count) and the ECO variants were
therefore reverted (commits 85fd88c to bf4f06c), and the flow is the flow
of runs/signoff10 plus the clock keep-out. runs/signoff13 ran it from the runs/signoff10 build at the first
ECO round. The trunk guides stay the best-supported fix for the trunks that
antenna repair routes again (888 to 709 pieces, clknet_1_0_0 0.548 to
0.471 ns); they need an ECO round that handles the diodes placed after
routing beside held nets before they can return.
