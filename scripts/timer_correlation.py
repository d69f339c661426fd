#!/usr/bin/env python3
import argparse
import math
import re
import sys
from pathlib import Path

# sign-off's corner names against the layout session's
CORNERS = {"SS": "slow", "FF": "fast"}
SIDES = {"SS": "max", "FF": "min"}
SLACK_LINE = re.compile(r"^\s*(-?\d+(?:\.\d+)?)\s+slack \((MET|VIOLATED)\)$")


class Failure(Exception):
    pass


def read_facts(path):
    """Every endpoint's worst slack in sign-off's record of one mode and corner."""
    if not path.is_file():
        raise Failure(f"{path}: missing")
    rows = []
    worst = {}
    ended = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "slack":
            if len(fields) != 7 or fields[1] not in ("max", "min") or fields[3] not in ("0", "1"):
                raise Failure(f"{path}:{number}: cannot parse: {line}")
            try:
                slack = float(fields[4]) * 1000.0
            except ValueError:
                raise Failure(f"{path}:{number}: cannot parse slack: {line}")
            if not fields[5] or not fields[6]:
                raise Failure(f"{path}:{number}: path without endpoint or startpoint")
            rows.append({"side": fields[1], "role": fields[2], "slack": slack, "end": fields[5], "start": fields[6]})
        elif fields[0] == "worst":
            if len(fields) != 3 or fields[1] not in ("max", "min"):
                raise Failure(f"{path}:{number}: cannot parse: {line}")
            try:
                worst[fields[1]] = float(fields[2]) * 1000.0
            except ValueError:
                raise Failure(f"{path}:{number}: cannot parse worst slack: {line}")
        elif fields[0] == "end":
            ended = True
    if not ended:
        raise Failure(f"{path}: cut short, no end line")
    return rows, worst


def read_report_worst(path):
    """Least slack of the paths in sign-off's setup.rpt or hold.rpt, a few for each path group."""
    if not path.is_file():
        raise Failure(f"{path}: missing")
    slacks = [float(match.group(1)) * 1000.0 for match in map(SLACK_LINE.match, path.read_text().splitlines()) if match]
    if not slacks:
        raise Failure(f"{path}: no slack line")
    return min(slacks)


def select(folder, mode, count):
    """The count worst setup paths at SS and hold paths at FF of one mode, and every endpoint's slack."""
    chosen = []
    summary = {}
    endpoints = {}
    for corner, side in SIDES.items():
        where = folder / "timing" / mode / corner
        rows, worst = read_facts(where / "sta.tsv")
        for row in rows:
            key = (CORNERS[corner], row["side"], row["end"])
            endpoints[key] = min(row["slack"], endpoints.get(key, row["slack"]))
        ranked = sorted((row for row in rows if row["side"] == side), key=lambda row: (row["slack"], row["end"]))
        if len(ranked) < count:
            raise Failure(f"{where}/sta.tsv: {len(ranked)} {side} paths, {count} wanted")
        if side not in worst or abs(worst[side] - ranked[0]["slack"]) > 0.01:
            raise Failure(f"{where}/sta.tsv: worst {side} slack does not match its paths")
        report = where / ("setup.rpt" if side == "max" else "hold.rpt")
        first = read_report_worst(report)
        if abs(first - ranked[0]["slack"]) > 0.06:
            raise Failure(f"{report}: worst slack {first:.1f} ps, but {ranked[0]['slack']:.1f} ps in sta.tsv")
        summary[corner] = ranked[0]["slack"]
        for row in ranked[:count]:
            chosen.append(dict(row, corner=corner))
    return chosen, summary, endpoints


def read_session(path):
    """The layout session's slack of each requested path, and its own worst."""
    if not path.is_file():
        raise Failure(f"{path}: missing")
    found = {}
    worst = {}
    endpoints = {}
    ended = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "end" and len(fields) == 1:
            ended = True
            continue
        if fields[0] not in ("path", "worst", "endpoint") or len(fields) != 6 or fields[1] not in CORNERS.values() \
                or fields[2] not in ("max", "min"):
            raise Failure(f"{path}:{number}: cannot parse: {line}")
        if fields[3] == "none":
            slack = None
        else:
            try:
                slack = float(fields[3])
            except ValueError:
                raise Failure(f"{path}:{number}: cannot parse slack: {line}")
            if not math.isfinite(slack):
                raise Failure(f"{path}:{number}: slack is not a number: {line}")
        key = (fields[1], fields[2], fields[4], fields[5])
        if fields[0] == "path":
            found[key] = slack
        elif fields[0] == "worst":
            worst[(fields[1], fields[2])] = (slack, fields[4], fields[5])
        elif slack is None:
            raise Failure(f"{path}:{number}: endpoint without slack: {line}")
        else:
            key = (fields[1], fields[2], fields[5])
            endpoints[key] = min(slack, endpoints.get(key, slack))
    if not ended:
        raise Failure(f"{path}: cut short, no end line")
    return found, worst, endpoints


