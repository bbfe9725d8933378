.. ----------------------------------------------------------------------------
.. models.rst    Ordering models of the reference store
.. ----------------------------------------------------------------------------

===================================
Hanksite-TNR Reference Store Models
===================================

The ordering rules of tnr_store are checked on two Murphi models before the
RTL is written. The first holds the messages between the tile sequencer, the
AXI read prefetch, the write drain and the owners of the per-tile buffers.
The second holds the base store read-modify-write cycle by cycle. Both run at
three linear tiles a frame and two buffers of each kind, which is the
smallest size at which a slot read of frame f+1 meets the slot write of
frame f and at which two tiles share a base-store word. They are checked with
Rumur by ``make model``, and ``make model-selftest`` shows that each stall
they rely on is needed. Neither runs in CI.

1 Reference store messages
==========================

1.1 What the model holds
------------------------

model/reference_messages.m runs every unit as an independent process, so any
latency between two units and any order of AXI responses is covered. The
processes and the messages between them are listed in the following table.

.. table:: Processes of the message model

   ====================== =========================================================
   Process                State and messages
   ====================== =========================================================
   Software               COMMIT of a frame set with REF_VALID 0 or 1
   Sequencer              prediction, frame set taken at the prefetch of tile 0,
                          four tile descriptors retired in arrival order, slot
                          hold (section 1.3)
   Input port             tag check at sample 0, mismatch, out-of-range tag, tag
                          change inside a tile
   Fine tile buffers      two buffers of two halves, one writer (input and fine
                          blend), two readers (fine collapse, fine packer)
   Prefetch buffers       free, reading, full; filled by the AXI read, released
                          by the coarse blend
   Outgoing buffers       free, packing, full, sent; filled by the packer,
                          released by the write response
   Interconnect and DRAM  at most two reads and two writes, reads in order,
                          writes in order, reads and writes in any order against
                          each other, a slot write in two steps (partly written,
                          then whole)
   Core reset             rst_n with every transfer in flight lost
   ====================== =========================================================

A read response for a prefetch buffer that is not reading, a write response
for an outgoing buffer that was not sent, and a release of a prefetch buffer
that holds another tile are errors. The properties checked are given in the
following table.

.. table:: Properties of the message model

   ========== ====================================================================
   Kind       Property
   ========== ====================================================================
   Ownership  no half of a fine tile buffer is written while the collapse or the
              packer of the older tile still needs it; each reader reads only its
              own tile's data; a prefetch buffer is released only by its own tile
   Data       a tile that uses its reference decodes the latest whole write of
              its slot in tile order, never a partly written slot, a slot that
              an earlier tile has still to write, or a slot written by a later
              tile, and never a slot left partly written by a core reset
   Order      read data arrives for the slot that was asked for, write responses
              for the buffer that was sent, and writes of one slot reach DRAM in
              tile order
   Deadlock   from every state the pipeline can drain to no tile in flight and no
              transfer outstanding (every buffer is then free for the next tile)
   ========== ====================================================================

1.2 Size and run
----------------

The model has three linear tiles, two buffers of each kind, four tile
descriptors and two halves for each fine tile buffer. One run allows one
special event at any point: a tag mismatch, an out-of-range tag, a tag change
inside a tile, or a core reset. The figures of the run are given in the
following table (Rumur 2025.02.02, two threads).

.. table:: Run of the message model

   ===================== ============ ============= ========= ==============
   Model                 States       Rules fired   Time      Result
   ===================== ============ ============= ========= ==============
   reference_messages    5,618,234    26,727,578    128 s     no error found
   ===================== ============ ============= ========= ==============

With any number of special events in one run and separate release messages
the model reached more than 86 million states without finishing in ten
minutes, which is why one event a run is kept.

1.3 Slot hold
-------------

