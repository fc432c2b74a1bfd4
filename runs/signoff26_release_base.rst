==============================================================
signoff26: the release 1.3 base signed off
==============================================================

The first clean-checkout run of the release 1.3 base that ends in SIGNOFF
PASS: the spare flops and registers of runs/signoff25, and the ECO rounds
with the detour step of commit e78db8b.

Run
===

A fresh clone of commit e78db8b with an empty build folder ran ``make
final clock-tree route-reports eco-reports handoff spare-report
spare-picture final-pictures`` at eight threads from 04:45 to 05:46, took
the new hand-off views into its handoff/ and ran ``make signoff
SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record``. While the flow ran, the clone was
moved to commit 29a2406, which empties signoff/pending and changes only
documents and run records, none of them an input of a flow stage. The
sign-off and the project's checks therefore ran at 29a2406 on the layout
that e78db8b builds.

The first ECO round found the two detours of runs/signoff25 and routed
them again from global routing::

   eco_paths: net1898 routed 2235 um against a 477 um box on a setup path, routed again
   eco_paths: net4337 routed 2238 um against a 599 um box on a setup path, routed again
   eco_paths: 75 nets on setup paths below 0.1 ns, 2 detours
   eco: 2 detoured nets routed again from global routing

The flow's extracted reports after routing and each ECO round::

   Stage       Setup WNS ss  Hold WNS ss / ff   Transition pins over (ss / tt / ff)   ECO cells (buffers, resized)
   6_2_routed  -0.574 ns     +0.249 / +0.027    153 / 23 / 14                        -
   6_3_eco     +0.122 ns     +0.253 / +0.026     43 / 7 / 2                          742 (165, 79)
   6_4_eco     +0.113 ns     +0.255 / +0.027     10 / 5 / 0                          182 (49, 19)
   6_5_eco     +0.109 ns     +0.255 / +0.027      0                                   26 (19, 3)
   6_6_eco     +0.109 ns     +0.255 / +0.027      0                                    8 (2, 1)

No later round found a net on a path below 0.1 ns.

Sign-off
========

::

   PASS  slack        45 of 45 items passed, 184 s
   PASS  clocks       16 of 16 items passed, 297 s
   PASS  drc          3 of 3 items passed, 1210 s
   SIGNOFF PASS addax_ldpc: 30 passed; not applicable: frozen, levels, faults, record

Every item passed, and so did every project check: scan shift through the
eight chains (1,000 or 1,001 flops in each core_clk chain, 117 in the
cfg_clk chain), four-state, clock routing, clock transition (worst
0.364 ns), scan enable, the LEF abstract and Liberty model checks (704
arcs, worst 4.7 ps) and the spare report. The worst setup path at ss is
the layer schedule's syndrome_mode to interval[9], as in runs/signoff23.
runs/excerpts/signoff26.txt holds the verdict lines and the checks'
summaries, and runs/signoff.csv was written by this run.

Figures
=======

The figures against release 1.2 (runs/signoff22) are listed below, from
the sign-off's report, scripts/physical_figures.py,
scripts/clock_transition.py and scripts/spare_report.py.

==========================================  ====================  ====================
Figure                                      runs/signoff22 (1.2)  runs/signoff26 (1.3)
==========================================  ====================  ====================
Setup at ss / tt / ff                       +0.406 / +2.564 /     +0.109 / +2.574 /
                                            +3.173 ns             +3.176 ns
Hold at ss / tt / ff                        +0.110 / +0.057 /     +0.255 / +0.092 /
                                            +0.012 ns             +0.027 ns
Port skew (clocks check)                    0.195 ns              0.198 ns
Clock-pin slew at tt (clocks check)         147.8 ps              127.4 ps
Worst clock pin at ss (clock_transition)    0.385 ns              0.364 ns
core_clk insertion at ss, registers         3.473 to 4.163 ns,    3.666 to 4.139 ns,
                                            mean 3.970 ns         mean 3.943 ns
core_clk levels                             13                    12
Skew, registers that exchange data          0.624 ns              0.325 ns
(physical_figures.py)
Skew, register to macro (same script)       0.754 ns              0.599 ns
Starting / placed utilization               44.69% / 48.53%       44.66% / 48.62%
Cell area                                   481,430 um2           487,086 um2
Power on the bench workload                 134.2 mW              134.8 mW
Static IR drop                              0.117%                0.117%
Spare groups                                none                  66, 1,056 cells,
                                                                  8,695 um2
==========================================  ====================  ====================

The setup margin at ss fell from +0.406 to +0.109 ns on the layer
schedule path, a path of wire buffers that the RTL change's new placement
produced (runs/signoff23); the hold margin at ff rose from +12 to +27 ps.
The skew between registers that exchange data fell from 0.624 to
0.325 ns (0.621 ns in runs/signoff23, before the registers on upper tree
nets were moved to leaves); how much of the fall each change gave was not
measured apart.
