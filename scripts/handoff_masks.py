#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys
import time
from pathlib import Path

import klayout.db as db


def fail(message):
    print(f"handoff_masks: {message}", file=sys.stderr)
    sys.exit(1)


def layer_names(path):
    if not Path(path).is_file():
        fail(f"missing {path}")
    names = {}
    for match in re.finditer(r"<name>\s*(\d+)\s*/\s*(\d+)\s+(\S+)\s+(\S+)\s*</name>", Path(path).read_text()):
        names[int(match.group(1)), int(match.group(2))] = (match.group(3), match.group(4))
    if not names:
        fail(f"no layer names in {path}")
    return names


def checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read(path, cell_name):
    if not Path(path).is_file():
        fail(f"missing {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [cell_name]:
        fail(f"{path} has top cells {tops}, expected {cell_name} alone")
    cell = layout.top_cell()
    if cell.is_empty():
        fail(f"{path}: {cell_name} has no layout")
    return layout, cell


def layers_under(layout, cell):
    found = {}
    for index in layout.layer_indexes():
        if not cell.bbox_per_layer(index).empty():
            info = layout.get_info(index)
            found[info.layer, info.datatype] = index
    return found


def labels(layout, cell, index):
    found = set()
    shapes = cell.begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        found.add((text.string, text.x, text.y))
        shapes.next()
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True, help="GDS of the revision")
    parser.add_argument("--base", required=True, help="GDS of the revision that it changes")
    parser.add_argument("--cell", required=True)
    parser.add_argument("--layers", required=True, help="the platform's layer properties")
    parser.add_argument("--metals", type=int, default=9, help="metal and via layers M1 to Mn and V1 to Vn")
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--tile", type=float, default=40.0, help="tile edge in um")
    parser.add_argument("--out", help="table of every layer, for the hand-off")
    arguments = parser.parse_args()
    started = time.time()

    # Only M1 to Mn and V1 to Vn may change. Every other layer is held to the
    # base: V0 and the cells' own layers are base masks, and an unnamed layer
    # has no known place in the stack.
    names = layer_names(arguments.layers)
    stack = {f"{kind}{level}": 2 * level + (kind == "V") for kind in "MV" for level in range(1, arguments.metals + 1)}
    if not any(name == "M1" for name, _ in names.values()):
        fail(f"{arguments.layers} names no layer M1")

    revision, revision_cell = read(arguments.gds, arguments.cell)
    base, base_cell = read(arguments.base, arguments.cell)
    if abs(revision.dbu - base.dbu) > 1e-12:
        fail(f"database units {revision.dbu} and {base.dbu} um differ")
    print(f"masks {arguments.cell}: {arguments.gds} against {arguments.base}")

    failures = []
    revision_box, base_box = revision_cell.dbbox(), base_cell.dbbox()
    print(f"masks {arguments.cell}: bounding box {revision_box} in the revision, {base_box} in the base")
    if revision_box != base_box:
        failures.append("bounding boxes differ")

    # geometry of every layer, flattened, XOR in tiles
    revision_layers = layers_under(revision, revision_cell)
    base_layers = layers_under(base, base_cell)
    keys = sorted(set(revision_layers) | set(base_layers))
    tiles = db.TilingProcessor()
    tiles.dbu = base.dbu
    tiles.threads = max(arguments.threads, 1)
    tiles.tile_size(arguments.tile, arguments.tile)
    results = {}
    for key in keys:
        name = f"layer_{key[0]}_{key[1]}"
        for side, layout, cell, layers in (("revision", revision, revision_cell, revision_layers),
                                           ("base", base, base_cell, base_layers)):
            if key in layers:
                tiles.input(f"{name}_{side}", cell.begin_shapes_rec(layers[key]))
            else:
                tiles.input(f"{name}_{side}", db.Region())
        results[key] = db.Region()
        tiles.output(f"{name}_xor", results[key])
        tiles.queue(f"_output({name}_xor, {name}_revision ^ {name}_base)")
    tiles.execute(f"XOR of {arguments.cell}")

    rows = []
    for key in keys:
        name, purpose = names.get(key, ("unnamed", "-"))
        kind = "metal" if name in stack else "base"
        region = results[key]
        region.merge()
        polygons = region.count()
        area = region.area() * base.dbu ** 2
        revision_labels = labels(revision, revision_cell, revision_layers[key]) if key in revision_layers else set()
        base_labels = labels(base, base_cell, base_layers[key]) if key in base_layers else set()
        moved_labels = len(revision_labels ^ base_labels)
        status = "differs" if polygons else "labels" if moved_labels else "equal"
        rows.append((key, name, purpose, kind, status, polygons, area, moved_labels))
        shown = f"layer {key[0]}/{key[1]} {name} {purpose}"
        print(f"{shown}: {kind}, {status}, {polygons} polygons and {area:.4g} um2 of XOR, {moved_labels} labels differ")
        if status != "equal" and kind == "base":
            failures.append(f"{shown} differs from the base and is not a metal or via layer from M1 up")

    differing = [row for row in rows if row[4] != "equal"]
    masks = sorted((row for row in differing if row[2] == "drawing" and row[4] == "differs"),
                   key=lambda row: stack.get(row[1], 0))
    print(f"masks {arguments.cell}: {len(keys)} layers compared by XOR in {arguments.tile:g} um tiles, "
          f"{len(differing)} differ, {len(keys) - len(differing)} equal")
    print(f"masks {arguments.cell}: changed masks {' '.join(row[1] for row in masks) or 'none'}")
    if not differing:
        failures.append("no layer differs from the base, so this GDS is not a revision of it")

    if arguments.out:
        lines = [
            f"# {Path(arguments.gds).name} sha256 {checksum(arguments.gds)}",
            f"# against {arguments.base} sha256 {checksum(arguments.base)}",
            f"# flattened geometry of {arguments.cell} by XOR in {arguments.tile:g} um tiles, and its labels",
            "layer\tdatatype\tname\tpurpose\tclass\tstatus\tpolygons\tarea_um2\tlabels",
        ] + [f"{key[0]}\t{key[1]}\t{name}\t{purpose}\t{kind}\t{status}\t{polygons}\t{area:.4f}\t{moved}"
             for key, name, purpose, kind, status, polygons, area, moved in rows]
        Path(arguments.out).write_text("\n".join(lines) + "\n")

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"masks {arguments.cell}: {'FAIL' if failures else 'PASS'} in {time.time() - started:.0f} s")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
