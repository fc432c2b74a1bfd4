==================================================
eco04: rehearsal ECO on the layout of release 1.4
==================================================

The rehearsal change of eco/rehearsal (layer revision 0x00 to 0x01, STATE
bit 3 for a stalled output port) applied by the metal-only ECO stage to the
final layout of runs/signoff29, within that run's ``make signoff``. The
rehearsal is not released.

Change file
===========

The change file of runs/eco03 was used as it stands. The clock stage's
change touches no synthesized net, spare group or revision cell, so every
name in it was found on the new layout; the reset net of the stall flop is
named by the pin of the candidate-select register beside it and resolved
to tree_core_rst_sync_n_0_61 here.

Stage
=====

``make eco-layout ECO=rehearsal`` ran beside the base sign-off. The
stage's report (build/eco/rehearsal/reports/eco_metal.rpt)::

   Spare cells used (11)
   Nets routed for the change (23)
   Untouched nets routed again after router markers or DRT-1231 (2):
     u_register_bank.layer_revision\[1\]
     u_register_bank.layer_revision\[4\]
   Antenna answers by spare diode (1):
     spare_x13_y03_diode_0 eco_stalled_0
   Wire length of the routed nets               1774.5 um before     3593.2 um after    +1818.7 um
   Router markers                                    0
   Nets over the antenna rule                        0
   Untouched nets byte-identical in DEF          38078
   Differences from the release DEF                  0
   Passes:
     pass 1: again, route again u_register_bank.layer_revision\[1\] u_register_bank.layer_revision\[4\]
     pass 2: again, diodes spare_x13_y03_diode_0 eco_stalled_0
     pass 3: clean
   ECO METAL PASS

As on the layout of runs/signoff28, moving revision bit 0 to its HI pin
left met1 shorts against the nets of other revision bits that pass over
its cell (three markers, bits 1 and 4 this time), and the second pass
routed both nets again. The first buf_4 of the stall net (spare_x13_y03)
then broke the antenna rule at its input, and the third pass took the
spare diode of its own group, 16.4 um away.

Sign-off
========

The sign-off of signoff/eco_rehearsal.toml on the same build
(SIGNOFF_FLAGS=--record)::

   PASS  equiv        6 of 6 items passed, 110 s
   PASS  frozen       4 of 4 items passed, 266 s
   PASS  electrical   19 of 19 items passed, 389 s
   PASS  drc          3 of 3 items passed, 1826 s
   SIGNOFF PASS eco_rehearsal: 30 passed; not applicable: rebuilt, levels, faults, record

Frozen kept base layers, pins, outline and clock tree. The project checks
that make eco-signoff runs all passed::

   clock_transition: PASS, 0 of 9047 clock pins on 0 of 914 nets over 0.40 ns, worst 0.340 ns (rise) at ANTENNA_24/DIODE on clknet_core_clk_branch_strip_34595
   eco-signoff: PASS
   signoff_checks: rehearsal ECO SIGNOFF PASS, eco-signoff PASS

This is the first layout with the register port change on which the
rehearsal passes make eco-signoff whole; on runs/signoff28 its
clock_transition check failed on the base layout's pin.

The figures of the sign-off of the base and of the change::

   Figure        Base (runs/signoff29)   Rehearsal ECO
   Setup at ss   +0.2531 ns              +0.2532 ns
   Hold at ss    +0.2897 ns              +0.2900 ns
   Setup at ff   +3.1512 ns              +3.1512 ns
   Hold at ff    +0.0238 ns              +0.0238 ns

The new paths are not among the worst.

Not checked
===========

The stage's DRT-1231 path did not run, since the router named no pin
without access. The rehearsal's sign-off ran on the same build as the
base sign-off, which does not re-run the flow.
