==========================================
cts03: our own top for the core_clk tree
==========================================

runs/signoff07 traced the clock misses to the tree builder's top of
core_clk. The builder roots a top tree of its own at the south pin, hangs
the register tree's root and the 21 clock gates on it, and balances them
with chains of delay buffers on its own estimate: four clkbuf_16 climb from
y = 171 um to 688 um ahead of the register tree's root, and up to eleven
stand in front of the west input lanes' gates. On the placement estimate
at ss (no derates) the gated branches landed 1 ns apart, and ten tree nets
were over 0.40 ns, each a clkbuf_16 driving up to 16 buffers over 1.7 mm.

The clock stage (flow/clock_tree.tcl) now does the following after the
builder:

- removes the builder's top (43 buffers on this placement) down to the
  register tree's root and the gates' clock pins;
- adds the entry chain and the root at the lane centre as before, and from
  the root one branch buffer for the register tree and one for each group
  of gates within 300 um (five branches), with a repeater about every
  600 um; every gate gets a clkbuf_8 of its own beside it;
- shares out each tree net whose load is over its driver's limit (0.14 pF
  for a clkbuf_16) among clones of the driver, from the leaves up, each
  driver moving halfway towards its share;
- puts delay cells (clkdlybuf4s50, s25, s18, clkbuf_2) in front of each
  gate's driver until its registers' mean arrival is within 0.13 ns of the
  register tree's.

Trials ran on the placement of a 4-thread rebuild of commit df9c540
(/var/cache/addax-ldpc/ck1). Figures on the placement estimate at ss, no
derates, from a trace of every register clock pin and every clock net:

=========================================  ==================  ==================
Figure                                     df9c540             this stage
=========================================  ==================  ==================
Register clock arrival, min / mean / max   4.71 / 5.51 / 6.18  4.05 / 4.52 / 4.84
Register clock arrival, 1st to 99th pct.   4.99 to 6.15 ns     4.33 to 4.72 ns
Gated branch means against register tree   -0.56 to +0.49 ns   -0.22 to +0.01 ns
Clock nets over 0.40 / 0.30 ns             10 / 27             1 / 6
Setup / hold after the stage's repair      -0.00 / +0.03 ns    +0.22 / +0.05 ns
=========================================  ==================  ==================

A first trial cloned drivers whenever the slew at a net's loads was over
0.30 ns. A slow parent makes its children's loads slow too, so the clones
doubled every round (21, 40, 79 nets) and loaded the parents further
(worst 1.01 ns). Sharing out by the driver's own load, from the leaves up,
fixed that.

The trial with clones beside their drivers was routed and extracted with
the flow's reports (calibre rules, one corner a session):

=====================================  ===========================  ===========================
Figure (flow's extracted reports)      runs/signoff07 (df9c540)     cts03 trial
=====================================  ===========================  ===========================
Setup WNS at ss                        -0.149 ns, 9 endpoints       -0.320 ns, 5 endpoints
Hold WNS at ss / tt / ff               +0.153 / -0.035 / -0.088 ns  +0.163 / +0.056 / +0.009 ns
Transition over 0.75 ns at ss          321 pins                     204 pins
Capacitance over at ss                 17 pins                      9 pins
Clock pins over 0.40 ns at ss          117 on 11 nets, 1.208 ns     18 on 3 nets, 0.646 ns
Trunk wire off met3/met4, met1 / met2  1,748 / 2,143 um             943 / 2,588 um
=====================================  ===========================  ===========================

The remaining setup miss is llr_valid into pin_valid: the hold repair put
two dlygate4sd3_1 cells (2.6 ns at ss) on the input, and the capturing
sdfrtp_1 needs 0.72 ns of setup behind a slow edge. The input registers
stand 0.31 ns after the mean at ff but 0.67 ns before it at ss, because
their branch has more wire than the mean path, and wire scales less than
cells between the corners. The clock net still over 0.40 ns is a clone
whose three loads lie 1.3 mm apart; moving drivers halfway towards their
shares brought it from 0.50 to 0.42 ns on the estimate. The trunk pieces
off met3 and met4 are unchanged in total: most are pin access that runs
past the 2 um reach of the check.

The stage went into commit 899b2f6 with the drivers moved halfway; the
clean-checkout run of that commit is runs/signoff08.
