=====================================================
signoff05: second antenna repair stage (taken out)
=====================================================

Commit eeee3b1 added a stage, 6_2_antennas, that read the routed database
of 9eebc43 (runs/signoff04) in a new OpenROAD process and ran two antenna
rounds with a 20% margin, since the rounds inside the routing stage had
stopped on GRT-0183. With d1098a6 (final nets renamed apart from instances)
``make signoff`` then ran in the same clean clone, from that stage on. The
stage itself reported a clean result::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

but the sign-off ended::

   SIGNOFF FAIL addax_ldpc (not signed off): 22 passed; failed: routing,
   drc, lvs; open: parasitics, slack, clocks, electrical

routing and lvs found 104 open nets, all clock nets (for example
clknet_leaf_10_core_clk in two pieces), drc found 161 met3 and 116 met4
minimum-area shapes on the same nets, and the extraction had no or partial
parasitics for those 104 nets. The detailed router of the new process
rerouted the double-width clock nets and left them open. The slack figures
of this run (setup -0.467 ns, hold passing at ss) rest on clock nets
without parasitics and are not used. antenna, crossings, equiv, rtl and
gatesim passed; crossings now reads the final netlist, which the renamed
nets fixed.

The stage was taken out again, so the flow at HEAD is that of 9eebc43 with
the net rename in flow/finish.tcl, and its figures are those of
runs/signoff04. Antenna repair after routing needs a way past GRT-0183 that
keeps the clock nets whole.
