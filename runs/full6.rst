======================================================
Run 27: Register Names Through Synthesis, Rebuilt Whole
======================================================

Run 23 signed off every check of the frozen design but rtl, which left 152
of 14,196 register next states unpaired. Run 27 closes that item in the
synthesis stage, without an RTL change, and rebuilds the frozen design from
an empty build folder with that synthesis.

1 The rtl check's points
========================

The check's points.txt of run 23 (sign-off at e9d8ead) held three kinds of
point:

=========================== ======= =====================================================
Kind                        Points  Registers
=========================== ======= =====================================================
differs                     12      u_store.u_axi_write.entry_slot[0..3],
                                    entry_store[0..3], head_slot, head_store;
                                    u_store.u_sequencer.prefetch[0], prefetch_start
unmatched                   140     u_decompress.u_fine_unpack: window's readers
                                    (row_current, row_next, chunk_3, index, position,
                                    ...), and u_coarse_unpack.position[6], row_bit[6]
undecided                   16      gk_addr and a few adders; these rest on the check's
                                    random runs and do not fail it
=========================== ======= =====================================================

with 289 RTL registers and 256 netlist registers without a partner; the
256 were u_decompress.u_fine_unpack.window[0] to window[255], against
window[0][0] to window[1][127] in the RTL.

The flow reads the RTL with ``--no-implicit-memories`` (flow/config.mk),
so an unpacked array becomes one flat vector, and the check reads it with
implicit memories, so an array indexed by a variable becomes a memory
whose words map to registers named by address. A test case of three arrays
(``logic e [4]``, ``logic [3:0] w [2]``, ``logic [3:0] g [1:3]``), read both
ways, showed that the flat vector holds element 0 in its upper bits: the
one-bit arrays were paired by name in reverse (entry_slot[0] against
entry_slot[3]), which gave the 12 differing next states; the wide arrays
have no common names and the check paired them by function, except the
fine unpacker's window.

2 The fix
=========

flow/lib/synth_names.tcl (commit fba0d35), in the synthesis stage's
canonicalization hook, reads the RTL a second time with implicit memories,
lists its memories (module, name, size, width, first address) and renames
each bit of the matching flat vector in the flow's reading to the register
name of that memory: address OFFSET + i is bits [(SIZE-1-i)*WIDTH +:
WIDTH]. 98 memories were renamed. On the three-array test case, Yosys's
equiv_make, equiv_simple and equiv_induct proved every register of the
renamed netlist equal to its namesake of the implicit-memory reading, and
the same script with the order not reversed left 29 unproven points.

With the names fixed, the check's run on run 27's floorplan database
(``signoff run --only rtl -D stage=2_floorplan``) paired the window and
the reversed arrays, and reported 33 RTL registers without a partner,
through which it said every remaining difference came. 18 of them are in
the synthesized netlist and are removed by the floorplan's dead-logic pass
(nothing reads them). The other 15 are not in the synthesized netlist:
registers without a reset that load only one constant in this
configuration, which Yosys's opt_dff replaces by that constant, taking the
undefined power-up state as equal to it. The keep attribute that
synth_names.tcl sets on every register does not reach the enable-flop
slices that opt_dff makes; a one-register test case showed the same
replacement. These 15 are listed under [[retimed]] in signoff/tnr.toml and
signoff/tnr_eco.toml with that reason.

The second check run then passed rtl, and failed only the pending row
tnr:rtl ("nothing fails under the pending row tnr:rtl: remove the row"),
which fba0d35 removes. Its notes, as printed:

- behind [[retimed]], and never changed in the random cycles:
  u_decompress.u_coarse_unpack.position[6], row_bit[6],
  u_decompress.u_fine_unpack.position[0], position[1], position[5] and
  299 more;
- not a full proof: 380 of 44,100 compare points rest on 20,000 random
  cycles (even_sum adders of the window units among them).

