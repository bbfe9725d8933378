.. ----------------------------------------------------------------------------
.. integration.rst    Datasheet for chip integration of Hanksite-TNR
.. ----------------------------------------------------------------------------

===============================
Hanksite-TNR Integration Notes
===============================

Hanksite-TNR is delivered as a hard macro (cell ``tnr``) for the SoC's image
pipe. It sits between the spatial noise stage on its west edge and the next
ISP stage on its east edge, with its 128-bit AXI4 master on the NoC to the
south and its APB slave, clocks, resets and scan on the north edge. The block
is an ASAP7 square of 299.16 um a side. Its signals are routed on M1 to M7,
and its power grid reaches M9. Ports, registers and formats are specified in
the Hanksite-TNR Interface Description, and the design in the Hanksite-TNR
Specification.

Two layouts are handed off: the frozen design and the soft coring ECO. The
ECO keeps the frozen outline, pins, macros and power grid (Hanksite-TNR
Specification, section 9), so every figure of this document that is not
marked with a run holds for both.

Figures marked with a run were measured on that run's layout. Run 16 is the
release flow at commit c55883c, and run 13 the first whole sign-off run, at
commit c1cf6be.

1 Outline and pins
==================

The die is 299.16 um square, and the core lies 2.16 um inside it. The block
has 628 signal pins and the supply pins of section 6. The signal pins are
placed by interface, as given in the following table.

.. table:: Pin placement

   ====== ====== ==========================================================
   Edge   Layer  Ports
   ====== ====== ==========================================================
   north  M5     clk (at the centre of the edge), pclk, rst_n, presetn,
                 ``apb_``, ``scan_``
   west   M4     ``pix_in_``
   east   M4     ``pix_out_``
   south  M5     ``axi_``, between the prefetch and the outgoing SRAMs
   ====== ====== ==========================================================

2 Clocks and modes
==================

The block has two clocks with no phase relation. Each reaches its registers
through a tree that starts at the north centre. The clocks are given in the
following table, with the tree's mean arrival at the registers in run 16, as
written into the hand-off SDC files. In shift mode every clock gate passes
its clock, so the mean of clk moves.

.. table:: Clocks

   ====== ====== ======== ============ ============ ============================
   Clock  Mode   Period   Setup        Hold         Mean arrival, SS / TT / FF
                          uncertainty  uncertainty
   ====== ====== ======== ============ ============ ============================
   clk    func   1.0 ns   30 ps        8 ps         357.8 / 269.4 / 219.8 ps
   pclk   func   10 ns    200 ps       8 ps         146.1 / 109.1 / 89.1 ps
   clk    shift  10 ns    30 ps        8 ps         365.6 / 275.4 / 224.6 ps
   pclk   shift  10 ns    30 ps        8 ps         146.1 / 109.1 / 89.1 ps
   ====== ====== ======== ============ ============ ============================

Port budgets count from the mean arrival (section 4). The SoC's clock tree
must therefore reach the block's clk and pclk pins that much earlier than
the SoC registers that face the block.

The block synchronizes every crossing between clk and pclk itself, so the
two clocks can come from unrelated sources. The modes are given in the
following table.

.. table:: Modes

   ====== =========== ========= ===============================================
   Mode   scan_mode   scan_en   Behaviour
   ====== =========== ========= ===============================================
   func   0           0         normal operation
   shift  1           1         every scan flop takes its scan input, every
                                clock gate passes its clock and both
                                synchronized resets are held inactive
   ====== =========== ========= ===============================================

In function mode scan_en is timed with the budget of the scan ports. Its
changes between shift and capture are timed in neither mode, because no
at-speed capture is specified.

3 Resets
========

Both resets are active low and can be asserted and released at any time.
Each passes a three-stage synchronizer in its own domain, so a reset
reaches the domain's flops on the third clock edge after the input falls and
ends three edges after it rises. The resets are given in the following
table.

.. table:: Resets

   ======== ====== ================ ============================ ================
   Reset    Clock  Minimum low time Bound from the pin           In shift mode
   ======== ====== ================ ============================ ================
   rst_n    clk    16 clk cycles    1,000 ps, no hold relation   held inactive
   presetn  pclk   4 pclk cycles    10,000 ps, no hold relation  held inactive
   ======== ====== ================ ============================ ================