Frame f+1 reads the slots that frame f wrote, so a slot read can meet its own
previous write whatever buffers software gives each frame. At three tiles a
frame and no idle cycles, tile 0 of frame f+1 is prefetched near cycle 2144
of frame f (sample 0 of tile 2, once tile 1's coarse blend frees the prefetch
buffer), while tile 0 of frame f is packed until about cycle 2170 and drained
after that. At four tiles the read comes first only if a write response
takes more than about 850 cycles, which AXI does not bound. The rule that
the model checks is therefore an explicit hold: the prefetch of a slot is not
issued while a tile in flight that stores to the same slot address has not
received its last write response. Waiting for the last W beat is not enough,
because the interconnect does not order a read against an earlier write on
the other channel. In a frame of the full size the hold never matches, so
it costs nothing.

2 Base store pipeline
=====================

2.1 What the model holds
------------------------

model/base_store_pipeline.m advances the base store control one clock cycle
per step. Sample k of tile t has index s = 4t + k and lies in word s div 3,
lane s mod 3, so a tile always covers two words, its first word is 4t div 3,
and tiles t and t+1 share a word unless t mod 3 = 2. The model holds the
tables listed in the following table.

.. table:: Tables of the pipeline model

   ===================== =======================================================
   Table                 Content
   ===================== =======================================================
   Word table            first word 4t div 3 and second word of each tile
   Lane table            the lanes of a word that belong to a tile (checked to
                         cover the tile's four samples exactly)
   Tile copies           one entry for each slot bit: tile, words read, words
                         held, base_wr seen, words written back, drop
   Read register         the word at the macro output, registered at the end of
                         the cycle after the read
   Pointers              next tile to read, to blend and to write back
   ===================== =======================================================

Each cycle takes three inputs: sample 0 of a new tile with any tag (in range,
out of range or none), a tag change inside the newest tile, and base_wr from
the blend for the oldest tile whose base is held. The port takes one access a
cycle, the write-back first. The only stalls are the two that the
specification states: the read of a tile waits until the previous tile has
left the write-back, and sample 0 of tile n+2 comes no earlier than MARGIN
cycles after base_wr of tile n, which stands for the fine tile buffer
hand-over (the collapse of tile n starts after its base blend). There is no
bypass. A word copy is marked stale when its word is written after it was
read, and writing back a stale copy is the error.

2.2 Size and run
----------------

The model has three linear tiles (four words), two slot bits and MARGIN = 1,
the least margin at which it passes. The figures of the run are given in the
following table.

.. table:: Run of the pipeline model

   ===================== ============ ============= ========= ==============
   Model                 States       Rules fired   Time      Result
   ===================== ============ ============= ========= ==============
   base_store_pipeline   707          2,717         below 1 s no error found
   ===================== ============ ============= ========= ==============

3 Decisions for the specification
=================================

The models could be written only after the following was decided. Each item
is phrased for the specification.

1. The prefetch of a slot is held while a tile in flight that stores to the
   same DRAM address has not received the write response of its last burst
   (section 1.3). The interface rule for the same DRAM slot read and written,
   which leaves the order to software, does not hold at three tiles a frame
   or with slow write responses.
2. A tile's sample 0 is accepted only after the first AR of its prefetch
   has been presented, or when the tile needs no read, except for a tile
   started by a tag change. pix_in_ready is low while the prefetch is held.
3. A prefetch buffer of a tile processed with no reference is freed only
   after the last beat of its read, so the late data cannot land in the next
   tile's buffer.
4. The sequencer keeps at most four tile descriptors and retires them in
   arrival order. The slot bit of a tile is its descriptor index mod 2.
5. The write drain sends tiles in arrival order with a single AXI ID, and an
   outgoing buffer is freed only by the last write response of its tile.
6. After an out-of-range tile the prediction is unchanged, so the next tile
   is expected to be the one that was predicted for it.
7. The condition that a complete frame has been stored since rst_n is
   evaluated at each tile's sample 0. It holds once the last sample of a
   frame's last tile has been accepted, with every tile of the frame, from
   tile 0, matched and not dropped. The writes of that frame may still be
   draining, which the slot hold covers.
8. A slot that frame f did not write (mismatch, drop) holds an older frame's
   write when frame f+1 reads it. The header's 2-bit frame number rejects
   such a slot unless its last write is a multiple of four frames older than
   the expected one. The models leave the header out.
9. The base read of tile n is issued after its sample 0, from the received
   tags, and after tile n-1 has left the base write-back (written both words,
   or passed base_wr without a store). R4 is first needed near cycle 1024, so
   the read need not come before sample 0 as the schedule table shows, and a
   tag mismatch needs no second read.
10. "Tile t+1 after tile t" in the base-store rule means the previous tile in
    arrival order, whatever its linear number. A repeated tag (tile 0 twice
    after a mismatch) shares both words.
11. The base store port serves the write-back before a read. The write-back of
    a tile takes the two cycles after its base_wr, so tile n+2 may reuse the
    copy of tile n from the next cycle on. The schedule gives about 70 cycles.

4 What the models leave out
===========================

The following is not covered, and is left to the testbench.

* Bursts and beats. A slot read or write is one transfer, and the limit of two
  bursts each way is checked at tile level only.
* AXI error responses, the slot header check and FORMAT_ERROR.
* CTRL.ENABLE, the error bounds and weights, presetn alone, and a COMMIT that
  replaces a pending set.
* Frames of one and two tiles (set TILES to run them) and more than one
  special event in a run.
* The coarse tile buffers, and the coarse decode ahead of the tile inside the
  prefetch buffer.
* Word granularity of the fine tile buffers (two halves stand for 256 words).
* In the pipeline model, resets, macro boundaries (word w in macro w >> 11),
  the blend's own timing (base_wr may come in any cycle after the base is
  held) and a tile width of 16, at which three tiles share one word.

