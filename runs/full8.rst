============================================================
Runs 37 to 40: Input Port, Resets and Period, Laid Out Again
============================================================

Release 1.1's RTL took a tile's sample 0 at the pin before the block could
start the tile, let the core take a configuration transfer from before
both resets, cleared COMMIT_PENDING after presetn for a set that was not
taken, and settled at 1,089 to 1,090 cycles a tile in a long stream. The
workload run of the bench, 24 tiles, ended before that regime. The RTL,
the bench and the documents were changed (5b23b24 to e2ea4a2), and run 37
is one ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of
e2ea4a2, from an empty build folder, which lays out and signs off both
the frozen design and the soft-coring ECO on it.

1 Bench on the design before the mend
=====================================

The new tests went into the programs of existing cases, so the bench
keeps 12 runs. On the RTL of release 1.1 (with the new bench) 11 of the
12 runs failed, each on its new test, and ready_random passed. The first
failing line of each, as printed:

.. code-block:: text

   axi_error     first output sample of tile 0/0 left 1681 cycles after its sample 0, over 1200
   bounds        output mismatch ... output tile 13 (tile 0/0), sample 0: expected 251, received 245
   registers     no sample accepted or sent for 20000 cycles: source waiting for pix_in_ready
                 at sample ... (tile 0/0, sample 2 of it)
   raw_zero      (the same, presetn alone 50 cycles after sample 0)
   framing       APB: read of 004 gave 00000000, expected 00000002 under mask 00000002
   stale_slot    pixel source: held sample 35136 of tile 0/0 was accepted
   long_latency  sample 0 of tile 0/0 was accepted 495 cycles before the AR of its prefetch
                 at 00d1580000
   format_error  output mismatch ... output tile 4 (tile 0/0): expected 180, received 199
                 (frame 0 written to 0x30dcfad000, never committed; power-up seed 12)
   core_reset    pixel source: held sample 33664 of tile 0/0 was accepted
   apb_reset     APB: read of 004 gave 00000000, expected 00000100
   workload      tile 0/21 of frame 0 (tile 22 of the run) took 1089 cycles ... over 1088
                 (170 of 191 periods over), and latency 1,254 over 1,200

With the input port mend and the band 0 pack lead but before the port
waited for the blend's allowance (6fa15b6), every run passed but the
workload, which failed on latency: first output 1,231 cycles after sample
0 in the stream (1,228 in the soft-coring design).

2 The mends
===========

.. table:: RTL changes and what they close

   ============================= =============================================== ==================
   Miss                          Change                                          Commit
   ============================= =============================================== ==================
   sample 0 before the tile can  first_ready needs WAIT and resources_ready;     5b23b24, c102442
   start                         the pin also waits for the blend's start_allow
   configuration of a tile       each sample carries ENABLE, ERROR_BOUND and     5b23b24
                                 SPARE from the cycle the pin took it
   both resets                   the core takes no transfer for 64 clk cycles    5b23b24
                                 after its reset
   COMMIT_PENDING after presetn  the first transfer after presetn renumbers the  5b23b24
                                 sets that the core kept
   period in a long stream       a tile starts only once the band 0 pack of the  03f0328
                                 tile two earlier has read 16 words
   ============================= =============================================== ==================

On the mended RTL the bench passes all 12 runs: tile period worst 1,065
and mean 1,064.5 cycles, latency 1,190 (soft-coring design 1,064, 1,063.4
and 1,190). Coverage and mutants pass on both designs with the three
survivors known before (tnr_collapse_coarse active_offset, tnr_blend_reader
req_source, tnr_store_sequencer other_count).

3 Frozen design
===============

Run 37 started at 15:42 UTC in a clean clone of e2ea4a2 with an empty
build folder (an earlier start at 7609cfb was stopped after global
placement, when the four-state simulation of CI showed that Icarus did
not accept the configuration signals used ahead of their declaration in
tnr.sv; e2ea4a2 moves the declarations). Stage times (seconds): synth 258,
floorplan 106, gplace 612, place 197, cts 389, grt 689, route 2,845 (14
threads, the rest on 8), close 315 (swap extraction 73, swaps 242), final
583. Synthesis gave 83,561 cells (82,990 in run 27); the flow's own
timing read +23.9 ps setup and +24.0 ps hold after the tree, and +36.9 ps
and +25.3 ps at global route with no overflow. The detailed route ended
with 0 violations. The tightest setup paths after the tree include the new
SPARE copy of the skid buffer (skid_bound, +27 ps).

The project's own checks, as printed::

  check_floorplan: clean
  scan shift PASS: 32 of 32 chains shift, 329 s
  PASS tnr four-state: 4806 clk and 477 pclk cycles checked, 7 APB accesses,
    1024 samples in, 1024 out, 8 AXI write and 8 read bursts in 4 s

The sign-off run (``signoff run signoff/tnr.toml --record``) ended::

  PASS  rtl          7 of 7 items passed, 1934 s
  PASS  goals        3 of 3 items passed, 0 s
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS tnr: 28 passed; not applicable: frozen, antenna, rebuilt,
    levels, faults, record

