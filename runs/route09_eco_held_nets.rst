=================================================
route09: ECO round with every other net held
=================================================

The second version of flow/eco.tcl was tried on the routed database of
commit df9c540 (runs/signoff07) at four threads, run by hand with the flow's
environment. It repairs on the flow's slow and fast extraction as route08
did, legalizes only new and resized cells, then routes again only the
touched nets, the nets beside placed cells and the net already over the
antenna rule (1,555 nets), with every other net held as a special net. The
global router routes only the nets without wires, so no untouched net's
guides change. Diodes are put on from the global routes, one pass at a
time at a margin of 50%, and held nets beside new diodes are routed again
until none are left (564, 96, 17, 13, 10, 0 nets; 2,255 nets and 680
diodes in all).

Seven trials ran; the last used the committed script:

======  ==============================================  ======  =================================================
Trial   Change                                          Time    Where it stopped
======  ==============================================  ======  =================================================
t1a     first version                                   108 s   DPL-0033: the padding check already fails on
                                                                6_2_routed in 211 places (diodes, taps)
t1      placement check with the tie-cell padding only  393 s   DRT-0206 checkConnectivity error on a net whose
                                                                wires were kept beside a placed cell
t2      nets beside placed cells routed from scratch    634 s   0 violations, 0 open, 12 antenna nets
t3      a second round at margin 90                     664 s   DRT-0218 Guide is not connected to design
t4      nets beside diodes routed globally afresh       987 s   stopped: the second round diverged (164, 446,
                                                                710 nets beside diodes)
t5      margin 50 in the second round                   1012 s  DRT-0218 again on 8 nets
t6      pin_access before the second round              367 s   DRT-1231 a RESET_B pin without access point
t7      the committed script, one round                 739 s   0 violations, 0 open, 0 untouched nets changed,
                                                                15 antenna nets: the stage fails its own check
======  ==============================================  ======  =================================================

t7 writes no database. Its routing equals t5's first round, whose
checkpoint was extracted and reported with the flow's own scripts:

==========  =================================  =========================  ==========================
Corner      Figure                             6_2_routed (df9c540)       after the ECO's routing
==========  =================================  =========================  ==========================
ss          setup WNS / TNS                    -0.149 / -0.580 ns         -1.229 / -16.550 ns
ss          hold WNS                           +0.153 ns                  +0.265 ns
ss          transition / capacitance pins      321 / 17                   224 / 16
tt          hold WNS                           -0.035 ns                  +0.029 ns
tt          transition / capacitance pins      27 / 16                    109 / 15
ff          hold WNS                           -0.088 ns                  -0.006 ns
ff          transition / capacitance pins      7 / 13                     37 / 15
==========  =================================  =========================  ==========================

Before routing, the stage's own view read setup +0.056 ns, hold -0.014 ns
and 18 transition and 0 capacitance pins. The routed result is worse
because the 2,255 nets routed again, which the repair never timed, detour
round the held wires: the worst path runs through a nand3_4 whose net now
carries 0.425 pF at a 2.81 ns transition. The diodes sized on the global
routes missed 15 nets (met3 side-area ratios of 450 to 1,700 against 400)
where the detailed route took a longer met3 path, and every further round
stopped in the detailed router. The repair added 59 hold buffers
(dlygate4sd3_1, 590.6 um2) and 877 cells in all, 680 of them diodes.

With runs/route05 (a global route of the whole block, which reopened 83
clock trunks) and runs/route08 (held special wires, DRT-0218 in the
antenna round), this is the third way of routing only the touched nets
that has not given a routed database. The stage stays out of the chain.
