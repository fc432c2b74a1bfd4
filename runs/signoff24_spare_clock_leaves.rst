==============================================================
signoff24: spare flops on the nearest free leaf
==============================================================

The clock-tree fix for the miss of runs/signoff23: spare flops are taken
off before the tree builder and each is hung on the nearest leaf of the
ungated tree, with one clkbuf_16 beside that leaf's buffer for a group
farther than CTS_MACRO_REACH (250 um) from it (commit c6b7b47).

Run
===

The build of runs/signoff23 up to detailed placement was copied to a new
folder, and a fresh clone of c6b7b47 ran make there at eight threads. The
stages before the clock tree were not rebuilt, since their inputs had not
changed. The clock stage placed the spare flops as intended::

   clock pins of 132 spare flops taken off the tree
   spare flops: 132 on the nearest free leaf, 9 buffers for groups over 250 um away

The trunk stage then stopped::

   clock_route: 210 trunks, 0 unrouted, 4 violations, 0 antenna nets

   violation type: Metal Spacing
   	srcs: net:clknet_core_clk_balance4676 net:clknet_core_clk_balance4686
   	bbox = (1191.7500, 1073.2500) - (1192.2500, 1073.5100) on Layer met3

Without the spare flops, the cstate strip's register tree came out early
enough to need two delay cells in front of its root buffer. The first
stood beside the root buffer and the second 10 um west of it, and
legalization put the three cells in two rows within 11 um.

Commit 41659a6 spaced the cells 20 um apart, the first 20 um west of the
root buffer, and make resumed at the clock stage. The trunk stage stopped
again on four met3 spacing markers, now between a clkbuf_2 and a delay
cell in front of the output stream's clock gate::

   clock_route: 209 trunks, 0 unrouted, 4 violations, 0 antenna nets

   violation type: Metal Spacing
   	srcs: net:clknet_core_clk_balance4684 net:clknet_core_clk_balance4690
   	bbox = (1579.9900, 866.1900) - (1580.4900, 866.4500) on Layer met3

   core_clk_balance4692  clkdlybuf4s50_2  x 1601.72  drives balance4698
   core_clk_balance4698  clkbuf_2         x 1579.18  drives the gate
   u_datapath_gate       sdlclkp_4        x 1615.06

The cause is the order. Each delay cell is inserted in front of the group's
driver, so the last one drives the driver, but it was placed farthest west,
and its double-width wire ran back east along the row over the earlier cell
and its wire. The same order lay under the first stop.

Third change
============

Commit b1ce1b9 placed a new cell 20 um west of the driver and moved the
group's earlier cells 20 um further west, so that the chain ran one way
along the row, and make resumed at the clock stage once more. The trunks
then routed clean::

   clock_route: 210 trunks, 0 unrouted, 0 violations, 0 antenna nets

but the extracted setup at ss after routing fell to -1.027 ns on 13
endpoints::

   mode func, corner slow, 6_2_routed_slow.spef
   setup       WNS   -1.027 ns  TNS    -5.397 ns     13 endpoints

The worst path runs from u_frame_engine.u_posterior_loader.from_snapshot
to post_wr_data[36]. Its launch clock passes a clkdlybuf4s50_2 of 1.37 ns
in front of the lane region's root buffer, and it arrives at 5.30 ns
against 3.83 ns at the posterior loader's gated capture clock. The balancing, which the clock stage does on estimated wires, had put
that cell there; with the spare flops out of the builder's trees the
regions' means before balancing were not those of runs/signoff23, and the
cause of the lane region's late arrival was not traced further. The first
ECO round then stopped on::

   [ERROR ODB-0373] Attempt to connect iterm to dont_touch net u_register_bank.layer_revision\[1\]

The round's antenna repair put a diode on a revision net, which the netlist
stage makes dont_touch. That net had needed no diode in runs/signoff23.

Outcome
=======

Three changes to the clock stage after runs/signoff23 did not give a
routed layout with the spare flops. The clock-pin slew at tt stays open
with its best figure, 159.8 ps on three pins of runs/signoff23 (two spare
flops and one lane register), and commit e5c305f reverts the three
changes, so that make rebuilds the layout of runs/signoff23. Release 1.2 stays the released design. Left for
the next layout: a spare flop's clock leaf, the balancing of the regions
once the spare flops leave the builder, and a dont_touch net in the ECO
rounds' antenna repair.
