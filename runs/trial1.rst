.. ----------------------------------------------------------------------------
.. trial1.rst    First placement of the full RTL
.. ----------------------------------------------------------------------------

======================================
Run 1: First Placement of the Full RTL
======================================

The first full synthesis gave 89,164 cells, 17,620 flops and 13,073 um2 of
standard cells beside 33,436 um2 of macros. flow/lib/size.tcl made the core
299.16 um square, and the floorplan started at 52.2% utilization. The scan
stitch stopped, because 17,253 flops of the clk domain do not fit 31 chains of
500. The run went on with chains of about 557 to see the timing, and
check_floorplan failed on every chain, as it should.

1 Timing after placement
========================

Setup at SS missed by 24 ps on 118 endpoints, all of them in the input slice
of the top level. The report gave:

.. code-block:: text

   Startpoint: pix_in_valid (input port clocked by clk)
   Endpoint:   slice_weight[...] (rising edge-triggered flip-flop clocked by clk)
   wns -24.0 ps   tns -1636.8 ps

pix_in_valid, which arrives 650 ps into the cycle, formed the load enable of
the two-entry slice through an AND gate and a buffer tree of about 118 flops,
then a mux at each D pin. That took about 320 ps, the whole budget inside the
block.

2 Fix
=====

The top level now loads a pin register in every cycle, so pix_in_valid drives
one flop and the ready logic. A two-entry skid buffer behind the pin register
keeps the full rate (commit 1a529e0). Run 2 shows the result.

3 Not checked
=============

The clock tree, routing and the scan chain limit were not reached in this run.
