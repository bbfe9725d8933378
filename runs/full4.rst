.. ----------------------------------------------------------------------------
.. full4.rst    Closing ECO on the routed database of run 16
.. ----------------------------------------------------------------------------

===============================================
Runs 18 to 20: Closing ECO and the Last Misses
===============================================

Run 16 is the release flow at commit c55883c on a clean clone with an empty
build folder (runs/full3.rst). Its whole sign-off run was ended by the end
of a session after 20 checks. The checks that had not reported (rtl,
routing, drc and goals) were run on its final database with
``signoff run signoff/tnr.toml --only rtl,routing,drc,goals -j 4``. goals
reported an error there, since the bench figures that it reads come from
the bench check, which that run left out.

.. table:: Run 16, the checks that had not reported

   ========== ======== =========================================================
   Check      Verdict  Items
   ========== ======== =========================================================
   routing    PASS     5 of 5
   drc        PASS     3 of 3, on 180 of the die's 900 windows (4,814 s)
   rtl        OPEN     5 of 6, 152 of 14,196 register next states not paired
   goals      error    no bench figures in a run without the bench check
   ========== ======== =========================================================

Run 16 therefore missed four items: hold at FF by 0.9 ps on one endpoint,
slew on 13 pins at SS, port skew and clock slew (the clocks check), and the
rtl check's registers item. Runs 18 to 20 take the first three to the
closing ECO stage on the routed database. The rtl check's residual is
explained in section 5.

1 Port skew and clock slew
==========================

Every one of the 146 late port registers (SS, 50 ps after the mean of
357.8 ps) hangs below one level-6 buffer of the register tree,
clkbuf_6_37_0_clk_regs. The tree builder placed it at (82.0, 67.2) um,
beside an SRAM, while its 15 leaf buffers sit between (112, 5) and
(135, 36) um, 95 um from it. Its 41.7 fF net gives 76 ps of slew and about
51 ps of wire delay at the leaf buffers' inputs, against about 45 ps of
arrival spread between the other level-6 branches.

.. code-block:: text

   clkbuf_6_37_0_clk_regs  BUFx8   (82.0, 67.2)  16 loads  HPWL 115 um  slew 75.8 ps
   clkbuf_leaf_813_clk_regs BUFx12 (133.7, 13.5)  arrival at input 395.3 ps, output 450.8 ps

The clock pins over the 60 ps slew limit at TT are the decoder's write_data
registers behind its word clock gate. Two of the gate's level-3 buffers
were placed at x = 82.0 um as well, 40 um from their registers. An upsize
of the worse one to BUFx16f, tried on the extracted parasitics, still left
59.1 ps at TT against the limit of 60, since the slew comes from the wire.

The fix moves a buffer of the last two tree levels to the centroid of its
loads when it sits over 30 um from it, the move shortens the way to its
farthest load, and either a register below it arrives over 40 ps after the
mean or its own registers see over 55 ps of slew at SS
(flow/lib/eco.tcl, round clock). Higher levels are not moved, since a move
there shifts whole branches.

2 Output port slew
==================

The six apb_prdata ports over the limit are driven by BUFx2 port buffers
that the placer left beside the register file, 110 to 120 um from the pins
on the north edge. The slew comes from the 28 fF port wire:

.. code-block:: text

   u_regs.u_apb.apb_prdata[7]$_DFFE_PP_/QN   66.7 ps
   _077452_/Y (INVx1)                        29.0 ps
   output372/Y (BUFx2)       28.5 fF  slew 191.2 ps
   apb_prdata[7] (out)                wire 85.7 ps  slew 301.4 ps

The closing ECO moves the buffer of each output port whose slew is over
180 ps at SS beside its pin. The wire that the move lengthens ahead of the
buffer is an internal net, which repair_design splits in the next round.

3 The extraction and the ECO route
==================================

The first closing round (run 18) ran the edits on a database that the
same session had extracted. Its detailed route counted 756,257 markers at
20% of the first iteration, like run 14's 1.4 million, and was stopped.
Reading the wires of every net before and after extract_parasitics on run
16's routed database showed the cause: the extraction rewrites the wire of
89,038 of the 89,066 routed nets (net _000000_ went from 32 wire entries to
6). The router then finds the written wires broken. Run 17 had no
extraction in its session and saw 163 markers.

The extraction now runs in a session of its own (flow/lib/eco_extract.tcl)
that writes only the SPEF, and the edit session reads it.
