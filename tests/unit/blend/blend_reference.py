#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# blend_reference.py    Tile vectors and expected results for tnr_blend
# ----------------------------------------------------------------------------
"""Writes the stimulus and the expected results of the tnr_blend unit test.

The arithmetic follows the specification's section 1 (reduce, expand, detail
bands, blend, quantizer, group widths, collapse, output). The files are plain
hexadecimal, one value a line, tile after tile.
"""

import argparse
import os
import random

N = 32
TAPS = (1, 4, 6, 4, 1)

# Latency of the reduce chain from the input sample that completes an output
REDUCE_LATENCY = (1, 8, 16, 24, 32)


def edge(i, n):
    return min(max(i, 0), n - 1)


def clamp(v, low, high):
    return min(max(v, low), high)


# ----------------------------------------------------------------------------
# Arithmetic of the specification, section 1
# ----------------------------------------------------------------------------

def reduce_level(g):
    n = len(g)
    h = [[sum(TAPS[b] * g[r][edge(2 * j + b - 2, n)] for b in range(5))
          for j in range(n // 2)] for r in range(n)]
    v = [[sum(TAPS[a] * h[edge(2 * i + a - 2, n)][j] for a in range(5))
          for j in range(n // 2)] for i in range(n // 2)]
    return [[(v[i][j] + 128) >> 8 for j in range(n // 2)] for i in range(n // 2)]


def expand_taps(y, m):
    i = y >> 1
    if y & 1:
        return [(i, 4), (edge(i + 1, m), 4)]
    return [(edge(i - 1, m), 1), (i, 6), (edge(i + 1, m), 1)]


def expand(x):
    m = len(x)
    out = []
    for y in range(2 * m):
        row = []
        for col in range(2 * m):
            total = 0
            for r, rw in expand_taps(y, m):
                for c, cw in expand_taps(col, m):
                    total += rw * cw * x[r][c]
            row.append((total + 32) >> 6)
        out.append(row)
    return out


def detail(g, coarser):
    e = expand(coarser)
    n = len(g)
    return [[clamp((g[y][x] - e[y][x] + 2) >> 2, -2048, 2047)
             for x in range(n)] for y in range(n)]


def recon(q, bound):
    return clamp(q * (2 * bound + 1), -2048, 2047)


def blend(current, reference, weight):
    return reference + ((weight * (current - reference) + 128) >> 8)


def quantize(b, bound):
    step = 2 * bound + 1
    magnitude = (abs(b) + bound) // step
    reciprocal = -(-(1 << 17) // step)
    assert magnitude == ((abs(b) + bound) * reciprocal) >> 17
    return -magnitude if b < 0 else magnitude


def width(v):
    if v == 0:
        return 0
    w = 1
    while not (-(1 << (w - 1)) <= v <= (1 << (w - 1)) - 1):
        w += 1
    return w


def group_widths(q):
    n = len(q)
    return [max(width(q[4 * gy + y][4 * gx + x]) for y in range(4) for x in range(4))
            for gy in range(n // 4) for gx in range(n // 4)]


def flat(a):
    return [v for row in a for v in row]


def completion_index(level):
    """Input sample index (raster) that completes each sample of a level."""
    index = [[r * N + c for c in range(N)] for r in range(N)]
    n = N
    for _ in range(level):
        index = [[index[edge(2 * i + 2, n)][edge(2 * j + 2, n)] for j in range(n // 2)]
                 for i in range(n // 2)]
        n //= 2
    return flat(index)


def process_tile(p, weight, bound, use_ref, ref_q, ref_bound, ref_base):
    """Returns the stimulus and the expected results of one tile."""
    g = [[[8 * p[y * N + x] for x in range(N)] for y in range(N)]]
    for _ in range(4):
        g.append(reduce_level(g[-1]))

    weights = [(weight >> (8 * k)) & 0xFF if use_ref else 256 for k in range(5)]
    bounds = [(bound >> (4 * k)) & 0xF for k in range(4)]

    q = []
    refs = []
    for k in range(4):
        n = N >> k
        level = detail(g[k], g[k + 1])
        if use_ref:
            r = [[recon(ref_q[k][y * n + x], (ref_bound >> (4 * k)) & 0xF)
                  for x in range(n)] for y in range(n)]
        else:
            r = [[0] * n for _ in range(n)]
        refs.append(flat(r))
        b = [[blend(level[y][x], r[y][x], weights[k]) for x in range(n)] for y in range(n)]
        q.append([[quantize(b[y][x], bounds[k]) for x in range(n)] for y in range(n)])

    r4 = ref_base if use_ref else [0, 0, 0, 0]
    g4 = flat(g[4])
    b4 = [blend(g4[k], r4[k], weights[4]) for k in range(4)]

    collapsed = [[b4[0:2], b4[2:4]]]
    for k in range(3, -1, -1):
        e = expand(collapsed[-1])
        n = N >> k
        collapsed.append([[clamp(e[y][x] + 4 * recon(q[k][y][x], bounds[k]), 0, 8191)
                           for x in range(n)] for y in range(n)])
    out = [min((v + 4) >> 3, 1023) for v in flat(collapsed[-1])]

    coarse_items = []
    for k in (3, 2, 1):
        coarse_items += [(k, 1, w) for w in group_widths(q[k])]
        coarse_items += [(k, 0, v & 0xFFF) for v in flat(q[k])]
    w0 = group_widths(q[0])
    fine_items = [(1, sum(w0[4 * j + i] << (4 * i) for i in range(4))) for j in range(16)]
    fine_items += [(0, v & 0xFFF) for v in flat(q[0])]

    return {
        "g": [flat(level) for level in g[1:]],
        "r": refs,
        "r4": r4,
        "q": [flat(level) for level in q],
        "b4": b4,
        "out": out,
        "collapsed": [flat(level) for level in collapsed],
        "coarse_items": coarse_items,
        "fine_items": fine_items,
    }


# ----------------------------------------------------------------------------
# Tile contents
# ----------------------------------------------------------------------------

def make_picture(rng, kind):
    if kind == "flat":
        value = rng.randrange(1024)
        return [value] * (N * N)
    if kind == "extreme":
        return [1023 * (((x >> rng.randrange(3)) ^ (y >> 1)) & 1) for y in range(N) for x in range(N)]
    if kind == "bottom":
        return [(1023 if (y >= 28 and (x + y) % 2) else 0) for y in range(N) for x in range(N)]
    base = rng.randrange(1024)
    slope_x = rng.uniform(-20, 20)
    slope_y = rng.uniform(-20, 20)
    noise = rng.choice((2, 16, 200))
    return [clamp(int(base + slope_x * x + slope_y * y + rng.gauss(0, noise)), 0, 1023)
            for y in range(N) for x in range(N)]


def make_reference(rng):
    bound = rng.randrange(1 << 16)
    q = []
    for k in range(4):
        n = N >> k
        e = (bound >> (4 * k)) & 0xF
        spread = rng.choice((1, 8, 300, 2047))
        q.append([clamp(int(rng.gauss(0, spread)) // (2 * e + 1), -2048, 2047) for _ in range(n * n)])
    base = [rng.randrange(8192) for _ in range(4)]
    return q, bound, base


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--tiles", type=int, default=8)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)
    files = {name: [] for name in ("weight", "bound", "flags", "p", "g1", "g2", "g3", "g4", "r0", "r1",
                                   "r2", "r3", "r4", "out", "pack", "pack0", "b4")}
    kinds = ["noise", "extreme", "bottom", "flat"]

    for t in range(args.tiles):
        kind = kinds[t] if t < len(kinds) else rng.choice(kinds + ["noise"] * 3)
        p = make_picture(rng, kind)
        use_ref = 0 if t == 0 else int(rng.random() < 0.75)
        drop = int(t == 5)
        weight = rng.randrange(1 << 40)
        # Every bound 0 to 15 occurs within the first five tiles
        bound = sum(((4 * t + k) % 16) << (4 * k) for k in range(4))
        if t == 2:
            weight = 0xFF00FF00FF
        ref_q, ref_bound, ref_base = make_reference(rng)
        result = process_tile(p, weight, bound, use_ref, ref_q, ref_bound, ref_base)

        files["weight"].append("%010x" % weight)
        files["bound"].append("%04x" % bound)
        files["flags"].append("%x" % (2 * use_ref + drop))
        files["p"] += ["%03x" % v for v in p]
        for k in range(4):
            files["g%d" % (k + 1)] += ["%04x" % v for v in result["g"][k]]
            files["r%d" % k] += ["%03x" % (v & 0xFFF) for v in result["r"][k]]
        files["r4"] += ["%04x" % v for v in result["r4"]]
        files["b4"] += ["%04x" % v for v in result["b4"]]
        if not drop:
            files["out"] += ["%03x" % v for v in result["out"]]
        else:
            files["out"] += ["fff"] * (N * N)
        files["pack"] += ["%04x" % ((level << 13) | (is_width << 12) | value)
                          for level, is_width, value in result["coarse_items"]]
        files["pack0"] += ["%05x" % ((is_width << 16) | value) for is_width, value in result["fine_items"]]

        for k in (1, 2, 3):
            files.setdefault("gc%d" % k, [])
            files["gc%d" % k] += ["%04x" % v for v in result["collapsed"][4 - k]]
    for k in range(1, 5):
        files["comp%d" % k] = ["%03x" % v for v in completion_index(k)]
    for name, lines in files.items():
        with open(os.path.join(args.out, name + ".hex"), "w") as handle:
            handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
