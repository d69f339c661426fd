#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

DIRECTIONS = {"INPUT": "INPUT", "OUTPUT": "OUTPUT", "INOUT": "INOUT", "OUTPUT TRISTATE": "OUTPUT"}
HEADER = re.compile(r"^(VERSION \S+|BUSBITCHARS \S+|DIVIDERCHAR \S+|UNITS|DATABASE MICRONS \d+|END UNITS|END LIBRARY)( ;)?$")


def fail(message):
    print(f"handoff_lef: {message}", file=sys.stderr)
    sys.exit(1)


def microns(text, dbu):
    return round(float(text) * dbu)


def read_lef(path, cell, dbu):
    """Pins and outline of one macro. Every line must be understood."""
    if not Path(path).is_file():
        fail(f"missing {path}")
    pins = {}
    size = None
    origin = (0, 0)
    state = "library"
    pin = None
    layer = None
    for number, raw in enumerate(Path(path).read_text().splitlines(), 1):
        line = " ".join(raw.split())
        if not line or line.startswith("#"):
            continue

        def unread():
            fail(f"{path}:{number}: cannot read '{line}' in {state}")

        if state == "library":
            if line == f"MACRO {cell}":
                state = "macro"
            elif not HEADER.match(line):
                unread()
        elif state == "macro":
            if match := re.match(r"^SIZE (\S+) BY (\S+) ;$", line):
                size = (microns(match.group(1), dbu), microns(match.group(2), dbu))
            elif match := re.match(r"^ORIGIN (\S+) (\S+) ;$", line):
                origin = (microns(match.group(1), dbu), microns(match.group(2), dbu))
            elif re.match(rf"^(CLASS BLOCK|FOREIGN {re.escape(cell)} 0 0|SYMMETRY [XY R90 ]+) ;$", line):
                pass
            elif match := re.match(r"^PIN (\S+)$", line):
                pin = match.group(1)
                if pin in pins:
                    fail(f"{path}:{number}: pin {pin} twice")
                pins[pin] = {"direction": None, "use": None, "shapes": set()}
                state = "pin"
            elif line == "OBS":
                state = "obs"
            elif line == f"END {cell}":
                state = "library"
            else:
                unread()
        elif state == "pin":
            if match := re.match(r"^DIRECTION (.+) ;$", line):
                if match.group(1) not in DIRECTIONS:
                    unread()
                pins[pin]["direction"] = DIRECTIONS[match.group(1)]
            elif match := re.match(r"^USE (SIGNAL|POWER|GROUND|CLOCK) ;$", line):
                pins[pin]["use"] = match.group(1)
            elif re.match(r"^(SHAPE \w+|ANTENNA\w+ .*) ;$", line):
                pass
            elif line == "PORT":
                state = "port"
                layer = None
            elif line == f"END {pin}":
                state = "macro"
            else:
                unread()
        elif state == "port":
            if match := re.match(r"^LAYER (\S+) ;$", line):
                layer = match.group(1)
            elif match := re.match(r"^RECT (\S+) (\S+) (\S+) (\S+) ;$", line):
                if layer is None:
                    unread()
                box = tuple(microns(value, dbu) for value in match.groups())
                pins[pin]["shapes"].add((layer, box[0] + origin[0], box[1] + origin[1], box[2] + origin[0],
                                         box[3] + origin[1]))
            elif line == "END":
                state = "pin"
            else:
                unread()
        elif state == "obs":
            if line == "END":
                state = "macro"
            elif not re.match(r"^(LAYER \S+|RECT \S+ \S+ \S+ \S+) ;$", line):
                unread()
    if state != "library" or size is None:
        fail(f"{path}: no complete MACRO {cell}")
    return size, origin, pins


