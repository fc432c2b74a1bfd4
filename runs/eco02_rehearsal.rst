==============================================================
eco02: rehearsal ECO on the release 1.3 layout
==============================================================

The rehearsal change of eco/rehearsal (runs/eco01 describes it) applied by
the metal-only ECO stage to the final layout of runs/signoff26, the
release 1.3 base, within that run's ``make signoff``. The rehearsal is not
released.

Result
======

The change file was not edited: the spare groups that it uses
(spare_x14_y04, spare_x14_y03, spare_x14_y01, spare_x13_y00) kept their
flops, since each has directly clocked registers near it, and the nets
that it taps kept their names. The stage's report
(build/eco/rehearsal/reports/eco_metal.rpt)::

   Spare cells used (9)
   Nets routed for the change (22)
   Untouched nets routed again after router markers or DRT-1231 (0)
   Antenna answers by spare diode (0)
   Wire length of the routed nets                869.0 um before     2587.2 um after    +1718.2 um
   Router markers                                    0
   Router violations                                 0
   Nets over the antenna rule                        0
   Untouched nets byte-identical in DEF          37631
   Differences from the release DEF                  0
   ECO METAL PASS

The pass took 66 s at eight threads. The result now carries the release's
dont_touch marks, which the stage's DEF session had lost in runs/eco01::

   eco_metal: 1080 dont_touch marks of the release set again

The sign-off of signoff/eco_rehearsal.toml on the same build (make
eco-signoff within make signoff, SIGNOFF_FLAGS=--record)::

   PASS  equiv        6 of 6 items passed, 84 s
   PASS  slack        45 of 45 items passed, 176 s
   PASS  frozen       4 of 4 items passed, 207 s
   PASS  clocks       16 of 16 items passed, 283 s
   PASS  gatesim      24 of 24 items passed, 365 s
   PASS  drc          3 of 3 items passed, 1308 s
   SIGNOFF PASS eco_rehearsal: 30 passed; not applicable: rebuilt, levels, faults, record

Every item passed, frozen (base layers, pins, outline and clock tree
against the release database) and equivalence against the patched RTL's
synthesis included, and so did the project checks that make eco-signoff
runs on the result: clock_routing (0 wire violations), clock_transition
(worst 0.364 ns) and scan_shift through all eight chains::

   eco-signoff: PASS
   signoff_checks: rehearsal ECO SIGNOFF PASS, eco-signoff PASS
   signoff_checks: PASS

Timing
======

The timing before and after, from the sign-off of the base
(runs/signoff26) and of the change::

   Figure                 Base (runs/signoff26)   Rehearsal ECO
   Setup at ss            +0.1085 ns              +0.1087 ns
   Hold at ss             +0.2551 ns              +0.2551 ns
   Setup at ff            +3.1758 ns              +3.1756 ns
   Hold at ff             +0.0266 ns              +0.0266 ns

The new paths are not among the worst at either corner; the change moved
setup by under 1 ps. Cell area is the base's (487,086 um2), since the
change uses spare cells that were already placed.

Not checked
===========

The stage's path that routes an untouched net again after a router marker
or DRT-1231 did not run, since no marker or DRT-1231 named one. The
equivalence check was seen to fail on a wrong change in runs/eco01, not
again here.
