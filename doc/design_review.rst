===========================================
addax_ldpc design review
===========================================

1 Findings
==========

The plan was reviewed against the requirements by working concrete cases
through it. Each finding below gives the failing case, its severity, the fix
or the reason for none, and the test or run that covers it. Rows S1 to S4 come
from a second review of the plan. Rows G1 to G3 come from a review of
release 1.2, and rows M1 to M5 from the review of the plan for ECO
readiness that followed it. Row P1 is a fault of the register port found in
the RTL of release 1.3. Section 2 gives the state of each covering test or
run.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Write stages timed from each layer's own degree: a degree-3 layer
       (row block 0, quarter 0, j = 0) after a degree-6 layer (row block 2,
       quarter 3, j = 7) writes in cycles 14 to 16 while the earlier layer
       writes in 11 to 16, double-booking the posterior write port, the
       adders and the write rotator.
     - critical
     - Writes of consecutive layers never overlap: a layer is held before its
       first read until its writes follow the previous layer's (schedule
       table, rules c and d of the specification, section 6.2).
     - schedule check in the model; RTL assertion of one write per port per
       cycle; bit-exact comparison on every bench frame
   * - R2
     - Only the hazardous read held: layer row block 2, quarter 0, j = 0
       reads word 128 at edge 5 while the previous layer writes it at 15, so
       its accumulation misses the fixed W0 and all 16 checks lose edge 5.
     - major
     - A layer is held as a whole before its first read until every word
       that it reads was written at least one cycle before (rule e).
     - RTL scoreboard assertion that every read follows the last write of its
       word; bit-exact comparison with the model
   * - R3
     - A depth-1 flip against the restored value: a punctured candidate
       restores as 0, or a corrected variable restores with the channel sign,
       so the flip writes the root's own decision and tests nothing.
     - major
     - Each candidate keeps its hard decision, and the flip writes the
       saturated value of the opposite sign whatever is restored.
     - bench run search with a frame whose first candidate is punctured and
       one whose candidate's channel sign differs from its root decision
   * - R4
     - An exhausted search unloads the last hypothesis, since the first
       restore overwrote the root posteriors.
     - major
     - The root decisions are saved to channel-buffer words 410 to 441 before
       the first restore and unloaded from there; the status marks a failure.
     - bench run exhausted, against the model's root decisions
   * - R5
     - A core reset during beat 100 leaves 156 beats before llr_last; the
       short frame fails, runs the full search for about eight frame times and
       holds the input off. Counting to 256 instead misaligns later frames.
     - major
     - A frame ends at llr_last. A frame of another length is malformed, gives
       only a status word and never enters the search. Beats past the 256th
       are dropped up to llr_last.
     - bench runs malformed and reset_core (status word, timing and
       alignment of the next frame)
   * - R6
     - A cfg reset 0.4 ns before the core samples the held address and data:
       reset held registers change inside the setup window, and the write
       lands in the wrong register with mixed data.
     - major
     - Only request, acknowledge and synchronizer levels are reset. The held
       address and data and the core read data have no reset and load only at
       the start of a transfer or at the access.
     - bench runs reset_core, reset_cfg and reset_both with the reset in each
       cycle of a transfer; no other register may change
   * - R7
     - A functional port budget that binds in the shift mode would give the
       register port 32 ns against a 40 ns period.
     - none
     - The locked limits give every budget its modes, and the shift mode has
       16 ns for every port. No change.
     - sdc check of the full sign-off in the shift mode
   * - R8
     - 60 um channels made of two 30 um halos leave no rows beside the macros:
       read registers 171 to 560 um from the dout pins load them with 27 to
       85 fF against a 27.6 fF limit.
     - critical
     - Every face with used pins opens onto rows; read registers stand within
       about 100 um of their dout pins.
     - electrical check of the full sign-off; dout-to-register distances
       recorded at the trial placement
   * - R9
     - A macro turned 90 degrees has its met4 supply stripes parallel to the
       met5 straps, which land on them only by chance, so the macro floats.
     - critical
     - No macro is turned; the met5 straps cross every macro's upright
       supply stripes.
     - the CI flow's unconnected-supply check; grid and macros checks of the
       full sign-off
   * - R10
     - One 476 x 203 um gap held the loader, search, candidates and snapshot
       packing (about 6,700 cells) at 77 to 87% after taps, tree and repair.
     - major
     - The west centre band (760 um wide) takes those units.
     - placement density by region at the trial placement, in runs/
   * - R11
     - A stream-order channel buffer spreads one posterior word over 26
       channel words, so each load had to stage whole quarters.
     - minor
     - The input unit transposes each quarter once and writes the channel
       buffer in posterior-word order, five LLRs a word.
     - the model's check of the buffer map; the workload run's frame_cycles
   * - S1
     - A frame or hypothesis that reaches a codeword in its last permitted
       iteration has a sign change in it, so the iteration is not proven; the
       syndrome pass counts zero, no candidates follow, and a correct frame
       is reported as failed.
     - major
     - Whenever a syndrome pass counts zero, the CRC is checked and a match
       accepts, before pruning or candidate selection. The pass also runs
       after the root's last iteration with the search disabled.
     - bench run convergence with the case case1_root, chosen by the model
   * - S2
     - dec_ready registered at its pin reaches the output registers one cycle
       late, so the block cannot know whether the beat on the port was taken
       and either repeats or loses beats when dec_ready changes.
     - major
     - dec_ready drives the load enable of the dec_* output registers
       directly, within the 6.9 ns that its budget leaves, with a skid buffer
       behind them.
     - bench run backpressure with random dec_ready; the east-port timing of
       the full sign-off
   * - S3
     - With the core_clk pin in the south-east corner the clock travels about
       3.6 mm to the llr_ready flop, and the latency was counted against the
       4.23 ns that the llr_ready budget leaves.
     - minor
     - Port budgets count from the mean clock arrival at the registers, so
       latency from the pin is not charged to them; the port registers'
       skew against that mean is held by the clocks check. The core_clk pin
       stands on the south edge beside the lane region.
     - llr_ready path timed at the trial placement (runs/); clocks and
       port-skew checks of the full sign-off
   * - S4
     - An 8-cycle core reset just after the core raised its acknowledge lets
       the core side restart with the request still high and reload the read
       data while the cfg side captures it.
     - major
     - Each reset has a minimum low time of 320 ns (four cfg_clk periods), so
       a cfg side that saw the acknowledge captures and lowers its request
       before the core side leaves reset.
     - bench runs reset_core and reset_both at the minimum length, in each
       cycle of a transfer

