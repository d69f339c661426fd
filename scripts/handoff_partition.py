#!/usr/bin/env python3
import argparse
import re
import sys
import time
from pathlib import Path

import klayout.db as db


def fail(message):
    print(f"handoff_partition: {message}", file=sys.stderr)
    sys.exit(1)


def layer_names(path):
    if not Path(path).is_file():
        fail(f"missing {path}")
    names = {}
    for match in re.finditer(r"<name>\s*(\d+)\s*/\s*(\d+)\s+(\S+)\s+(\S+)\s*</name>", Path(path).read_text()):
        names[int(match.group(1)), int(match.group(2))] = f"{match.group(3)} {match.group(4)}"
    if not names:
        fail(f"no layer names in {path}")
    return names


def read(path, cell_name):
    if not Path(path).is_file():
        fail(f"missing {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    cell = layout.cell(cell_name)
    if cell is None or cell.is_ghost_cell() or cell.is_empty():
        fail(f"{path} has no cell {cell_name} with layout")
    return layout, cell


def layers_under(layout, cell):
    """Layers that hold a shape anywhere under the cell, by GDS layer and datatype."""
    found = {}
    for index in layout.layer_indexes():
        if not cell.bbox_per_layer(index).empty():
            info = layout.get_info(index)
            found[info.layer, info.datatype] = index
    return found


def labels(layout, cell, layers):
    """Every text under the cell, flattened, as a set, because a merge may hold a cell's shapes twice."""
    found = set()
    for key, index in layers.items():
        shapes = cell.begin_shapes_rec(index)
        shapes.shape_flags = db.Shapes.STexts
        while not shapes.at_end():
            text = shapes.shape().text.transformed(shapes.trans())
            found.add((key, text.string, text.x, text.y))
            shapes.next()
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--merged", required=True, help="GDS of the top with the partition merged in")
    parser.add_argument("--reference", required=True, help="GDS of the partition alone")
    parser.add_argument("--cell", required=True)
    parser.add_argument("--layers", required=True, help="the platform's layer properties")
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--tile", type=float, default=40.0, help="tile edge in um")
    arguments = parser.parse_args()
    started = time.time()

    names = layer_names(arguments.layers)
    merged, merged_cell = read(arguments.merged, arguments.cell)
    reference, reference_cell = read(arguments.reference, arguments.cell)
    tops = [cell.name for cell in reference.top_cells()]
    if tops != [arguments.cell]:
        fail(f"{arguments.reference} has top cells {tops}, expected {arguments.cell} alone")
    if merged_cell.is_top():
        fail(f"{arguments.merged} holds {arguments.cell} as a top cell, not merged into another")
    if abs(merged.dbu - reference.dbu) > 1e-12:
        fail(f"database units {merged.dbu} and {reference.dbu} um differ")
    parents = sorted(merged.cell(index).name for index in merged_cell.each_parent_cell())
    print(f"partition {arguments.cell}: in {arguments.merged} under {' '.join(parents)}, "
          f"against {arguments.reference}")

    failures = []
    merged_box, reference_box = merged_cell.dbbox(), reference_cell.dbbox()
    print(f"partition {arguments.cell}: bounding box {merged_box} merged, {reference_box} alone")
    if merged_box != reference_box:
        failures.append("bounding boxes differ")

    # geometry of every layer, XOR in tiles
    merged_layers = layers_under(merged, merged_cell)
    reference_layers = layers_under(reference, reference_cell)
    keys = sorted(set(merged_layers) | set(reference_layers))
    for key in sorted(set(merged_layers) ^ set(reference_layers)):
        side = "merged" if key in merged_layers else "alone"
        failures.append(f"layer {key[0]}/{key[1]} {names.get(key, 'unnamed')} holds shapes only {side}")
    tiles = db.TilingProcessor()
    tiles.dbu = reference.dbu
    tiles.threads = max(arguments.threads, 1)
    tiles.tile_size(arguments.tile, arguments.tile)
    results = {}
    for key in keys:
        name = f"layer_{key[0]}_{key[1]}"
        for side, layout, cell, layers in (("merged", merged, merged_cell, merged_layers),
                                           ("alone", reference, reference_cell, reference_layers)):
            if key in layers:
                tiles.input(f"{name}_{side}", cell.begin_shapes_rec(layers[key]))
            else:
                tiles.input(f"{name}_{side}", db.Region())
        results[key] = db.Region()
        tiles.output(f"{name}_xor", results[key])
        tiles.queue(f"_output({name}_xor, {name}_merged ^ {name}_alone)")
    tiles.execute(f"XOR of {arguments.cell}")
    differing = 0
    for key, region in results.items():
        if region.is_empty():
            continue
        differing += 1
        region.merge()
        area = region.area() * reference.dbu ** 2
        failures.append(f"layer {key[0]}/{key[1]} {names.get(key, 'unnamed')}: {region.count()} polygons, "
                        f"{area:.4g} um2 differ")
    print(f"partition {arguments.cell}: {len(keys)} layers compared by XOR in {arguments.tile:g} um tiles, "
          f"{differing} differ")

    # labels
    merged_labels = labels(merged, merged_cell, merged_layers)
    reference_labels = labels(reference, reference_cell, reference_layers)
    only = [(merged_labels - reference_labels, "merged"), (reference_labels - merged_labels, "alone")]
    print(f"partition {arguments.cell}: {len(merged_labels)} labels merged, {len(reference_labels)} alone, "
          f"{sum(len(found) for found, _ in only)} differ")
    for found, side in only:
        for key, text, x, y in sorted(found)[:5]:
            failures.append(f"label {text} on {key[0]}/{key[1]} at ({x * reference.dbu:.3f}, {y * reference.dbu:.3f}) "
                            f"only {side}")

    for failure in failures[:30]:
        print(f"FAIL {failure}")
    if len(failures) > 30:
        print(f"FAIL and {len(failures) - 30} more")
    print(f"partition {arguments.cell}: {'FAIL' if failures else 'PASS'} in {time.time() - started:.0f} s")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
