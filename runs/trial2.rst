.. ----------------------------------------------------------------------------
.. trial2.rst    Placement with the pin register, and a failed clock tree
.. ----------------------------------------------------------------------------

=========================================================
Run 2: Placement with the Pin Register, Failed Clock Tree
=========================================================

Run 2 used commit 1a529e0 with one change outside the repository: the scan
chain limit was raised from 500 to 600 flops, because the clk domain still
held 17,253 flops. Synthesis gave 89,559 cells. The core was 299.7 um square
and the effective utilization after the scan swap 50.5%.

1 Timing after placement
========================

The pin register removed the input slice paths of run 1. Two endpoints
remained, inside the block:

.. code-block:: text

   wns -5.6 ps   tns -8.8 ps   hold -7.7 ps (ideal clocks)
   u_store.u_sequencer.prefetch_address[28]/D   required 946.64  actual 952.27  slack -5.64
   u_blend.in_allow/D                           required 932.13  actual 935.32  slack -3.18

This is within the 50 ps allowed at this stage. The picture is
trial2_placed.png.

2 Clock tree
============

The clock tree step failed in its timing repair:

.. code-block:: text

   [INFO RSZ-0094] Found 348 endpoints with setup violations.
   [INFO RSZ-0046] Found 16459 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 19858 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

The worst setup endpoint after the tree was the chip enable of a base-store
macro (-237 ps). The cause is being traced in the clock tree hooks, and the
record of that work follows in the next run.

3 Not checked
=============

Routing, parasitic extraction and sign-off were not reached.
