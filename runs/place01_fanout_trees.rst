==================================================
place01: repair of the scan enable and reset nets
==================================================

The first synthesis of the full RTL (31,486 cells with the ten macros, 6,949
flops) was placed on the planned floorplan. Timing-driven global placement
runs a virtual repair_design at each timing iteration. It stayed at iteration
0 of that repair for 11 minutes and was stopped:

.. code-block:: text

   [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
   Iteration |   Area    | Resized | Buffers | Nets repaired | Remaining
           0 |     +0.0% |       0 |       0 |             0 |     32238

Wirelength-driven global placement took 2 min 38 s. repair_design on it took
17 minutes and left the scan enable and the synchronized core reset as
strings of buffers laid along the route of each net. The scan enable (6,970
loads) passed through more than 60 buffers, and the reset (1,187 loads)
through 16 buf_16 cells:

.. code-block:: text

   Startpoint: scan_en (input port clocked by cfg_clk)
   Endpoint: u_llr_input.pin_data[47]$_DFF_P_
      5.333    5.333 ^ input external delay
      ...  (62 buffers of about 0.4 ns each)
                                    -23.81   worst slack

Slew repair buffers a long net where its route runs too far, so a net with
thousands of loads becomes a chain. flow/fanout_trees.py now gives every
non-clock net above TREE_FANOUT_LIMIT loads a tree of clusters after global
placement: the loads are split at the median of the longer side of their
bounding box until a group holds at most 24, a buf_8 goes at each group's
centre, and the groups are clustered again. The scan enable got 546 buffers
in three levels and the reset 68 in two. Global placement stays
wirelength-driven (GPL_TIMING_DRIVEN = 0).

The figures below are from the flow's view (test_mode and scan_en free) at
ss_100C_1v60, before repair_timing.

=============================  ==================  ==================
Figure                         Chains (before)     Trees (after)
=============================  ==================  ==================
repair_design run time         17 min 8 s          4 min 23 s
Worst slack                    -23.81 ns           -4.21 ns
Total negative slack           not recorded        -430.2 ns
Worst path                     scan_en to SCE      layer_schedule
=============================  ==================  ==================

Not checked in this run: the SRAM read registers, which the next run
(place02) found far from their pins.
