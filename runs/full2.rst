.. ----------------------------------------------------------------------------
.. full2.rst    Release run from a clean checkout, and its ECO
.. ----------------------------------------------------------------------------

=====================================================
Runs 13 and 14: Release Run and ECO
=====================================================

Run 13 is `make signoff` on a clean clone of commit c1cf6be, with an empty
build folder, at 8 threads. It carries the fixes that run 12 called for
(runs/full1.rst): a buffer tree on scan_mode, buffers at the scan inputs,
12 ps of hold margin, 0.48 um between the stacked tile buffers and the M5
to M7 straps at half their pitch. It built the layout to GDS and ran the
final-layout check, the scan shift simulation and the four-state
simulation.

Its sign-off step was ended by a process-group kill during the run (an
operating error, not a tool failure), after the own checks. The whole
`signoff run signoff/tnr.toml` was then run again by hand on the same
layout in the same clone, brought to commit 0de7dd5, whose changes since
c1cf6be touch no flow input (the sign-off configuration gained the
[[allow]] entries, the Makefile the ECO stage). The final-layout check
first stopped on the routed wires (dbWire has no getShapes in Tcl) and
passed once mended at 0de7dd5.

1 Flow
======

The stages are given in the following table. Stage timing is the flow's
own at SS, with placement or global-route parasitics.

.. table:: Run 13 by stage

   ============== ======== ======== ========= ==========================================
   Stage          Minutes  WNS (ps) Hold (ps) Note
   ============== ======== ======== ========= ==========================================
   synthesis      2.7                         82,033 cells, 10,177 um2 without macros
   floorplan      1.1                         core 294.84 um, 52.3% at the start
   placement      8.5      -28.1    +11.0     23 buffers on scan_mode
   clock tree     4.2      +0.9     +15.2     1,469 tree buffers, 7,189 hold buffers
   global route   8.3      +5.5     +15.2     overflow 0, 9.0% of resources, 432 hold buffers
   detailed route 52                          0 markers, 502,021 um, 869,528 vias
   final, GDS     6.2
   ============== ======== ======== ========= ==========================================

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   scan shift PASS: 32 of 32 chains shift, 215 s
   PASS tnr four-state: 4803 clk and 477 pclk cycles checked, 7 APB accesses, ...
   check_floorplan: clean   (square 294.84 um core, 52.3% at the start, SLVT 5.8%
                             of 91,823 cells at b65fdbb, chains
                             31 x 440-441 clk and 1 x 367 pclk)

The pictures are full2_grt.png (after global route), full2_congestion.png
(guide demand over track supply, peak 89% on M2) and full2_final.png.

2 Sign-off
==========

The whole sign-off run's results are given in the following table (SS
0.63 V 100 C, TT and FF, extracted, function and shift modes).

.. table:: Run 13 sign-off

   ============ ======= ====================================================================
   Check        Verdict Figure
   ============ ======= ====================================================================
   slack        fail    setup -17.3 ps at SS on 16 endpoints (fine lane row buffer, from
                        slot_center to u_columns.entry); hold -4.6 ps at SS (scan_in[10]
                        to a scan input) and -0.6 ps at FF (prefetch_ram_1 data input);
                        TT met
   electrical   fail    59 pins over the 200 ps slew limit at SS, worst 234 ps; scan_mode
                        and the scan inputs are clean
   rtl          fail    outputs, clocks and resets proved; 457 of 13,989 register next
                        states and 58 of 1,150 macro inputs not proved
   clocks       pass    port skew 30.0 ps (53.4 ps in run 12), clock slew 52.8 ps
   ir           pass    static drop 2.53% at the 7 x 7 M9 feed points (5.30% in run 12),
                        at 129.6 mW, 97.2 mW of it in the macros
   routing      pass    no router marker (2 in run 12)
   drc          pass    no marker on the 180 of 900 windows that the deck ran on; 99,974
                        markers in 18 rules that the check does not judge
   record       error   runs/signoff.csv has no row yet
   others       pass    lock, size, placement, structure, grid, design, equiv, lvs,
                        crossings, parasitics, corners, power, constrained, exceptions,
                        sdc, bench, macros, coverage, gatesim (24 of 24), mutants
   ============ ======= ====================================================================

The verdict was SIGNOFF FAIL: 25 checks passed and rtl, slack, electrical
and record failed. The pending rows for them were written after the run.

The setup miss and the slew misses were not visible to the flow: global
route read +5.5 ps and no slew violation. The flow's own extraction of the
routed database (the ECO stage's first step) reads -17.3 ps, equal to the
sign-off figure.

3 ECO (run 14)
==============

The ECO stage (flow/lib/eco.tcl and eco_route.tcl) runs on the routed
database: extraction, a BUFx16f for every overloaded clock-tree buffer above
late registers, repair_design, setup and hold repair to 5 ps on the
extracted parasitics, legalization with every other cell locked, and an
incremental global route and detailed route of the touched nets. On run
13's database it upsized one tree buffer, inserted 4 buffers for slew and
28 hold buffers, and touched 68 nets.

The first attempt was ended by the kernel's OOM killer in its detailed
route, with 37 GB held by the session, since the extracted parasitics of
both corners were still loaded. The route was then moved to a session of
its own (commit d1eb469), which loads the database written after the
incremental global route. That second attempt reported 1,429,845 markers
at 60% of its first iteration, so the new session does not take up the
existing routing as the incremental route expects, and run 14 was stopped
there. A trial with the edits and the route in one session again, with a
CI check beside it, reported 895,648 markers at 30% of the first
iteration and was stopped too, so the separate session is not the cause:
the detailed route after the incremental global route does not keep the
existing wires. The ECO stage was taken out of `make signoff` and writes its own
5_4_eco.odb, so the release flow is run 13's. Finding why the detailed
route takes up the whole design is the next step.

The ECO's own extraction of run 13's database read setup -17.3 ps and hold
-8.3 ps before the edits. Its repair_design found 9 slew misses where the
sign-off found 59, and its setup repair then reported no setup violation,
which disagrees with the -17.3 ps that the same session had read. That was
not explained before the run was stopped.
