.. ----------------------------------------------------------------------------
.. full9.rst    Runs 41 to 43: ENABLE at the input port, laid out again
.. ----------------------------------------------------------------------------

=======================================================
Runs 41 to 43: ENABLE at the Input Port, Laid Out Again
=======================================================

The RTL of e2ea4a2 formed the input port's registered ready for a sample 0
from the ENABLE of the cycle before the sample, while the pin register
attached the ENABLE of the cycle that took it. When ENABLE 0 reached the
core on the clk edge just before sample 0's edge, the port took two
samples of the tile with ENABLE 0 attached, and the sequencer held the
tile, like a tile opened by a tag change, until ENABLE returned. A CTRL
write of ENABLE 0 at a tile boundary, or presetn alone, met it. 6b160b7
mends the RTL and 72b4cf6 adds the test. Run 41, one ``make signoff
SIGNOFF_ARGS=--record`` on a clean clone of 72b4cf6, signed off the frozen
design, but its ECO edit session added 1,025 cells, over the ECO's goal of
1,000. 163f0df sets the ECO's hold margin from run 40's extraction, and
run 43, one ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of
163f0df from an empty build folder, signs off both levels.

1 Bench before and after the mend
=================================

The test went into the registers case, so the bench keeps 12 runs. After
the case's earlier frames it sends seven frames of two Y tiles with
reference. Each tile is offered to an idle block 0x0E to 0x1B clk cycles
after apb_psel of a write that clears ENABLE, one cycle later at each
step, and the new program command G then waits 0x500 cycles and fails if
the samples accepted end inside a tile. A refused tile and a tile received
whole both pass; L checks each tile's latency as well.

