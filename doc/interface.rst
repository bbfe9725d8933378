.. ----------------------------------------------------------------------------
.. interface.rst    Hanksite-TNR ports, registers and formats
.. ----------------------------------------------------------------------------

==================================
Hanksite-TNR Interface Description
==================================

Hanksite-TNR receives one tile of samples at a time on its west port, denoises
it against the stored reference and sends the tile out on its east port. The
reference is read from and written to DRAM over a 128-bit AXI4 master on the
south edge. Software configures the block over APB on the north edge. Every
rule in this document is checked by the top-level testbench or by one of the
runs named in the design review table.

1 Clocks and resets
===================

The block has two clock domains. They are asynchronous to each other.

.. table:: Clocks and resets

   ======== ========= ========== ========= ===============================
   Clock    Period    Reset      Active    Domain
   ======== ========= ========== ========= ===============================
   clk      1.0 ns    rst_n      low       core, pixel ports, AXI port
   pclk     10 ns     presetn    low       APB port, register file
   ======== ========= ========== ========= ===============================

1.1 Reset synchronization
-------------------------

Each reset input is sampled by a three-stage synchronizer in its own domain.
In the core domain the third stage is copied, one flop for each unit, so that
no single flop drives the whole reset net.
The synchronizer flops have no asynchronous clear, so both edges of a reset
are synchronous to the clock before they reach any other flop. A reset
therefore reaches the flops that it clears on the third clock edge after
the input falls, and those flops are clear after the fourth edge. It ends
in the same way three edges after the input rises. All other flops have a
synchronous reset or none. In shift mode (scan_mode = 1) both synchronized
resets are held inactive.

1.2 Minimum reset length
------------------------

The minimum low time of each reset is given in the following table. It
covers the synchronizer, the clearing of every valid bit and handshake, and
the configuration resend across the crossing described in section 4.3.

.. table:: Minimum reset length

   ========= ================= ===========================================
   Reset     Minimum low time  What it must clear
   ========= ================= ===========================================
   rst_n     16 clk cycles     synchronizer (3), pipelines and FIFOs (1)
   presetn   4 pclk cycles     synchronizer (3), APB state (1)
   ========= ================= ===========================================

1.3 Outcome of each reset
-------------------------

During its reset a domain accepts no transfer. The outcome of each reset,
alone and together, is given in the following table.

.. table:: Reset outcomes

   ==================== ===================================================
   Reset                Outcome
   ==================== ===================================================
   rst_n alone          pix_in_ready, pix_out_valid, every AXI valid and
                        ready output are low from the fourth clk edge on. Tiles
                        in flight are lost without output. The registers
                        keep their values. After the reset the core asks
                        the register file to resend the configuration, and
                        the reference is taken as invalid until one
                        complete frame has been stored (section 5.6). The
                        first sample accepted after the reset is sample 0
                        of a tile, the sequencer predicts the first Y
                        tile of a frame, and frame numbers start again
                        from 0 (section 5.1).
   presetn alone        apb_pready is low from the fourth pclk edge after
                        presetn falls until the reset ends. Every
                        register returns to its reset value. The register
                        file then sends the reset values to the core, which
                        stops accepting tiles (CTRL.ENABLE = 0) at the next
                        tile boundary. Status bits set by the core while the
                        APB side was in reset are lost.
   both                 As rst_n alone, with every register at its reset
                        value.
   ==================== ===================================================

Both applies when the two resets are low at the same time. Otherwise the
outcomes of each reset alone follow one another. A set that reached the core
before the APB reset acted, from a COMMIT that presetn cut or from the resend
after rst_n, is kept as in section 5.8.

The AXI port shares rst_n with the interconnect, as AXI requires, so no
transaction is outstanding after a core reset. The testbench drives each
reset at its minimum length from a random state, in mid-tile, in mid-burst
and in each cycle of a configuration transfer, and makes an access in the
first cycle after the reset ends.

2 Ports
=======

Every ``pix_`` and ``axi_`` signal is registered at its pin. The only logic between a
pin and its register is one gate level on a handshake. The ports are listed
in the following table.

