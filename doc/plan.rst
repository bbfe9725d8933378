.. ----------------------------------------------------------------------------
.. plan.rst    Hanksite-TNR specification and implementation plan
.. ----------------------------------------------------------------------------

===========================
Hanksite-TNR Specification
===========================

Hanksite-TNR is the reference store of the temporal noise reduction in a 4K60
camera SoC. The reference frame is kept as a Laplacian pyramid. Each incoming
32 x 32 tile is reduced to four detail bands and a 2 x 2 base, every band is
blended with the stored reference band, the blended pyramid is collapsed into
the output tile, and the blended bands are compressed and stored as the next
frame's reference. The block is flat (level and top module ``tnr``) in ASAP7
and runs at 1.0 GHz at the SS corner (0.63 V, 100 C). Ports, registers and
formats are specified in the Hanksite-TNR Interface Description.

1 Arithmetic
============

This section defines every result bit for bit. The reference model follows
it, and the RTL must equal the model.

1.1 Sizes and formats
---------------------

The tile width N is the parameter TILE_WIDTH (32). Level k is N >> k samples
square. The formats are given in the following table.

.. table:: Formats

   ============== ============= =================== ===================
   Quantity       Levels        Format              Range
   ============== ============= =================== ===================
   input p        0             unsigned 10         0 to 1023
   G_k            0 to 4        unsigned 13, 10.3   0 to 8191
   L_k, R_k, B_k  0 to 3        signed 12, 10.1     -2048 to 2047
   q_k            0 to 3        signed 12           -2048 to 2047
   B4, R4         4             unsigned 13, 10.3   0 to 8191
   weight w_k     0 to 4        unsigned 8          0 to 255
   bound e_k      0 to 3        unsigned 4          0 to 15
   ============== ============= =================== ===================

TILE_WIDTH stays 32, for the reasons given in section 6.1.

All shifts of signed values are arithmetic (floor). clamp(v, a, b) limits v
to the range a to b, and c(i, n) limits an index to 0 to n-1, which gives the
edge replication.

1.2 Reduce
----------

G_0 = 8 p. For k = 0 to 3, with n = N >> k and the binomial taps
h = (1, 4, 6, 4, 1) at offsets -2 to 2:

* H[r][j] = sum over b of h[b] G_k[r][c(2j+b, n)]
* V[i][j] = sum over a of h[a] H[c(2i+a, n)][j]
* G_k+1[i][j] = (V[i][j] + 128) >> 8

The filter equals four cascaded two-sample sums. The RTL uses the
equivalent polyphase form, which keeps two partial sums a column in place of
four rows, because only every other output row and column is kept.

1.3 Expand
----------

expand(X) doubles the size of level X of size m. In one dimension the output
at 2i has the taps (1, 6, 1) on X[c(i-1, m)], X[i], X[c(i+1, m)], and the
output at 2i+1 has the taps (4, 4) on X[i] and X[c(i+1, m)]. In two dimensions
the product of the row and column taps is applied, and the sum S of 64
weights gives expand(X)[y][x] = (S + 32) >> 6.

1.4 Detail bands
----------------

For k = 0 to 3, D = G_k - expand(G_k+1) in 10.3, and
L_k = clamp((D + 2) >> 2, -2048, 2047).

1.5 Reference reconstruction
----------------------------

recon(q, e) = clamp(q (2e + 1), -2048, 2047). The reference band R_k is
recon of the stored q_k with the bound E_k taken from the slot header. R4 is
the base-store value. With no reference, R_k = 0 and R4 = 0.

1.6 Blend
---------

