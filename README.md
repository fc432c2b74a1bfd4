# addax_ldpc

addax_ldpc is a hard block that decodes the CCSDS AR4JA rate-1/2 LDPC code
(1,024 information bits, 1,536 checks, 2,560 variables of which 512 are
punctured) for a deep-space telemetry receiver. It decodes by layered min-sum
on 16 lanes and, when a frame fails, runs a depth-first backtracking search
that flips unreliable variables to break error-floor trapping sets. It is one
flat block on sky130hd at 75 MHz with ten SRAM macros, signed off at the
long-life grade (ss 1.60 V 100 C with OCV and a 6% aging derate, hold also at
ff).

![Routed block, signal wires on met1 to met4 (runs/signoff01 layout)](runs/figures/final_routed.png)

## Status

The design is **not signed off**. The first full sign-off of the routed
block, in both modes at every corner, is recorded in runs/signoff01: it ran
on the layout of the flow at commit 3db7070 and ended SIGNOFF FAIL with 25
checks passed. Closed on that layout: the function checks, gatesim, equiv,
rtl (after the register rename of runs/check05), structure, crossings,
placement, macros, grid, routing (no router violation, open or short), drc,
lvs, ir, power, corners, parasitics, sdc, constrained and exceptions. Open,
each a row of signoff/pending: antenna (19 nets into SRAM inputs), slack,
clocks, electrical, record, and the clock-routing script. `make signoff` has
not yet run through from a clean checkout: the run at commit a36f844 stopped
after detailed routing on a missing reports folder, fixed in 43bf5b8. The
flow at HEAD also carries the clock-trunk fix of a36f844, which has not been
run to sign-off, so the figures below are those of commit 3db7070.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Frame interval, 20 iterations, back-to-back | 12,000 cycles | 10,904 cycles | runs/signoff01 (bench) |
| Iteration interval | 560 cycles (plan 540) | 516 cycles | runs/signoff01 (bench) |
| Line and branch coverage | 90% each | 99.59% lines, 99.26% branches | runs/signoff01 |
| Mutants, all modules / control | 85% / 70% | 90% / 85% | runs/signoff01, runs/function02 |
| Gate-level bench, synthesized and final netlist | all runs pass | 24 of 24 | runs/signoff01 |
| Final netlist against the RTL and the synthesized netlist | proved | rtl 7 of 7, equiv 6 of 6 | runs/signoff01 |
| Setup at ss_100C_1v60, 75 MHz, aging derate | 0 ns | **-0.215 ns** (33 endpoints) | runs/signoff01 |
| Hold at ss / tt / ff | 0 ns | **-0.697 / -0.455 / -0.281 ns** | runs/signoff01 |
| Detailed-route violations, opens, shorts | 0 | 0 | runs/route04, runs/signoff01 |
| Antenna | 0 nets | **19 nets** | runs/signoff01 |
| DRC and LVS (SRAMs as black boxes) | clean | clean | runs/signoff01 |
| Max transition | 0.75 ns data, 0.40 ns clock | **239 pins over at ss** | runs/signoff01 |
| Static IR drop | 2% per rail | 0.12% (2.1 mV) | runs/signoff01 |
| Power on the bench workload | | 133.7 mW | runs/signoff01 |
| Starting utilization | 45% | 44.69% (45.39% with scan twins) | scripts/physical_figures.py |
| Clock trunks on met3/met4 at double width and spacing | script passes | **fails: 25 trunks without the rule** | scripts/clock_routing.py |
| Scan shift, four-state reset, SDC derates | scripts pass | pass | runs/signoff01 |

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

- Hold and setup at sign-off (signoff/pending): the macro clock tree arrives
  about 1.7 ns after the register tree at ss, because the core_clk entry net
  and 24 other trunks lost the trunk rule and clock layers to their antenna
  diodes (fixed at a36f844, not yet run). An ECO stage on the routed
  database closed both in the flow view but left 83 clock trunks open, and
  was taken out (runs/route05).
- 19 antenna nets into SRAM inputs that already carry diodes; a buffer
  beside each pin is the next step.
- Transition and capacitance misses that the flow's estimates did not see
  (the SRAM dout1 pins of cstate1 among them, review finding R8).
- Six mutants survive; runs/function02 gives the reasoning for each, and
  unit-bench checks catch two of them outside the sign-off count.
- The core_clk root buffer stands where the tree builder's H-tree puts it,
  not at the centre of the lane region that the plan names (runs/cts01).

## Size

The full RTL with LANES = 16 synthesizes to 31,909 cells including the ten
macros, about 29,600 standard cells without buffers, ties and macros. LANES = 8
would halve the check lanes and move the count further from the planned
36,000, so LANES stays 16. The signed-off layout (runs/signoff01) holds
41,952 standard cells of 487,638 um2, antenna diodes included, besides 48,668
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
| `make route` | global routing, repair, antenna repair, clock trunk rule, detailed routing with two rounds of diodes, a second antenna repair on the routed database, fill |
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
