.. ----------------------------------------------------------------------------
.. full5.rst    Run 23, the release from an empty build folder
.. ----------------------------------------------------------------------------

============================================
Run 23: Wire Fixes at Placement and the Tree
============================================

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

3 Route, closing ECO and sign-off
=================================

The detailed route took 2,382 s on 14 threads and ended with no marker;
the whole flow from synthesis to the final database took 80 minutes of
stage time. The stage times are given in the following table.

.. table:: Stage times of run 23

   ================================ ========== =========
   Stage                            Threads    Time (s)
   ================================ ========== =========
   synthesis                        8          197
   floorplan                        8          89
   global placement                 8          389
   placement                        8          128
   clock tree (second tree)         8          299
   global route                     8          623
   detailed route                   14         2,382
   closing ECO, extraction and swap 8          274
   final and GDS                    8          415
   ================================ ========== =========

The closing ECO found no clock branch late enough to swap, and swapped the
launching registers of three hold paths to RVT:

.. code-block:: text

   eco swap before: setup 45.2 ps, hold -0.9 ps
   eco swap: 0 clock buffers of late branches swapped to SLVT:
   eco swap: 3 cells on hold paths swapped to RVT
   eco swap after hold swaps: setup 45.2 ps, hold 3.4 ps

The project's checks passed on the final database:

.. code-block:: text

   check_floorplan: clean (88,621 cells, SLVT 6.1%, chains of 443 and 444 flops, chain 31 of 366)
   scan shift PASS: 32 of 32 chains shift, 208 s
   PASS tnr four-state: 4803 clk and 477 pclk cycles checked

The sign-off run of ``make signoff-frozen`` failed only on the pending
rows of electrical and clocks, since both checks passed every item. The
rows were removed (033b272, e9d8ead), and the whole run was repeated with
``--record`` on the same database, which wrote runs/signoff.csv:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 360 s
   PASS  slack        36 of 36 items passed, 367 s
   PASS  clocks       16 of 16 items passed, 838 s
   PASS  routing      5 of 5 items passed, 1039 s
   PASS  drc          3 of 3 items passed, 1143 s
   OPEN  rtl          5 of 6 items passed, 1320 s
   SIGNOFF OPEN tnr (not signed off): 27 passed; open: rtl; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. table:: Sign-off figures, run 22 against run 23

   ============================ ========================== ==========================
   Figure                       Run 22                     Run 23
   ============================ ========================== ==========================
   setup, func, SS / TT / FF    +39.2 / +125.6 / +170.3 ps +45.2 / +123.7 / +165.9 ps
   hold, func, SS / TT / FF     +7.5 / +6.2 / +2.4 ps      +14.6 / +8.9 / +3.4 ps
   port skew, clk, SS           48.6 ps                    43.0 ps
   clock-pin slew, TT           64.4 ps, 7 pins over       24.6 ps
   worst slew, SS               301.4 ps, 13 pins over     185.5 ps (place10393/A)
   IR drop                      2.53% at 129.8 mW          2.52% at 129.4 mW
   placed cells                 88,974                     88,621
   open checks                  rtl, clocks, electrical,   rtl
                                record
   ============================ ========================== ==========================

The rtl check's residual is the same 152 register next states as in run
16 (runs/full4.rst, section 5), since synthesis did not change.

4 Soft-coring ECO on run 23
===========================

The coring ECO ran on run 23's closed routed database with ``make
signoff-eco``. Its script now makes the new flops as scan flops on the
chains and repairs the new paths, with every net that has no new cell held
dont-touch, so that no frozen cell moves or changes size:

.. code-block:: text

   coring eco: 850 cells created (72 scan flops), 850 nets created
   coring eco: 541 frozen cells removed (coring_removed.txt)
   coring eco: scan chain 23  clk   444 ->  468 flops
   coring eco: scan chain 24  clk   443 ->  480 flops
   coring eco: scan chain 31  pclk  366 ->  377 flops
   coring eco before repair: new paths setup -299.0 ps, hold -36.7 ps
   coring eco: repair_design added 695 cells
   coring eco: setup repair added 4 cells
   coring eco: hold repair added 23 cells
   coring eco routed: new paths setup 23.9 ps, hold 12.2 ps; block setup 23.9 ps, hold 7.6 ps
   coring eco: 1572 cells added, 541 frozen cells removed, 0 frozen cells moved, 0 resized
   cone_check: PASS

The 850 new cells sit in the reserved area and 284 of their nets to frozen
logic run over 50 um, so repair_design added 695 buffers, and the ECO's
goal of 1,000 added cells is missed (signoff/pending). The timing above is
estimated from placement, since the frozen nets keep their detailed wires
in the edit session.

The detailed route drops every signal wire and routes the block again on
the guides of the incremental global route. Its first run ended with no
marker and 94 nets without wires: the nets that repair_design had made
before the incremental window opened got no guides. The window now opens
ahead of each repair, and the edit script stops when a net has neither
wires nor guides.

With that fix (a8e8405) the route ended with no marker and no net without
wires. ``make signoff-eco`` then ran the project's checks and the ECO's
sign-off on the final database:

