===========================================================
signoff03: make signoff from a clean checkout at 1268e8e
===========================================================

This is the first run of ``make signoff`` that went from a fresh clone
through every flow stage, the full sign-off in both modes at every corner and
the project's own scripts. The clone was made at commit 1268e8e (the flow of
a36f844 with the reports folder of 43bf5b8), with an empty build folder::

   git clone <repository> cleanrun && cd cleanrun
   make signoff SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record

The flow took 65 minutes at eight threads (detailed routing 23,800 to 0
violations in six iterations, then two antenna rounds of 740 and 367 diodes,
each routed back to 0 violations). The sign-off took 54 minutes and ended::

   SIGNOFF FAIL addax_ldpc (not signed off): 25 passed; failed: record;
   open: antenna, slack, clocks, electrical; not applicable: frozen,
   rebuilt, levels, faults

record failed only because signoff/pending still held a row for the missing
runs/signoff.csv, which this run wrote (``--record``). With that row removed,
every failure is a listed miss. runs/signoff.csv is committed from this run.

Results
=======

The checks gave the following results, against those of runs/signoff01 (the
layout of 3db7070, before the trunk fix of a36f844).

============  ======  ==========================================  ===========================
Check         Result  This run                                    signoff01
============  ======  ==========================================  ===========================
bench         pass    16 of 16; frame_cycles 10,904               same
coverage      pass    99.59% lines, 99.26% branches               same
mutants       pass    90% all, 85% control                        same
gatesim       pass    24 of 24                                    same
equiv, rtl    pass    rtl 7 of 7                                  same
placement     pass    48.63%, 41,988 cells of 487,728 um2         48.6%, 41,952 cells
routing       pass    0 violations, 0 of 38,246 nets open         0, no opens
antenna       open    27 nets, all into SRAM inputs               19 nets
power         pass    133.7 mW                                    133.7 mW
ir            pass    2.1 mV (0.117%)                             2.1 mV (0.12%)
drc, lvs      pass    0 violations, 11 of 11                      same
slack         open    setup -0.190 ns (21 endpoints); hold        setup -0.215 ns; hold
                      -0.709 / -0.462 / -0.276 ns at ss/tt/ff     -0.697 / -0.455 / -0.281
clocks        open    port skew 1.292 ns; clock-pin slew 581 ps   1.285 ns; 565 ps
electrical    open    slew over on 252 pins at ss; capacitance    239 pins; 8 pins
                      on 9 pins at ss
record        fail    stale pending row (see above)               no runs/signoff.csv
============  ======  ==========================================  ===========================

The own scripts gave the following results.

========================  ======  ==============================================
Script                    Result  Figure
========================  ======  ==============================================
check_sdc_derate.py       pass    12 of 12
scan_shift.py             pass    8 chains, 166 s
four_state.py             pass    20 s
clock_routing.py          fail    0 trunks without the rule (25 before); 1,004
                                  wire pieces off met3/met4 (1,157 before)
physical_figures.py       done    44.69% starting utilization (45.39% with scan
                                  twins); ss insertion 4.87 ns mean for
                                  registers (skew 1.62 ns), 5.46 ns for macros
========================  ======  ==============================================

Diagnosis
=========

The trunk fix of a36f844 put the double-width rule on every trunk (198 for
core_clk, 3 for cfg_clk), but it did not move the core_clk entry net off the
lower layers. The global routes of that net already hold long met1 and met2
segments (a 731 um met1 guide at y = 510 um) before any antenna repair, so
the router's clock layer range did not keep it on met3 and met4. The net
runs from the pin at x = 1,492.5 um on the south edge around the west end of
cstate1 to the root at (1,195, 1,048) um. The extraction gives it 3.2 kohm,
so clkbuf_0_core_clk, the root of the macro and gated-clock tree, takes
1.73 ns against 0.36 ns for the register tree's first buffer. The worst hold
path is unchanged: state_read_addr[8] launches at 4.87 ns and cstate1's clk1
captures at 6.59 ns at ss::

   core_clk_entry_buffer4751/X   0.3990  0.4770
   clkbuf_0_core_clk/X           1.7277  2.2047
   ...
   u_cstate1.u_macro/clk1                6.5919
   -0.7091   slack (VIOLATED)

The 27 antenna nets all end on SRAM din0 or addr1 pins on met4 and are
driven by wire buffers 600 to 1,000 um away; the macro pins have no room for
diodes beside them. The worst transition is on a 3.2 mm gated-clock net of
the snapshot memory with 11 leaf buffers (2.26 ns at ss).

Fixes that followed
===================

Commit 9eebc43 buffers every SRAM input at its pin (flow/input_buffers.py,
478 buffers), so that the long wires end on standard-cell inputs, and splits
clock nets longer than 800 um after the tree is built. In a trial of that
flow at six threads, the first detailed route left 45 antenna nets, none of
them at an SRAM pin. The entry net's layers remain open.
