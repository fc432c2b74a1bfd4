=================================================
signoff10: ECO rounds with held pin patches
=================================================

The shorts of runs/signoff09 each paired a net that a round routed again
with a held net whose wire was unchanged. The held nets were copied into
special wires from their path shapes, and those leave out the patches
(RECT entries) that a route adds at a pin. _03814_ carries a met1 patch
from (1249.145, 1110.880) to (1249.485, 1111.020) um, and the short with
u_layer_engine.u_check_state.read_data[2] lay at (1249.457, 1110.950) um,
inside it. flow/eco.tcl now holds every patch from its four offsets in the
wire (4,140 patches on the runs/signoff08 layout, all decoded).

The fix (commit 76ed4de) was pulled into the clone of runs/signoff09, and
``make signoff SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record`` went on from the
first ECO round, since every stage before it has the same inputs. The
verdict was::

   SIGNOFF FAIL addax_ldpc (not signed off): 27 passed; failed: clocks,
   electrical, rebuilt

routing, drc and lvs pass. electrical failed only on its pending row, with
every item passing; the row is removed. rebuilt failed on the hand-off views
of runs/signoff08, which are replaced by this run's. clocks failed on the
clock-pin slew at tt:

.. code-block:: text

   fail slew/func/tt_025C_1v80: 168.05 ps (at most 150),
        u_layer_engine.u_check_state.read_data[44]$_DFFE_PP_/CLK; 9 of 6988 pins over

Those pins hang on clknet_leaf_15_core_clk_regs, which the first round
routed again because a new buffer stands beside its wire: 515 um (472 um of
met1) before, 708 um after. The rounds route again every net with a shape
on li1 to met2 within 0.5 um of a new cell, clock leaf nets included.

==========================  =============  ==========  ==========  ==========
Figure (flow's reports)     6_2_routed     round 1     round 2     round 3
==========================  =============  ==========  ==========  ==========
Nets buffered               -              152         33          16
Buffers added               -              226         39          24
Nets routed again           -              1,975       505         246
Setup WNS at ss             +0.102 ns      +0.117 ns   +0.115 ns   +0.116 ns
Hold WNS at ss / tt / ff    +0.251 /       +0.251 /    +0.250 /    +0.250 /
                            +0.089 /       +0.090 /    +0.089 /    +0.089 /
                            +0.028 ns      +0.028 ns   +0.028 ns   +0.027 ns
Transition over, ss         261 pins       69          0           0
Transition over, tt / ff    42 / 33        0 / 0       0 / 0       0 / 0
Capacitance over, ss/tt/ff  7 / 6 / 5      0 / 0 / 0   0 / 0 / 0   0 / 0 / 0
==========================  =============  ==========  ==========  ==========

No round adds a hold buffer, since hold passes without one; the cells
added are the 289 path buffers (4,339 um2) and diodes. The sign-off's
figures: setup +0.116 ns, hold +0.027 ns (ff), port skew 0.466 ns, power
133.6 mW on the bench workload, 486,298 um2 of cells.

Own checks: scan_enable now passes (worst 0.644 ns, delay 7.26 ns against
23.2 ns), and so do scan_shift, four_state, sdc_derate and the hand-off
checks. clock_transition fails with 18 pins on 3 nets (worst 0.573 ns on
the snapshot trunk that the antenna repair moved to met1 and met2), and
clock_routing with 888 pieces and vias, as in runs/signoff08. The worst
paths of each group were not excerpted for this run; the flow's reports
after each round are in runs/excerpts/signoff10.txt.

Next: keep clock leaf nets out of the nets that a round routes again (or
keep new buffers off their wires), and check a round's result for shorts
and spacing against held nets in the flow itself.