The minimum lengths cover the synchronizer, every valid bit and handshake,
and the configuration resend between the domains. During its reset a domain
accepts no transfer. The outcome of each reset, alone and together, is
specified in the Hanksite-TNR Interface Description, section 1.3. The
interconnect side of the AXI port must be reset by the same rst_n.

4 Port timing
=============

Every ``pix_`` and ``axi_`` signal is registered at its pin, with at most one
gate on a handshake between pin and register. Each port delay counts from
the mean clock arrival at the block's registers (section 2). Every input is
driven by BUFx4f_ASAP7_75t_R, every output sees 5 fF, and no transition may
exceed 200 ps. The time left inside the block is the period less the delay
and the setup uncertainty.

The function mode budgets are given in the following table. Every minimum
delay is 0 ps.

.. table:: Port budgets in function mode

   ================================================ ==== ====== ========== ==========
   Ports                                            Dir  Clock  Max delay  Inside
   ================================================ ==== ====== ========== ==========
   pix_in_valid, pix_in_data[9:0],                  in   clk    650 ps     320 ps
   pix_in_plane[1:0], pix_in_tile[15:0],
   pix_in_weight[39:0], pix_out_ready
   pix_in_ready, pix_out_valid, pix_out_data[9:0],  out  clk    650 ps     320 ps
   pix_out_last
   axi_awready, axi_wready, axi_bresp[1:0],         in   clk    450 ps     520 ps
   axi_bvalid, axi_arready, axi_rdata[127:0],
   axi_rresp[1:0], axi_rlast, axi_rvalid
   axi_awaddr[39:0], axi_awlen[7:0],                out  clk    450 ps     520 ps
   axi_awsize[2:0], axi_awburst[1:0], axi_awvalid,
   axi_wdata[127:0], axi_wstrb[15:0], axi_wlast,
   axi_wvalid, axi_bready, axi_araddr[39:0],
   axi_arlen[7:0], axi_arsize[2:0],
   axi_arburst[1:0], axi_arvalid, axi_rready
   apb_paddr[11:0], apb_psel, apb_penable,          in   pclk   4,000 ps   5,800 ps
   apb_pwrite, apb_pwdata[31:0]
   apb_prdata[31:0], apb_pready, apb_pslverr        out  pclk   4,000 ps   5,800 ps
   scan_en, scan_in[30:0]                           in   clk    200 ps     770 ps
   scan_out[30:0]                                   out  clk    200 ps     770 ps
   scan_in[31]                                      in   pclk   2,000 ps   7,800 ps
   scan_out[31]                                     out  pclk   2,000 ps   7,800 ps
   scan_mode                                        in          held at 0
   ================================================ ==== ====== ========== ==========

The paths from scan_en to the pclk flops of chain 31 are bounded to
2,000 ps instead. In shift mode both clocks run at 10 ns, and the scan ports
get 4,000 ps each way. The pixel and AXI ports then keep 650 ps and the APB
ports 4,000 ps, so that no path is left unconstrained.

Several outputs carry a fixed value and several inputs are unread, as given
in the following table. They follow from the burst and register formats of
the Hanksite-TNR Interface Description, sections 2.3 and 3.

.. table:: Fixed outputs and unread inputs

   ======================================================= ============================
   Ports                                                   State
   ======================================================= ============================
   axi_araddr[7:0], axi_awaddr[7:0], axi_arburst,          constant (INCR bursts of
   axi_awburst, axi_arsize, axi_awsize, axi_wstrb,         128-bit beats on a 256-byte
   axi_arlen                                               boundary, at most 16 beats)
   axi_awlen[7:4]                                          0 whenever axi_awvalid is
                                                           high
   apb_pslverr                                             constant
   apb_prdata[31:30]                                       0 in every read
   apb_paddr[1:0], apb_pwdata[31:30]                       unread
   ======================================================= ============================

5 Software sequence
===================

