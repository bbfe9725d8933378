# ----------------------------------------------------------------------------
# congestion.py    Global-route congestion map from the route guides
# ----------------------------------------------------------------------------

import argparse
import re
import struct
import sys
import zlib

import numpy as np

parser = argparse.ArgumentParser()
parser.add_argument("guides")
parser.add_argument("tech_lef")
parser.add_argument("png")
parser.add_argument("--layers", default="M2,M3,M4,M5,M6,M7")
parser.add_argument("--tile", type=int, default=8)
parser.add_argument("--scale", type=int, default=16)
args = parser.parse_args()
layers = args.layers.split(",")

# Track pitch of each routing layer, in microns
pitch = {}
units = None
layer = None
with open(args.tech_lef) as lef:
    for line in lef:
        words = line.split()
        if not words:
            continue
        if words[0] == "DATABASE" and len(words) > 2:
            units = int(words[2])
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "PITCH" and layer in layers:
            pitch[layer] = float(words[1])
        elif words[0] == "END" and len(words) > 1 and words[1] == layer:
            layer = None
missing = [name for name in layers if name not in pitch]
if units is None or missing:
    sys.exit(f"congestion: no database units or pitch for {missing} in {args.tech_lef}")

# Guide rectangles by layer
boxes = {name: [] for name in layers}
with open(args.guides) as guides:
    for line in guides:
        words = line.split()
        if len(words) == 5 and words[4] in boxes:
            boxes[words[4]].append([int(value) for value in words[:4]])
        elif len(words) == 5 and not re.match(r"^M\d+$", words[4]):
            sys.exit(f"congestion: unparsed guide line: {line.strip()}")
all_boxes = np.array([box for name in layers for box in boxes[name]])
if not len(all_boxes):
    sys.exit("congestion: no guides on the routing layers")

# The smallest guide gives the gcell size
gcell = int(min((all_boxes[:, 2] - all_boxes[:, 0]).min(), (all_boxes[:, 3] - all_boxes[:, 1]).min()))
x0, y0 = int(all_boxes[:, 0].min()), int(all_boxes[:, 1].min())
columns = (int(all_boxes[:, 2].max()) - x0) // gcell
rows = (int(all_boxes[:, 3].max()) - y0) // gcell

# Demand over supply of each tile of gcells and each layer, the worst
# layer kept. Tiles smooth out the pin-access guides of single gcells.
tile = args.tile
tile_rows, tile_columns = rows // tile, columns // tile
worst = np.zeros((tile_rows, tile_columns))
for name in layers:
    demand = np.zeros((rows + 1, columns + 1))
    for xl, yl, xh, yh in boxes[name]:
        c0, r0 = (xl - x0) // gcell, (yl - y0) // gcell
        c1, r1 = (xh - x0) // gcell, (yh - y0) // gcell
        demand[r0, c0] += 1
        demand[r0, c1] -= 1
        demand[r1, c0] -= 1
        demand[r1, c1] += 1
    demand = demand.cumsum(axis=0).cumsum(axis=1)[:tile_rows * tile, :tile_columns * tile]
    demand = demand.reshape(tile_rows, tile, tile_columns, tile).sum(axis=(1, 3))
    supply = tile * tile * gcell / units / pitch[name]
    worst = np.maximum(worst, demand / supply)
    print(f"{name}: peak {100 * (demand / supply).max():.0f}%, "
          f"{100 * (demand / supply >= 1.0).mean():.2f}% of tiles full")

# Green below half, through yellow, to red at full use
ratio = np.clip(worst, 0.0, 1.0)
red = np.where(ratio < 0.5, 2 * ratio, 1.0)
green = np.where(ratio < 0.5, 1.0, 2 * (1.0 - ratio))
image = np.stack([red, green, np.zeros_like(ratio)], axis=2)
image[worst == 0] = 1.0
image = (255 * image[::-1]).astype(np.uint8)
image = image.repeat(args.scale, axis=0).repeat(args.scale, axis=1)

# Plain PNG writer
height, width, _ = image.shape
raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))


with open(args.png, "wb") as png:
    png.write(b"\x89PNG\r\n\x1a\n")
    png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    png.write(chunk(b"IEND", b""))
print(f"congestion: {tile_columns} x {tile_rows} tiles of {tile * gcell / units:.2f} um, "
      f"{100 * (worst >= 1.0).mean():.2f}% at or above capacity, written {args.png}")
