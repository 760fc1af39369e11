#!/usr/bin/env python3
"""Routed slack of a level's last stage in every mode and corner"""

import argparse
import math
import re
import sys
from pathlib import Path

CORNERS = ("slow", "fast")
CHECKS = ("setup", "hold")
LINE = re.compile(r"^(setup|hold)_worst_slack_([a-z]+)_ns\s+(\S+)$")

# A worst slack this large means that no path was timed
UNTIMED_NS = 1.0e6


def read_report(path):
    """Worst slack by check and corner, and the lines that could not be read"""
    slacks = {}
    unread = []
    for line in path.read_text().splitlines():
        match = LINE.match(line.strip())
        if not match:
            if "worst_slack" in line:
                unread.append(line)
            continue
        check, corner, value = match.groups()
        try:
            slacks[(check, corner)] = float(value)
        except ValueError:
            unread.append(line)
    return slacks, unread


def judge(mode, path):
    """Failures of one mode's report"""
    if not path.is_file():
        return [f"{mode}: report {path} is missing"]
    slacks, unread = read_report(path)
    failures = [f"{mode}: unread line '{line.strip()}'" for line in unread]
    for check in CHECKS:
        for corner in CORNERS:
            slack = slacks.get((check, corner))
            if slack is None:
                failures.append(f"{mode}: no {check} slack at the {corner} corner in {path}")
            elif not math.isfinite(slack) or abs(slack) >= UNTIMED_NS:
                failures.append(f"{mode}: no {check} path timed at the {corner} corner")
            elif slack < 0.0:
                failures.append(f"{mode}: {check} slack {slack:.3f} ns at the {corner} corner")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("reports", nargs="+", help="MODE=REPORT, one for each mode")
    args = parser.parse_args()

    failures = []
    print(f"{args.level}: worst slack in ns")
    print(f"{'mode':8s} " + " ".join(f"{check}_{corner:5s}" for check in CHECKS for corner in CORNERS))
    for item in args.reports:
        if "=" not in item:
            failures.append(f"argument '{item}' is not MODE=REPORT")
            continue
        mode, name = item.split("=", 1)
        path = Path(name)
        if path.is_file():
            slacks, _ = read_report(path)
            cells = [slacks.get((check, corner)) for check in CHECKS for corner in CORNERS]
            print(f"{mode:8s} " + " ".join(f"{value:11.3f}" if value is not None else f"{'-':>11s}" for value in cells))
        failures += judge(mode, path)

    for failure in failures:
        print(f"FAIL {args.level} {failure}")
    if failures:
        print(f"{args.level}: slack check failed, {len(failures)} findings")
        return 1
    print(f"{args.level}: slack check passed, setup and hold met in every mode at both corners")
    return 0


if __name__ == "__main__":
    sys.exit(main())
