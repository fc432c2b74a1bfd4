=================================================
signoff13: ECO rounds with the clock keep-out
=================================================

The ECO rounds now keep every clock net as it is routed: fixed fill cells
hold the free sites beside the clock wires while new buffers and diodes
are placed (runs/cts05). The flow is that of runs/signoff10 plus this
change (commit bf4f06c, with the pending rows of commit 314f692). A clone
of the runs/signoff10 build went on with ``make signoff SIGNOFF_JOBS=10
SIGNOFF_FLAGS=--record`` from the first ECO round, since every stage
before it has the same inputs; runs/signoff11 and signoff12, which carried
the trunk guides, are described in runs/cts05. The verdict was::

   SIGNOFF FAIL addax_ldpc (not signed off): 28 passed; failed: rebuilt;
   open: electrical; not applicable: frozen, levels, faults, record

clocks passes in both modes at every corner, the tt clock-pin slew at
139.06 ps against 150 ps (168.05 ps in runs/signoff10). rebuilt failed only
on the hand-off Liberty models of runs/signoff10 (capacitances 0.1 fF
apart), which are replaced by this run's. electrical is open on its
pending row:

.. code-block:: text

   fail slew/func/ss_100C_1v60: 4 pins over; worst _41278_/A1 0.9222 ns (at most 0.75),
        _36814_/B 0.9217 ns (at most 0.75)
   fail capacitance/func/ss_100C_1v60: 1 pins over; worst
        u_layer_engine.u_check_state.u_cstate1.u_macro/dout1[26] 27.82 fF (at most 27.56)

The buffers of the rounds land elsewhere than in runs/signoff10, since the
sites beside clock wires are taken, and three rounds no longer bring the
transition misses at ss to zero:

==========================  =============  ==========  ==========  ==========
Figure (flow's reports)     6_2_routed     round 1     round 2     round 3
==========================  =============  ==========  ==========  ==========
Buffers added               -              226         44          14
Clock leaf nets routed      -              0           0           0
again
Setup WNS at ss             +0.102 ns      +0.108 ns   +0.110 ns   +0.110 ns
Hold WNS at ss / tt / ff    +0.251 /       +0.245 /    +0.246 /    +0.246 /
                            +0.089 /       +0.086 /    +0.087 /    +0.087 /
                            +0.028 ns      +0.025 ns   +0.024 ns   +0.024 ns
Transition over, ss         261 pins       92          43          4
Transition over, tt / ff    42 / 33        5 / 5       0 / 0       0 / 0
Capacitance over, ss        7              0           0           0
==========================  =============  ==========  ==========  ==========

The flow's reports saw no capacitance miss after round 3; the sign-off
finds cstate1 dout1[26] 0.26 fF over its limit.

Sign-off figures against runs/signoff10:

==================================  ==============  ==============
Figure                              runs/signoff10  runs/signoff13
==================================  ==============  ==============
Setup WNS at ss                     +0.116 ns       +0.110 ns
Hold WNS at ss / tt / ff            +0.250 /        +0.246 /
                                    +0.089 /        +0.087 /
                                    +0.027 ns       +0.024 ns
Port skew                           0.466 ns        0.467 ns
Clock-pin slew at tt                168.05 ps       139.06 ps
Transition over at ss               0               4 pins
Capacitance over at ss              0               1 pin
ECO buffers                         289             284
Cell area                           486,298 um2     486,558 um2
Power on the bench workload         133.6 mW        133.6 mW
==================================  ==============  ==============

Own checks: scan_shift, four_state, sdc_derate, scan_enable (worst
0.644 ns, delay 7.23 ns against 23.2 ns) and the hand-off checks pass.
clock_routing fails on 888 pieces and vias, and clock_transition on 18 of
8,753 clock pins on 3 nets over 0.40 ns (worst 0.593 ns on clknet_1_0_0 of
the snapshot clock), the same nets as before. Insertion delay at ss is
4.035 to 5.006 ns (mean 4.501 ns), and the worst skew between registers
that exchange data 0.652 ns. The worst paths were not excerpted for this
run; the verdict lines, the own checks' summaries and the flow's reports
after each round are in runs/excerpts/signoff13.txt.

Next: a fourth ECO round, or a keep-out that leaves the buffers' own
sites free, for the last transition misses; the trunk guides of runs/cts05
once the rounds handle diodes placed beside held nets after routing.
