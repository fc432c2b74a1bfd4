=================================================
signoff08: clean-checkout run with our own clock top
=================================================

A fresh clone of commit 899b2f6 ran ``make signoff SIGNOFF_JOBS=10
SIGNOFF_FLAGS=--record`` at eight flow threads, with the clock top of
runs/cts03, a third antenna round after detailed routing and the
hand-off models' mux arcs written by input edge. Synthesis to the GDS took
37 min (05:21 to 05:58), the extracted reports and the hand-off views
8 min, and the sign-off 23 min (drc 1,389 s). runs/signoff.csv is recorded
from this run, and handoff/ holds its views.

The verdict was::

   SIGNOFF FAIL addax_ldpc (not signed off): 26 passed; failed: slack,
   clocks, rebuilt; open: electrical

slack and clocks failed only on their pending rows, with nothing failing
under them: setup and hold pass at every corner in both modes, and port
skew and the clock-pin slew at tt pass. rebuilt failed because the
committed hand-off views were those of runs/signoff06; they are committed
from this run. electrical is the one open sign-off check.

========================================  ============================  ============================
Figure                                    runs/signoff07 (df9c540)      runs/signoff08 (899b2f6)
========================================  ============================  ============================
Setup WNS, func ss_100C_1v60              -0.149 ns, 9 endpoints        +0.102 ns
Hold WNS, ss / tt / ff                    pass / -0.035 / -0.088 ns     +0.251 / +0.089 / +0.028 ns
Port skew at ss                           0.743 ns                      0.459 ns
Clock-pin slew at tt                      253 ps, 17 pins over          137 ps, pass
Register clock arrival at ss (mean)       5.10 to 6.75 ns (5.95)        4.05 to 5.00 ns (4.51)
Worst skew, registers that exchange data  1.380 ns                      0.654 ns
Clock pins over 0.40 ns at ss             117 on 11 nets, 1.208 ns      14 on 3 nets, 0.548 ns
Trunk wire off met3/met4, met1 / met2     1,748 / 2,143 um              1,852 / 2,761 um
Antenna nets                              1                             0
Transition over 0.75 ns at ss / tt / ff   321 / 27 / 7 pins             261 / 42 / 33 pins
Capacitance over at ss                    17 pins (197.5 fF)            7 pins (479.8 fF on a 365 fF pin)
Scan-enable tree, worst transition        0.719 ns, pass                0.790 ns, 2 pins over
Liberty model check                       2 arcs, 49.3 ps               pass, 4.5 ps
Power on the bench workload               133.3 mW                      133.4 mW
========================================  ============================  ============================

The tree of this layout has 14 levels from the pin (three entry buffers,
the root, branch and repeater buffers, the gate drivers and delay cells,
and the builder's levels below them). scripts/clock_tree_report.py puts
its registers at 4.046 to 5.003 ns at ss on the extracted wires without
derates, against 5.104 to 6.747 ns in runs/signoff07.

The electrical misses are 45 nets at ss. The worst are again repair
buffers' nets round the cstate macros that carry many diodes (net3671:
2,159 um, 51 diodes; net3235: 1,184 um, 684 um of it on met2, 25 diodes).
The flow's own global-route estimate after the antenna repair already saw
161 pins over the limit, but nothing repairs after that repair, and its
wire model is kinder than the extraction: at 6_1_global the estimate gave
0.657 ns at macro_input_146/A, where the extraction gives 2.0 ns.

The two scan-enable pins over 0.75 ns (0.790 ns at tree_scan_en_0_95_buffer/A)
are the same kind of net; the tree's delay, 6.71 ns against 23.1 ns, still
passes.

Own checks: sdc_derate, scan_shift, four_state and the Liberty model check
passed; clock_routing (888 pieces and vias off met3 and met4), clock_transition
(14 pins on 3 nets, worst 0.548 ns on the snapshot datapath trunk) and
scan_enable failed. The lines are in runs/excerpts/signoff08.txt and the
worst paths in runs/excerpts/signoff08_paths.txt.