.. table:: Ports

   ===================== ===== ====== ======= ====================================
   Port                  Dir   Width  Clock   Function
   ===================== ===== ====== ======= ====================================
   clk                   in    1              core clock
   rst_n                 in    1      async   core reset, active low
   pix_in_valid          in    1      clk     input sample valid
   pix_in_ready          out   1      clk     input sample accepted
   pix_in_data           in    10     clk     sample, unsigned
   pix_in_plane          in    2      clk     plane tag (0 Y, 1 Cb, 2 Cr)
   pix_in_tile           in    16     clk     tile number within the plane
   pix_in_weight         in    40     clk     blend weights of the tile
   pix_out_valid         out   1      clk     output sample valid
   pix_out_ready         in    1      clk     output sample accepted
   pix_out_data          out   10     clk     denoised sample, unsigned
   pix_out_last          out   1      clk     last sample of a tile
   axi_aw*               out          clk     write address channel
   axi_awready           in    1      clk
   axi_w*                out          clk     write data channel, 128 bits
   axi_wready            in    1      clk
   axi_bresp, axi_bvalid in           clk     write response
   axi_bready            out   1      clk
   axi_ar*               out          clk     read address channel
   axi_arready           in    1      clk
   axi_r*                in           clk     read data channel, 128 bits
   axi_rready            out   1      clk
   pclk                  in    1              APB clock
   presetn               in    1      async   APB reset, active low
   apb_paddr             in    12     pclk    byte address
   apb_psel              in    1      pclk
   apb_penable           in    1      pclk
   apb_pwrite            in    1      pclk
   apb_pwdata            in    32     pclk
   apb_prdata            out   32     pclk
   apb_pready            out   1      pclk
   apb_pslverr           out   1      pclk
   scan_en               in    1      both    scan shift enable
   scan_mode             in    1      both    test mode, 0 in function
   scan_in               in    32     both    scan chain inputs
   scan_out              out   32     both    scan chain outputs
   ===================== ===== ====== ======= ====================================

2.1 Pixel input
---------------

A sample is transferred in a cycle in which pix_in_valid and pix_in_ready are
both high. A tile is 1024 samples of one plane in raster order. The plane,
tile and weight inputs must be stable for the whole tile. The block reads
them with sample 0, and compares the tags of every later sample with them
(section 5.4). pix_in_weight holds five 8-bit weights, level k in bits
8k+7 to 8k, with the base (level 4) in bits 39 to 32. The sender may insert
any number of idle cycles.

2.2 Pixel output
----------------

A sample is transferred in a cycle in which pix_out_valid and pix_out_ready
are both high. Tiles leave in the order in which they arrived, each as 1024
samples in raster order, with pix_out_last high on sample 1023. pix_out_data
and pix_out_last are stable while pix_out_valid is high and pix_out_ready is
low. A dropped tile (section 5.4) produces no output.

2.3 AXI master
--------------

Every transaction is an INCR burst of 128-bit beats (size 4) of at most 16
beats, on a 256-byte boundary, so no burst crosses a 4 KiB boundary. AWID and
ARID are not implemented (a single ID). Write strobes are all ones. The block
issues at most two read bursts and two write bursts at a time and accepts a
read beat or a write response in any cycle (axi_rready and axi_bready are
held high outside reset). A response other than OKAY sets STATUS.AXI_ERROR.
A slot read with any response other than OKAY is not used as a reference.

3 Registers
===========

The registers are 32 bits wide and word aligned. Reads of undefined
addresses return 0 and writes to them are ignored. No access gives
PSLVERR. Writes to CTRL, ERROR_BOUND and SPARE, and writes of 1 to COMMIT,
are carried to the core by the crossing of section 4.2. apb_pready stays low
until the core has taken the write, which takes five pclk cycles with the
crossing idle and up to seven behind another write. Every other access
completes with no wait state, with apb_pready high in its first access
cycle. Such an access whose setup cycle falls within the APB reset completes
in the second pclk cycle after the reset ends. The registers are listed in
the following table.

