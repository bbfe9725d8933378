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
            orders no read against a write.                                                               HOLD_UNTIL_B variants),
                                                                                                          bench case long_latency
   16   M   A slot that frame f did not store (dropped     The header holds the frame number modulo 4,    bench cases stale_slot
            or out of range) is decoded in frame f+1       and the decoder accepts a slot only from the   and framing
            from an older write, whose header still        previous frame (limit in section 3).
            looks valid.
   ==== === ============================================== ============================================== ==========================

2 Soft coring ECO
=================

The soft coring ECO (Hanksite-TNR Specification, section 9) was read in the
same way against the requirements, the specification and the frozen
database, and its findings are listed in the following table.

.. table:: Review findings on the soft coring ECO

   ==== === ============================================== ============================================== ==========================
   No.  Sev Failing case                                   Fix                                            Covered by
   ==== === ============================================== ============================================== ==========================
   17   S   Coring in the difference stage adds 291 to     The coring gets its own stage (cored), the     setup estimate of the
            472 ps in front of a 13-bit ripple that has    reference one stage later, and a lead stage    Specification, section
            218.9 ps of routed slack at SS.                ahead of the stage chain (section 9.2). Fine   9.2; bench workload run;
                                                           blend 13 cycles, latency 1,190.                routed ECO timing, run 43
   18   S   The frozen netlist has no SPARE hold or core   The ECO rebuilds hold_spare and cfg_spare      bench cases bounds and
            copy, so T is 0 in the ECO netlist, and the    (11 flops each) and their path. Whole-design   core_reset on RTL; ECO
            cell bound of 320 rests on the blend unit      synthesis grows by 435 cells, bound 650.       netlist equivalence and
            alone.                                                                                        gate simulation, run 43
   19   M   A tile accepted while a SPARE write is in      Interface section 8.1 gives old, new or        bench case bounds (a
            progress takes the new T, where the interface  either value by the moment sample 0 is         posted write with a tile
            said the old one.                              accepted against the APB access.               inside the access)
   20   M   A tile accepted after presetn falls and        Interface section 8.1 states that such tiles   open: the testbench
            before the reset values reach the core is      keep the previous threshold.                   asserts presetn only with
            cored with the old T, which was unspecified.                                                  the source idle
   21   M   The plan quoted at least 300 ps on the         The routed frozen slack is quoted, and the     setup estimate of the
            difference stage, and 208 ps without wires     ECO figures are marked as estimates with       Specification, section
            or OCV.                                        their corrections.                             9.2
   22   M   Scan of the new flops was not specified.       The 70 new flops are scan flops, each joined   scan shift simulation on
                                                           to the chain link of its clock domain that it  the ECO database (runs 31
                                                           lengthens least (section 9.2).                 and 35: 32 of 32 shift)
   23   M   The range of L_0 was given as -2048 to 2047,   The range -2,046 to 2,046 is stated, and the   document change only
            and the presetn rule omitted SPARE.            presetn rule includes SPARE.
   ==== === ============================================== ============================================== ==========================

3 Checks that held
==================

Capacity and single-port bandwidth of every SRAM, AXI bandwidth, lane rates,
area, pin counts (70 west, 13 east, 394 south, 151 north), port budgets (320,
520 and 5,800 ps), SRAM clock-to-output with derate (240 ps), scan chain
capacity (32 chains for up to 16,000 flops) and the base-store
read-modify-write order were recomputed and held.

4 Open weaknesses
=================

The frame number that closes finding 16 has two bits. A slot last written a
multiple of four frames before the frame that should have written it, or
before a core reset with a matching number, is still accepted as the
reference.
