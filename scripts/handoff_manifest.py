#!/usr/bin/env python3
import argparse
import hashlib
import re
import subprocess
import sys
import time
from pathlib import Path


def fail(message):
    print(f"handoff_manifest: {message}", file=sys.stderr)
    sys.exit(1)


def git(root, *words):
    result = subprocess.run(["git", "-C", root, *words], capture_output=True, text=True)
    if result.returncode:
        fail(f"git {' '.join(words)}: {result.stderr.strip()}")
    return result.stdout


def stamp(seconds):
    return time.strftime("%Y-%m-%d %H:%M:%S UTC", time.gmtime(seconds))


def stack_order(row):
    name = row["name"]
    if len(name) == 2 and name[0] in "MV" and name[1].isdigit():
        return (2 * int(name[1]) + (name[0] == "V"), row["purpose"])
    return (0, row["purpose"])


def shown(row):
    key = f"{row['layer']}/{row['datatype']}"
    if row["name"] == "unnamed":
        return key
    name = row["name"] if row["purpose"] == "drawing" else f"{row['name']} {row['purpose']}"
    return f"{name} ({key}{', labels only' if row['status'] == 'labels' else ''})"


def mask_lines(path, base):
    """Header lines from the table of handoff_masks.py: the layers that differ from the base, then those equal."""
    if not Path(path).is_file():
        fail(f"missing {path}")
    columns = ["layer", "datatype", "name", "purpose", "class", "status", "polygons", "area_um2", "labels"]
    rows = []
    for line in Path(path).read_text().splitlines():
        if line.startswith("#") or line == "\t".join(columns):
            continue
        parts = line.split("\t")
        if len(parts) != len(columns) or parts[5] not in ("differs", "labels", "equal") or parts[4] not in ("metal", "base"):
            fail(f"{path}: cannot read '{line}'")
        rows.append(dict(zip(columns, parts)))
    differing = sorted((row for row in rows if row["status"] != "equal"), key=stack_order)
    equal = [row for row in rows if row["status"] == "equal"]
    held = [row for row in differing if row["class"] != "metal"]
    if held:
        fail(f"{path}: layers below M1 or off the metal stack differ from {base}: {', '.join(map(shown, held))}")
    masks = [row for row in differing if row["purpose"] == "drawing" and row["status"] == "differs"]
    if not masks:
        fail(f"{path}: no mask differs from {base}")
    return [
        f"# masks that the change needs, {len(masks)} layers whose shapes differ from {base}'s GDS: "
        + ", ".join(row["name"] for row in masks),
        f"# layers that differ from {base}'s GDS: " + ", ".join(map(shown, differing)),
        f"# layers equal to {base}'s GDS, every one below M1 among them: " + ", ".join(map(shown, equal)),
    ]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", required=True, help="the project's checkout")
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--origins", required=True, help="lines of FILE<tab>SOURCE<tab>MADE BY")
    parser.add_argument("--run", required=True)
    parser.add_argument("--grade", required=True, help="speed grade and release of the set")
    parser.add_argument("--clock", nargs=2, required=True, metavar=("CLOCK", "PERIOD"),
                        help="the grade's clock and its period in ps, as every functional SDC must define it")
    parser.add_argument("--note", action="append", default=[])
    parser.add_argument("--masks", help="table of handoff_masks.py, for a revision made in the metal and via layers")
    parser.add_argument("--masks-from", default="the base", help="the revision that the masks change")
    arguments = parser.parse_args()

    handoff = Path(arguments.handoff)
    masks = mask_lines(arguments.masks, arguments.masks_from) if arguments.masks else []
    origins = {}
    if not Path(arguments.origins).is_file():
        fail(f"missing {arguments.origins}")
    for line in Path(arguments.origins).read_text().splitlines():
        parts = line.split("\t")
        if len(parts) != 3:
            fail(f"{arguments.origins}: cannot read '{line}'")
        origins[parts[0]] = parts[1:]

    # every functional SDC of the set at the grade's period
    clock, period = arguments.clock
    constraints = sorted(handoff.rglob("*_func_*.sdc"))
    if not constraints:
        fail(f"no functional SDC in {handoff}")
    for path in constraints:
        periods = re.findall(rf"^create_clock -name {re.escape(clock)} -period (\S+) ", path.read_text(), re.M)
        if len(periods) != 1 or float(periods[0]) != float(period):
            fail(f"{path.name} defines {clock} with period {periods or 'none'}, not {period} ps as {arguments.grade}")

    root = Path(arguments.root)
    commit = git(arguments.root, "rev-parse", "HEAD").strip()
    changes = [line for line in git(arguments.root, "status", "--porcelain").splitlines() if line.strip()]
    files = sorted(path for path in handoff.rglob("*") if path.is_file() and path.name != "manifest.tsv")
    rows = []
    total = 0
    for path in files:
        name = str(path.relative_to(handoff))
        if name not in origins:
            fail(f"{name} has no recorded origin")
        source, made_by = origins.pop(name)
        digest = hashlib.sha256()
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
        size = path.stat().st_size
        total += size
        if source == "-":
            when = "this run"
        else:
            shown = Path(source).relative_to(root) if Path(source).is_relative_to(root) else source
            when = f"{shown} of {stamp(Path(source).stat().st_mtime)}"
        rows.append(f"{name}\t{size}\t{digest.hexdigest()}\t{made_by}, {when}")
    if origins:
        fail(f"recorded but not written: {sorted(origins)}")

    lines = [
        "# hand-off of nhu_top and nhu_replica",
        f"# grade {arguments.grade}, {clock} period {period} ps as in its {len(constraints)} functional SDC files",
        f"# commit {commit}, tree {'dirty, ' + str(len(changes)) + ' paths changed or untracked' if changes else 'clean'}",
        f"# run {arguments.run}, manifest written {stamp(time.time())}",
        f"# {len(rows)} files, {total} bytes",
    ] + masks + [f"# {note}" for note in arguments.note]
    header = len(lines)
    lines += ["file\tbytes\tsha256\tmade by"] + rows
    (handoff / "manifest.tsv").write_text("\n".join(lines) + "\n")
    print("\n".join(lines[:header]))


if __name__ == "__main__":
    main()
