#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# reduce_cases.py    Stimulus and expected results for tnr_reduce
# ----------------------------------------------------------------------------

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))

from tnr_model import reduce_level  # noqa: E402

LEVELS = 4

# Cycles from the input sample that completes an output, G0 to G4
LATENCY = [1, 8, 16, 24, 32]


def pyramid(tile):
    levels = [[[8 * p for p in row] for row in tile]]
    for _ in range(LEVELS):
        levels.append(reduce_level(levels[-1]))
    return levels


def completing_sample(level, i, j, size):
    # Row i of level k+1 needs rows up to min(2i+2, n-1) of level k
    for k in range(level, 0, -1):
        n = size >> (k - 1)
        i = min(2 * i + 2, n - 1)
        j = min(2 * j + 2, n - 1)
    return i * size + j


# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------

def make_tiles(size, rng):
    full = 1023
    tiles = []
    tiles.append([[rng.randrange(1024) for _ in range(size)] for _ in range(size)])
    tiles.append([[full] * size for _ in range(size)])
    tiles.append([[0] * size for _ in range(size)])
    spots = [[0] * size for _ in range(size)]
    for y, x in ((0, 0), (0, size - 1), (size - 1, 0), (size - 1, size - 1), (size // 2, size // 2 - 1)):
        spots[y][x] = full
    tiles.append(spots)
    tiles.append([[(x * full) // (size - 1) for x in range(size)] for _ in range(size)])
    tiles.append([[(y * full) // (size - 1)] * size for y in range(size)])
    tiles.append([[full * ((x + y) & 1) for x in range(size)] for y in range(size)])
    tiles.append([[full * (y == size - 1 or x == size - 1) for x in range(size)] for y in range(size)])
    tiles.append([[rng.randrange(1000, 1024) for _ in range(size)] for _ in range(size)])
    for _ in range(3):
        tiles.append([[rng.randrange(1024) for _ in range(size)] for _ in range(size)])
    return tiles


def make_schedule(tile_count, samples, rng):
    # Gap patterns: none, sparse, bursty, and one sample in four
    cycle = 10
    schedule = []
    for t in range(tile_count):
        style = t % 4
        if t % 3 == 0:
            cycle += rng.choice((0, 1, 5, 64, 200))
        for s in range(samples):
            if style == 1 and rng.random() < 0.2:
                cycle += rng.randrange(1, 4)
            elif style == 2 and s % 37 == 0:
                cycle += rng.randrange(1, 40)
            elif style == 3:
                cycle += 3
            schedule.append(cycle)
            cycle += 1
    return schedule


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile-width", type=int, default=32)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    size = args.tile_width
    samples = size * size
    rng = random.Random(args.seed)
    tiles = make_tiles(size, rng)
    schedule = make_schedule(len(tiles), samples, rng)
    os.makedirs(args.out, exist_ok=True)

    with open(os.path.join(args.out, "stimulus.txt"), "w") as out:
        for t, tile in enumerate(tiles):
            for s in range(samples):
                first = int(s == 0)
                last = int(s == samples - 1)
                out.write(f"{schedule[t * samples + s]} {tile[s // size][s % size]} {first} {last}\n")

    streams = [[] for _ in range(LEVELS + 1)]
    for t, tile in enumerate(tiles):
        levels = pyramid(tile)
        for k in range(LEVELS + 1):
            n = size >> k
            for i in range(n):
                for j in range(n):
                    value = levels[k][i][j] >> 3 if k == 0 else levels[k][i][j]
                    sample = t * samples + completing_sample(k, i, j, size)
                    streams[k].append((schedule[sample] + LATENCY[k], value))

    for k, stream in enumerate(streams):
        cycles = [c for c, _ in stream]
        assert cycles == sorted(cycles) and len(set(cycles)) == len(cycles), f"level {k} outputs collide"
        assert all(0 <= v < 8192 for _, v in stream)
        with open(os.path.join(args.out, f"g{k}.txt"), "w") as out:
            for c, v in stream:
                out.write(f"{c} {v}\n")
    print(f"{len(tiles)} tiles of {size} x {size}, last input at cycle {schedule[-1]}")


if __name__ == "__main__":
    main()