On the RTL of 8b07b33 (e2ea4a2's design) with the new bench, 11 of the 12
runs passed and registers failed at the step of offset 0x15, where ENABLE
falls on the edge before the one that takes sample 0::

  BENCH FAIL 62176000 ps: tile 0/1 is held after 2 of its samples (program line 225: G 500)

The soft-coring bench failed at the same step on that RTL. With the mend
every run of both benches passes; at offset 0x15 the tile is now received
whole, and from 0x16 on its sample 0 is refused until ENABLE returns. The
registers run grew from 44 to 89 us of simulated time. Only the CTRL write
is tested; presetn alone sends ENABLE 0 to the core through the same
transfer and the same register, and is not tested at that cycle.

2 The mend
==========

tnr_regs_core loads cfg_enable_lead at the transfer's capture, and
cfg_enable follows it one cycle later. The sequencer's first_ready reads
cfg_enable_lead, so the ENABLE that formed a registered ready is the one
that the sample it lets in carries (specification, section 3). ERROR_BOUND
and SPARE keep their timing. The change adds one flop; the bench figures
did not move (tile period worst 1,065 and mean 1,064.5 cycles, latency
1,190; soft-coring design 1,064, 1,063.4 and 1,190).

3 Run 41: frozen design
=======================

Run 41 started at 22:44 UTC in a clean clone of 72b4cf6 with an empty
build folder. Synthesis gave 83,399 cells (83,561 in run 37). The flow's
own timing read +17.9 ps of setup and +25.4 ps of hold at global route,
with no overflow, and the detailed route (32 minutes on 14 threads) ended
with no violation. The closing stage's swaps left +41.4 ps of setup and
+3.2 ps of hold on its extraction. The project's own checks, as printed::

  check_floorplan: clean
  scan shift PASS: 32 of 32 chains shift, 213 s
  PASS tnr four-state: 4806 clk and 477 pclk cycles checked, 7 APB accesses,
    1024 samples in, 1024 out, 8 AXI write and 8 read bursts in 2 s

The sign-off run (``signoff run signoff/tnr.toml --record``) ended::

  PASS  rtl          7 of 7 items passed, 1252 s
  PASS  goals        3 of 3 items passed, 0 s
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS tnr: 28 passed; not applicable: frozen, antenna, rebuilt,
    levels, faults, record

4 Run 41: the ECO's edit session, and run 42
============================================

Run 41's ECO edit session on that database added 1,025 cells, over the
ECO's goal of 1,000::

  coring eco: 583 cells created (114 scan flops), 583 nets created
  coring eco: setup repair added 1 cells
  coring eco: hold repair added 207 cells
  coring eco: hold mend added 43 cells
  coring eco: 1025 cells added, 35 frozen cells removed, 0 frozen cells moved, 0 resized

The run was stopped in the ECO's detailed route. The edit list holds the
same 114 flops as run 40's, but ABC mapped the coring cones of the patched
synthesis into 583 cells, not 534. Of the 250 hold cells, 203 drive the
scan input of a flop on a new chain link (103 a frozen flop after a new
one, 100 a new flop), and 43 are mend buffers behind them. The repair
margin for hold was the flow's 12 ps and 18 ps more, the gap that run
23's extraction showed on a new scan link whose flop hung on a leaf 90 to
120 um away. Since a00a79c a new flop takes the leaf of the nearest
register of its unit. On run 40's routed ECO, timed in shift mode at FF
with the placement estimate and then with the sign-off extraction
(OpenSTA in OpenROAD, the sign-off run's SDC and SPEF), the 153 new scan
links read:

.. table:: Hold on run 40's new scan links, estimate against extraction

   ================================ ==========
   Figure                           Value
   ================================ ==========
   links                            153
   estimate minus extraction        at most 10.4 ps, median -0.8 ps
   worst hold, extraction           29.6 ps
   worst hold, estimate             38.3 ps
   ================================ ==========

163f0df sets the extra hold margin to 11 ps. Run 42 was the edit session
of 163f0df on run 41's frozen database, in a copy of its build folder
(``make -o close FLOW_CORES=2 eco-grt``)::

  coring eco: hold repair added 158 cells
  coring eco: hold mend added 13 cells
  coring eco routed: new paths setup 66.5 ps, hold 23.0 ps; block setup 25.0 ps, hold 10.3 ps
  coring eco: 946 cells added, 35 frozen cells removed, 0 frozen cells moved, 0 resized
  cone_check: PASS

The frozen flow's inputs are the same at 72b4cf6 and 163f0df, so run 41's
frozen figures stand for that design; run 43 rebuilt it from an empty
build folder all the same.

5 Run 43: make signoff at 163f0df
=================================

Run 43 was ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of
163f0df with an empty build folder, from 01:02 to 04:32 UTC (make exit 0).
The frozen flow's inputs are those of run 41, and its frozen design came
out the same: every sign-off figure of run 41 was repeated. The detailed
route took 38 minutes on 14 threads. The project's checks on the frozen
design::

  check_floorplan: clean
  scan shift PASS: 32 of 32 chains shift, 215 s
  PASS tnr four-state: 4806 clk and 477 pclk cycles checked, 7 APB accesses,
    1024 samples in, 1024 out, 8 AXI write and 8 read bursts in 4 s
  SIGNOFF PASS tnr: 28 passed; not applicable: frozen, antenna, rebuilt,
    levels, faults, record

The ECO's edit session printed the figures of run 42 (946 cells added, 35
frozen gates removed, 0 moved, 0 resized) and the cone check passed. Its
detailed route dropped every wire and routed on the ECO's guides in 38
minutes (``eco route: 0 markers, 0 nets without wires``), and the slew step
found no pin over 190 ps and swapped nothing. The project's checks on the
ECO design and its sign-off::

  check_floorplan: clean
  scan shift PASS: 32 of 32 chains shift, 261 s
  PASS  goals        6 of 6 items passed, 0 s
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS tnr_eco: 29 passed; not applicable: antenna, rebuilt, levels,
    faults, record

The frozen check found 0 changes to ports, pins, pin order and outline.
The following table gives the sign-off figures of both designs against
those of runs 37 and 40.

.. table:: Sign-off figures, runs 37 and 40 against run 43

   ============================== ======================== ======================== ======================== ========================
   Figure                         Run 37 frozen            Run 43 frozen            Run 40 ECO               Run 43 ECO
   ============================== ======================== ======================== ======================== ========================
   setup SS / TT / FF (ps)        +23.8 / +131.2 / +166.9  +41.4 / +134.1 / +174.6  +27.6 / +129.1 / +169.6  +42.8 / +133.7 / +174.8
   hold SS / TT / FF (ps)         +20.1 / +13.3 / +2.3     +6.5 / +6.3 / +3.2       +20.0 / +13.4 / +2.3     +7.4 / +7.2 / +3.2
   worst slew at SS (ps)          188.4                    188.4                    180.7                    189.5
   port-register skew at SS (ps)  45.5                     45.3                     45.8                     46.1
   clock-pin slew at TT (ps)      39.6                     43.7                     39.7                     45.0
   IR drop, power                 2.52%, 129.9 mW          2.52%, 130.1 mW          2.52%, 130.2 mW          2.52%, 130.4 mW
   cells synthesized / placed     83,561 / 89,170          83,399 / 89,520          83,263 / 90,085          83,510 / 90,431
   cells added / removed          n/a                      n/a                      959 / 44                 946 / 35
   tile period worst / mean       1,065 / 1,064.5          1,065 / 1,064.5          1,064 / 1,063.4          1,064 / 1,063.4
   latency (cycles)               1,190                    1,190                    1,190                    1,190
   coverage lines / branches      99.3% / 98.6%            99.4% / 98.6%            99.4% / 98.6%            99.4% / 98.6%
   ============================== ======================== ======================== ======================== ========================

Hold at FF of the ECO (+3.2 ps) is a frozen path's, as in the frozen
design. On the ECO's sign-off extraction the new scan links, timed in
shift mode at FF as in section 4, read a worst hold of 27.2 ps over 167
links, against the edit session's margin of 23 ps.

``make handoff-views`` and ``make handoff-check`` on both databases of run
43 built every view, and the check passed on both (func at slow and
typical, shift at fast).

The layouts are pictured in runs/full9_run43.png (frozen) and
runs/full9_run43_eco.png (ECO).

6 Not done and open
===================

- ``signoff run signoff/tnr_eco.toml --release --out
  build/signoff/tnr_eco_release`` ran on run 43's ECO database after the
  run, alone but for CI, and ended ``PASS  record  18 of 18 items passed``
  and ``SIGNOFF PASS tnr_eco: 30 passed; not applicable: antenna, rebuilt,
  levels, faults``. The frozen design's release run was not made.
- The test covers ENABLE 0 from a CTRL write. presetn alone sends ENABLE 0
  to the core through the same transfer and register and is not tested at
  that cycle.
- The 11 ps hold margin was measured on one ECO's extraction (run 40, 153
  links) and held on run 43's (167 links, worst 27.2 ps).
- The ECO's cells added (946) depend on how ABC maps the coring cones;
  run 41's patched synthesis gave 49 cells more than run 40's for the same
  RTL change of the blend.
- planned_cells stays pending (83,399 cells at synthesis against the
  estimate of about 50,000).
- Port skew (45.3 ps at SS, limit 50 ps) was not traced further.
