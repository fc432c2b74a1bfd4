=================================================
route12: ECO buffers along the routed paths
=================================================

The transition misses of runs/signoff08 sit on nets that run round a macro:
repair spaced its buffers along the straight line from driver to load,
legalization pushed them to the macro's edges, and the routed hop between
them detours on met1 and met2 and collects diodes (runs/route11). An ECO
that reads the routed layout knows the path that each net really takes, so
flow/eco_paths.py puts its buffers on that path instead of on a line.

For every net that the extracted reports of the stage before show over a
transition or capacitance limit at any corner, or over 0.65 ns at ss, it
builds the tree of the net's routed wire from the driver, puts a buf_8
wherever the wire below a point would pass 600 um or 12 pins, and one at
the driver when that is not a buffer of strength 8 or more (an SRAM read
port then drives a buffer at its pin alone). The net's old diodes go,
since they were sized for the old route. flow/eco.tcl then legalizes only
the new buffers, routes only the touched nets and the nets beside new
cells with every other net held as a special net, gives diodes from the
global and then the detailed routes, and fails on any open, routing
violation, changed untouched net or antenna net. Three such rounds stand
between detailed routing and fill (6_3, 6_4 and 6_5).

The trials ran at eight threads on the routed database of runs/signoff08
(/var/cache/addax-ldpc/ecop, ecoq, ecor), each reported with the flow's
own extraction and report scripts.

Failures on the way
===================

The first trial stopped in the antenna repair::

   Signal 11 received
    2# odb::dbInst::getBBox()
    3# grt::RepairAntennas::setDiodeLoc(...)

The repair names a new diode from the first free ANTENNA_n upwards and does
not skip a name in use after that, so the gaps left by the removed diodes
made it create an instance under a name that existed. eco_paths.py now gives
the removed diodes' names to the diodes with the highest numbers. The next
trial routed to 0 violations and 0 open nets but left 4 nets over the
antenna rule, whose detailed routes came out longer than their global
routes, and the stage failed its own check. The stage now also repairs from
the detailed routes, with the held nets still special (up to eight passes;
one trial needed five). A second round first stopped on the name of its
first buffer, which the first round had used, and now numbers on.

Results
=======

The three trials differ in the buffer spacing and in whether nets near the
limit are taken as well.

=====================================  ============  ============  ============  ============
Figure (flow's extracted reports)      signoff08     300 um, over  600 um, over  600 um, over
                                                     the limit     the limit     0.65 ns
=====================================  ============  ============  ============  ============
Nets buffered, round 1                 -             51            51            152
Buffers, round 1                       -             221           111           222
Nets routed again, round 1             -             1,237         937           1,998
Setup WNS at ss                        +0.102 ns     -0.488 ns     +0.099 ns     +0.127 ns
Hold WNS at ss / tt / ff (ns)          +0.251 /      +0.247 /      +0.249 /      +0.251 /
                                       +0.089 /      +0.087 /      +0.088 /      +0.089 /
                                       +0.028        +0.028        +0.028        +0.027
Transition over, ss / tt / ff (pins)   261 / 42 /    59 / 0 / 0    31 / 0 / 0    12 / 0 / 0
                                       33
Capacitance over, ss / tt / ff         7 / 6 / 5     1 / 0 / 0     0 / 0 / 0     0 / 0 / 0
After round 2, transition at ss        -             -             29 pins       see below
=====================================  ============  ============  ============  ============

At 300 um the buffers cost more delay than the slow wires that they
replace: the worst path ran through seven of them on one 2 mm net and
missed setup by 0.488 ns. At 600 um setup stays where it was. Taking only
the nets over the limit leaves their neighbours near it, and the routes
that a round changes push some of them over: the second round of the
600 um trial fixed its three nets and three others went over (29 pins).
With the nets over 0.65 ns taken as well, one round leaves 12 pins on
three nets at ss. No round adds a hold buffer, since hold passes without
one; the only cells added are the path buffers and diodes.

The second round of the last trial took 34 nets and 42 buffers and again
left 12 pins at ss, on one net that it had routed again beside a new
buffer (its route went from met3 and met4 to 604 um of met1 and 711 um of
met2). A third round took 12 nets and left 5 pins on one net again at
0.77 ns. Each round routes again the nets beside its new cells, and a few
of them come out longer, so each round takes the nets that the one before
pushed over. The flow runs three rounds.

A review of eco_paths.py found that the span and the load count were
tested on each branch alone, so a region where branches join could drive
several times either (a 16-load net kept its driver alone through three
rounds); the joined region is now tested. A net with a port in the
near-limit list is now left as it is instead of stopping the round, and
the paths stage's recipe no longer breaks its FLOW_IN over a line.

The clean-checkout run with these three rounds is runs/signoff09: 261, 69,
34 and 0 pins over the transition limit at ss after detailed routing and
after each round, and no capacitance pin after the first.
