.. ----------------------------------------------------------------------------
.. full1.rst    First run to GDS and whole sign-off
.. ----------------------------------------------------------------------------

=============================================
Run 12: First Run to GDS and Whole Sign-off
=============================================

Run 12 is `make route` in the working checkout at commit 7d2dcbb (the flow
inputs of 66fc798), followed by the ORFS final stage and GDS, and then the
whole `signoff run signoff/tnr.toml`. It is the first layout of the block
that reached detailed routing. Every stage ran at 8 threads except the final
stage, which ran at 4.

1 Changes ahead of the run
==========================

The clock tree of the same netlist (with the older commit's settings) was
stopped after 7 minutes, because setup repair oscillated around -37 ps with
TNS -17 ns on 362 endpoints, all of them SE pins of the pclk flops. scan_en
is timed against the core clock, and its paths to the pclk flops fell under
the 1000 ps crossing bound, which the core tree's mean arrival (437 ps) in
the input delay then broke. Those paths now get the 2000 ps of chain 31.

The north base-store SRAMs had their clock buffers 22 to 89 um from their
pins, because the 8 um row pieces of the pin channels were cut. The pieces
are now kept, and each SRAM buffer sits beside its pin.

The crossings check, run on the placed database, found chain 31 ending on
the first stage of the APB reset synchronizer. The stitcher's test of a
first stage now also covers a D from rst_n or presetn.

The four-state simulation found the first tile after rst_n unknown at every
output sample, which an RTL change at 84462b8 mended (the fine unpacker's
bound is 0 without a reference).

2 Results
=========

The figures of each stage are given in the following table. Stage timing
is the flow's own, with placement or global-route parasitics, at SS.

.. table:: Run 12 by stage

   ============== ======== ======== ========= ========== =======================================
   Stage          Minutes  WNS (ps) Hold (ps) Cells      Note
   ============== ======== ======== ========= ========== =======================================
   synthesis      3.6                         82,033     43,613 um2 with macros
   placement      8.1      -32.1              88,805     52.3% utilization
   clock tree     3.9      -0.2     +5.8                 1,463 tree buffers, 4,708 hold buffers
   global route   8.6      -2.9                          overflow 0, 446 more hold buffers
   detailed route 56                          89,343     2 markers left after 64 iterations
   final, GDS     9                                      flow IR estimate 6.5% at SS
   ============== ======== ======== ========= ========== =======================================

The global route used 8.7% of the routing resources (M2 17.8%, M3 18.2%),
and the congestion map (full1_congestion.png) peaks at 87% on M2 in the
blend lanes. The detailed route has 498,394 um of wire and 853,745 vias,
none above M7.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 2.
   violation type: Metal Spacing
     srcs: inst:u_blend.coarse_ram_0.u_macro net:u_blend.coarse_ram_1.rdata\[0\]
     bbox = (135.5500, 86.4000) - (135.5740, 86.4480) on Layer M4

The whole sign-off run took 30 minutes. Its results are given in the
following table (SS 0.63 V 100 C, TT, FF, extracted).

.. table:: Run 12 sign-off

   ============ ======= ====================================================================
   Check        Verdict Figure
   ============ ======= ====================================================================
   slack        fail    setup met in every mode and corner (+1.7 ps at SS); hold -13.4 ps,
                        scan_in[9] to a scan input, and 3 (SS) to 72 (FF) endpoints miss,
                        also SRAM data inputs of prefetch_ram_1 at -7 ps
   electrical   fail    slew 1.96 ns at the clock gates' SE pins, all on scan_mode, which
                        no repair had buffered; scan_in[31] had no input buffer
   clocks       fail    port skew 53.4 ps at SS and 50.2 ps at TT (limit 50), registers on
                        leaves 261 and 310 to 326 late
   ir           fail    5.30% on VDD and 5.10% on VSS (limit 3%), in the blend lanes at the
                        coarse tile buffers; power 129.4 mW, of which 97.2 mW in the macros
   routing      fail    the 2 M4 spacing markers above
   rtl          fail    outputs (303), clocks and resets proved; 457 register next states
                        not proved, 423 of them registers that synthesis renamed or merged
   structure    fail    57 constant outputs and 4 unread inputs not yet listed
   size, equiv, error   files.synth named 1_synth.v, which ORFS does not write
   gatesim
   record       error   no row in runs/signoff.csv yet
   others       pass    lock, design, bench, coverage, mutants, crossings, placement, grid,
                        lvs, parasitics, corners, power, constrained, exceptions, sdc,
                        macros, drc, goals
   ============ ======= ====================================================================

A second run of size, structure and equiv with the netlist path mended and
the constant outputs listed passed all three (equiv 6 of 6 items). The
gatesim part that ran passed every bench run on the final netlist.

3 Causes and fixes
==================

The fixes went into commits c1cf6be, 43b6e86 and 6aed02a, for the next run.
scan_mode now gets a buffer tree (repair skips a net under case analysis),
every scan input a buffer at its pin, and hold a repair margin of 12 ps. The
stacked tile buffers are 0.48 um apart. The core grid's M5 and M6 straps are
at 5.4 um and M7 at 10.8 um, against the drop in the dense lanes.

Port skew was not mended. Hanging one SRAM buffer on each leaf, tried on the
placed database of this run, raised the latest register arrival from 493 to
527 ps, and the tree builder's -balance_levels left the tree unchanged, so
neither went in. The rtl check's unproved registers were not looked into
further in this run.

The pictures are full1_cts.png (after the clock tree), full1_congestion.png
(global route, guide demand over track supply in 4.6 um tiles) and
full1_final.png (final layout, with the filler cells drawn over the rows).
