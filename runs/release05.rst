================================
release05: release 1.4 run
================================

Release 1.4 is commit 0b639dc: the flow of commit 9f4ca0d with the
hand-off views and runs/signoff.csv of runs/signoff29 and the documents
of that run. It differs from 9f4ca0d only in documents, run records, the
committed Liberty models, runs/signoff.csv and an empty signoff/pending,
none of which is an input of a flow stage. It carries the register port
change of design review P1 (base revision 0x02) and the second clock
buffer at the unused ports' clock pins.

Run
===

A fresh clone of commit 9f4ca0d with an empty build folder ran the flow to
the hand-off views at eight threads (17:40 to 20:18), was moved to commit
9e96b7e (specification and README only), took the new views into its
handoff/, and ran ``make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record``
(runs/signoff29 and runs/eco04, 20:21 to 21:32). The clone was then moved
to 0b639dc. ``make final clock-tree route-reports eco-reports handoff``
there found no stage whose inputs had changed, and ``signoff run
signoff/addax_ldpc.toml --release -j 10 --out build/signoff-release`` ran
on the same build (21:36 to 22:07).

The verdicts were::

   make signoff:  SIGNOFF PASS addax_ldpc: 30 passed; not applicable: frozen, levels, faults, record
                  SIGNOFF PASS eco_rehearsal: 30 passed; not applicable: rebuilt, levels, faults, record
                  signoff_checks: PASS
   --release:     SIGNOFF PASS addax_ldpc: 31 passed; not applicable: frozen, levels, faults

Under the release bars nothing was open. record compared the figures of
the run with runs/signoff.csv at 0b639dc (17 of 17), and rebuilt compared
the committed LEF abstract and Liberty models with the ones that the run
built (3 of 3)::

   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  drc          3 of 3 items passed, 1848 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS addax_ldpc: 31 passed; not applicable: frozen, levels, faults

The project's own checks (scripts/signoff_checks.sh on the same build)
all passed: sdc_derate, scan_shift (eight chains), four_state,
clock_routing (0 pieces off met3 and met4), clock_transition (0 of 9,047
clock pins over 0.40 ns at ss, worst 0.340 ns), scan_enable (0.594 ns;
6.22 ns against 23.2 ns), the LEF abstract and Liberty model checks (704
arcs, worst 4.8 ps) and the spare report. The verdict lines of the release
run are in runs/excerpts/release05.txt and the own checks' summaries in
runs/excerpts/signoff29.txt.

Release 1.4 is therefore signed off: the sign-off command passes at
every level, mode and corner with its release bars, every project check
passes, and signoff/pending is empty at 0b639dc. The rehearsal ECO
(signoff/eco_rehearsal.toml, runs/eco04) passes its own sign-off and the
project checks on this layout and is not part of the release.

Not checked
===========

The release run is not a second clean checkout of 0b639dc: its build is
that of the clean checkout of 9f4ca0d, which 0b639dc matches in every flow
input, as the unchanged stage keys show. The --release run was not made on
the rehearsal configuration. Other thread counts than eight were not run.
Timing and IR figures that involve the SRAMs rest on their typical-only
models and are estimates.
