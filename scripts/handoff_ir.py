#!/usr/bin/env python3
import argparse
import csv
import hashlib
import json
import math
import re
import shutil
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import ir_maps

SUPPLY = ir_maps.SUPPLY


def fail(message):
    print(f"handoff_ir: {message}", file=sys.stderr)
    sys.exit(1)


def die_area(path):
    if not Path(path).is_file():
        fail(f"missing {path}")
    text = Path(path).read_text(errors="replace")[:200000]
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        fail(f"no DIEAREA in {path}")
    return [int(value) / float(units.group(1)) for value in die.groups()]


def read_summary(path):
    """Worst drops of each rail by level, and the node count of each map by its name, as make ir-maps printed them."""
    if not Path(path).is_file():
        fail(f"missing {path}")
    text = Path(path).read_text()
    maps = {Path(match.group(1)).name: int(match.group(2))
            for match in re.finditer(r"^map (\S+) with (\d+) nodes$", text, re.M)}
    worst = {}
    for match in re.finditer(r"^(VDD|VSS)\s+(\S+) mV\s+\S+%\s+(\S+) mV\s+\S+%\s+(\S+) mV\s+\S+%\s+(PASS|FAIL)$", text, re.M):
        rail, top, replica, whole, verdict = match.groups()
        worst[rail] = {"nhu_top": float(top), "nhu_replica": float(replica), "whole": float(whole), "verdict": verdict}
    if not maps or set(worst) != {"VDD", "VSS"}:
        fail(f"{path}: cannot read the maps and the worst drops")
    return maps, worst


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def analysed(report, root, name, layout):
    """The sign-off run must have analysed this very layout, by the checksum that it gives for the input NAME."""
    if not Path(report).is_file():
        fail(f"missing {report}")
    try:
        inputs = json.loads(Path(report).read_text())["inputs"]
    except (ValueError, KeyError, TypeError):
        fail(f"{report}: cannot read its inputs")
    recorded = [digest for item, digest in inputs.items() if (Path(root) / item).resolve() == Path(name).resolve()]
    if len(recorded) != 1:
        fail(f"{report} lists no input {name}")
    actual = sha256(layout)
    return recorded[0] == actual, recorded[0], actual


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--analysis", required=True, help="folder with VDD.voltage.csv and VSS.voltage.csv")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--scale", type=float, required=True, help="from the analysed power to 1.25 times peak")
    parser.add_argument("--summary", required=True)
    parser.add_argument("--pictures", required=True)
    parser.add_argument("--prefix", default="checks", help="how the names of the maps begin")
    parser.add_argument("--tile", type=float, required=True)
    parser.add_argument("--analysed", required=True, help="the layout as the sign-off run names it, a copy of --def")
    parser.add_argument("--report", required=True, help="report of the sign-off run that analysed the drop")
    parser.add_argument("--root", required=True, help="the project's checkout, where the report's paths start")
    parser.add_argument("--redraw", required=True, help="folder where the maps are drawn again from the nodes")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    x0, y0, x1, y1 = die_area(arguments.def_path)
    same, recorded, actual = analysed(arguments.report, arguments.root, arguments.analysed, arguments.def_path)
    print(f"ir {arguments.level}: {arguments.report} analysed {arguments.analysed} with sha256 {recorded[:12]}, "
          f"{'the same as the set' if same else 'the set has ' + actual[:12]}")
    maps, summary = read_summary(arguments.summary)
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    redraw = Path(arguments.redraw)
    redraw.mkdir(parents=True, exist_ok=True)
    columns = math.ceil((x1 - x0) / arguments.tile - 1e-9)
    rows = math.ceil((y1 - y0) / arguments.tile - 1e-9)
    failures = [] if same else [f"the drop was analysed on another {Path(arguments.def_path).name}"]
    for rail in ("VDD", "VSS"):
        source = Path(arguments.analysis) / f"{rail}.voltage.csv"
        if not source.is_file():
            fail(f"missing {source}")
        points = ir_maps.read_nodes(source, rail)
        points[:, 2] *= arguments.scale
        worst = points[:, 2].max()

        # The map must equal the one drawn again from the same nodes. Its
        # date proves nothing, because a checkout or pull writes it anew.
        picture = Path(arguments.pictures) / f"{arguments.prefix}_ir_{arguments.level}_{rail}.png"
        if not picture.is_file():
            fail(f"missing {picture}")
        if maps.get(picture.name) != len(points):
            failures.append(f"{picture.name} was not drawn from the {len(points)} nodes of {source}")
        drawn = redraw / picture.name
        ir_maps.draw(drawn, points, [x0, y0, x1, y1], worst)
        kept, expected = sha256(picture), sha256(drawn)
        print(f"ir {arguments.level} {rail}: {picture.name} sha256 {kept[:12]}, "
              + ("equal to the map drawn from the nodes" if kept == expected
                 else f"the map drawn from the nodes has {expected[:12]}"))
        if kept != expected:
            failures.append(f"{picture.name} differs from the map drawn from the {len(points)} nodes of {source}")
        shutil.copyfile(picture, out / f"{arguments.level}_ir_{rail}.png")

        tiles = {}
        for x, y, drop in points:
            column = min(max(int((x - x0) // arguments.tile), 0), columns - 1)
            row = min(max(int((y - y0) // arguments.tile), 0), rows - 1)
            tiles.setdefault((column, row), []).append(drop)
        printed = summary[rail][arguments.level]
        if abs(worst * 1e3 - printed) > 0.006:
            failures.append(f"{rail} worst {worst * 1e3:.3f} mV here, {printed:.2f} mV in {arguments.summary}")

        path = out / f"{arguments.level}_ir_{rail}_tiles.csv"
        with open(path, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["x_low_um", "y_low_um", "x_high_um", "y_high_um", "nodes", "worst_drop_mV",
                             "worst_drop_pct", "mean_drop_mV"])
            for row in range(rows):
                for column in range(columns):
                    drops = tiles.get((column, row), [])
                    box = [x0 + column * arguments.tile, y0 + row * arguments.tile,
                           min(x0 + (column + 1) * arguments.tile, x1), min(y0 + (row + 1) * arguments.tile, y1)]
                    figures = ["", "", ""]
                    if drops:
                        figures = [f"{max(drops) * 1e3:.3f}", f"{100 * max(drops) / SUPPLY:.3f}",
                                   f"{1e3 * sum(drops) / len(drops):.3f}"]
                    writer.writerow([f"{value:.3f}" for value in box] + [len(drops)] + figures)
        print(f"ir {arguments.level} {rail}: {len(points)} nodes in {len(tiles)} of {rows * columns} tiles of "
              f"{arguments.tile:g} um, worst {worst * 1e3:.2f} mV ({100 * worst / SUPPLY:.2f}%) at 1.25 times peak")
    for failure in failures:
        print(f"FAIL {failure}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
