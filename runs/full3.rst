.. ----------------------------------------------------------------------------
.. full3.rst    Frozen-outline run, correlation, hold and the ECO route
.. ----------------------------------------------------------------------------

=========================================================
Runs 15 to 17: Correlation, Hold Cells and the ECO Route
=========================================================

Run 15 is `make final` at commit 2a558ee (outline fixed at 299.16 um, RTL
as at the freeze, before the frame number of review finding 16), at 8
threads. Its timing checks were judged by
`signoff run signoff/tnr.toml --only parasitics,slack,electrical,clocks`.
The figures equal run 13's to the last digit, so the flow repeats exactly
at a fixed thread count.

.. table:: Run 15, sign-off timing at the final database

   ============================ ====================================================
   Item                         Figure
   ============================ ====================================================
   setup, func, SS              -17.33 ps, 16 of 43,262 endpoints, TNS -159.2 ps
   hold, func and shift, SS     -4.56 ps, scan_in[10] to st_framing_error SI
   hold, func and shift, FF     -0.63 ps, decoder write_data[67] to prefetch_ram_1 wd_in
   slew, SS / TT / FF           59 / 37 / 41 pins over 200 ps, worst 234 ps
   parasitics                   passed
   ============================ ====================================================

1 Setup correlation
===================

The 50 worst setup endpoints of the extracted run (199 paths, with the
worst path to each) were reported on the sign-off SS extraction of the final
database and on the global-route estimate of 5_1_grt.odb, for the same
start and end points, without derates. The differences are given in the
following table.

.. table:: Extracted minus estimated, 199 worst paths

   ========================== ======== ======== ========
   Quantity                   Mean     Min      Max
   ========================== ======== ======== ========
   slack (ps)                 -22.0    -31.3    -15.6
   wire delay on path (ps)    +34.7    +33.7    +35.8
   cell delay on path (ps)    -13.6    -18.6    -5.6
   clock skew (ps)            +3.2     +2.6     +3.6
   ========================== ======== ======== ========

Net by net, the wire gap lies on one net. Every one of the 199 paths
starts at u_blend.u_fine.u_rows.slot_center[0], whose buffer place13562
(BUFx10) drives 82 loads of the fine lane's row buffer with 62 fF. The
other nets on the paths agree within 1 ps of wire delay and a few ps of
slew.

.. table:: The nets with the largest gap

   ============== ====== ======== =========================== ===========================
   Driver         Loads  Cap (fF) Wire delay, ext / est (ps)  Slew at load, ext / est (ps)
   ============== ====== ======== =========================== ===========================
   place13562/Y   82     61.7     71.5 / 36.3                 218.2 / 126.6
   place10376/Y   4      14.4     16.0 / 15.3                 105.1 / 98.7
   place10346/Y   4      9.2      9.7 / 9.4                   55.6 / 57.3
   ============== ====== ======== =========================== ===========================

The same net holds the worst slew pins (_124851_/A, and the row-buffer
gates near it). The layer resistance of the estimate is therefore not the
cause, and flow/lib/setup.tcl keeps the platform's layer values. The
estimate misses the detailed wire of a long net with 82 loads. The launch
clock arrived 60 ps earlier in extraction than in the estimate (413 against
473 ps), and the capture clock by the same amount, so skew moved only 3 ps.

Fix carried into run 16: SETUP_SLACK_MARGIN 25 ps, which covers the 22 ps
gap, so that the repair after global route splits or resizes that net, and
SLEW_MARGIN 20% with CAP_MARGIN 10%. A maximum fanout in the constraints
would fix the cause more directly and is not yet in the flow.

2 Hold cells
============

Run 15's tree stage inserted 7,189 hold buffers (BUFx2), and global route
432 more. They are given by endpoint class in the following table, with
the clock skew from the launching to the capturing register where the
buffer chain starts at a register.

.. table:: Hold buffers of run 15 by endpoint, after the tree

   ======================================= ======== ======== =====================================
   Endpoint class                          Chains   Buffers  Skew, mean / p10 / p50 / p90 (ps)
   ======================================= ======== ======== =====================================
   scan input from the previous chain flop 2,485    4,045    3.2 / -15.7 / 1.0 / 27.1
   scan input from a port or logic         4        10
   functional data, D pin                  325      347
   functional data, ahead of a gate        1,442    2,387
   SRAM inputs (wd_in, addr_in, ce, we)    343      399
   ======================================= ======== ======== =====================================

The scan links take most of them, at a mean skew near zero: the flop's
SI hold time with the SDC's 8 ps uncertainty and the 12 ps margin needs
more delay than the direct link has, whatever the skew. The chain order is
therefore not the cause. With the HB delay cells freed for this repair,
the same tree took 3,979 cells (3,897 HB4xp67 and 82 BUFx2) instead of
7,163, and reached 7.3 ps of the 12 ps margin, so a second pass with
buffers finishes it (flow/lib/cts_post.tcl). Run 16's tree stage ended
with 4,245 hold cells (4,168 HB4xp67 and 77 BUFx2) against run 15's 7,189,
and its global route had 4,659 (415 buffers added there, as in run 15).