def read_database(path):
    if not Path(path).is_file():
        fail(f"missing {path}")
    lines = Path(path).read_text().splitlines()
    match = re.match(r"^block (\S+) dbu (\d+) die (-?\d+) (-?\d+) (-?\d+) (-?\d+)$", lines[0] if lines else "")
    if not match:
        fail(f"{path}: no block line")
    cell, dbu, *die = match.groups()
    pins = defaultdict(lambda: {"direction": None, "use": None, "shapes": set()})
    for line in lines[1:]:
        found = re.match(r"^pin (\S+) (\S+) (\S+) (\S+) (-?\d+) (-?\d+) (-?\d+) (-?\d+)$", line)
        if not found:
            fail(f"{path}: cannot read '{line}'")
        name, direction, use, layer, *box = found.groups()
        pins[name]["direction"] = direction
        pins[name]["use"] = use
        pins[name]["shapes"].add((layer, *map(int, box)))
    if not pins:
        fail(f"{path} holds no pin")
    return cell, int(dbu), tuple(map(int, die)), dict(pins)


def inside(inner, outer):
    return inner[0] == outer[0] and outer[1] <= inner[1] and outer[2] <= inner[2] \
        and inner[3] <= outer[3] and inner[4] <= outer[4]


def edge_of(shape, low, high):
    """The edge of the outline from LOW to HIGH that a pin shape stands on, and its place along that edge."""
    _, x_low, y_low, x_high, y_high = shape
    if y_high == high[1]:
        return "N", x_low - low[0]
    if y_low == low[1]:
        return "S", x_low - low[0]
    if x_low == low[0]:
        return "W", y_low - low[1]
    if x_high == high[0]:
        return "E", y_low - low[1]
    return None, None


