=============================================
route10: the flow's wire model against the extraction
=============================================

The electrical misses of runs/signoff08 sit on nets that the flow's own
estimate judges far kinder than the sign-off's extraction: at 6_1_global
the global-route estimate gave 0.657 ns at macro_input_146/A, the
extraction 2.0 ns. The flow estimates with the platform's wire model
(setRC.tcl), which is nominal, while the sign-off extracts the slow corner
with the kit's maximum calibre rules and the fast one with the minimum
rules.

Fit
===

Every routed signal net of the runs/signoff08 database without a
non-default rule and with at least 20 um of wire (11,733 nets) was
measured by layer (wire length from the database, cut counts by via layer)
and matched with its extracted total capacitance and the sum of its
resistors in the flow's SPEF of the same layout. A least-squares fit of the
capacitance on the four wire lengths and of the resistance on the lengths
and the cut counts gave the values below.

=========  ===================  ======================  ======================
Layer      setRC.tcl            fit to the max rules    fit to the min rules
=========  ===================  ======================  ======================
met1       0.893 ohm/um, 0.172  1.666 ohm/um, 0.194     0.937 ohm/um, 0.163
met2       0.893 ohm/um, 0.136  1.664 ohm/um, 0.149     0.936 ohm/um, 0.122
met3       0.157 ohm/um, 0.215  0.231 ohm/um, 0.219     0.126 ohm/um, 0.181
met4       0.157 ohm/um, 0.148  0.230 ohm/um, 0.169     0.125 ohm/um, 0.152
mcon       9.25 ohm             9.48 ohm                9.40 ohm
via        4.50 ohm             4.85 ohm                4.69 ohm
via2       3.37 ohm             3.61 ohm                3.52 ohm
via3       0.38 ohm             3.47 ohm                3.44 ohm
=========  ===================  ======================  ======================

Capacitances are in fF/um. Summed over the nets, the extraction at ss has
1.51 times the resistance and 1.10 times the capacitance of the platform's
model, and at ff 1.03 and 0.91 times. The slow corner's met1 and met2 carry
1.87 times the platform's resistance, and via3 nine times; both weigh on
the long nets routed round the macros on the lower layers.

Trial
=====

The fitted values were given to each corner (set_layer_rc and
set_wire_rc with -corner), and the global routing stage got a second
electrical repair after the antenna repair, with the diodes counted, and a
second antenna repair. The trial ran from the fanout trees of runs/signoff08
at four threads (/var/cache/addax-ldpc/ck3).

=====================================  ====================  ====================
Figure (flow's estimates)              runs/signoff08        trial
=====================================  ====================  ====================
Repair after placement, area           +2.8%, 4,437 buffers  +3.0%, 4,689 buffers
Setup after the clock stage's repair   +0.22 ns              +0.18 ns
Setup on the first global route       -0.04 ns              -0.73 ns
Setup on the global route after repair 0.00 ns               -1.41 ns
=====================================  ====================  ====================

The stage then stopped twice. An estimate straight after the antenna
repair failed with ``[ERROR EST-0005] Run global_route before estimating
parasitics for global routing``; with a global route put in front of it,
the estimate after the second antenna repair's routes stopped with
``[ERROR EST-0104] inconsistent parasitics state``. The trial reached no
routed database, and the setup figures on the global routes fell by more
than a nanosecond, which was not traced before this record. None of it is
in the flow: the platform's wire model and a single antenna repair remain,
and the electrical row of signoff/pending stands.

A second trial kept the platform's wire model and put the repair after the
antenna repair into a session of its own, read from the written
6_1_global database, which avoids both errors (/var/cache/addax-ldpc/ck4,
four threads). On the global-route estimate the repair took the pins over
the transition limit from 179 to 43 and left setup at -0.01 ns and hold at
+0.04 ns. Routed, given diodes and extracted, the result was worse than
runs/signoff08 on transition and no better on timing:

=====================================  ====================  ====================
Figure (flow's extracted reports)      runs/signoff08        second trial
=====================================  ====================  ====================
Setup WNS at ss                        +0.102 ns             +0.107 ns
Hold WNS at ss / tt / ff               +0.251 / +0.089 /     +0.226 / +0.079 /
                                       +0.028 ns             +0.024 ns
Transition over 0.75 ns, ss / tt / ff  261 / 42 / 33 pins    482 / 48 / 30 pins
Capacitance over at ss                 7 pins                9 pins
=====================================  ====================  ====================

The detailed route again needed antenna rounds (44 nets, then 98, 8 and 4
violations at the repair's margin), so the repaired nets took diodes once
more, and the repair had judged them on the kinder wire model. Neither
trial is in the flow.

