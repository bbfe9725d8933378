#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# test_model.py    Self-tests of the Hanksite-TNR reference model
# ----------------------------------------------------------------------------

import os
import random
import subprocess
import sys
import unittest

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import tnr_model as m

REPOSITORY = os.path.dirname(HERE)


def random_band(rng, n, amplitude):
    return [[rng.randint(-amplitude, amplitude - 1) if amplitude else 0 for _ in range(n)]
            for _ in range(n)]


def random_tile(rng, kind):
    if kind == "flat":
        level = rng.randint(0, 1023)
        return [level] * m.TILE_SAMPLES
    if kind == "noise":
        return [rng.randint(0, 1023) for _ in range(m.TILE_SAMPLES)]
    if kind == "binary":
        return [rng.choice((0, 1023)) for _ in range(m.TILE_SAMPLES)]
    base = rng.randint(100, 900)
    return [min(1023, max(0, base + (x - 16) * 3 + int(rng.gauss(0, 20))))
            for y in range(32) for x in range(32)]


def command(*words):
    return [str(w) for w in words]


# ----------------------------------------------------------------------------
# Arithmetic
# ----------------------------------------------------------------------------

class Arithmetic(unittest.TestCase):

    def test_reciprocal_exact(self):
        for step in range(1, 32):
            multiplier = m.reciprocal(step)
            self.assertEqual(multiplier, -(-(1 << 17) // step))
            for n in range(4096):
                self.assertEqual((n * multiplier) >> m.RECIPROCAL_SHIFT, n // step,
                                 "n %d step %d" % (n, step))

    def test_quantizer_error_bound(self):
        for e in range(16):
            step = 2 * e + 1
            for b in range(m.BAND_MIN, m.BAND_MAX + 1):
                q = m.quantize(b, e)
                magnitude = (abs(b) + e) // step
                self.assertEqual(q, -magnitude if b < 0 else magnitude)
                self.assertLessEqual(abs(b - q * step), e)
                self.assertTrue(m.BAND_MIN <= q <= m.BAND_MAX)

    def test_recon_bounds(self):
        for e in range(16):
            for q in range(m.BAND_MIN, m.BAND_MAX + 1):
                value = m.recon(q, e)
                self.assertTrue(m.BAND_MIN <= value <= m.BAND_MAX)
                if m.BAND_MIN <= q * (2 * e + 1) <= m.BAND_MAX:
                    self.assertEqual(value, q * (2 * e + 1))
            for b in range(m.BAND_MIN, m.BAND_MAX + 1, 7):
                self.assertLessEqual(abs(m.recon(m.quantize(b, e), e) - b), e)

    def test_width_definition(self):
        self.assertEqual(m.width(0), 0)
        for v in range(m.BAND_MIN, m.BAND_MAX + 1):
            if v == 0:
                continue
            least = next(w for w in range(1, 13) if -(1 << (w - 1)) <= v <= (1 << (w - 1)) - 1)
            self.assertEqual(m.width(v), least, "value %d" % v)
        self.assertEqual([m.width(v) for v in (-1, 1, -2, 2, 2047, -2048)], [1, 2, 2, 3, 12, 12])

    def test_blend_between(self):
        rng = random.Random(5)
        for _ in range(20000):
            current = rng.randint(m.BAND_MIN, m.BAND_MAX)
            reference = rng.randint(m.BAND_MIN, m.BAND_MAX)
            weight = rng.randint(0, 256)
            value = m.blend(current, reference, weight)
            self.assertTrue(min(current, reference) <= value <= max(current, reference))
            self.assertEqual(m.blend(current, reference, 256), current)
            self.assertEqual(m.blend(current, reference, 0), reference)

    def test_reduce_is_cascaded_sums(self):
        rng = random.Random(6)
        for n in (32, 16, 8, 4):
            g = [[rng.randint(0, m.G_MAX) for _ in range(n)] for _ in range(n)]
            rows = []
            for row in g:
                line = [row[0]] * 2 + row + [row[-1]] * 2
                for _ in range(4):
                    line = [a + b for a, b in zip(line, line[1:])]
                rows.append(line[0::2])
            columns = []
            for j in range(n // 2):
                line = [rows[0][j]] * 2 + [r[j] for r in rows] + [rows[-1][j]] * 2
                for _ in range(4):
                    line = [a + b for a, b in zip(line, line[1:])]
                columns.append([(v + 128) >> 8 for v in line[0::2]])
            expected = [[columns[j][i] for j in range(n // 2)] for i in range(n // 2)]
            self.assertEqual(m.reduce_level(g), expected)

    def test_expand_keeps_flat(self):
        for level in (0, 1, 4095, m.G_MAX):
            for n in (2, 4, 8, 16):
                self.assertEqual(m.expand([[level] * n for _ in range(n)]),
                                 [[level] * 2 * n for _ in range(2 * n)])

    def test_expand_matches_product_taps(self):
        rng = random.Random(11)
        for m_size in (2, 4, 8, 16):
            x = [[rng.randint(0, m.G_MAX) for _ in range(m_size)] for _ in range(m_size)]

            def taps(o):
                i = o // 2
                if o % 2:
                    return [(i, 4), (min(i + 1, m_size - 1), 4)]
                return [(max(i - 1, 0), 1), (i, 6), (min(i + 1, m_size - 1), 1)]

            expected = [[(sum(wy * wx * x[ry][cx] for ry, wy in taps(y) for cx, wx in taps(o))
                          + 32) >> 6 for o in range(2 * m_size)] for y in range(2 * m_size)]
            self.assertEqual(m.expand(x), expected)

    def test_collapse_reproduces_input(self):
        # Bounds 0 and no reference leave only the detail rounding of at most
        # 2 (10.3) a level, so the output lies within one LSB of the input.
        rng = random.Random(7)
        for kind in ("flat", "noise", "binary", "smooth") * 6:
            samples = random_tile(rng, kind)
            result = m.process_tile(samples, rng.getrandbits(40), 0)
            for k in range(m.LEVELS):
                self.assertEqual(result.q[k], result.l[k])
            worst = max(abs(a - b) for a, b in zip(samples, result.out))
            self.assertLessEqual(worst, 1, kind)
            if kind == "flat":
                self.assertEqual(result.out, samples)


# ----------------------------------------------------------------------------
# Slot format and base store
# ----------------------------------------------------------------------------

class SlotFormat(unittest.TestCase):

    def test_band_round_trip(self):
        rng = random.Random(8)
        for k in range(m.LEVELS):
            n = m.TILE_WIDTH >> k
            for amplitude in (0, 1, 2, 5, 40, 700, 2048):
                band = random_band(rng, n, amplitude)
                widths = m.group_widths(band)
                words, raw = m.pack_band(band, widths)
                packed_bits = 4 * len(widths) + 16 * sum(widths)
                raw_bits = 12 * n * n
                self.assertEqual(raw, packed_bits >= raw_bits)
                self.assertEqual(len(words), -(-(raw_bits if raw else packed_bits) // 64))
                low, high = m.LENGTH_LIMITS[k]
                self.assertTrue(low <= len(words) <= high)
                self.assertEqual(m.unpack_band(words, 0, n, raw), band)

    def test_slot_round_trip(self):
        rng = random.Random(9)
        for kind in ("flat", "noise", "binary", "smooth") * 3:
            bounds = [rng.randint(0, 15) for _ in range(4)]
            result = m.process_tile(random_tile(rng, kind), rng.getrandbits(40),
                                    m.join_bounds(bounds))
            tile_linear = rng.randrange(m.TILE_CAPACITY)
            words = m.build_slot(tile_linear, m.join_bounds(bounds), result.q, result.widths)
            self.assertLessEqual(len(words), m.SLOT_WORDS)
            beats = m.words_to_beats(words)
            read_back = m.beats_to_words(beats + [rng.getrandbits(128)] * (128 - len(beats)))
            header, q = m.parse_slot(read_back, tile_linear)
            self.assertIsNotNone(q)
            self.assertEqual(header.bounds, bounds)
            self.assertEqual(header.tile, tile_linear)
            self.assertEqual(q, result.q)
            self.assertEqual(m.used_words(header), len(words))

    def test_largest_slot_fills_it(self):
        band = [[[(-2048 if (x + y) % 2 else 2047) for x in range(32 >> k)] for y in range(32 >> k)]
                for k in range(m.LEVELS)]
        words = m.build_slot(3, 0, band, [m.group_widths(b) for b in band])
        self.assertEqual(len(words), m.SLOT_WORDS)
        self.assertEqual((words[0] >> 32) & 0xF, 0xF)

    def test_header_checks(self):
        rng = random.Random(10)
        result = m.process_tile(random_tile(rng, "smooth"), 0, 0x1234)
        words = m.build_slot(17, 0x1234, result.q, result.widths)
        header = words[0]
        self.assertIsNotNone(m.parse_slot(words, 17)[1])
        self.assertIsNone(m.parse_slot(words, 18)[1])
        self.assertIsNone(m.parse_slot([header ^ (1 << 60)] + words[1:], 17)[1])
        for shift, size, bad in ((36, 8, 3), (36, 8, 193), (44, 6, 0), (44, 6, 49),
                                 (50, 4, 0), (50, 4, 13), (54, 2, 0)):
            changed = header & ~(((1 << size) - 1) << shift) | bad << shift
            self.assertIsNone(m.parse_slot([changed] + words[1:], 17)[1], (shift, bad))
        self.assertEqual(header >> 56, 0xA5)
        self.assertEqual((header >> 16) & 0xFFFF, 0x1234)

    def test_header_frame_number(self):
        rng = random.Random(11)
        result = m.process_tile(random_tile(rng, "smooth"), 0, 0x2121)
        for number in range(4):
            words = m.build_slot(9, 0x2121, result.q, result.widths, number)
            self.assertEqual((words[0] >> 14) & 0x3, number)
            for expected in range(-1, 9):
                valid = m.parse_slot(words, 9, expected)[1] is not None
                self.assertEqual(valid, expected % 4 == number, (number, expected))

    def test_stream_bit_order(self):
        writer = m.BitWriter()
        writer.put(0x5, 4)
        writer.put(-1, 3)
        writer.put(-1, 61)
        self.assertEqual(writer.words(), [0x5 | 0x7 << 4 | ((1 << 57) - 1) << 7, 0xF])
        self.assertEqual(m.words_to_beats([1, 2, 3]), [1 | 2 << 64, 3])

    def test_base_store_layout(self):
        store = m.BaseStore()
        store.write_tile(5, [[1, 2], [3, 4]])
        store.write_tile(6, [[5, 6], [7, 8]])
        store.write_tile(4, [[8191, 0], [8191, 0]])
        self.assertEqual(store.read_tile(5), [[1, 2], [3, 4]])
        self.assertEqual(store.read_tile(6), [[5, 6], [7, 8]])
        # tile 5 starts at index 20: word 6 lane 2, then word 7 lanes 0 to 2
        self.assertEqual(store.words[6] >> 26, 1)
        self.assertEqual(store.words[7], 2 | 3 << 13 | 4 << 26)
        self.assertEqual(store.words[8], 5 | 6 << 13 | 7 << 26)
        self.assertEqual(store.words[6] & 0x3FFFFFF, 8191)


# ----------------------------------------------------------------------------
# Block behaviour
# ----------------------------------------------------------------------------

FLAT = [300] * m.TILE_SAMPLES


def setup(block, ref_valid=0, rd=0, wr=0x100, ny=2, nc=1):
    for address, data in ((m.CTRL, 1 | ref_valid << 1), (m.REF_RD_BASE, rd),
                          (m.REF_WR_BASE, wr), (m.TILE_COUNT, ny | nc << 16), (m.COMMIT, 1)):
        block.write(address, data)


def send(block, plane, tile, samples=FLAT, weight=0x8080808080):
    block.command(command("T", plane, "%x" % tile, "%x" % weight, "%x" % len(samples)),
                  iter(samples))


def frame(block, order=((0, 0), (0, 1), (1, 0), (2, 0))):
    for plane, tile in order:
        send(block, plane, tile)


class Block(unittest.TestCase):

    def test_register_reset_and_masks(self):
        block = m.Block()
        for address in range(0, 0x40, 4):
            self.assertEqual(block.read(address), 0)
        expected = {m.CTRL: 0x3, m.REF_RD_BASE: 0x1FFFFFFF, m.REF_WR_BASE: 0x1FFFFFFF,
                    m.ERROR_BOUND: 0xFFFF, m.TILE_COUNT: 0x3FFF3FFF, m.SPARE: 0xFFFF}
        for address, value in expected.items():
            block.write(address, 0xFFFFFFFF)
            self.assertEqual(block.read(address), value)
        block.write(0x020, 0xFFFFFFFF)
        self.assertEqual(block.read(0x020), 0)
        self.assertEqual(block.read(m.COMMIT), 0)

    def test_commit_is_taken_per_frame(self):
        block = m.Block()
        setup(block)
        self.assertEqual(block.read(m.STATUS), 0)
        send(block, 0, 0)
        setup(block, 1, 0x100, 0x200)
        self.assertEqual(block.read(m.STATUS), m.COMMIT_PENDING)
        frame(block, ((0, 1), (1, 0), (2, 0), (0, 0)))
        self.assertEqual(block.read(m.STATUS), 0)
        self.assertEqual([r.use_ref for r in block.records], [False] * 4 + [True])

    def test_tag_mismatch_follows_received_tags(self):
        block = m.Block()
        setup(block, ny=4)
        frame(block, ((0, 0), (0, 1), (0, 2), (0, 3), (1, 0), (2, 0)))
        setup(block, 1, 0x100, 0x200, ny=4)
        frame(block, ((0, 0), (0, 2), (0, 3), (3, 0), (1, 0), (2, 0)))
        self.assertEqual(block.read(m.STATUS), m.FRAMING_ERROR)
        used = [(r.plane, r.tile, r.use_ref, r.store) for r in block.records[6:]]
        self.assertEqual(used, [(0, 0, True, True), (0, 2, False, True), (0, 3, True, True),
                                (3, 0, False, False), (1, 0, True, True), (2, 0, True, True)])

    def test_tag_change_drops_tile(self):
        block = m.Block()
        setup(block)
        send(block, 0, 0, FLAT[:500])
        send(block, 0, 1)
        self.assertEqual(len(block.records), 1)
        self.assertEqual(len(block.outputs), m.TILE_SAMPLES)
        self.assertEqual((block.records[0].tile, block.records[0].matched), (1, True))
        self.assertEqual(block.read(m.STATUS), m.FRAMING_ERROR)

    def test_reference_after_core_reset(self):
        block = m.Block()
        setup(block)
        frame(block)
        setup(block, 1, 0x100, 0x200)
        send(block, 0, 0)
        block.core_reset()
        frame(block)
        setup(block, 1, 0x200, 0x100)
        frame(block)
        self.assertEqual([r.use_ref for r in block.records], [False] * 4 + [True] + [False] * 4 + [True] * 4)
        self.assertEqual(block.records[-1].segment, 1)

    def test_read_error_and_bad_header_drop_reference(self):
        block = m.Block()
        setup(block)
        frame(block)
        setup(block, 1, 0x100, 0x200)
        block.command(["X", "%x" % ((0x100 << 11) + 2048 + 300)], iter(()))
        header_address = (0x100 << 11) + 2 * 2048
        block.dram[header_address] ^= 1 << 60
        frame(block)
        self.assertEqual([r.use_ref for r in block.records[4:]], [True, False, False, True])
        self.assertEqual(block.read(m.STATUS), m.AXI_ERROR | m.FORMAT_ERROR)

    def test_slot_from_an_older_frame_is_rejected(self):
        block = m.Block()
        setup(block)
        for index, (rd, wr) in enumerate(((0x100, 0x200), (0x200, 0x100), (0x100, 0x200))):
            send(block, 0, 0)
            setup(block, 1, rd, wr)
            # frame 2 drops Y1, so slot 1 at 0x100 keeps frame 0's write
            if index == 2:
                send(block, 0, 1, FLAT[:200])
                frame(block, ((1, 0), (2, 0)))
            else:
                frame(block, ((0, 1), (1, 0), (2, 0)))
        block.write(m.STATUS, 0x7)
        frame(block)
        numbers = [r.frame_number for r in block.records]
        self.assertEqual(numbers, [0] * 4 + [1] * 4 + [2] * 3 + [3] * 4)
        header = block.dram[(0x100 << 11) + 2048]
        self.assertEqual((header >> 14) & 0x3, 0)
        self.assertEqual([r.use_ref for r in block.records[11:]], [True, False, True, True])
        self.assertEqual(block.read(m.STATUS), m.FORMAT_ERROR)

        # rst_n clears the count, so frame 1 after it wants the first frame's slots
        block.core_reset()
        frame(block)
        setup(block, 1, 0x200, 0x100)
        frame(block)
        numbers = [r.frame_number for r in block.records[15:]]
        self.assertEqual(numbers, [0] * 4 + [1] * 4)
        self.assertEqual([r.use_ref for r in block.records[15:]], [False] * 4 + [True] * 4)

    def test_slot_written_in_whole_beats(self):
        block = m.Block()
        setup(block, wr=0x100)
        send(block, 0, 0, random_tile(random.Random(12), "smooth"))
        words = block.records[0].slot_words
        written = [address for address, _ in block.expected_dram()]
        beats = (len(words) + 1) // 2
        self.assertEqual(written, [(0x100 << 11) + 16 * k for k in range(beats)])
        if len(words) % 2:
            self.assertEqual(block.dram[written[-1]] >> 64, 0)
        block.command(["Y", "%x" % ((0x100 << 11) + 2048 + 16 * 8)], iter(()))
        send(block, 0, 1, FLAT)
        self.assertEqual(block.read(m.STATUS), 0)
        send(block, 1, 0, random_tile(random.Random(13), "noise"))
        self.assertEqual(block.read(m.STATUS), 0)
        block.command(["Y", "%x" % ((0x100 << 11) + 3 * 2048 + 16 * 16)], iter(()))
        send(block, 2, 0, random_tile(random.Random(14), "binary"))
        self.assertEqual(block.read(m.STATUS), m.AXI_ERROR)

    def test_enable_gates_tile_start(self):
        block = m.Block()
        setup(block)
        send(block, 0, 0, FLAT[:100])
        block.write(m.CTRL, 0)
        send(block, 0, 0, FLAT[100:])
        self.assertFalse(block.can_start_tile())
        with self.assertRaises(m.ModelError):
            send(block, 0, 1)


# ----------------------------------------------------------------------------
# Committed cases
# ----------------------------------------------------------------------------

class Cases(unittest.TestCase):

    def test_cases_are_current(self):
        generator = os.path.join(REPOSITORY, "tests", "cases", "generate.py")
        result = subprocess.run([sys.executable, generator, "--check"],
                                capture_output=True, text=True)
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)


if __name__ == "__main__":
    unittest.main()
