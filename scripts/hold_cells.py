#!/usr/bin/env python3
import argparse
import re
import statistics
import sys
from pathlib import Path

CLASSES = ["scan hops", "update trunk", "lane inputs", "lane outputs", "retire inputs",
           "stamps and returns", "SRAM pins", "other"]
ORIGINS = {"repair": "hold repair (holdN)", "mend": "one-cell mends (hold_mendN)",
           "scan_out": "scan output buffers (scan_out_hold_*)", "lane_chain": "lane input chains (lane_hold_*)"}
KINDS = {"port", "register", "sram", "block", "gate", "cell", "none"}
# stamp_hold comes down the update trunk beside upd_*
TRUNK = ("upd_", "stamp_hold")
RETURNS = ("stamp_valid", "stamp_epoch", "rdbk_", "err_")

# the spef reader names a net or pin that the layout lacks in these
MISMATCH = re.compile(r"STA-(1654|1647|1650|1651|1652|1653|1655)|has no (node|pin|net)")


def bus(name):
    return re.sub(r"\[\d+\]$", "", name.rsplit("/", 1)[-1])


def classify(launch_kind, launch, end_kind, end):
    start = bus(launch)
    finish = bus(end)
    if (end_kind, finish) in {("register", "SI"), ("port", "scan_out"), ("block", "scan_in")}:
        return "scan hops"
    if end_kind == "sram":
        return "SRAM pins"
    if launch_kind == "port" and start.startswith("lane_req_"):
        return "lane inputs"
    if (launch_kind == "port" and start.startswith(TRUNK)) or (end_kind == "block" and finish.startswith(TRUNK)):
        return "update trunk"
    if launch_kind == "port" and start.startswith("retire_"):
        return "retire inputs"
    if (launch_kind == "block" and start.startswith(RETURNS)) or (end_kind == "port" and finish.startswith(RETURNS)):
        return "stamps and returns"
    if (end_kind == "port" and finish.startswith("lane_")) or (launch_kind == "block" and start.startswith("lane_")):
        return "lane outputs"
    return "other"


def read_level(log, failures):
    if not log.is_file():
        failures.append(f"missing {log}")
        return None
    text = log.read_text(errors="replace")
    for line in text.splitlines():
        if MISMATCH.search(line) or re.search(r"\[ERROR|^Error|^hold_cells: FAIL", line):
            failures.append(f"{log.name}: {line.strip()}")
    done = re.findall(r"^hold_cells level (\w+) cells (\d+) done$", text, re.M)
    if len(done) != 1:
        failures.append(f"{log.name}: the session did not finish")
        return None
    level, declared = done[0][0], int(done[0][1])
    cells = []
    for line in text.splitlines():
        if not line.startswith("hold_cell\t"):
            continue
        fields = line.split("\t")[1:]
        if len(fields) != 10 or fields[6] not in KINDS or fields[8] not in KINDS or fields[3] not in ORIGINS:
            failures.append(f"{log.name}: cannot read {line.strip()}")
            continue
        name, master, area, origin, how, slack, launch_kind, launch, end_kind, end = fields
        if how == "unknown":
            failures.append(f"{level}: {name} is {master}, not a buffer or delay cell, so its path cannot be traced")
            continue
        if how not in {"timed", "traced"}:
            failures.append(f"{log.name}: cannot read {line.strip()}")
            continue
        cells.append({"name": name, "master": master, "area": float(area), "origin": origin, "how": how,
                      "slack": None if slack == "-" else float(slack), "launch": launch, "end": end,
                      "class": classify(launch_kind, launch, end_kind, end)})
    if len(cells) != declared:
        failures.append(f"{level}: {len(cells)} hold cells classified, {declared} found")
    return level, cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--logs", nargs="+", required=True)
    parser.add_argument("--data", nargs="+", default=[])
    parser.add_argument("--cells-dir")
    arguments = parser.parse_args()

    failures = []
    for index, name in enumerate(arguments.logs):
        found = read_level(Path(name), failures)
        if found is None:
            continue
        level, cells = found
        data = arguments.data[index] if index < len(arguments.data) else ""
        print(f"hold cells of {level}{' in ' + data if data else ''}, by the worst hold path through each at FF")
        print(f"{'class':20} {'cells':>7} {'area um2':>9} {'median slack ps':>16}")
        table = {label: [cell for cell in cells if cell["class"] == label] for label in CLASSES}
        for label, members in table.items():
            slacks = [cell["slack"] for cell in members if cell["slack"] is not None]
            median = f"{statistics.median(slacks):.1f}" if slacks else "-"
            print(f"{label:20} {len(members):7d} {sum(cell['area'] for cell in members):9.2f} {median:>16}")
        total = sum(len(members) for members in table.values())
        print(f"{'total':20} {total:7d} {sum(cell['area'] for cell in cells):9.2f}")
        if total != len(cells):
            failures.append(f"{level}: the classes hold {total} cells of {len(cells)}")
        origins = ", ".join(f"{ORIGINS[key]} {sum(cell['origin'] == key for cell in cells)}" for key in ORIGINS)
        print(f"by name: {origins}")
        traced = sum(cell["how"] == "traced" for cell in cells)
        print(f"{len(cells) - traced} classified by a timed path, {traced} by tracing through buffers alone")
        print()
        if arguments.cells_dir:
            with open(Path(arguments.cells_dir) / f"{level}_cells.tsv", "w") as handle:
                handle.write("cell\tmaster\tarea\torigin\tclass\thow\tslack\tlaunch\tend\n")
                for cell in cells:
                    slack = "-" if cell["slack"] is None else f"{cell['slack']:.1f}"
                    handle.write(f"{cell['name']}\t{cell['master']}\t{cell['area']:.4f}\t{cell['origin']}\t"
                                 f"{cell['class']}\t{cell['how']}\t{slack}\t{cell['launch']}\t{cell['end']}\n")

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"hold-cells: {'FAIL' if failures else 'PASS'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
