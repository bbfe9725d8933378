=======================================
Release 1.0: make signoff at 9adbe47
=======================================

Release 1.0 is run 32: one ``make signoff`` on a clean clone of 9adbe47
(``git clone`` of the repository, ``git checkout 9adbe47``, an empty build
folder), with no SIGNOFF_ARGS, so that the record check compared every
figure with runs/signoff.csv as committed. It built the frozen design from
RTL to GDS, ran its own checks and its whole sign-off, then built the
soft-coring ECO on that closed database, ran its own checks and its whole
sign-off. The run started at 19:46 UTC and ended at 23:18 UTC (make signoff 12,708 s); make's exit
status was 0 (1 when any step or verdict failed, and SIGNOFF OPEN
exits 0).

Commits after 9adbe47 change documents and records only (README, the
integration notes, the runs' records and the wording of the ECO's pending
row).

1 Frozen design
===============

Stage times (seconds): synth 210, floorplan 89, gplace 454, place 172, cts
348, grt 623, route 2,451 (14 threads; the rest on 8), close 271 (swap
extraction 58, swaps 213), final 412.

The project's own checks, as printed::

  check_floorplan: clean
  scan shift PASS: 32 of 32 chains shift, 215 s
  PASS tnr four-state: 4803 clk and 477 pclk cycles checked, 7 APB accesses,
    1024 samples in, 1024 out, 8 AXI write and 8 read bursts in 4 s

The sign-off run ended, as printed::

  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS tnr: 29 passed; not applicable: frozen, antenna, rebuilt,
    levels, faults

Every figure equals run 27's (the record check found all 15 recorded
figures within their bounds, each equal): setup +37.2 / +127.0 / +168.7 ps
and hold +9.6 / +6.8 / +3.7 ps at SS / TT / FF, worst slew 192.2 ps at SS,
port skew 29.1 ps at SS, clock-pin slew 35.1 ps at TT, IR drop 2.52%
(VDD) and 2.51% (VSS) at 129.7 mW, 89,088 cells placed, 82,990
synthesized, 0 router markers, DRC deck clean on its 180 windows, LVS
passed.

2 Soft-coring ECO
=================

``make signoff-eco`` then patched a copy of the RTL, model and bench,
synthesized it (83,088 cells), made the edit session on the closed frozen
database, proved every register cone, routed the whole block again on the
ECO's guides and ran make eco-final. The edit session printed::

  coring eco: 2519 cells added, 521 frozen cells removed, 0 frozen cells moved, 0 resized

The detailed route ended with ``eco route: 0 markers, 0 nets without
wires``, and make eco-final printed the same lines as run 31
(full6.rst, section 8)::

  coring slew before: 11 pins over 200 ps, worst 214.1 ps; setup 18.3 ps, hold 4.3 ps
  coring slew: 4 drivers to SLVT, 0 undone
  coring slew after: 0 pins over 200 ps, worst none; setup 18.3 ps, hold 4.3 ps

The project's own checks (check-final-eco: ``check_floorplan: clean``; scan
shift: ``scan shift PASS: 32 of 32 chains shift, 271 s``) passed. The
sign-off run ended, as printed::

  PASS  record       17 of 17 items passed, 0 s
  OPEN  goals        5 of 6 items passed, 0 s
          fail cells_added: 2519 (at most 1000) [open: ...]
  SIGNOFF OPEN tnr_eco (not signed off): 29 passed; open: goals; not
    applicable: antenna, rebuilt, levels, faults

Figures equal run 31's: setup +18.3 / +127.7 / +167.4 ps and hold +11.7 /
+9.4 / +4.3 ps at SS / TT / FF, worst slew 186.0 ps at SS, port skew 39.4
ps at SS, clock-pin slew 35.2 ps at TT, IR drop 2.53% at 130.2 mW, 91,086
cells placed, 0 router markers, DRC deck clean, LVS passed; frozen (ports,
pins, pin order, outline) passed, cells_moved 0, cells_removed 521 of at
most 600.

3 What stays open
=================

- The ECO's goal cells_added: 2,519 cells against the project's goal of
  1,000 (844 of the edit list, 1,406 of repair_design, 7 of setup repair,
  262 hold buffers). The runs that changed the ECO script (24: 1,572 cells
  at a 20% slew margin, which missed slew on 30 pins; 29: 2,404 on run
  23's database; 30 to 32: 2,519) were aimed at slack and slew, not at the
  count. One attempt after the release was aimed at it: run 33, the edit
  session at a 20% slew margin, gave 1,965 cells (full6.rst, section 9),
  and was not routed. The edit list and the hold
  buffers alone come to 1,106, over the goal, and the new cells sit in the
  reserved area 20 to 40 um from the frozen lane they join, which the
  goal's estimate of 150 repair cells did not allow for.
- ``signoff run --release`` was not run: it applies only where every check
  passes, and the ECO's goal is open.
- The hand-off views were not built from this run's databases; those of
  runs 27 and 31, whose sign-off figures these equal, were built and
  passed their check.
