.. ----------------------------------------------------------------------------
.. ci2_route2.rst    Global route on the run-6 tree with the row hook
.. ----------------------------------------------------------------------------

================================================
Run 11: Global Route on the Run-6 Tree, Row Hook
================================================

Run 11 repeated the global route stage of run 8 from the run-6 clock tree
database (commit 01040ec) with the pre-global-route hook of commit 5d7f8ab.

1 Cause of the run-8 failure
============================

A reproduction of the stage on the tree database gave the same 75 repair
buffers in 59 nets. wire21155 sat at (251.26, 296.46) on the core's top edge
above base_ram 6, 62 um east of the nearest row. It drives base_ram 7's chip
enable at the north end of its pin channel, which one INVx1 drove from 89 um
away across the base-store band. With global-route parasitics that net broke
the 200 ps slew limit, and repair_design split it at points on its route
over the macros. The flow's detailed placement reaches about 500 sites and
100 rows (27 um), and 55 of the 75 buffers were not on a row.

2 Result
========

The hook moves each new cell that is not on a row to the nearest row point
that holds it, after each repair step and before the flow's legalization.
The stage took 13 min 21 s on 6 threads:

.. code-block:: text

   global_route                     overflow 0, usage 8.81%, 646,987 um
   repair_design                    59 slew violations, 75 buffers, 55 moved onto rows
   detailed_placement               0 failures, largest move 1.2 um
   repair_timing, setup             -36.98 ps -> -20.76 ps, 3 endpoints (worst pin_count[9])
   repair_timing, hold              805 hold buffers, worst +5.0 ps
   antennas                         0 violations

pin_count[9] is the pin-path endpoint that commit 6673218 rewrote, so the
setup figure belongs to the older RTL of run 6. Detailed routing of this
database was started and had not finished when this record was written.
