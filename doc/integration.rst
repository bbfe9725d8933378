.. ----------------------------------------------------------------------------
.. integration.rst    Notes for chip integration of Hanksite-TNR
.. ----------------------------------------------------------------------------

===============================
Hanksite-TNR Integration Notes
===============================

Hanksite-TNR is delivered as a hard macro for the SoC's image pipe. It sits
between the spatial noise stage (west) and the next ISP stage (east), with its
AXI4 master on the NoC (south) and its APB slave, clocks and scan on the north
edge. Ports, registers and formats are given in the Hanksite-TNR Interface
Description.

1 Clocks and resets
===================

clk runs at 1.0 GHz and pclk at 100 MHz, with no phase relation. Both resets
may be asserted and released at any time, since each passes a synchronizer in
its own domain. They must be held low for at least the lengths given in the
interface description, section 1.2. The NoC side of the AXI port must be reset
by the same rst_n.

2 Port timing
=============

The port budgets of the block are given in the following table. They count
from the mean clock arrival at the block's port registers, so the SoC's clock
tree must deliver the block's clock pin at the latency that its timing views
state.

.. table:: Port budgets

   ========== ============== =============== ===============================
   Ports      Input delay    Output delay    Time left inside the block
   ========== ============== =============== ===============================
   ``pix_``       650 ps         650 ps          320 ps after 30 ps uncertainty
   ``axi_``       450 ps         450 ps          520 ps
   ``apb_``       4 ns           4 ns            5.8 ns
   ========== ============== =============== ===============================

3 Software sequence
===================

Software allocates two reference buffers of 2 KiB per tile of the frame
(25 MB for a 4K frame of 12,240 tiles), aligned to 2 KiB. For each frame it
writes REF_RD_BASE with the buffer written by the previous frame, REF_WR_BASE
with the other one, TILE_COUNT and REF_VALID (0 for the first frame), and then
writes 1 to COMMIT. The set can be committed while the previous frame is still
running. The block holds off the frame's first tile until its set has been
committed, and clears STATUS.COMMIT_PENDING when it takes the set.
ERROR_BOUND can be changed at any time and takes effect at the next tile. The
read and write buffers of a frame must not overlap.

4 Hand-off views
================

``make handoff`` builds the views from the routed database into
build/handoff and checks them (``make handoff-check``). They are given in the
following table.

.. table:: Hand-off views

   ============================== ===============================================
   File                           Content
   ============================== ===============================================
   tnr.gds                        layout, with the kit's cells merged
   tnr.lef                        abstract; M1 to M7 blocked, M8 open between
                                  the straps and M9 between the supply pins
   tnr.v, tnr_pg.v                netlist, without and with supply pins
   tnr_slow.lib, tnr_fast.lib     timing models at SS and FF, function mode
   tnr_slow.spef, tnr_fast.spef   extracted parasitics
   tnr_func.sdc, tnr_shift.sdc    constraints by mode
   ============================== ===============================================

Each Liberty view is written in a session with only its corner's libraries
loaded, from the function-mode SDC without set_driving_cell, so that no arc
holds a port driver. ASAP7 has one set of extraction rules, so both SPEF
files are the same. The SDC files name the register that each port budget
counts from. Each model arc holds one delay, close to the late arrival and
without derate, so hold across the block's ports must be checked flat at the
top. There is no shift-mode model.
