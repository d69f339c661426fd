#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--logs", nargs="+", required=True)
    parser.add_argument("--done", required=True, help="how a line that only a finished session prints begins")
    parser.add_argument("--allow", nargs="*", default=[], help="warning codes that are expected, with a reason kept in the make file")
    parser.add_argument("--show", help="lines to print from each log")
    arguments = parser.parse_args()

    failures = []
    for name in arguments.logs:
        log = Path(name)
        if not log.is_file():
            failures.append(f"missing {log}")
            continue
        lines = log.read_text(errors="replace").splitlines()
        for line in lines:
            if arguments.show and re.search(arguments.show, line):
                print(f"{log.stem}: {line}")
            warning = re.search(r"\[WARNING (\S+)\]", line)
            if warning and warning.group(1) not in arguments.allow:
                failures.append(f"{log.name}: {line.strip()}")
            elif re.search(r"\[ERROR|^Error|\bERROR\b|Segmentation|Abort", line):
                failures.append(f"{log.name}: {line.strip()}")
        if not any(line.startswith(arguments.done) for line in lines):
            failures.append(f"{log.name}: the session did not finish ('{arguments.done}' missing)")
    for failure in failures[:30]:
        print(f"FAIL {failure}")
    print(f"read-back of {len(arguments.logs)} sessions: {'FAIL' if failures else 'PASS'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
