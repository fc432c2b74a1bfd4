=============================================
route11: buffers at the corners of paths round the macros
=============================================

Most of the transition misses of runs/signoff08 sit on nets whose driver
and load lie on opposite sides of a macro. Of the 45 nets over the limit,
the eight worst (176 of the 261 pins) carry the snapshot write data from
registers in the lane region to snap1's north face, or the snapshot read
data from snap1 to loader cells in the strip between cstate0 and cstate1.
Repair spaces its buffers along the straight line from driver to load, so
where the line crosses cstate1 the buffers are legalized to its edge and
the hop between them runs round the macro unbuffered, on met1 and met2.
Read on the routed database of runs/signoff08:

.. code-block:: text

   net3235  wire3243 (986.7, 1058.1) -> macro_input_146 (987.2, 443.4)   25 diodes
            route met1 493 um, met2 684 um, met3 8 um
   net3656  wire3664 (1057.1, 1011.8) -> _41313_ (1714.0, 881.3)        21 diodes
            route met1 1169 um, met2 956 um, met3 292 um

At 4_1_trees, 751 connections of 100 um or more on 379 nets had both
corner paths blocked by a macro outline; after repair, 303 connections on
285 nets still had.

Trial
=====

A stage after the fanout trees found, on a 10 um grid of the core with
the macro outlines and halos blocked, the shortest path of each such
connection with a 30 um cost on every bend, and put a buf_8 at the fewest
corners that leave every hop with a box clear of the macros (1,030
buffers). The clock stage did the same for tree nets after the load
sharing (23 load groups, 33 clkbuf_16). The trial ran from the fanout
trees of runs/signoff08 at six threads (/var/cache/addax-ldpc/det1; the
clock detours in det3, which had not finished routing).

===================================  ==============  ==========================
Figure (flow's extracted reports)    runs/signoff08  trial, signal detours only
===================================  ==============  ==========================
Repair after placement               4,437 buffers   3,532 buffers and 1,030
                                                     detour buffers
Setup WNS at ss                      +0.102 ns       -1.395 ns (56 endpoints)
Hold WNS at ss / tt / ff             +0.251 / +0.089 +0.263 / +0.137 / +0.043 ns
                                     / +0.028 ns
Transition over 0.75 ns, ss/tt/ff    261 / 42 / 33   633 / 13 / 7 pins
Capacitance over, ss                 7 pins          6 pins
Drivers without parasitics           406             406
===================================  ==============  ==========================

The extraction left 406 drivers unannotated in every corner, which was
taken at the time to make the slow corner's figures not comparable with
those of runs/signoff08 (see the note at the end). The global-route
estimate of the stage read setup -1.83 ns after the repair's re-route;
the same database routed again in a fresh session read -0.08 ns. Routing
was clean (0 violations, 1 antenna net after the repair rounds).

The stage is not in the flow. The electrical row of signoff/pending stands
with the runs/signoff08 figures.

Later reading (runs/route12): the flow's report of runs/signoff08 itself
gives the same 406 unannotated drivers, which are outputs without loads
(SRAM read ports, spare tie outputs) that report_parasitic_annotation
counts. The trial's figures are therefore comparable with those of
runs/signoff08, and the trial was worse on setup and on transition at ss.
