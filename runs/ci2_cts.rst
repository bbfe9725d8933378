.. ----------------------------------------------------------------------------
.. ci2_cts.rst    Clock tree on the run-5 placement
.. ----------------------------------------------------------------------------

========================================
Run 6: Clock Tree on the Run-5 Placement
========================================

Run 6 continued run 5 (commit 01040ec) with `make cts` on the same
placement, with the corrected clock hook of run 3. The step took 249 s.

.. code-block:: text

   [INFO RSZ-0032] Inserted 5190 hold buffers.
   wns -24.6 ps   tns -35.5 ps   hold +9.5 ps
   pin_count[9]/D     slack -24.56
   pix_in_ready/D     slack  -7.51
   u_blend.u_output.skid_data[1]/D   slack -1.53

The worst two endpoints are the pin sample count that commit 6673218 takes
off the pin path. The output skid buffer of the blend unit misses by under
2 ps. Hold is met at the 5 ps margin with 5,190 buffers, fewer than the 6,976
of run 3, since the design has 3,700 fewer flops. The picture after the tree
is ci2_cts.png: the logic gathers in the centre column between the north
macros and in the west and east lower regions, and the corners beside the
prefetch and outgoing pairs stay sparse. Clock slew and skew at sign-off
were not measured.
