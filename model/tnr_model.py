#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# tnr_model.py    Bit-exact reference model of Hanksite-TNR
# ----------------------------------------------------------------------------

import argparse
import os
import sys
from dataclasses import dataclass, field

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

TILE_WIDTH     = 32
TILE_SAMPLES   = TILE_WIDTH * TILE_WIDTH
LEVELS         = 4
BASE_WIDTH     = TILE_WIDTH >> LEVELS
BASE_SAMPLES   = BASE_WIDTH * BASE_WIDTH
GROUP          = 4

G_MAX          = 8191
BAND_MIN       = -2048
BAND_MAX       = 2047
OUT_MAX        = 1023
FULL_WEIGHT    = 256

RECIPROCAL_SHIFT = 17

SLOT_BYTES     = 2048
SLOT_WORDS     = SLOT_BYTES // 8
BEAT_BYTES     = 16
BURST_BEATS    = 16
MAGIC          = 0xA5
FRAME_NUMBERS  = 4
TILE_CAPACITY  = 12288
BASE_WORDS     = 16384
BASE_LANES     = 3
BASE_LANE_BITS = 13

MASK64  = (1 << 64) - 1
MASK128 = (1 << 128) - 1

# band length limits in 64-bit words, level 0 to 3
LENGTH_LIMITS = ((4, 192), (1, 48), (1, 12), (1, 3))

# register offsets
CTRL        = 0x000
STATUS      = 0x004
REF_RD_BASE = 0x008
REF_WR_BASE = 0x00C
ERROR_BOUND = 0x010
TILE_COUNT  = 0x014
SPARE       = 0x018
COMMIT      = 0x01C

AXI_ERROR      = 1 << 0
FRAMING_ERROR  = 1 << 1
FORMAT_ERROR   = 1 << 2
COMMIT_PENDING = 1 << 8

REGISTER_MASKS = {
    CTRL:        0x00000003,
    REF_RD_BASE: 0x1FFFFFFF,
    REF_WR_BASE: 0x1FFFFFFF,
    ERROR_BOUND: 0x0000FFFF,
    TILE_COUNT:  0x3FFF3FFF,
    SPARE:       0x0000FFFF,
}


class ModelError(Exception):
    """A program that the block cannot run to a known result."""


# ----------------------------------------------------------------------------
# Arithmetic
# ----------------------------------------------------------------------------

def clamp(value, low, high):
    return low if value < low else high if value > high else value


def edge(index, size):
    return 0 if index < 0 else size - 1 if index >= size else index


BINOMIAL = (1, 4, 6, 4, 1)


def reduce_level(g):
    n = len(g)
    half = n // 2
    rows = []
    for r in range(n):
        row = g[r]
        rows.append([sum(BINOMIAL[b] * row[edge(2 * j + b - 2, n)] for b in range(5))
                     for j in range(half)])
    result = []
    for i in range(half):
        taps = [(BINOMIAL[a], rows[edge(2 * i + a - 2, n)]) for a in range(5)]
        result.append([(sum(h * row[j] for h, row in taps) + 128) >> 8 for j in range(half)])
    return result


def _expand_taps(m):
    taps = []
    for o in range(2 * m):
        i = o >> 1
        if o & 1:
            taps.append(((i, 4), (edge(i + 1, m), 4)))
        else:
            taps.append(((edge(i - 1, m), 1), (i, 6), (edge(i + 1, m), 1)))
    return taps


def expand(x):
    m = len(x)
    taps = _expand_taps(m)
    rows = [[sum(w * row[c] for c, w in tap) for tap in taps] for row in x]
    result = []
    for tap in taps:
        sources = [(w, rows[r]) for r, w in tap]
        result.append([(sum(w * row[j] for w, row in sources) + 32) >> 6 for j in range(2 * m)])
    return result