.. table:: Register map

   ======= ============= ====== ========== =====================================
   Offset  Name          Access Reset      Fields
   ======= ============= ====== ========== =====================================
   0x000   CTRL          RW     0x0        [0] ENABLE, [1] REF_VALID
   0x004   STATUS        RW1C   0x0        [0] AXI_ERROR, [1] FRAMING_ERROR,
                                           [2] FORMAT_ERROR, [8] COMMIT_PENDING
                                           (read only)
   0x008   REF_RD_BASE   RW     0x0        [28:0] read buffer address bits 39:11
   0x00C   REF_WR_BASE   RW     0x0        [28:0] write buffer address bits 39:11
   0x010   ERROR_BOUND   RW     0x0        [3:0] E0, [7:4] E1, [11:8] E2,
                                           [15:12] E3
   0x014   TILE_COUNT    RW     0x0        [13:0] Y tiles, [29:16] tiles of each
                                           chroma plane
   0x018   SPARE         RW     0x0        [15:0] no function (coring threshold
                                           in the ECO design, section 8)
   0x01C   COMMIT        W      -          [0] write 1 to commit the frame set
   ======= ============= ====== ========== =====================================

3.1 Frame set and COMMIT
------------------------

REF_VALID, REF_RD_BASE, REF_WR_BASE and TILE_COUNT form the frame set. Their
values take effect only through a write of 1 to COMMIT, which copies the
whole set at once and sets STATUS.COMMIT_PENDING. The core takes a set at
the moment given in section 5.8, and COMMIT_PENDING then clears. The set
pending when the core takes a set is used. A later COMMIT waits for the next
frame. The core issues no prefetch for the first tile of a frame and accepts
no sample of it, apart from the two samples of a tag change (section 5.4),
until a set has been committed since the previous frame's set was taken. A
frame therefore never uses a set that software has not committed for it, and
software reads COMMIT_PENDING to know when the set was taken. A COMMIT while
COMMIT_PENDING is high replaces the pending set.

ENABLE, ERROR_BOUND and SPARE take effect at the next tile boundary. A tile
takes ENABLE, ERROR_BOUND and SPARE from the last values that reached the
core before its sample 0 was accepted. With ENABLE low the block finishes
the tiles it has accepted and accepts no new sample, apart from the two
samples of a tag change (section 5.4).

3.2 STATUS
----------

AXI_ERROR, FRAMING_ERROR and FORMAT_ERROR are sticky. A write of 1 to a bit
clears it, and an event in the same pclk cycle wins over the clear. The core
sends its events over the status crossing of section 4.1. An event reaches
STATUS within 12 pclk cycles. A tile's FRAMING_ERROR and FORMAT_ERROR count
from its sample 0, or, for a tile started by a tag change, from its start
after the cut tile has been padded out (section 5.4). The FRAMING_ERROR of a
dropped tile counts from the changed sample.

4 Clock-domain crossings
========================

4.1 Signals that cross
----------------------

The crossings are listed in the following table. No other signal crosses.

.. table:: Crossings

   =================== ========= ===================================================
   Signal              Direction Scheme
   =================== ========= ===================================================
   rst_n, presetn      in        three-stage reset synchronizer
   config request      pclk-clk  two-stage synchronizer, four-phase
   config acknowledge  clk-pclk  two-stage synchronizer, four-phase
   config data         pclk-clk  held by the request, captured after it
   status request      clk-pclk  two-stage synchronizer, four-phase
   status acknowledge  pclk-clk  two-stage synchronizer, four-phase
   status data         clk-pclk  held by the request, captured after it
   =================== ========= ===================================================

4.2 Configuration transfer
--------------------------

The APB side holds the register values and a commit flag in a transfer
register and raises the request. The core captures the data once the
synchronized request is high, raises the acknowledge, and the APB side drops
the request once the synchronized acknowledge is high. The core drops the
acknowledge when the synchronized request is low. The data never changes
while the request or the acknowledge is high.

4.3 After a reset of one domain
-------------------------------

After presetn, the APB side sends its reset values, with no commit. After
rst_n, the core raises a resend request over the status crossing, and the APB
side answers with a transfer of its current values and of the last committed
frame set, which becomes pending again (COMMIT_PENDING = 1). The core then
starts at the first tile of a frame with that set. A reset of either domain
alone therefore leaves both sides consistent whatever the number of earlier
writes.

Both synchronizers assert synchronously, so a presetn that falls while rst_n
is low clears the APB side's request at most four pclk edges after it fell,
which can be after the core reset has ended. The core therefore takes no
transfer, raises no acknowledge and sends no report for 64 clk cycles after
its reset ends. A request raised before both resets is gone by then, and the
core waits for a COMMIT made after them.

