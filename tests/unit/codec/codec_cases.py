#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# codec_cases.py    Stimulus and checks for the codec unit tests
# ----------------------------------------------------------------------------

import argparse
import os
import random
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import tnr_model as model  # noqa: E402

LEVELS = model.LEVELS
WIDTH = model.TILE_WIDTH
SLOT_BEATS = model.SLOT_WORDS // 2


# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------

def band_from(values, n):
    return [values[y * n:(y + 1) * n] for y in range(n)]


def random_band(rng, n, style):
    """q values of one band in one of a few styles."""
    values = []
    groups = n // 4
    if style == "zero":
        return band_from([0] * (n * n), n)
    if style == "full":
        return band_from([rng.choice((-2048, 2047, rng.randint(-2048, 2047)))
                          for _ in range(n * n)], n)
    # per-group width drawn first, then values that reach it
    group_width = [rng.choice((0, 0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12))
                   for _ in range(groups * groups)]
    if style == "small":
        group_width = [min(w, 3) for w in group_width]
    for y in range(n):
        for x in range(n):
            w = group_width[(y // 4) * groups + x // 4]
            if w == 0:
                values.append(0)
            else:
                low = -(1 << (w - 1))
                high = (1 << (w - 1)) - 1
                values.append(rng.randint(low, high))
    return band_from(values, n)


def threshold_band(rng, n, over):
    """Band whose width sum sits exactly at (over=True) or one below the raw threshold."""
    groups = (n // 4) ** 2
    raw_bits = 12 * n * n
    target = -(-(raw_bits - 4 * groups) // 16) - (0 if over else 1)
    widths = [target // groups] * groups
    for g in range(target - sum(widths)):
        widths[g] += 1
    values = [0] * (n * n)
    per_row = n // 4
    for g, w in enumerate(widths):
        gy, gx = divmod(g, per_row)
        for k in range(16):
            y, x = gy * 4 + k // 4, gx * 4 + k % 4
            values[y * n + x] = -(1 << (w - 1)) if (k == 0 and w) else rng.randint(-1, 0) if w else 0
    return band_from(values, n)


def make_tiles(seed, count):
    rng = random.Random(seed)
    tiles = []
    plans = [
        ["zero", "zero", "zero", "zero"],
        ["full", "full", "full", "full"],
        ["mixed", "mixed", "mixed", "mixed"],
        ["small", "zero", "full", "mixed"],
        ["over", "under", "over", "under"],
        ["under", "over", "under", "over"],
        ["mixed", "small", "mixed", "full"],
    ]
    for t in range(count):
        plan = plans[t] if t < len(plans) else [rng.choice(("zero", "full", "mixed", "small"))
                                                for _ in range(LEVELS)]
        q = []
        for k in range(LEVELS):
            n = WIDTH >> k
            style = plan[k]
            if style in ("over", "under"):
                q.append(threshold_band(rng, n, style == "over"))
            else:
                q.append(random_band(rng, n, style))
        widths = [model.group_widths(q[k]) for k in range(LEVELS)]
        tiles.append({
            "linear": rng.randrange(1 << 14),
            "bound": rng.randrange(1 << 16),
            "store": 0 if t in (5, 9) else 1,
            "drop": 1 if t == 9 else 0,
            "q": q,
            "widths": widths,
        })
    return tiles


# ----------------------------------------------------------------------------
# Compressor
# ----------------------------------------------------------------------------

def write_compress(out, tiles):
    os.makedirs(out, exist_ok=True)
    with open(os.path.join(out, "tiles.txt"), "w") as f:
        for t, tile in enumerate(tiles):
            f.write("%x %04x %04x %x %x\n" % (t & 1, tile["linear"], tile["bound"],
                                            tile["store"], tile["drop"]))
    with open(os.path.join(out, "coarse.txt"), "w") as f:
        for tile in tiles:
            for k in (3, 2, 1):
                for w in tile["widths"][k]:
                    f.write("1 %03x\n" % w)
                for row in tile["q"][k]:
                    for v in row:
                        f.write("0 %03x\n" % (v & 0xFFF))
    with open(os.path.join(out, "fine.txt"), "w") as f:
        for tile in tiles:
            w0 = tile["widths"][0]
            for j in range(0, len(w0), 4):
                value = sum(w0[j + i] << (4 * i) for i in range(4))
                f.write("1 %04x\n" % value)
            for row in tile["q"][0]:
                for v in row:
                    f.write("0 %04x\n" % (v & 0xFFF))
    with open(os.path.join(out, "expected.txt"), "w") as f:
        for t, tile in enumerate(tiles):
            words = model.build_slot(tile["linear"], tile["bound"], tile["q"], tile["widths"])
            beats = model.words_to_beats(words)
            stored = tile["store"] and not tile["drop"]
            f.write("P %x %x\n" % (t & 1, len(beats)))
            if stored:
                for beat in beats:
                    f.write("%032x\n" % beat)
    raw_flags = []
    for tile in tiles:
        words = model.build_slot(tile["linear"], tile["bound"], tile["q"], tile["widths"])
        raw_flags.append((words[0] >> 32) & 0xF)
    print("compress cases: %d tiles, raw flags %s" % (len(tiles), " ".join("%x" % r for r in raw_flags)))


def read_lines(path):
    with open(path) as f:
        return [line.split() for line in f if line.strip()]


def check_compress(out):
    expected = read_lines(os.path.join(out, "expected.txt"))
    actual = read_lines(os.path.join(out, "compress_out.txt"))
    errors = 0
    if len(expected) != len(actual):
        print("FAIL compress: %d lines expected, %d received" % (len(expected), len(actual)))
        errors += 1
    for i, (e, a) in enumerate(zip(expected, actual)):
        if e != a:
            errors += 1
            if errors <= 10:
                print("FAIL compress line %d: expected %s, received %s" % (i, " ".join(e), " ".join(a)))
    tiles = sum(1 for e in expected if e[0] == "P")
    if errors:
        print("FAIL codec compress: %d mismatches" % errors)
        return 1
    print("PASS codec compress: %d tiles, %d lines" % (tiles, len(expected)))
    return 0


# ----------------------------------------------------------------------------
# Decompressor
# ----------------------------------------------------------------------------

def read_drained(path):
    """Beats drained from the compressor, one list a tile (empty when not stored)."""
    slots = []
    current = None
    for fields in read_lines(path):
        if fields[0] == "P":
            current = []
            slots.append(current)
        else:
            current.append(int(fields[0], 16))
    return slots


def corrupt(words, how, rng):
    words = list(words)
    if how == "magic":
        words[0] ^= 1 << 60
    elif how == "tile":
        words[0] ^= 1 << 3
    elif how == "tile_top":
        words[0] ^= 1 << 13
    elif how == "length":
        words[0] = words[0] & ~(0x3 << 54)
    elif how == "wide":
        # a valid header whose band 0 claims widths above 12 in every group
        header = model.parse_header(words[0])
        start = 1 + header.lengths[1] + header.lengths[2] + header.lengths[3]
        if not header.raw_flags & 1:
            for j in range(4):
                words[start + j] = int("".join(rng.choice("def") for _ in range(16)), 16)
    return words


def write_decompress(out, tiles, drained):
    rng = random.Random(7)
    os.makedirs(out, exist_ok=True)
    cases = []
    # (pf_ok, use_ref, corruption) for each tile
    plans = [(1, 1, None)] * 8 + [(0, 1, None), (1, 1, "magic"), (1, 1, "tile"),
                                   (1, 1, "length"), (1, 0, None), (1, 1, "wide"), (1, 1, "tile_top"),
                                   (1, 1, None)]
    for t, (ok, use_ref, how) in enumerate(plans):
        # the wide-width case needs a packed band 0
        tile = tiles[2] if how == "wide" else tiles[t % len(tiles)]
        words = model.build_slot(tile["linear"], tile["bound"], tile["q"], tile["widths"])
        stored = tile["store"] and not tile["drop"]
        if drained is not None and t < len(tiles) and stored:
            words = model.beats_to_words(drained[t])
        if how:
            words = corrupt(words, how, rng)
        words = (words + [0] * model.SLOT_WORDS)[:model.SLOT_WORDS]
        for i in range(len(words)):
            if i >= 1 + sum(model.parse_header(words[0]).lengths) and how is None:
                words[i] = rng.getrandbits(64)
        cases.append((t & 1, ok, tile["linear"], use_ref, words))

    with open(os.path.join(out, "slots.txt"), "w") as f:
        for slot, ok, linear, use_ref, words in cases:
            f.write("%x %x %04x %x\n" % (slot, ok, linear, use_ref))
            for beat in model.words_to_beats(words):
                f.write("%032x\n" % beat)

    with open(os.path.join(out, "expected.txt"), "w") as f:
        for slot, ok, linear, use_ref, words in cases:
            header, q = model.parse_slot(words, linear)
            valid = ok and q is not None
            f.write("K %x\n" % (1 if (valid and use_ref) else 0))
            r = []
            for k in range(LEVELS):
                n = WIDTH >> k
                if valid and use_ref:
                    r.append([model.recon(v, header.bounds[k]) for row in q[k] for v in row])
                else:
                    r.append([0] * (n * n))
            for v in r[0]:
                f.write("%03x\n" % (v & 0xFFF))
            for k in (3, 2, 1):
                for v in r[k]:
                    f.write("%03x\n" % (v & 0xFFF))
    print("decompress cases: %d slots" % len(cases))


def check_decompress(out):
    expected = read_lines(os.path.join(out, "expected.txt"))
    actual = read_lines(os.path.join(out, "decompress_out.txt"))
    errors = 0
    if len(expected) != len(actual):
        print("FAIL decompress: %d lines expected, %d received" % (len(expected), len(actual)))
        errors += 1
    tile = -1
    for i, (e, a) in enumerate(zip(expected, actual)):
        if e[0] == "K":
            tile += 1
        if e != a:
            errors += 1
            if errors <= 10:
                print("FAIL decompress tile %d line %d: expected %s, received %s"
                      % (tile, i, " ".join(e), " ".join(a)))
    if errors:
        print("FAIL codec decompress: %d mismatches" % errors)
        return 1
    print("PASS codec decompress: %d slots, %d lines" % (tile + 1, len(expected)))
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=("compress", "check-compress", "decompress",
                                            "check-decompress"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--tiles", type=int, default=12)
    parser.add_argument("--drained")
    args = parser.parse_args()
    tiles = make_tiles(args.seed, args.tiles)
    if args.command == "compress":
        write_compress(args.out, tiles)
    elif args.command == "check-compress":
        return check_compress(args.out)
    elif args.command == "decompress":
        drained = read_drained(args.drained) if args.drained else None
        write_decompress(args.out, tiles, drained)
    else:
        return check_decompress(args.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
