.. ----------------------------------------------------------------------------
.. ci3.rst    Third CI run and the reset net
.. ----------------------------------------------------------------------------

==================================
Run 7: Third CI Run, the Reset Net
==================================

Run 7 is `bash .ci/run` on a clean clone of commit 6673218, which holds the
coarse blend pipelining, the pin count off the pin path and the func-mode
scan port delays. Synthesis gave 81,682 cells, utilization was 52.2% and
SLVT cells 6.5% of 81,199.

1 Timing after placement
========================

The paths of runs 4 and 5 were gone, but 275 endpoints failed from one
startpoint:

.. code-block:: text

   Startpoint: u_core_reset_sync.stage[2]
   Endpoint:   u_store.u_sequencer.st_commit_taken
   stage[2]/QN -> NOR2 (scan_mode) -> twelve buffer stages -> AND3 -> D
   data arrival 1051.4   required 936.3   slack -115.1
   wns -115.1 ps   tns -14244.5 ps

The core reset synchronizer's last stage drove every reset flop of the block
through one buffer tree. Run 5 had met these paths on another placement, so
the margin was a matter of chance.

2 Fix
=====

The third stage is now one kit flop for each unit (seven copies). Synthesis
merges equal registers, so the copies are instances of DFFHQNx1_ASAP7_75t_R,
which it keeps apart. The reset still reaches the flops on the third clock
edge (commit 2cce2cd, run 9).