Each COMMIT carries a 2-bit number, and the core reports a take with the
number of the set taken. COMMIT_PENDING clears when that number is the one of
the last COMMIT. The APB side counts from 0 again after presetn, and its
first transfer after presetn is marked as such. The core then gives the set
that it kept through the reset, and any take report not yet sent, the
restarted count, so that the take of a kept set never clears COMMIT_PENDING
for a COMMIT made after presetn. A write that must cross waits until that
first transfer has been acknowledged.

5 Tiles and frames
==================

5.1 Frame order
---------------

A frame is the Y tiles in order 0 to NY-1, then the Cb tiles 0 to NC-1, then
the Cr tiles 0 to NC-1, where NY and NC are the TILE_COUNT fields of the
frame's set. The linear tile number of tile n of plane p is t = n for Y,
NY + n for Cb and NY + NC + n for Cr. The sequencer predicts each next tile
from this order. The tile after the frame's last one is tile 0 of plane 0 of
the next frame, with the next committed set.

Frames are numbered modulo 4 by a 2-bit count of the frame sets that the core
has taken (section 5.8), which rst_n clears. The first set taken after rst_n
belongs to frame 0, the next to frame 1, and so on. Every tile carries the
number of its frame, including a tile processed with no reference and every
tile of a frame whose set has REF_VALID = 0. The number is written into the
slot header and checked when the slot is read in the next frame (section
6.1).

5.2 Tile processing
-------------------

A tile is processed with its reference when all of the following hold: the
frame set has REF_VALID = 1, the core has stored one complete frame since its
last reset (section 5.6), the tile's tags match the prediction, the tile is in
range (section 5.5), the slot was read with OKAY responses only, and the slot
header is valid (section 6.1). Otherwise it is processed with no reference,
which makes every weight full current (section 7 of the plan). FRAMING_ERROR
is set for a tag mismatch and FORMAT_ERROR for an invalid header on a tile
that would otherwise use its reference.

5.3 Stored results
------------------

An in-range tile that is not dropped writes its compressed slot at
REF_WR_BASE and its base samples into the base store, whether or not it used
its reference. A dropped or out-of-range tile writes neither.

5.4 Tag mismatch and tag change
-------------------------------

At sample 0 the tags are compared with the prediction. On a mismatch
FRAMING_ERROR is set, the tile is processed with no reference, and the
sequencer follows the received tags: the next prediction is the tile after
the received one in frame order, and the frame set in use stays the same.

A sample whose plane or tile tag differs from the tile's sample 0 is always
taken as sample 0 of a new tile. FRAMING_ERROR is set and the incomplete tile
is dropped: the block completes it internally with zero samples while
pix_in_ready is low, and it produces no output and no base-store or reference
write. The new tile is then checked against the prediction as above. A
change of pix_in_weight inside a tile is not checked.

The changed sample and the one after it are accepted even while ENABLE is
low or no set is committed, since pix_in_ready is registered. The rest of the
tile waits until both allow it, and the tile takes ERROR_BOUND and SPARE as
they were when its sample 0 was accepted. The tile starts once the
incomplete tile has been padded out and ENABLE and a committed set allow
it.

5.5 Tiles out of range
----------------------

A tile is in range when its plane is 0, 1 or 2, its tile number is below the
count of its plane, and its linear number is below 12,288 (the base store's
capacity). A tile out of range sets FRAMING_ERROR and is processed with no
reference, and it makes no base-store or DRAM access. Its output is sent.
NY + 2 NC must not exceed 12,288, because the last tile of a larger frame is
out of range and the frame never ends.

5.6 Reference after a core reset
--------------------------------

A slot can be partly written when rst_n cuts a write drain, and the slots of
tiles in flight keep older data. After rst_n the core therefore takes the
reference as invalid until a whole frame, from its first tile to its last,
has been stored without a drop since the reset.

5.7 Requests on one resource
----------------------------

The cases in which requests meet on one address or resource, and their
outcome, are listed in the following table.

