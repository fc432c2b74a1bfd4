# addax_ldpc

addax_ldpc is a hard block that decodes the CCSDS AR4JA rate-1/2 LDPC code
(1,024 information bits, 1,536 checks, 2,560 variables of which 512 are
punctured) for a deep-space telemetry receiver. It decodes by layered min-sum
on 16 lanes and, when a frame fails, runs a depth-first backtracking search
that flips unreliable variables to break error-floor trapping sets. It is one
flat block on sky130hd at 75 MHz with ten SRAM macros, signed off at the
long-life grade (ss 1.60 V 100 C with OCV and a 6% aging derate, hold also at
ff).

![Routed block with spare groups, signal wires on met1 to met4 (runs/signoff29 layout)](runs/figures/final_routed.png)

## Status

Release 1.4, commit 0b639dc (runs/signoff29, runs/release05), is **signed
off**: a clean checkout of its flow ended in SIGNOFF PASS with 30 checks
passed, every project check passes, signoff/pending is empty, and the
release run passed with 31 checks. The head differs from it only in
records, documents and one docstring of the reference model. Release 1.4 mends a fault of the register port
that release 1.3 has (design review P1): a core reset could load
read_data from counters being cleared while the cfg side completed a
read, and a cfg reset could load the held request. Every load enable of a
flop without reset that the other clock captures is now formed from flops
that the same reset clears, the register port unit bench has reset order
cases that fail on the old RTL (runs/rtl02), and the base revision is
0x02. The first layout of that RTL (runs/signoff28) missed the clock-net
transition on clk1 of snap1, an unused port, with 0.505 ns; the clock
stage now puts a second buffer at the row nearest an unused port's clock
pin, and the pin sees 0.078 ns.

The table gives the targets against runs/signoff29 (release 1.4; the
figures come from the sign-off and the project's checks of that run,
commit 9e96b7e on the layout that 9f4ca0d builds, and the rehearsal row
from runs/eco04 on the same layout) and runs/signoff26 (release 1.3).
Every target with a limit is met on both. Open: the plan figures for
insertion delay and skew, which have no limit (Known misses).

| Target | Limit | runs/signoff29 (release 1.4) | runs/signoff26 (release 1.3) |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | **SIGNOFF PASS** (30 passed) | **SIGNOFF PASS** (30 passed) |
| Rehearsal ECO sign-off (signoff/eco_rehearsal.toml, not released) | SIGNOFF PASS | **SIGNOFF PASS** (30 passed, frozen and equiv included; runs/eco04); its project checks pass | **SIGNOFF PASS** (30 passed, frozen and equiv included; runs/eco02) |
| Frame interval, 20 iterations, back-to-back | 12,000 cycles | 10,924 cycles | 10,924 cycles |
| Iteration interval | 560 cycles (plan 540) | 517 cycles | 517 cycles |
| Line and branch coverage | 90% each | 99.6% / 99.3% | 99.6% / 99.3% |
| Mutants, all modules / control | 85% / 70% | 90% / 85% | 90% / 85% |
| Gate-level bench | all runs pass | 24 of 24 | 24 of 24 |
| Final netlist against the RTL and the synthesized netlist | proved | pass | pass |
| Setup at ss_100C_1v60, 75 MHz, aging derate | 0 ns | +0.253 ns | +0.109 ns |
| Hold at ss / tt / ff | 0 ns | +0.290 / +0.092 / +0.024 ns | +0.255 / +0.092 / +0.027 ns |
| Port skew (with macros) | 0.5 ns | 0.221 ns | 0.198 ns |
| Clock-pin transition at tt | 150 ps | 116.8 ps | 127.4 ps |
| Max transition, data nets | 0.75 ns | pass at every corner | pass at every corner |
| Max transition, clock nets (scripts/clock_transition.py) | 0.40 ns | pass (worst 0.340 ns) | pass (worst 0.364 ns) |
| Capacitance | Liberty | pass at every corner | pass at every corner |
| Antenna, parasitics, routing, DRC, LVS | clean | clean | clean |
| Static IR drop | 2% per rail | 0.117% (2.1 mV) | 0.117% (2.1 mV) |
| Power on the bench workload | | 135.7 mW | 134.8 mW |
| Starting utilization | 45% | 44.70% | 44.66% |
| Placed utilization, spares included | | 48.74% | 48.62% |
| Outline (goal) | at most 6,404,200 um2 | 6,404,182 um2 | 6,404,182 um2 |
| Cell area | | 494,637 um2 | 487,086 um2 |
| Spare groups (scripts/spare_report.py) | every register within 150 um | 69 groups, 1,104 cells, 9,098 um2; 143.3 um worst | 66 groups, 1,056 cells, 8,695 um2; 143.2 um worst |
| Clock trunks on met3/met4 at double width and spacing (scripts/clock_routing.py) | script passes | pass (0 pieces) | pass (0 pieces) |
| core_clk insertion delay at ss (plan) | about 3 ns | 3.720 to 4.384 ns, mean 4.068 ns | 3.666 to 4.139 ns, mean 3.943 ns |
| Skew between registers that exchange data (plan) | 0.3 ns | 0.505 ns worst | 0.325 ns worst |
| Scan shift, four-state reset, SDC derates | scripts pass | pass | pass |
| Scan-enable tree at ss against the shift period (scripts/scan_enable.py) | script passes | pass (0.594 ns; 6.22 ns against 23.2 ns) | pass (0.644 ns; 6.85 ns against 23.2 ns) |
| Hand-off views: Liberty models and LEF abstract against the layout | scripts pass | pass (704 arcs, worst 4.8 ps) | pass (704 arcs, worst 4.7 ps) |

