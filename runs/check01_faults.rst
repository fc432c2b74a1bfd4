==================================================
check01: the placement checks on damaged databases
==================================================

The CI target (make place) ends with three checks on the globally placed
and stitched database: flow/check_place.tcl in the func and shift modes,
and scripts/check_floorplan.py. Each was run once on a damaged copy of the
place03 database to see it fail. The damage was:

* post1 turned R90 and cstate0 moved by 3 nm, both unfixed;
* the dec_valid pin moved to the south edge at x = 100 um;
* the VPWR pin of one flop disconnected;
* a copy of the functional SDC with dec_ready's input delays deleted and one
  port name misspelled (dec_lst).

scripts/check_floorplan.py exited with status 1 and these lines:

.. code-block:: text

   FAIL  cstate0 is fixed (PLACED)
   FAIL  cstate0 is on the manufacturing grid and the site grid
   FAIL  post1 orientation R90, no 90-degree turn
   FAIL  post1 is fixed (PLACED)
   FAIL  post1 lies inside the core
   FAIL  post1 is on the manufacturing grid and the site grid
   FAIL  channel between post0 and post1 is 0.00 um, below 60 um
   FAIL  east edge holds the 34 dec_* ports and nothing else
   FAIL  port dec_valid on the south edge
   FAIL  south-east corner holds 95 ports
   check_floorplan: FAIL, 10 failures in /tmp/badcheck/bad.odb

Given a database that does not exist, it exited with status 2 ("could not
run"), and run with plain python3 instead of OpenROAD's it stops because
odb is missing.

flow/check_place.tcl in the func mode exited with an error:

.. code-block:: text

   supply: u_cfg_port.held_addr\[0\]$_DFFE_PP_/VPWR is not connected
   check failed: sdc: [WARNING STA-0366] port 'dec_lst' not found.
   check failed: check_setup: Warning: There is 1 input port missing set_input_delay. ...
   check failed: supply: 1 supply pins without a net
   Error: check_place.tcl, 71 check: 3 failures in func mode

On the undamaged place03 database all three pass. make place from an empty
build folder, synthesis through these checks, took 4 min 2 s with 8 threads
on 4 cores, 2 min 5 s of it in global placement, and signoff run --early
on it gives SIGNOFF PARTIAL with lock, constrained, exceptions, sdc and
placement passed (2 min 30 s). check_power_grid is run with -floorplanning
at this stage: before legalization the cells' rails do not lie on the rows,
and the full check reported PSM-0069 for that reason alone.

Not checked: the halo rule, which check_floorplan.py judges only on a
legalized database, was not damaged in this test.
