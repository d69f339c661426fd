#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

START = re.compile(r"^Startpoint: (\S+)(?: \((.*)\))?$")
END = re.compile(r"^Endpoint: (\S+)(?: \((.*)\))?$")
CONTINUED = re.compile(r"^\s+\((.*)\)$")
PATH_TYPE = re.compile(r"^Path Type: (max|min)$")
SLACK = re.compile(r"^\s*(-?\d+(?:\.\d+)?)\s+slack \((MET|VIOLATED)\)$")
STEP = re.compile(r"[\^v] (\S+) \((\S+)\)$")
CLOCKED = re.compile(r"clocked by (\w+)")


class Path_:
    def __init__(self):
        self.start = self.start_kind = self.end = self.end_kind = None
        self.kind = None
        self.slack = None
        self.arrived = False
        self.cells = []
        self.pins = []


def parse(text, name):
    paths = []
    current = None
    pending = None
    for line in text.splitlines():
        match = START.match(line)
        if match:
            if current is not None and current.slack is None:
                raise ValueError(f"{name}: path from {current.start} has no slack")
            current = Path_()
            current.start, current.start_kind = match.group(1), match.group(2)
            pending = "start" if match.group(2) is None else None
            paths.append(current)
            continue
        if current is None:
            continue
        match = END.match(line)
        if match:
            current.end, current.end_kind = match.group(1), match.group(2)
            pending = "end" if match.group(2) is None else None
            continue
        match = CONTINUED.match(line)
        if match and pending:
            setattr(current, f"{pending}_kind", match.group(1))
            pending = None
            continue
        match = PATH_TYPE.match(line)
        if match:
            current.kind = match.group(1)
            continue
        match = SLACK.match(line)
        if match:
            current.slack = float(match.group(1))
            continue
        if "data arrival time" in line:
            current.arrived = True
            continue
        match = STEP.search(line)
        if match and not current.arrived:
            current.pins.append(match.group(1))
            current.cells.append(match.group(2))
    if current is not None and current.slack is None:
        raise ValueError(f"{name}: path from {current.start} has no slack")
    for path in paths:
        if None in (path.start_kind, path.end_kind, path.kind):
            raise ValueError(f"{name}: path from {path.start} is incomplete")
    return paths


def classify(path):
    launch = CLOCKED.search(path.start_kind)
    capture = CLOCKED.search(path.end_kind)
    if launch and capture and launch.group(1) != capture.group(1):
        return "crossing"
    if any(cell.startswith("fakeram") for cell in path.cells):
        return "SRAM arc"
    if any(cell == "nhu_replica" for cell in path.cells):
        return "partition pin"
    port = "port" in path.start_kind or "port" in path.end_kind
    if path.pins and path.pins[-1].endswith("/SI"):
        return "scan hop, port" if port else "scan hop"
    if port:
        return "port"
    return "register to register"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", nargs=2, action="append", metavar=("LABEL", "FILE"), required=True)
    parser.add_argument("--kind", choices=["max", "min"], required=True)
    parser.add_argument("--scale", type=float, default=1.0, help="factor from the report's unit to ps")
    parser.add_argument("--count", type=int, default=5)
    arguments = parser.parse_args()

    rows = []
    for label, name in arguments.report:
        text = Path(name).read_text()
        paths = [path for path in parse(text, name) if path.kind == arguments.kind]
        if not paths:
            raise SystemExit(f"worst_paths: no {arguments.kind} path in {name}")
        for path in paths:
            rows.append((path.slack * arguments.scale, label, classify(path), path.start, path.end))

    rows.sort(key=lambda row: row[0])
    seen = set()
    for slack, label, kind, start, end in rows:
        if (start, end) in seen:
            continue
        seen.add((start, end))
        print(f"{slack:8.1f}  {label:10}  {kind:21}  {start}  ->  {end}")
        if len(seen) == arguments.count:
            break


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError) as error:
        sys.exit(f"worst_paths: {error}")
