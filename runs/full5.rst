.. ----------------------------------------------------------------------------
.. full5.rst    Run 23, the release from an empty build folder
.. ----------------------------------------------------------------------------

===========================================
Run 23: Wire Fixes at Placement and the Tree
===========================================

The build machine was replaced between runs 22 and 23, so run 23 starts
from an empty build folder: every stage of ``make signoff-frozen`` ran on a
clean clone, the synthesis included. The two classes that runs 18 to 22
could not close on the routed database, port slew and the clock-pin slew
and port skew of a few tree branches, come from wires. They are fixed
where the wires are decided, in the placement and clock tree stages.

1 Port buffers
==============

buffer_ports adds the port buffers before global placement, and the placer
may leave a buffer anywhere on the line from its pin to its logic. In runs
16 and 20 six apb_prdata buffers sat 110 to 120 um from their pins. The
detailed placement hook (flow/lib/place_post.tcl) now moves every port
buffer more than 10 um from its pin beside it, ahead of its repair_design,
which buffers the longer wire on the inside.

.. code-block:: text

   place_post: 171 port buffers moved beside their pins, the farthest by 126.4 um
   place_post: farthest port buffer 12.1 um from its pin after legalisation

On the global-route estimate the worst output port slew at SS fell to
48.6 ps (axi_awaddr[12]), against 301 ps extracted at apb_prdata[7] before.

2 Clock buffers and the base-store SRAMs
========================================

The tree hook (flow/lib/cts_post.tcl) moves a buffer of the last two
levels that lies over 10 um outside the bounding box of its loads to their
centroid. The first tree of run 23 (commit 7e8811e) moved three buffers
and missed the two that had failed before: clkbuf_6_37_0 at (83, 67), 61 um
from its 15 leaf buffers, and clkbuf_3_6_0 below the decoder's word clock
gate, 43 um from its 12 registers. Each had a dummy load of the tree
builder (an inverter with no output net, such as clkload27) beside it,
which the rule counted as a load, so that the box held the buffer. The
same tree showed a second cause of clock slew. All eight base-store SRAM
buffers hung on one leaf net in the north centre (clknet_leaf_263), since
no tree net lies near their clock pins, and its five registers saw 88 ps
of slew at SS.

The hook now leaves dummy loads out of the box and moves them with their
buffer, and a tree net that feeds several SRAM buffers hands them to a
BUFx16f of their own, fed from the input of the net's driver. The table
gives the global-route estimates at SS of both trees (the tree stage was
run again on the same placement).

.. table:: The two trees of run 23, global-route estimate at SS

   ================================= ==================== ====================
   Figure                            Tree of 7e8811e      Tree of 649499a
   ================================= ==================== ====================
   clock buffers moved               3                    12
   clock pins over 70 ps of slew     17, worst 88.1 ps    0
   latest register after the mean    90.5 ps              43.0 ps
   base-store SRAM clock arrival     569 to 592 ps        542 to 557 ps
   hold cells of the tree stage      1,836                1,795
   setup, hold after global route    +33.2, +18.8 ps      +33.1, +29.6 ps
   global-route overflow             0                    0
   ================================= ==================== ====================

The register mean is 446 ps on this estimate. The SRAMs of the base store
still get their clock about 100 ps after it, which the hold repair at
their inputs absorbs, as in run 16.
