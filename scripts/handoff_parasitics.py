#!/usr/bin/env python3
"""The hand-off's parasitics of one level: the SPEF that the sign-off run
extracted from the routed layout and timed, tied to that layout by the
checksum that the run's report gives for its DEF.

The run must have passed, must have read this very DEF, and must have
extracted one SPEF for all corners (the platform has one set of RC rules).
The SPEF is copied into the hand-off, and its capacitance is compared with
the layout flow's own SPEF, net by net, for the integration notes."""
import argparse
import hashlib
import json
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from timer_correlation import Failure, read_spef  # noqa: E402

CORNERS = ("SS", "TT", "FF")


def fail(message):
    print(f"handoff_parasitics: {message}", file=sys.stderr)
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def body(path):
    """The SPEF without its header date, which differs between corners' files."""
    lines = Path(path).read_bytes().split(b"\n")
    return [line for line in lines if not line.startswith(b"*DATE")]


def design(path):
    with open(path) as spef:
        for number, line in enumerate(spef, 1):
            if line.startswith("*DESIGN"):
                return line.split(None, 1)[1].strip().strip('"')
            if number > 50:
                break
    fail(f"{path}: no *DESIGN line in its header")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, help="the cell: nhu_replica or nhu_top")
    parser.add_argument("--signoff", required=True, help="folder of the level's whole sign-off run")
    parser.add_argument("--def", dest="def_path", required=True, help="the hand-off's copy of the routed DEF")
    parser.add_argument("--analysed", required=True, help="the DEF as the sign-off run names it")
    parser.add_argument("--root", required=True, help="the project's checkout, where the report's paths start")
    parser.add_argument("--flow-spef", required=True, help="the layout flow's own SPEF of the level, for the comparison")
    parser.add_argument("--out", required=True, help="the hand-off's SPEF")
    arguments = parser.parse_args()

    folder = Path(arguments.signoff)
    report = folder / "report.json"
    if not report.is_file():
        fail(f"missing {report}")
    try:
        run = json.loads(report.read_text())
        verdict = run["verdict"]
        inputs = run["inputs"]
    except (ValueError, KeyError, TypeError):
        fail(f"{report}: cannot read its verdict and inputs")
    if verdict != "PASS":
        fail(f"{report}: the run's verdict is {verdict}, not PASS")
    recorded = [digest for item, digest in inputs.items()
                if (Path(arguments.root) / item).resolve() == Path(arguments.analysed).resolve()]
    if len(recorded) != 1:
        fail(f"{report} lists no input {arguments.analysed}")
    layout = sha256(arguments.def_path)
    if recorded[0] != layout:
        fail(f"{report} read {arguments.analysed} with sha256 {recorded[0][:12]}, "
             f"but {arguments.def_path} has {layout[:12]}: the run timed another layout")

    spefs = [folder / "parasitics" / f"{corner}.spef" for corner in CORNERS]
    for path in spefs:
        if not path.is_file():
            fail(f"missing {path}")
    first = body(spefs[0])
    for path in spefs[1:]:
        if body(path) != first:
            fail(f"{path} differs from {spefs[0]}: the set has one SPEF a level")
    named = design(spefs[0])
    if named != arguments.level:
        fail(f"{spefs[0]} is the SPEF of {named}, not of {arguments.level}")

    try:
        signoff_capacitance, _ = read_spef(spefs[0])
        flow_capacitance, _ = read_spef(Path(arguments.flow_spef))
    except Failure as error:
        fail(str(error))
    common = sorted(set(signoff_capacitance) & set(flow_capacitance))
    if len(common) < 0.99 * max(len(signoff_capacitance), len(flow_capacitance)):
        fail(f"{spefs[0]} and {arguments.flow_spef} share only {len(common)} nets")
    ratios = sorted(flow_capacitance[net] / signoff_capacitance[net] for net in common if signoff_capacitance[net] > 0)
    total = sum(flow_capacitance[net] for net in common) / sum(signoff_capacitance[net] for net in common)

    Path(arguments.out).write_bytes(spefs[0].read_bytes())
    print(f"parasitics {arguments.level}: {spefs[0]} (sha256 {sha256(arguments.out)[:12]}), extracted by a passed "
          f"sign-off run from {arguments.analysed} (sha256 {layout[:12]}, equal to the hand-off's DEF); "
          f"{len(signoff_capacitance)} nets, one file for SS, TT and FF; the layout flow's SPEF over it on "
          f"{len(common)} nets: capacitance median {ratios[len(ratios) // 2]:.3f}, total {total:.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
