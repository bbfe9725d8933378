.. ----------------------------------------------------------------------------
.. ci5.rst    Fifth CI run, placed timing met
.. ----------------------------------------------------------------------------

=======================================
Run 10: Fifth CI Run, Placed Timing Met
=======================================

Run 10 is `bash .ci/run` on a clean clone of commit 84237f4, with the blend
input allowance that in_valid only selects. Model self-tests, design, bench,
mutants (both bars met, two survivors listed in the check's notes), the
floorplan check's rejection of a bad floorplan, the flow through placement
with the placed-design and floorplan checks, and the early sign-off passed.
Synthesis gave 81,805 cells (10,164 um2 without macros). The core was
294.30 um square at 52.2% utilization, 14,031 scan flops formed 31 clk chains
of 440 or 441 and one pclk chain of 367, and SLVT cells were 5.9% of 81,357.
The picture is ci5_placed.png.

.. code-block:: text

   wns +13.2 ps   tns 0.0 ps   hold -2.8 ps (ideal clocks, before the tree)
   pix_in_ready/D                                   slack 13.16
   u_blend.u_collapse_fine.u_rows.rows_released[5]/D slack 18.27

Setup at SS, with scan flops, clock gates, 5% OCV, 10% on the SRAMs and
30 ps uncertainty, is met after placement. The clock tree, routing and the
whole sign-off of this commit were not run in this session.
