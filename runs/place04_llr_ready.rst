==========================================
place04: llr_ready budget and clock arrival
==========================================

The llr_ready output has 13.333 - 8.7 - 0.4 = 4.233 ns inside the block,
counted from the mean clock arrival at the registers. The core_clk pin
stands on the south edge at x = 1,492.5 um, in the channel between snap1
and post2, next to the lane region. What the budget depends on is how far
the clock arrival at the port registers lies from the mean, not the length
of the clock's way from the pin.

At placement, with ideal clocks, the llr_ready path on the place03 database
is a flop next to the west edge and its port buffer:

.. code-block:: text

   1.239    1.239 v u_llr_input.llr_ready$_DFF_PN0_/Q (sky130_fd_sc_hd__sdfrtp_4)
   0.458    1.697 v output263/X (sky130_fd_sc_hd__buf_4)
            4.233   data required time
            2.535   slack (MET)

To estimate the arrivals, flow/report_clock_trial.tcl builds a clock tree
with the tool's default settings on a scratch copy of the placed design
(nothing is written back), reads the SDC again with the tree built, so that
the port delays count from the register nearest the mean, and times the
ports at ss_100C_1v60 with the derates. Its figures follow; an arrival is
the midpoint of the early and late arrival, as the mean is.

=========================  ==================================================
Figure                     Trial tree
=========================  ==================================================
Mean arrival, core_clk     5.176 ns
llr_* input registers      -0.063 to +0.056 ns from the mean
llr_ready register         -0.008 ns from the mean
dec_ready registers        -0.109 to +0.142 ns from the mean
dec_* output registers     -0.109 to -0.033 ns from the mean
llr_ready slack            2.061 ns (late launch 5.980 ns, reference 5.551 ns)
llr_last input slack       2.818 ns
=========================  ==================================================

The port registers lie well within the 500 ps that sign-off allows with
macros, so a pin near the lane region serves the west and east ports alike.
The llr_ready path loses 0.47 ns to the tree against ideal clocks: the
launch takes the late derate (1.113) over a 5.2 ns insertion delay, and the
reference register the early one (0.95).

Two things in the trial tree matter for the clock tree step: the clock port
itself drives about 1 mm of wire to the root buffer (1.22 ns from the buf_2
driver of the SDC), and the insertion delay of 5.2 ns makes every derate
cost more. A root buffer at the pin and a shorter tree are the first things
to try there. The trial is an estimate only: no hold repair, no clock
routing rule and no extracted parasitics.