A review of the routed layout of commit 9eebc43 (runs/signoff04), its
constraints, flow, run records and documents gave rows L1 to L6 below.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The flow repaired on estimated wires (met2 and met3 average) and on
       global routes, with diodes added after the last repair. The step to
       extraction was 0.5 to 0.7 ns against a 0.03 ns hold margin and no
       setup margin, and the flow saw none of the 370 transition and 14
       capacitance misses of the sign-off.
     - critical
     - After detailed routing the flow times on parasitics extracted with
       the sign-off's rules, one corner a session, and four ECO rounds
       buffer every net over its limit along its routed path and route
       again only the nets that they touched.
     - correlation table of runs/route07; ECO rounds (runs/route12); slack
       and electrical checks of the full sign-off
   * - L2
     - The 0.40 ns clock transition limit is neither met nor measured: the
       sign-off holds clock nets to the 0.75 ns data limit, and a leaf
       buffer input of the snapshot datapath clock was at 2.258 ns.
     - critical
     - A transition target for the tree, and a project script that measures
       every clock net at ss on the extracted layout against 0.40 ns.
     - scripts/clock_transition.py (own check, pending key
       clock_transition)
   * - L3
     - The tree's top was left to the builder: the entry net ran around
       cstate1 on met1 and met2 to a root in the cstate read strip, macros
       arrived 0.6 ns after the registers, hold missed by 0.709 ns into the
       cstate1 read address and port skew was 1.29 ns.
     - critical
     - Root at the centre of the lane region behind a buffered entry placed
       by script, macro clock pins on the register tree, the trunk rule and
       the clock net type given before global routing.
     - clocks and slack checks of the full sign-off;
       scripts/clock_routing.py; insertion delay and skew from
       scripts/physical_figures.py
   * - L4
     - The hand-off SDCs sourced the sign-off's own Tcl file, so no other STA
       session could read them, and the Liberty model was written without
       the extracted wires.
     - major
     - Stand-alone SDCs with budgets and latencies as numbers, read once by
       a bare sta; models written on the read-back SPEF, one corner a
       session, with the SRAM arcs marked as estimates.
     - the hand-off checks of make handoff; scripts/check_liberty_model.py
   * - L5
     - The specification stated clock results that the runs contradicted:
       trunks kept on met3 and met4, macros balanced with the registers,
       port registers within 300 ps of the mean.
     - major
     - Section 12 of the specification gives the final run's figures and
       names each miss.
     - reading of section 12 against the final run record
   * - L6
     - The scan-enable tree to some 7,000 scan pins is timed in no mode,
       since the flow sets a false path from scan_en and both sign-off modes
       hold it constant.
     - minor
     - The tree is buffered by the flow's fanout trees, and a project script
       reports its transition and delay to every scan-enable pin at ss
       against the 40 ns shift period.
     - scripts/scan_enable.py (own check, pending key scan_enable)

