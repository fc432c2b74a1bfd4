=====================================================
signoff27: a routing-stage diode against a tie cell
=====================================================

A clean checkout of cb00f14 (the register port change of runs/rtl02, base
revision 0x02) with an empty build folder ran the flow at eight threads.
Placement, the clock tree and the trunks passed, and global routing ended
with no overflow and a flow estimate of +0.16 ns setup and +0.05 ns hold.
Detailed routing placed 201, 36 and 17 diodes in its three antenna passes,
and its extracted timing at ss gave +0.120 ns setup and +0.289 ns hold (+0.022 ns at ff), with
368 pins over a transition limit for the ECO rounds.
The first ECO round then stopped at its placement check::

   [WARNING DPL-0011] Padding check failed (1).
    u_frame_engine.u_snapshot_memory.snap1.u_macro_65
   [ERROR DPL-0033] detailed placement checks failed.
   Error: eco.tcl, 472 DPL-0033

Cause
=====

u_macro_65 is the conb_1 that ties an unused port of snap1. In the routed
database ANTENNA_4420 abuts its east edge (x 1454.06 um), inside the one
site of padding that every tie cell keeps against npc.2. The diode is not
in the database of global routing, so one of the antenna passes of the
detailed-routing stage placed it. repair_antennas tests a diode's site
against the outlines of the fixed cells and not against their padding.
The ECO rounds already kept fixed fill cells beside every tie cell while
they placed diodes (runs/signoff16), but the routing stages did not, and
the README listed that as a weakness that had not yet met a diode.

Fix
===

Commit 90bfabd moves that procedure into flow/tie_keep_out.tcl. Global and
detailed routing now place the fixed fill beside every tie cell before
each repair_antennas and remove it right after, and the ECO rounds use the
same file. The stage keys include the new file, FILL_CELLS and
KIT_TIE_CELL. On this run's routed database the procedure put 295 fill
cells beside 163 tie cells and found 17 sites beside them taken, the
diode's among them.

The run was not resumed. runs/signoff28 is a new clean checkout of
90bfabd.