The first note is a weakness of this closure: the 304 registers behind the
15 constants (the fine unpacker's window and its readers among them) are
neither proved nor moved by the check's random cycles. Their function on
the netlist is exercised by the sign-off's gate-level simulation of the
bench (gatesim), not by the rtl check.

Synthesis gave 83,006 cells against 82,560 in run 23 (+0.5%); the cell
area moved from 4.37E+04 to 4.38E+04 um2 in the synthesis report. The
difference was not traced.

3 The rebuild
=============

Run 27 is ``make signoff-frozen SIGNOFF_ARGS=--record`` on a clone whose
flow inputs are those of commit fba0d35 (and of 2ed84ac, which changes only
the ECO script, the Makefile's sign-off arguments and documents), from an
empty build folder, with the flow pinned at 8 threads and the detailed
route at 14. The machine also ran a CI run and ECO edit-session trials
during synthesis to global route, so the stage times are longer than run
23's.

============ ========== ==========
Stage        Run 27     Run 23
============ ========== ==========
synth        201 s      197 s
floorplan    79 s       89 s
gplace       438 s      389 s
place        180 s      128 s
cts          364 s      299 s
grt          801 s      623 s
route        2,861 s    2,382 s
close        252 s      274 s
final        404 s      415 s
============ ========== ==========

The flow's own slow-corner reports (flow/lib/report_timing.tcl) read:

============ ================= =================
Database     Run 27            Run 23
============ ================= =================
placed       setup +7.6 ps,    setup +22.0 ps,
             hold +10.6 ps     hold +11.4 ps
cts          setup +5.0 ps,    setup +24.9 ps,
             hold +20.6 ps     hold +28.8 ps
grt          setup +35.3 ps,   setup +33.1 ps,
             hold +21.6 ps     hold +29.6 ps
============ ================= =================

The detailed route ended with 0 violations (24,992 after the first
iteration, 1,557 after the third). The layout picture is
runs/full6_run27.png.

4 Sign-off of run 27
====================

The sign-off run of ``make signoff-frozen`` (``signoff run
signoff/tnr.toml --record``) ended, as printed::

  PASS  slack        36 of 36 items passed, 410 s
  PASS  electrical   13 of 13 items passed, 398 s
  PASS  clocks       16 of 16 items passed, 925 s
  PASS  ir           2 of 2 items passed, 916 s
  PASS  drc          3 of 3 items passed, 1291 s
  PASS  routing      5 of 5 items passed, 1297 s
  PASS  rtl          7 of 7 items passed, 1512 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  figures: bench_tile_cycles=1027 bench_latency_cycles=1190 synth_cells=82990
    die_area_um2=89497 core_area_um2=86931 cell_area_um2=12721
    wire_length_um=5.0228e+05 power_mw=129.71 period_ns=1
    setup_slack_ns=0.037245 hold_slack_ns=0.003673 timed_endpoints=73472
    exceptions=18 excepted_endpoints=1594 max_delays_ns=13
  SIGNOFF PASS tnr: 28 passed; not applicable: frozen, antenna, rebuilt,
    levels, faults, record

The other checks (lock, size, placement, structure, bench, design,
coverage, equiv, parasitics, grid, corners, crossings, gatesim, macros,
lvs, power, mutants, constrained, exceptions, sdc, goals) passed. The
figures against run 23:

=============================== ====================== ======================
Figure                          Run 27                 Run 23
=============================== ====================== ======================
setup at SS, TT, FF             +37.2, +127.0, +168.7  +45.2, +123.7, +165.9
                                ps                     ps
hold at SS, TT, FF              +9.6, +6.8, +3.7 ps    +14.6, +8.9, +3.4 ps
worst slew at SS                192.2 ps, 0 pins over  185.5 ps, 0 pins over
port-register skew at SS        29.1 ps                43.0 ps
clock-pin slew at TT            35.1 ps                24.6 ps
IR drop                         2.52% at 129.7 mW      2.52% at 129.4 mW
cells after layout              89,088                 88,621
rtl                             passed                 152 of 14,196 unpaired
=============================== ====================== ======================

The worst setup path at SS runs from u_blend.u_collapse_coarse.return_lane
to the window unit's even_sum adder register of the coarse collapse; the
worst hold at FF is the scan link from scan_in[13] to
u_reduce.u_level3.u_row_filter.u_line.head[10]/SI, as in run 23. The
project's own checks on the same database: check-final clean (89,088
cells), scan shift 32 of 32 chains, four-state simulation PASS. The
closing ECO swapped the launching registers of four hold paths to RVT.

The rtl check's notes stand as weaknesses: 298 registers behind the 15
constants of [[retimed]] were not moved by its random cycles, and 380 of
44,100 compare points rest on 20,000 random cycles rather than a proof.

5 The ECO's edit session
========================

Run 24 (the ECO on run 23's database) left, among its misses, 132.5 ps of
clock-pin slew at TT on new APB flops, which the edit script had placed in
the reserved area and clocked from a leaf of their unit 90 to 120 um away
(the core register file's new flops, cfg_spare, were 99 to 102 um from
theirs). Runs 25 and 26 gave them a clock buffer of their own and broke
hold. The edit script (a00a79c) now starts each new flop whose unit has no
register on its clock root within 60 um of the reserved area on the
register of that unit and root nearest the area. Two edit sessions on run
23's database (global route only, not routed) judged the change:

========== ================================ ============ ============ ===========
Run        Script                           Hold before  New paths    Cells
                                            repair       after repair added
========== ================================ ============ ============ ===========
24         a8e8405, all in the area         -36.7 ps     setup +23.9, 1,572
                                                         hold +12.2
28         far flops beside their unit      -3.5 ps      setup +23.9, 1,715
                                                         hold +12.2
29         and margins setup 40 ps, hold    -3.5 ps      setup +68.8, 2,404
           18 ps, slew 35%                               hold +11.4
========== ================================ ============ ============ ===========

All figures are the edit session's placement estimates at the worst
corner. In run 28 a first form of the rule, which judged a flop by its
reference register alone, also moved the 22 slot_threshold flops of the
blend unit and was replaced before the session above. The 22 register-file
flops took leaves 0.5 to 3 um away. The margins are run 24's measured gaps
between the edit session's estimate and the extraction (section 4 of
full5.rst); they add about 700 repair cells, so the ECO's cells_added goal
of 1,000 is missed further.

On run 27's database the same script (the ECO edit session of ``make
eco-grt``) created 844 cells (72 flops) and removed 521 frozen gates;
repair added 1,406 cells for slew and capacitance, 7 for setup and 262 hold
buffers, 2,519 in all, and ended at +43.1 ps setup and +14.8 ps hold on the
new paths (estimate); the cone check passed.

