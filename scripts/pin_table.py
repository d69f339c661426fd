#!/usr/bin/env python3
import argparse
import os
import re
import sys
import textwrap
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

LANES = 8
LANES_PER_PARTITION = 2
PARTITIONS = ["u_replica0", "u_replica1", "u_replica2", "u_replica3"]

# checked in this order, so that the clock and reset pins of the ring are not taken as ring data
INTERFACES = [
    ("Clocks and resets", re.compile(r"^(core_clk|core_rst_n|ring_clk|ring_rst_n)$")),
    ("Lookup lanes", re.compile(r"^lane_")),
    ("Retire reports", re.compile(r"^retire_")),
    ("Register ring", re.compile(r"^ring_")),
    ("Scan", re.compile(r"^scan_")),
]
ORDER = ["Lookup lanes", "Retire reports", "Register ring", "Clocks and resets", "Scan"]
EDGES = ["north", "south", "west", "east"]
DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}


class LefError(Exception):
    pass


class Reader:
    def __init__(self, path, name):
        self.path = name
        self.items = []
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                line = line.split("#", 1)[0]
                for word in line.split():
                    while word.endswith(";") and word != ";":
                        self.items.append((word[:-1], number))
                        word = ";"
                    self.items.append((word, number))
        self.position = 0

    def fail(self, message, line=None):
        if line is None:
            line = self.items[min(self.position, len(self.items)) - 1][1] if self.items else 0
        raise LefError(f"{self.path}:{line}: {message}")

    def done(self):
        return self.position >= len(self.items)

    def next(self):
        if self.done():
            self.fail("file ends inside a statement")
        word, line = self.items[self.position]
        self.position += 1
        return word, line

    def statement(self):
        words = []
        while True:
            word, _ = self.next()
            if word == ";":
                return words
            words.append(word)

    def expect(self, wanted):
        word, line = self.next()
        if word != wanted:
            self.fail(f"expected {wanted}, found {word}", line)


def number(reader, text, line):
    try:
        return float(text)
    except ValueError:
        reader.fail(f"{text} is not a number", line)


def read_rect(reader, line):
    words = reader.statement()
    if len(words) != 4:
        reader.fail("RECT needs exactly four coordinates", line)
    x0, y0, x1, y1 = (number(reader, word, line) for word in words)
    if x0 > x1 or y0 > y1:
        reader.fail("RECT corners are not lower left and upper right", line)
    return x0, y0, x1, y1


def read_shapes(reader, owner):
    shapes = []
    layer = None
    while True:
        word, line = reader.next()
        if word == "END":
            return shapes
        if word == "LAYER":
            words = reader.statement()
            if len(words) != 1:
                reader.fail(f"LAYER with options in {owner} is not read", line)
            layer = words[0]
        elif word == "RECT":
            if layer is None:
                reader.fail(f"RECT before any LAYER in {owner}", line)
            shapes.append((layer, read_rect(reader, line)))
        else:
            reader.fail(f"{word} in {owner} is not read", line)


def read_pin(reader, name):
    pin = {"name": name, "direction": None, "use": None, "ports": []}
    while True:
        word, line = reader.next()
        if word == "END":
            closing, line = reader.next()
            if closing != name:
                reader.fail(f"pin {name} is closed as {closing}", line)
            break
        if word in ("DIRECTION", "USE"):
            words = reader.statement()
            if len(words) != 1:
                reader.fail(f"{word} of pin {name} needs one value", line)
            pin[word.lower()] = words[0]
        elif word == "SHAPE":
            reader.statement()
        elif word == "PORT":
            shapes = read_shapes(reader, f"pin {name}")
            if not shapes:
                reader.fail(f"pin {name} has a port without shapes", line)
            pin["ports"].append(shapes)
        else:
            reader.fail(f"{word} in pin {name} is not read", line)
    if pin["direction"] not in DIRECTIONS:
        reader.fail(f"pin {name} has direction {pin['direction']}")
    if not pin["ports"]:
        reader.fail(f"pin {name} has no port")
    return pin


def read_macro(reader, name):
    macro = {"name": name, "size": None, "pins": [], "obstructions": []}
    while True:
        word, line = reader.next()
        if word == "END":
            closing, line = reader.next()
            if closing != name:
                reader.fail(f"macro {name} is closed as {closing}", line)
            break
        if word == "SIZE":
            words = reader.statement()
            if len(words) != 3 or words[1] != "BY":
                reader.fail("SIZE is not written as W BY H", line)
            macro["size"] = (number(reader, words[0], line), number(reader, words[2], line))
        elif word == "ORIGIN":
            words = reader.statement()
            if len(words) != 2 or any(number(reader, value, line) != 0 for value in words):
                reader.fail("an ORIGIN other than 0 0 is not read", line)
        elif word in ("CLASS", "FOREIGN", "SYMMETRY"):
            reader.statement()
        elif word == "PIN":
            pin_name, _ = reader.next()
            macro["pins"].append(read_pin(reader, pin_name))
        elif word == "OBS":
            macro["obstructions"] = read_shapes(reader, "OBS")
        else:
            reader.fail(f"{word} in macro {name} is not read", line)
    if macro["size"] is None:
        reader.fail(f"macro {name} has no SIZE")
    return macro