.. table:: Ordering rules

   ================================= ===============================================
   Case                              Outcome
   ================================= ===============================================
   Same DRAM slot read and written   Frame f+1 reads the slots that frame f wrote.
                                     The prefetch of a slot is not issued while a
                                     tile in flight that writes the same address
                                     still lacks its last write response, because
                                     AXI does not order reads against writes. In
                                     small frames this stalls the input. The read
                                     and write buffers of one frame must not
                                     overlap.
   Base-store words of two tiles     Consecutive tiles share a word. Tile t+1's
                                     read is issued only after tile t's
                                     write has completed, so it sees the new value.
   Fine tile buffer hand-over        A word of buffer n mod 2 is written for tile
                                     n+2 only after the collapse and the packer of
                                     tile n have read it. pix_in_ready is low
                                     otherwise.
   Prefetch buffer hand-over         Buffer n mod 2 is filled for tile n+2 only
                                     after both blend lanes of tile n are done with
                                     it.
   Outgoing buffer hand-over         Buffer n mod 2 is packed for tile n+2 only
                                     after its drain for tile n has received every
                                     write response.
   COMMIT while the core takes a     The set pending when the core takes a set
   set                               (section 5.8) is used. A later COMMIT waits
                                     for the next frame.
   Two APB writes in a row           The second write waits (apb_pready low) until
                                     the first has reached the core.
   ================================= ===============================================

5.8 Further rules
-----------------

The rules below complete the sections above. The reference model and the
testbench follow them.

* The slot of a frame set with REF_VALID = 1 is read whole (8 bursts), also
  while the rule of section 5.6 still keeps the reference from use.
* A read error drops the reference for the whole tile, sets AXI_ERROR and
  skips the header check. A write error only sets AXI_ERROR.
* FORMAT_ERROR is set only for a tile that would use its reference: REF_VALID
  is 1, section 5.6 allows it, the tags match and the read had no error.
* The header check covers the magic, the tile number, the frame number and
  the band lengths. The raw flags are not checked against the lengths. A
  band is read at the offset that the lengths give; a width above 12 reads
  that many bits and keeps the low 12, and bits past the slot read as 0.
* After an out-of-range tile the prediction does not move, so the same slot
  is read again for the next tile.
* The frame set is taken as soon as the prediction reaches a frame's first
  tile and a set is pending: after sample 0 of the previous frame's last
  tile, or at once after rst_n. ENABLE does not delay it.
* Section 5.6 holds once the last sample of a frame's last tile has been
  accepted and, since that frame's set was taken, its first tile matched and
  no tile was mismatched, dropped or out of range. Only rst_n clears it.
* presetn alone returns every register to its reset value, COMMIT_PENDING
  included, and the APB side forgets the last committed set. The core gets
  ENABLE = 0, bounds of 0 and a SPARE of 0, and keeps the set in use and
  any pending set. A COMMIT after presetn replaces a kept set that the core
  has not taken yet, as in section 3.1.
* rst_n alone makes the last committed set pending again only if a set was
  committed since the last presetn. After both resets the core waits for a
  COMMIT.
* A TILE_COUNT of zero for both planes stalls the block until a reset.
* Undefined addresses and COMMIT read as 0.

6 Compressed reference format
=============================

Each tile owns a 2 KiB slot at base + 2048 t, where t is its linear tile
number and base is REF_RD_BASE or REF_WR_BASE shifted left by 11. The slot is
a stream of 64-bit words, little endian, so word 2m is the low half of beat m
and bit 0 of a field is the first bit in the stream.

6.1 Header
----------

Word 0 is the header. The tile that writes the slot stores its own frame
number in it. A header is valid when its magic is 0xA5, its tile number
equals t, its frame number equals (f - 1) mod 4 for a tile of frame f (the
frame that should have written the slot), and every band length lies within
the bounds of the table. A slot whose frame number differs is an invalid
header like any other (section 5.2).

The frame number has two bits, so it cannot reject every old slot. A slot
last written 4, 8 or any multiple of 4 frames before the frame that should
have written it is still accepted, for example when a tile is dropped in two
alternate frames that write the same buffer of a ping-pong pair. So is a slot
written before a core reset whose frame number happens to match.

The header fields are given in the following table.

.. table:: Slot header

   ======= ====================================================================
   Bits    Field
   ======= ====================================================================
   13:0    linear tile number t
   15:14   frame number of the tile that wrote the slot
   19:16   E0, the error bound that quantized band 0
   23:20   E1
   27:24   E2
   31:28   E3
   35:32   raw flags, bit 32 for band 0 to bit 35 for band 3
   43:36   length of band 0 in 64-bit words (4 to 192)
   49:44   length of band 1 (1 to 48)
   53:50   length of band 2 (1 to 12)
   55:54   length of band 3 (1 to 3)
   63:56   magic 0xA5
   ======= ====================================================================

