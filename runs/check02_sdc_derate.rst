==========================================
check02: aging derate in every mode's SDC
==========================================

scripts/check_sdc_derate.py reads the modes and their SDC files from
signoff/addax_ldpc.toml and requires the long-life derates in each: late cell
1.113 or more, early cell 0.95 or less, nets 1.05 and 0.95, and 1.166 and
0.90 on the SRAM cells.

On the committed constraints it printed ``12 passed, 0 failed``. On a copy of
the func SDC with the late cell derate set to 1.050 it printed::

  FAIL given late cell_delay 1.050, needs at least 1.113
  5 passed, 1 failed

and exited 1. Given a file that does not exist, it exited 1 with
``0 passed, 1 failed``. The check reads the SDC text only; that the timer
applies the derates is judged by the sign-off tool's sdc check.
