.. ----------------------------------------------------------------------------
.. ci4.rst    Fourth CI run, with the copied reset stage
.. ----------------------------------------------------------------------------

=================================================
Run 9: Fourth CI Run, with the Copied Reset Stage
=================================================

Run 9 is `bash .ci/run` on a clean clone of commit 2cce2cd, with the third
stage of the core reset synchronizer copied for each unit. Every step passed.
Synthesis gave 81,888 cells. The core was 294.84 um square at 52.0%
utilization, 14,031 scan flops formed 31 clk chains of 440 or 441 and one
pclk chain, and SLVT cells were 6.8% of 81,334. The picture is ci4_placed.png.

1 Timing after placement
========================

The 275 reset endpoints of run 7 were gone. One endpoint missed:

.. code-block:: text

   Startpoint: skid_count[0] (input port skid buffer)
   Endpoint:   u_blend.in_allow
   skid_count -> head valid -> in_valid (top) -> allowance counter,
   hand-over compares, row and pack checks -> in_allow/D
   data arrival 999.1   required 938.7   slack -60.4
   wns -60.4 ps   tns -60.4 ps

The next endpoint, pix_in_ready, met with 14.2 ps.

2 Fix
=====

The blend unit now forms both outcomes of the allowance from registers, and
in_valid only selects between them (commit in run 10).
