.. ----------------------------------------------------------------------------
.. ci1.rst    First CI run of the flow on the cut RTL
.. ----------------------------------------------------------------------------

==================================
Run 4: First CI Run on the Cut RTL
==================================

Run 4 is `bash .ci/run` on a clean clone of commit 3a2ac03, after the flop
cuts in the reduce chain, the codec and the blend unit. Model self-tests,
design, bench and mutants passed. The flow synthesized 80,789 cells, sized
the core at 294.30 um square with 52.1% utilization (11,667 um2 of cells and
33,436 um2 of macros), and stitched 13,914 scan flops into 31 clk chains of
437 and one pclk chain of 367. SLVT cells were 6.3% of 80,915. The
placed-design check and the floorplan check were clean. The picture is
ci1_placed.png.

1 Timing after placement
========================

Setup at SS missed by 141.5 ps:

.. code-block:: text

   pix_in_ready/D                                       required 947.14 actual 1088.65 slack -141.51
   u_blend.u_coarse.u_window.g_half[0].g_column[1].even_sum[15]/D          slack  -73.77
   wns -141.5 ps   tns -4763.5 ps   174 failing endpoints

The failing endpoints were pix_in_ready (1), the coarse window of the blend
unit (42), the coarse width table (about 125) and the coarse quantizer (3).
pix_in_valid reached pix_in_ready through the new pin sample count, an adder
and a zero compare. The coarse window had gained a lane mux, a three-operand
add and a select between the SRAM read register and the window registers in
the flop cut.

2 Early sign-off
================

The early run failed sdc on 8 items: no [[timing.port]] entry gave the scan
port budgets, the shift-mode delays of the functional ports, or the port
driver and load. The entries were added to the sign-off configuration, and
the early run on this placement then passed lock, placement, constrained,
exceptions and sdc (commit 01040ec). CI failed on this run, so nothing of it
landed as a passing state.

3 Fixes
=======

pix_in_ready now selects between two outcomes formed from registers
(commit 01040ec). The coarse window, width table and quantizer paths are
pipelined in the blend unit; run 5 measures the result.
