================================
release02: release 1.1 run
================================

Release 1.1 is commit e92c403, the commit that records runs/signoff15 and
holds the hand-off views of the runs/signoff14 layout. A fresh clone of it
with an empty build folder ran ``make signoff SIGNOFF_JOBS=10
SIGNOFF_FLAGS=--record`` at eight flow threads (05:45 to 07:29), and, once
the hand-off views were built, ``signoff run signoff/addax_ldpc.toml
--release -j 4 --out ...`` on the same build (07:03 to 07:31). The run
rebuilt the layout of runs/signoff14 byte for byte: the final database,
the GDS, the LEF abstract and both Liberty models have the same SHA-256 as
those of runs/signoff15, and runs/signoff.csv was written again unchanged.

The verdicts were::

   make signoff:  SIGNOFF PASS addax_ldpc: 30 passed
   --release:     SIGNOFF PASS addax_ldpc: 31 passed

Under the release bars nothing was open, and record passed (17 of 17
figures equal to runs/signoff.csv). rebuilt passed, 3 of 3: the committed
LEF abstract and Liberty models are the ones that the run built.

The project's own checks gave the results of runs/signoff14: sdc_derate,
scan_shift, four_state, scan_enable (0.645 ns, 7.27 ns against 23.2 ns),
the LEF abstract and the Liberty model checks (704 arcs, worst 4.5 ps) pass;
clock_routing (888 trunk pieces and vias off met3 and met4) and
clock_transition (18 clock pins on 3 snapshot clock nets over 0.40 ns at
ss, worst 0.583 ns) fail. The verdict lines and the own checks' summaries
are in runs/excerpts/release02.txt.

The block is therefore released as not signed off. The sign-off command
passes, with its release bars too, but two of the specification's targets
that the command does not measure are missed, and they stand in
signoff/pending at e92c403:

- clock_routing: the clock nets above the leaf buffers have pieces of
  met1 and met2 beyond the 2 um pin access, mostly short vertical hops
  and via stacks beside clock buffers, and a third on the trunks that the
  antenna repairs route again on signal layers;
- clock_transition: three nets of the snapshot datapath clock, whose
  leaves the tree builder joined across cstate1, and one trunk that the
  antenna repair moved to met1 and met2.