def request(arguments):
    chosen, _, _ = select(Path(arguments.signoff), arguments.mode, arguments.count)
    with open(arguments.out, "w") as out:
        for row in chosen:
            out.write("\t".join([CORNERS[row["corner"]], SIDES[row["corner"]], row["start"], row["end"]]) + "\n")
    return 0


def endpoint_kind(name):
    return "port" if "/" not in name else "pin"


def compare(arguments):
    chosen, summary, signed = select(Path(arguments.signoff), arguments.mode, arguments.count)
    found, worst, timed = read_session(Path(arguments.session))
    label = f"{arguments.level} {arguments.mode} {arguments.setup}"
    failures = []
    beyond = []
    differences = []
    print(f"{label}: layout session against sign-off run {Path(arguments.signoff).name}")
    print("corner  check      layout  sign-off  difference  start -> end")
    for row in chosen:
        corner = CORNERS[row["corner"]]
        side = SIDES[row["corner"]]
        check = "setup" if side == "max" else "hold"
        key = (corner, side, row["start"], row["end"])
        if key not in found:
            raise Failure(f"{arguments.session}: no answer for {check} path {row['start']} -> {row['end']}")
        slack = found[key]
        if slack is None:
            failures.append(f"{row['corner']} {check} {row['start']} -> {row['end']}: no such path in the layout session")
            print(f"{row['corner']:6}  {check:5}  {'none':>10}  {row['slack']:8.1f}  {'':>10}  {row['start']} -> {row['end']}")
            continue
        difference = slack - row["slack"]
        differences.append((abs(difference), difference, row["corner"], check, row["start"], row["end"]))
        print(f"{row['corner']:6}  {check:5}  {slack:10.1f}  {row['slack']:8.1f}  {difference:+10.1f}  "
              f"{row['start']} -> {row['end']}")
        if abs(difference) > arguments.tolerance:
            beyond.append(f"{row['corner']} {check} {row['start']} -> {row['end']}: layout {slack:.1f} ps, "
                          f"sign-off {row['slack']:.1f} ps")

    for corner, side in SIDES.items():
        if (CORNERS[corner], side) not in worst:
            raise Failure(f"{arguments.session}: no worst {side} slack at {CORNERS[corner]}")
        slack, start, end = worst[(CORNERS[corner], side)]
        shown = "none" if slack is None else f"{slack:.1f}"
        print(f"worst {'setup' if side == 'max' else 'hold'} at {corner}: layout {shown} ps ({start} -> {end}), "
              f"sign-off {summary[corner]:.1f} ps")

    largest = max(differences) if differences else None
    if largest:
        mean = sum(entry[1] for entry in differences) / len(differences)
        print(f"result {label}: {len(differences)} of {len(chosen)} paths, largest difference {largest[1]:+.1f} ps "
              f"({largest[2]} {largest[3]} {largest[4]} -> {largest[5]}), mean {mean:+.1f} ps, "
              f"{len(beyond)} beyond {arguments.tolerance:.1f} ps")

    # every endpoint that sign-off times, at both corners and on both sides
    for corner in SIDES:
        for side in ("max", "min"):
            check = "setup" if side == "max" else "hold"
            layout_corner = CORNERS[corner]
            keys = [key for key in signed if key[0] == layout_corner and key[1] == side]
            missing = [key[2] for key in keys if key not in timed]
            extra = sum(1 for key in timed if key[0] == layout_corner and key[1] == side and key not in signed)
            for kind in ("pin", "port"):
                deltas = sorted((timed[key] - signed[key], key[2]) for key in keys
                                if key in timed and endpoint_kind(key[2]) == kind)
                if not deltas:
                    continue
                over = [entry for entry in deltas if abs(entry[0]) > arguments.tolerance]
                judged = SIDES[corner] == side
                print(f"endpoints {label} {corner} {check} {kind}: {len(deltas)}, differences {deltas[0][0]:+.1f} "
                      f"({deltas[0][1]}) to {deltas[-1][0]:+.1f} ({deltas[-1][1]}) ps, {len(over)} beyond "
                      f"{arguments.tolerance:.1f} ps{'' if judged else ', not judged'}")
                if judged and over:
                    worst_over = max(over, key=lambda entry: abs(entry[0]))
                    beyond.append(f"{corner} {check}: {len(over)} {kind} endpoints beyond {arguments.tolerance:.1f} ps, "
                                  f"{worst_over[1]} by {worst_over[0]:+.1f} ps")
            if missing or extra:
                print(f"endpoints {label} {corner} {check}: {len(missing)} of sign-off's not timed here"
                      f"{' (' + missing[0] + ' and others)' if missing else ''}, {extra} timed here only")
            if missing:
                beyond.append(f"{corner} {check}: {len(missing)} endpoints of sign-off not timed, {missing[0]} first")

    if arguments.judge:
        failures.extend(beyond)
    for failure in failures:
        print(f"FAIL {label}: {failure}")
    if not failures:
        print(f"{'PASS' if arguments.judge else 'SHOWN'} {label}")
    return 1 if failures else 0


