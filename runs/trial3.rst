.. ----------------------------------------------------------------------------
.. trial3.rst    Clock tree on the run-2 placement
.. ----------------------------------------------------------------------------

========================================
Run 3: Clock Tree on the Run-2 Placement
========================================

Run 3 repeated the clock tree step of run 2 on the same placement after the
clock hook was corrected (commit 01040ec holds the hook and the hold margin).

1 Cause of the run-2 failure
============================

The clock pins of every fakeram sit at the top of their pin edge (clk at
y = 164.7 um in a 166.6 um base-store macro). flow/lib/cts_post.tcl hung each
SRAM clock pin on the register leaf nearest the macro's lower-left corner, so
the leaves were 100 to 180 um from the real pins and two to eight SRAMs shared
one leaf. It also counted clock gate CLK pins as leaf sinks. The clock
arrivals before repair were:

.. code-block:: text

   Sinks                           n      slow min / mean / max (ps)
   clk flops, ungated           10317     439 / 456 / 492
   clk flops, behind gates       7270     387 / 432 / 486
   SRAM clk pins                   16     501 / 610 / 779   (slew up to 715 ps)

   ram_ce[0] -> base_ram[0]/ce_in   hold slack -259.7 ps (fast)

The hold margin of 20 ps came on top of the SDC's 8 ps uncertainty. Scan
enable is free in func mode, so every scan input is timed at 1.0 GHz from the
previous flop's QN, and 13,695 of them fell inside the margin at the fast
corner, although only 1,482 were negative.

2 Fix and result
================

Each SRAM clock pin now gets its own buffer on the row point nearest the pin,
moved up its branch to the tree net that brings it nearest the mean register
arrival, within 30 um and with one SRAM a net. Clock gates are no longer leaf
sinks, and the hold margin is 5 ps. The results are compared in the
following table.

.. table:: Clock tree step before and after

   ============================== ====================== ======================
   Figure                         Run 2                  Run 3
   ============================== ====================== ======================
   Tree step                      RSZ-0060, no database  completed in 373 s
   Hold endpoints found           16,459                 3,495
   Hold buffers                   19,858, then stopped   6,976
   Setup WNS at SS after repair   -237 ps                -24.9 ps
   SRAM clock arrival at SS       501 to 779 ps          452 to 610 ps
   ============================== ====================== ======================

3 Open
======

The clock pins of base_ram 0, 1, 6 and 7 lie 22 to 89 um across the macro
tops from the nearest row. Their clock slew stays at 137 to 169 ps in the M5
estimate, against the sign-off limit of 60 ps at the typical corner, and
their input pins take many of the remaining hold buffers. Gated flops arrive
55 ps (fast) to 100 ps (slow) apart from ungated ones, which drives most of
the scan-input hold buffers and may break the 30 ps port-register rule. The
remaining -24.9 ps comes from the 200 ps scan_en budget against the 1.0 ns
crossing bound. Routing was not reached.
