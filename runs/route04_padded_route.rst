==================================================
route04: padded placement to a clean detailed route
==================================================

The second pass keeps the first pass's netlist, floorplan and clock tree
stage and changes placement and routing settings only. Every cell gets two
free sites each side in global placement (global_placement -pad_left 2
-pad_right 2) and one in each detailed placement, and the global route keeps
met1 at the placement adjustment of 0.45 (trial b of runs/route03). Two
further changes came from the runs below:

- The flow times scan_en and test_mode free, so that shift paths are
  repaired. Against the functional period the scan enable tree (about 7,000
  loads) missed by up to 2.6 ns at the clock gates and the cfg_clk flops
  (u_cfg_port.cfg_rdata[*]/SCE), and the repair after the clock tree stopped
  at -1.33 ns on those pins. Both sign-off modes hold the two ports
  constant, so flow/constraints.tcl now sets a false path from them. Setup
  after the tree and repair went from -1.28 ns to -0.01 ns.
- A trial of the same settings on the netlist before the register rename
  (runs/check05) routed clean in ten iterations, and then stopped in
  antenna repair on the routed wires: 141 nets over the limit, 583 diodes
  placed, and the global router aborted while routing them in (GRT-0183,
  heap underflow in 3D maze routing, OpenROAD issue 10273). The database
  was lost. Antenna repair on the global routes now takes a margin of 50%
  (GRT_ANTENNA_MARGIN), and the detailed-route stage writes its database
  before it repairs antennas and keeps it when the router aborts.

The committed flow then gave:

==========================================  ============  ============
Figure                                      First pass    Second pass
==========================================  ============  ============
Setup WNS after the tree and repair         +0.13 ns      -0.01 ns
Hold WNS after the tree and repair          +0.02 ns      +0.01 ns
Global-route overflow                       0             0
Setup WNS, routed estimate after repair     -0.71 ns      -0.61 ns
Hold WNS, routed estimate after repair      -0.19 ns      -0.36 ns
Antenna diodes at global route              1,821         3,380
Violations after detailed-route iteration 0 38,378        23,126
Detailed-route iterations to 0 violations   not reached   6
Detailed-route time (8 threads)             stopped at    20 min
                                            2 h 10 min
Antenna nets after detailed route           not reached   100
Antenna nets after two rounds of diodes     not reached   19
==========================================  ============  ============

The violation count of the second pass fell 23,126, 7,683, 6,570, 494, 26
and 0. The two rounds of diodes on the routed wires (738 and 333 diodes)
were each routed in again to 0 violations. The 19 nets left all end on SRAM
inputs: the write data of three posterior macros (9 nets) and of both
snapshot macros (9), and one read address of cstate0. The worst is g_post[1]
din0[4], on met4 at a ratio of 25,395 against 7,851 allowed. They already
carry diodes, so the repair adds none (GRT-0243). The macro input's gate
area (0.06 um2 in the run-time LEF) is small against the met4 wire that
reaches the pin, so a buffer beside each pin, rather than more diodes, is
the next step.
