#!/usr/bin/env python3
import argparse
import math
import re
import sys
from pathlib import Path

DELAY = re.compile(r"^(\s*)set_(input|output)_delay \{\*\}\$(\w+) -(max|min) (-?[0-9.]+) (.*)$")
HELPER = re.compile(r"^\s*set (\w+) \[at_mean_arrival (\w+)\]\s*$")
CONDITIONS = {
    re.compile(r"^!\[info exists ::env\((\w+)\)\] \|\| !\$::env\(\1\)$"): False,
    re.compile(r"^\[info exists ::env\((\w+)\)\] && \$::env\(\1\)$"): True,
}


def fail(message):
    print(f"handoff_sdc: {message}", file=sys.stderr)
    sys.exit(1)


def read_arrivals(path):
    if not Path(path).is_file():
        fail(f"missing {path}")
    arrivals = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^clock (\S+) pin (\S+) early (\S+) late (\S+) mean (\S+)$", line)
        if not match:
            fail(f"{path}: cannot read '{line}'")
        clock, pin, early, late, mean = match.groups()
        arrivals[clock] = {"pin": pin, "early": float(early), "late": float(late), "mean": float(mean)}
    if not arrivals:
        fail(f"{path} holds no clock")
    return arrivals


def closing(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    fail(f"unbalanced braces from offset {start}")


def dedent(body):
    lines = body.strip("\n").splitlines()
    return [line[2:] if line.startswith("  ") else line for line in lines]


def resolve_conditions(lines, settings):
    """Keep the branch of every if on an env setting that the sign-off session takes."""
    text = "\n".join(lines) + "\n"
    result = []
    position = 0
    for match in re.finditer(r"^if \{", text, re.M):
        if match.start() < position:
            continue
        condition_end = closing(text, match.end() - 1)
        condition = text[match.end():condition_end].strip()
        if "::env" not in condition:
            continue
        taken = None
        for pattern, when_set in CONDITIONS.items():
            found = pattern.match(condition)
            if found:
                value = settings.get(found.group(1), "0") not in ("", "0")
                taken = value if when_set else not value
                name = found.group(1)
        if taken is None:
            fail(f"cannot read the condition '{condition}'")
        body_start = text.index("{", condition_end + 1)
        body_end = closing(text, body_start)
        branches = [text[body_start + 1:body_end]]
        after = text[body_end + 1:]
        otherwise = re.match(r"^ else \{", after)
        end = body_end + 1
        if otherwise:
            else_start = body_end + 1 + otherwise.end() - 1
            else_end = closing(text, else_start)
            branches.append(text[else_start + 1:else_end])
            end = else_end + 1
        before = text[position:match.start()].splitlines()
        # the comment above the if explains the setting, and goes with it
        comment = len(before)
        while comment > 0 and before[comment - 1].lstrip().startswith("#"):
            comment -= 1
        mention = next((index for index in range(comment, len(before)) if name in before[index]), len(before))
        result.extend(before[:mention])
        kept = branches[0] if taken else (branches[1] if len(branches) > 1 else "")
        result.extend(dedent(kept) if kept.strip() else [])
        position = end + (1 if text[end:end + 1] == "\n" else 0)
    result.extend(text[position:].splitlines())
    return result


def write(arguments):
    arrivals = read_arrivals(arguments.arrivals)
    source = Path(arguments.sdc)
    if not source.is_file():
        fail(f"missing {source}")
    settings = dict(item.split("=", 1) for item in arguments.env)
    lines = resolve_conditions(source.read_text().splitlines(), settings)

    clocks = {}
    output = []
    for line in lines:
        if line.strip() == "source /opt/signoff/sdc.tcl":
            output.append("# clocks of the routed tree")
            output.append("set_propagated_clock [all_clocks]")
            for clock, value in arrivals.items():
                output.append("")
                output.append(f"# Port delays on {clock} count from the clock source. An input delay adds, and an")
                output.append(f"# output delay subtracts, the arrival at {value['pin']}")
                output.append(f"# at the {arguments.corner} corner, {value['early']:.3f} ps early for input -min and "
                              f"output -max and {value['late']:.3f} ps")
                output.append("# late for input -max and output -min. Output checks keep no common clock path credit.")
            continue
        helper = HELPER.match(line)
        if helper:
            variable, clock = helper.groups()
            if clock not in arrivals:
                fail(f"no arrival of {clock}")
            clocks[variable] = clock
            continue
        delay = DELAY.match(line)
        if delay:
            indent, kind, variable, side, budget, rest = delay.groups()
            if variable not in clocks:
                fail(f"{variable} is not a clock arrival: {line}")
            clock = clocks[variable]
            early = arrivals[clock]["early"]
            late = arrivals[clock]["late"]
            budget = float(budget)
            if kind == "input":
                value = budget + (late if side == "max" else early)
            else:
                value = budget - (early if side == "max" else late)
            output.append(f"{indent}set_{kind}_delay -clock {clock} -{side} {value:.3f} {rest}")
            continue
        output.append(line)

    text = "\n".join(output).rstrip("\n") + "\n"
    for word in ("::env", "source ", "at_mean_arrival", "{*}$", "mean_clock_arrival"):
        if word in text:
            fail(f"{arguments.out} would still hold '{word}'")
    Path(arguments.out).write_text(text)


def read_ports(path):
    if not Path(path).is_file():
        fail(f"missing {path}")
    ports = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^port (\S+) (input|output|bidirect\w*) (\S+) (\S+)$", line)
        if not match:
            fail(f"{path}: cannot read '{line}'")
        name, direction, setup, hold = match.groups()
        values = []
        for text in (setup, hold):
            try:
                value = float(text)
            except ValueError:
                fail(f"{path}: cannot read the slack '{text}' of {name}")
            values.append(value if math.isfinite(value) and abs(value) < 1e20 else None)
        ports[name] = (direction, *values)
    if not ports:
        fail(f"{path} holds no port")
    return ports


def compare(arguments):
    arrivals = read_arrivals(arguments.arrivals)
    spread = max(value["late"] - value["early"] for value in arrivals.values())
    helper = read_ports(arguments.helper)
    handoff = read_ports(arguments.handoff)
    failures = []
    if set(helper) != set(handoff):
        failures.append(f"ports differ: {sorted(set(helper) ^ set(handoff))[:5]}")
    worst = {"input": 0.0, "output": 0.0}
    least = {}
    credit = [math.inf, -math.inf]
    for name in sorted(set(helper) & set(handoff)):
        direction, *before = helper[name]
        after = handoff[name][1:]
        if name in arrivals:
            continue
        for side, old, new in zip(("setup", "hold"), before, after):
            if (old is None) != (new is None):
                failures.append(f"{name} {side}: {old} with the helper, {new} with the numbers")
                continue
            if old is None:
                continue
            key = f"{direction} {side}"
            least[key] = min(least.get(key, math.inf), new)
            if direction == "input":
                worst["input"] = max(worst["input"], abs(new - old))
                if abs(new - old) > arguments.tolerance:
                    failures.append(f"{name} {side}: {old:.3f} with the helper, {new:.3f} with the numbers")
            else:
                gap = old - new
                worst["output"] = max(worst["output"], abs(gap))
                credit = [min(credit[0], gap), max(credit[1], gap)]
                if gap < -arguments.tolerance or gap > spread + arguments.tolerance:
                    failures.append(f"{name} {side}: {old:.3f} with the helper, {new:.3f} with the numbers")
    low, high = credit if math.isfinite(credit[0]) else (0.0, 0.0)
    print(f"sdc {arguments.label}: inputs within {worst['input']:.3f} ps of the helper, outputs "
          f"{low:.1f} to {high:.1f} ps below it (clock path credit, at most {spread:.1f}); least slack "
          + ", ".join(f"{key} {value:.1f}" for key, value in sorted(least.items())))
    for failure in failures[:20]:
        print(f"FAIL {failure}")
    sys.exit(1 if failures else 0)


def table(arguments):
    """The resolved arrivals of every level, mode and corner, with how the numbers time the ports."""
    work = Path(arguments.work)
    order = {"slow": 0, "typical": 1, "fast": 2}
    sessions = []
    for path in work.glob("*.arrivals"):
        level, mode, corner = path.stem.rsplit("_", 2)
        sessions.append((level, mode, order[corner], corner, path))
    if not sessions:
        fail(f"no arrivals in {work}")
    lines = ["Reference register of each clock and its rising-edge arrival (ps), as the sign-off helper resolves",
             "them on the routed level (the top with its partitions as their Liberty). Input delays add the late",
             "arrival to -max and the early to -min, and output delays subtract the early arrival from -max and the",
             "late from -min."]
    for level, mode, _, corner, path in sorted(sessions):
        compare = path.with_suffix(".compare")
        if not compare.is_file():
            fail(f"missing {compare}")
        lines += ["", f"{level} {mode} {corner}"]
        for clock, value in read_arrivals(path).items():
            lines.append(f"  {clock:8} early {value['early']:8.3f} late {value['late']:8.3f} mean {value['mean']:8.3f} "
                         f"at {value['pin']}")
        lines.append("  " + compare.read_text().splitlines()[0].split(": ", 1)[1])
    Path(arguments.out).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    writer = commands.add_parser("write")
    writer.add_argument("--sdc", required=True)
    writer.add_argument("--arrivals", required=True)
    writer.add_argument("--corner", required=True)
    writer.add_argument("--env", nargs="*", default=[])
    writer.add_argument("--out", required=True)
    checker = commands.add_parser("compare")
    checker.add_argument("--arrivals", required=True)
    checker.add_argument("--helper", required=True)
    checker.add_argument("--handoff", required=True)
    checker.add_argument("--label", required=True)
    checker.add_argument("--tolerance", type=float, default=0.01)
    tabler = commands.add_parser("table")
    tabler.add_argument("--work", required=True)
    tabler.add_argument("--out", required=True)
    arguments = parser.parse_args()
    {"write": write, "compare": compare, "table": table}[arguments.command](arguments)


if __name__ == "__main__":
    main()
