=========================================
place02: SRAM read registers at their pins
=========================================

Every used dout pin of the SRAMs may drive at most 27.6 fF, which is about
100 um of met4 and one flop. After place01 the read registers had been
pulled toward their consumers by wirelength-driven placement. The distance
from each used dout pin to its register input (Manhattan, through the
enable multiplexer in front of the register) was:

=========  ======  ================  ===================
Macro      Port    Worst distance    Pins over 100 um
=========  ======  ================  ===================
chbuf0     dout0   17.9 um           0 of 32
chbuf1     dout0   18.2 um           0 of 32
snap0      dout0   729.4 um          32 of 32
snap1      dout0   168.6 um          6 of 32
cstate0    dout1   200.4 um          7 of 32
cstate1    dout1   412.7 um          8 of 32
post0      dout1   716.4 um          32 of 32
post1      dout1   1,241.3 um        32 of 32
post2      dout1   533.6 um          32 of 32
post3      dout1   995.5 um          32 of 32
=========  ======  ================  ===================

flow/read_registers.py now finds the register behind each used dout pin
before global placement and puts it, with its enable multiplexer, in the
rows right outside the macro face, in pin order over one to three rows. The
cells are fixed during global placement and released for legalization.

.. code-block:: text

   read_registers: post1    south face  32 pins in 3 rows, worst   17.1 um from its pin
   read_registers: chbuf0   south face  32 pins in 1 rows, worst   10.9 um from its pin

The same run added repair_timing and detailed placement. Its figures at
ss_100C_1v60 with the sign-off functional SDC (case analysis on, ideal
clocks) follow.

===============================  ===============  ===============
Figure                           place01          place02
===============================  ===============  ===============
Farthest read register           1,241.3 um       26.8 um
Setup WNS                        -4.21 ns         0.004 ns
Setup TNS                        -430.2 ns        0.000 ns
Hold WNS (ff_n40C_1v95, ideal)   not run          0.064 ns
Global route overflow            not run          0
Max transition misses            not run          315 (up to 0.82 ns)
===============================  ===============  ===============

The place01 slack is from the flow's view before repair_timing. The
remaining transition misses were left for place03.
