=================================================
signoff15: clean checkout of the four-round flow
=================================================

A fresh clone of commit a0aa99a, with an empty build folder, ran ``make
signoff SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record``: synthesis, every flow
stage with four ECO rounds, the hand-off views, the full sign-off in both
modes at every corner and the project's own checks. It took about 1 h 50 min on
this machine at the flow's eight threads. The verdict was::

   SIGNOFF PASS addax_ldpc: 30 passed; not applicable: frozen, levels,
   faults, record

The run repeated runs/signoff14 exactly. The databases that were compared
(netlist, global and detailed placement, clock tree, global and detailed
routing, the first three ECO rounds, the final database), the GDS, the
LEF abstract and both Liberty models are byte for byte those of the
runs/signoff14 build,
and runs/signoff.csv was written again unchanged. The figures of
runs/signoff14 therefore stand for this run (setup +0.119 ns at ss, hold
+0.248 / +0.088 / +0.027 ns, port skew 0.460 ns, IR 0.117%, 133.6 mW).

The project's own checks gave the same results: sdc_derate, scan_shift,
four_state, scan_enable and the hand-off checks pass; clock_routing fails
on 888 pieces and vias and clock_transition on 18 clock pins over 0.40 ns
(worst 0.583 ns), both rows of signoff/pending. The block is therefore not
signed off. The log lines are in runs/excerpts/signoff15.txt.
