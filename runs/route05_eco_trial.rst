=============================================
route05: timing ECO on the routed database
=============================================

A stage between detailed routing and fill was tried on the routed database
of runs/route04 (commit fcd6438). It extracted parasitics with the kit's
maximum and minimum RC rules, one corner to a session, read them back at
the slow and fast corners, repaired setup and hold with margins of 0.05 ns,
legalized the new and resized cells only (every other cell LOCKED), removed
the wires of the nets whose pins changed, and routed those again.

Three orders of the repair failed before one ran through:

==========================================================  ========================================
Order                                                       Result
==========================================================  ========================================
read_spef, global_route -start_incremental, repair          RSZ-0074: the resizer builds a changed
                                                            net from global routes the router
                                                            never made
estimate_parasitics -placement, read_spef, repair           segmentation fault in the global
                                                            router's callback on a resized cell
the same, on a copy of the database without its guides      the same fault
global_route of the block, -start_incremental,              GRT-0013 when a buffer was removed;
estimate_parasitics -global_routing, read_spef, repair      with -skip_buffer_removal it ran
==========================================================  ========================================

The last order repaired setup from -0.342 to +0.055 ns and hold from -0.69
to +0.05 ns (flow view, extracted parasitics) with 497 new or resized cells
and 945 nets routed again. The detailed router ended with 0 violations, and
three rounds of diodes left 4 nets over the antenna limit.

A full sign-off run on that layout was stopped when its routing and
parasitics checks had failed::

  FAIL  routing      4 of 7 items passed, 1015 s
        fail opens: 83 of 38691 signal nets open: delaynet_52_core_clk
             (delaybuf_44_core_clk/A on li1 ... does not reach clkbuf_leaf_0_core_clk/A) ...
        fail rules/Min_Area/met3: 119 ... clknet_0_core_clk at 1206.810 1083.580 um ...
        fail rules/Min_Area/met4: 104 ...
  FAIL  parasitics   0 of 3 items passed, 508 s
        fail ss_100C_1v60: 83 of 38371 loaded nets have no or partial parasitics
  FAIL  slack        38 of 45 items passed, 516 s
        fail setup/func/ss_100C_1v60: -0.1659 ns ... 7 of 14469 endpoints miss
        fail hold/func/tt_025C_1v80: -0.11351 ns ... 14 of 14465 endpoints miss

The open nets are clock trunks with the double-width rule, whose cells the
ECO did not touch and which were whole before it (the routing check passed
on the layout of runs/route04). The likely cause is the global route of the
whole block, which gave them new guides that their old wires did not
follow; this was not confirmed. The detailed router counts no open as a
violation, so its clean count hid the damage. The stage was taken out of the flow (commit 3db7070); the
first full sign-off (runs/signoff01) is of the layout without it. An ECO
that keeps the guides of the untouched nets, or protects the clock trunks,
is still needed for the last setup and hold misses.
