#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from pathlib import Path

import klayout.db as db

METALS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]


def fail(message):
    print(f"handoff_gds: {message}", file=sys.stderr)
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


def lef_outline(path, cell):
    if not Path(path).is_file():
        fail(f"missing {path}")
    text = Path(path).read_text()
    size = re.search(rf"^MACRO {re.escape(cell)}\n.*?^\s*SIZE (\S+) BY (\S+) ;", text, re.M | re.S)
    if not size:
        fail(f"no SIZE of {cell} in {path}")
    pins = re.findall(r"^  PIN (\S+)$", text, re.M)
    if not pins:
        fail(f"no pins in {path}")
    return float(size.group(1)), float(size.group(2)), pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--cell", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--layers", required=True, help="the platform's layer properties")
    parser.add_argument("--top-metal", required=True)
    parser.add_argument("--empty", nargs="*", default=[], help="cells that the kit gives as abstracts only")
    parser.add_argument("--block", nargs="*", default=[], help="NAME=COUNT, hardened blocks merged in")
    parser.add_argument("--edge", type=float, default=0.05)
    arguments = parser.parse_args()

    names = layer_names(arguments.layers)
    width, height, pins = lef_outline(arguments.lef, arguments.cell)
    if not Path(arguments.gds).is_file():
        fail(f"missing {arguments.gds}")
    layout = db.Layout()
    layout.read(arguments.gds)
    failures = []

    # top cell and outline
    tops = [cell.name for cell in layout.top_cells()]
    print(f"gds {arguments.cell}: top cells {' '.join(tops)}, {layout.cells()} cells, dbu {layout.dbu} um")
    if tops != [arguments.cell]:
        fail(f"top cells {tops}, expected {arguments.cell} alone")
    top = layout.top_cell()
    box = top.dbbox()
    print(f"gds {arguments.cell}: bounding box ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}), "
          f"outline {width:.3f} by {height:.3f} um from the LEF")
    reach = max(abs(box.left), abs(box.bottom), abs(box.right - width), abs(box.top - height))
    if reach > arguments.edge:
        failures.append(f"bounding box is {reach:.3f} um off the outline, more than {arguments.edge} um")

    # cells without layout and merged blocks
    for cell in layout.each_cell():
        if cell.is_ghost_cell() or cell.is_empty():
            if any(fnmatch.fnmatch(cell.name, pattern) for pattern in arguments.empty):
                print(f"gds {arguments.cell}: {cell.name} has no layout, as the kit gives it")
            else:
                failures.append(f"cell {cell.name} has no layout")
    for item in arguments.block:
        name, count = item.split("=")
        block = layout.cell(name)
        placed = sum(1 for inst in top.each_inst() if inst.cell.name == name for _ in range(inst.size()))
        if block is None or block.is_empty() or block.is_ghost_cell():
            failures.append(f"block {name} is not merged")
        elif placed != int(count):
            failures.append(f"block {name} placed {placed} times, expected {count}")
        else:
            shapes = sum(1 for index in layout.layer_indexes() if not block.bbox_per_layer(index).empty())
            print(f"gds {arguments.cell}: {name} merged with layout on {shapes} layers, placed {placed} times")

    # layers
    highest = -1
    listed = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if top.bbox_per_layer(index).empty():
            continue
        count = sum(cell.shapes(index).size() for cell in layout.each_cell())
        layer, purpose = names.get((info.layer, info.datatype), ("unnamed", ""))
        label = " ".join(word for word in (layer, purpose) if word)
        listed.append(f"{info.layer}/{info.datatype} {label}, {count} shapes counted once per cell")
        if layer in METALS:
            highest = max(highest, METALS.index(layer))
    for line in sorted(listed, key=lambda item: [int(part) for part in item.split()[0].split("/")]):
        print(f"layer {line}")
    top_metal = METALS[highest] if highest >= 0 else "none"
    print(f"gds {arguments.cell}: highest metal {top_metal}")
    if top_metal != arguments.top_metal:
        failures.append(f"highest metal is {top_metal}, expected {arguments.top_metal}")

    # a label for every pin of the abstract
    labels = set()
    for index in layout.layer_indexes():
        for shape in top.shapes(index).each(db.Shapes.STexts):
            labels.add(shape.text_string)
    missing = [pin for pin in pins if pin not in labels]
    print(f"gds {arguments.cell}: {len(pins) - len(missing)} of {len(pins)} LEF pins labelled")
    if missing:
        failures.append(f"no label for {len(missing)} pins, first {missing[:3]}")

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"gds {arguments.cell}: {'FAIL' if failures else 'PASS'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
