===================================================
signoff07: clean-checkout run with macros on free leaves
===================================================

A fresh clone of commit df9c540 ran ``make signoff SIGNOFF_JOBS=10
SIGNOFF_FLAGS=--record`` at eight flow threads. The commit hangs each macro
clock pin only on a leaf of the free register tree and returns the leaf
clusters to 24 registers within 60 um. Synthesis to the GDS took 35 min
(03:36 to 04:11), the extracted reports and the hand-off views 8 min, and
the sign-off 26 min (drc 1,537 s). runs/signoff.csv is recorded from this
run.

The verdict was::

   SIGNOFF FAIL addax_ldpc (not signed off): 23 passed; failed: equiv, rtl,
   antenna, rebuilt; open: slack, clocks, electrical

equiv and rtl failed only on their pending rows, with nothing failing under
them: the snap0 and snap1 clock pins now hang on free leaves, and both
checks pass their items. rebuilt failed because the committed hand-off views
are those of runs/signoff06.

The figures of the two clean-checkout layouts are listed below.

========================================  ============================  ============================
Figure                                    runs/signoff06 (e449fe0)      runs/signoff07 (df9c540)
========================================  ============================  ============================
Setup WNS, func ss_100C_1v60              -0.100 ns, 2 endpoints        -0.149 ns, 9 endpoints
Hold WNS, ss / tt / ff                    +0.294 / +0.111 / +0.039 ns   pass / -0.035 / -0.088 ns
Port skew at ss                           0.447 ns                      0.743 ns
Clock-pin slew at tt                      330 ps, 1,161 pins over       253 ps, 17 pins over
Mean register clock arrival at ss         5.606 ns                      5.949 ns
Worst skew, registers that exchange data  0.928 ns                      1.380 ns
Clock pins over 0.40 ns at ss             118 on 14 nets                117 on 11 nets
Trunk pieces off met3 and met4, um        1,688 met1, 2,163 met2        1,748 met1, 2,143 met2
Antenna nets                              0                             1 (net357, ratio 633)
Transition over 0.75 ns at ss / tt / ff   353 / 54 / 3 pins             321 / 27 / 7 pins
Capacitance over at ss                    6 pins (149.1 fF)             17 pins (197.5 fF)
equiv, rtl                                fail on 2 macro clock inputs  pass
Liberty model check                       2 arcs, 50 ps                 2 arcs, 49.3 ps
========================================  ============================  ============================

The smaller clusters brought the clock-pin slew at tt from 1,161 pins to 17.
The rest moved the wrong way, and the cause is the top of the tree. The
builder roots its own top tree at the south pin and balances the clock gates
against the register tree with chains of up to eleven clkbuf_16 delay
buffers. A trace of the clock stage on the placement estimate (no derates)
shows the register tree's root behind four delay buffers that climb from
y = 171 um to 688 um, after the clock has already reached the root buffer
at the lane centre, and gated branches that land from 5.13 ns (the lanes,
1,824 registers) to 6.17 ns (llr_input lanes 9 to 12) against 5.68 ns for
the free registers::

   clknet_0_core_clk_regs <- clkbuf_0_core_clk_regs (1489, 864) in 3.044
   core_clk_regs          <- clkbuf_regs_0_core_clk (1489, 859) in 2.829
   delaynet_33_core_clk   <- delaybuf_33_core_clk   (1489, 688) in 2.577
   delaynet_30_core_clk   <- delaybuf_30_core_clk   (1483, 171) in 1.619
   clknet_core_clk_root   <- core_clk_root          (2064, 1068) in 0.917

The worst setup path (update_edge[1] into lane 9's posterior_new[0]) and the
hold misses at tt and ff run between such branches. The clock nets over
0.40 ns are nets of the builder's trees that drive up to 16 clkbuf_16 over
1.7 mm (the snapshot datapath clock) or a far macro pin. runs/cts03 replaces
that top.

Electrical: of the 321 pins over 0.75 ns at ss, 204 are antenna diodes on
a few long nets. Each of the worst nets is a repair buffer's single load
routed 1.2 to 1.4 mm on met1 and met2 around the cstate macros, with 21 to
27 diodes (net3213: 448 um of met1 and 619 um of met2 for a 600 um
distance). The cstate1 dout1 nets detour along the row above the macro
(dout1[17]: 864 um of wire for a load 60 um away). Both are what the ECO
stage on extracted parasitics is for.

Own checks: sdc_derate, scan_shift, four_state and scan_enable passed;
clock_routing (791 trunk wire pieces and vias off met3 and met4, 3,890 um
on met1 and met2: the median piece ends 5.8 um from the nearest pin, past
the 2 um pin-access reach, and the longest, up to 89 um, lie on the
builder's trunks of the snapshot and lane clocks), clock_transition and the Liberty model check
(dec_ready, 49.3 ps) failed. The lines are in runs/excerpts/signoff07.txt.