.. code-block:: text

   check_floorplan: clean (89,652 cells, SLVT 6.3%, 14,188 scan flops, chains 23, 24 and 31 of 468, 480 and 377)
   scan shift PASS: 32 of 32 chains shift, 152 s
   PASS  frozen       4 of 4 items passed, 253 s
   FAIL  electrical   11 of 13 items passed, 237 s
           fail slew/func/SS: 30 pins over; worst eco__124560_/A 0.2373 ns (at most 0.2), hold16020/A 0.2354 ns (at most 0.2)
   FAIL  slack        33 of 36 items passed, 249 s
           fail setup/func/SS: -0.016274 ns (at least 0), u_blend.u_fine.stage_slot[1]$_DFF_P_/QN to u_blend.u_fine.cored[1]$_DFF_P_/D; 3 of 43733 endpoints miss
           fail hold/func/FF: -0.005168 ns (at least 0), u_regs.u_apb.hold_spare[3]$_DFFE_PP_/QN to u_regs.u_apb.hold_spare[8]$_DFFE_PP_/SI; 1 of 43350 endpoints miss
   FAIL  clocks       14 of 16 items passed, 622 s
           fail slew/func/TT: 132.5 ps (at most 60), u_regs.u_apb.hold_spare[9]$_DFFE_PP_/CLK; 13 of 14188 pins over
   PASS  equiv        6 of 6 items passed, 786 s
   PASS  routing      5 of 5 items passed, 928 s
   PASS  drc          3 of 3 items passed, 1008 s
   OPEN  rtl          5 of 6 items passed, 1166 s
   OPEN  goals        5 of 6 items passed, 0 s
   SIGNOFF FAIL tnr_eco (not signed off): 24 passed; failed: slack, clocks, electrical, record; open: rtl, goals

The misses have three causes. The edit session can only estimate the new
nets from placement, since the frozen nets keep their detailed wires there,
and the extraction read about 40 ps less setup than that estimate on the
coring's carry chain (a 12-stage MAJ chain from stage_slot to cored) and
more slew on the long nets to frozen logic. The new APB flops of the SPARE
capture path are clocked from a leaf of the nearest frozen APB register,
90 to 120 um away in the north centre, which gives 132.5 ps of clock slew
at TT. The cell goal was set before the repair of those long nets was
known. The misses were listed in signoff/pending (6e0f72c) and the ECO's
sign-off was run again with ``--record``, which added the ECO's rows to
runs/signoff.csv:

.. code-block:: text

   SIGNOFF OPEN tnr_eco (not signed off): 24 passed; open: rtl, slack, clocks, electrical, goals; not applicable: antenna, rebuilt, levels, faults, record
 A closing round on the ECO's own
extraction (Vt swaps and sizing of the missing paths) and a leaf clock
buffer placed beside the new APB flops were not written in this run.

.. table:: ECO sign-off figures, run 23

   ============================ ==================================================
   Figure                       Value
   ============================ ==================================================
   setup, func, SS / TT / FF    -16.3 / +125.8 / +168.0 ps
   hold, func, SS / TT / FF     +12.7 / +5.7 / -5.2 ps
   port skew                    46.9 ps
   clock-pin slew at TT         132.5 ps, 13 pins over
   slew at SS                   30 pins over 200 ps, worst 237.3 ps
   IR drop                      2.53% at 129.8 mW
   cells                        89,652 placed; 1,572 added, 541 removed, 0 moved, 0 resized
   frozen                       ports, pins, pin order and outline unchanged
   ============================ ==================================================

5 Two more edit sessions, not adopted
====================================

A second edit session (run 25, stopped after the cone check, on a copy of
run 23's build folder) tried the two fixes named above: a BUFx8 beside the
new flops that sit over 40 um from their leaf driver, fed from that
driver's input, and repair margins that carry the measured gaps (setup
margin 65 ps, hold margin 30 ps, slew margin 35%). It made two such
buffers, for 11 clk flops (fed from clknet_6_48_0_clk_regs) and 11 pclk
flops.

.. code-block:: text

   coring eco: repair_design added 1129 cells
   coring eco after setup repair: new paths setup 68.2 ps, hold -28.7 ps
   coring eco: hold repair added 212 cells
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   coring eco routed: new paths setup 68.8 ps, hold -15.6 ps; block setup 28.3 ps, hold -15.6 ps
   coring eco: 2200 cells added, 541 frozen cells removed, 0 frozen cells moved, 0 resized
   cone_check: PASS

Setup gained the margin, but hold on the new paths ended at -15.6 ps on
the estimate, where run 23's session had reached +12.2 ps, and the ECO grew
to 2,200 added cells. The clk buffer is fed from a level-6 net and so skips
the leaf level, which moves the clock of its 11 flops against their frozen
neighbours; the hold endpoints were not traced. The session was not routed
and the script was not changed.

Run 26 fed the same buffers from the leaf net itself, beside the far
flops (six buffers for 22 flops, at most four on a leaf). That clocks the
far flops later than their neighbours, which costs hold on the paths into
them: the new paths read -56.3 ps of hold before repair and -37.2 ps after
it, with the worst endpoint at a new scan input.

.. code-block:: text

   coring eco routed: new paths setup 68.8 ps, hold -37.2 ps; block setup 37.3 ps, hold -37.2 ps
       final |       0 |     213 |            0 |    +0.0% | -37.060 | -108.677 | u_regs.u_core.cfg_spare[10]$_SDFFE_PP0P_/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The run was stopped before its detailed route. Either way a buffer moves
the far flops' clock against the frozen flops they exchange data and scan
bits with, so the hold repair on those links must come with it; the scan
inputs that repair_timing leaves (RSZ-0064) need delay cells put in by
hand (insert_buffer -load_pins), which the edit script does not do yet.
