=====================================
function01: mutants below the bar
=====================================

The first mutant run of the sign-off tool on the complete RTL
(``signoff run signoff/addax_ldpc.toml --only coverage,mutants -j 8``)
passed coverage and failed the mutant bar over all modules::

  FAIL  mutants      1 of 2 items passed, 292 s
        fail all: 76.667 % (at least 85), 23 of 30 caught (2 others proved equivalent)

Seven mutants survived. Four changed behaviour that no bench frame made
visible at the ports: the sorted candidate list (one index of a loop), the
candidate table copy at layer 95, edge 4, the 6-bit snapshot saturation in
lane 11, and the spacing of syndrome-pass layers. Frames were found in the
model whose outcome depends on each (search2 and search3 cases), and the
bench gained a check that frames of one status take equal time or differ by
exactly one syndrome pass. The design was not changed.

After the fix the same command gave::

  PASS  mutants      2 of 2 items passed, 325 s

with 27 of 30 caught over all modules (90%) and 16 of 20 in control logic
(80%). The three survivors left are an enable register loaded before every
use, the lane clock-gate enable (power only) and an address-mux term seen only
while that SRAM port is disabled.

============================ ======== ========
Figure                       Before   After
============================ ======== ========
Mutants caught, all modules  23 of 30 27 of 30
Mutants caught, control      15 of 20 16 of 20
Line coverage                99.6%    99.6%
Branch coverage              99.3%    99.3%
============================ ======== ========
