=====================================================
route06: buffers at the SRAM inputs (trial)
=====================================================

Every antenna miss of runs/signoff01 and runs/signoff03 ends on an SRAM
input (din0 or addr1) on met4. The nets are driven by repair buffers 600 to
1,000 um from the macro, for example::

   net2765  wire2773 (buf_16) at (2225.4, 1119.0)
            g_post[1] din0[4] at (2210.9, 2056.5), 22 diodes beside the pin
            met4 side-area ratio 25,395 against 7,851

The macro input has almost no gate area, so the met4 wire that lands on the
pin collects the whole ratio, and the diodes that repair adds beside the pin
do not bring it down. A buffer next to each pin ends the long wire on a
standard-cell input, where diodes work as usual.

flow/input_buffers.py (stage 3_1_buffers) inserts a buf_4 for each SRAM
input that is not a clock or a constant and places it on the nearest free
sites of the rows outside the macro halo, with the legalizer's padding. The
same commit (9eebc43) makes repair_clock_nets split clock nets longer than
800 um.

The trial ran at six threads in the development build folder, beside the
sign-off of runs/signoff03, up to the first detailed route:

=====================================  ==============  ==============
Figure                                 signoff03 flow  trial
=====================================  ==============  ==============
Input buffers placed                   0               478, at most 17 um
                                                       from the pin
After clock tree, setup / hold (flow)  -0.01 / 0.01    0.06 / 0.02
Clock nets split                       0               7 nets, 11 buffers
Antenna nets after the first detailed  93              45
route (flow check)
of which at an SRAM pin                56              0
=====================================  ==============  ==============

After clock-tree repair all 478 buffers were still in place and at most
21.6 um from their pins. The trial was stopped after the first detailed
route, since the same commit then ran from a clean checkout at eight threads
(runs/signoff04). The global-route view of the trial after the full reroute
read setup -0.60 ns and hold -0.51 ns, against -0.63 ns and -0.38 ns for
the flow of runs/signoff03; the detailed route decides these figures.
