.. ----------------------------------------------------------------------------
.. ci2.rst    Second CI run, the first that passed
.. ----------------------------------------------------------------------------

================================
Run 5: Second CI Run, First Pass
================================

Run 5 is `bash .ci/run` on a clean clone of commit 01040ec, with an empty
HOME. Every step passed: model self-tests, design, bench (12 runs), mutants,
the floorplan check's rejection of a bad floorplan, the flow through
placement with the placed-design and floorplan checks, and the early
sign-off (lock was not applicable, since the clone had no locked files beside
it). Synthesis gave 81,207 cells. The core was 294.30 um square at 52.1%
utilization, 13,914 scan flops formed 31 clk chains of 437 and one pclk chain
of 367, and SLVT cells were 7.2% of 81,031. The picture is ci2_placed.png.

1 Timing after placement
========================

The fixes of run 4 removed the pix_in_ready and coarse blend paths from the
worst list. Four endpoints missed:

.. code-block:: text

   scan_out[0] (output)       required 470.00  actual 505.50  slack -35.50
   pin_count[9]/D             required 941.63  actual 973.85  slack -32.22
   pix_in_ready/D             required 947.70  actual 969.00  slack -21.30
   pin_count[8]/D             required 940.97  actual 951.24  slack -10.27
   wns -35.5 ps   tns -99.3 ps

This is within the 50 ps allowed at this stage. scan_out[0] came from a
chain end far from its pin against an output delay of 500 ps, half the
period, although the sign-off configuration asks a fifth. pix_in_valid still
selected the next value of the pin sample count.

2 Fixes
=======

The func-mode scan port delays are now a fifth of the period, and the pin
sample count follows the pin register, so pix_in_valid drives only
pix_in_ready and the pin register's valid (commit 6673218).