A review of the revised clock distribution (specification, section 12),
read against the requirements before it was built, gave rows C1 to C3. A
second review, of the built flow on the trial layout of runs/cts08 by a
reviewer who had no part in it, gave rows D1 to D10.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - A root that drives every region's branch buffer directly needs at
       least 3.1 mm of trunk on one net (about 0.5 pF), which a clkbuf_16
       turns in about 0.75 ns at ss.
     - critical
     - The root drives one branch driver per region beside it, and a
       branch has a repeater every 1,000 um or less.
     - scripts/clock_transition.py on the trunks alone after the trunk
       stage and on the final layout (runs/cts08, runs/signoff18)
   * - C2
     - The west branch needs more stages than the lane, cstate and east
       branches, so registers that exchange data across the cstate strip
       would differ by 0.5 to 1 ns.
     - major
     - Every region's registers sit the same number of stages below the
       root, counting the builder's levels, with spare stages beside the
       root; delay cells then bring each group's mean arrival at ss within
       0.13 ns of the latest region's. Equal stages alone left 1.0 ns
       between regions (D6).
     - reports/clock_regions.rpt of the clock stage (arrival and skew by
       region at ss and ff); skew from scripts/physical_figures.py on the
       final layout
   * - C3
     - Fixing the leaf buffers leaves the leaf nets without repair: a
       clkbuf_8 leaf reaches 0.40 ns at about 0.148 pF.
     - minor
     - Only the trunk wires and the cells on the trunks are fixed; leaf
       nets are sized for about 0.30 ns at ss by the clone pass.
     - scripts/clock_transition.py on the final layout; the resize of a
       leaf buffer is not built (D8)
   * - D1
     - The trial figures of the first review came from a working copy, not
       from the committed flow.
     - major
     - The figures in the documents come from the clean-checkout run of a
       commit.
     - runs/signoff18
   * - D2
     - The balancing loop raised its reference each round (a delay cell
       of 0.95 ns nominal added 1.255 ns in front of a region root and its
       clone), left needs between 0.13 and 0.25 ns without a cell, and put
       its cells behind the clones of a region root.
     - major
     - The reference is fixed before balancing, the cell whose delay comes
       nearest the need is chosen where it leaves less error, and a
       region's cell drives every load of the root's input net. Cells
       are not swapped after insertion, since replace_cell left the
       estimator inconsistent (EST-0104); an overshoot stays.
     - 5_1 log (balance rounds) and reports/clock_regions.rpt
   * - D3
     - Skew between regions that exchange data is over the plan's 0.3 ns
       at the clock stage (0.64 ns in the lane region alone), from
       registers one builder level shallower and from clone chains.
     - major
     - None in this flow; the figure has no limit and is recorded against
       the plan.
     - reports/clock_regions.rpt; physical_figures.py skew on the final
       layout (runs/signoff18)
   * - D4
     - The extracted trunks alone read 0.2 to 0.55 ns earlier than the
       clock stage's estimate, so the long branches would come out early.
     - major
     - No change: on the routed layout the signal wires beside and across
       a trunk bring its capacitance back to the estimate (0.188 pF alone,
       0.290 pF routed on one trunk, runs/cts07); a trial that estimated on
       the trunks' own figure was withdrawn.
     - arrival by region on the final layout (runs/signoff18)
   * - D5
     - Insertion delay of 4.2 to 4.7 ns at ss against the plan's 3 ns, set
       by the west branch, with up to 1.2 ns of delay cells before some
       lane gates.
     - major
     - None in this flow; the figure has no limit and is recorded against
       the plan.
     - physical_figures.py insertion delay (runs/signoff18)
   * - D6
     - Equal stage counts do not give equal delay: 3.4 ns (east, spare
       stages stacked at the root) to 4.4 ns (west, long hops) before
       balancing; one west last-stage net carries 0.251 pF on the estimate.
     - major (plan), minor (load)
     - Delay cells balance by delay; the net passes at 0.279 ns once
       routed.
     - scripts/clock_transition.py (runs/cts08, runs/signoff18)
   * - D7
     - Macro clock pins are not balanced with their registers: the post0
       write clock is 0.59 ns (ss) and 0.20 ns (ff) after the lane
       registers, because a write port hangs on the nearest leaf and a
       buffer beside a far pin adds 0.33 ns.
     - major
     - Write ports hang on the nearest leaf, and every macro clock pin
       more than 250 um from its leaf buffer gets a clkbuf_16 beside that
       buffer (runs/signoff19, E1, E2). Voting on the write registers was
       tried and withdrawn (runs/signoff21).
     - hold at ff and setup at ss on macro pins in the sign-off's slack
       check (runs/signoff18)
   * - D8
     - A leaf buffer cannot be resized or split after routing: the ECO
       rounds skip clock nets, and a resized trunk cell stops the round on
       the trunk check.
     - major
     - Not built. The ECO rounds never size clock cells, and a clock net
       over 0.40 ns after routing is caught by scripts/clock_transition.py.
     - scripts/clock_transition.py on the final layout
   * - D9
     - The trunk digest missed a cell swapped in place (clkbuf_16 to
       clkbuf_8 in MX orientation, where the origin stays).
     - minor
     - The digest holds each pin's cell master.
     - the check seen to fail on that swap (runs/cts08)
   * - D10
     - The plan put one of the four snapshot gates in the cstate strip;
       the placement puts the write-data gate in the lane region, and its
       30 flops drive both snapshot macros from y 1,205 um.
     - minor
     - None needed for the clock: no gated net crosses a macro
       (make clock-gate-regions). The specification names the gates as
       built.
     - make clock-gate-regions on the placed database (runs/cts08)