def read_lef(path, name):
    reader = Reader(path, name)
    macros = []
    library_ended = False
    while not reader.done():
        word, line = reader.next()
        if library_ended:
            reader.fail(f"{word} after END LIBRARY", line)
        if word in ("VERSION", "DIVIDERCHAR"):
            reader.statement()
        elif word == "BUSBITCHARS":
            if reader.statement() != ['"[]"']:
                reader.fail("bus bits other than [] are not read", line)
        elif word == "UNITS":
            while True:
                word, line = reader.next()
                if word == "END":
                    reader.expect("UNITS")
                    break
                if word != "DATABASE":
                    reader.fail(f"{word} in UNITS is not read", line)
                reader.statement()
        elif word == "MACRO":
            name, _ = reader.next()
            macros.append(read_macro(reader, name))
        elif word == "END":
            reader.expect("LIBRARY")
            library_ended = True
        else:
            reader.fail(f"{word} is not read", line)
    if not library_ended:
        reader.fail("no END LIBRARY")
    if len(macros) != 1:
        reader.fail(f"{len(macros)} macros where one is expected")
    return macros[0]


def edge_of(rect, width, height):
    x0, y0, x1, y1 = rect
    if x0 < 0 or y0 < 0 or x1 > width or y1 > height:
        return None
    touched = []
    if y1 == height:
        touched.append("north")
    if y0 == 0:
        touched.append("south")
    if x0 == 0:
        touched.append("west")
    if x1 == width:
        touched.append("east")
    return touched[0] if len(touched) == 1 else None