def compare_edges(cell, dbu, die, database, size, origin, abstract, loose):
    """Signal pins of an abstract against a reference on another outline: the
    same names, directions, layers and shape sizes on the same edges, at the
    same place along each edge, or in the same order along the edges LOOSE."""
    failures = []
    reference_low, reference_high = (die[0], die[1]), (die[2], die[3])
    low, high = origin, (origin[0] + size[0], origin[1] + size[1])
    print(f"lef {cell}: outline {size[0] / dbu:.3f} by {size[1] / dbu:.3f} um, reference die "
          f"{(die[2] - die[0]) / dbu:.3f} by {(die[3] - die[1]) / dbu:.3f} um")

    def signals(pins):
        return {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}

    reference, shown = signals(database), signals(abstract)
    for name in sorted(set(reference) - set(shown)):
        failures.append(f"pin {name} is in the reference only")
    for name in sorted(set(shown) - set(reference)):
        failures.append(f"pin {name} is in the LEF only")
    places = {"reference": defaultdict(list), "lef": defaultdict(list)}
    for name in sorted(set(reference) & set(shown)):
        old, new = reference[name], shown[name]
        if old["direction"] != new["direction"]:
            failures.append(f"pin {name} is {new['direction']} in the LEF and {old['direction']} in the reference")
        old_shapes, new_shapes = sorted(old["shapes"]), sorted(new["shapes"])
        if len(old_shapes) != len(new_shapes):
            failures.append(f"pin {name} has {len(new_shapes)} shapes in the LEF and {len(old_shapes)} in the reference")
            continue
        for old_shape, new_shape in zip(old_shapes, new_shapes):
            old_edge, old_along = edge_of(old_shape, reference_low, reference_high)
            new_edge, new_along = edge_of(new_shape, low, high)
            old_size = (old_shape[3] - old_shape[1], old_shape[4] - old_shape[2])
            new_size = (new_shape[3] - new_shape[1], new_shape[4] - new_shape[2])
            if new_edge is None or new_edge != old_edge:
                failures.append(f"pin {name} is on the {new_edge or 'no'} edge in the LEF and the {old_edge or 'no'} "
                                f"edge in the reference")
            elif new_shape[0] != old_shape[0] or new_size != old_size:
                failures.append(f"pin {name} is {new_size[0] / dbu:.3f} by {new_size[1] / dbu:.3f} um on {new_shape[0]} "
                                f"in the LEF and {old_size[0] / dbu:.3f} by {old_size[1] / dbu:.3f} um on {old_shape[0]} "
                                f"in the reference")
            elif new_edge not in loose and new_along != old_along:
                failures.append(f"pin {name} stands {new_along / dbu:.3f} um along the {new_edge} edge in the LEF and "
                                f"{old_along / dbu:.3f} um in the reference")
            else:
                places["reference"][old_edge].append((old_along, name))
                places["lef"][new_edge].append((new_along, name))
    for edge in loose:
        old_order = [name for _, name in sorted(places["reference"][edge])]
        new_order = [name for _, name in sorted(places["lef"][edge])]
        if old_order != new_order:
            first = next((index for index, pair in enumerate(zip(old_order, new_order)) if pair[0] != pair[1]),
                         min(len(old_order), len(new_order)))
            failures.append(f"order along the {edge} edge differs from the reference at place {first + 1}: "
                            f"{new_order[first:first + 2]} in the LEF, {old_order[first:first + 2]} in the reference")
    counts = ", ".join(f"{edge} {len(places['lef'][edge])}" for edge in "NSWE" if places["lef"][edge])
    fixed = " ".join(edge for edge in "NSWE" if edge not in loose)
    print(f"lef {cell}: {len(shown)} LEF signal pins, {len(reference)} in the reference, by edge {counts}; "
          f"places along {fixed} compared{', order along ' + ' '.join(loose) if loose else ''}; "
          f"{len(abstract) - len(shown)} supply pins left to the database check")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--pins", required=True, help="pins of the routed database, from handoff_pins.tcl")
    parser.add_argument("--edges", action="store_true",
                        help="the pins file is a reference on another outline: compare signal pins by edge")
    parser.add_argument("--order-only", nargs="*", default=[], choices=list("NSWE"),
                        help="with --edges, edges along which the pins need only keep their order")
    arguments = parser.parse_args()

    cell, dbu, die, database = read_database(arguments.pins)
    size, origin, abstract = read_lef(arguments.lef, cell, dbu)
    if arguments.edges:
        failures = compare_edges(cell, dbu, die, database, size, origin, abstract, arguments.order_only)
        for failure in failures[:20]:
            print(f"FAIL {failure}")
        if len(failures) > 20:
            print(f"FAIL and {len(failures) - 20} more")
        print(f"lef {cell}: {'FAIL' if failures else 'PASS'}")
        sys.exit(1 if failures else 0)
    failures = []

    # outline
    width, height = die[2] - die[0], die[3] - die[1]
    print(f"lef {cell}: outline {size[0] / dbu:.3f} by {size[1] / dbu:.3f} um, database die "
          f"{width / dbu:.3f} by {height / dbu:.3f} um at ({die[0] / dbu:.3f}, {die[1] / dbu:.3f})")
    if size != (width, height) or origin != (-die[0], -die[1]):
        failures.append("outline differs from the die")

    # names, directions, uses and shapes
    for name in sorted(set(database) - set(abstract)):
        failures.append(f"pin {name} is in the database only")
    for name in sorted(set(abstract) - set(database)):
        failures.append(f"pin {name} is in the LEF only")
    for name in sorted(set(abstract) & set(database)):
        lef, routed = abstract[name], database[name]
        if lef["direction"] != routed["direction"]:
            failures.append(f"pin {name} is {lef['direction']} in the LEF and {routed['direction']} in the database")
        use = "SIGNAL" if routed["use"] == "CLOCK" else routed["use"]
        if (lef["use"] or "SIGNAL") != use:
            failures.append(f"pin {name} is {lef['use']} in the LEF and {routed['use']} in the database")
        for shape in lef["shapes"]:
            if not any(inside(shape, box) for box in routed["shapes"]):
                failures.append(f"pin {name} shape {shape[0]} "
                                f"({' '.join(f'{value / dbu:.3f}' for value in shape[1:])}) lies in no pin shape "
                                f"of the database")
        for box in routed["shapes"]:
            if not any(inside(shape, box) for shape in lef["shapes"]):
                failures.append(f"pin {name} database shape {box[0]} "
                                f"({' '.join(f'{value / dbu:.3f}' for value in box[1:])}) has no LEF shape")
    layers = defaultdict(int)
    for pin in abstract.values():
        for shape in pin["shapes"]:
            layers[shape[0]] += 1
    print(f"lef {cell}: {len(abstract)} LEF pins, {len(database)} database pins, "
          f"{sum(layers.values())} LEF shapes on {', '.join(f'{layer} {count}' for layer, count in sorted(layers.items()))}")
    for failure in failures[:20]:
        print(f"FAIL {failure}")
    if len(failures) > 20:
        print(f"FAIL and {len(failures) - 20} more")
    print(f"lef {cell}: {'FAIL' if failures else 'PASS'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