Coverage and mutant percentages are the sign-off report's figures.
runs/excerpts/signoff29.txt holds the verdict lines and the project
checks' summaries of runs/signoff29, runs/excerpts/signoff26.txt and
runs/excerpts/release04.txt those of release 1.3. The handoff/ views are
those of runs/signoff29; those of release 1.3 are at commit d74e73e.

## Metal-only ECO rehearsal

![Spare groups (green) and the row of revision cells (yellow) on the placed block of runs/signoff29](runs/figures/spare_groups.png)

The metal-only ECO stage is rehearsed on every layout with the change in
eco/rehearsal, which is **not released**: layer revision 0x00 to 0x01, and
a new STATE bit 3 that reads 1 while the output port holds a beat that is
not taken. Its change file names the cells and nets of the release 1.4 netlist.
On the layout of runs/signoff29 the change uses 11 spare cells in five
groups and the HI pin of one revision cell, routes 23 nets and two
untouched nets again (layer_revision[1] and [4], after router markers
beside revision bit 0), answers an antenna with a spare diode, and adds,
removes or moves no instance. Its own configuration,
signoff/eco_rehearsal.toml, ended in SIGNOFF PASS with 30 checks passed,
among them equivalence against the patched RTL's synthesis, the patched
bench at gate level and its frozen table (base layers, pins, outline and
clock tree of the layout); setup moved by under 1 ps. The project checks
on the result (clock_routing, clock_transition, scan_shift) pass
(runs/eco04). On the layout of runs/signoff28 the same change file passed
its sign-off, but its clock_transition check failed on that layout's own
pin (runs/eco03).

On the layout of release 1.3 (runs/signoff26) the change, with the change
file of commit d74e73e, used 9 spare cells in four groups, routed 22 nets
and no untouched one, and its configuration ended in SIGNOFF PASS with 30
checks passed, frozen and equivalence included (runs/eco02). runs/eco01 is
the same change on the earlier layout of runs/signoff23.

## Releases

Every release is named by its commit. The repository carries no tags.

