=================================================
signoff14: capacitance list and a fourth ECO round
=================================================

runs/signoff13 left electrical open on four pins over 0.75 ns at ss and
one SRAM read pin over its capacitance limit. Two causes were found in
the flow's own view of that layout.

- The flow's reports never showed the capacitance miss. On the
  6_5_eco database with its extracted SPEF, ``report_check_types
  -max_capacitance -violators`` listed nothing and the timer's violation
  count was 0, while the same command without ``-violators`` listed
  u_cstate1 dout1[26] at 27.82 fF against 27.56 fF (VIOLATED), as the
  sign-off did. The ECO rounds read only the violator lists, so they never
  buffered that net.
- The four transition misses lay on two nets of third-round buffers
  (eco_path_net_282 and 283), 1.26 to 1.39 mm long with 470 to 670 um of
  met1. Their routes run along the halo of cstate0 in the strip between
  cstate0 and cstate1 (y about 1,140 um), and flow/eco_paths.py took no
  buffer site in a halo, so a 600 um stretch got no buffer.

Changes
=======

Commit 960542a:

- flow/report_extracted.tcl reads capacitance from the list of every
  driver pin (about 37,000 lines a corner, each line parsed or the
  report fails), counts the misses from it, and writes a near list of the
  pins over 95% of their limit (ECO_PATH_CAP_SHARE), which the rounds
  read with the near-transition list.
- flow/eco_paths.py takes a buffer site at any route node that is not on
  a macro itself. A node in a halo gets its buffer at the halo's edge.
- A fourth ECO round (6_6_eco) runs before fill, which becomes
  6_7_filled.

Commit a3c31a4 carries the hand-off models of this layout and drops the
electrical row from signoff/pending.

Run
===

A clone of the runs/signoff13 build went on with ``make signoff
SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record`` at 960542a. Every stage up to
the extraction of 6_2_routed kept its inputs, so the run began with the
reports of detailed routing. That first sign-off ended::

   SIGNOFF FAIL addax_ldpc (not signed off): 28 passed; failed: electrical,
   rebuilt; not applicable: frozen, levels, faults, record

electrical failed only because nothing was left under its pending row,
and rebuilt only on the committed models of runs/signoff13. With both
renewed (a3c31a4), the sign-off ran again on the same build, with no
flow stage repeated::

   SIGNOFF PASS addax_ldpc: 30 passed; not applicable: frozen, levels,
   faults, record

runs/signoff.csv is recorded from that second run.

The flow's reports after each round are listed below.

==========================  ==========  ==========  ==========  ==========  ==========
Figure (flow's reports)     6_2_routed  round 1     round 2     round 3     round 4
==========================  ==========  ==========  ==========  ==========  ==========
Nets buffered               -           154         31          8           3
Buffers added               -           235         43          9           5
Setup WNS at ss             +0.102 ns   +0.119 ns   +0.119 ns   +0.118 ns   +0.119 ns
Hold WNS at ss / tt / ff    +0.251 /    +0.250 /    +0.248 /    +0.248 /    +0.248 /
                            +0.089 /    +0.089 /    +0.088 /    +0.088 /    +0.088 /
                            +0.028 ns   +0.027 ns   +0.027 ns   +0.027 ns   +0.027 ns
Transition over, ss         261 pins    65          49          0           0
Transition over, tt / ff    42 / 33     1 / 0       0 / 0       0 / 0       0 / 0
Capacitance over, ss        7           0           0           0           0
==========================  ==========  ==========  ==========  ==========  ==========

Each round routed no clock leaf net again and ended with 0 router
violations, 0 open nets, 0 changed held nets and 0 antenna nets. Round 4
buffered only nets on the near lists; the misses were gone after round 3.

Sign-off figures against runs/signoff13 are listed below.

==================================  ==============  ==============
Figure                              runs/signoff13  runs/signoff14
==================================  ==============  ==============
Verdict                             FAIL            PASS
Setup WNS at ss                     +0.110 ns       +0.119 ns
Hold WNS at ss / tt / ff            +0.246 /        +0.248 /
                                    +0.087 /        +0.088 /
                                    +0.024 ns       +0.027 ns
Port skew                           0.467 ns        0.460 ns
Clock-pin slew at tt                139.06 ps       139.09 ps
Transition over at ss               4 pins          0
Capacitance over at ss              1 pin           0
ECO buffers                         284             292
Cell area                           486,558 um2     486,663 um2
Wire length                         2.869 m         2.871 m
Static IR drop                      0.117%          0.117%
Power on the bench workload         133.6 mW        133.6 mW
==================================  ==============  ==============

Own checks: scan_shift, four_state, sdc_derate, scan_enable (worst
0.645 ns, delay 7.27 ns against 23.2 ns) and the hand-off checks pass.
clock_routing fails on 888 pieces and vias and clock_transition on 18 of
8,753 clock pins on 3 nets over 0.40 ns (worst 0.583 ns on clknet_1_0_0
of the snapshot clock); the clock nets are those of runs/signoff13, since
no round routes them. Insertion delay at ss is 4.042 to 5.000 ns (mean
4.506 ns), and the worst skew between registers that exchange data is
0.645 ns (scripts/physical_figures.py). The verdict lines, own checks'
summaries, flow reports and round logs are in runs/excerpts/signoff14.txt,
and the worst paths at ss and ff in runs/excerpts/signoff14_paths.txt.

Not checked: the layout was not run again from a clean checkout, since
every stage before the rounds has the inputs of runs/signoff13 (and of
runs/signoff10, whose clean clone built them). Why the timer's violator
list leaves out the SRAM pin was not traced in its source.
