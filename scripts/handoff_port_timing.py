#!/usr/bin/env python3
import argparse
import math
import re
import sys
from pathlib import Path


def fail(message):
    print(f"handoff_port_timing: {message}", file=sys.stderr)
    sys.exit(1)


def wrapper(arguments):
    """A netlist that holds the top's model as one instance, port for port."""
    path = Path(arguments.netlist)
    if not path.is_file():
        fail(f"missing {path}")
    text = path.read_text()
    header = re.search(rf"^module {re.escape(arguments.cell)} \((.*?)\);\n(.*?)^(?! (input|output|inout) )",
                       text, re.M | re.S)
    if not header:
        fail(f"no module {arguments.cell} in {path}")
    names = [name.strip() for name in header.group(1).split(",")]
    declarations = {}
    for line in header.group(2).splitlines():
        match = re.match(r"^ (input|output|inout) (\[\d+:\d+\] )?(\S+);$", line)
        if not match:
            fail(f"{path}: cannot read '{line}'")
        declarations[match.group(3)] = (match.group(1), match.group(2) or "")
    if set(names) != set(declarations):
        fail(f"{path}: the port list and the declarations of {arguments.cell} differ")
    lines = [f"module {arguments.wrapper} ({', '.join(names)});"]
    lines += [f"  {kind} {width}{name};" for name, (kind, width) in declarations.items()]
    connections = ",\n".join(f"    .{name}({name})" for name in names)
    lines += [f"  {arguments.cell} u_model (\n{connections}\n  );", "endmodule", ""]
    Path(arguments.out).write_text("\n".join(lines))


def read_ports(path):
    if not Path(path).is_file():
        fail(f"missing {path}")
    ports = {}
    excepted = set()
    for line in Path(path).read_text().splitlines():
        if match := re.match(r"^excepted (\S+)$", line):
            excepted.add(match.group(1))
            continue
        match = re.match(r"^port (\S+) (input|output|bidirect\w*) (\S+) (\S+)$", line)
        if not match:
            fail(f"{path}: cannot read '{line}'")
        name, direction, *texts = match.groups()
        values = []
        for text in texts:
            try:
                value = float(text)
            except ValueError:
                fail(f"{path}: cannot read the slack '{text}' of {name}")
            values.append(value if math.isfinite(value) and abs(value) < 1e20 else None)
        ports[name] = (direction, *values)
    if not ports:
        fail(f"{path} holds no port")
    return ports, excepted


def compare(arguments):
    flat, flat_excepted = read_ports(arguments.flat)
    model, model_excepted = read_ports(arguments.model)
    failures = []
    if set(flat) != set(model):
        failures.append(f"ports differ: {sorted(set(flat) ^ set(model))[:5]}")
    if flat_excepted != model_excepted:
        failures.append("the two sessions read different exceptions")
    skipped = sorted(flat_excepted | set(arguments.clocks))
    groups = {}
    worst = []
    for name in sorted(set(flat) & set(model)):
        if name in skipped:
            continue
        direction = flat[name][0]
        for index, side in ((1, "setup"), (2, "hold")):
            old, new = flat[name][index], model[name][index]
            check = f"{'input' if direction == 'input' else 'output'} {side}"
            if (old is None) != (new is None):
                failures.append(f"{name} {side}: {old} flat, {new} from the model")
                continue
            if old is None:
                groups.setdefault(check, [0, 0.0, 0])[2] += 1
                continue
            gap = new - old
            group = groups.setdefault(check, [0, 0.0, 0])
            group[0] += 1
            if abs(gap) > abs(group[1]):
                group[1] = gap
            worst.append((abs(gap), name, side, old, new))
            if abs(gap) > arguments.tolerance:
                failures.append(f"{name} {side}: {old:.1f} ps flat, {new:.1f} ps from the model")

    print(f"port paths of nhu_top at SS, flat against the model, tolerance {arguments.tolerance:g} ps")
    print(f"{'check':14} {'ports':>6} {'worst gap':>10} {'untimed':>8}")
    for check in ("input setup", "input hold", "output setup", "output hold"):
        count, gap, untimed = groups.get(check, [0, 0.0, 0])
        print(f"{check:14} {count:6d} {gap:10.1f} {untimed:8d}")
        if count == 0:
            failures.append(f"no {check} path was compared")
    for gap, name, side, old, new in sorted(worst, reverse=True)[:5]:
        print(f"gap {name} {side}: {old:.1f} ps flat, {new:.1f} ps from the model")
    print(f"not compared: {' '.join(skipped)}")
    for failure in failures[:20]:
        print(f"FAIL {failure}")
    if len(failures) > 20:
        print(f"FAIL and {len(failures) - 20} more")
    print(f"port-timing: {'FAIL' if failures else 'PASS'}")
    sys.exit(1 if failures else 0)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    maker = commands.add_parser("wrapper")
    maker.add_argument("--netlist", required=True)
    maker.add_argument("--cell", required=True)
    maker.add_argument("--wrapper", required=True)
    maker.add_argument("--out", required=True)
    checker = commands.add_parser("compare")
    checker.add_argument("--flat", required=True)
    checker.add_argument("--model", required=True)
    checker.add_argument("--clocks", nargs="*", default=[])
    checker.add_argument("--tolerance", type=float, required=True)
    arguments = parser.parse_args()
    wrapper(arguments) if arguments.command == "wrapper" else compare(arguments)


if __name__ == "__main__":
    main()
