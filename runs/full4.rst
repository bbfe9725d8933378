.. ----------------------------------------------------------------------------
.. full4.rst    Closing ECO on the routed database of run 16
.. ----------------------------------------------------------------------------

===============================================
Runs 18 to 21: Closing ECO and the Last Misses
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
closing ECO stage on the routed database, and run 21 is the coring ECO on
the closed database. The rtl check's residual is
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

4 The closing ECO, rounds clock and hold
========================================

Run 18 ran round clock on run 16's routed database with the scripts of
commit fd862b3, the detailed route on 8 threads. The round moved four
clock buffers and seven port buffers, and repair_design added one buffer.

.. code-block:: text

   eco clock: 13750 registers on clk, mean arrival 383.1 ps at the slow corner
   eco clock: clkbuf_6_37_0_clk_regs, level 1, latest register 69.6 ps after the mean,
              slew 164.7 ps, 89.1 um from its loads, farthest load 111.4 -> 89.0 um
   eco clock: 4 clock buffers moved: clkbuf_3_6_0_u_decompress.u_decoder.u_word_gate.gated_clk
              clkbuf_3_5_0_u_decompress.u_decoder.u_word_gate.gated_clk clkbuf_6_37_0_clk_regs
              clkbuf_6_14_0_clk_regs
   eco clock: port apb_prdata[7], slew 301.4 ps, buffer output372 moved 119.2 um to its pin
   eco clock: 7 port buffers moved
   eco clock: 12 cells added, moved or resized, 23 nets to reroute

The mean here is the latest rise arrival of every register on clk, which
reads about 25 ps above the sign-off's figure; the thresholds are relative
to it. Pin access took about 10 minutes, and the router's first iteration
visited the whole die in 38 minutes with 424 markers left, the second at
about the same pace. The run was stopped in its second iteration to give
the machine to run 19. The edit session took 3.5 minutes and 3.8 GB, the
detailed route 32 GB.

The edit session of round hold was tried on run 16's database (without
the clock edits) to check the script: hold went from -0.9 ps to +3.5 ps
over both corners with nine buffers, and repair_design found nothing more.

Run 19 was ``make signoff`` on a clean clone of fd862b3, with the ECO
routes on 14 threads. Its round clock made the same edits. The detailed
route's first iteration took 27 minutes with 424 markers left, the second
28 minutes with 251, and the third stopped at once:

.. code-block:: text

   [ERROR DRT-1231] Pin u_compress.dr_rsp_data\[105\]$_DFFE_PP_/SI does not have access point
   make: *** [Makefile:231: /work/release4/build/flow/stamps/close.done] Error 2

The pin belongs to an untouched scan flop. The router's iterations each
visit the whole die whatever the size of the change, so a round costs over
an hour here, and a retry with that net's wires destroyed would cost as
much again. The moves of round clock and the repairs of round hold are
kept (``make close-routed``) but left out of ``make signoff``.

The stage in ``make signoff`` is now round swap, which changes only the
threshold-voltage flavour of cells. The three flavours of an ASAP7 cell
share footprint and pins, so no wire changes and nothing is routed. Its
edits were chosen with what-if timing on run 16's extraction:

.. table:: Swaps tried on run 16's extraction

   ===================================== ============== ============== ==============
   Change                                SS             TT             FF
   ===================================== ============== ============== ==============
   value_6[0] clock arrival, before      452.6 ps       352.3 ps       296.5 ps
   clkbuf_6_37_0 to SLVT                 -9.2 ps        -5.3 ps        -3.0 ps
   and its 15 leaf buffers               -20.6 ps       -12.6 ps       -7.0 ps
   and their parent clkbuf_4_9_0         -27.2 ps       -16.4 ps       -9.1 ps
   write_data[84] clock slew, before     70.3 ps        64.4 ps        63.3 ps
   clkbuf_3_6_0 (gated) to SLVT          66.9 ps        62.7 ps        62.3 ps
   apb_prdata[7] slew, before            301.4 ps       260.6 ps       240.8 ps
   output372 to SLVT                     283.0 ps       252.7 ps       236.8 ps
   ===================================== ============== ============== ==============

