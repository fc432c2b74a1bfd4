==================================================================
signoff28: layout of the register port change, one clock pin over
==================================================================

A clean checkout of 90bfabd (the register port change of runs/rtl02 and the
tie-cell keep-out of runs/signoff27) with an empty build folder ran every
stage at eight threads. Before the sign-off the clone was moved to 6488605,
which adds only records and the rehearsal's change file, and the hand-off
Liberty models were copied into handoff/. make rebuilt no stage there.
``make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` then ran the sign-off
command, the project's checks and the rehearsal ECO (runs/eco03).

Result
======

The sign-off command passed::

   PASS  slack        45 of 45 items passed, 256 s
   PASS  clocks       16 of 16 items passed, 354 s
   PASS  crossings    7 of 7 items passed, 261 s
   PASS  drc          3 of 3 items passed, 1701 s
   SIGNOFF PASS addax_ldpc: 30 passed; not applicable: frozen, levels, faults, record

Every project check passed but one::

   clock_transition: FAIL, 1 of 9158 clock pins on 1 of 912 nets over 0.40 ns, worst 0.505 ns (rise) at u_frame_engine.u_snapshot_memory.snap1.u_macro/clk1 on clknet_core_clk_macro_8

The crossings check passed with the acknowledge synchronizer that resets to
1 and the new flops access_ready and port_idle. cfg_clk's scan chain has
118 flops (117 before, port_idle added).

The clock pin over the limit
============================

clk1 is the clock of snap1's port 1, which is not used (csb1 tied high).
The clock stage hung it on the nearest free leaf of the lane region and,
since it lies more than 250 um away, put a clkbuf_16 (core_clk_macro_8)
beside that leaf buffer at (1,489, 661) um. The net from that buffer to the
pin runs 743 um after routing, much of it on met4, and ends on one gate
whose run-time LEF gives it 0.06 um2. The detailed-routing stage's antenna
passes gave it 33 diodes and left it over the rule::

   Net: clknet_core_clk_macro_8
     Pin:   u_frame_engine.u_snapshot_memory.snap1.u_macro/clk1 (sky130_sram_2kbyte_1rw1r_32x512_8)
       Layer: met4
         Partial area ratio: 16802.53
         Required ratio: 9610.36 (Side area) (VIOLATED)

The first ECO round repaired it with 88 more diodes, in three detailed
routes of its antenna passes (DRT-0120 reports the net at 101, 112 and 123
pins). With 121 diodes and 820 um of wire the pin's transition is 0.505 ns
at ss. In runs/signoff26 the same pin had 0.364 ns. No fix was tried in
this run. The row stands in signoff/pending.

Flow figures
============

The flow's extracted reports after routing and each ECO round::

   Stage       Setup WNS ss  Hold WNS ss / ff   Transition pins over (ss / tt / ff)   ECO cells (buffers, resized)
   6_2_routed  +0.141 ns     +0.281 / +0.022    268 / 71 / 39                         -
   6_3_eco     +0.180 ns     +0.283 / +0.019    308 / 2 / 0                           187, 82
   6_4_eco     +0.173 ns     +0.288 / +0.019     13 / 0 / 0                            62, 17
   6_5_eco     +0.173 ns     +0.291 / +0.023      0                                    18, 6
   6_6_eco     +0.175 ns     +0.291 / +0.023      0                                     3, 4

The first round ended with more pins over than it started with. Two nets
that it buffered in the cstate strip came out of its routing much longer
than their boxes (net872 616 to 2,101 um, eco_path_net_47 1,904 um against a
625 um box), and a net into a macro input buffer (net2555) carries 43
diodes from global routing. No setup path was below 0.1 ns, so the detour
step did not act, and the second and third rounds buffered the long nets.

Figures
=======

The sign-off and project figures against runs/signoff26 (release 1.3)::

   Figure                                  runs/signoff26   runs/signoff28
   Setup at ss                             +0.109 ns        +0.175 ns
   Hold at ss / tt / ff                    +0.255 / +0.092 / +0.027 ns   +0.291 / +0.091 / +0.023 ns
   Port skew (core_clk, ss)                0.198 ns         0.231 ns
   Clock-pin slew at tt                    127.4 ps         128.4 ps
   Worst clock pin at ss (own check)       0.364 ns         0.505 ns (fail)
   core_clk insertion at ss                3.666 to 4.139   3.693 to 4.385 ns
   Register-to-register skew               0.325 ns         0.507 ns
   Tree levels                             12               13
   Cell area                               487,086 um2      495,127 um2
   Power on the bench workload             134.8 mW         135.7 mW
   IR drop                                 0.117%           0.117% (2.1 mV)
   Spare groups                            66 (1,056 cells) 69 (1,104 cells)
   Starting utilization                    44.66%           44.70%

The worst setup path runs from the syndrome unit's layer register to the
schedule's iteration_cycles[6]. The worst hold at ff is a scan path into a
check-state register, +23 ps.

Floorplan check in CI
=====================

The CI run of the head (make place, then scripts/check_floorplan.py on the
stitched database) failed on a scan check that the full flow does not
run::

   FAIL  chain 0: first stage u_register_bank.acknowledge$_DFF_PN0_ feeds its second stage and another flop

With access_ready in the read enable, acknowledge drives only the first
stage of the cfg side's synchronizer, and the check took every flop whose
output reaches exactly one D pin for a synchronizer's first stage, whatever
the clock. A first stage now must feed a flop on its own clock. On this
run's stitched database the check passes, and on a copy in which the
second stage of u_request_sync was moved one place down its chain it fails
on u_request_sync.stage1.

Not checked
===========

The clone was moved to 6488605 before the sign-off (records and the
rehearsal change file only) and to 814dee1 (the ECO stage's spare diode
reach) while the sign-off ran, before the rehearsal's layout was built
again, so the run is not one uninterrupted checkout of a single commit.
Neither move touched an input of the block's own stages. No release run was made, since a project check fails.