3 Run 16
========

Run 16 is the release flow on a clean clone of commit c55883c (the frame
number, registers kept by name, the margins and the delay cells above) in
its own build folder, at 8 threads. Global route read +32.2 ps of setup and
+29.6 ps of hold on the estimate, with no overflow. The detailed route took
129 minutes and ended with 0 markers. The routed database (5_route.odb) was
judged by `signoff run signoff/tnr.toml --only parasitics,slack,electrical,clocks
-D stage=5_route`; the final stage and the whole sign-off run had not ended
when this was written.

.. table:: Extracted timing, run 15 against run 16

   ============================ ================= ==========================
   Item                         Run 15            Run 16
   ============================ ================= ==========================
   setup, func, SS              -17.3 ps, 16 miss +41.0 ps
   setup, func, TT / FF         met               +125.8 / +170.2 ps
   hold, func, SS               -4.6 ps           +13.9 ps
   hold, func, TT               met               +7.6 ps
   hold, func and shift, FF     -0.6 ps           -0.9 ps, 1 endpoint
   slew over 200 ps, SS         59 pins, 234 ps   13 pins, 301 ps
   slew over 200 ps, TT / FF    37 / 41 pins      3 / 12 pins
   parasitics                   passed            passed
   ============================ ================= ==========================

The setup margin closed setup at every corner. The hold miss at FF is
u_blend.u_fine.write_addr[5] to fine_ram_1 addr_in[5] (0.9 ps). The slew
misses are now at the APB read-data ports: apb_prdata[7] (301 ps) and
apb_prdata[11] (289 ps) are driven by their port buffers (output372 and
output347, BUFx2). Why these port buffers reach that slew in run 16 and
not in run 15 is not diagnosed yet; the delay cells freed for hold are one
suspect, since a weak cell ahead of a port buffer slows its input.

4 The ECO's detailed route
==========================

Run 17 repeated the ECO sequence on run 15's routed database with one
buffer upsized (hold15324, BUFx2 to BUFx4), counting the block's nets with
wires after each step.

.. table:: Routed nets through the ECO steps

   ============================ ====== ====== ========= ======
   Step                         Nets   Routed Shapes    Guided
   ============================ ====== ====== ========= ======
   read 5_3_fillcell.odb        91,936 91,908 3,840,976 91,908
   remove_fillers               91,936 91,908 3,840,976 91,908
   global_route -start_incr.    91,936 91,908 3,840,976 91,908
   edit, detailed_placement     91,936 91,908 3,840,976 91,908
   dbWire_destroy, 2 nets       91,936 91,906 3,840,949 91,908
   global_route -end_incr.      91,936 91,906 3,840,949 91,908
   written and read again       91,936 91,906 3,840,949 91,908
   ============================ ====== ====== ========= ======

Every untouched net keeps its wires, and only the two touched nets are left
to route. The detailed route then read the whole block: pin access took 16
minutes at 4 threads, and the first iteration swept the whole die, at 60%
after 39 minutes with 163 markers and 30 GB. It was ended by the kernel's
out-of-memory kill, since run 16's detailed route (31 GB) was running at
the same time. Run 14's 1.4 million markers therefore did not come from
lost wires in this sequence. The first iteration does not skip the regions
without unrouted nets, so an ECO route costs about as much as the first
iteration of a full route. A route clipped to the touched region is not
written yet; the closing ECO stays outside make signoff.

The whole sign-off run of run 16 was started on its final database and
was still running at the end of the session. By then these checks had
passed: lock, size, structure, placement, design, bench (16 of 16), equiv,
coverage, crossings, parasitics, corners, grid, lvs, power, exceptions,
constrained, sdc, gatesim (24 of 24), ir and macros. slack and electrical
were open as above, and clocks failed, a check that run 13 passed:

.. code-block:: text

   fail port_skew/func/SS/clk: 0.063859 ns (at most 0.05),
        u_decompress.u_fine_unpack.value_6[0]$_DFF_P_/CLK at 0.4216, mean 0.3578;
        146 of 13750 port registers over
   fail slew/func/TT: 64.44 ps (at most 60),
        u_decompress.u_decoder.write_data[84]$_DFFE_PP_/CLK; 7 of 14116 pins over

The late registers sit in the decompressor's fine unpacker, 64 ps after the
mean at SS. Run 12 had the same kind of miss from one overloaded tree
buffer, which an upsize cured; this branch is not diagnosed yet. The
rtl, routing, drc, goals and record checks had not reported.

5 Not run
=========

The whole sign-off of runs 15 and 16 (only the timing checks ran), the
clocks check of run 16, the closing ECO
stage (flow/lib/eco.tcl as rewritten after section 1: repair_design,
threshold-voltage swaps to SLVT on slew drivers and setup paths, hold
repair) on any database, and the ECO route to its end.