5 Counterexamples and bench tests
=================================

``make model-selftest`` builds each variant of the following table under
build/model/ with one constant changed and requires the stated failure. Each
row names the bench test that should cover the same case (+test=NAME).

.. table:: Counterexamples

   ============================ ================================================ ======================
   Variant                      Counterexample                                   Bench test
   ============================ ================================================ ======================
   PREFETCH_HOLD = false        Three tiles a frame, REF_VALID committed for     +test=small_frame
   (interface rule as written)  frame 2. Tile 0 of frame 2 is prefetched right
                                after sample 0 of tile 2, while tile 0 of frame
                                1 is still being packed. The read returns the
                                slot as it was before frame 1, and tile 0 uses
                                it as its reference.
   HOLD_UNTIL_B = false         Same frame. The hold ends when tile 0's write is +test=late_write_response
                                sent, the DRAM serves the read of tile 0 before
                                the write lands, and the stale slot is used.
   FINE_STALL = false           Tile 2 writes fine tile buffer 0 before the      +test=output_stall
                                collapse and packer of tile 0 have read it.
   READ_AFTER_WRITE = false     Tile 0 arrives twice (mismatch). The second copy +test=base_shared_word
                                reads word 0 before the first has written it
                                back, and its write-back would undo the first.
   MARGIN = 0                   Tile 2 starts in the cycle after base_wr of      RTL assertion on slot
                                tile 0, while the write-back of its second word  copy reuse, covered by
                                is still pending.                                +test=workload
   ============================ ================================================ ======================

The bench tests are suggested as follows. small_frame runs TILE_COUNT with one
Y tile and one tile of each chroma plane, no idle cycles and two alternating
reference buffers, and checks every tile of frame f+1 against the model with
frame f as its reference. late_write_response runs the same frames with each
write response held back 2,000 cycles while read data returns at once.
output_stall holds pix_out_ready low for long stretches with the input at
full rate. base_shared_word sends linear tiles 0, 0, 1, 2 and 1, 2, 3 in
frames without idle cycles and checks the next frame's output, which shows
the base store content.