Port skew needs 13.9 ps at SS, 8.7 at TT and 6.4 at FF, so the late
branch, its leaf buffers and their parent go to SLVT. Clock-pin slew and
port slew are set by their wires, which a swap cannot change, so round
swap leaves them. On the same extraction round swap moved 40 clock buffers
to SLVT (the rule also takes the fine lane's branch below clkbuf_6_14_0,
whose registers arrive over 40 ps after the mean by the ECO's measure),
and the launching register of each of the three hold paths under 2 ps to
RVT:

.. code-block:: text

   eco swap after clock swaps: setup 39.2 ps, hold -0.8 ps
   eco swap: u_store.u_axi_read.rd_beat_data\[7\]$_DFF_P_ to RVT for u_decompress.prefetch_ram_0.u_macro/wd_in[7]
   eco swap: u_store.u_axi_read.rd_beat_data\[2\]$_DFF_P_ to RVT for u_decompress.prefetch_ram_0.u_macro/wd_in[2]
   eco swap: u_blend.u_fine.write_addr\[5\]$_DFFE_PP_ to RVT for u_blend.fine_ram_1.u_macro/addr_in[5]
   eco swap after hold swaps: setup 39.2 ps, hold 2.4 ps

In the first try the session timed each swap at once and read -1,127 ps of
setup after three swaps, while a fresh session on the written database
read +39.2 ps. After replace_cell the timer's view of the parasitics is
not to be trusted, so the SPEF is now read again after each group of
swaps.

Run 20 is ``make signoff`` on a clean clone of 9906f38. It reused run 16's
stage databases through detailed route, whose input hashes equal those of
9906f38, and built the closing ECO (the same swaps as above, in 8 minutes),
the final database, the project's checks and the whole sign-off.

Run 20's make check-final failed: it traced no scan chain (32 chains
ending at once, 13,731 flops on none), while the scan shift simulation of
the same database shifted all 32 chains. Since c55883c the tree stage's
hold repair uses the HB delay cells, and the check's chain tracer followed
only buffers. With the tracer fixed (it passes HB cells too) the check is
clean on run 20's final database: 32 chains of 366 to 444 flops, one clock
domain each, 88,974 cells, SLVT 6.1%. Its self-test still rejects the bad
floorplan. The four-state simulation passed.

