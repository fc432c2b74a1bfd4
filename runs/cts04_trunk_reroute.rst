=================================================
cts04: clock nets over 0.40 ns and trunks routed again
=================================================

Three clock nets of the snapshot datapath clock were over 0.40 ns at ss in
runs/signoff08 (scripts/clock_transition.py, worst 0.548 ns). Two causes
were found on that layout.

The worst net, clknet_1_0_0 of the snapshot clock, was routed on met3 and
met4 by the first detailed route (6_2_detailed: 696 um of met3, 639 um of
met4, 20 um of met2). The antenna passes after detailed routing gave it a
diode and routed it again through the global router, which put it on met1
and met2 (646 um and 509 um). Between 6_2_detailed and 6_2_routed six
clock nets changed their guides, three of them trunks
(clknet_1_0_0 of the snapshot clock, clknet_4_3_0_core_clk_regs and
clknet_core_clk_repeater4736). The antenna repair at global routing does
the same: clknet_core_clk_repeater4729, the second worst net of
scripts/clock_routing.py, carries a repair diode from that stage and
393 um of met1 guides.

The other two nets (clknet_clock_clone_33 and 34) stay on met3 and met4
but are 1.7 to 2.0 mm long, since their loads lie by snap0, by snap1 and in
the lane region; a clkbuf_16 drives them to 0.50 to 0.52 ns on the
extracted wires.

Trials
======

Both trials ran from the 4_3_placed database of runs/signoff08 through
detailed routing at six threads, with the flow's extracted reports and
scripts/clock_transition.py on the result.

===================================  ==============  ===================  ==========================
Figure                               runs/signoff08  CTS_MAX_WIRE 1000    diode at every trunk input
                                                     (ck5)                (ck6)
===================================  ==============  ===================  ==========================
Layout                               -               identical to         760 trunk diodes
                                                     signoff08
Clock nets over 0.40 ns at ss        3 (0.548 ns)    3 (0.548 ns)         4 (0.517 ns)
Setup WNS at ss                      +0.102 ns       +0.102 ns            -0.161 ns
Hold WNS at ff                       +0.028 ns       +0.028 ns            +0.020 ns
Transition over at ss (pins)         261             261                  130
===================================  ==============  ===================  ==========================

repair_clock_nets splits only the wire from the clock pin to the first
buffer, so the lower limit left every tree net as it was and the database
came out byte for byte the same. A diode at every trunk input was meant to
keep each trunk under the antenna rule, so that no pass after routing
would route one again; clknet_1_0_0 still got a repair diode and the long
clone nets were unchanged, so the worst clock net improved only by 31 ps
while setup and hold at ff got worse. Neither change is in the flow; the
clock stage's comment on repair_clock_nets is corrected.

In the trial with the trunk diodes, six trunks still got a repair diode
at global routing (clknet_1_0_0 of the snapshot clock among them) and were
routed again there. Of the 888 pieces off met3 and met4 in runs/signoff08,
324 lie on the 36 trunks that carry a repair diode, and those include the
three worst nets. A third trial (ck7) therefore kept every trunk out of
both antenna repairs, by making the trunks special nets for the length of
each repair, on top of the diodes at the trunk inputs. The global router
then stopped in the repair at global routing::

   [WARNING GRT-0243] Unable to repair antennas on net with diodes.
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

so the trial gave no routed database. The three attempts on the trunk
layers (the rule before global routing in runs/signoff06, gate drivers in
runs/signoff08, and this one) have missed, and the clock_routing row stays
pending with the runs/signoff08 figure.

The clock_transition row of signoff/pending stands. A fix needs the
snapshot clock's clones split by region (snap0, snap1, lane region), and
the antenna passes after routing kept off the trunks with their diodes
found some other way.
