==============================================================
eco03: rehearsal ECO on the layout of the register port change
==============================================================

The rehearsal change of eco/rehearsal (layer revision 0x00 to 0x01, STATE
bit 3 for a stalled output port) applied by the metal-only ECO stage to the
final layout of runs/signoff28, within and after that run's
``make signoff``. The rehearsal is not released.

Change file
===========

The synthesized nets and spare groups of the new netlist differ from
release 1.3's, so the change file was written again for this layout. The
read enable is now ``_08828_``, ~read, and ``_09108_`` is held_addr ==
0x02. The group east of the east output ports that release 1.3 used
(spare_x14_y04) does not exist here. The stall flop is now spare_x13_y04's,
reset from the core reset leaf of the candidate-select registers beside it,
and four buf_4 (spare_x13_y04 to spare_x13_y01) carry its output 850 um to
the register bank.

Attempts
========

Three runs of the stage and two of the sign-off were needed.

1. Commit 6488605, spare diode reach 60 um. Moving revision bit 0 to its HI
   pin left three met1 shorts against layer_revision[1] and [3], which pass
   over the cell of bit 0 at y 156.5 to 157.0 um::

      violation type: Short
        srcs: net:u_register_bank.layer_revision\[0\] net:u_register_bank.layer_revision\[3\]
        bbox = (2747.7400, 156.5000) - (2747.8800, 156.6400) on Layer met1

   The second pass routed both nets again, and layer_revision[1] then broke
   the antenna rule at its gate _29329_, 118 um from the nearest free spare
   diode::

      eco_metal failed: net u_register_bank.layer_revision\[1\] is over the antenna rule at _29329_/C2 and no free spare diode lies within 60 um

   A trial of the same change on the routed database of runs/signoff27 had
   shown it at 400.85 against 400 (met3 side area). Commit 814dee1 sets the
   reach to 150 um, within which every register has a spare group.

2. Commit 814dee1: ECO METAL PASS in three passes (markers, then
   spare_x13_y01_diode_0 on layer_revision[1], then clean). The sign-off of
   signoff/eco_rehearsal.toml failed one item::

      FAIL  electrical   17 of 19 items passed, 224 s
              fail slew/func/ss_100C_1v60: 2 pins over; worst spare_x13_y00_mux2/A0 1.248 ns (at most 0.75), _29309_/Y 1.248 ns (at most 0.75)

   The change had moved the D of read_data[3] onto a spare mux 103 um away,
   and its driver is an o21ai_0. Commit f2e748d enters STATE[3] through the
   inverted read value of bit 3 instead (an inv and the a21oi of
   spare_x13_y00 between the a221oi_4 that drives _09102_ and _29309_/A2),
   so that no weak driver gains wire.

3. Commit f2e748d: the stage's report
   (build/eco/rehearsal/reports/eco_metal.rpt)::

      Spare cells used (11)
      Nets routed for the change (24)
      Untouched nets routed again after router markers or DRT-1231 (1):
        u_register_bank.layer_revision\[3\]
      Antenna answers by spare diode (1):
        spare_x13_y01_diode_0 u_register_bank.layer_revision\[1\]
      Wire length of the routed nets               1771.2 um before     3662.8 um after    +1891.6 um
      Router markers                                    0
      Nets over the antenna rule                        0
      Untouched nets byte-identical in DEF          38062
      Differences from the release DEF                  0
      ECO METAL PASS

   layer_revision[1] counts among the change's nets once it takes the
   spare diode. The sign-off of signoff/eco_rehearsal.toml on the same
   build (SIGNOFF_FLAGS=--record)::

      PASS  equiv        6 of 6 items passed
      PASS  electrical   19 of 19 items passed, 356 s
      PASS  frozen       4 of 4 items passed
      PASS  drc          3 of 3 items passed, 2005 s
      SIGNOFF PASS eco_rehearsal: 30 passed; not applicable: rebuilt, levels, faults, record

   Frozen kept base layers, pins, outline and clock tree with 0 changes.
   Of the project checks that make eco-signoff runs, clock_routing and
   scan_shift passed and clock_transition failed on the base layout's own
   pin, which the frozen clock tree keeps::

      clock_transition: FAIL, 1 of 9158 clock pins on 1 of 912 nets over 0.40 ns, worst 0.508 ns (rise) at u_frame_engine.u_snapshot_memory.snap1.u_macro/clk1 on clknet_core_clk_macro_8
      eco-signoff: FAIL ( clock_transition )

Timing
======

The figures of the sign-off of the base (runs/signoff28) and of the
change::

   Figure        Base (runs/signoff28)   Rehearsal ECO
   Setup at ss   +0.1748 ns              +0.1741 ns
   Hold at ss    +0.2908 ns              +0.2908 ns
   Setup at ff   +3.1493 ns              +3.1493 ns
   Hold at ff    +0.0233 ns              +0.0233 ns

The new paths are not among the worst. The pin over the limit reads
0.508 ns after the change against 0.505 ns on the base, with its own net
unchanged.

Not checked
===========

The stage's DRT-1231 path did not run, since the router named no pin
without access. The rehearsal's configuration passed, but make eco-signoff
failed with the base, so the rehearsal qualifies the stage on this layout
only as far as the sign-off and the routing and scan checks go.
