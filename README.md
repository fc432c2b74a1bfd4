# addax_ldpc

addax_ldpc is a hard block that decodes the CCSDS AR4JA rate-1/2 LDPC code
(1,024 information bits, 1,536 checks, 2,560 variables of which 512 are
punctured) for a deep-space telemetry receiver. It decodes by layered min-sum
on 16 lanes and, when a frame fails, runs a depth-first backtracking search
that flips unreliable variables to break error-floor trapping sets. It is one
flat block on sky130hd at 75 MHz with ten SRAM macros, signed off at the
long-life grade (ss 1.60 V 100 C with OCV and a 6% aging derate, hold also at
ff).

![Routed block, signal wires on met1 to met4 (runs/signoff03 layout, commit 1268e8e)](runs/figures/final_routed.png)

## Status

The design is **not signed off**. `make signoff` has run through from a
clean checkout: at commit 1268e8e a fresh clone built every stage, ran the
full sign-off in both modes at every corner and the project's own scripts
(runs/signoff03, runs/signoff.csv). It ended SIGNOFF FAIL with 25 checks
passed. The only failed check was record, because of a pending row left
for the csv that the run wrote; antenna, slack, clocks and electrical were
listed misses.

The flow at HEAD is that of commit 9eebc43 with nets renamed apart from
instances in the final netlist. It buffers every SRAM input at its pin and
splits long clock nets. Its clean-checkout run (runs/signoff04) removed
every antenna miss at an SRAM pin and cut the hold misses from 807 to 143
endpoints at ss, but the antenna rounds after routing stopped on GRT-0183,
setup got worse on a new path, and the sign-off was stopped after lvs:
gatesim, equiv, rtl, structure, crossings, power, ir and drc have not run
on that layout. A later antenna stage opened 104 clock nets and was taken
out (runs/signoff05). The misses stand in signoff/pending.

The table gives the targets against both layouts.

| Target | Limit | 1268e8e (runs/signoff03) | 9eebc43 (runs/signoff04) |
|---|---|---|---|
| Frame interval, 20 iterations, back-to-back | 12,000 cycles | 10,904 cycles | 10,904 cycles |
| Iteration interval | 560 cycles (plan 540) | 516 cycles | 516 cycles |
| Line and branch coverage | 90% each | 99.59%, 99.26% | same |
| Mutants, all modules / control | 85% / 70% | 90% / 85% | 90% / 85% |
| Gate-level bench | all runs pass | 24 of 24 | not run |
| Final netlist against the RTL | proved | rtl 7 of 7, equiv 6 of 6 | not run |
| Setup at ss_100C_1v60, 75 MHz, aging derate | 0 ns | **-0.190 ns** (21 endpoints) | **-0.687 ns** (50 endpoints) |
| Hold at ss / tt / ff | 0 ns | **-0.709 / -0.462 / -0.276 ns** | **-0.553 / -0.419 / -0.263 ns** |
| Detailed-route violations, opens, shorts | 0 | 0 | 0 |
| Antenna | 0 nets | **27 nets** (SRAM inputs) | **45 nets** (cell inputs) |
| Parasitics of every net | complete | complete | **2 to 3 nets partial** |
| DRC and LVS (SRAMs as black boxes) | clean | clean | LVS clean, DRC not run |
| Max transition, data / clock | 0.75 / 0.40 ns | **252 pins over at ss** | **370 pins over at ss** |
| Port skew at ss (func) | 0.5 ns | **1.292 ns** | **1.084 ns** |
| Static IR drop | 2% per rail | 0.117% (2.1 mV) | not run |
| Power on the bench workload | | 133.7 mW | not run |
| Starting utilization | 45% | 44.69% (45.39% with scan twins) | same netlist |
| Clock trunks on met3/met4 at double width and spacing | script passes | **fails: 1,004 pieces off met3/met4** | not run |
| Scan shift, four-state reset, SDC derates | scripts pass | pass | not run |

The layout picture above is that of runs/signoff03 (commit 1268e8e); runs/excerpts holds the sign-off verdict lines of runs/signoff03 to runs/signoff05.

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

## Known misses

- Hold and port skew: the core_clk entry net and the next trunk level take
  met1 and met2 in their global routes, so the macro and gated-clock tree
  arrives late (1.73 ns on the root at 1268e8e, 1.26 ns on the next level
  at 9eebc43). A pre-routed trunk on met3 and met4 is the next step.
- Antenna repair after detailed routing stops on GRT-0183 (OpenROAD issue
  10273); a repair in a separate process opened clock nets (runs/signoff05).
- Setup: the any-sign-change reduction of the lanes misses by 0.687 ns at
  9eebc43. No ECO stage is in the flow (runs/route05).
- Transition and capacitance misses that the flow's estimates did not see,
  among them the cstate1 dout1 pins with their antenna diodes (review
  finding R8).
- Six mutants survive; runs/function02 gives the reasoning for each.
- The core_clk root buffer stands where the tree builder puts it, not at the
  centre of the lane region that the plan names (runs/cts01).

## Size

The full RTL with LANES = 16 synthesizes to 31,909 cells including the ten
macros, about 29,600 standard cells without buffers, ties and macros. LANES = 8
would halve the check lanes and move the count further from the planned
36,000, so LANES stays 16. The layout of runs/signoff03 holds
41,988 standard cells of 487,728 um2, antenna diodes included, besides 48,668
taps and the fill, at 48.6% of the core.

## Using it

The test command, which continuous integration runs, is:

    make ci

It runs the model's self-checks, the sign-off tool's function checks
(`lock`, `design`, `bench`, `coverage`, `mutants`), the flow through global
placement with the floorplan check, and the early sign-off on the placed
database.

The flow targets follow the stages, each of which saves its database under
build/flow and reruns only when the content of its inputs changes:

| Target | Stages |
|---|---|
| `make synth` | synthesis |
| `make place` | floorplan, macros, pins, taps, grid, SRAM read registers and input buffers, global placement, scan chains and the CI checks |
| `make place-detail` | fanout trees, repair and detailed placement |
| `make clock-tree` | clock trees, entry buffers, buffers on long clock nets, repair of setup and hold against the tree |
| `make route` | global routing, repair, antenna repair, clock trunk rule, detailed routing with two rounds of diodes, fill |
| `make final-pictures` | pictures of the routed block in build/flow/reports |
| `make final` | final database, DEF, netlist and GDS |
| `make handoff` | GDS, LEF abstract, netlist, SPEF, Liberty at ss_100C_1v60 and the SDC of each mode, in build/flow/handoff |
| `make signoff` | all of the above, then `signoff run` and the project's own checks (scripts/signoff_checks.sh) |

`make signoff` takes hours and runs outside CI. The project's own checks are
scripts/scan_shift.py (a shift through all eight chains of the final
netlist), scripts/four_state.py (no control output unknown after reset, in
Icarus), scripts/clock_routing.py (the clock trunk rule and layers),
scripts/physical_figures.py (starting utilization, outline, insertion delay
and skew) and scripts/check_sdc_derate.py (the aging derate in every mode's
SDC). Each one fails on a broken input, and fails when it cannot run.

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
| tb/ | top-level testbench, unit benches, own simulation models of the SRAMs and clock gate |
| constraints/ | SDC of the func and shift modes |
| flow/ | OpenROAD Tcl stages and Python OpenDB scripts under make |
| signoff/ | sign-off configuration, locked limits, pending items |
| doc/ | specification, interface, design review |
| runs/ | run table and records |
