================================
release03: release 1.2 run
================================

Release 1.2 is commit ee7a932: the flow of commit 4b1d28e with the
hand-off views and runs/signoff.csv of runs/signoff22 and the documents
of that run. It differs from 4b1d28e only in documents, run records, the
three committed views and runs/signoff.csv, none of which is an input of a
flow stage.

Run
===

A fresh clone of commit 4b1d28e with an empty build folder ran the flow to
the hand-off views at eight threads, took the new views into its handoff/,
and ran ``make signoff SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record``
(runs/signoff22, 17:28 to 19:00). The clone was then reset to ee7a932.
``make final clock-tree route-reports eco-reports handoff`` there rebuilt
no stage, since every stage key was unchanged, and ``signoff run
signoff/addax_ldpc.toml --release -j 10`` ran on the same build
(19:02 to 19:21).

The verdicts were::

   make signoff:  SIGNOFF PASS addax_ldpc: 30 passed; not applicable: frozen, levels, faults, record
   --release:     SIGNOFF PASS addax_ldpc: 31 passed; not applicable: frozen, levels, faults

Under the release bars nothing was open. record compared the figures of
the run with runs/signoff.csv at ee7a932, and rebuilt compared the
committed LEF abstract and Liberty models with the ones that the run
built.

The project's own checks (scripts/signoff_checks.sh on the same build)
all passed: sdc_derate, scan_shift (eight chains), four_state,
clock_routing (0 pieces off met3 and met4), clock_transition (0 of 8,802
clock pins over 0.40 ns at ss, worst 0.385 ns), scan_enable (0.637 ns;
7.25 ns against 23.1 ns), the LEF abstract and the Liberty model checks
(704 arcs, worst 4.6 ps). The verdict lines are in
runs/excerpts/release03.txt and the own checks' summaries in
runs/excerpts/signoff22.txt.

Release 1.2 is therefore signed off: the sign-off command passes at every
level, mode and corner with its release bars, every project check passes,
and signoff/pending is empty at ee7a932.

Not checked
===========

The release run is not a second clean checkout of ee7a932: its build is
that of the clean checkout of 4b1d28e, which ee7a932 matches in every flow
input, as the unchanged stage keys show. Other thread counts than eight
were not run. Timing and IR figures that involve the SRAMs rest on their
typical-only models and are estimates.