def signal_pins(macro):
    width, height = macro["size"]
    buses = {}
    for pin in macro["pins"]:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        match = re.fullmatch(r"([A-Za-z_][A-Za-z0-9_]*)(?:\[(\d+)\])?", pin["name"])
        if not match:
            raise LefError(f"pin name {pin['name']} is not read")
        base, bit = match.group(1), match.group(2)
        edges = set()
        layers = set()
        centres = []
        for shapes in pin["ports"]:
            for layer, rect in shapes:
                edge = edge_of(rect, width, height)
                if edge is None:
                    raise LefError(f"pin {pin['name']} has a shape on no single edge of the outline: {rect}")
                edges.add(edge)
                layers.add(layer)
                centres.append(((rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2))
        if len(edges) != 1:
            raise LefError(f"pin {pin['name']} lies on {', '.join(sorted(edges))}")
        edge = edges.pop()
        along = [x if edge in ("north", "south") else y for x, y in centres]
        bus = buses.setdefault(base, {"name": base, "bits": {}, "scalar": False})
        if bit is None:
            if bus["bits"] or bus["scalar"]:
                raise LefError(f"pin {base} is both a bus and a scalar")
            bus["scalar"] = True
            bit = 0
        elif bus["scalar"]:
            raise LefError(f"pin {base} is both a bus and a scalar")
        bit = int(bit)
        if bit in bus["bits"]:
            raise LefError(f"pin {pin['name']} is listed twice")
        shape = {(round(rect[2] - rect[0], 3), round(rect[3] - rect[1], 3))
                 for shapes in pin["ports"] for _, rect in shapes}
        bus["bits"][bit] = {"direction": pin["direction"], "edge": edge, "layers": layers,
                            "along": min(along), "until": max(along), "shapes": shape}
    for bus in buses.values():
        bits = bus["bits"]
        if sorted(bits) != list(range(len(bits))):
            raise LefError(f"bus {bus['name']} has gaps in its bits")
        for key in ("direction", "edge"):
            values = {bit[key] for bit in bits.values()}
            if len(values) != 1:
                raise LefError(f"bits of {bus['name']} differ in {key}: {', '.join(sorted(values))}")
            bus[key] = values.pop()
        bus["layers"] = set().union(*(bit["layers"] for bit in bits.values()))
        bus["width"] = len(bits)
        bus["interface"] = next((name for name, pattern in INTERFACES if pattern.search(bus["name"])), None)
        if bus["interface"] is None:
            raise LefError(f"pin {bus['name']} belongs to no known interface")
    return buses


def span(bits):
    bits = list(bits)
    return min(bit["along"] for bit in bits), max(bit["until"] for bit in bits)


def table(header, rows):
    columns = list(zip(header, *rows))
    widths = [max(len(cell) for cell in column) for column in columns]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def section(title):
    return ["", title, "~" * len(title), ""]


def describe(macro, source):
    width, height = macro["size"]
    buses = signal_pins(macro)
    signal_count = sum(bus["width"] for bus in buses.values())
    supplies = [pin for pin in macro["pins"] if pin["use"] in ("POWER", "GROUND")]
    if not supplies:
        raise LefError("the abstract has no supply pins")

    lines = [f".. generated by scripts/pin_table.py from {source}, do not edit", ""]
    lines += textwrap.wrap(f"The abstract of ``{macro['name']}`` is {width:g} by {height:g} um, with "
                           f"{signal_count:,} signal pins and {len(supplies)} supply pins. "
                           "Positions are pin centres in um from the block origin, measured along the pin's edge "
                           "(x on the north and south edges, y on the west and east edges).", 78)

    lines += section("Pins by edge")
    rows = []
    for edge in EDGES:
        pins = [bit for bus in buses.values() for bit in bus["bits"].values() if bit["edge"] == edge]
        if not pins:
            continue
        layers = sorted(set().union(*(bit["layers"] for bit in pins)))
        centres = sorted((bit["along"] + bit["until"]) / 2 for bit in pins)
        gaps = [b - a for a, b in zip(centres, centres[1:])]
        low, high = span(pins)
        shapes = sorted(set().union(*(bit["shapes"] for bit in pins)))
        sizes = ", ".join(f"{wide:.3f} by {tall:.3f}" for wide, tall in shapes)
        rows.append([edge, ", ".join(layers), f"{len(pins):,}", f"{low:.3f} to {high:.3f}",
                     f"{min(gaps):.3f}" if gaps else "", sizes])
    lines += table(["Edge", "Layer", "Pins", "Position", "Least pitch", "Pin shape (x by y)"], rows)

    for interface in ORDER:
        members = sorted((bus for bus in buses.values() if bus["interface"] == interface),
                         key=lambda bus: span(bus["bits"].values())[0])
        if not members:
            continue
        lines += section(interface)
        if interface == "Lookup lanes":
            rows = []
            for bus in members:
                if bus["width"] % LANES:
                    raise LefError(f"lane bus {bus['name']} of {bus['width']} bits is not split into {LANES} lanes")
                share = bus["width"] // LANES * LANES_PER_PARTITION
                row = [f"``{bus['name']}``", DIRECTIONS[bus["direction"]], str(bus["width"]),
                       bus["edge"], ", ".join(sorted(bus["layers"]))]
                for index, _ in enumerate(PARTITIONS):
                    low, high = span(bus["bits"][bit] for bit in range(index * share, (index + 1) * share))
                    row.append(f"{low:.3f} to {high:.3f}")
                rows.append(row)
            lines.append("The column of ``u_replica<p>`` holds lane bits ``2p`` and ``2p+1`` of each port.")
            lines.append("")
            lines += table(["Port", "Dir", "Width", "Edge", "Layer"] + PARTITIONS, rows)
        else:
            rows = []
            for bus in members:
                low, high = span(bus["bits"].values())
                place = f"{low:.3f}" if bus["width"] == 1 else f"{low:.3f} to {high:.3f}"
                rows.append([f"``{bus['name']}``", DIRECTIONS[bus["direction"]], str(bus["width"]),
                             bus["edge"], ", ".join(sorted(bus["layers"])), place])
            lines += table(["Port", "Dir", "Width", "Edge", "Layer", "Position"], rows)

    lines += section("Supply pins")
    rows = []
    for pin in supplies:
        layers = sorted({layer for shapes in pin["ports"] for layer, _ in shapes})
        shapes = sum(len(shapes) for shapes in pin["ports"])
        rows.append([f"``{pin['name']}``", pin["use"].lower(), ", ".join(layers), str(len(pin["ports"])), str(shapes)])
    lines.append("Each port of a supply pin is the set of strap pieces under one bump pad.")
    lines.append("")
    lines += table(["Pin", "Use", "Layer", "Pads", "Shapes"], rows)

    obstructed = sorted({layer for layer, _ in macro["obstructions"]}, key=lambda name: (len(name), name))
    metals = [layer for layer in obstructed if re.fullmatch(r"M\d+", layer)]
    whole = [layer for layer in metals
             if any(rect == (0, 0, width, height) for name, rect in macro["obstructions"] if name == layer)]
    lines.append("")
    if metals and whole == metals:
        layers = metals[0] if len(metals) == 1 else f"{metals[0]} to {metals[-1]}"
        lines.append(f"Obstructions cover the whole outline on {layers}.")
    elif metals:
        lines.append(f"Obstructions are drawn on {', '.join(metals)}, over the whole outline on "
                     f"{', '.join(whole) if whole else 'none of them'}.")
    else:
        lines.append("The abstract has no metal obstructions.")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # relative to the checkout without resolving links, because build/ may be one
    lef = Path(os.path.abspath(arguments.lef))
    try:
        source = lef.relative_to(ROOT)
    except ValueError:
        source = lef
    try:
        macro = read_lef(lef, source)
        text = describe(macro, source)
    except OSError as error:
        print(f"pin_table: FAIL {error}", file=sys.stderr)
        return 1
    except LefError as error:
        message = str(error)
        if not message.startswith(str(source)):
            message = f"{source}: {message}"
        print(f"pin_table: FAIL {message}", file=sys.stderr)
        return 1

    # written only once the whole abstract has been read, so a failure keeps the last good table
    out = Path(arguments.out)
    temporary = out.with_name(out.name + ".tmp")
    temporary.write_text(text)
    os.replace(temporary, out)
    print(f"pin_table: {out} written from {source}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
