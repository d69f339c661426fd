#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import sys
from pathlib import Path

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign",
            "supply0", "supply1", "tri", "wand", "wor"}

# Flops and latches change their outputs this long after the clock, so that
# a clock tree of zero-delay buffers cannot race the data of its own edge.
CLOCK_TO_OUTPUT_NS = 0.05


def fail(message):
    print(f"scan_shift: {message}", file=sys.stderr)
    sys.exit(1)


def read_text(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    return re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")


def child_groups(body):
    groups = []
    header = re.compile(r"(\w+)\s*\(([^)]*)\)\s*\{")
    position = 0
    while True:
        match = header.search(body, position)
        if not match:
            return groups
        index = group_end(body, match.end(), f"{match.group(1)} ({match.group(2)})")
        groups.append((match.group(1), match.group(2).strip().strip('"'), body[match.end():index - 1]))
        position = index


def group_end(text, start, label):
    depth = 1
    for brace in re.compile(r"[{}]").finditer(text, start):
        depth += 1 if brace.group() == "{" else -1
        if depth == 0:
            return brace.end()
    fail(f"unbalanced group {label}")


def attribute(body, name):
    own = body
    for _, _, inner in child_groups(body):
        own = own.replace(inner, "")
    match = re.search(rf"\b{name}\s*:\s*\"?([^;\"]*)\"?\s*;", own)
    return match.group(1).strip() if match else None


def liberty_cells(paths, wanted):
    cells = {}
    for path in paths:
        text = read_text(path)
        if not re.search(r"\blibrary\s*\(", text):
            fail(f"no library in {path}")
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name in wanted and name not in cells:
                cells[name] = text[match.end():group_end(text, match.end(), name) - 1]
    return cells


def tokens(expression):
    return re.findall(r"[A-Za-z_]\w*|[01]|[()!'*&+|^]", expression)


def translate(expression):
    items = tokens(expression)
    position = 0

    def peek():
        return items[position] if position < len(items) else None

    def take():
        nonlocal position
        position += 1
        return items[position - 1]

    def primary():
        item = take()
        if item == "(":
            inner = either()
            if take() != ")":
                fail(f"missing ) in '{expression}'")
            text = f"({inner})"
        elif item == "!":
            text = f"~{primary()}"
        elif item in ("0", "1"):
            text = f"1'b{item}"
        elif item and re.match(r"[A-Za-z_]", item):
            text = item
        else:
            fail(f"cannot read '{expression}'")
        while peek() == "'":
            take()
            text = f"~{text}"
        return text

    def exclusive():
        text = primary()
        while peek() == "^":
            take()
            text = f"{text} ^ {primary()}"
        return text

    def both():
        text = exclusive()
        while peek() in ("*", "&") or (peek() and peek() not in ("+", "|", ")", "^")):
            if peek() in ("*", "&"):
                take()
            text = f"{text} & {exclusive()}"
        return text

    def either():
        text = both()
        while peek() in ("+", "|"):
            take()
            text = f"{text} | {both()}"
        return text

    result = either()
    if position != len(items):
        fail(f"trailing text in '{expression}'")
    return result


def edge_of(expression):
    expression = expression.strip()
    if re.fullmatch(r"\w+", expression):
        return "posedge", expression
    match = re.fullmatch(r"!\s*(\w+)", expression)
    if match:
        return "negedge", match.group(1)
    fail(f"clock or control '{expression}' is not a single pin")


def cell_model(name, body):
    pins = {}
    for kind, pin, inner in child_groups(body):
        if kind == "pin":
            pins[pin] = inner
    inputs = [pin for pin, inner in pins.items() if attribute(inner, "direction") == "input"]
    outputs = [pin for pin, inner in pins.items() if attribute(inner, "direction") == "output"]
    lines = [f"module {name} ({', '.join(outputs + inputs)});"]
    lines += [f"  input {pin};" for pin in inputs]
    lines += [f"  output {pin};" for pin in outputs]
    delay = f"#{CLOCK_TO_OUTPUT_NS}"

    gating = attribute(body, "clock_gating_integrated_cell")
    if gating:
        if gating != "latch_posedge_precontrol":
            fail(f"{name}: clock gate style {gating} has no model")
        clock = [pin for pin in inputs if attribute(pins[pin], "clock_gate_clock_pin") == "true"]
        enables = [pin for pin in inputs if attribute(pins[pin], "clock_gate_enable_pin") == "true"
                   or attribute(pins[pin], "clock_gate_test_pin") == "true"]
        gated = [pin for pin in outputs if attribute(pins[pin], "clock_gate_out_pin") == "true"]
        if len(clock) != 1 or not enables or len(gated) != 1:
            fail(f"{name}: clock gate pins not found")
        lines += ["  reg open;",
                  f"  always @* if (!{clock[0]}) open = {' | '.join(enables)};",
                  f"  assign {gated[0]} = {clock[0]} & open;",
                  "endmodule"]
        return "\n".join(lines)

    for kind, variables, inner in child_groups(body):
        if kind not in ("ff", "latch"):
            continue
        state, inverse = [item.strip() for item in variables.split(",")]
        lines += [f"  reg {state};", f"  wire {inverse} = ~{state};"]
        clear = attribute(inner, "clear")
        preset = attribute(inner, "preset")
        if kind == "ff":
            edge, clock = edge_of(attribute(inner, "clocked_on"))
            sensitivity = [f"{edge} {clock}"]
            for control in (clear, preset):
                if control:
                    sensitivity.append(" ".join(edge_of(control)))
            lines.append(f"  always @({' or '.join(sensitivity)})")
            value = translate(attribute(inner, "next_state"))
        else:
            enable = translate(attribute(inner, "enable"))
            lines.append("  always @*")
            value = translate(attribute(inner, "data_in"))
        branches = []
        if clear and preset:
            both = {"L": "1'b0", "H": "1'b1"}.get(attribute(inner, "clear_preset_var1"), "1'bx")
            branches.append(f"if (({translate(clear)}) && ({translate(preset)})) {state} <= {delay} {both};")
        if clear:
            branches.append(f"if ({translate(clear)}) {state} <= {delay} 1'b0;")
        if preset:
            branches.append(f"if ({translate(preset)}) {state} <= {delay} 1'b1;")
        if kind == "ff":
            branches.append(f"{state} <= {delay} {value};")
        else:
            branches.append(f"if ({enable}) {state} <= {delay} {value};")
        lines.append("    " + "\n    else ".join(branches))

    for pin in outputs:
        function = attribute(pins[pin], "function")
        if function is None:
            fail(f"{name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {translate(function)};")
    lines.append("endmodule")
    return "\n".join(lines)


def netlist_cells(paths):
    defined = set()
    used = set()
    for path in paths:
        for line in Path(path).read_text().splitlines():
            match = re.match(r"\s*module\s+(\w+)", line)
            if match:
                defined.add(match.group(1))
                continue
            match = re.match(r"\s+([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", line)
            if match and match.group(1) not in KEYWORDS:
                used.add(match.group(1))
    return defined, used


def prepare(arguments):
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    defined, used = netlist_cells(arguments.netlist)
    models = {Path(path).stem for path in arguments.model}
    wanted = sorted(used - defined - models)
    cells = liberty_cells(arguments.lib, set(wanted))
    missing = [name for name in wanted if name not in cells]
    if missing:
        fail(f"no Liberty cell for {', '.join(missing)}")
    with open(out / "cells.v", "w") as handle:
        handle.write("`timescale 1ns/1ps\n\n")
        for name in wanted:
            handle.write(cell_model(name, cells[name]) + "\n\n")

    lengths = [0] * arguments.chains
    for report, copies in zip(arguments.report, arguments.copies):
        seen = [0] * arguments.chains
        for line in Path(report).read_text().splitlines():
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 2 or not fields[0].isdigit() or int(fields[0]) >= arguments.chains:
                fail(f"{report}: cannot read '{line}'")
            if fields[1].startswith("spare_") and fields[1] not in os.environ.get("CHAIN_SPARES", "").split():
                fail(f"{report}: spare flop {fields[1]} is on chain {fields[0]}")
            seen[int(fields[0])] += 1
        for chain in range(arguments.chains):
            lengths[chain] += copies * seen[chain]
    if 0 in lengths:
        fail(f"chain {lengths.index(0)} has no flops in {', '.join(arguments.report)}")
    with open(out / "scan_chains.svh", "w") as handle:
        handle.write(f"localparam int CHAINS = {arguments.chains};\n")
        handle.write(f"localparam int LONGEST = {max(lengths)};\n")
        handle.write(f"localparam int LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};\n")

    with open(out / "files.f", "w") as handle:
        handle.write(f"+incdir+{out.resolve()}\n")
        for path in [out / "cells.v", *arguments.model, *arguments.netlist, *arguments.bench]:
            handle.write(f"{Path(path).resolve()}\n")
    print(f"scan_shift: {len(wanted)} cell models, chains {' '.join(map(str, lengths))}")


def judge(arguments):
    text = Path(arguments.log).read_text() if Path(arguments.log).exists() else ""
    results = {}
    for line in text.splitlines():
        match = re.search(r"chain (\d+) length (\d+): (pass|FAIL)(.*)", line)
        if match:
            results[int(match.group(1))] = (int(match.group(2)), match.group(3), match.group(4).strip(" ,"))
    failed = False
    for chain in range(arguments.chains):
        if chain not in results:
            print(f"FAIL chain {chain}: no result in {arguments.log}")
            failed = True
            continue
        length, verdict, detail = results[chain]
        print(f"{'PASS' if verdict == 'pass' else 'FAIL'} chain {chain} length {length}: {detail}")
        failed |= verdict != "pass"
    if arguments.status != 0:
        print(f"FAIL simulator exit {arguments.status}")
        failed = True
    if "SCAN SHIFT PASS" not in text:
        print(f"FAIL {arguments.log} does not end in SCAN SHIFT PASS")
        failed = True
    print(f"scan shift {arguments.level}: {'FAIL' if failed else 'PASS'}")
    sys.exit(1 if failed else 0)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    setup = commands.add_parser("prepare")
    setup.add_argument("--out", required=True)
    setup.add_argument("--chains", type=int, required=True)
    setup.add_argument("--netlist", nargs="+", required=True)
    setup.add_argument("--report", nargs="+", required=True)
    setup.add_argument("--copies", nargs="+", type=int, required=True)
    setup.add_argument("--lib", nargs="+", required=True)
    setup.add_argument("--model", nargs="*", default=[])
    setup.add_argument("--bench", nargs="+", required=True)

    verdict = commands.add_parser("judge")
    verdict.add_argument("--log", required=True)
    verdict.add_argument("--chains", type=int, required=True)
    verdict.add_argument("--level", required=True)
    verdict.add_argument("--status", type=int, required=True)

    arguments = parser.parse_args()
    for path in getattr(arguments, "netlist", []) + getattr(arguments, "report", []) + \
            getattr(arguments, "lib", []) + getattr(arguments, "model", []) + getattr(arguments, "bench", []):
        if not Path(path).is_file():
            fail(f"missing {path}")
    if arguments.command == "prepare":
        if len(arguments.copies) != len(arguments.report):
            fail("one copy count per chain report")
        prepare(arguments)
    else:
        judge(arguments)


if __name__ == "__main__":
    main()
