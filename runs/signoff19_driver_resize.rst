==============================================================
signoff19: trunks without obstructions, resized ECO drivers
==============================================================

The clean-checkout run of the three changes that runs/signoff18 called
for (commit 98a42e2): global routing without the trunk obstructions, a
buffer for every macro clock pin far from its leaf, and ECO rounds that
resize a weak driver instead of buffering it again.

Run
===

A fresh clone of commit 98a42e2 with an empty build folder ran ``make
final clock-tree route-reports eco-reports handoff`` at the flow's eight
threads (14:18 to 15:28), then the new hand-off views were copied into the
clone's handoff/ and ``make signoff SIGNOFF_JOBS=10
SIGNOFF_FLAGS=--record`` ran the sign-off command and the project's checks
on the same build (to 16:21). The clone's signoff/pending still held the
three rows of runs/signoff18.

Changes and causes
==================

Setup. In runs/signoff18 one net from the channel east of cstate1 into the
cstate strip was planned round cstate1 by global routing, which took the
held trunks' met3 and met4 wires as obstructions. Global routing now runs
without them, as in trial t1 of runs/cts08; the ECO rounds keep them.

Clock-pin slew at tt. The four registers over 150 ps shared a leaf with
post1's write-port clock pin 570 um away. A write-only port now takes the
leaf of the registers that drive its inputs where that leaf is free, and
every macro clock pin more than 250 um from its leaf buffer gets a buffer
of its own beside that leaf buffer (15 buffers, 4 before).

Transition at ss. The six pins over 0.75 ns were the output of an
a2111oi_0 (_39337_), which gave 0.667 ns at 6_2 and 1.33 ns into the
single buf_8 that round 1 put at its pin; every later round put another
buf_8 in front of the last. flow/eco_paths.py now gives a logic driver
that is listed over a limit at its own pin the next size of its cell
(strength 2 at least), and keeps a buffer at its pin only on a route over
100 um. Tried on the round-4 input of runs/signoff18 first: 4 drivers
resized, the round routed with 0 violations.

Flow reports
============

The flow's extracted reports after routing and after each ECO round::

   Stage       Setup WNS ss  Hold WNS ss / ff   Transition pins over   ECO cells (buffers, resized)
   6_2_routed  +0.388 ns     +0.105 / +0.009    223 ss, 61 tt          -
   6_3_eco     +0.417 ns     +0.109 / +0.010     20 ss,  0 tt          738 (168, 78)
   6_4_eco     +0.413 ns     +0.107 / +0.010     20 ss,  0 tt          219 (29, 23)
   6_5_eco     +0.413 ns     +0.108 / +0.010      0                     81 (6, 3)
   6_6_eco     +0.413 ns     +0.108 / +0.010      0                      0

Trunk stage and routing::

   clock_route: 216 trunks, 0 unrouted, 0 violations, 0 antenna nets
   trunks_transition.rpt  clock_transition: PASS, 0 of 1042 clock pins on 0 of 216 nets over 0.40 ns, worst 0.285 ns
   trunk wires: 216 trunks as in 5_2_trunks.digest      (6_1, 6_2 and every ECO round)

Strip congestion after global routing and its repair
(scripts/strip_congestion.py on 6_1_global)::

   runs/signoff19  met1 92.2%  met2 62.4%  met3 81.0%  met4 33.7%  no overflow
                   free east-west tracks on met1+met3: narrowest 2, mean 77.2
                   detoured data nets 21, 24995 um over their pin spread
   runs/signoff18  met1 92.9%  met2 62.5%  met3 82.0%  met4 35.2%  no overflow
                   free east-west tracks on met1+met3: narrowest 8, mean 71.7
                   detoured data nets 23, 31591 um over their pin spread

Results
=======

The sign-off command::

   PASS  rebuilt      3 of 3 items passed
   FAIL  electrical   19 of 20 items passed
           fail pending/*: nothing fails under the pending row addax_ldpc:electrical: remove the row
   FAIL  slack        45 of 46 items passed
           fail pending/*: nothing fails under the pending row addax_ldpc:slack: remove the row
   FAIL  clocks       16 of 17 items passed
           fail pending/*: nothing fails under the pending row addax_ldpc:clocks: remove the row
   SIGNOFF FAIL addax_ldpc (not signed off): 27 passed; failed: slack, clocks, electrical; not applicable: frozen, levels, faults, record

Every item of the command passed apart from the three stale pending rows:
setup +0.413 ns at ss, hold +0.010 ns at ff, no slew or capacitance miss
at any corner, the clock-pin slew at tt 140.8 ps, and rebuilt with
the run's own views.

The project's checks passed apart from one::

   clock_routing: PASS, 0 pieces and vias off met3 and met4 beyond the 2 um pin access
   clock_transition: FAIL, 7 of 8803 clock pins on 7 of 865 nets over 0.40 ns, worst 0.522 ns (rise)
     at u_frame_engine.u_snapshot_memory.snap1.u_macro/clk1 on clknet_core_clk_macro_8

The seven pins are macro clock pins, each alone on the net of a new
clkbuf_8 beside a leaf buffer, with 582 to 800 um of wire to the macro.
With the 15 buffers changed to clkbuf_16 in place, on the same layout and
the hand-off SPEF at ss, the worst of those pins is 0.379 ns (0.522 before)
and every other is under 0.33 ns. Commit 2c66b45 makes the macro buffer a
clkbuf_16; runs/signoff20 is its clean-checkout run.

Figures
=======

=============================================  ==================  ==================
Figure                                         runs/signoff19      runs/signoff18
=============================================  ==================  ==================
Setup WNS at ss (sign-off)                     +0.413 ns           -0.294 ns (2)
Hold WNS at ff (sign-off)                      +0.010 ns           +0.010 ns
Port skew (clocks check)                       0.194 ns            0.213 ns
Transition pins over 0.75 ns at ss             0                   6
Clock-pin slew at tt (clocks check)            140.8 ps            151.2 ps (4)
Clock pins over 0.40 ns at ss                  7 (worst 0.522 ns)  0 (worst 0.352 ns)
Trunk pieces off met3 and met4                 0                   0
core_clk levels from the pin                   13                  12
Insertion delay at ss, registers               3.435 to 4.129 ns   3.410 to 4.142 ns
Insertion delay at ss, macro clock pins        3.808 to 4.530 ns   3.66 to 4.40 ns
Skew, registers that exchange data             0.634 ns            0.589 ns
Power on the bench workload                    134.16 mW           134.07 mW
Cell area (sign-off figure)                    480,920 um2         481,709 um2
=============================================  ==================  ==================

Not checked
===========

The run's sign-off verdict carries the stale pending rows, so it is not a
pass. The clkbuf_16 figure above comes from swapping the cells in the
timer on this layout, not from a layout with those cells.
