================================
release01: release 1.0 run
================================

Release 1.0 is commit 3741602, the commit that records runs/signoff08 and
holds its hand-off views. A fresh clone of it ran ``make signoff
SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record`` at eight flow threads (06:39 to
07:53), and, once the hand-off views were built (07:24), ``signoff run
signoff/addax_ldpc.toml --release -j 6 --out ...`` on the same build (07:24 to
07:50). The flow inputs of 3741602 are those of commit 899b2f6, and the run rebuilt
runs/signoff08's layout exactly: the final DEF is byte-identical, and every
sign-off figure is equal but the RTL simulation time.

The verdicts were::

   make signoff:  SIGNOFF OPEN addax_ldpc (not signed off): 29 passed;
                  open: electrical
   --release:     SIGNOFF FAIL addax_ldpc (not signed off): 30 passed;
                  failed: electrical

rebuilt passed, 3 of 3: the committed LEF abstract and Liberty models are
the ones that the run built. Under the release bars an open item fails, so
electrical, the one open check, fails the release run.

The project's own checks of the make signoff run gave the results of
runs/signoff08: sdc_derate, scan_shift, four_state, the LEF abstract and
Liberty model checks (worst arc 4.5 ps) pass, and clock_routing,
clock_transition and scan_enable fail. The verdict lines are in
runs/excerpts/release01.txt.

The block is therefore released as not signed off. Its misses are the rows
of signoff/pending at 3741602:

- electrical: 261 transition pins at ss on 45 nets (worst 2.398 ns) and 7
  capacitance pins (worst 479.8 fF against 365.3 fF), mostly repair
  buffers' nets routed round the cstate macros with many diodes;
- clock_routing: 888 trunk pieces and vias off met3 and met4, mostly pin
  access a few um past the script's 2 um reach;
- clock_transition: 14 clock pins on 3 snapshot trunk nets over 0.40 ns
  at ss (worst 0.548 ns);
- scan_enable: 2 scan-enable pins over 0.75 ns at ss (0.790 ns).
