#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# The spef reader names a net or pin that the netlist lacks in these.
MISMATCH = re.compile(r"STA-(1654|1647|1650|1651|1652|1653|1655)|has no (node|pin|net)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--logs", nargs="+", required=True)
    parser.add_argument("--max-insertion", type=float, default=600.0)
    parser.add_argument("--max-skew", type=float, default=100.0)
    parser.add_argument("--data", default="")
    # SRAM views are typical only, so each SRAM arc takes this derate either way
    parser.add_argument("--sram-derate", type=float, default=0.10)
    parser.add_argument("--sram-cells", nargs="+", default=["fakeram_256x64", "fakeram_256x128"])
    # targets that a level judges here beside the limits above
    parser.add_argument("--setup-target", type=float)
    parser.add_argument("--hold-target", type=float)
    parser.add_argument("--offset-limit", type=float)
    arguments = parser.parse_args()

    failures = []
    results = []
    clocks = []
    groups = []
    srams = []
    kit = []
    classes = []
    derates = []
    means = []
    taps = []
    for name in arguments.logs:
        log = Path(name)
        if not log.is_file():
            failures.append(f"missing {log}")
            continue
        text = log.read_text()
        for line in text.splitlines():
            if MISMATCH.search(line) or re.search(r"\bERROR\b|^Error", line):
                failures.append(f"{log.name}: {line.strip()}")
        found = re.findall(r"^result corner (\w+) mode (\w+) clocks (\w+) setup (\S+) tns (\S+) hold (\S+)$",
                           text, re.M)
        if len(found) != 1:
            failures.append(f"{log.name}: no result line")
            continue
        corner, mode, clocks_kind, setup, tns, hold = found[0]
        results.append((mode, corner, float(setup), float(tns), float(hold)))
        found_derates = {cell: (early, late) for cell, early, late in
                         re.findall(r"^sram_derate cell (\w+) instances \d+ early (\S+) late (\S+)$", text, re.M)}
        for cell in arguments.sram_cells:
            early, late = found_derates.get(cell, ("none", "none"))
            derates.append((mode, corner, cell, early, late))
            if "none" in (early, late) or float(early) > 1.0 - arguments.sram_derate + 1e-6 \
                    or float(late) < 1.0 + arguments.sram_derate - 1e-6:
                failures.append(f"{log.name}: {cell} arcs take early {early} and late {late} of their own, "
                                f"not {arguments.sram_derate:.0%} either way")
        worst = dict(re.findall(r"^sram worst (max|min) (\S+) macros \d+$", text, re.M))
        if set(worst) != {"max", "min"}:
            failures.append(f"{log.name}: no SRAM path lines")
        else:
            near = re.findall(r"^sram (max|min) (\S+) (\S+) (\S+)$", text, re.M)
            srams.append((mode, corner, worst["max"], worst["min"], near))
        sides = {prefix + kind: (start, end) for prefix, kind, start, end in
                 re.findall(r"^(sram|sram_kit) sides (max|min) from (\S+) to (\S+)$", text, re.M)}
        factor = re.findall(r"^sram_kit factor (late|early) (\S+)$", text, re.M)
        if len(sides) != 4 or len(factor) != 1:
            failures.append(f"{log.name}: no SRAM lines at the kit's factor")
        else:
            near = re.findall(r"^sram_kit (max|min) (\S+) (\S+) (\S+)$", text, re.M)
            kit.append((mode, corner, " ".join(factor[0]), sides, near))
        found_classes = re.findall(r"^class (\w+) (max|min) (\S+) (\S+) (\S+)$", text, re.M)
        if not found_classes:
            failures.append(f"{log.name}: no path class lines")
        for label, kind, slack, start, end in found_classes:
            classes.append((label, mode, corner, kind, slack, start, end))
        if clocks_kind != "propagated":
            failures.append(f"{log.name}: clocks {clocks_kind}, so insertion and skew are not measured")
            continue
        for match in re.finditer(r"^clock corner (\w+) clock (\w+) sinks (\d+) macros (\d+) insertion (\S+) skew (\S+)$",
                                 text, re.M):
            corner, clock, sinks, macros, insertion, skew = match.groups()
            clocks.append((clock, corner, int(sinks), int(macros), float(insertion), float(skew)))
        for match in re.finditer(r"^clock (\w+) (top|partitions) from (\S+) at \S+ to (\S+) at \S+$", text, re.M):
            clock, group, low, high = match.groups()
            groups.append((clock, corner, group, float(low), float(high)))
        if mode == "func" and not re.search(r"^clock corner", text, re.M):
            failures.append(f"{log.name}: no clock lines")
        if mode == "func":
            found_means = re.findall(r"^clock_mean corner (\w+) clock core_clk partitions (\d+) (\S+) top (\d+) (\S+)$",
                                     text, re.M)
            if len(found_means) != 1:
                failures.append(f"{log.name}: no mean clock arrival line")
            else:
                corner, partition_count, partition_mean, top_count, top_mean = found_means[0]
                means.append((corner, int(partition_count), float(partition_mean), int(top_count), float(top_mean)))
            for tap, count, mean in re.findall(r"^clock_tap corner \w+ tap (\w+) registers (\d+) mean (\S+)$", text, re.M):
                taps.append((corner, tap, int(count), float(mean)))

    print(f"flat timing across both levels{', ' + arguments.data if arguments.data else ''} (ps)")
    print(f"{'mode':6} {'corner':6} {'setup WNS':>10} {'setup TNS':>12} {'hold WNS':>10}")
    for mode, corner, setup, tns, hold in sorted(results):
        print(f"{mode:6} {corner:6} {setup:10.1f} {tns:12.1f} {hold:10.1f}")
        if setup < 0:
            failures.append(f"setup {setup:.1f} ps in {mode} at {corner}")
        if hold < 0:
            failures.append(f"hold {hold:.1f} ps in {mode} at {corner}")
        if arguments.setup_target is not None and corner == "slow" and setup < arguments.setup_target:
            failures.append(f"setup {setup:.1f} ps in {mode} at {corner}, target {arguments.setup_target:.0f}")
        if arguments.hold_target is not None and corner == "fast" and hold < arguments.hold_target:
            failures.append(f"hold {hold:.1f} ps in {mode} at {corner}, target {arguments.hold_target:.0f}")
    print(f"{'clock':9} {'corner':6} {'sinks':>6} {'macros':>6} {'insertion':>10} {'skew':>8}")
    for clock, corner, sinks, macros, insertion, skew in sorted(clocks):
        print(f"{clock:9} {corner:6} {sinks:6d} {macros:6d} {insertion:10.1f} {skew:8.1f}")
        if insertion > arguments.max_insertion:
            failures.append(f"{clock} insertion {insertion:.1f} ps at {corner}, limit {arguments.max_insertion:.0f}")
        if skew > arguments.max_skew:
            failures.append(f"{clock} skew {skew:.1f} ps at {corner}, limit {arguments.max_skew:.0f}")
    if groups:
        print(f"{'clock':9} {'corner':6} {'level':10} {'earliest':>9} {'latest':>9}")
    for clock, corner, group, low, high in sorted(groups):
        print(f"{clock:9} {corner:6} {group:10} {low:9.1f} {high:9.1f}")
    if means:
        print("mean clock arrival of the core registers, each midway between early and late (ps)")
        print(f"{'corner':6} {'partitions':>10} {'registers':>9} {'top':>8} {'registers':>9} {'top - partitions':>17}")
    for corner, partition_count, partition_mean, top_count, top_mean in sorted(means):
        print(f"{corner:6} {partition_mean:10.1f} {partition_count:9d} {top_mean:8.1f} {top_count:9d} "
              f"{top_mean - partition_mean:17.1f}")
    partition_means = {corner: partition_mean for corner, _, partition_mean, _, _ in means}
    if taps:
        print(f"{'corner':6} {'tap':16} {'registers':>9} {'mean':>8} {'tap - partitions':>17}")
    for corner, tap, count, mean in sorted(taps):
        offset = mean - partition_means[corner]
        print(f"{corner:6} {tap:16} {count:9d} {mean:8.1f} {offset:17.1f}")
        if arguments.offset_limit is not None and abs(offset) > arguments.offset_limit:
            failures.append(f"{tap} {offset:+.1f} ps from the partitions' mean at {corner}, "
                            f"limit {arguments.offset_limit:.0f}")
    if arguments.offset_limit is not None:
        for corner, _, partition_mean, _, top_mean in means:
            if abs(top_mean - partition_mean) > arguments.offset_limit:
                failures.append(f"top registers {top_mean - partition_mean:+.1f} ps from the partitions' mean at "
                                f"{corner}, limit {arguments.offset_limit:.0f}")
        if not taps or {corner for corner, *_ in taps} != {"slow", "fast"}:
            failures.append("no trunk tap lines at both corners, so the taps are not judged")
    if derates:
        print(f"{'mode':6} {'corner':6} {'SRAM cell':16} {'early':>6} {'late':>6}")
    for mode, corner, cell, early, late in sorted(derates):
        print(f"{mode:6} {corner:6} {cell:16} {early:>6} {late:>6}")
    if srams:
        print(f"{'SRAM':6} {'corner':6} {'setup WNS':>10} {'hold WNS':>10}  within 10 ps")
    for mode, corner, setup, hold, near in sorted(srams):
        print(f"{mode:6} {corner:6} {setup:>10} {hold:>10}  {len(near)}")
        for kind, slack, start, end in near:
            print(f"  {kind} {slack} {start} -> {end}")
    if kit:
        print("SRAM paths with the SDC's derate and with the kit's corner factor on the SRAM arcs (estimates)")
        print(f"{'mode':6} {'corner':6} {'derate':10} {'setup from':>10} {'setup to':>10} {'hold from':>10} {'hold to':>10}")
    risks = 0
    for mode, corner, factor, sides, near in sorted(kit):
        for label, prefix in (("SDC", "sram"), (factor, "sram_kit")):
            print(f"{mode:6} {corner:6} {label:10} {sides[prefix + 'max'][0]:>10} {sides[prefix + 'max'][1]:>10} "
                  f"{sides[prefix + 'min'][0]:>10} {sides[prefix + 'min'][1]:>10}")
        for kind, slack, start, end in near:
            word = "risk" if float(slack) < 0 else "near"
            risks += word == "risk"
            print(f"  {word} {kind} {slack} {start} -> {end}")
    if kit:
        print(f"{risks} SRAM paths fail at the kit's factor, each a risk and not a failure of this check")
    if classes:
        print("worst path of each class, setup at SS and hold at FF (ps; none: no such path in the mode)")
        print(f"{'class':14} {'mode':6} {'setup':>8} {'hold':>8}  worst setup path")
    for label in dict.fromkeys(entry[0] for entry in classes):
        for mode in ("func", "shift"):
            setup = [entry for entry in classes if entry[:4] == (label, mode, "slow", "max")]
            hold = [entry for entry in classes if entry[:4] == (label, mode, "fast", "min")]
            if not setup or not hold:
                continue
            path = f"{setup[0][5]} -> {setup[0][6]}" if setup[0][4] != "none" else ""
            print(f"{label:14} {mode:6} {setup[0][4]:>8} {hold[0][4]:>8}  {path}")
    if not results:
        failures.append("no session gave a result")

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"flat-timing: {'FAIL' if failures else 'PASS'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
