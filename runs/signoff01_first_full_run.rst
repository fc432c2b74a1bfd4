=================================================
signoff01: first full sign-off of the routed block
=================================================

The layout is that of the flow at commit 3db7070 (padded placement, clean
detailed route, two antenna rounds, fill; runs/route04), built by make in
the development build folder. Its final database, DEF and GDS were written
by flow/finish.tcl and flow/stream_gds.py into a separate folder, and the
full sign-off ran on them with a copy of signoff/addax_ldpc.toml whose
files point there, both modes at every corner::

   signoff run COPY.toml -j 6
   SIGNOFF FAIL pre (not signed off): 25 passed; failed: antenna, slack,
   clocks, electrical, record; not applicable: frozen, rebuilt, levels, faults

`make final` at the same commit later wrote a DEF byte-identical to the one
signed off (the GDS differs only in its time stamps). `make signoff` itself
has not yet run through from a clean checkout: the run at commit a36f844
stopped after detailed routing had reached 0 violations, because no earlier
stage made build/flow/reports and the router could not write its markers
(ODB-0269, fixed in 43bf5b8).

The checks gave the following results.

============  ======  ===============================================================
Check         Result  Figure
============  ======  ===============================================================
lock, design  pass
bench         pass    16 of 16; frame_cycles 10,904
coverage      pass    99.59% lines, 99.26% branches
mutants       pass    90% all, 85% control
gatesim       pass    24 of 24 on the synthesized and the final netlist
size          pass    31,899 synthesized cells
equiv, rtl    pass    rtl 7 of 7; 2 of 21,660 points rest on random cycles
structure     pass
crossings     pass    7 of 7
placement     pass    utilization 48.6%, 41,952 cells of 487,638 um2
macros, grid  pass    11 of 11, 7 of 7
routing       pass    0 router violations, no opens or shorts
antenna       fail    19 nets, all into SRAM inputs (runs/route04)
power         pass    133.7 mW, of which macros 86.6 mW
ir            pass    2.1 mV (0.12%)
drc           pass    0 violations (SRAMs as black boxes)
lvs           pass    11 of 11 (SRAMs as black boxes)
corners       pass
parasitics    pass
slack         fail    setup -0.215 ns func ss; hold -0.697 ns ss, -0.455 ns tt,
                      -0.281 ns ff in both modes
clocks        fail    port skew 1.285 ns at ss; clock-pin slew 565 ps at tt
electrical    fail    transition on 239 pins at ss; capacitance on 8 pins
constrained   pass    19 of 19
exceptions    pass
sdc           pass    23 of 23, both modes
goals         pass    frame_cycles within 12,000
record        error   no runs/signoff.csv yet
============  ======  ===============================================================

The worst hold path runs from u_layer_schedule.state_read_addr[8] into the
read address of cstate1. The register's clock arrives at 4.87 ns and the
macro's at 6.60 ns at ss, since clkbuf_0_core_clk, the root of the macro
tree, takes 1.73 ns on the extracted entry net. scripts/clock_routing.py
found the cause: that net and 24 other trunks carry antenna diodes, which
made flow/clock_nets.tcl take them for leaves, so they got no double-width
rule, and the antenna reroutes after detailed routing ran without the clock
layers. The entry net runs hundreds of um on met1 and met2. The fix
(commit a36f844) has not been run to sign-off.

The project's own scripts ran on the final netlist and database of the same
layout:

========================  ======  ==============================================
Script                    Result  Figure
========================  ======  ==============================================
check_sdc_derate.py       pass    12 of 12 derates in both modes
scan_shift.py             pass    8 chains (984, 979, 981 x 5, 117 flops), 150 s
four_state.py             pass    no control output unknown after reset, 19 s
clock_routing.py          fail    25 trunks without the rule, 1,157 off-layer
                                  pieces beyond 2 um of pin access
physical_figures.py       done    starting utilization 44.69% (45.39% with scan
                                  twins); insertion at ss 4.91 ns mean for
                                  registers (skew 1.64 ns), 5.51 ns for macros
========================  ======  ==============================================

physical_figures.py extracts with the platform's rcx_patterns.rules, not the
kit's calibre rules that the sign-off uses, so its insertion delays differ
from those of the clocks check. Every miss is a row of signoff/pending.
