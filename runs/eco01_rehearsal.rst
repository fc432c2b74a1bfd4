==============================================================
eco01: rehearsal of the metal-only ECO stage
==============================================================

The metal-only ECO stage (flow/eco_metal.py, flow/eco_metal.tcl) on the
final layout of runs/signoff23 with the rehearsal change of eco/rehearsal:
layer revision 0x00 to 0x01, and STATE bit 3, which reads 1 while the
output port holds a beat that is not taken (dec_valid high, dec_ready low),
registered in a spare flop and ORed into the read path with spare gates.
The rehearsal is not released.

Change
======

The change file makes 24 connections and breaks 17. Bit 0 of the layer
revision moves from the LO to the HI pin of its tie cell. In group
spare_x14_y04, beside the east ports, an inverter of dec_valid and a nor2
with dec_ready (through the group's mux, its select on the tie) load the
group's first flop, reset from the core reset tree beside it. Three buf_4
of groups spare_x14_y03, spare_x14_y01 and spare_x13_y00 carry the flop's
Q 800 um to the register bank, where a nand2 of the read strobe and the
STATE decode selects it into read_data[3] through the mux of group
spare_x13_y00. The change uses 9 spare cells in four groups, and the
nets that it taps (read, the STATE decode, the old D of read_data[3]) were
found by simulating the netlist's cones.

The patched RTL (eco/rehearsal/rtl.patch) adds the register
u_register_bank.output_stalled and sets LAYER_REVISION to 0x01, and the
patched bench (eco/rehearsal/bench.patch) reads STATE[3] under
backpressure, with the sink idle and with every beat taken, and REVISION
as 0x0000_0101.

Trials
======

On the 6_2 database of runs/signoff23 (before its ECO rounds), the first
change file stopped in its first pass::

   eco_metal failed: net net262 is over the antenna rule at _40491_/B and no free spare diode lies within 60 um

The violation was at output262/A (met2 side area 433 against 400); the
stage had named the first gate of the net instead of the violating one,
which commit af3cae2 mends. The inverter then took dec_valid from the
port's own net. An 800 um net from the flop to the mux input kept a met4
antenna violation with both diodes of group spare_x13_y00 on it, and
three buf_4 along the way cleared it. Equivalence against the patched
RTL's synthesis passed on that trial; with the mux's inputs swapped to the
flop's D net, it failed as it should::

   FAIL  equiv        5 of 6 items passed, 25 s
           fail registers: 1 of 6989 registers' next states differ from the synthesised netlist: u_register_bank.read_data[3]
           note: 1 registers of the synthesised netlist have no partner: u_register_bank.output_stalled

The first sign-off of the change on the final layout of runs/signoff23
(within make signoff) failed hold at ff on dec_ready into the spare flop::

   fail hold/func/ff_n40C_1v95: -0.024433 ns (at least 0), dec_ready to spare_x14_y04_flop_0/D

The group's mux, its select on the tie, now delays dec_ready (commit
23f0ec2), and the sign-off run had no row of its own in runs/signoff.csv
yet, so its record item failed; make eco-signoff ran again with
ECO_SIGNOFF_FLAGS=--record.

Result
======

The stage's report (build/eco/rehearsal/reports/eco_metal.rpt)::

   Spare cells used (9)
   Nets routed for the change (22)
   Untouched nets routed again after router markers or DRT-1231 (0)
   Antenna answers by spare diode (0)
   Wire length of the routed nets                855.3 um before     2561.6 um after    +1706.3 um
   Router markers                                    0
   Nets over the antenna rule                        0
   Untouched nets byte-identical in DEF          37818
   Differences from the release DEF                  0
   ECO METAL PASS

The pass took 59 s at eight threads. The timing before and after, from the
sign-off of the base (runs/signoff23) and of the change::

   Figure                 Base (runs/signoff23)   Rehearsal ECO
   Setup at ss            +0.126 ns               +0.126 ns
   Hold at ss             +0.201 ns               +0.201 ns
   Setup at ff            +3.194 ns               +3.194 ns
   Hold at ff             +0.016 ns               +0.016 ns

Setup at ss moved by +0.2 ps and hold at ff by +0.01 ps; the new paths
are not among the worst. The sign-off of signoff/eco_rehearsal.toml
(``make eco-signoff ECO_SIGNOFF_FLAGS=--record`` on the same build, at
commit e5c305f, whose signoff/pending was still empty)::

   PASS  equiv        6 of 6 items passed, 85 s
   PASS  frozen       4 of 4 items passed, 169 s
   PASS  slack        45 of 45 items passed, 159 s
   FAIL  clocks       14 of 16 items passed, 232 s
           fail slew/func/tt_025C_1v80: 159.82 ps (at most 150), spare_x06_y07_flop_1/CLK; 3 of 7121 pins over
   PASS  gatesim      24 of 24 items passed, 336 s
   PASS  lvs          11 of 11 items passed, 696 s
   PASS  drc          3 of 3 items passed, 1158 s
   SIGNOFF FAIL eco_rehearsal (not signed off): 29 passed; failed: clocks; not applicable: rebuilt, levels, faults, record

The frozen table's figures: 0 cells added, removed, resized or moved, and
21 nets routed again; base layers, pins, outline and clock tree are those
of the base layout. Equivalence against the synthesis of the patched RTL,
the patched bench on RTL and at gate level (24 of 24), coverage and
mutants pass. The only miss is the base layout's own clock-pin slew at tt
on two spare flops and one lane register that the change does not touch
(runs/signoff23); it stands in
signoff/pending for both configurations. The project's checks that make
eco-signoff runs on the result passed: clock_routing (0 wire violations),
clock_transition (worst 0.372 ns) and scan_shift through all eight chains.
runs/signoff.csv now holds the rehearsal's rows.

Not exercised
=============

No router marker and no DRT-1231 named an untouched net, so the path that
routes one again from the release DEF ran only in trials with nets named
by hand. No antenna needed a spare diode in the final change; the diode
path ran once on the trial above and did not clear the violation.