Software allocates two reference buffers of 2 KiB per tile of the frame
(25 MB for a 4K frame of 12,240 tiles), aligned to 2 KiB. For each frame it
writes REF_RD_BASE with the buffer written by the previous frame, REF_WR_BASE
with the other one, TILE_COUNT and REF_VALID (0 for the first frame), and then
writes 1 to COMMIT. The set can be committed while the previous frame is still
running. The block holds off the frame's first tile until its set has been
committed, and clears STATUS.COMMIT_PENDING when it takes the set.
ERROR_BOUND can be changed at any time and takes effect at the next tile. The
read and write buffers of a frame must not overlap. In the ECO design
SPARE[10:0] holds the coring threshold, and a threshold of 0 gives the
frozen design's output bit for bit.

6 Power
=======

6.1 Supply pins
---------------

The supply pins are straps on M9 that run north to south over the whole
core. They are given in the following table.

.. table:: Supply pins

   ====== ======= ======== ======== ======== ==================================
   Pin    Layer   Straps   Width    Pitch    Left edge of the first strap (um)
   ====== ======= ======== ======== ======== ==================================
   VDD    M9      14       1.6 um   21.6 um  8.56
   VSS    M9      14       1.6 um   21.6 um  5.36
   ====== ======= ======== ======== ======== ==================================

6.2 Feed points and power
-------------------------

The static IR drop of the block is judged with VDD and VSS fed at a 7 x 7
array of points on these straps, at a pitch of 43.2 um. The SoC's grid
must feed the block at these points for the block's figure to hold. The
points are given in the following table.

.. table:: Feed points on M9

   ====== ===========================================================
   Net    x and y of the points (um)
   ====== ===========================================================
   VDD    9.36, 52.56, 95.76, 138.96, 182.16, 225.36, 268.56
   VSS    27.76, 70.96, 114.16, 157.36, 200.56, 243.76, 286.96
   ====== ===========================================================

The drop is computed in function mode at the typical corner, with the
activity of the testbench's sustained workload on the final netlist. The
SRAM macros have no power model of their own beyond their Liberty figures,
so the fixed power given in the following table is added to each instance.

.. table:: Power added to each SRAM

   ==================== ======= ==========
   Macro                Count   Power
   ==================== ======= ==========
   fakeram7_2048x39     8       4 mW
   fakeram_256x128      2       4 mW
   fakeram_256x64       4       2 mW
   fakeram7_128x64      2       2 mW
   ==================== ======= ==========

The limit is 3% of the supply on each rail. In run 13 the drop was 2.53% at
129.6 mW, of which 97.2 mW was in the macros. Run 16 passed the same check
(Runs 15 to 17: Correlation, Hold Cells and the ECO Route, section 4). The
drop inside the block adds to the drop of the SoC's grid up to the feed
points, so the SoC's own budget must leave room for the block's share.

7 Scan
======

The scan chains are given in the following table, with the lengths of
run 16. The limit is 500 flops a chain, and no chain ends on the first stage
of a synchronizer.

.. table:: Scan chains

   ========== ====== ============= ============== ===================
   Chains     Clock  Input         Output         Flops, run 16
   ========== ====== ============= ============== ===================
   0 to 30    clk    scan_in[n]    scan_out[n]    443 or 444 each
   31         pclk   scan_in[31]   scan_out[31]   366
   ========== ====== ============= ============== ===================

The chains shift in shift mode (section 2), at 100 MHz on both clocks.
The scan flops (SDFH) have only an inverted output, so the chains invert.
``make scan-shift-sim``
shifts 1,100 random bits through every chain of the final netlist and
checks each chain's traced length and polarity. That simulation has no
delays, so hold on the chains rests on the shift mode's timing.

8 Hand-off views
================

``make handoff`` builds the frozen design's layout when it is out of date,
writes its views from the routed final database into build/handoff/frozen
and checks them. It then does the same for the ECO into build/handoff/eco
when the ECO's final database exists in build/eco. Otherwise it prints that
the ECO views were skipped. The targets are given in the following table.

.. table:: Hand-off targets

   ================================ ================================================
   Target                           Action
   ================================ ================================================
   ``make handoff``                 frozen views, then ECO views if the ECO's
                                    database exists
   ``make handoff-frozen``          frozen views, after the layout is built
   ``make handoff-eco``             ECO views, and fails if the ECO's database is
                                    missing
   ``make handoff-views``           views of the database in HANDOFF_DB and
                                    HANDOFF_GDS, into HANDOFF_DIR
   ``make handoff-check``           the check of the views in HANDOFF_DIR
   ``make handoff-check-selftest``  the check on broken copies of those views,
                                    which must fail
   ================================ ================================================