.. table:: Frozen design, run 27 (release 1.1) and run 37

   ============================== ======================== ========================
   Figure                         Run 27                   Run 37
   ============================== ======================== ========================
   setup SS / TT / FF (ps)        +37.2 / +127.0 / +168.7  +23.8 / +131.2 / +166.9
   hold SS / TT / FF (ps)         +9.6 / +6.8 / +3.7       +20.1 / +13.3 / +2.3
   worst slew at SS (ps)          192.2                    188.4
   port-register skew at SS (ps)  29.1                     45.5
   clock-pin slew at TT (ps)      35.1                     39.6
   IR drop, power                 2.52%, 129.7 mW          2.52%, 129.9 mW
   cells synthesized / placed     82,990 / 89,088          83,561 / 89,170
   wire length (um)               502,280                  503,404
   tile period worst / mean       1,027 / n/a              1,065 / 1,064.5
   latency (cycles)               1,190                    1,190
   coverage lines / branches      99.1% / 98.1%            99.3% / 98.6%
   ============================== ======================== ========================

The power figure comes from the new workload (210 us, three frames of 64
tiles); the macros' fixed power (97.2 mW) dominates it, so it hardly
moved. Port skew rose to 45.5 ps, within the limit of 50 ps; its worst
register is a coarse unpacker window flop clocked 45 ps before the mean.
This was read from the report and not traced further.

4 Soft-coring ECO: edit sessions
================================

Run 37's ``make signoff-eco`` patched the copy, synthesized it and made the
edit session on run 37's closed frozen database. The edit list now
creates 114 flops, not 70: the input port and the sequencer carry
SPARE[10:0] with each sample (land_spare, skid_spare[2], tile_spare, 44
flops), and the frozen synthesis removes them because nothing reads SPARE
there. The edit session printed::

  coring eco: 534 cells created (114 scan flops), 534 nets created
  coring eco: 22 new flops start beside their unit, 55 cells outside the area
    beside the cells that they connect, 457 held in the area
  coring eco: repair_design added 366 cells
  coring eco: hold repair added 172 cells
  coring eco: hold mend added 62 cells
  coring eco: 1140 cells added, 44 frozen cells removed, 0 frozen cells moved, 0 resized

The 44 flops were held in the reserved area with the coring logic, and
their nets to the register file, the skid buffer and the sequencer ran 40
to 120 um (tile_spare hung on a leaf 42 um away). 1,140 cells is over the
goal of 1,000, so the run was stopped in the ECO's detailed route and two
edit sessions were tried on the same frozen database, in a copy of the
build folder, with flow/lib/coring_eco.tcl changed:

.. table:: Edit sessions on run 37's frozen database

   ===== ========= ===================================== ============= ====== ====== ===========
   Run   Commit    Placement of the 44 flops             repair_design hold   total  new setup
   ===== ========= ===================================== ============= ====== ====== ===========
   37    e2ea4a2   held in the reserved area             366           234    1,140  +64.2 ps
   38    03384e8   at the centre of their namesakes      230           239    1,005  +72.2 ps
                   (land_*, skid_*, tile_*)
   39    afb81d2   at the centre of their connections,   179           238    959    +63.9 ps
                   outside the area
   ===== ========= ===================================== ============= ====== ====== ===========

Hold counts repair_timing -hold and the hold mend together; setup is that
of the new paths on the edit session's estimate, and every session ended
with block setup +36.9 ps and hold +9.4 ps. Run 39's cone check passed.
The flops sit between the register file, the pin register, the skid
buffer and the sequencer, so the centre of their connections is shorter
than any one namesake group. afb81d2 keeps run 39's rule.

5 Run 40: the ECO routed and signed off
=======================================

Run 40 was ``make signoff-eco SIGNOFF_ARGS=--record`` in run 37's
checkout after ``git pull`` to afb81d2, whose flow inputs differ from
e2ea4a2's only in flow/lib/coring_eco.tcl, so the frozen stages were not
rebuilt. The edit session printed the figures of run 39 (959 cells added,
44 frozen gates removed, 0 moved, 0 resized) and the cone check passed. The
detailed route dropped every wire and routed on the ECO's guides in 38
minutes, ending with ``eco route: 0 markers, 0 nets without wires``. The
slew step swapped one driver (u_store.u_axi_read.rd_beat_data[32], to
SLVT). The project's checks::

  check_floorplan: clean
  scan shift PASS: 32 of 32 chains shift, 260 s

The sign-off run ended::

  PASS  goals        6 of 6 items passed, 0 s
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS tnr_eco: 29 passed; not applicable: antenna, rebuilt, levels,
    faults, record

Goals: cells_added 959 (at most 1,000), cells_removed 44 (at most 600),
cells_moved 0, tile period 1,064, latency 1,190, die area 89,497 um2; the
frozen check found 0 changes to ports, pins, pin order and outline. Setup
+27.6 / +129.1 / +169.6 ps and hold +20.0 / +13.4 / +2.3 ps at SS / TT /
FF, worst slew 180.7 ps, port skew 45.8 ps, clock-pin slew 39.7 ps, IR
drop 2.52% at 130.2 mW, 90,085 cells placed.

``make handoff-frozen`` on run 37's database and ``make handoff-eco`` on run
40's built every view, and the hand-off check passed on both (func at slow
and typical, shift at fast).

Not done: ``signoff run --release`` on these databases; one ``make
signoff`` of both levels at one commit (the frozen half ran at e2ea4a2 and
the ECO half at afb81d2, in the same checkout). The rise of port skew from
29.1 to 45.5 ps (limit 50) was not traced.
