=================================================
signoff09: clean-checkout run with three ECO rounds
=================================================

A fresh clone of commit 4aa17f2 ran ``make signoff SIGNOFF_JOBS=10
SIGNOFF_FLAGS=--record`` at eight flow threads, with the three ECO rounds of
runs/route12 between detailed routing and fill. The first attempt stopped
at the first paths stage, whose recipe broke FLOW_IN over a line
(``env: 'build/flow/6_2_routed.odb': Permission denied``); the fix was
pulled into the clone and make went on from that stage. The layout up to
6_2_routed is byte for byte that of runs/signoff08.

The verdict was::

   SIGNOFF FAIL addax_ldpc (not signed off): 24 passed; failed: routing,
   drc, lvs, clocks, electrical, rebuilt

Every item of electrical passes; it failed only on its pending row, which
had nothing left under it. The rounds, on the flow's extracted reports:

==========================  =============  ==========  ==========  ==========
Figure                      6_2_routed     round 1     round 2     round 3
==========================  =============  ==========  ==========  ==========
Nets buffered               -              152         31          9
Buffers added               -              226         37          12
Nets routed again           -              1,975       512         167
Setup WNS at ss             +0.102 ns      +0.118 ns   +0.117 ns   +0.118 ns
Hold WNS at ss / tt / ff    +0.251 /       +0.251 /    +0.251 /    +0.249 /
                            +0.089 /       +0.090 /    +0.090 /    +0.088 /
                            +0.028 ns      +0.028 ns   +0.027 ns   +0.027 ns
Transition over, ss         261 pins       69          34          0
Transition over, tt / ff    42 / 33        0 / 0       0 / 0       0 / 0
Capacitance over, ss/tt/ff  7 / 6 / 5      0 / 0 / 0   0 / 0 / 0   0 / 0 / 0
==========================  =============  ==========  ==========  ==========

Each round checked its own routing and passed: 0 router violations, 0 open
nets, 0 changed untouched nets and 0 antenna nets. The sign-off found what
those checks cannot see:

.. code-block:: text

   FAIL  routing  fail rules/Metal_Spacing/met1: 13 ...
                  fail rules/Metal_Spacing/met3: 4 ...
                  fail shorts: 4 shorts: _03814_ to u_layer_engine.u_check_state.read_data[2]
                  on met1 at 1249.457 1110.950 um, _02130_ to net4108 on met1 ...
   FAIL  drc      fail rule/m1.2: 13 of 'm1.2 : min. m1 spacing : 0.14um' ...
                  fail rule/m3.2: 4 of 'm3.2 : min. m3 spacing : 0.3um' ...
   FAIL  lvs      fail shorts: 4 shorts ...
   FAIL  clocks   fail slew/func/tt_025C_1v80: 188.3 ps (at most 150),
                  u_layer_engine.u_check_state.read_data[44]$_DFFE_PP_/CLK; 11 of 6988 pins over

In each of the four shorts one net was routed again by a round and the
other was held with its wire unchanged, so the detailed router did not see
the held net's shape at those points, and it reports no violation against
a held net either. The tt clock-pin slew comes from clock leaf nets that
the first round routed again beside its new buffers. rebuilt failed
because the committed hand-off views are those of runs/signoff08.

Own checks on this layout: scan_enable passes (worst 0.645 ns);
clock_transition fails with 19 pins on 4 nets, worst 0.590 ns; clock_routing
fails with 888 pieces and vias, as before.

A layout with shorts cannot be handed off, so fill reads 6_2_routed again
and make eco runs the rounds on their own. The chain of the repository
therefore builds the layout of runs/signoff08, and runs/signoff.csv and
handoff/ stay as recorded from it. Before the rounds return to the chain,
the held nets must be visible to the router (or the rounds' results checked
for shorts and spacing by the flow), and clock leaf nets must stay out of
the nets routed again.

The cause was then found in the held nets' pin patches, and the rounds
went back into the chain with that fix (runs/signoff10).
