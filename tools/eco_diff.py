#!/usr/bin/env python3
"""List the registers whose next state differs between two netlists (eqcheck)."""
import argparse
import json
import os
import shutil
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--constant", action="append", default=[])
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", default="4")
    parser.add_argument("--wall", default="900")
    args = parser.parse_args()

    # eqcheck takes no path through a link and no input in its own folder
    work = os.path.realpath(args.work)
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(os.path.join(work, "in"))
    shutil.copy(args.released, os.path.join(work, "in", "released.v"))
    shutil.copy(args.patched, os.path.join(work, "in", "patched.v"))

    constants = ", ".join("%s: %s" % tuple(item.split("=")) for item in args.constant)
    job = "\n".join([
        "input_paths: ['in/released.v', 'in/patched.v']",
        "verilog_design1_top: %s" % args.top,
        "verilog_design2_top: %s" % args.top,
        "liberty_files: [%s]" % ", ".join("'%s'" % lib for lib in args.libs),
        "registers: paired",
        "clock: [%s]" % ", ".join(args.clocks),
        "constants: {%s}" % constants,
        "max_reported_differences: 100000",
        "report_json: 'eqcheck.json'",
        "log_file: 'eqcheck.log'",
        "threads: %s" % args.threads,
        "budget_wall_s: %s" % args.wall,
        "",
    ])
    with open(os.path.join(work, "job.yaml"), "w") as handle:
        handle.write(job)

    # exit 1 is the expected answer: the netlists differ
    result = subprocess.call(["eqcheck", "--config", "job.yaml"], cwd=work,
                             stdout=open(os.path.join(work, "eqcheck.out"), "w"), stderr=subprocess.STDOUT)
    if result != 1:
        sys.exit("eco_diff: eqcheck exit %d, expected 1 (not equivalent)" % result)
    with open(os.path.join(work, "eqcheck.json")) as handle:
        report = json.load(handle)
    diagnosis = report.get("diagnosis") or {}
    failing = diagnosis.get("failing") or []
    if report.get("verdict") != "NOT-EQUIVALENT" or not failing:
        sys.exit("eco_diff: no differing register is listed")
    if diagnosis.get("failing_found") != len(failing) or diagnosis.get("undecided"):
        sys.exit("eco_diff: the list of differing points is not complete")
    points = report.get("comparison", {})
    if points.get("compare_points_compared") != points.get("compare_points_comparable"):
        sys.exit("eco_diff: not every compare point was compared")
    shutil.copy(os.path.join(work, "eqcheck.json"), os.path.join(work, "report.json"))
    names = sorted(point["candidate"] for point in failing)
    with open(os.path.join(work, "registers.txt"), "w") as handle:
        handle.write("\n".join(names) + "\n")
    print("eco_diff: %d differing points of %d compared" % (len(names), points.get("compare_points_compared", 0)))


if __name__ == "__main__":
    main()
