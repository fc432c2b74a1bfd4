==============================================================
signoff22: the designed clock top signed off
==============================================================

The clean-checkout run of commit 4b1d28e: the designed clock top with the
trunks routed first and held (runs/cts07, runs/cts08), signal global
routing without trunk obstructions, every macro clock pin over 250 um from
its leaf on a clkbuf_16 beside that leaf buffer, and ECO rounds that give
a weak logic driver the next size of its cell (registers apart) instead of
another buffer (runs/signoff19, runs/signoff20, runs/signoff21).

Run
===

A fresh clone of commit 4b1d28e with an empty build folder ran ``make
final clock-tree route-reports eco-reports handoff`` at the flow's eight
threads (17:28 to 18:35). The new hand-off views were copied into the
clone's handoff/, and ``make signoff SIGNOFF_JOBS=10
SIGNOFF_FLAGS=--record`` ran the sign-off command and the project's checks
on the same build (to 19:00). Commit ee7a932 then added those views and
runs/signoff.csv to the repository; it differs from 4b1d28e only in
documents, run records, the views and runs/signoff.csv, and make at
ee7a932 in the same clone rebuilt no stage. runs/release03 is the release
run on that build.

Flow reports
============

The trunk stage::

   clock_route: 216 trunks, 0 unrouted, 0 violations, 0 antenna nets
   clock_transition: PASS, 0 of 1042 clock pins on 0 of 216 nets over 0.40 ns, worst 0.285 ns (rise)

The flow's extracted reports after routing and after each ECO round::

   Stage       Setup WNS ss  Hold WNS ss / ff   Transition pins over (ss / tt / ff)   ECO cells (buffers, resized)
   6_2_routed  +0.392 ns     +0.109 / +0.011    219 / 59 / 15                        -
   6_3_eco     +0.391 ns     +0.109 / +0.011     75 /  2 /  0                        945 (156, 68)
   6_4_eco     +0.406 ns     +0.110 / +0.012      0                                  172 (48, 5)
   6_5_eco     +0.406 ns     +0.110 / +0.012      0                                   64 (6, 0)
   6_6_eco     +0.406 ns     +0.110 / +0.012      0                                    7 (2, 0)

No ECO round routed a clock leaf net again, and every round's detailed
route ended with 0 violations. The strip between the cstate macros after
global routing and its repair (scripts/strip_congestion.py on
6_1_global)::

   met1 92.5%  met2 62.4%  met3 81.6%  met4 34.1%  no overflow
   free east-west tracks on met1+met3: narrowest 9, mean 74.4
   detoured data nets 20, 24749 um over their pin spread

Results
=======

The sign-off command::

   SIGNOFF PASS addax_ldpc: 30 passed; not applicable: frozen, levels, faults, record
   setup/func/ss_100C_1v60: 0.40599 ns, u_layer_engine.u_syndrome.layer[0] to u_layer_engine.u_layer_schedule.interval[9]
   hold/func/ff_n40C_1v95: 0.011956 ns, scan_in[5] to u_frame_engine.u_candidate_select.slot_variable[76]/SCD
   slew/func/tt_025C_1v80 (clocks): 147.84 ps (at most 150), u_layer_engine.u_check_state.current_index[15][1]/CLK
   port_skew/func/ss_100C_1v60/core_clk: 0.19535 ns (at most 0.5)

The project's checks (scripts/signoff_checks.sh)::

   clock_routing: PASS, 0 pieces and vias off met3 and met4 beyond the 2 um pin access
   clock_transition: PASS, 0 of 8802 clock pins on 0 of 865 nets over 0.40 ns, worst 0.385 ns (rise)
     at u_frame_engine.u_snapshot_memory.snap1.u_macro/clk1 on clknet_core_clk_macro_8
   scan_enable: PASS, 7013 scan-enable pins, worst transition 0.637 ns, worst delay 7.252 ns against 23.141 ns
   check_liberty_model: 704 arcs compared, worst difference 4.6 ps
   signoff_checks: PASS

Three margins are small: hold at ff (12 ps), the clock-pin slew at tt
(2.2 ps under 150 ps) and the worst macro clock pin at ss (15 ps under
0.40 ns, the unused port 1 of snap1, 800 um from its leaf buffer).

Figures
=======

The figures against runs/signoff18 and the release 1.1 layout
(runs/signoff14) are listed below.

=============================================  ==================  ==================  ==================
Figure                                         runs/signoff22      runs/signoff18      runs/signoff14
=============================================  ==================  ==================  ==================
Sign-off verdict                               PASS (30)           FAIL (26)           PASS (30)
Setup WNS at ss                                +0.406 ns           -0.294 ns (2)       +0.119 ns
Hold WNS at ss / tt / ff                       +0.110 / +0.057 /   +0.116 / +0.054 /   +0.248 / +0.088 /
                                               +0.012 ns           +0.010 ns           +0.027 ns
Port skew (clocks check)                       0.195 ns            0.213 ns            0.460 ns
Clock-pin slew at tt (clocks check)            147.8 ps            151.2 ps (4)        139 ps
Transition pins over 0.75 ns at ss             0                   6                   0
Clock pins over 0.40 ns at ss                  0 (worst 0.385 ns)  0 (worst 0.352 ns)  18 (worst 0.583 ns)
Trunk pieces off met3 and met4                 0                   0                   888
core_clk levels from the pin                   13                  12                  14
Insertion delay at ss, registers               3.473 to 4.163 ns   3.410 to 4.142 ns   4.042 to 5.000 ns
Insertion delay at ss, macro clock pins        3.838 to 4.449 ns   3.66 to 4.40 ns     4.48 to 4.74 ns
Skew, registers that exchange data             0.624 ns            0.589 ns            0.645 ns
Static IR drop                                 0.117%              0.117%              0.117%
Power on the bench workload                    134.2 mW            134.1 mW            133.6 mW
Cell area (sign-off figure)                    481,430 um2         481,709 um2         486,663 um2
=============================================  ==================  ==================  ==================

Not checked
===========

The run used eight flow threads and ten sign-off jobs; other thread counts
were not run. The insertion delay and skew stay over the plan's 3 ns and
0.3 ns, which have no limit. An ECO round whose detailed route leaves a
violation against a held net still stops the flow (runs/signoff20); this
run met none.
