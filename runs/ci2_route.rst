.. ----------------------------------------------------------------------------
.. ci2_route.rst    Global route on the run-6 clock tree
.. ----------------------------------------------------------------------------

=====================================
Run 8: Global Route on the Run-6 Tree
=====================================

Run 8 continued run 6 (commit 01040ec) with `make route`. Global routing on
M2 to M7 finished in 14 s with no overflow:

.. code-block:: text

   Layer   Resource   Demand   Usage (%)   Total overflow
   M2      1512162    263904   17.45%      0
   M3      1963703    360466   18.36%      0
   M4      1495677     87835    5.87%      0
   M5      1823578     57804    3.17%      0
   M6      1542535     99905    6.48%      0
   M7      1549431      1496    0.10%      0
   [INFO GRT-0018] Total wirelength: 646987 um

The timing repair that follows global routing then stopped in detailed
placement:

.. code-block:: text

   [INFO DPL-0035]  wire21155
   [ERROR DPL-0036] Detailed placement failed.

One repeater that repair inserted on a long wire could not be legalized.
The cause was not traced in this session, and detailed routing was not
reached. The low usage says that the floorplan leaves routing room to spare.
