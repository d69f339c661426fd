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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--pins", required=True, help="pins of the routed database, from handoff_pins.tcl")
    arguments = parser.parse_args()

    cell, dbu, die, database = read_database(arguments.pins)
    size, origin, abstract = read_lef(arguments.lef, cell, dbu)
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
