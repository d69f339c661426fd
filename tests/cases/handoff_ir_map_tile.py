#!/usr/bin/env python3
# A bad input for the drop map check of the hand-off: a copy of the top's
# VDD map with the drawn pixels of one 25 um tile (column 12, row 0, in the
# south channel) at the colour of the worst drop, as a map drawn from
# another analysis would show a hot spot there.
import math
import re
import struct
import sys
import zlib
from pathlib import Path

TILE = 25.0
COLUMN = 12
ROW = 0
MARGIN = 12
EMPTY = (225, 225, 225)
HOT = (220, 40, 30)

good, bad, def_path = sys.argv[1:4]

text = Path(def_path).read_text(errors="replace")[:200000]
units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
if not units or not die:
    sys.exit(f"handoff_ir_map_tile: no DIEAREA in {def_path}")
x0, y0, x1, y1 = (int(value) / float(units.group(1)) for value in die.groups())

data = Path(good).read_bytes()
if data[:8] != b"\x89PNG\r\n\x1a\n":
    sys.exit(f"handoff_ir_map_tile: {good} is no PNG")
position = 8
header = None
compressed = b""
while position < len(data):
    length, kind = struct.unpack(">I4s", data[position:position + 8])
    body = data[position + 8:position + 8 + length]
    if kind == b"IHDR":
        header = struct.unpack(">IIBBBBB", body)
    elif kind == b"IDAT":
        compressed += body
    position += 12 + length
if header is None or header[2:5] != (8, 2, 0):
    sys.exit(f"handoff_ir_map_tile: {good} is not an 8-bit RGB map")
width, height = header[:2]
raw = bytearray(zlib.decompress(compressed))
stride = 1 + 3 * width
if any(raw[row * stride] != 0 for row in range(height)):
    sys.exit(f"handoff_ir_map_tile: {good} has filtered rows")

# plot geometry as the maps are drawn
step = max(x1 - x0, y1 - y0) / 900.0
plot_width = math.ceil((x1 - x0) / step)
plot_height = math.ceil((y1 - y0) / step)
left = int(COLUMN * TILE / step)
right = min(int((COLUMN + 1) * TILE / step), plot_width)
bottom = int(ROW * TILE / step)
top = min(int((ROW + 1) * TILE / step), plot_height)

changed = 0
for plot_row in range(plot_height - top, plot_height - bottom):
    for plot_column in range(left, right):
        offset = (MARGIN + plot_row) * stride + 1 + 3 * (MARGIN + plot_column)
        if tuple(raw[offset:offset + 3]) not in (EMPTY, HOT):
            raw[offset:offset + 3] = bytes(HOT)
            changed += 1
if not changed:
    sys.exit(f"handoff_ir_map_tile: tile {COLUMN},{ROW} of {good} holds no drawn drop")


def chunk(kind, body):
    return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)


Path(bad).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", *header))
                      + chunk(b"IDAT", zlib.compress(bytes(raw), 9)) + chunk(b"IEND", b""))
print(f"handoff_ir_map_tile: {changed} pixels of tile {COLUMN},{ROW} set to the worst drop in {bad}")
