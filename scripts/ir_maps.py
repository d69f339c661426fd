#!/usr/bin/env python3
import argparse
import csv
import re
import struct
import sys
import zlib
from pathlib import Path

import numpy as np

SUPPLY = 0.63

# 3 by 5 glyphs, rows top to bottom
GLYPHS = {
    "0": ["111", "101", "101", "101", "111"], "1": ["010", "110", "010", "010", "111"],
    "2": ["111", "001", "111", "100", "111"], "3": ["111", "001", "111", "001", "111"],
    "4": ["101", "101", "111", "001", "001"], "5": ["111", "100", "111", "001", "111"],
    "6": ["111", "100", "111", "101", "111"], "7": ["111", "001", "010", "010", "010"],
    "8": ["111", "101", "111", "101", "111"], "9": ["111", "101", "111", "001", "111"],
    ".": ["000", "000", "000", "000", "010"], " ": ["000", "000", "000", "000", "000"],
    "m": ["00000", "00000", "11110", "10101", "10101"], "V": ["101", "101", "101", "101", "010"],
    "%": ["101", "001", "010", "100", "101"],
}


def fail(message):
    print(f"ir_maps: {message}", file=sys.stderr)
    sys.exit(1)


def die_area(def_path):
    text = Path(def_path).read_text(errors="replace")
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        fail(f"no DIEAREA in {def_path}")
    scale = float(units.group(1))
    return [int(value) / scale for value in die.groups()]


def read_nodes(path, net):
    if not Path(path).is_file():
        fail(f"missing {path}")
    points = []
    with open(path) as handle:
        for row in csv.DictReader(handle):
            try:
                x = float(row["X location"])
                y = float(row["Y location"])
                voltage = float(row["Voltage"])
            except (KeyError, TypeError, ValueError):
                fail(f"{path}: cannot read {row}")
            points.append((x, y, SUPPLY - voltage if net == "VDD" else voltage))
    if not points:
        fail(f"{path} holds no nodes")
    return np.array(points)


def colour(values):
    stops = np.array([[48, 64, 160], [40, 170, 200], [90, 190, 80], [240, 220, 40], [220, 40, 30]], float)
    position = np.clip(values, 0.0, 1.0) * (len(stops) - 1)
    low = np.floor(position).astype(int).clip(0, len(stops) - 2)
    fraction = (position - low)[..., None]
    return (stops[low] * (1 - fraction) + stops[low + 1] * fraction).astype(np.uint8)


def text(image, row, column, string, size=3):
    for character in string:
        glyph = GLYPHS[character]
        for glyph_row, bits in enumerate(glyph):
            for glyph_column, bit in enumerate(bits):
                if bit == "1":
                    top = row + glyph_row * size
                    left = column + glyph_column * size
                    image[top:top + size, left:left + size] = 0
        column += (len(glyph[0]) + 1) * size


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                           + chunk(b"IEND", b""))


def draw(path, points, die, worst):
    x0, y0, x1, y1 = die
    step = max(x1 - x0, y1 - y0) / 900.0
    width = int(np.ceil((x1 - x0) / step))
    height = int(np.ceil((y1 - y0) / step))
    drop = np.full((height, width), -1.0)
    columns = ((points[:, 0] - x0) / step).astype(int).clip(0, width - 1)
    rows = (height - 1 - ((points[:, 1] - y0) / step).astype(int)).clip(0, height - 1)
    np.maximum.at(drop, (rows, columns), points[:, 2])

    # spread each node over its neighbourhood so that rows of cells close up
    for _ in range(3):
        grown = drop.copy()
        for shift_row, shift_column in ((1, 0), (-1, 0), (0, 1), (0, -1)):
            grown = np.maximum(grown, np.roll(np.roll(drop, shift_row, 0), shift_column, 1))
        drop = np.where(drop < 0, grown, drop)

    margin = 12
    bar = 24
    labels = 90
    image = np.full((height + 2 * margin, width + 3 * margin + bar + labels, 3), 255, np.uint8)
    plot = np.full((height, width, 3), 225, np.uint8)
    filled = drop >= 0
    plot[filled] = colour(drop[filled] / worst if worst > 0 else drop[filled] * 0)
    image[margin:margin + height, margin:margin + width] = plot
    image[margin - 1, margin - 1:margin + width + 1] = 0
    image[margin + height, margin - 1:margin + width + 1] = 0
    image[margin - 1:margin + height + 1, margin - 1] = 0
    image[margin - 1:margin + height + 1, margin + width] = 0

    left = 2 * margin + width
    ramp = np.linspace(1.0, 0.0, height)[:, None].repeat(bar, 1)
    image[margin:margin + height, left:left + bar] = colour(ramp)
    text(image, margin, left + bar + 6, f"{worst * 1e3:.2f} mV")
    text(image, margin + height - 15, left + bar + 6, "0.00 mV")
    write_png(path, image)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--replica-dir", required=True)
    parser.add_argument("--replica-def", required=True)
    parser.add_argument("--top-dir", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--pictures", required=True)
    parser.add_argument("--prefix", default="checks")
    parser.add_argument("--scale", type=float, default=1.0,
                        help="factor from the power of the analysis to 1.25 times peak")
    parser.add_argument("--limit", type=float, default=3.0)
    parser.add_argument("--top-share", type=float, default=2.375)
    parser.add_argument("--replica-share", type=float, default=0.625)
    arguments = parser.parse_args()

    Path(arguments.pictures).mkdir(parents=True, exist_ok=True)
    worst = {}
    for level, folder, def_path in (("nhu_replica", arguments.replica_dir, arguments.replica_def),
                                    ("nhu_top", arguments.top_dir, arguments.top_def)):
        die = die_area(def_path)
        for net in ("VDD", "VSS"):
            points = read_nodes(Path(folder) / f"{net}.voltage.csv", net)
            points[:, 2] *= arguments.scale
            worst[level, net] = points[:, 2].max()
            picture = Path(arguments.pictures) / f"{arguments.prefix}_ir_{level}_{net}.png"
            draw(picture, points, die, worst[level, net])
            print(f"map {picture} with {len(points)} nodes")

    failed = False
    print(f"static drop at 1.25 times peak power, {SUPPLY:.2f} V supply")
    print(f"{'rail':5} {'nhu_top':>14} {'nhu_replica':>14} {'whole':>14}")
    for net in ("VDD", "VSS"):
        top = worst["nhu_top", net]
        replica = worst["nhu_replica", net]
        whole = top + replica
        cells = [f"{value * 1e3:5.2f} mV {100 * value / SUPPLY:5.2f}%" for value in (top, replica, whole)]
        verdict = "PASS" if 100 * whole / SUPPLY <= arguments.limit else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{net:5} {cells[0]:>14} {cells[1]:>14} {cells[2]:>14}  {verdict}")
        for level, value, share in (("nhu_top", top, arguments.top_share),
                                    ("nhu_replica", replica, arguments.replica_share)):
            if 100 * value / SUPPLY > share:
                print(f"note {level} {net} {100 * value / SUPPLY:.2f}% is over its share of {share:.3f}%")
    print(f"ir-maps: {'FAIL' if failed else 'PASS'} (whole at most {arguments.limit:g}% per rail)")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
