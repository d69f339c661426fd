#!/usr/bin/env python3
"""Prove a placed netlist equal to the RTL with eqcheck, scan held off."""
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time


def strip_ports(text, ports):
    header = re.search(r"^module\s+\S+\s*\((.*?)\);", text, re.M | re.S)
    names = [name.strip() for name in header.group(1).split(",")]
    kept = [name for name in names if name not in ports]
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]
    for port in ports:
        text = re.sub(r"\boutput(\s*\[[^\]]*\])?\s+%s\s*;" % port, r"wire\1 %s;" % port, text)
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--stages")
    parser.add_argument("--clocks", nargs="+", default=["core_clk"])
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--scan-outputs", nargs="*", default=["scan_out"])
    parser.add_argument("--blackboxes", nargs="*", default=[])
    parser.add_argument("--work", required=True)
    parser.add_argument("--report")
    parser.add_argument("--name")
    parser.add_argument("--threads", default="8")
    parser.add_argument("--wall", default="900")
    args = parser.parse_args()
    start = time.time()
    name = args.name or os.path.basename(args.netlist)

    def verdict(result, note):
        line = "%s: %s %s %s (exit %d, %.0f s)\n%s\n" % (
            "pass" if result == 0 else "fail", args.top, name,
            "equivalent to the RTL" if result == 0 else "not proved equivalent", result, time.time() - start, note)
        print("equivalence " + line, end="")
        if args.report:
            with open(args.report, "w") as handle:
                handle.write(line)
        sys.exit(result)

    # eqcheck takes no path through a link and no input in its own folder
    work = os.path.realpath(args.work)
    shutil.rmtree(work, ignore_errors=True)
    for folder in ("gold", "gate"):
        os.makedirs(os.path.join(work, folder))

    reference = ["gatesyn", "ref", "--top", args.top, "-o", "gold/ref.v", "--findings", "gold/findings.txt"]
    for lib in args.libs:
        reference += ["--lib", lib]
    for box in args.blackboxes:
        reference += ["--blackbox", box]
    for port in args.scan_outputs:
        reference += ["--remove-port", port]
    reference += [os.path.abspath(f) for f in args.rtl]
    if subprocess.call(reference, cwd=work) != 0:
        verdict(5, "the reference could not be written")

    with open(args.netlist) as netlist:
        text = strip_ports(netlist.read(), args.scan_outputs)
    with open(os.path.join(work, "gate", "netlist.v"), "w") as gate:
        gate.write(text)

    hints = []
    if args.stages:
        shutil.copytree(os.path.realpath(args.stages), os.path.join(work, "gold", "stages"))
        hints = ["gold/stages"]

        # the stages instantiate the boxes without declaring them, so each copy gets their ports
        if args.blackboxes:
            with open(os.path.join(work, "gold", "ref.v.boxes")) as handle:
                boxes = handle.read()
            for stage in os.listdir(os.path.join(work, "gold", "stages")):
                if stage.endswith(".v"):
                    with open(os.path.join(work, "gold", "stages", stage), "a") as handle:
                        handle.write("\n" + boxes)

    with open(os.path.join(work, "gold", "findings.txt")) as findings:
        loose = re.search(r"^(x|undriven|full_case|parallel_case)\b", findings.read(), re.M)
    libs = ", ".join("'%s'" % lib for lib in args.libs)
    job = [
        "input_paths:",
        "  - ['gold/ref.v', 'gold/ref.v.boxes']",
        "  - ['gate/netlist.v', 'gold/ref.v.boxes']",
        "verilog_design1_top: '%s'" % args.top,
        "verilog_design2_top: '%s'" % args.top,
        "liberty_files: [%s]" % libs,
        "mode: replace",
        "golden_x: %s" % ("dont_care" if loose else "free"),
        "coarse_cells: true",
        "clock: [%s]" % ", ".join("'%s'" % clock for clock in args.clocks),
    ]

    # With a second clock the pulse rule asks for paired registers at the
    # crossings. It is turned off; crossings are left to sign-off's own check.
    if len(args.clocks) > 1:
        job.append("control_rule: off")
    job += [
        "constants: {%s: 0}" % args.scan_enable,
        "hints: [%s]" % ", ".join("'%s'" % h for h in hints),
        "report_json: 'report.json'",
        "log_file: 'equiv.log'",
        "threads: %s" % args.threads,
        "budget_wall_s: %s" % args.wall,
    ]
    with open(os.path.join(work, "job.yaml"), "w") as handle:
        handle.write("\n".join(job) + "\n")

    result = subprocess.call(["eqcheck", "--config", "job.yaml"], cwd=work)
    try:
        with open(os.path.join(work, "report.json")) as handle:
            report = json.load(handle)
    except (OSError, ValueError):
        verdict(result or 5, "no report from the checker")
    if result == 0 and report.get("verdict") != "EQUIVALENT":
        result = 5
    verdict(result, "%s: %s" % (report.get("verdict"), report.get("claim") or report.get("why")))


if __name__ == "__main__":
    main()