def detail(g, g_next):
    coarse = expand(g_next)
    return [[clamp((a - b + 2) >> 2, BAND_MIN, BAND_MAX) for a, b in zip(row, crow)]
            for row, crow in zip(g, coarse)]


def recon(q, e):
    return clamp(q * (2 * e + 1), BAND_MIN, BAND_MAX)


def blend(current, reference, weight):
    return reference + ((weight * (current - reference) + 128) >> 8)


def reciprocal(step):
    return -(-(1 << RECIPROCAL_SHIFT) // step)


def quantize(b, e):
    step = 2 * e + 1
    magnitude = ((abs(b) + e) * reciprocal(step)) >> RECIPROCAL_SHIFT
    return -magnitude if b < 0 else magnitude


def width(v):
    if v == 0:
        return 0
    return (v if v > 0 else ~v).bit_length() + 1


def group_widths(band):
    n = len(band)
    widths = []
    for gy in range(0, n, GROUP):
        for gx in range(0, n, GROUP):
            widths.append(max(width(band[y][x])
                              for y in range(gy, gy + GROUP) for x in range(gx, gx + GROUP)))
    return widths


def collapse(b4, q, bounds):
    levels = [None] * LEVELS + [b4]
    g = b4
    for k in range(LEVELS - 1, -1, -1):
        coarse = expand(g)
        e = bounds[k]
        g = [[clamp(c + 4 * recon(v, e), 0, G_MAX) for c, v in zip(crow, qrow)]
             for crow, qrow in zip(coarse, q[k])]
        levels[k] = g
    return levels


def output_samples(g0):
    return [min((v + 4) >> 3, OUT_MAX) for row in g0 for v in row]


def map2(function, a, b):
    return [[function(x, y) for x, y in zip(ra, rb)] for ra, rb in zip(a, b)]


# ----------------------------------------------------------------------------
# Tile pipeline
# ----------------------------------------------------------------------------

@dataclass
class TileResult:
    g: list
    l: list
    r: list
    b: list
    q: list
    widths: list
    weights: list
    bounds: list
    collapsed: list
    out: list


def split_weights(word):
    return [(word >> (8 * k)) & 0xFF for k in range(LEVELS + 1)]


def split_bounds(word):
    return [(word >> (4 * k)) & 0xF for k in range(LEVELS)]


def join_bounds(bounds):
    return sum(e << (4 * k) for k, e in enumerate(bounds))


def zeros(n):
    return [[0] * n for _ in range(n)]


def process_tile(samples, weight_word, bound_word, reference=None):
    """reference is None or (list of R_0..R_3, R_4), all already reconstructed."""
    rows = [samples[y * TILE_WIDTH:(y + 1) * TILE_WIDTH] for y in range(TILE_WIDTH)]
    weights = split_weights(weight_word)
    bounds = split_bounds(bound_word)

    # reduce
    g = [[[8 * p for p in row] for row in rows]]
    for k in range(LEVELS):
        g.append(reduce_level(g[k]))

    # detail bands
    l = [detail(g[k], g[k + 1]) for k in range(LEVELS)]

    # reference
    if reference is None:
        r = [zeros(TILE_WIDTH >> k) for k in range(LEVELS)] + [zeros(BASE_WIDTH)]
        effective = [FULL_WEIGHT] * (LEVELS + 1)
    else:
        r = list(reference[0]) + [reference[1]]
        effective = weights

    # blend and quantize
    b = [map2(lambda cur, ref, w=effective[k]: blend(cur, ref, w), l[k], r[k]) for k in range(LEVELS)]
    b.append(map2(lambda cur, ref: blend(cur, ref, effective[LEVELS]), g[LEVELS], r[LEVELS]))
    q = [[[quantize(v, bounds[k]) for v in row] for row in b[k]] for k in range(LEVELS)]
    widths = [group_widths(q[k]) for k in range(LEVELS)]

    # collapse
    collapsed = collapse(b[LEVELS], q, bounds)
    out = output_samples(collapsed[0])
    return TileResult(g, l, r, b, q, widths, weights, bounds, collapsed, out)


# ----------------------------------------------------------------------------
# Compressed slot
# ----------------------------------------------------------------------------

class BitWriter:
    def __init__(self):
        self.value = 0
        self.length = 0

    def put(self, value, bits):
        if bits:
            self.value |= (value & ((1 << bits) - 1)) << self.length
            self.length += bits

    def words(self):
        count = (self.length + 63) // 64
        return [(self.value >> (64 * i)) & MASK64 for i in range(count)]


class BitReader:
    def __init__(self, words, start_word):
        self.words = words
        self.position = 64 * start_word

    def get(self, bits):
        value = 0
        for i in range(bits):
            word = (self.position + i) >> 6
            bit = 0
            if word < len(self.words):
                bit = (self.words[word] >> ((self.position + i) & 63)) & 1
            value |= bit << i
        self.position += bits
        return value


def signed(value, bits):
    if bits == 0:
        return 0
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def band_bits(n, widths):
    groups_per_row = n // GROUP
    packed = 4 * len(widths) + GROUP * GROUP * sum(widths)
    raw = 12 * n * n
    return packed, raw, groups_per_row


def pack_band(q, widths):
    """Returns (64-bit words, raw flag) of one band."""
    n = len(q)
    packed, raw_bits, groups_per_row = band_bits(n, widths)
    writer = BitWriter()
    raw = packed >= raw_bits
    if raw:
        for row in q:
            for v in row:
                writer.put(v, 12)
    else:
        for w in widths:
            writer.put(w, 4)
        for y in range(n):
            for x in range(n):
                writer.put(q[y][x], widths[(y // GROUP) * groups_per_row + x // GROUP])
    return writer.words(), raw


def build_header(tile_linear, bound_word, raw_flags, lengths, frame_number=0):
    return (tile_linear & 0x3FFF
            | (frame_number % FRAME_NUMBERS) << 14
            | (bound_word & 0xFFFF) << 16
            | raw_flags << 32
            | lengths[0] << 36
            | lengths[1] << 44
            | lengths[2] << 50
            | lengths[3] << 54
            | MAGIC << 56)


def build_slot(tile_linear, bound_word, q, widths, frame_number=0):
    bands = [pack_band(q[k], widths[k]) for k in range(LEVELS)]
    lengths = [len(words) for words, _ in bands]
    raw_flags = sum(1 << k for k, (_, raw) in enumerate(bands) if raw)
    header = build_header(tile_linear, bound_word, raw_flags, lengths, frame_number)
    words = [header]
    for k in range(LEVELS - 1, -1, -1):
        words.extend(bands[k][0])
    return words


@dataclass
class Header:
    tile: int
    frame: int
    bounds: list
    raw_flags: int
    lengths: list
    magic: int

    def valid(self, tile_linear, frame_number):
        if self.magic != MAGIC or self.tile != tile_linear:
            return False
        if self.frame != frame_number % FRAME_NUMBERS:
            return False
        return all(low <= length <= high
                   for length, (low, high) in zip(self.lengths, LENGTH_LIMITS))


def parse_header(word):
    return Header(tile=word & 0x3FFF,
                  frame=(word >> 14) & 0x3,
                  bounds=split_bounds(word >> 16),
                  raw_flags=(word >> 32) & 0xF,
                  lengths=[(word >> 36) & 0xFF, (word >> 44) & 0x3F,
                           (word >> 50) & 0xF, (word >> 54) & 0x3],
                  magic=(word >> 56) & 0xFF)


def unpack_band(words, start_word, n, raw):
    reader = BitReader(words, start_word)
    if raw:
        return [[signed(reader.get(12), 12) for _ in range(n)] for _ in range(n)]
    groups_per_row = n // GROUP
    widths = [reader.get(4) for _ in range(groups_per_row * groups_per_row)]
    band = []
    for y in range(n):
        row = []
        for x in range(n):
            w = widths[(y // GROUP) * groups_per_row + x // GROUP]
            # widths above 12 only come from a corrupted slot, and wrap to 12 bits
            row.append(signed(signed(reader.get(w), w), 12))
        band.append(row)
    return band


def parse_slot(words, tile_linear, frame_number=0):
    """Returns (header, q bands 0..3 or None when the header is not valid).
    frame_number is the number that the slot's writer must have had."""
    header = parse_header(words[0] if words else 0)
    if not header.valid(tile_linear, frame_number):
        return header, None
    q = [None] * LEVELS
    start = 1
    for k in range(LEVELS - 1, -1, -1):
        q[k] = unpack_band(words, start, TILE_WIDTH >> k, (header.raw_flags >> k) & 1)
        start += header.lengths[k]
    return header, q


def used_words(header):
    return 1 + sum(header.lengths)


def words_to_beats(words):
    padded = list(words) + [0] * (len(words) & 1)
    return [padded[2 * m] | padded[2 * m + 1] << 64 for m in range(len(padded) // 2)]


def beats_to_words(beats):
    words = []
    for beat in beats:
        words.append(beat & MASK64)
        words.append((beat >> 64) & MASK64)
    return words


# ----------------------------------------------------------------------------
# Base store
# ----------------------------------------------------------------------------

class BaseStore:
    def __init__(self):
        self.words = [0] * BASE_WORDS

    @staticmethod
    def location(tile_linear, k):
        index = BASE_SAMPLES * tile_linear + k
        return index // BASE_LANES, index % BASE_LANES

    def read_tile(self, tile_linear):
        samples = []
        for k in range(BASE_SAMPLES):
            word, lane = self.location(tile_linear, k)
            samples.append((self.words[word] >> (BASE_LANE_BITS * lane)) & G_MAX)
        return [samples[y * BASE_WIDTH:(y + 1) * BASE_WIDTH] for y in range(BASE_WIDTH)]

    def write_tile(self, tile_linear, b4):
        flat = [v for row in b4 for v in row]
        for k, v in enumerate(flat):
            word, lane = self.location(tile_linear, k)
            shift = BASE_LANE_BITS * lane
            self.words[word] = self.words[word] & ~(G_MAX << shift) | (v & G_MAX) << shift


# ----------------------------------------------------------------------------
# Block model
# ----------------------------------------------------------------------------

@dataclass
class FrameSet:
    ref_valid: int
    rd_base: int
    wr_base: int
    y_tiles: int
    chroma_tiles: int

    def order(self):
        return ([(0, n) for n in range(self.y_tiles)]
                + [(1, n) for n in range(self.chroma_tiles)]
                + [(2, n) for n in range(self.chroma_tiles)])

    def linear(self, plane, tile):
        return tile + (0, self.y_tiles, self.y_tiles + self.chroma_tiles)[plane]

    def in_range(self, plane, tile):
        if plane > 2:
            return False
        count = self.y_tiles if plane == 0 else self.chroma_tiles
        return tile < count and self.linear(plane, tile) < TILE_CAPACITY

    def successor(self, plane, tile):
        order = self.order()
        index = order.index((plane, tile)) + 1
        return order[index] if index < len(order) else None


@dataclass
class Prefetch:
    tags: tuple
    tile_linear: int
    address: int
    error: bool


@dataclass
class TileRecord:
    index: int
    sequence: int
    segment: int
    plane: int
    tile: int
    weight: int
    bound_word: int
    spare: int
    tile_linear: int
    in_range: bool
    matched: bool
    use_ref: bool
    store: bool
    frame: FrameSet
    frame_number: int
    frame_last: bool
    reference_header: object = None
    reference: list = None
    samples: list = field(default_factory=list)
    result: object = None
    slot_words: list = None
    dropped: bool = False


class Block:
    def __init__(self):
        self.segment = 0
        self.dram = {}
        self.dram_written = set()
        self.armed_read_errors = []
        self.armed_write_errors = []
        self.base = BaseStore()
        self.outputs = []
        self.records = []
        self.sequence = 0
        self.apb_reset()
        self.core_reset(count_segment=False)

    # ------------------------------------------------------------------
    # APB side
    # ------------------------------------------------------------------

    def apb_reset(self):
        self.registers = {offset: 0 for offset in REGISTER_MASKS}
        self.status = 0
        self.commit_pending = 0
        self.last_committed = None
        self.live_enable = 0
        self.live_bounds = 0
        self.live_spare = 0
        self.apb_settled = False

    def transfer(self):
        self.live_enable = self.registers[CTRL] & 1
        self.live_bounds = self.registers[ERROR_BOUND]
        self.live_spare = self.registers[SPARE]

    def frame_set_from_registers(self):
        count = self.registers[TILE_COUNT]
        return FrameSet(ref_valid=(self.registers[CTRL] >> 1) & 1,
                        rd_base=self.registers[REF_RD_BASE],
                        wr_base=self.registers[REF_WR_BASE],
                        y_tiles=count & 0x3FFF,
                        chroma_tiles=(count >> 16) & 0x3FFF)

    def write(self, address, data):
        address &= 0xFFC
        if address in REGISTER_MASKS:
            self.registers[address] = data & REGISTER_MASKS[address]
        elif address == STATUS:
            self.status &= ~(data & (AXI_ERROR | FRAMING_ERROR | FORMAT_ERROR))
        elif address == COMMIT and data & 1:
            committed = self.frame_set_from_registers()
            self.last_committed = committed
            self.pending = committed
            self.commit_pending = 1
        self.transfer()
        self.apb_settled = True
        self.try_take()

    def read(self, address):
        address &= 0xFFC
        if address in REGISTER_MASKS:
            return self.registers[address]
        if address == STATUS:
            return self.status | (COMMIT_PENDING if self.commit_pending else 0)
        return 0

    # ------------------------------------------------------------------
    # Core side
    # ------------------------------------------------------------------

    def core_reset(self, count_segment=True):
        if count_segment:
            self.segment += 1
        self.current = None
        self.frame = None
        self.frame_number = 0
        self.frames_taken = 0
        self.need_set = True
        self.prediction = None
        self.frame_fresh = False
        self.frame_clean = False
        self.ref_ok = False
        self.prefetch = None
        self.dram_written = set()
        self.base_written = set()
        self.pending = self.last_committed
        if self.last_committed is not None:
            self.commit_pending = 1
        self.transfer()
        self.try_take()

    def try_take(self):
        if not self.need_set or self.pending is None:
            return
        self.frame = self.pending
        self.frame_number = self.frames_taken
        self.frames_taken = (self.frames_taken + 1) % FRAME_NUMBERS
        self.pending = None
        self.commit_pending = 0
        self.need_set = False
        self.frame_fresh = True
        order = self.frame.order()
        self.prediction = order[0] if order else None
        self.issue_prefetch()

    def slot_address(self, base, tile_linear):
        return (base << 11) + SLOT_BYTES * tile_linear

    def issue_prefetch(self):
        self.prefetch = None
        if self.prediction is None or not self.frame.ref_valid:
            return
        tile_linear = self.frame.linear(*self.prediction)
        address = self.slot_address(self.frame.rd_base, tile_linear)
        error = False
        for armed in list(self.armed_read_errors):
            if address <= armed < address + SLOT_BYTES:
                self.armed_read_errors.remove(armed)
                error = True
        if error:
            self.status |= AXI_ERROR
        self.prefetch = Prefetch(self.prediction, tile_linear, address, error)

    # The prefetch of a slot is held until every tile in flight that writes it
    # has its last write response, so the read sees the latest write in tile
    # order, which is the content when the tile starts.
    def read_slot(self, address):
        beats = [self.dram.get(address + BEAT_BYTES * m, 0) for m in range(SLOT_BYTES // BEAT_BYTES)]
        return beats_to_words(beats)

    def check_reference_source(self, prefetch, header):
        address = prefetch.address
        beats = (used_words(header) + 1) // 2
        for m in range(beats):
            beat_address = address + BEAT_BYTES * m
            if beat_address not in self.dram_written:
                raise ModelError("tile %d would use DRAM word %x, not written since the last core reset"
                                 % (prefetch.tile_linear, beat_address))
        if prefetch.tile_linear not in self.base_written:
            raise ModelError("tile %d would use a base not stored since the last core reset"
                             % prefetch.tile_linear)

    def can_start_tile(self):
        if not self.apb_settled:
            return False
        return self.live_enable == 1 and not self.need_set and self.prediction is not None

    def start_tile(self, plane, tile, weight):
        if not self.apb_settled:
            raise ModelError("tile starts before the APB reset values are known to have reached the core")
        if self.need_set:
            raise ModelError("tile %d/%d waits for a COMMIT that never comes" % (plane, tile))
        if not self.live_enable:
            raise ModelError("tile %d/%d waits for CTRL.ENABLE" % (plane, tile))
        frame = self.frame
        predicted = self.prediction
        in_range = frame.in_range(plane, tile)
        matched = in_range and (plane, tile) == predicted
        tile_linear = frame.linear(plane, tile) if in_range else 0
        use_ref = False
        header = None
        reference = None

        if matched:
            if self.frame_fresh:
                self.frame_clean = True
            prefetch = self.prefetch
            if frame.ref_valid and self.ref_ok and prefetch is not None and not prefetch.error:
                # the slot must come from the frame just before this one
                header, q = parse_slot(self.read_slot(prefetch.address), tile_linear,
                                       self.frame_number - 1)
                if q is None:
                    self.status |= FORMAT_ERROR
                else:
                    self.check_reference_source(prefetch, header)
                    use_ref = True
                    reference = [[[recon(v, header.bounds[k]) for v in row] for row in q[k]]
                                 for k in range(LEVELS)]
        else:
            self.status |= FRAMING_ERROR
            self.frame_clean = False
        self.frame_fresh = False

        if in_range:
            following = frame.successor(plane, tile)
        else:
            following = predicted
        frame_last = matched and following is None

        record = TileRecord(index=-1, sequence=self.sequence, segment=self.segment,
                            plane=plane, tile=tile, weight=weight, bound_word=self.live_bounds,
                            spare=self.live_spare, tile_linear=tile_linear, in_range=in_range,
                            matched=matched, use_ref=use_ref, store=in_range, frame=frame,
                            frame_number=self.frame_number, frame_last=frame_last,
                            reference_header=header, reference=reference)
        self.current = record
        self.sequence += 1

        if following is None:
            self.need_set = True
            self.prediction = None
            self.prefetch = None
            self.try_take()
        else:
            self.prediction = following
            self.issue_prefetch()

    def drop_tile(self):
        self.current.dropped = True
        self.status |= FRAMING_ERROR
        self.frame_clean = False
        self.current = None

    def accept(self, plane, tile, weight, sample):
        if self.current is not None and (self.current.plane, self.current.tile) != (plane, tile):
            self.drop_tile()
        if self.current is None:
            self.start_tile(plane, tile, weight)
        self.current.samples.append(sample)
        if len(self.current.samples) == TILE_SAMPLES:
            self.finish_tile()

    def finish_tile(self):
        record = self.current
        self.current = None
        reference = None
        if record.use_ref:
            reference = (record.reference, self.base.read_tile(record.tile_linear))
        record.result = process_tile(record.samples, record.weight, record.bound_word, reference)
        record.index = len(self.records)
        self.records.append(record)
        for i, v in enumerate(record.result.out):
            self.outputs.append((record.segment, int(i == TILE_SAMPLES - 1), v))

        if record.store:
            self.base.write_tile(record.tile_linear, record.result.b[LEVELS])
            self.base_written.add(record.tile_linear)
            record.slot_words = build_slot(record.tile_linear, record.bound_word,
                                           record.result.q, record.result.widths,
                                           record.frame_number)
            self.write_slot(record)

        if record.frame_last and self.frame_clean:
            self.ref_ok = True

    def write_slot(self, record):
        address = self.slot_address(record.frame.wr_base, record.tile_linear)
        beats = words_to_beats(record.slot_words)
        for first in range(0, len(beats), BURST_BEATS):
            count = min(BURST_BEATS, len(beats) - first)
            start = address + BEAT_BYTES * first
            for armed in list(self.armed_write_errors):
                if start <= armed < start + BEAT_BYTES * count:
                    self.armed_write_errors.remove(armed)
                    self.status |= AXI_ERROR
            for m in range(first, first + count):
                beat_address = address + BEAT_BYTES * m
                self.dram[beat_address] = beats[m]
                self.dram_written.add(beat_address)

    # ------------------------------------------------------------------
    # Program commands
    # ------------------------------------------------------------------

    def would_accept(self):
        return self.current is not None or self.can_start_tile()

    def command(self, words, samples):
        op = words[0]
        args = [int(x, 16) for x in words[1:]]
        if op == "W":
            self.write(args[0], args[1])
        elif op == "R":
            value = self.read(args[0]) & args[1]
            if value != args[2]:
                raise ModelError("read of %03x gives %08x under mask %08x, program expects %08x"
                                 % (args[0], value, args[1], args[2]))
        elif op == "T":
            plane, tile, weight, count = args
            for _ in range(count):
                self.accept(plane, tile, weight, next(samples))
        elif op == "H":
            if self.current is not None or not self.apb_settled:
                raise ModelError("a held sample is only known to wait at a settled tile boundary")
            if self.can_start_tile():
                raise ModelError("the block would accept the held sample")
        elif op == "C":
            self.core_reset()
        elif op == "P":
            self.apb_reset()
        elif op == "B":
            self.apb_reset()
            self.core_reset()
        elif op == "M":
            self.dram[args[0]] = args[1] & MASK128
        elif op == "X":
            self.armed_read_errors.append(args[0])
        elif op == "Y":
            self.armed_write_errors.append(args[0])
        elif op == "S":
            if args[0] != self.segment:
                raise ModelError("segment marker %d where the model is in segment %d"
                                 % (args[0], self.segment))
        elif op in ("Q", "I", "A", "F", "L", "D", "O", "G"):
            # timing and port checks of the testbench
            pass
        else:
            raise ModelError("unknown command %r" % op)

    def expected_dram(self):
        return sorted((address, self.dram[address]) for address in self.dram_written)


# ----------------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------------

def read_case(folder):
    with open(os.path.join(folder, "program.txt")) as handle:
        program = [line.split() for line in handle if line.strip()]
    with open(os.path.join(folder, "samples.hex")) as handle:
        samples = [int(line, 16) for line in handle if line.strip()]
    return program, samples


def run_program(program, samples):
    block = Block()
    stream = iter(samples)
    for line, words in enumerate(program, 1):
        try:
            block.command(words, stream)
        except ModelError as error:
            raise ModelError("program line %d (%s): %s" % (line, " ".join(words), error))
    return block


def format_outputs(block):
    return ["%x %x %03x" % entry for entry in block.outputs]


def format_dram(block):
    return ["%010x %032x" % entry for entry in block.expected_dram()]


# ----------------------------------------------------------------------------
# Dump of one tile
# ----------------------------------------------------------------------------

def dump_matrix(name, matrix, out):
    out.write("%s %dx%d\n" % (name, len(matrix), len(matrix[0])))
    for row in matrix:
        out.write(" ".join("%d" % v for v in row) + "\n")


def dump_tile(record, out):
    result = record.result
    out.write("tile %d sequence %d segment %d plane %d tile %d linear %d\n"
              % (record.index, record.sequence, record.segment, record.plane, record.tile,
                 record.tile_linear))
    out.write("in_range %d matched %d use_ref %d store %d frame %d frame_last %d\n"
              % (record.in_range, record.matched, record.use_ref, record.store, record.frame_number,
                 record.frame_last))
    out.write("weight %010x w %s\n" % (record.weight, " ".join("%d" % w for w in result.weights)))
    out.write("bound %04x e %s spare %04x\n"
              % (record.bound_word, " ".join("%d" % e for e in result.bounds), record.spare))
    header = record.reference_header
    if header is not None:
        out.write("reference header tile %d frame %d e %s raw %x lengths %s\n"
                  % (header.tile, header.frame, " ".join("%d" % e for e in header.bounds),
                     header.raw_flags,
                     " ".join("%d" % n for n in header.lengths)))
    dump_matrix("P", [record.samples[y * TILE_WIDTH:(y + 1) * TILE_WIDTH]
                      for y in range(TILE_WIDTH)], out)
    for k in range(LEVELS + 1):
        dump_matrix("G%d" % k, result.g[k], out)
    for k in range(LEVELS):
        dump_matrix("L%d" % k, result.l[k], out)
    for k in range(LEVELS + 1):
        dump_matrix("R%d" % k, result.r[k], out)
    for k in range(LEVELS + 1):
        dump_matrix("B%d" % k, result.b[k], out)
    for k in range(LEVELS):
        dump_matrix("Q%d" % k, result.q[k], out)
    for k in range(LEVELS):
        out.write("W%d %s\n" % (k, " ".join("%d" % w for w in result.widths[k])))
    for k in range(LEVELS - 1, -1, -1):
        dump_matrix("C%d" % k, result.collapsed[k], out)
    dump_matrix("OUT", [result.out[y * TILE_WIDTH:(y + 1) * TILE_WIDTH] for y in range(TILE_WIDTH)],
                out)
    if record.slot_words is not None:
        address = (record.frame.wr_base << 11) + SLOT_BYTES * record.tile_linear
        out.write("SLOT %010x words %d\n" % (address, len(record.slot_words)))
        for i in range(0, len(record.slot_words), 4):
            out.write(" ".join("%016x" % w for w in record.slot_words[i:i + 4]) + "\n")


def case_folder(name):
    if os.path.isdir(name):
        return name
    root = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
    return os.path.join(root, name)


def main(argv):
    parser = argparse.ArgumentParser(description="Hanksite-TNR reference model")
    parser.add_argument("--dump", nargs=2, metavar=("CASE", "TILE"),
                        help="print the intermediate values of processed tile TILE of CASE")
    parser.add_argument("--run", metavar="CASE",
                        help="run CASE and compare its expected files")
    options = parser.parse_args(argv)

    if options.dump:
        block = run_program(*read_case(case_folder(options.dump[0])))
        index = int(options.dump[1], 0)
        if not 0 <= index < len(block.records):
            sys.exit("tile %d out of range, the case processes %d tiles" % (index, len(block.records)))
        dump_tile(block.records[index], sys.stdout)
        return 0

    if options.run:
        folder = case_folder(options.run)
        block = run_program(*read_case(folder))
        failures = 0
        for name, lines in (("expected_out.txt", format_outputs(block)),
                            ("expected_dram.txt", format_dram(block))):
            with open(os.path.join(folder, name)) as handle:
                stored = [line.rstrip("\n") for line in handle]
            if stored != lines:
                print("MISMATCH %s" % name)
                failures += 1
        print("%s: %d tiles, %d output samples, %d DRAM words, %s"
              % (options.run, len(block.records), len(block.outputs), len(block.expected_dram()),
                 "FAIL" if failures else "PASS"))
        return 1 if failures else 0

    parser.print_help()
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