| Version | Commit | Layout run | Release run | Verdict |
|---|---|---|---|---|
| 1.0 | 3741602 | runs/signoff08 | runs/release01 | SIGNOFF OPEN (electrical pending); SIGNOFF FAIL under the release bars; not signed off |
| 1.1 | e92c403 | runs/signoff14 | runs/release02 | SIGNOFF PASS; clock routing and clock transition scripts fail; not signed off |
| 1.2 | ee7a932 | runs/signoff22 | runs/release03 | SIGNOFF PASS; every own check passes; signed off |
| 1.3 | d74e73e | runs/signoff26 | runs/release04 | SIGNOFF PASS; every own check passes; rehearsal ECO SIGNOFF PASS; signed off |
| 1.4 | 0b639dc | runs/signoff29 | runs/release05 | SIGNOFF PASS; every own check passes; rehearsal ECO SIGNOFF PASS; signed off |

Release 1.4 is commit 0b639dc (runs/release05). It mends the register
port fault of release 1.3 (design review P1). A fresh clone of commit
9f4ca0d with an empty build folder ran the flow to the hand-off views,
was moved to 9e96b7e (specification and README only), took those views
into its handoff/ and ran `make signoff` (runs/signoff29). Commit 0b639dc
adds that run's hand-off views, runs/signoff.csv and records and empties
signoff/pending; it differs from 9f4ca0d only in documents, run records,
views, csv and the pending file. With the clone moved to it, make rebuilt
no stage, and `signoff run signoff/addax_ldpc.toml --release` on the same
build ended in SIGNOFF PASS with 31 checks passed, record and rebuilt
included. Every check of the sign-off command and every project check
passes on it, and the rehearsal ECO's own configuration passes on its
layout; timing and IR figures that involve the SRAMs rest on their
typical-only models and are estimates. The release run was not a second
clean checkout of 0b639dc.

Release 1.3 is commit d74e73e (runs/release04), from a fresh clone of
commit e78db8b moved to 29a2406 before its sign-off (runs/signoff26); the
release run on the same build ended in SIGNOFF PASS with 31 checks passed,
record and rebuilt included. Release 1.2, commit ee7a932 (runs/release03),
had no spare cells and no REVISION register.

## RTL freeze