6 Hand-off views of run 27
==========================

``make handoff-frozen`` on run 27's final database wrote the views, each
corner in a session of its own, and its check passed, as printed::

  func-slow: pix_out_data[0] rise from clk at the first load: slow 516.0 ps,
    typical 380.1 ps, fast 302.3 ps
  func-slow: hand-off check func/slow PASS
  func-typical: hand-off check func/typical PASS
  shift-fast: hand-off check shift/fast PASS

(run 23: 538.5, 397.4 and 315.6 ps at the same output).

7 Run 30: the ECO on run 27's database
======================================

``make -o eco-grt signoff-eco SIGNOFF_ARGS=--record`` after the edit
session of section 5 (the detailed route dropped every signal wire and
routed clean: 27,365 violations after the first iteration, 0 at the end).
check-final-eco was clean and the scan shift simulation passed on all 32
chains. The sign-off run ended, as printed::

  OPEN  electrical   11 of 13 items passed
          fail slew/func/SS: 11 pins over; worst eco__124791_/A 0.2141 ns
          (at most 0.2), hold18498/A 0.2096 ns (at most 0.2)
  FAIL  slack        36 of 37 items passed
          fail pending/*: nothing fails under the pending row tnr_eco:slack
  FAIL  clocks       16 of 17 items passed
          fail pending/*: nothing fails under the pending row tnr_eco:clocks
  FAIL  rtl          7 of 8 items passed
          fail pending/*: nothing fails under the pending row tnr_eco:rtl
  OPEN  goals        5 of 6 items passed
          fail cells_added: 2519 (at most 1000)
  figures: bench_tile_cycles=1028 bench_latency_cycles=1193 synth_cells=83088
    die_area_um2=89497 core_area_um2=86931 cell_area_um2=12918
    wire_length_um=5.4459e+05 power_mw=130.17 period_ns=1
    setup_slack_ns=0.018311 hold_slack_ns=0.00425 timed_endpoints=73832
    exceptions=18 excepted_endpoints=1671 max_delays_ns=13
  SIGNOFF FAIL tnr_eco (not signed off): 24 passed; failed: rtl, slack,
    clocks; open: electrical, goals

frozen (ports, pins, pin order, outline), equiv, routing, drc, lvs, ir and
the other checks passed. Setup +18.3/+127.7/+167.4 ps and hold
+11.7/+9.4/+4.3 ps at SS/TT/FF, clock-pin slew 35.2 ps at TT, port skew
39.4 ps, IR drop 2.53%. Against run 24: setup -16.3 to +18.3 ps, hold -5.2
to +4.3 ps, 30 to 11 slew pins (237.3 to 214.1 ps), clock-pin slew 132.5 to
35.2 ps, and 1,572 to 2,519 cells added. The three FAILs are pending rows
of items that passed; they were removed after the run, which was not
repeated, so the ECO design's verdict with the current rows has not been
produced by a run. The electrical and goals rows stay open.

8 Run 31: slew swaps on run 30's routed ECO
===========================================

``make eco-final`` (flow/lib/coring_slew.tcl, 973a0d4) on run 30's routed
ECO database: the extraction in a session of its own read the same 11 pins
over 200 ps as the sign-off (worst 214.1 ps), all on the output nets of
u_blend.u_fine.write_data[0], [10] and [11] (SDFHx1, LVT), which drive
frozen scan and hold loads beside them and coring gates 30 um away in the
reserved area. The stage log, as printed::

  coring slew before: 11 pins over 200 ps, worst 214.1 ps; setup 18.3 ps, hold 4.3 ps
  coring slew: u_blend.u_fine.write_data\[10\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L to SLVT, hold 39.9 ps, setup 483.3 ps
  coring slew: u_blend.u_fine.write_data\[11\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L to SLVT, hold 42.5 ps, setup 472.9 ps
  coring slew: u_blend.u_fine.write_data\[0\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L to SLVT, hold 96.5 ps, setup 365.0 ps
  coring slew: place13867 (BUFx10_ASAP7_75t_SL) has no faster twin
  coring slew: _088936_ AOI21x1_ASAP7_75t_R to SLVT, hold 10.4 ps, setup 403.4 ps
  coring slew: 4 drivers to SLVT, 0 undone
  coring slew after: 0 pins over 200 ps, worst none; setup 18.3 ps, hold 4.3 ps

No cell moved and no wire changed, so the layout picture is that of run 30
(full6_run30_eco.png). Then ``make -o eco-layout signoff-eco
SIGNOFF_ARGS=--record`` with the pending rows of 973a0d4 less the
electrical row: check-final-eco clean, scan shift 32 of 32 chains, and the
sign-off run ended, as printed::

  OPEN  goals        5 of 6 items passed, 0 s
          fail cells_added: 2519 (at most 1000)
  SIGNOFF OPEN tnr_eco (not signed off): 28 passed; open: goals; not
    applicable: antenna, rebuilt, levels, faults, record

electrical passed: worst slew 186.0 ps at SS (eco__124791_/A), 192.7 ps at
FF (_096605_/B, frozen logic); capacitance 12.1 fF against 23.04. Setup
+18.3 ps at SS (u_blend.u_fine.stage_slot[1] to cored[10]), hold +11.7 /
+9.4 / +4.3 ps at SS / TT / FF, port skew 39.4 ps at SS, clock-pin slew 35.2 ps at TT,
IR drop 2.53% (VDD) and 2.51% (VSS), rtl, equiv, frozen, drc and lvs
passed. runs/signoff.csv holds this run's tnr_eco figures (power 130.166
mW, the other 14 as run 30). The hand-off views of this database
(``make handoff-eco``) built and passed their check for func/slow,
func/typical and shift/fast. Open: cells_added, 2,519 against the goal of
1,000 (section 7).

9 Run 33: the edit session at a 20% slew margin (trial, not adopted)
====================================================================

An attempt aimed at the count of cells added: coring_eco.tcl with the
slew margin of repair_design at 20% in place of 35% (edited in a scratch
clone of 973a0d4's flow, not committed), since make eco-final now swaps
the drivers of the nets that the extraction finds near the limit. ``make
-o close eco-grt`` on run 27's database, 23:20 to 23:27 UTC. The session
printed::

  [INFO RSZ-0034] Found 319 slew violations.
  [INFO RSZ-0038] Inserted 911 buffers in 316 nets.
  coring eco: setup repair added 8 cells
  coring eco: hold repair added 202 cells
  coring eco routed: new paths setup 46.1 ps, hold 14.8 ps; block setup 38.5 ps, hold 10.1 ps
  coring eco: 1965 cells added, 521 frozen cells removed, 0 frozen cells moved, 0 resized
  cone_check: PASS

1,965 cells against 2,519 at 35% (run 30's session: 1,402 buffers of
repair_design, 262 hold buffers), still over the goal of 1,000. It was not
routed, so whether its extraction stays under the slew limit after the
swaps of make eco-final is not known: run 24's session at the same margin
left 30 pins over the limit, worst 237.3 ps, which is beyond what a swap
to SLVT recovered on run 30 (214.1 to 186.0 ps).