The effective weight is w' = w_k with a reference, and 256 with none. For
k = 0 to 3, B_k = R_k + ((w' (L_k - R_k) + 128) >> 8), and for the base
B4 = R4 + ((w' (G_4 - R4) + 128) >> 8). A weight of 0 keeps the reference and
a weight of 256 takes the current tile. B_k lies between L_k and R_k, so no
clamp is needed.

1.7 Quantizer
-------------

The step of band k is s = 2 e_k + 1, with e_k from the tile's ERROR_BOUND.
q_k = sign(B_k) floor((abs(B_k) + e_k) / s), so abs(B_k - q_k s) is at most
e_k.
The RTL divides by a reciprocal: floor(n / s) = (n M_s) >> 17 with
M_s = ceil(2^17 / s), exact for n below 4096 and s up to 31 (checked
exhaustively by the model's self-test).

1.8 Group widths
----------------

width(0) = 0, and otherwise width(v) is the least w for which
-2^(w-1) <= v <= 2^(w-1) - 1. The width of a 4 x 4 group is the largest
width of its 16 samples, 0 to 12.

1.9 Collapse and output
-----------------------

G'_4 = B4. For k = 3 down to 0,
G'_k = clamp(expand(G'_k+1) + 4 recon(q_k, e_k), 0, 8191), with the tile's
own bounds. The output sample is min((G'_0 + 4) >> 3, 1023). The stored
reference of the next frame reconstructs exactly the q_k and B4 used here, so
the output equals what the stored reference reproduces.

2 Units
=======

The block is divided into the units listed in the following table. SRAMs,
clock gates and synchronizers sit behind the wrappers tnr_sram_base,
tnr_sram_prefetch, tnr_sram_outgoing, tnr_sram_fine, tnr_sram_coarse,
tnr_clock_gate, tnr_sync and tnr_reset_sync.

.. table:: Units

   ================ ================= =============================================
   Unit             Module            Function and owned memories
   ================ ================= =============================================
   Input port       tnr (top)         pin registers, sample count, tag check,
                                      tile descriptor, drop padding
   Reduce chain     tnr_reduce        G0 to G4 with flop line buffers
   Expand and blend tnr_blend         fine and coarse tile buffers, detail bands,
                                      blends, quantizer, group widths, coarse and
                                      fine collapse, output FIFO and port
   Compressor       tnr_compress      coarse and fine packers, header, outgoing
                                      buffers
   Decompressor     tnr_decompress    prefetch buffers, header check, coarse
                                      unpacker, fine unpacker
   Store control    tnr_store         tile sequencer, base store read-modify-write
                                      and its 8 macros, AXI read prefetch and write
                                      drain
   Register file    tnr_regs          APB slave, configuration and status crossings
   ================ ================= =============================================

2.1 Tile descriptor
-------------------

The input port forms a descriptor when it accepts sample 0 of a tile, and
pulses tile_start with it for one cycle. Every unit keeps the fields that it
needs in a copy indexed by the tile's slot bit, which alternates from 0
after reset with every tile, dropped ones included. The descriptor is given
in the following table.

.. table:: Tile descriptor

   =============== ====== ======================================================
   Field           Bits   Meaning
   =============== ====== ======================================================
   slot            1      ping-pong index of every per-tile buffer
   tile_linear     14     linear tile number t
   use_ref         1      process with the reference (interface section 5.2)
   store           1      write base and slot (in range and not dropped)
   drop            1      the tile is dropped (no output, no store)
   weight          40     w_0 to w_4
   bound           16     E0 to E3 of the tile
   spare           16     SPARE of the tile
   wr_base         29     REF_WR_BASE of the tile's frame
   frame           2      number of the tile's frame, modulo 4 (interface
                          section 5.1)
   =============== ====== ======================================================

The drop flag of a tile is known only when a tag changes inside it. The input
port then pulses tile_drop with the slot bit, and every unit that stores or
sends results of that slot discards them.

2.2 Internal interfaces
-----------------------

Streams use valid and ready with the usual rules. The interfaces between units
are listed in the following table.

.. table:: Internal interfaces

   ======================== ================ ==========================================
   Interface                From, to         Contents
   ======================== ================ ==========================================
   in_sample                top, reduce      p (10), first, last. One sample a cycle
                                             at most. The top sends only while blend
                                             asserts in_allow.
   g0, g1, g2, g3, g4       reduce, blend    one stream a level, valid only, raster
                                             order, 10 bits for G0 and 13 for the
                                             rest. Blend accepts every sample.
   in_allow                 blend, top       registered: one more input sample may be
                                             sent in this cycle. Blend counts the
                                             samples sent (in_valid).
   r0                       decompress,      R_0 in raster order, 12 bits, valid and
                            blend            ready, 1024 a tile, zeros with no
                                             reference.
   rc_req, rc_rsp           blend,           R_k of level 1 to 3 at a sample index,
                            decompress       request with ready, response with valid
                                             and a fixed latency of 3 cycles.
   base_ref                 store, blend     R4 (4 x 13) of a slot, valid before
                                             blend needs it.
   base_wr                  blend, store     B4 (4 x 13) of a slot, once a tile.
   pack                     blend, compress  coarse lane: widths then samples of band
                                             3, 2 and 1, level (2), is_width, value
                                             (12), last. Valid and ready.
   pack0                    blend, compress  fine lane: 16 transfers of four group
                                             widths, then the 1024 samples of band 0.
                                             Valid and ready.
   slot_rd                  store,           AXI read beats into prefetch buffer
                            decompress       slot, index (7), data (128), error;
                                             valid and ready.
   prefetch_done,           store,           slot filled, with the tile and frame
   ref_ready                decompress       numbers that its header must hold;
                                             header checked and coarse bands
                                             decoded, with ref_ok.
   drain_rd                 store, compress  read of outgoing buffer beats, request
                                             with ready, fixed latency of 3 cycles.
   packed                   compress, store  slot packed, with its length in beats.
   ref_release              blend, store and both lanes are done with the slot's
                            decompress       reference, once for every tile.
   cfg, status              regs, store      configuration bundle and status events.
   ======================== ================ ==========================================

2.3 Prefetch buffer port
------------------------

Each prefetch buffer has a single port. The fill beats take it first, then
the decoder's writes of R1 to R3, the rc reads of the coarse blend, the coarse
unpacker and the fine unpacker. The fill and rc keep a fixed timing, so only
the two unpackers can be made to wait.

The users of buffer s follow the tile that holds it, in three phases that
never overlap:

1. Fill. The prefetch for tile n is issued only after tile n-2, the previous
   tile of the buffer, has been released, and its beats end before
   prefetch_done.
2. Decode. The decoder takes the buffer after prefetch_done and raises
   ref_ready before tile n can be accepted, because the sequencer accepts a
   tile only once its prefetch has been decoded or when there was none.
3. Use. From the acceptance to the release only the rc reads and the fine
   unpacker use the buffer. The fine unpacker starts after the acceptance
   and, with a reference, after ref_ready. Without one it reads nothing. Its
   reads end before its last sample, and the release follows the last sample
   and the last rc response. The next fill comes after the release and an AXI
   round trip.

The coarse unpacker therefore waits only for decoder writes, and the fine
unpacker only for rc reads, and both happen in normal operation. A coarse
read cannot meet a fill or an rc read, and a fine read cannot meet a fill, a
decoder write or a coarse read. Nor can two of the fill, the decoder's writes
and the rc reads meet, which would lose one of them, since none of them
waits. The RTL keeps the priority order as a guard and asserts in simulation
that these meetings never occur.

3 Schedule
==========

A tile period is 1088 cycles, which is 1024 samples and at most 64 idle cycles.
Every per-sample job has a fine lane for level 0 (1024 samples) and a coarse
lane shared by levels 1 to 4 (340 samples). The schedule of tile n, counted
from its sample 0, is given in the following table.

The input port takes a tile's sample 0 only when the tile can start, apart
from the sample 0 of a tag change (interface section 5.4): ENABLE is high,
the sequencer has a set and the tile's resources (prefetch read and decoded,
prefetch buffer, base store, write drain), and the blend allows the tile.
Each tile's schedule, and its latency, therefore count from a sample 0 that
is processed at once. The port's ready is a register, formed in the
cycle before the sample that it lets in, so the register block gives the
port a copy of ENABLE one cycle ahead of the ENABLE that the samples carry.
Such a sample 0 therefore always carries ENABLE high.

In a sustained stream the band 0 packer sets the pace. Its stream of 1,040
transfers takes about 1,060 cycles, so after about 20 tiles it is the
slowest job of a tile. The blend starts tile n+2, which writes the same fine
tile buffer, only once the band 0 packer of tile n has read 16 words, so
that the input does not follow the packer word by word and take the buffer
port cycles that the packer, last in priority, needs. The period then
settles at 1,065 cycles, within the 1088 above (workload run, section 8.2).

.. table:: Tile schedule

   ================ ============================================================
   Cycles           Work on tile n
   ================ ============================================================
   before 0         tile n predicted, its slot read into prefetch buffer n mod 2,
                    header checked, bands 3 to 1 decoded into its upper half,
                    base samples read from the base store
   0 to 1023        G0 written to fine tile buffer n mod 2, G1 to G4 to coarse
                    tile buffer n mod 2; L0 four rows behind the input from G0
                    read back and the fine lane's G1 rows; R0 decoded in step;
                    B0 blended and q0 written back in place with its widths;
                    L1 and L2 rows blended as soon as their inputs exist
   1024 to 1060     base and L3 blended, base written back
   1040 to 1120     coarse collapse produces G'4, G'3 and the first rows of G'2
                    and G'1; the coarse blend finishes L2 and L1 behind it
   1130 to 2170     fine collapse reads q0 at one sample per cycle; packers fill
                    outgoing buffer n mod 2; AXI drains it
   ================ ============================================================

3.1 Pipeline depths
-------------------

The depth of each lane, in cycles from issue, is given in the following
table. An SRAM word read takes 3 cycles from grant to a usable sample.

.. table:: Pipeline depths

   ==================== ========= ==================================================
   Lane                 Depth     Stages
   ==================== ========= ==================================================
   Reduce, G0 to G4     1 to 32   G1 at 8, G2 at 16, G3 at 24, G4 at 32 after the
                                  input sample that completes them
   Fine blend           12        detail, difference, multiply (2), blend,
                                  magnitude, reciprocal multiply (2), sign, q and
                                  width, write
   Coarse blend         13        as the fine blend, with one stage to meet the
                                  coarse reference; base value at 7, base_wr at 8
   Coarse collapse      5         expand, add, write or row buffer
   Fine collapse        7         expand, add, output FIFO, output register
   ==================== ========= ==================================================

3.2 Latency
-----------

The first output sample must leave at most 1,200 cycles after sample 0 of the
tile is accepted, with no stalls. The blend unit's own test, with the reduce
chain's latencies and ideal neighbours, gives the events in the following
table. The workload run of the top-level testbench gives the block's figure.

.. table:: Latency of the blend unit alone

   ===================================== ==========================
   Event                                 Cycles after sample 0
   ===================================== ==========================
   last G4 sample                        1,055
   base blend issued                     1,065
   level 3 blend issued                  1,069
   collapse of levels 3, 2 and 1 issued  1,089, 1,109 and 1,137
   collapsed level 1 row 1 complete      1,172
   first output sample                   1,183
   ===================================== ==========================

Two rules hold the figure under 1,200. A level 1 or level 2 block that needs
one of the last two rows of the next coarser level waits until the base and
level 3 are blended, and the coarse collapse claims the fine collapse's row
buffer one row at a time.

4 Memories
==========

The sixteen SRAMs are single-port fakeram macros with no write mask. Each
takes one access a cycle, and read data is valid on the cycle after the read.
Their use is given in the following table.

.. table:: Memories

   ==================== ===================== ===== =================================
   Function             Macro                 Count Content
   ==================== ===================== ===== =================================
   Base store           fakeram7_2048x39      8     the frame's base, 3 x 13 bits a
                                                    word, word w in macro w >> 11
   Reference prefetch   fakeram_256x128       2     words 0 to 127 the slot as read,
                                                    words 128 to 255 R1 to R3 decoded
   Outgoing buffer      fakeram_256x64        2     one slot as written
   Fine tile buffer     fakeram_256x64        2     G0 then q0, four 16-bit lanes a
                                                    word, sample i in word i >> 2;
                                                    band 0 group widths in the
                                                    spare upper bits (below)
   Coarse tile buffer   fakeram7_128x64       2     four 16-bit lanes a word, laid
                                                    out as in the table below
   ==================== ===================== ===== =================================

The coarse tile buffer keeps q2 and q3 apart from G2 and G3, because the
level 1 and level 2 blends still read G2 and G3 as their expand input after
levels 2 and 3 are quantized. Its words are given in the following table.

.. table:: Coarse tile buffer words

   ========== ===============================================
   Words      Content
   ========== ===============================================
   0 to 63    G1, then q1 written in place
   64 to 79   G2
   80 to 83   G3
   84         G4
   85         B4
   86 to 89   G'3 (collapsed level 3)
   90 to 105  G'2 (collapsed level 2)
   106 to 121 q2
   122 to 125 q3
   ========== ===============================================

A q0 sample needs 12 of its lane's 16 bits. The fine blend writes the final
width of each 4 x 4 group of band 0 into the spare upper 4 bits of the last
two q0 words of every fourth row, and the band 0 pack reader reads those 16
words before the samples, so no flop table of the 64 widths is kept.

5 Clocks and modes
==================

The core clock clk runs at 1.0 GHz and the APB clock pclk at 100 MHz, with
no phase relation. The timing targets are given in the following table.

.. table:: Clock targets

   ========== ========= ================= ================ ====================
   Clock      Period    Setup uncertainty Hold uncertainty Modes
   ========== ========= ================= ================ ====================
   clk        1.0 ns    30 ps             8 ps             func
   pclk       10 ns     200 ps            8 ps             func
   clk, pclk  10 ns     30 ps             8 ps             shift
   ========== ========= ================= ================ ====================

In func mode scan_mode is 0 by case analysis and scan_en is left free, so
that shift paths also get hold repair. In shift mode scan_en and scan_mode
are 1, every clock gate passes its clock, and both synchronized resets are
held inactive. Derates are 5% early and late on cells and nets, and 10% on
the fakeram macros, which have a typical view only.

Every crossing between clk and pclk is bounded by set_max_delay
-ignore_clock_latency of one period of the faster clock (1.0 ns), with
set_false_path -hold. The paths from scan_en to the pclk flops are bounded
by 2.0 ns instead, the budget of chain 31. rst_n and presetn enter their
synchronizers under a bound of one period of their own clock.

Both clock trees start at the north centre and are built of LVT buffers
(BUFx4 to BUFx12). Clock nets are routed on M4 and above and are estimated
with M5's resistance and capacitance. The SRAM clock pins are taken off the
tree builder, which would give them a macro tree of their own, and each is
hung on the register tree through a BUFx16f placed next to its pin. A
buffer of the last two tree levels that lies over 10 um outside the
bounding box of its loads is moved to their centroid before timing repair,
because the tree builder places a branch buffer at its geometric branch
point, which can lie beside a macro far from its loads (95 um in run 16,
which broke port skew, and 40 um below the decoder's word clock gate, which
broke the clock-pin slew). The SDC is read again once the tree is built, so
that the port budgets count from the tree's mean arrival at the registers.

5.1 Port budgets
----------------

Port delays count from the mean clock arrival at the port registers. Each
input is driven by BUFx4f_ASAP7_75t_R and each output sees 5 fF. Every port
has a buffer, which is placed within 10 um of its pin after placement, so
that the port wire stays short and the wire inside is repaired like any
other net. The budgets are given in the following table.

.. table:: Port budgets

   ========= ========== ========== =========================================
   Ports     Delay      Inside     Derivation
   ========= ========== ========== =========================================
   ``pix_``  650 ps     320 ps     1000 - 650 - 30
   ``axi_``  450 ps     520 ps     1000 - 450 - 30
   ``apb_``  4.0 ns     5.8 ns     10000 - 4000 - 200
   ========= ========== ========== =========================================

The pixel input budget allows one gate on the handshake only, so the pins
load a register in every cycle and a two-entry skid buffer sits behind it.

5.2 Scan
--------

The flops are swapped for SDFH scan flops after the floorplan and stitched
by location after global placement into 32 chains of at most 500 flops each.
Chains 0 to 30 hold the clk flops and chain 31 the pclk flops. No chain ends
on the first stage of a synchronizer. SDFH has only an inverted output, so
the chains invert. This needs at most 15,500 clk flops, and the RTL was cut
to fit it (runs/trial1.rst).

6 Floorplan
===========

The die is square. Its size was set at RTL freeze from the synthesized
area, counting every flop at the size of its scan flop, so that cells and
macros filled 52% of the core at the start, and it is now fixed in the flow
settings: a die of 299.16 um a side and a core of 294.84 um, 2.16 um inside
it. A later synthesis does not move the outline. flow/lib/size.tcl reports
the utilization that each synthesis gives on it (51.8% in run 15). The
macros take 33,436 um2.

The macro placement is given in the following table. The script finds each
macro by its master name, and tells the fine tile buffers from the outgoing
buffers by instance name. Facing pairs put their pins towards each other
across a channel of about 12 um, which carries a soft blockage. The
stacked tile buffers keep a gap of 0.48 um, since the lowest pin of the
upper macro would otherwise touch the M4 obstruction of the lower one.

.. table:: Macro placement on the fixed outline

   ================ ===================== ===================== ===========
   Macro            Lower left (um)       Upper right (um)      Orientation
   ================ ===================== ===================== ===========
   base_ram 0       2.160, 130.368        22.490, 296.968       MY
   base_ram 1       34.506, 130.368       54.836, 296.968       R0
   base_ram 2       54.864, 130.368       75.194, 296.968       MY
   base_ram 3       87.210, 130.368       107.540, 296.968      R0
   base_ram 4       191.592, 130.368      211.922, 296.968      MY
   base_ram 5       223.938, 130.368      244.268, 296.968      R0
   base_ram 6       244.296, 130.368      264.626, 296.968      MY
   base_ram 7       276.642, 130.368      296.972, 296.968      R0
   prefetch_ram 0   56.106, 2.160         72.826, 86.160        MY
   prefetch_ram 1   84.834, 2.160         101.554, 86.160       R0
   outgoing_ram 0   197.586, 2.160        214.306, 44.160       MY
   outgoing_ram 1   226.314, 2.160        243.034, 44.160       R0
   coarse_ram 0     118.854, 64.800       135.574, 86.400       MY
   coarse_ram 1     118.854, 86.880       135.574, 108.480      MY
   fine_ram 0       163.566, 44.400       180.286, 86.400       R0
   fine_ram 1       163.566, 86.880       180.286, 128.880      R0
   ================ ===================== ===================== ===========

The base store fills the north corners. Clock, APB and scan pins sit in the
north centre gap, the pixel input on the west edge, the pixel output on the
east edge and the AXI pins on the south edge between the prefetch and the
outgoing pairs. A soft blockage from (182.31, 44.40) to (202.31, 128.88),
east of the fine tile buffers, is kept free for the coring change. Rows stop
2.0 um (x) and 1.08 um (y) short of each macro, and row pieces under 6 um
are removed. The 8 um rows left in each pin channel hold the SRAM clock
buffers and the hold buffers of the SRAM inputs next to their pins.

6.1 Planned size
----------------

The requirements estimate about 50,000 cells. The block synthesizes to
82,560 cells in run 16: 14,327 flops, 36 clock gates, 68,181 logic cells
and the 16 SRAMs. The routed layout of run 16 holds 88,974 standard cells
(fill and taps aside) once the clock trees, timing repair and hold cells
are added. The planned size is the synthesized figure. The design is neither
padded nor cut to come closer to the estimate.

The cells of each unit are given in the following table. They come from a
synthesis with the flow's settings that keeps the hierarchy. The logic of a
unit is split by the RTL operator that it was mapped from: arithmetic
(adders, subtractors, multipliers and magnitude compares, with equality
compares), multiplexers (selects, shifters and the multiplexer in front of
each flop with an enable) and other logic. ABC maps a unit's logic as a
whole, so the split shares out the mapped cells in the proportion of the
unit's generic gates and is rounded to tens.

.. table:: Cells by unit, hierarchy kept

   ================================ ======== ======= ========== ============ =======
   Unit                             Cells    Flops   Arithmetic Multiplexers Other
   ================================ ======== ======= ========== ============ =======
   Reduce chain, levels 1 to 4      11,837   2,049   6,550      1,360        1,880
   Fine blend                       9,410    1,688   5,250      2,010        460
   Coarse blend                     13,788   1,526   8,190      3,200        870
   Fine collapse                    5,788    1,103   2,650      1,640        390
   Coarse collapse                  9,654    919     5,720      2,560        450
   Tile buffer ports                2,867    0       150        2,560        160
   Band readers, output, control    8,365    1,398   2,410      3,710        840
   Compressor                       9,538    1,754   1,280      5,510        1,000
   Fine unpacker                    5,495    742     1,600      2,910        250
   Coarse unpacker                  4,229    585     1,340      2,110        200
   Decoder and control              3,411    356     490        2,210        360
   Sequencer                        1,984    322     970        510          180
   Base store control               2,385    320     170        1,710        180
   AXI read and write               4,094    981     1,340      1,430        340
   Registers                        2,748    530     190        1,190        840
   Top level and resets             1,270    265     290        550          160
   Total, hierarchy kept            96,863   14,538  38,600     35,170       8,560
   Total, flat (run 16)             82,544   14,363  37,730     25,460       5,760
   ================================ ======== ======= ========== ============ =======

Cells and flops exclude the SRAMs, and flops include the clock gates. The
flat synthesis is 15% smaller than the one that keeps the hierarchy,
because constant inputs and logic shared between units are optimized only
across the flattened netlist. Its split comes from the same procedure on
the flattened design, which gives 83,334 cells against the flow's 82,560.

The expand and blend unit holds about half of the cells. Its two blend
lanes expand, multiply and quantize, and its two collapse lanes expand and
add, each at one sample per cycle. Arithmetic is the largest share of the
logic (about 55% in the flat netlist). The reduce chain runs two 5-tap
binomial filters at every level, the blends multiply by the weights and by
reciprocals of the error bounds, and the flow maps every carry chain as a
Kogge-Stone prefix tree, which is larger than a ripple chain. The 14,327
flops are about a sixth of the cells, and about 7,700 of them have an
enable. The ASAP7 library has no flop with an enable, so each of those needs
a multiplexer in front of it. The 128-bit unpackers, the packers of the
compressor and the ports of the tile buffers are made mostly of
multiplexers.

TILE_WIDTH stays 32. A generic Yosys synthesis of the same RTL gave 51,959
cells at width 32 and 47,133 at width 16, so width 16 would save only about
9%, since most of the logic does not scale with the tile. Width 16 would also
make band 3 a 2 x 2 band, smaller than one 4 x 4 group of the slot format.

7 Power grid
============

Signals use M1 to M7. The grid has rails on M1 and M2 and straps up to M9,
as given in the following table.

.. table:: Power grid

   ========== ======== ========= =======================================
   Layer      Width    Pitch     Note
   ========== ======== ========= =======================================
   M1, M2     0.018    0.54      rails along the rows
   M5         0.12     5.4
   M6         0.288    5.4
   M7         0.544    10.8      V6 cut pitch 0.08 um
   M8         1.6      21.6
   M9         1.6      21.6      V8 cut pitch 0.114 um
   M5 (macro) 0.12     5.4       over each SRAM, joins its M4 pins to M6
   ========== ======== ========= =======================================

Static IR drop is judged with 2 mW for each 256x64 and 128x64 macro and
4 mW for each larger one, fed at a 7 x 7 array of points on M9 at a pitch of
43.2 um: VDD at x and y of 9.36, 52.56, 95.76, 138.96, 182.16, 225.36 and
268.56 um, VSS at 27.76, 70.96, 114.16, 157.36, 200.56, 243.76 and 286.96 um.

8 Verification and sign-off
===========================

The RTL is checked by the testbench against the bit-exact model, and the
layout by the sign-off command (``signoff run signoff/tnr.toml``), which
judges function, logic, timing, layout and the kit's decks. The checks that
the command does not make are the project's own and are listed in the
following table. Each of them has a self-test that must see it fail on a bad
input.

.. table:: Project checks

   ========================= ================================== ==========================================
   Check                     Target                             Self-test
   ========================= ================================== ==========================================
   ``make four-state-sim``   no unknown control output after    copies of the RTL with one reset removed
                             reset, and no unknown data under
                             its valid, in Icarus from all-X
   ``make scan-shift-sim``   every chain shifts 1,100 random    one scan enable tied low, one left open,
                             bits with its traced length and    two scan inputs swapped
                             polarity, in Verilator and Icarus
   ``make check-final``      square outline, 52% utilization    a floorplan with a non-square outline, a
                             at the start, macro and pin        turned macro, M9 as top routing layer and
                             edges, grid on M8 and M9, chains   a pixel pin on the wrong edge
                             of at most 500 flops in one
                             domain, signals on M1 to M7,
                             SLVT at most 35% of the cells
   ========================= ================================== ==========================================

The four-state simulation runs one tile after both resets, with idle cycles
and an APB set-up before it. It treats ``pix_out_last`` and ``axi_wlast`` as
data, so they may be unknown while their valid is low. Icarus takes an
unknown condition as false, so a register that an unknown condition would
clear is not seen. The scan shift simulation has no delays, so hold on the
chains rests on the shift mode's timing.

In function mode ``scan_en`` is free, with the budget of the scan ports, so
that the flow repairs hold on the shift paths. Its changes between shift and
capture are timed in neither mode, since no at-speed capture is specified.

The routed database is closed on its own extraction before the final
stage. The closing ECO changes only the threshold-voltage flavour of cells,
which keeps every footprint, pin and wire: a clock branch whose registers
arrive over 40 ps after the mean goes to SLVT, and the launching register
of each hold path under 2 ps goes to RVT. Moves and new buffers would need a
detailed route, which after an ECO visits the whole die in every iteration.

8.1 RTL freeze
--------------

The RTL is frozen at commit 84462b8, the last change that the first whole
sign-off run called for (the unknown first tile that the four-state
simulation found). From then on an RTL change needs a reason from a report,
a review finding or a failing test, which is written in its commit message
and in the run records. Coverage (lines 99.1%, branches 98.1% at the freeze)
runs in CI with the bench and the mutants check. The frame number in the slot
header, which closes finding 16 of the Hanksite-TNR Design Review, was added
after the freeze.

8.2 Testbench
-------------

The top-level testbench (tb/tnr_tb.sv) runs one case of tests/cases in each
run. The cases are written by tests/cases/generate.py, which runs every
program line on the reference model and stores the program, the input
samples, the expected output samples and the expected DRAM words. The
testbench drives the program on the ports, compares each output sample as it
leaves and the DRAM words written since the last core reset at the end, and
checks the AXI, APB and pixel handshakes and the port state in each reset.
Every check is made at the ports. The program commands are given in the
following table. Their arguments are hexadecimal, and the model ignores the
timing commands (I, A, O, F, L, G and D).

.. table:: Program commands

   ======================== ===================================================
   Command                  Action
   ======================== ===================================================
   W address data [n]       APB write. With n the program goes on n clk cycles
                            after the access has started, so that a reset can
                            cut it.
   R address mask value     APB read, compared under the mask
   T plane tile weight n    n samples of a tile, sent back to back
   H plane tile weight n    sample 0 offered for n cycles, which must not be
                            accepted
   I n                      n idle clk cycles
   Q                        wait for every output and 2,048 cycles without
                            AXI activity
   C n, P n                 rst_n alone for n clk cycles, presetn alone for n
                            pclk cycles
   B n [m d]                both resets from one clk edge for n clk cycles, or
                            presetn for m pclk cycles from d clk cycles after
                            rst_n
   S n                      the bench is in output segment n (one per core
                            reset)
   M address data           DRAM word written by the bench
   X address, Y address     error response on the read or write burst that
                            holds the address
   A n                      the next command starts n clk cycles after the
                            first sample of the last T was accepted, without
                            waiting for the source
   O n                      the next T is offered n clk cycles after the
                            access of the APB write that follows it has started
   F address                sample 0 of the next T must follow an AR of that
                            address presented after the previous tile's
                            sample 0
   L n                      the first output sample of the last T's tile must
                            leave within n cycles of its sample 0
   G n                      the next command starts n clk cycles from now,
                            without waiting for the source, and no tile may
                            then be partly accepted
   D n                      read data follows its AR by n cycles from now on
   ======================== ===================================================

The runs are listed in the following table, with the plusargs that each one
adds. Unless the plusargs say otherwise, the source is always valid, the sink
always ready and the AXI memory ready in every cycle, read data comes 20
cycles after its request and a write response one cycle after the last beat.
In each row the sentences after the first describe tests appended to the
program of that case.

.. table:: Testbench runs

   ============ ======================= ============================================
   Case         Plusargs                What it checks
   ============ ======================= ============================================
   workload     +workload=1             Three frames of 48 Y, 8 Cb and 8 Cr tiles.
                                        Each next set is committed while the first
                                        tile of a frame is sent, so the source never
                                        stops. Every tile period, sample 0 to sample
                                        0, must be at most 1,088 cycles (figure
                                        tile_cycles, the worst), and every latency
                                        at most 1,200 (figure latency_cycles). The
                                        figure tile_mean_cycles is the mean period
                                        from the 32nd tile of the run on, once the
                                        buffers have filled. The run gives the
                                        activity for power.
   ready_random +out_ready=60           Random pix_out_ready and AXI delays.
                +axi_delay=4 +seed=3
   long_latency +rd_latency=300         Reads of 300 cycles against the prefetch.
                                        Then frames of two Y tiles with two buffers
                                        and reads of one cycle, in which sample 0 of
                                        each frame's Y0 must follow the AR of its
                                        prefetch, which waits for the previous
                                        frame's write of the same slot.
   axi_error                            Read and write error responses. Then a frame
                                        of one Y tile with no reference and a set of
                                        two Y tiles with reference and reads of one
                                        cycle. Y0 is offered as soon as the COMMIT
                                        has ended, and its first output must leave
                                        within 1,200 cycles of its sample 0.
   bounds                               Bounds in the slot header, changed between
                                        and inside frames. Then the frames of
                                        axi_error, with ERROR_BOUND (0xFFFF) and
                                        SPARE (0x400) written 20 cycles after sample
                                        0 of Y0, which must keep the old values.
   framing                              Tag mismatch, tag change, tiles out of
                                        range. Then Y2 sent where Y1 is predicted,
                                        with reads of 1,500 cycles. FRAMING_ERROR
                                        must read 1 in STATUS 120 clk cycles after
                                        Y2's sample 0.
   stale_slot                           Slots that the last frame did not store,
                                        before and after rst_n. Then a set with no
                                        tile in either plane, after which no sample
                                        may be accepted until rst_n.
   apb_reset                            presetn alone after odd and even write
                                        counts, both resets. Then a set kept pending
                                        through presetn, and a COMMIT after presetn
                                        that starts about two cycles before the core
                                        takes the kept set. COMMIT_PENDING must read
                                        1 until the new set is taken.
   raw_zero                             Raw and all-zero bands. Then the frames of
                                        axi_error with presetn alone 50 cycles after
                                        sample 0 of Y0, which must be received whole
                                        and sent.
   registers                            Register read-back, STATUS, COMMIT and
                                        ENABLE. Then the frames of axi_error with
                                        ENABLE cleared 100 cycles after sample 0 of
                                        Y0, which must be received whole and sent.
                                        Then frames of two Y tiles, each tile
                                        offered one clk cycle later than the last
                                        against a write that clears ENABLE, which
                                        must be refused or received whole.
   format_error +power_up=1             Corrupted slot headers, after a power-up
                +verilator+rand+reset+2 from a random state with both resets at
                +verilator+seed+12      their minimum lengths and presetn falling on
                                        the first pclk edge after rst_n.
   core_reset   +in_gaps=1              rst_n alone in mid-tile and in a write
                +out_ready=50           drain. Then three COMMITs cut by rst_n and
                +axi_delay=6 +seed=7    presetn at their minimum lengths, with
                                        presetn falling 6, 10 and 14 clk cycles
                                        after rst_n. After both resets no sample may
                                        be accepted before a new COMMIT.
   ============ ======================= ============================================

A random start needs the bench to be built with ``--x-initial unique``, as
the sign-off command builds it. +verilator+rand+reset+2 then fills every
variable at time zero from the seed that follows it.

9 Soft coring ECO
=================

Soft coring of the finest detail band is added to the frozen design
(section 8.1) as an ECO. The frozen RTL and flow scripts stay as they are,
so make still rebuilds the frozen database. The RTL change is a patch in
eco/, which ``make eco-apply`` applies to a copy of the RTL, testbench, model
and test cases in build/eco, and the layout change is made on the frozen
database. Outline, pins, macros and power grid are those of the frozen
design, and every target of this specification holds for the ECO design.

9.1 Rule
--------

The threshold T is SPARE[10:0] of the tile (interface section 8), unsigned,
in the units of L_0. Every sample of L_0 is replaced, once it is formed
(section 1.4), by the cored value L0c:

* L0c = L_0 - T if L_0 > T
* L0c = L_0 + T if L_0 < -T
* L0c = 0 otherwise

L0c takes the place of L_0 in the blend of section 1.6, which is the only
use of L_0, so B_0 = R_0 + ((w' (L0c - R_0) + 128) >> 8), and B_0 = L0c with
no reference. No rounding is involved, and the magnitude never grows. G_0
and expand(G_1) both lie within 0 to 8,184, so L_0 lies within -2,046 to
2,046 and the clamp of section 1.4 never acts. Every T from 2,046 up
therefore cores band 0 to zero. Levels 1 to 3, the base, R_0, the quantizer
and the slot format are unchanged. With T = 0, L0c equals L_0, and the
output samples, the stored slots and the base store equal those of the
frozen design bit for bit.

9.2 Implementation
------------------

The coring gets a register stage of its own in the fine lane, between the
L_0 detail register and the blend's difference register. The frozen design
has no room for it in the difference stage, whose routed and extracted
slack at SS with 5% OCV is 218.9 ps (u_fine.reference_2 to
u_mix.difference[11], a 13-bit ripple). In the frozen database SPARE has
no function, so synthesis kept only the 16 APB flops of SPARE and removed
its hold and core copies. The ECO rebuilds them with the path to the blend
unit. The change is given in the following table.

.. table:: Coring change

   ==================== ====================================================
   Module               Change
   ==================== ====================================================
   tnr_regs_apb         hold_spare[10:0], 11 pclk flops loaded with the
                        configuration transfer, as hold_bound
   tnr_regs_core        cfg_spare[10:0], 11 clk flops captured with the
                        transfer and cleared by rst_n, as cfg_bound
   tnr_store_sequencer  tile_spare, which is cfg_spare, to the blend unit
                        (no cells of its own)
   tnr_blend            slot_threshold, 11 flops per slot loaded from
                        tile_spare[10:0] on tile_start beside the slot's
                        weight and bound (section 2.1)
   tnr_blend_fine       coring stage: L_0 - T and L_0 + T side by side in
                        13 bits from the detail register and the threshold
                        of the slot (stage_slot[0]), selected by their
                        signs into cored[11:0]; reference_3 delays the
                        reference sample one more cycle; a lead stage
                        (lead_valid, lead_slot) ahead of stage_valid and
                        stage_slot takes up the added cycle, so that stage
                        k of the blend keeps its frozen index, and the
                        lane depth grows by one
   ==================== ====================================================

The unused SPARE bits 15:11 stay without hold or core copies. The names
hold_spare and cfg_spare keep the crossing rule of the configuration
transfer (section 5) valid for the new pclk to clk paths.

The lead stage holds the sample that sample_1 holds, stage 0 now holds
the detail register's sample and stage 1 the cored one, so the mix still
takes its weight with stage_slot[1], the quantizer its bound with
stage_slot[5], and out_valid is still stage_valid[10]. Every register after
the coring stage therefore keeps the cone that it has in the frozen design,
and the layout change leaves it alone. A first form of the patch
renumbered the stages instead (DEPTH 11, weight with stage_slot[2], bound
with stage_slot[6]): the lane was cycle for cycle the same, but the D cones
of 193 frozen registers after the stage (write_data, collect, running_max,
the quantizer, out_sample) changed by their index, and the edit list
rebuilt them, 844 cells in all (section 9.3). The blend unit bench
(tests/unit/blend, which make does not run) checks descriptor hazards on
stage_valid and stage_slot only, so a sample in the lead stage is outside
that check; it was not run on the ECO design. The fine lane's reason for
reading the descriptor in place (the tile two later starts only after the
level 1 rows of the next tile have released this tile's last rows, long
after its last sample has left the lane) holds for the lead stage too; that
is reasoned, not tested.

The fine blend is 13 cycles deep in the ECO design, one more than in
section 3.1. The lane still issues one sample per cycle, so the tile period
stays within 1,088 cycles. The workload run of the testbench gives the
figures in the following table. The latency stays within the limit of
section 3.2.

.. table:: Schedule of the ECO design

   ============================== ========== ==========
   Figure                         Frozen     ECO
   ============================== ========== ==========
   fine blend depth (cycles)      12         13
   tile period, worst (cycles)    1,065      1,064
   tile period, mean (cycles)     1,064.5    1,063.4
   latency (cycles)               1,190      1,190
   ============================== ========== ==========

The setup of the two stages around the coring was estimated with OpenSTA on
the flow's own synthesis of the whole ECO design (Yosys, ABC at 1,000 ps, SS
libraries). That run has ideal clocks and no wires, and it carries the 5%
OCV derate of the SDC. The same run of the frozen design gives 299.6 ps on
the difference stage, which routing then cut to 218.9 ps, so 81 ps is
taken off each figure for placement, wires and clock skew. The new cells
are placed in the area kept free east of the fine tile buffers (section 6),
about 50 um from the detail and difference registers. One leg of that
detour falls in each stage, and 40 ps is taken off for it (50 um of the
platform's signal wire, 1.6 kohm and 8.7 fF, on an x1 flop output). These
are estimates before placement.

.. table:: Setup estimate of the fine lane stages

   ====================================== ========= ========= ==========
   Stage                                  Arrival   Slack     Estimate
   ====================================== ========= ========= ==========
   detail and threshold to cored          665.8 ps  295.6 ps  175 ps
   cored and reference_3 to difference    653.4 ps  300.6 ps  180 ps
   ====================================== ========= ========= ==========

The edit list of the layout change creates 114 flops (583 cells in all,
run 43): the 70 of the coring logic and of the register-file copies of
SPARE, and 44 that carry SPARE[10:0] with each input sample from the pin
register through the skid buffer to the sequencer (section 3). The frozen
synthesis removes those 44, since nothing reads SPARE there. They are
made as scan flops. Each
new flop joins the frozen chain link of its own clock domain that it
lengthens least, and takes its scan enable from the nearest leaf of the
enable tree. On run 43's edit session this grew chains 10, 11, 12, 13,
17, 18, 22, 23 and 31 to 454, 458, 466, 449, 452, 451, 475, 465 and 379
flops, within the 500-flop limit. Chains that gain an odd number of flops change polarity, which the
scan shift simulation traces.

Each new cell starts at the centre of the cells that it connects to,
found over 40 passes in which the new cells move and the frozen ones stay;
clock, scan and scan-enable pins and nets of more than 16 pins are left
out, since those are chosen after placement. The coring logic is held
inside the reserved area, so it gathers on the side of the area that faces
the detail and reference registers, and the legalizer then moves only new
cells, to free sites nearby. On run 34's edit session the new cells started
on a grid in the middle of the area: the legs from the detail registers
(y = 25 to 36 um) to the cells (y = 84 to 89 um) and back ran about 110 um,
and repair_design buffered the new nets with 583 cells. Started at the
centre of their connections (run 35), the same edit list needed 140.

The register-file flops of the change (the APB unit's SPARE capture and
its copy in the core's register file, 22 flops) have no register of their
unit and clock within 60 um of the reserved area. On run 43's frozen
database 11 more of the new flops met that rule (33 in all). Placed there, they hung
on leaves 90 to 120 um away (132.5 ps of clock-pin slew at TT on run 23's
ECO), so the edit script starts them on the register of their unit nearest
the area, and they take a leaf of their own unit's tree a few micrometres
away. The gates whose new loads are only those flops (their capture
multiplexers) start beside them, outside the area, and so do new flops
that connect only to frozen cells (lead_slot); on run 34 the capture gates
sat in the area, 130 um from their flops, with 5 to 7 buffers on each leg.
The new flops outside the blend (the SPARE copies of the input port and
the sequencer) and the gates that load only them are placed like the logic
they join, at the centre of their connections and outside the area. Held
in the area, run 37's edit session buffered them with 366 cells of
repair_design, and 179 placed by their connections (run 40); run 43's
edit session added 191 cells of repair_design in all.
The repairs of the new paths carry margins measured between the edit
session's placement estimate and the extraction: setup 40 ps and 35% of
slew on run 23's ECO, and hold 11 ps on run 40's. Nearly every hold buffer
of the ECO goes on a new scan chain link, and on run 40's extraction the
153 new links read at most 10.4 ps less hold at FF than on the estimate
(median 0.8 ps more). Run 23's gap of 17 ps came from new flops clocked
from leaves 90 to 120 um away, which the leaf choice above has removed.
repair_timing -hold can stop short of
its margin (RSZ-0064): on run 35's edit session a new scan link from
lead_slot to slot_threshold[1][3] (82 um, its capture clock 40 ps late)
stayed at 5.8 ps with 250 iterations and no buffer. Every input pin of a
register on a net with a new cell that is still under the margin then
gets a BUFx2 in front of it, at most three rounds, where its setup has
60 ps beyond the setup margin to give (on run 35, 27 cells in front of
the scan inputs of 23 registers on new chain links).

After the detailed route, the routed ECO database is extracted in a session
of its own, and the driver of each net with a pin over 190 ps of slew at SS
(5% under the limit) goes to its SLVT twin (flow/lib/coring_slew.tcl).
The twin has the footprint and pins of the cell it replaces, so no cell
moves and no wire changes; a swap that leaves a path through the driver
under 10 ps of hold, or makes its setup negative, is undone. On run 30's
routed ECO the extraction read 11 pins over 200 ps (worst 214.1 ps), all
on the nets of three fine-lane scan flops (write_data[0], [10] and [11],
SDFHx1 in LVT) that also drive coring gates 30 um away in the reserved
area; the swaps of those three flops and of one AOI21 near the limit left
no pin over 200 ps in the same session's extraction. On run 35's routed
ECO the extraction read no pin over 200 ps; the AOI21 (_088936_) was again
over 190 ps and went to SLVT, and sign-off read a worst slew of 183.2 ps.

The flow's synthesis of the whole design, run on the frozen and the patched
RTL with the same settings, gives the counts in the following table (Yosys's
statistics). The difference beyond the 70 flops is the coring logic, the capture and slot
muxes, and mapping noise of ABC elsewhere in the design.

.. table:: Synthesized size

   ============ ========= ========= ========
   Design       Cells     Flops     Macros
   ============ ========= ========= ========
   frozen       83,006    14,327    16
   ECO          83,657    14,397    16
   difference   651       70        0
   ============ ========= ========= ========

The figures are those of release 1.1's RTL, before the input port carried
SPARE with each sample (runs 27 and 35); they were not taken again for
runs 37 to 43. Run 43's syntheses gave 83,399 cells (frozen) and 83,510
(ECO) by the sign-off command's count.

9.3 Sign-off
------------

The ECO design is judged by ``signoff run signoff/tnr_eco.toml``, with the
limits of the frozen design. Its design file is build/eco/design.json, which
names the patched copy. The final database must keep the frozen database's
ports, pin shapes, pin order and outline, and move no frozen cell. The
layout change rebuilds every register cone that the patch changes, so it
removes the frozen gates of those cones, and may remove at most 600. It may
add at most 1,000 cells. Those bounds were set from the first form of the
patch (section 9.2), whose edit list added 850 cells (72 flops) and removed
537 on run 20's database, with 150 cells left for the buffers and hold
cells that repair puts around the new logic.

That estimate of 150 was low, and the first form of the ECO missed the
goal: the new cells sat in the middle of the reserved area, 284 of their
nets to frozen logic ran over 50 um, and repair_design buffered them. The
ECO added 1,572 cells on run 23's database (run 24, 20% slew margin, which
missed the slew limit on 30 pins), 2,519 on run 27's (runs 30 to 32, 35%
margin: 844 of the edit list, 1,406 of repair_design, 7 of setup repair,
262 hold buffers), and 1,965 in run 33's edit session at a 20% margin. Two
causes were then taken out. The lead stage keeps the blend's stage
indices, so the registers after the coring stage keep their frozen cones
and the edit list fell to 363 cells (70 flops) with 35 frozen gates
removed (run 34's edit session: 1,055 cells added, 583 of them by
repair_design). Each new cell now starts at the centre of the cells that
it connects to (section 9.2), which took repair_design from 583 buffers to
140. Run 35, routed and signed off on run 27's database, added 635 cells
(363 of the edit list, 140 of repair_design, 105 hold buffers, 27 of the
hold mend), removed 35 and resized one (a slew swap after the route). The
RTL of run 37 carries SPARE with each input sample, and the 44 flops of
that copy enter with the ECO (section 9.2). Run 40, on run 37's database,
added 959 cells in its edit session (534 of the edit list, 179 of
repair_design, 8 of setup repair, 191 hold buffers, 47 of the hold mend)
and removed 44 frozen gates. On run 41's frozen database the same edit
session added 1,025: ABC mapped the edit list into 583 cells, and 250 hold
cells went mostly on new scan links under a hold margin that run 40's
extraction showed to be 7 ps more than needed (section 9.2). With that
margin, run 43 adds 946 cells (583 of the edit list, 191 of
repair_design, 1 of setup repair, 158 hold buffers, 13 of the hold mend)
and removes 35 frozen gates.
The frozen cells that the slew swaps
change after the route keep their places. The
repairs run with every net that has no new cell held dont-touch, so that
no frozen cell is moved or resized. The testbench runs that leave SPARE at 0 must
pass on the ECO design unchanged.

The edits end with an incremental global route. The detailed route then
drops every signal wire and routes the whole block again on those guides,
because with the frozen wires kept each router iteration visits the whole
die and an untouched pin can lose its access (run 19). ``make signoff``
builds and judges both levels.