Each folder holds the views given in the following table.

.. table:: Hand-off views

   ==================== ========================================== ==================
   File                 Content                                    Corner or mode
   ==================== ========================================== ==================
   tnr.gds              layout, with the kit's cells merged
   tnr.lef              abstract, M1 to M7 blocked, M8 open
                        between the straps and M9 between the
                        supply pins
   tnr.v                netlist without supplies, fill, tap and
                        decap cells
   tnr_pg.v             the same netlist with VDD and VSS
   tnr_slow.lib         timing model, function mode                SS, 0.63 V, 100 C
   tnr_typical.lib      timing model, function mode                TT, 0.70 V, 25 C
   tnr_fast.lib         timing model, function mode                FF, 0.77 V, 0 C
   tnr_slow.spef        extracted parasitics                       SS
   tnr_typical.spef     extracted parasitics                       TT
   tnr_fast.spef        extracted parasitics                       FF
   tnr_func.sdc         constraints                                func
   tnr_shift.sdc        constraints                                shift
   README.txt           index of the folder
   ==================== ========================================== ==================

Each timing model is written in a tool session of its own with only its
corner's libraries loaded, because with several corners loaded the fast
model takes the slow corner's clock-to-output delays. The TT session loads
the platform's TT libraries of the three threshold voltages that the flow
uses. The models are written from the function mode SDC without
set_driving_cell, so no port driver is counted in their arcs, and without
its derates. Each arc other than the clock tree's latency holds one table,
close to the late arrival, so hold across the block's ports must be checked
flat with tnr.v and the SPEF of the corner. There is no shift mode model.
ASAP7 has one set of extraction rules, so the three SPEF files are the same.

The SDC files name the register from which each port budget counts, the
one nearest the mean clock arrival at all three corners, and give the mean
arrivals in their header. They read against tnr.v without the block's
sign-off scripts. Read flat in the SoC, their pin names take the instance's
path.

The check links the netlist and compares its ports with those of the
abstract and the three models. It also checks that each
model's nominal voltage and temperature are its corner's, that each faster
corner's model is faster on every clock-to-output table, and that each SDC
reads against the netlist and the SPEF without a warning. Function mode is
read at SS and TT and shift mode at FF.

The views were built from run 16's final database with
``make handoff-views``. ``make handoff-check`` passed on them, and
``make handoff-check-selftest`` saw the check fail on each broken copy. The
corner sessions ran two side by side on one thread each, in 2 to 4 minutes
and 1.7 GB each. The mode sessions, which load all three corners, took
about 5 minutes and 3.4 GB each and run one at a time. ``make handoff`` has
not run as a whole, since it would rebuild the layout first.

9 Estimates
===========

The figures given in the following table rest on models that are
estimates.

.. table:: Estimates

   ================================= ===============================================
   Item                              Reason
   ================================= ===============================================
   SRAM timing at SS and FF          The fakeram macros have a typical view only.
                                     Sign-off and every timing model use it at all
                                     three corners, and the SDC derates it by 10%
                                     each way.
   Power and IR drop                 The fakeram macros' power is their Liberty
                                     figures plus the fixed power of section 6.2.
   Dynamic power                     The workload runs without cell delays, so
                                     glitch power is left out.
   ================================= ===============================================

10 Open items
=============

The frozen design and the soft-coring ECO design of run 43 (one ``make
signoff`` on a clean clone of 163f0df) are signed off: SIGNOFF PASS for
signoff/tnr.toml and for signoff/tnr_eco.toml, with 946 cells added by the
ECO against the goal of 1,000, 35 frozen gates removed and no frozen cell
moved. No open item reaches across the block's boundary. The hand-off
views of both databases were built and passed their check (func at SS
and TT, shift at FF). ``signoff run --release`` passed on the ECO
database and was not run on the frozen one.
Releases 1.0 and 1.1 carry the RTL from before the input port and reset
changes of e2ea4a2 and the input port change of 6b160b7, and their views
do not describe them. The table of
targets and measured results in the Status section of the project's
README gives the figures and runs.
