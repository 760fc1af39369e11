#!/usr/bin/env python3
# Excerpt of the flat timing reports for the run records

import argparse
import datetime
import hashlib
import subprocess
import sys
from pathlib import Path


def figures(path):
    values = {}
    paths = []
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words[:1] == ["edge_path"]:
            paths.append(words[1:])
        elif len(words) == 2:
            values[words[0]] = words[1]
    return values, paths


def slack(value):
    return f"{float(value):+.3f}" if value not in ("inf", "-inf") else value


def main():
    parser = argparse.ArgumentParser(description="short record of the flat timing sessions")
    parser.add_argument("--sessions", nargs="+", required=True, help="flat timing session folders, MODE_CORNER")
    parser.add_argument("--layouts", nargs="+", required=True, help="the routed DEF files that were timed")
    parser.add_argument("--layout-note", default="")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True).stdout.strip()
    dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                           capture_output=True, text=True).stdout.strip()
    if not commit:
        print("timing excerpt: FAIL: no git commit")
        return 1
    title = "Flat timing at hand-off"
    lines = [title, "=" * len(title), "",
             f"Written by flow/handoff/timing_excerpt.py in ``make handoff`` on "
             f"{datetime.datetime.now(datetime.timezone.utc):%Y-%m-%d %H:%M} UTC, at commit {commit}"
             f"{' with uncommitted changes' if dirty else ''}, from the reports of ``make flat-timing``.",
             "", "Layouts timed:", ""]
    for path in options.layouts:
        digest = hashlib.sha256(Path(path).read_bytes()).hexdigest()[:16]
        lines.append(f"- ``{path}``, sha256 {digest}")
    if options.layout_note:
        lines += ["", options.layout_note]
    lines += ["", "Slack in ns, each mode and corner timed in a session of its own on both routed netlists, the "
              "slices by their own cells. The wires are the nominal extraction with its capacitance scaled to "
              "each corner's RC, maximum at slow and minimum at fast, as sign-off scales it. Edge columns are the worst paths "
              "across a slice's edge.", "",
              ".. list-table::", "   :header-rows: 1", "",
              "   * - Mode", "     - Corner", "     - Setup", "     - Hold", "     - Failing endpoints",
              "     - Edge setup", "     - Edge hold", "     - Worst path across a slice edge"]
    for session in options.sessions:
        summary = Path(session) / "summary.txt"
        if not summary.is_file():
            print(f"timing excerpt: FAIL: {summary} is missing")
            return 1
        values, paths = figures(summary)
        try:
            fails = int(values["setup_violations"]) + int(values["hold_violations"])
            row = [values["mode"], values["corner"], slack(values["setup_worst_slack_ns"]),
                   slack(values["hold_worst_slack_ns"]), str(fails), slack(values["edge_setup_worst_slack_ns"]),
                   slack(values["edge_hold_worst_slack_ns"])]
        except KeyError as missing:
            print(f"timing excerpt: FAIL: {summary} has no {missing}")
            return 1
        kind = "setup" if values["corner"] == "slow" else "hold"
        worst = next((path for path in paths if path[0] == kind), None)
        row.append(f"{kind} ``{worst[2]}`` to ``{worst[3]}``" if worst else "none")
        lines.append("   * - " + row[0])
        lines += [f"     - {cell}" for cell in row[1:]]
    Path(options.out).write_text("\n".join(lines) + "\n")
    print(f"timing excerpt: {len(options.sessions)} sessions written to {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