The RTL is frozen at commit a6a84c4 (its rtl/ is unchanged since commit
461ff89). From here an RTL change needs a reason from a report, a review or a
failing test. The synthesized netlist holds 31,899 standard cells of
303,876 um2 (347,605 um2 with every flop at its scan twin's area) and ten
macros of 2,470,081 um2. At 45% utilization and 1.4:1 they give the outline
below, which FP_CORE_WIDTH and FP_CORE_HEIGHT in flow/settings.mk fix from
commit 5b890dd on.

| Outline | Width (um) | Height (um) | Area (um2) |
|---|---|---|---|
| Die | 2,995.52 | 2,137.92 | 6,404,182 |
| Core | 2,955.96 | 2,099.84 | 6,207,043 |

The core lies 19.78 um from the west and east die edges and 19.04 um from the
south and north ones.

One RTL change was made after freeze, for the clock-net transition report:
in runs/signoff14, 18 clock pins on 3 nets of the snapshot datapath clock
were over 0.40 ns at ss, because its one gate clocked registers by snap0,
by snap1 and in the lane region, which the macros separate. Commit 28bc1fa
makes it four gates behind the clock_gate wrapper, one for each register
group, with the same enable and test enable. The model's checks, the bench
(frame 10,924 and iteration 517 cycles, as before), coverage, the mutant
draw and its verdicts and the flow through placement (eight chains) gave
the same results before and after it; equivalence and the scan shift
passed on the layouts of runs/signoff18 and runs/signoff22. make
clock-gate-regions lists every gate with the regions of its registers
(runs/excerpts/clock_gate_regions.txt).

A second RTL change after freeze answers a finding of the review of
release 1.2 (design review G1): the release had no spare cells and no
register that tells one layout revision from another, so a fix found at
chip integration would need new base layers and software could not tell
two metal revisions apart. Commit 123ed5e adds the read-only REVISION
register at index 0x0B, base revision 0x01 in bits 15 to 8 and a layer
revision of 0x00 in bits 7 to 0, each layer-revision bit from a conb_1 of
its own behind rtl/layer_revision_bit.sv. The bench reads both fields, the
frame and iteration intervals stayed at 10,924 and 517 cycles, coverage at
99.6% and 99.3% and the mutant draw at 90% and 85% with the same six
survivors.

A third RTL change after freeze mends a fault of the register port found
in the RTL of release 1.3 (design review P1). Commit cb00f14 forms the load
enable of read_data from the request synchronizer and a new flop
access_ready, and the cfg side's start term from the pin request, a new
flop port_idle and an acknowledge synchronizer that resets to 1, so no
reset can turn either enable on while it asserts. The base revision
becomes 0x02. The register port unit bench gained reset order cases and an
exact check of the cfg_ack edge, both seen to fail on a wrong RTL
(runs/rtl02). The top-level bench, coverage (99.6% and 99.3%) and the
mutant draw (90% and 85%, the same six survivors) gave the same results,
and the frame and iteration intervals stayed at 10,924 and 517 cycles.

## Known misses

Release 1.4 (runs/signoff29) misses no target with a limit. Release 1.3
carries a functional fault, and a few weaknesses stay open:

- Release 1.3 can return a read that mixes the value read and the reset
  value when core_rst_n asserts after the cfg side has caught the
  acknowledge (design review P1). Release 1.4 mends it.
- Clock tree against the plan: insertion delay 3.720 to 4.384 ns at ss
  against about 3 ns, and 0.505 ns of skew between registers that
  exchange data against 0.3 ns (runs/signoff29; 0.325 ns in
  runs/signoff26). Neither has a limit of its own.
- Small margin: hold at ff +24 ps (runs/signoff29).
- The unused port-1 clock pins of chbuf0 and chbuf1 have no row within
  250 um, so they keep a single buffer and about 700 um of wire on a pin
  of 0.06 um2 of gate area. In runs/signoff29 they need no diode and see
  0.299 and 0.283 ns at ss, but the flow does not keep the antenna repair
  off them, which put 121 diodes on the same kind of net of snap1 in
  runs/signoff28 (0.505 ns).
- The first ECO round can make its own routing worse: in runs/signoff28 it
  routed two buffered nets in the cstate strip three times their boxes and
  ended with more transition misses than it began with (268 to 308 at
  ss); in runs/signoff29 it ended with three met1 shorts, was run again
  with the held net that they named, and left one setup path at -3 ps.
  The later rounds cleared both.
- Global routing can send a net from the cstate strip round a cstate
  macro (runs/signoff16, runs/signoff18, runs/signoff25). The ECO rounds
  now route such a net again when it lies on a setup path below 0.1 ns;
  a detour on a path with more slack is buffered along its route, and the
  cause of the detour in the router was not traced.
- The flops of 19 spare groups stand up to 556 um from the rest of their
  group, beside the nearest directly clocked register, so a change that
  needs a flop there routes farther.
- The nets of the other revision bits pass over the cell of revision bit 0
  on met1, so a metal change that sets bit 0 leaves shorts that the ECO
  stage answers by routing those nets again (runs/eco03, runs/eco04).
- An ECO round whose detailed route leaves markers is run again with the
  marked nets routed from global routing on (flow/eco_round.sh); releasing
  a held net for detailed routing alone stops the router on DRT-0218
  (runs/signoff20).
- Spare-cell use has been rehearsed only on eco/rehearsal (runs/eco01 to
  runs/eco04). Its path that routes an untouched net again has run on
  router markers (runs/eco03, runs/eco04) but never on DRT-1231, and one 800 um net
  into a mux input kept a met4 antenna violation with two spare diodes on
  it in a trial.
- The dont_touch nets are freed around every antenna repair of the flow
  (ODB-0373 in runs/signoff24), so a revision or spare net can take a
  diode; in runs/signoff29 layer_revision[0] and [2] carry one each.
- Write-only macro ports take the nearest free leaf, not a leaf of their
  write registers; a vote three cells back gave clock pins up to 1.45 ns
  (runs/signoff21, design review E1).
- A leaf buffer cannot be resized or split after routing, since the ECO
  rounds never touch clock nets and fail on any change to a trunk cell
  (design review D8).
- A driver resized by the last ECO round raises the load on its own input
  nets with no round after it (design review E4); in runs/signoff29 the
  last round resized two.
- The flow's timer leaves an SRAM read pin out of its capacitance
  violator list (runs/signoff14), so the flow reads the full pin list
  instead; the cause in the timer was not traced.
- The ECO rounds check their own routing for opens, router violations and
  antennas, but the router reports no violation against a held net, so a
  short against one is found only by the sign-off (runs/signoff09).
- Six mutants survive; runs/function02 gives the reasoning for each.

## Size

The full RTL with LANES = 16 synthesizes to 31,724 standard cells and the
ten macros, of which the sign-off's size check counts 29,384 as logic
(runs/signoff29). LANES = 8 would halve the check lanes and move the count
further from the planned 36,000, so LANES stays 16. The layout of
runs/signoff29 holds 494,637 um2 of standard cells, antenna diodes and 296
ECO buffers included, besides the taps and the fill, of which 9,098 um2
are the 1,104 cells of the 69 spare groups. Release 1.3 (runs/signoff26)
held 487,086 um2.

## Using it

The test command, which continuous integration runs, is:

    make ci

It runs the model's self-checks, the register port unit bench with one seed
(tb/unit/ports/run_port_units.sh, reset order cases included), the sign-off
tool's function checks (`lock`, `design`, `bench`, `coverage`, `mutants`),
the flow through global placement with the floorplan check, and the early
sign-off on the placed database.

The flow targets follow the stages, each of which saves its database under
build/flow and reruns only when the content of its inputs changes:

| Target | Stages |
|---|---|
| `make synth` | synthesis |
| `make place` | floorplan, macros, pins, taps, grid, SRAM read registers and input buffers, global placement, spare groups, their flops beside a directly clocked register where the group has none within 60 um, and the row of layer-revision cells (3_2_spares), scan chains and the CI checks |
| `make place-detail` | fanout trees, repair and detailed placement |
| `make clock-tree` | macro clock pins off the tree, clock gates at their clusters, the registers shared out by region onto taps, the builder's trees below each region and each gate, registers that the builder leaves on nets above the leaf buffers moved to the nearest leaf, macro clock pins on their read registers' leaves (or the nearest leaf) with a clkbuf_16 beside the leaf buffer for a pin over 250 um away and, for an unused port's pin, a second one at the nearest row, an entry chain, root and one branch per region placed by script with equal stage counts, heavy tree nets shared among cloned drivers, regions and gates balanced with delay cells, repair of setup and hold against the tree, the trunk rule; reports/clock_regions.rpt (arrival and skew by region at ss and ff) |
| `make trunks` | the nets above the leaf buffers routed alone on met3 and met4 at twice the minimum width and spacing, their antennas repaired with diodes beside their sinks, their cells fixed and a digest of their wires written; scripts/clock_routing.py and scripts/clock_transition.py --trunks must pass on the result |
| `make clock-gate-regions` | each clock gate with the regions of its registers, on the placed database (or CLOCK_GATE_DB) |
| `make route` | global routing with the trunks held, repair, antenna repair, detailed routing with up to three rounds of diodes, four ECO rounds (clock wires kept out), fill; each stage checks the trunk wires against the digest |
| `make route-reports` | extraction of the routed database with the kit's calibre rules and timing and electrical reports, one corner a session |
| `make eco` | four ECO rounds on the routed database: buffers along the routed path of every net over its transition or capacitance limit (or over 0.65 ns or 95% of its capacitance limit at ss), the next size for a logic driver listed at its own pin, a net detoured on a setup path below 0.1 ns routed again from global routing instead (once), legalized, and only the touched nets routed again with the trunks as obstructions (runs/route12, runs/signoff10, runs/signoff14, runs/signoff19) |
| `make eco-reports` | the same reports on the result of the last ECO round |
| `make final-pictures` | pictures of the routed block in build/flow/reports |
| `make final` | final database, DEF, netlist and GDS |
| `make handoff` | GDS, LEF abstract, netlists with and without supply pins, SPEF of each corner, stand-alone SDC of each mode, Liberty models at ss_100C_1v60 and ff_n40C_1v95, in build/flow/handoff |
| `make spare-report`, `make spare-picture` | the spare groups, revision cells and register reach of the final layout (scripts/spare_report.py), and a picture of the groups on the placed one |
| `make eco-src`, `make eco-synth`, `make eco-layout`, `make eco-signoff` (ECO=rehearsal) | a metal-only change of eco/NAME on the final layout: the patched copy of the sources, its synthesis, the change applied by flow/eco_metal.py with extraction, reports and GDS under build/eco/NAME, and the sign-off of signoff/eco_NAME.toml with the clock and scan checks |
| `make signoff` | all of the above, then `signoff run`, the project's own checks and the rehearsal ECO with its own verdict line (scripts/signoff_checks.sh) |

`make signoff` takes hours and runs outside CI. The project's own checks are
scripts/scan_shift.py (a shift through all eight chains of the final
netlist), scripts/four_state.py (no control output unknown after reset, in
Icarus), scripts/clock_routing.py (the clock trunk rule and layers),
scripts/clock_transition.py (every clock pin at ss against 0.40 ns),
scripts/scan_enable.py (the scan-enable tree at ss against the shift
period), scripts/physical_figures.py (starting utilization, outline,
insertion delay and skew), scripts/clock_tree_report.py (the clock trees by
level), scripts/check_sdc_derate.py (the aging derate in every mode's SDC),
scripts/check_lef_abstract.py and scripts/check_liberty_model.py (the
hand-off views against the routed layout) and scripts/spare_report.py (every
spare group whole, every register within 150 um of one, every spare flop
within 120 um of a directly clocked register). Only the verdict
SIGNOFF PASS counts; SIGNOFF OPEN fails the script like SIGNOFF FAIL. Each one fails on a broken input,
and fails when it cannot run. The committed hand-off views in handoff/ are
held to the rebuilt ones by the sign-off's rebuilt check.

## Tools

The project needs these tools on the machine:

- `signoff`, the sign-off command, which is the project's sign-off: only its
  verdict SIGNOFF PASS counts as signed off;
- OpenROAD and OpenSTA, Yosys (with read_slang), Verilator 5, Icarus Verilog 13,
  KLayout's Python module (for the GDS);
- Python 3 with NumPy;
- the sky130A kit with sky130_fd_sc_hd and sky130_sram_macros under
  `$PDK_ROOT`, and the sky130hd platform files under `$FLOW_HOME`.

## Layout of the repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog, one module per file; rtl/schedule_rom.sv is generated by model/schedule.py |
| model/ | bit-exact Python reference model, schedule generator, test-case generator |
| tests/cases/ | test frames and expected outputs, generated by model/gen_cases.py |
| tb/ | top-level testbench, unit benches, own simulation models of the SRAMs, clock gate and tie cell |
| eco/ | metal-only changes: patches of the sources and change files (eco/rehearsal is a rehearsal, not released) |
| constraints/ | SDC of the func and shift modes |
| flow/ | OpenROAD Tcl stages and Python OpenDB scripts under make |
| signoff/ | sign-off configuration, locked limits, pending items |
| doc/ | specification, interface, integration notes, design review |
| handoff/ | LEF abstract and Liberty models of the final layout, generated by make handoff |
| runs/ | run table and records |
