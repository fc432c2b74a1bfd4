==============================================================
signoff25: spare flops beside directly clocked registers
==============================================================

The fourth attempt on the clock-pin slew at tt of runs/signoff23, this
time in the placement of the spare flops (commit 190f390). The slew
passed with 127.4 ps. The run then missed setup at ss on one path whose
net global routing had sent round cstate1.

Cause
=====

The sign-off's tt pin table of runs/signoff23 (timing/func/tt_025C_1v80/
sta.tsv) showed two causes, not one:

- Two spare flops of spare_x06_y07 (159.8 ps) stood in the north strip by
  snap0, where every register is behind a snapshot clock gate. 17 of the
  66 groups had no register that core_clk clocks directly within 60 um,
  the builder's cluster diameter, so their flops hung on leaves of up to
  829 um.
- check_parity of lane 10 (155.8 ps) was a register that the tree builder
  had left alone on the net above eight leaf buffers, one stage early and
  170 um from its driver. Fourteen registers sat on such nets.

Commit 190f390 places the two flops of those 17 groups in a row of their
own beside the nearest directly clocked register (1.9 to 8.4 um from
it, up to 542 um from the rest of the group), and moves each register on
an upper tree net to the leaf whose buffer stands nearest to it. On the
same global placement, the clock-pin slew at tt estimated at the clock
stage (placement wires on met1 and met2) fell from 185 ps to 123 ps, and
the region skew at ss from 0.650 to 0.430 ns in the lane region and
0.507 to 0.075 ns in the south row (reports/clock_regions.rpt).

The commit also frees the dont_touch nets around every antenna repair of
the flow (ODB-0373 on a revision net stopped an ECO round in
runs/signoff24; shown on the runs/signoff23 database: the connect fails
with the flag and passes without it), and has the metal-only ECO stage set
the release's dont_touch marks again on its result, since its DEF session
loses them.

Run
===

A fresh clone of commit 190f390 with an empty build folder ran the flow
and ``make signoff SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record`` at eight
threads, 03:35 to 05:34, the rehearsal ECO included. The spare report passed: 66 groups, 17 with
their flops apart, every register within 143.2 um of a group, the
farthest spare flop 65.4 um from a directly clocked register. The new
check of the report (a spare flop more than twice SPARE_FLOP_REACH from
every such register) was seen to fail on the runs/signoff23 database::

   spare flop farthest from one       534.0 um   (spare_x05_y07_flop_0)
   FAIL  spare flop spare_x05_y07_flop_0 stands 534.0 um from every register on the ungated tree, more than 120 um

The sign-off::

   FAIL  slack        44 of 45 items passed, 198 s
           fail setup/func/ss_100C_1v60: -0.75414 ns (at least 0), u_frame_engine.u_posterior_loader.from_snapshot$_DFFE_PN0P_/Q to u_frame_engine.u_posterior_loader.post_wr_data[36]$_DFFE_PP_/D; 9 of 14612 endpoints miss, by 2.971 ns in all
   FAIL  clocks       16 of 17 items passed, 329 s
           fail pending/slew/*/tt_025C_1v80: nothing fails under the pending row addax_ldpc:clocks:slew/*/tt_025C_1v80: remove the row
   SIGNOFF FAIL addax_ldpc (not signed off): 28 passed; failed: slack, clocks; not applicable: frozen, levels, faults, record

The clocks item fails only because the pending row no longer covers a
miss: the worst register clock pin at tt is 127.39 ps
(u_llr_input.frame_received), 0 of 7,121 pins over. Every other item
passed.

Setup miss
==========

The nine endpoints share one startpoint, from_snapshot in the lane region.
Its path runs west to a fanout-tree buffer at x 786 um and back east
through the cstate strip, and two of its nets were routed round cstate1::

   net1898  wire1906 (1216.7, 1033.6) -> wire1905 (1494.5, 832.3)
            runs/signoff23  569 um      runs/signoff25  2,235 um, 969 um of it on met1
   net4337  wire4345 (1522.6, 851.4) -> wire4344 (1125.6, 1011.8)
            runs/signoff25  2,238 um against a 599 um box

Global routing had planned the detours (the guides of net1898 reach
x 724 um and y 531 um). After routing, setup was -0.574 ns at ss; the
first ECO round then buffered the detoured nets along their routes, which
kept the detours, and setup stayed at -0.754 ns after the fourth round.
In runs/signoff23 the same path had +2.0 ns.

The channel east of cstate1 holds more trunk wire than in runs/signoff23
(473 against 222 um of met4 between x 1,440 and 1,540 um), since the lane
tree's nets there changed with the moved registers, but the signal global
route does not take the trunks as obstructions, and the initial overflow
of that route, gcell by gcell, was about the same in both runs. The cause
of the detour was therefore not traced further. The net was routed again
alone from global routing in an ECO session on the routed database of
this run, and took the direct way (483 um).

Commit e78db8b makes that a step of the ECO rounds: a net on a setup path
of the extracted reports with less than 0.1 ns of slack at ss, routed more
than twice its box and 500 um beyond it, is routed again from global
routing on, once, and is not buffered in that round. A trial of the first
round with the step, at four threads on the routed database of this run,
found the two nets and routed them in 553 and 609 um. The layout with the
step is runs/signoff26.

Figures
=======

======================================  ===============  ===============
Figure                                  runs/signoff23   runs/signoff25
======================================  ===============  ===============
Clock-pin slew at tt, registers         159.8 ps         127.4 ps
Skew, registers that exchange data      0.621 ns         0.485 ns
Port skew (clocks check)                0.207 ns         0.199 ns
Setup at ss                             +0.126 ns        -0.754 ns
Hold at ss / tt / ff                    +0.201 / +0.059  +0.253 / +0.098
                                        / +0.016 ns      / +0.031 ns
Cell area                               490,049 um2      487,650 um2
Power                                   135.3 mW         134.8 mW
======================================  ===============  ===============

Every project check passed on this layout (scan shift through the eight
chains, four-state, clock routing, clock transition with 0.374 ns at worst,
scan enable, the hand-off view checks and the spare report). The rehearsal
ECO applied to this layout (ECO METAL PASS, 9 spare cells, 22 nets, and
1,080 dont_touch marks of the release set again) passed frozen, equiv and
gatesim in its own sign-off, which failed on the base layout's setup miss
and its own stale pending row, as the base did.
