================================
release04: release 1.3 run
================================

Release 1.3 is commit d74e73e: the flow of commit e78db8b with the
hand-off views and runs/signoff.csv of runs/signoff26 and the documents
of that run. It differs from e78db8b only in documents, run records, the
three committed views, runs/signoff.csv and an empty signoff/pending, none
of which is an input of a flow stage.

Run
===

A fresh clone of commit e78db8b with an empty build folder ran the flow to
the hand-off views at eight threads, was moved to commit 29a2406 (pending
emptied, documents only), took the new views into its handoff/, and ran
``make signoff SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record`` (runs/signoff26,
04:45 to 06:40, the rehearsal ECO included). The clone was then moved to
d74e73e. ``make final clock-tree route-reports eco-reports handoff`` there
rebuilt no stage, since every stage key was unchanged, and ``signoff run
signoff/addax_ldpc.toml --release -j 10`` ran on the same build (06:45 to
07:06).

The verdicts were::

   make signoff:  SIGNOFF PASS addax_ldpc: 30 passed; not applicable: frozen, levels, faults, record
                  SIGNOFF PASS eco_rehearsal: 30 passed; not applicable: rebuilt, levels, faults, record
                  signoff_checks: PASS
   --release:     SIGNOFF PASS addax_ldpc: 31 passed; not applicable: frozen, levels, faults

Under the release bars nothing was open. record compared the figures of
the run with runs/signoff.csv at d74e73e (17 of 17), and rebuilt compared
the committed LEF abstract and Liberty models with the ones that the run
built (3 of 3).

The project's own checks (scripts/signoff_checks.sh on the same build)
all passed: sdc_derate, scan_shift (eight chains), four_state,
clock_routing (0 pieces off met3 and met4), clock_transition (0 of 8,942
clock pins over 0.40 ns at ss, worst 0.364 ns), scan_enable (0.644 ns;
6.85 ns against 23.2 ns), the LEF abstract and Liberty model checks (704
arcs, worst 4.7 ps) and the spare report. The verdict lines of the release
run are in runs/excerpts/release04.txt and the own checks' summaries in
runs/excerpts/signoff26.txt.

Release 1.3 is therefore signed off: the sign-off command passes at every
level, mode and corner with its release bars, every project check passes,
and signoff/pending is empty at d74e73e. The rehearsal ECO
(signoff/eco_rehearsal.toml, runs/eco02) passes its own sign-off on this
layout and is not part of the release.

Not checked
===========

The release run is not a second clean checkout of d74e73e: its build is
that of the clean checkout of e78db8b, which d74e73e matches in every flow
input, as the unchanged stage keys show. The --release run was not made on
the rehearsal configuration. Other thread counts than eight were not run.
Timing and IR figures that involve the SRAMs rest on their typical-only
models and are estimates.
