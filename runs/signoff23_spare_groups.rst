==============================================================
signoff23: spare groups and revision cells, first full run
==============================================================

The first full run with the REVISION register, the 66 spare groups of stage
3_2_spares and the eight revision cells in their row beside the register
bank (commits 123ed5e, 04bde1b). It stopped once in an ECO round, ran to
the end after the fix, and failed the sign-off on the clock-pin slew at tt
of two spare flops and one lane register.

Run
===

A fresh clone of commit ccce86c with an empty build folder ran ``make
final clock-tree route-reports eco-reports handoff spare-report
spare-picture final-pictures`` at eight threads from 23:10. The second ECO
round (6_4) stopped after 1,085 s of detailed routing::

   eco: detailed routing, 2 violations at 1085 s
   eco failed: router: 2 violations, 2 markers in eco_drc.rpt

   violation type: Short
   	srcs: net:_11097_ net:u_layer_engine.u_check_state.read_data\[27\]
   	bbox = (1458.7300, 1111.2200) - (1459.0500, 1111.3600) on Layer met1

read_data[27] was routed by the round and _11097_ was held, the case of
runs/signoff20, where releasing a held net for detailed routing alone
stopped the router on DRT-0218. Commit bace464 runs a round that leaves
markers once more from its input, with every net that the markers name
(never a trunk) routed from global routing on, so that it has a guide. A
trial of that second attempt on the stopped round's input, at six threads,
routed clean in 346 s. The clone was moved to bace464 and make resumed at
the first ECO round: 6_3 came out byte for byte as before (6_4_paths was
not rebuilt), 6_4 stopped again on the same markers in its first attempt
and routed clean in its second, with _11097_ routed again::

   eco_round: markers name _11097_ u_layer_engine.u_check_state.read_data\[27\]
   eco_round: attempt 2
   eco: held net _11097_ routed again after a router marker
   eco: detailed routing, 0 violations

The flow ended at 01:17, and ``make signoff SIGNOFF_JOBS=10
SIGNOFF_FLAGS=--record`` ran on the same build with the new hand-off views
in the clone's handoff/.

Flow reports
============

The flow's extracted reports after routing and each ECO round::

   Stage       Setup WNS ss  Hold WNS ss / ff   Transition pins over (ss / tt / ff)   ECO cells (buffers, resized)
   6_2_routed  +0.135 ns     +0.201 / +0.016    191 / 80 / 12                        -
   6_3_eco     +0.128 ns     +0.201 / +0.016    248 / 107 / 35                       882 (205, 80)
   6_4_eco     +0.123 ns     +0.201 / +0.016     25 / 0 / 0                          327 (102, 13)
   6_5_eco     +0.125 ns     +0.201 / +0.016      0                                   26 (10, 3)
   6_6_eco     +0.126 ns     +0.201 / +0.016      0                                    3 (2, 0)

Setup at ss fell from +0.392 ns after routing in runs/signoff22 to
+0.135 ns. The worst path runs from the layer schedule's syndrome_mode
register through 25 cells, most of them wire buffers, to interval[9] in the
south-east region. The RTL change moved synthesis and placement, and the
path is not one that the spare cells touch.

scripts/spare_report.py on the final layout::

   groups                             66
   incomplete groups                   0
   revision cells                      8   (8 expected)
   spare area                         8694.6 um2
   utilization with spares            47.69 %
   utilization without spares         47.55 %
   farthest from a group              143.4 um
   registers beyond 150 um             0
   spare_report: PASS, 0 failures

Sign-off
========

::

   FAIL  clocks       14 of 16 items passed, 354 s
           fail slew/func/tt_025C_1v80: 159.82 ps (at most 150), spare_x06_y07_flop_1/CLK; 3 of 7121 pins over
   SIGNOFF FAIL addax_ldpc (not signed off): 29 passed; failed: clocks

Every other item passed, with setup +0.126 ns at ss and hold +0.201,
+0.059 and +0.016 ns at ss, tt and ff, port skew 0.207 ns, IR drop 0.117%,
power 135.3 mW and cell area 490,049 um2. Every own check passed,
clock_transition with 0.371 ns at worst and spare_report as above.

Two of the three pins over are the spare flops of group spare_x06_y07
(159.8 ps) in the north strip by snap0, where every register is behind a
snapshot clock gate. Only the north region's ungated tree takes a spare
flop there, and its registers are chbuf0's read registers 400 to 700 um to
the west. The builder joined three spare flops and two of those registers
on one leaf of 740 um (clknet_clock_clone_6). Commit c6b7b47 takes the
spare flops off before the builder and hangs each on the nearest free leaf,
with a clkbuf_16 beside the leaf buffer for a group more than 250 um away,
as a far macro clock pin gets (runs/signoff24).

The third pin is not a spare flop. It is check_parity of lane 10
(155.8 ps), which the builder left alone on the net above eight leaf
buffers of the lane clock, 170 um from its driver. This was read from the
sign-off's tt pin table (timing/func/tt_025C_1v80/sta.tsv) after
runs/signoff24; the first account of this run named three spare flops.

The script's check of its own verdict was seen to fail before this run: on
the runs/signoff22 build with a stand-in sign-off command that printed
SIGNOFF OPEN, scripts/signoff_checks.sh ended with ``signoff_checks: FAIL
(signoff)`` and status 1, where it had printed PASS before.
