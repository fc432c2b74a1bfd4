=====================================================
signoff04: make signoff from a clean checkout at 9eebc43
=====================================================

The flow of 9eebc43 adds a buffer at every SRAM input (runs/route06) and
splits clock nets longer than 800 um after the tree is built. ``make
signoff`` ran in a fresh clone with an empty build folder, at eight
threads. The flow reached the final views in 64 minutes. Detailed routing
ended at 0 violations, but the first antenna round after it stopped::

   [INFO ANT-0002] Found 45 net violations.
   [INFO GRT-0015] Inserted 191 diodes.
   [ERROR GRT-0183] Net net3330: heap underflow during 3D maze routing.
   antenna repair after routing stopped: GRT-0183

so the stage kept the routed database with its 45 antenna nets. The
sign-off was stopped after lvs had passed, once the antenna stage of
runs/signoff05 was in place; gatesim, equiv, rtl, structure, crossings,
power, ir and drc did not run on this layout.

Results
=======

The checks that ran gave the following results, against runs/signoff03.

============  ======  ==========================================  ===========================
Check         Result  This run                                    signoff03
============  ======  ==========================================  ===========================
antenna       open    45 nets, none at an SRAM pin (GRT-0183)     27 nets, all at SRAM pins
parasitics    fail    2 to 3 nets with no or partial parasitics   pass
slack         open    setup -0.687 ns (50 endpoints); hold        setup -0.190 ns; hold
                      -0.553 / -0.419 / -0.263 ns, 143 to 268     -0.709 / -0.462 / -0.276,
                      endpoints                                   807 to 1,003 endpoints
clocks        open    port skew 1.084 ns at ss (shift passes);    1.292 ns; 581 ps
                      clock-pin slew 537 ps at tt
electrical    open    slew over on 370 pins at ss; capacitance    252 pins; 9 pins
                      on 14 pins at ss
routing, lvs  pass    0 violations, no opens; 11 of 11            same
bench, coverage,
mutants, sdc  pass    as runs/signoff03                           same
============  ======  ==========================================  ===========================

Diagnosis
=========

The entry net of core_clk now has a buffer halfway (wire4749), and the
root of the macro and gated-clock tree arrives at 1.66 ns at ss instead of
2.20 ns. That moved most hold misses into range: 143 endpoints miss at ss
against 807. The next trunk level, clkbuf_1_1_0_core_clk, still takes
1.26 ns, on the same kind of route through met1 and met2.

The worst setup path is new. It runs from sign_change of lane 10 through
the any-sign-change reduction of the 16 lanes to
u_layer_schedule.iteration_cycles[7], across about 2 mm and 25 wire
buffers, and misses by 0.687 ns. The placement moved with the 478 input
buffers, and this net of the reduction ended far from the schedule.

The capacitance misses on the cstate1 dout1 pins grew to 152.6 fF, since
those nets carry more antenna diodes than before. The parasitics check
names macro_input_261 and macro_input_259, short nets from their buffers to
the west-face addr0 pins of cstate1, and at ss also macro_input_94. Their
SPEF entries hold both pins and a two-resistor path, and routing and lvs
pass, so the cause of the report is not yet known.