def read_spef(path):
    """Each net's total capacitance and summed resistance in a SPEF file."""
    if not path.is_file():
        raise Failure(f"{path}: missing")
    names = {}
    capacitance = {}
    resistance = {}
    net = None
    section = None
    with open(path) as spef:
        for number, line in enumerate(spef, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "*NAME_MAP":
                section = "map"
            elif section == "map" and len(fields) == 2 and fields[0][1:].isdigit():
                names[fields[0]] = fields[1]
            elif fields[0] == "*D_NET":
                if len(fields) != 3:
                    raise Failure(f"{path}:{number}: cannot parse: {line.strip()}")
                net = names.get(fields[1], fields[1])
                capacitance[net] = float(fields[2])
                resistance[net] = 0.0
                section = None
            elif fields[0] == "*RES":
                section = "res"
            elif fields[0] in ("*CAP", "*CONN"):
                section = None
            elif fields[0] == "*END":
                net = None
                section = None
            elif net is not None and section == "res":
                if len(fields) != 4:
                    raise Failure(f"{path}:{number}: cannot parse: {line.strip()}")
                resistance[net] += float(fields[3])
    if not capacitance:
        raise Failure(f"{path}: no net")
    return capacitance, resistance


def spef(arguments):
    own_capacitance, own_resistance = read_spef(Path(arguments.own))
    open_capacitance, open_resistance = read_spef(Path(arguments.open))
    common = sorted(set(own_capacitance) & set(open_capacitance))
    if len(common) < 0.99 * max(len(own_capacitance), len(open_capacitance)):
        raise Failure(f"{arguments.own} and {arguments.open} share only {len(common)} nets")
    capacitance = sorted(own_capacitance[net] / open_capacitance[net] for net in common if open_capacitance[net] > 0)
    resistance = sorted(own_resistance[net] / open_resistance[net] for net in common if open_resistance[net] > 1.0)
    total = sum(own_capacitance[net] for net in common) / sum(open_capacitance[net] for net in common)
    print(f"parasitics {arguments.level}: {len(common)} nets, layout tool's extraction over the open extractor's: "
          f"capacitance median {capacitance[len(capacitance) // 2]:.3f}, total {total:.3f}, "
          f"resistance median {resistance[len(resistance) // 2]:.3f}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="layout session's slack against sign-off's, path by path")
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("request", "compare"):
        command = commands.add_parser(name)
        command.add_argument("--signoff", required=True, help="folder of a whole sign-off run")
        command.add_argument("--mode", required=True)
        command.add_argument("--count", type=int, default=20)
    commands.choices["request"].add_argument("--out", required=True)
    commands.choices["compare"].add_argument("--session", required=True, help="result of timer_correlation.tcl")
    commands.choices["compare"].add_argument("--level", required=True)
    commands.choices["compare"].add_argument("--setup", required=True)
    commands.choices["compare"].add_argument("--tolerance", type=float, default=5.0, help="ps")
    commands.choices["compare"].add_argument("--judge", action="store_true",
                                             help="fail on a difference beyond the tolerance, not only on a lost path")
    parasitics = commands.add_parser("spef")
    parasitics.add_argument("--own", required=True, help="the layout tool's SPEF")
    parasitics.add_argument("--open", required=True, help="the open extractor's SPEF")
    parasitics.add_argument("--level", required=True)
    arguments = parser.parse_args()
    try:
        if arguments.command == "spef":
            return spef(arguments)
        return request(arguments) if arguments.command == "request" else compare(arguments)
    except Failure as failure:
        print(f"FAIL timer correlation: {failure}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