6.2 Bands
---------

Band 3, band 2, band 1 and band 0 follow the header in this order. Each starts
on a 64-bit word boundary, and the unused bits of its last word are 0. A
packed band holds a 4-bit width for each 4 x 4 group, groups in raster order,
followed by every sample of the band in raster order, each as a two's
complement number of its group's width. A width of 0 means that every sample
of the group is 0 and takes no bits. A raw band holds each sample in raster
order as a 12-bit two's complement number and has no widths. A band is stored
raw when its packed length in bits would be at least its raw length. The
block writes only the words in use, rounded up to whole beats, and reads the
whole slot. The second word of a last beat that holds one word in use has no
defined value.

6.3 Sizes
---------

The band sizes at a tile width of 32 are given in the following table.

.. table:: Band sizes

   ===== ========= ======= ======== ============== ==========
   Band  Samples   Groups  Raw bits Least packed   Raw words
   ===== ========= ======= ======== ============== ==========
   0     1024      64      12288    256            192
   1     256       16      3072     64             48
   2     64        4       768      16             12
   3     16        1       192      4              3
   ===== ========= ======= ======== ============== ==========

The largest slot is 1 + 3 + 12 + 48 + 192 = 256 words, exactly 2 KiB.

7 Base store
============

The base of each tile is 4 unsigned 13-bit samples (2 x 2 in raster order).
Sample k of tile t has index s = 4t + k, and is held in word s div 3, lane
s mod 3 (bits 13 l + 12 to 13 l) of the base store of 16,384 words. The base
store is inside the block and is not visible to software. After rst_n its
contents are kept but not used until a frame has been stored (section 5.6).

8 Soft coring
=============

The ECO design (Hanksite-TNR Specification, section 9) adds soft coring of
the finest detail band, controlled by the SPARE register. In the frozen
design SPARE has no function. Every other rule of this document holds for
both designs.

8.1 Threshold
-------------

The fields of SPARE in the ECO design are given in the following table.

.. table:: SPARE in the ECO design

   ====== ========= ====== ===== ==============================================
   Bits   Field     Access Reset Function
   ====== ========= ====== ===== ==============================================
   10:0   THRESHOLD RW     0x0   coring threshold T, unsigned, 0 to 2047, in
                                 half steps of the 10-bit input (the units of
                                 band 0)
   15:11  -         RW     0x0   no function, read back as written
   ====== ========= ====== ===== ==============================================

Band 0 lies within -2,046 to 2,046, so every THRESHOLD from 2,046 up cores
it to zero.

A tile takes THRESHOLD with the rest of SPARE (section 3.1). The core takes
a write some cycles before apb_pready rises for it, so the outcome at the
ports is as follows:

* A tile whose sample 0 is accepted before the SPARE access starts takes the
  old value.
* A tile whose sample 0 is accepted after apb_pready rises for the write
  takes the new value.
* A tile whose sample 0 is accepted while the access is in progress may
  take either value.
* A write during a tile does not change that tile.

presetn alone returns THRESHOLD to 0 with the rest of SPARE, and the core
gets a threshold of 0 with the other reset values (section 5.8). The core
keeps its previous threshold until those values have crossed to it, which
happens only after presetn has risen (section 4.3). Every tile whose sample
0 is accepted before then, including a tile accepted while presetn is low,
keeps the previous threshold, and so does a tile in progress. Software that
needs a known threshold after presetn writes SPARE and waits for apb_pready
before it sends the next tile.

8.2 Effect
----------

Every sample L_0 of band 0 of a tile is replaced by L_0 - T if it is above
T, by L_0 + T if it is below -T, and by 0 otherwise, before it is blended
with the reference. This holds with and without a reference. The output
samples and the stored slot follow the blended band, and bands 1 to 3 and
the base are unchanged. With THRESHOLD = 0 the block's outputs, DRAM writes
and base store are those of the frozen design bit for bit. The tile period
and latency stay within the limits of the Hanksite-TNR Specification,
sections 3 and 3.2.
