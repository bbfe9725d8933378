.. ----------------------------------------------------------------------------
.. design_review.rst    Findings against the plan and their cover
.. ----------------------------------------------------------------------------

==========================
Hanksite-TNR Design Review
==========================

The plan was read against the requirements by readers who had no part in it.
Each finding below gives a failing case worked through the plan, and the plan
was changed before design work began. Findings 10 to 14 came from a second
reading of the plan, and findings 15 and 16 from the ordering models
(Hanksite-TNR Reference Store Models). Finding 16 was fixed after the RTL
freeze. The framing case already reached it before the fix, and its
expected output then took the older slot as the reference. The bench runs named in the last column are runs of the top-level
testbench (tb/tnr_tb.sv) with the case of that name.

1 Findings
==========

The findings are listed in the following table. Severity S is serious and M
is minor.

.. table:: Review findings

   ==== === ============================================== ============================================== ==========================
   No.  Sev Failing case                                   Fix                                            Covered by
   ==== === ============================================== ============================================== ==========================
   1    S   Bound e0 changed from 2 to 4 between frames.   The slot header holds the four bounds used,    bench case bounds
            A stored q0 of 20 decodes as 180 instead of    and the decoder uses them, never the live
            100, and the error decays over 17 frames.      register.
   2    S   The prefetch needs the tile's tags before it   Fixed tile order, a sequencer that predicts    bench cases long_latency,
            arrives. A read round trip over about 94       and prefetches one tile ahead, tag check at    framing
            cycles stalls every tile.                      sample 0, framing error and resync.
   3    S   q1 rows 12 to 15 are written in place before   The fine lane keeps its own G1 rows, fed by    bench case workload
            the fine lane has read G1 rows 14 and 15.      the reduce chain.                              (edges in the last rows)
   4    S   The coarse blend in raster order finishes      Base and L3 first after G4, coarse collapse    FIGURE latency_cycles of
            near cycle 1143, so the first output is late.  on its own lane, L2 and L1 tails behind it.    the workload run
   5    S   A registered ready input sends a sample        Each sending channel is a register slice       bench case ready_random,
            twice or loses it when ready toggles.          loaded under its ready through one gate.       AXI assertions
   6    S   rst_n in mid-tile leaves ready outputs high    Ready outputs cleared by the synchronized      bench case core_reset
            and misaligns the sample count.                reset, AXI reset shared, first sample after
                                                           reset starts a tile.
   7    S   A toggle-qualified crossing loses the          Four-phase transfer started by every write     bench case apb_reset
            configuration after a one-domain reset and     and after each reset, with a resend request
            an even number of writes.                      from the core.
   8    M   {plane, tile} slot index wastes 236 MiB a      Slot index is the linear tile number.          bench address check in
            frame.                                                                                        every case
   9    M   The base index overflows at tile width 16.     Index factor (TILE_WIDTH / 16) squared.        lint at width 16
   10   S   A frame set latched at the prefetch misses     COMMIT register. A frame's first tile waits    bench case registers
            writes made between frames.                    for a commit, and COMMIT_PENDING shows when
                                                           the set was taken.
   11   S   After rst_n mid-tile the sample count stays    A tag change always starts a new tile, and     bench cases framing,
            misaligned for good.                           the incomplete tile is dropped with no         core_reset
                                                           output and no store.
   12   S   An asynchronous reset edge reaches ready       Both reset edges pass a three-flop             sign-off crossings and
            outputs and SRAM controls untimed.             synchronizer without asynchronous clear.       slack; bench assertions
   13   S   Slots partly written before a core reset are   Reference taken as invalid after rst_n until   bench case core_reset
            accepted as valid in the next frame.           a whole frame has been stored.
   14   S   A tag outside the frame writes outside the     Out-of-range tiles make no base-store or       bench case framing
            reference buffer.                              DRAM access.
   15   S   Frame f+1 reads the slots that frame f wrote.  The prefetch of a slot waits for the last      ordering model of the
            With three tiles a frame the read of tile 0    write response of any tile in flight that      reference messages
            is issued before its write has left, and AXI   writes the same address.                       (PREFETCH_HOLD,
            orders no read against a write.                                                               HOLD_UNTIL_B variants)
   16   M   A slot that frame f did not store (dropped     The header holds the frame number modulo 4,    bench cases stale_slot
            or out of range) is decoded in frame f+1       and the decoder accepts a slot only from the   and framing
            from an older write, whose header still        previous frame (limit in section 3).
            looks valid.
   ==== === ============================================== ============================================== ==========================

2 Checks that held
==================

Capacity and single-port bandwidth of every SRAM, AXI bandwidth, lane rates,
area, pin counts (70 west, 13 east, 394 south, 151 north), port budgets (320,
520 and 5,800 ps), SRAM clock-to-output with derate (240 ps), scan chain
capacity (32 chains for up to 16,000 flops) and the base-store
read-modify-write order were recomputed and held.

3 Open weaknesses
=================

The frame number that closes finding 16 has two bits. A slot last written a
multiple of four frames before the frame that should have written it, or
before a core reset with a matching number, is still accepted as the
reference.