A third review, of the closure changes after runs/signoff18 (far macro
clock pins buffered beside their leaf, signal global routing without the
trunk obstructions, weak ECO drivers resized), read against the
runs/signoff19 layout by a reviewer who had no part in them, gave rows E1
to E6.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The write-port vote moved no port: every write-only macro port
       still reported no registers and took the nearest leaf, because the
       write registers stand three cells behind the macro pin (input
       buffer, repair buffer, mux) and the vote looked one cell back.
     - minor
     - None kept. A vote three cells back (commit dc1362d) hung the
       cstate and posterior write ports on leaves of their write registers
       up to about 1,000 um from the pins, which came out at 0.80 to
       1.45 ns at ss (runs/signoff21), so it was reverted. Write ports take
       the nearest free leaf, and one far from it gets a clkbuf_16.
     - clock stage log, one line per macro port with its leaf and vote
       count; scripts/clock_transition.py on the final layout
   * - E2
     - The clkbuf_16 macro buffer had no layout of its own; its 0.379 ns
       came from swapping cells in the timer on the clkbuf_8 layout, 21 ps
       under the limit.
     - major
     - None in the code; the figure is taken from a clean-checkout run.
     - scripts/clock_transition.py on runs/signoff22
   * - E3
     - Resizing a register moves its clock pin, so its leaf net was routed
       again in the ECO rounds (16 leaf nets in the first round of
       runs/signoff19, none in runs/signoff18).
     - major
     - Registers are not resized; they keep the buffer at their pin
       (commit ae2010c).
     - the ECO log's count of clock leaf nets routed again; the clocks
       check at tt
   * - E4
     - A driver resized in the last ECO round raises the load on its own
       input nets (o21ai_0 to o21ai_2: 1.71 to 4.85 fF at ss), and no round
       follows to see them.
     - minor
     - None: the last round of runs/signoff19 resized nothing. The
       sign-off's electrical check would show such a pin.
     - electrical check of the full sign-off
   * - E5
     - A cell listed on two outputs (a full adder's SUM and COUT) would be
       resized twice in one round.
     - minor
     - Each cell is resized at most once a round (commit ae2010c).
     - none beyond the code; no such cell was listed in runs/signoff19
   * - E6
     - The macro clock buffer always stood east of its leaf buffer, up to
       29 um further from a pin to the west.
     - minor
     - It stands on the side of the leaf buffer that faces the pin (commit
       ae2010c).
     - scripts/clock_transition.py on the final layout

   * - G1
     - Release 1.2 has no spare cells and no register that tells one
       layout revision from another. A fix found at chip integration or
       qualification would need new base layers, and software could not
       tell two metal revisions apart.
     - major
     - Release 1.3 adds spare groups over the standard-cell regions and a
       read-only REVISION register whose layer-revision bits come from
       tie cells of their own, on new base layers, and a scripted
       metal-only ECO stage qualified on a rehearsal change. This is the
       reason for the RTL change after freeze.
     - spare report; bench register test; the rehearsal ECO's sign-off
   * - G2
     - scripts/signoff_checks.sh took SIGNOFF OPEN for a pass and then
       printed signoff_checks: PASS, although only SIGNOFF PASS signs the
       block off.
     - major
     - The script fails on every verdict other than SIGNOFF PASS and
       prints the verdict on a line of its own.
     - the script run on a stand-in verdict of SIGNOFF OPEN
   * - G3
     - The README named a tag release-1.2 that the landed repository does
       not hold.
     - minor
     - Releases are named by commit in a release table (version, commit,
       run, verdict), and a tag only where the repository carries one.
     - README release table
   * - M1
     - Unscanned, unclocked spare flops: spare flops with tied clocks and
       outside the chains exist from global placement on, so the placement
       check counts about 150 flops without scan and the setup check
       reports their clock pins as unclocked. An ECO that used one would
       leave a register outside every chain.
     - major
     - Spare flops are sdfrtp with CLK on core_clk and SCE on the scan
       enable, D and RESET_B tied, created before scan stitching, stitched
       and clocked by the tree like every other register.
     - CI placement check; scan shift through all eight chains; clock
       trunk rule and clock-net limit on the final layout
   * - M2
     - Tie-fanout repair before global placement gives each load of a
       conb_1 a new tie cell under a new name and deletes the original,
       so the eight revision cells would vanish and a change file naming
       their pins would find no instance.
     - major
     - The revision cells are dont_touch from the netlist stage on and are
       placed by script in a row beside the register bank.
     - spare report (revision cells by name); the rehearsal ECO
   * - M3
     - A clockless spare flop must join a clock leaf in the ECO, which
       routes that leaf again. A rerouted leaf grew from 515 to 708 um in
       the release flow and took the clock-pin slew at tt to 168 ps
       against 150 ps.
     - major
     - As M1: spare flops are clocked by the tree when they are built, so
       an ECO changes only their D, RESET_B and Q nets, and the frozen
       table keeps the clock tree.
     - frozen clock_tree in the rehearsal ECO's sign-off
   * - M4
     - An ECO round of the release flow ended with four met1 spacing
       markers against held nets, and releasing those nets stopped the
       router on DRT-0218. A metal-only stage that may route no untouched
       net has no way out of that state.
     - major
     - The stage may route again an untouched signal net that a marker or
       DRT-1231 names, never a trunk, in a session read from the release
       DEF with the other nets held, and lists every such net in its
       report.
     - the rehearsal ECO's stage report
   * - M5
     - A 150 um grid over the standard-cell regions gives about 130
       groups and 2,100 cells (6.5% of the standard cells), not the 1.5%
       first stated.
     - minor
     - A grid of about 200 um, about 75 groups and 1,200 cells (about
       4%), every register within about 150 um of a group.
     - spare report (group count, cells, largest register distance)
   * - P1
     - A read of FRAMES_ACCEPTED holding V, with core_rst_n asserted after
       the cfg side has caught the acknowledge. The reset clears
       acknowledge before the request synchronizer, so the load enable
       request_seen & ~acknowledge & ~held_we of read_data turns on, a
       core_clk edge loads read_data from counters being cleared, and
       cfg_rdata returns a mix of V and 0. The cfg side's start term, which
       loads the held request, has the same form.
     - major
     - Every load enable of a flop without reset that the other clock
       captures is an AND of flops that the same reset clears to the
       disabled state (access_ready, port_idle, and an acknowledge
       synchronizer that resets to 1).
     - reset order cases of the register port unit bench, which force one
       group of flops to its reset value an edge before the rest

2 State of the covering tests
=============================

The state of each covering test or run is listed below. The full sign-off
figures come from runs/signoff22 (commit 4b1d28e, release 1.2), which ended
in SIGNOFF PASS with every project check passing, from runs/signoff14
(release 1.1) or runs/signoff08 where so marked. Rows G and M refer to
runs/signoff26, the layout of release 1.3, which ended in SIGNOFF PASS with
every project check passing, and to its rehearsal ECO (runs/eco02).

=== =======================================================================
ID  State
=== =======================================================================
R1  model schedule check passes and fails on a dropped hold; RTL assertions
    fire on broken tables in the layer engine unit bench, the proof hold
    of rule f included; bench bit-exact; gatesim 24 of 24 on the final
    netlist (runs/signoff08)
R2  schedule has no word hazard; the RTL scoreboard fires on swapped edges
    in the unit bench; bench bit-exact; gatesim passes (runs/signoff08)
R3  bench run search1 passes with both frames; the model shows that a flip
    against the restored value would change their status words
R4  bench run exhausted passes (16 hypotheses, lists done, no candidates),
    on the RTL and in gatesim (runs/signoff08)
R5  bench runs malformed and reset_core pass
R6  bench runs reset_core, reset_cfg and reset_both pass, also in gatesim;
    the port unit bench sweeps 80 start offsets for each reset
R7  sdc check of the full sign-off passes in both modes, 23 of 23
    (runs/signoff08)
R8  electrical check of the full sign-off passes on every dout pin; the
    ECO rounds put a buffer at each read port whose route detoured or whose
    load is over 95% of its limit (up to 71.0 fF in runs/signoff08, cstate1
    dout1[26] at 27.82 fF in runs/signoff13) (runs/signoff14)
R9  grid and macros checks of the full sign-off pass, 7 of 7 and 11 of 11
    (runs/signoff08)
R10 density by region recorded at the trial placement (runs/)
R11 model packing check passes and fails on stream order; bench workload
    frame_cycles 10,924
S1  bench run convergence passes with case1_root
S2  bench run backpressure passes with random dec_ready and long stalls
S3  clocks check of the full sign-off passes: port skew 0.459 ns within
    the 0.5 ns that holds with macros; setup and hold pass at every corner
    in both modes (runs/signoff08)
S4  bench reset runs at 320 ns pass; the port unit bench shows repeated
    reads at 120 ns and none from 140 ns
L1  the flow's extracted view agrees with the sign-off's (runs/route07),
    with capacitance read from the full pin list since the timer's
    violator list left out one SRAM pin (runs/signoff14); make signoff
    builds those reports; four ECO rounds buffer each net over its limit
    along its routed path and route again only the touched nets, holding
    the others with their pin patches and keeping every clock net as
    routed; the electrical check passes at every corner in both modes
    (runs/route12, runs/signoff14); the rounds' own checks missed shorts
    against held nets once (runs/signoff09)
L2  scripts/clock_transition.py passes on runs/signoff22: 0 of 8,802 clock
    pins over 0.40 ns at ss, worst 0.385 ns; on the trunks alone at the
    trunk stage 0.285 ns; release 1.1 (runs/signoff14) fails it with 18
    pins on 3 nets, worst 0.583 ns
L3  the root stands at the lane centre with a designed top (runs/cts08);
    scripts/clock_routing.py passes on runs/signoff22, with every trunk
    routed at the trunk stage and held since (release 1.1: 888 pieces and
    vias off met3 and met4); hold passes at every corner in the sign-off
    of runs/signoff22 (+0.012 ns at ff)
L4  the LEF abstract check and the Liberty check pass on the runs/signoff14
    views, and the sign-off's rebuilt check on the committed ones; every
    hand-off SDC is read by a bare sta without error
L5  specification section 12 gives the runs/signoff22 figures against
    those of runs/signoff14, with its tree table by level, and names each
    miss
L6  scripts/scan_enable.py passes: 7,009 pins, worst 0.645 ns, delay
    7.27 ns against 23.2 ns (runs/signoff14)
C1  every trunk at or under 0.40 ns: 0.285 ns at the trunk stage, 0.385 ns
    worst clock pin on the final layout (runs/signoff22)
C2  regions balanced to within 0.13 ns of the latest region's mean on
    estimated wires (reports/clock_regions.rpt of runs/signoff22, means
    4.396 to 4.467 ns); skew between registers that exchange data on the
    final layout 0.624 ns (runs/signoff22) against the plan's 0.3 ns
C3  no clock pin over 0.40 ns on the final layout; the resize of a leaf
    buffer is not built (D8)
D1  the figures of the documents come from runs/signoff22
D2  reference fixed before balancing, nearest cell chosen, cells before all
    clones (runs/cts08); overshoots stay, as the log of the clock stage
    shows
D3  open: 0.624 ns on the final layout (runs/signoff22), plan figure
D4  closed without change: on the routed layout the trunks carry their
    estimated load again (runs/cts07); the west band's registers capture
    0.1 ns early against the lane's on the worst path, where the derates
    cost 0.4 ns more (runs/signoff18)
D5  open: 3.47 to 4.16 ns on the final layout (runs/signoff22), plan
    figure about 3 ns
D6  passes: worst clock pin 0.385 ns (runs/signoff22)
D7  partly: write ports on the nearest leaf, far macro pins on a clkbuf_16;
    macro pins 3.84 to 4.45 ns against registers 3.47 to 4.16 ns, setup
    and hold pass at every corner (runs/signoff22)
D8  open, not built
D9  the digest check fails on a clkbuf_16 swapped for a clkbuf_8 in MX
    orientation (runs/cts08)
D10 make clock-gate-regions: no gate clocks registers in regions that
    macros separate (runs/excerpts/clock_gate_regions.txt)
E1  withdrawn: the three-cell vote gave write-port clock pins up to
    1.45 ns (runs/signoff21); write ports take the nearest free leaf
E2  passes: worst macro clock pin 0.385 ns with clkbuf_16 (runs/signoff22),
    0.522 ns with clkbuf_8 (runs/signoff19)
E3  no clock leaf net routed again in any ECO round of runs/signoff22
    (16 in the first round of runs/signoff19)
E4  open, not built; the last round of runs/signoff22 resized no driver
E5  built; no such cell listed in runs/signoff22
E6  built (runs/signoff22)
G1  built and released in 1.3: REVISION register (bench reads both
    fields), 66 spare groups (scripts/spare_report.py passes on
    runs/signoff26) and the metal-only ECO stage (runs/eco02); the
    clock-pin slew at tt that runs/signoff23 missed passes with 127.4 ps
    (runs/signoff25, runs/signoff26)
G2  scripts/signoff_checks.sh ended in FAIL with status 1 on a stand-in
    verdict of SIGNOFF OPEN on the runs/signoff22 build (runs/signoff23)
G3  README release table names releases by commit; no tag is named
M1  passes: 132 spare flops stitched into the chains (scan shift passes
    through all eight), clocked by the tree, placement check passes in CI
    and in runs/signoff26; the flops of 17 groups stand beside directly
    clocked registers so that their leaves stay short (runs/signoff25)
M2  passes: the eight revision cells keep their names to the final layout,
    FIRM in one row (scripts/spare_report.py, runs/signoff26), and the
    rehearsal moves bit 0 to HI (runs/eco02)
M3  passes: the rehearsal changes only D, RESET_B and Q nets of its spare
    flop, and the frozen clock_tree item passes (runs/eco01, runs/eco02)
M4  passes on markers: the shorts beside revision bit 0 named
    layer_revision[1] and [3] in runs/eco03 and layer_revision[1] and [4]
    in runs/eco04, which the stage routed again and listed; DRT-1231 has
    named no net in any run
M5  66 groups of 16 cells, 1,056 cells and 8,695 um2, every register within
    143.2 um of a group (runs/signoff26)
P1  the reset order cases pass, and fail on the RTL of release 1.3 (four
    reads returned 0, two held requests loaded in a cfg reset); the exact
    cfg_ack edge check fails on an acknowledge synchronizer that resets to
    0 (runs/rtl02); release 1.4 (runs/signoff29) carries the change and
    passes crossings, equivalence and the gate-level bench with it
=== =======================================================================