Run 20's sign-off run had passed 24 checks when it was stopped after
1,438 s. Port skew, hold and setup are closed: the clocks check failed
only on the clock-pin slew at TT, and the slack check passed every timing
item and failed on its pending row, which named a miss that no longer
exists.

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 632 s
           fail slew/func/SS: 13 pins over; worst apb_prdata[7] 0.3014 ns (at most 0.2)
   FAIL  slack        36 of 37 items passed, 642 s
           fail pending/*: nothing fails under the pending row tnr:slack: remove the row
   OPEN  clocks       14 of 16 items passed, 1435 s
           fail slew/func/TT: 64.44 ps (at most 60), u_decompress.u_decoder.write_data[84]$_DFFE_PP_/CLK; 7 of 14116 pins over

The row was removed (38374e6) and the run was stopped, so that one whole
run judges the release commit. The hand-off views of run 20's final
database were built meanwhile and passed their check (function mode at
the slow and typical corners, shift mode at the fast one).

Run 22 is ``make signoff`` on a clean clone of 38374e6, with the stage
databases of run 20 (whose input hashes, the closing stage's included,
equal those of 38374e6).

Run 22 ended SIGNOFF OPEN: 25 checks passed, and every failed item is on
the pending list.

.. code-block:: text

   check_floorplan: clean
   scan shift PASS: 32 of 32 chains shift, 299 s
   PASS tnr four-state: 4803 clk and 477 pclk cycles checked
   PASS  slack        36 of 36 items passed, 625 s
   OPEN  electrical   7 of 13 items passed, 607 s
   OPEN  clocks       14 of 16 items passed, 1592 s
   PASS  routing      5 of 5 items passed, 1856 s
   PASS  drc          3 of 3 items passed, 2042 s
   OPEN  rtl          5 of 6 items passed, 2247 s
   PASS  goals        3 of 3 items passed, 0 s
   OPEN  record       0 of 1 items passed, 0 s
   SIGNOFF OPEN tnr (not signed off): 25 passed; open: rtl, clocks, electrical, record; not applicable: frozen, antenna

.. table:: Run 22, sign-off figures

   ============================ ==================================================
   Figure                       Value
   ============================ ==================================================
   setup, func, SS / TT / FF    +39.2 / +125.6 / +170.3 ps
   hold, func, SS / TT / FF     +7.5 / +6.2 / +2.4 ps
   port skew                    48.6 ps (limit 50)
   clock-pin slew at TT         64.4 ps (limit 60), 7 pins, open
   slew at SS                   13 pins over 200 ps, worst 301.4 ps, open
   IR drop                      2.53% at 129.8 mW
   cells                        88,974 placed, 82,544 synthesized
   ============================ ==================================================

The make signoff target itself exits with an error, because the sign-off
run is not SIGNOFF PASS.

5 The rtl check's residual
==========================

The rtl check of run 16 proved outputs, clocks, resets and every macro
input, and left 152 of 14,196 register next states unpaired. None of them
is a difference in function. The points file was read and each class was
simulated unit by unit against its own synthesis with the flow's settings
(Icarus, random stimulus from a random reset).

.. table:: The 152 registers the rtl check left open

   ===================================== ====== ================================================
   Class                                 Points Cause
   ===================================== ====== ================================================
   1-D array paired in reverse order     12     --no-implicit-memories packs an unpacked array
                                                with element 0 at the top bit, so the netlist's
                                                entry_slot[0] holds RTL element 3; head_slot,
                                                head_store and two sequencer registers read them
   2-D window array without a partner    31     the fine unpacker's window[2] of 128 bits has
                                                no name the check pairs (256 bits each side)
   Constant or unread bits removed       107    the fine unpacker's job inputs are constants at
                                                its instance; next states read bits that exist
                                                only in the RTL
   Removed bit, coarse unpacker          2      beside position[7], whose carry alone is read
   ===================================== ====== ================================================

In the AXI write unit, element k against netlist bit 3-k differed in none
of 1,599,600 comparisons over 199,950 cycles, and the same-name pairing in
798,890. The fine unpacker (two seeds of 60,000 cycles) and the coarse
unpacker (59,950 cycles) showed no output mismatch. An RTL change would
let the check pair them: packed vectors for entry_slot and entry_store,
two named registers for the window, and the constant bits dropped. It is
not made, because the freeze (specification, section 8.1) admits a change
only for a shown fault, and it would move the frozen database that the
coring ECO starts from. The item stays in signoff/pending.

6 Soft coring: the frozen database and the review
=================================================

Before the layout script was written the frozen routed database of run 16
was read. The stage that the plan had reserved for the coring (the L_0
detail register to the fine blend's difference register) has 218.9 ps of
slack at SS, extracted (u_fine.reference_2[0] to u_mix.difference[11], a
13-bit ripple at about 51 ps a bit), not the 300 ps that the plan
expected. The SPARE register has no reader in the frozen design, so
synthesis kept u_regs.u_apb.spare[15:0] and removed the hold and core
copies behind it (hold_spare, cfg_spare) and their path to the blend.

A review of the change, by a reviewer who had no part in it, gave seven
findings (doc/design_review.rst, entries 17 to 23). The two of high
severity were the setup of the shared stage (the plan's own figures gave
-72 ps before wires) and the missing threshold path. The coring now has a
register stage of its own: the fine lane is 13 cycles deep, and the
workload run gives 1,028 cycles a tile and a latency of 1,193 cycles
(limits 1,088 and 1,200). The latency grew by three cycles where one was
expected, and the cause was not traced. The ECO rebuilds the register
file's SPARE capture registers. On the patched copy the bench passed 16 of
16 runs, and coverage and mutants passed.

The layout change is built by flow/lib/cone_patch.py from the frozen and
patched syntheses: every register input whose cone differs in structure is
proved equal or different with ABC, and only the different ones are
rebuilt. On run 16's database the edit list adds 850 cells (72 flops, none
on a scan chain) and removes 537 frozen gates of the replaced cones;
5,006 register inputs differed in structure and 4,974 of them were proved
unchanged. flow/lib/coring_eco.tcl placed all 850 cells in the reserved
area with no frozen cell moved, and the incremental global route had no
overflow (1,273 nets). The cone check of the result against the patched
synthesis passed (418 missing and 32 different inputs are inherited from
the frozen layout: unloaded flops that the flow removed and the scan
outputs), and it failed, as it should, on a run with one gate input taken
from slot_threshold[1] instead of [0].

The new flops take the leaf clock net of the nearest frozen register of
their unit. The register file's 22 new flops are placed in the reserved
area with the rest, 90 to 120 um from those leaf buffers; their skew and
slew were not analysed before routing.

7 Run 21: the coring ECO on the closed database
================================================

Run 21 applied the coring ECO of commit 9906f38 (``make eco-synth`` at 2
threads, then the steps of ``make eco-layout`` up to the cone check) to
run 20's closed database, 5_route.odb after the swap round. The edit list
and the result equal those on run 16's database, since the swaps change no
connection:

.. code-block:: text

   cone_patch: 850 cells added (72 flops), 328 existing signals reused, 530 frozen cells left without loads
   coring eco: 850 of 850 new cells inside the reserved area
   coring eco: 850 cells created, 537 removed, 1273 nets to reroute
   Total          8566335         73833            0.86%             0 /  0 /  0
   cone_check: 30387 endpoints, 5006 differ in structure, 4974 of them proved equal
   cone_check: PASS

Its detailed route was not run. Each detailed route of this design after
an ECO visits the whole die in every iteration (section 4), and the
machine's memory allows one at a time, which run 20's sign-off needed.
The ECO database therefore has no final database, GDS or sign-off run,
and signoff/tnr_eco.toml has judged only the patched RTL (lock, design,
bench, coverage, mutants). The 72 new flops are on no scan chain, and the
22 of the register file are clocked 90 to 120 um from their leaf buffers.
