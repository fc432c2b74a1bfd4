==========================================================
signoff29: second buffer at the unused ports' clock pins
==========================================================

runs/signoff28 missed the clock-net limit on one pin: clk1 of snap1, the
clock of an unused port (csb1 tied high), saw 0.505 ns at ss. Its wire ran
820 um from the clkbuf_16 beside its leaf buffer and ended, much of it on
met4, on the pin's 0.06 um2 of run-time gate area, so the antenna repairs
gave the net 121 diodes and it still broke the side-area rule after
detailed routing.

Fix
===

Commit 9f4ca0d changes the clock stage. A far macro clock pin still gets
a clkbuf_16 beside its leaf buffer, and the pin of an unused port (its chip
select driven by a tie cell) gets a second clkbuf_16 at the row nearest
the pin, where one lies within 250 um. The long wire then ends on a
buffer input of 0.852 um2, 14 times the pin's area, and, since every load
of that net is a buffer, the trunk rule and the trunk stage take it: it is
routed first on met3 and met4 at double width, its antenna checked there,
and held by every later stage. The stage log shows the two new buffers
and the two pins that have no row within reach::

   u_channel_buffer.u_chbuf0.u_macro/clk1 on clknet_2_0__leaf_clknet_core_clk_tap_north (no registers)
     buffer core_clk_macro_2 beside clkbuf_2_0__f_clknet_core_clk_tap_north
     no row within 250 um of the pin
   u_frame_engine.u_snapshot_memory.snap0.u_macro/clk1 on clknet_leaf_74_clknet_core_clk_tap_lane (no registers)
     buffer core_clk_macro_6 beside clkbuf_leaf_74_clknet_core_clk_tap_lane
     buffer core_clk_macro_pin_6 37 um from the pin
   u_frame_engine.u_snapshot_memory.snap1.u_macro/clk1 on clknet_leaf_237_clknet_core_clk_tap_lane (no registers)
     buffer core_clk_macro_8 beside clkbuf_leaf_237_clknet_core_clk_tap_lane
     buffer core_clk_macro_pin_8 35 um from the pin

The trunk rule went from 241 to 243 nets. A trial from the placed database of runs/signoff28 (runs.csv row
signoff29t) showed the trunk stage's checks passing, no diode on either
new net and no overflow after global routing, with the same global-route
slack as runs/signoff28, before the clean run started.

Run
===

A clean checkout of 9f4ca0d with an empty build folder ran every stage at
eight threads (17:40 to 20:18). The clone was then moved to 9e96b7e, which
changes only the specification and the README, took the new Liberty models
into handoff/ (the LEF abstract was unchanged), and ran ``make signoff
SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record``; make rebuilt no stage. The
rehearsal's layout was built beside the sign-off (runs/eco04).

The sign-off command passed::

   PASS  drc          3 of 3 items passed, 1780 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS addax_ldpc: 30 passed; not applicable: frozen, levels, faults, record

Every project check passed, clock_transition among them::

   clock_transition: PASS, 0 of 9047 clock pins on 0 of 914 nets over 0.40 ns, worst 0.340 ns (rise) at ANTENNA_24/DIODE on clknet_core_clk_branch_strip_34595

The unused ports' clock pins at ss (rise, from the same check's session)::

   Pin                   runs/signoff28           runs/signoff29
   snap1 clk1            0.505 ns (121 diodes)    0.078 ns (39 um, 0 diodes)
   snap0 clk1            below 0.40 ns            0.081 ns (39 um, 0 diodes)
   chbuf0 clk1           below 0.40 ns            0.299 ns (688 um, 0 diodes)
   chbuf1 clk1           below 0.40 ns            0.283 ns (781 um, 0 diodes)

The new trunks carry 673 and 686 um of wire with no diode.

Flow figures
============

The flow's extracted reports after routing and each ECO round::

   Stage       Setup WNS ss  Hold WNS ss / ff   Transition pins over (ss / tt / ff)   ECO cells (buffers, resized)
   6_2_routed  +0.171 ns     +0.293 / +0.038    307 / 26 / 0                          -
   6_3_eco     -0.003 ns     +0.290 / +0.025    259 / 31 / 13                         195, 87
   6_4_eco     +0.252 ns     +0.289 / +0.023     51 / 0 / 0                            85, 19
   6_5_eco     +0.253 ns     +0.290 / +0.024      3 / 0 / 0                            14, 6
   6_6_eco     +0.253 ns     +0.290 / +0.024      0                                     2, 2

The first ECO round's detailed route ended with three met1 shorts that
named a routed net (_07091_) and a held one (_07777_); flow/eco_round.sh
ran the round again with _07777_ routed from global routing on, and that
attempt was clean, which made the round about an hour long. It also ended
with one setup path at -3 ps into the output stream's chbuf_addr, and the
second round, which routed two detoured nets again from global routing,
left +0.252 ns.

Figures
=======

The sign-off and project figures against runs/signoff28::

   Figure                                  runs/signoff28   runs/signoff29
   Setup at ss                             +0.175 ns        +0.253 ns
   Hold at ss / tt / ff                    +0.291 / +0.091 / +0.023 ns   +0.290 / +0.092 / +0.024 ns
   Port skew (core_clk, ss)                0.231 ns         0.221 ns
   Clock-pin slew at tt                    128.4 ps         116.8 ps
   Worst clock pin at ss (own check)       0.505 ns (fail)  0.340 ns
   core_clk insertion at ss, registers     3.693 to 4.385   3.720 to 4.384 ns (mean 4.068)
   Register-to-register skew               0.507 ns         0.505 ns
   Tree levels                             13               14
   Cell area                               495,127 um2      494,637 um2
   Placed utilization                      48.75%           48.74%
   Power on the bench workload             135.7 mW         135.7 mW
   IR drop                                 0.117%           0.117% (2.1 mV)
   Spare groups                            69 (1,104 cells) 69 (1,104 cells), 143.3 um worst
   Scan chains                             1002/1001/1002/1001/1002/1001/1001/118   the same

The fourteenth level is the second buffer: the unused ports' pins are now
the deepest sinks (4.834 ns at ss), and the deepest registers are still 11
stages from the pin. The worst setup path runs from the syndrome unit's
layer register to the schedule's iteration_cycles[6], as before. The
worst hold at ff is a scan path into a check-state register, +24 ps.

Not checked
===========

The clone was moved from 9f4ca0d to 9e96b7e before the sign-off; that
commit touches no input of a flow stage. chbuf0 and chbuf1 stand at the
core's west edge, so their port-1 clock pins keep one buffer and about
700 um of wire on a pin of 0.06 um2. Both nets needed no diode in this run
and their pins are within the limit, but nothing in the flow keeps a
later run from the antenna repair that runs/signoff28 met. Timing and IR
figures that involve the SRAMs rest on their typical-only models and are
estimates.
