#!/usr/bin/env python3
# Slice port budgets by mode, from the constraints as the timer holds them

import argparse
import csv
import re
import sys
from pathlib import Path

PORTS = re.compile(r"\[get_ports\s+\{([^}]*)\}\]")
CLOCK = re.compile(r"-clock\s+\[get_clocks\s+\{([^}]*)\}\]")
COLUMNS = ["mode", "port", "direction", "clock", "delay_max_ns", "delay_min_ns", "counted_from",
           "max_delay_ns", "max_delay_other_end", "hold_checked", "case_value"]


def statements(text):
    joined = re.sub(r"\\\n\s*", " ", text)
    return [line.strip() for line in joined.splitlines() if line.strip() and not line.strip().startswith("#")]


def ports_of(text):
    return [name for group in PORTS.findall(text) for name in group.split()]


def read_mode(mode, sdc_path, ports_path):
    directions = {}
    for line in Path(ports_path).read_text().splitlines():
        if line.strip():
            name, direction = line.split("\t")
            directions[name] = direction
    rows = {name: {"mode": mode, "port": name, "direction": directions[name], "clock": "",
                   "delay_max_ns": "", "delay_min_ns": "", "counted_from": "", "max_delay_ns": "",
                   "max_delay_other_end": "", "hold_checked": "yes", "case_value": ""} for name in directions}
    clocks = set()

    def row(name, statement):
        if name not in rows:
            raise ValueError(f"{mode}: {name} is no port of the slice: {statement}")
        return rows[name]

    for statement in statements(Path(sdc_path).read_text()):
        words = statement.split()
        command = words[0]
        if command == "create_clock":
            for name in ports_of(statement):
                row(name, statement)["clock"] = re.search(r"-name\s+(\S+)", statement).group(1)
                row(name, statement)["counted_from"] = "clock source"
                clocks.add(name)
        elif command in ("set_input_delay", "set_output_delay"):
            clock = CLOCK.search(statement)
            side = "delay_min_ns" if "-min" in words else "delay_max_ns"
            sides = [side] if ("-min" in words or "-max" in words) else ["delay_min_ns", "delay_max_ns"]
            for name in ports_of(statement):
                entry = row(name, statement)
                entry["clock"] = clock.group(1) if clock else ""
                for key in sides:
                    entry[key] = f"{float(words[1]):.3f}"
                entry["counted_from"] = "mean clock arrival" if "-reference_pin" in statement else "clock edge"
        elif command in ("set_max_delay", "set_min_delay"):
            value = float(words[-1])
            start, _, end = statement.partition(" -to ")
            starts, ends = ports_of(start), ports_of(end)
            for name, others in [(n, ends) for n in starts] + [(n, starts) for n in ends]:
                entry = row(name, statement)
                entry["max_delay_ns"] = f"{value:.3f}"
                if others:
                    entry["max_delay_other_end"] = f"{len(others)} ports, {others[0]} and others" \
                        if len(others) > 1 else others[0]
                else:
                    entry["max_delay_other_end"] = "any register" + (", clock latency ignored"
                                                                     if "-ignore_clock_latency" in words else "")
        elif command == "set_false_path":
            if "-hold" not in words or "-setup" in words:
                raise ValueError(f"{mode}: only hold false paths are read here: {statement}")
            for name in ports_of(statement):
                row(name, statement)["hold_checked"] = "no"
        elif command == "set_case_analysis":
            for name in ports_of(statement):
                row(name, statement)["case_value"] = words[1]
    for entry in rows.values():
        if not any(entry[key] for key in ("delay_max_ns", "delay_min_ns", "max_delay_ns", "case_value")) \
                and entry["port"] not in clocks:
            raise ValueError(f"{mode}: port {entry['port']} has no budget, bound or constant")
    return [rows[name] for name in sorted(rows)]


def main():
    parser = argparse.ArgumentParser(description="table of the slice's port budgets in each mode")
    parser.add_argument("--mode", nargs=3, action="append", required=True, metavar=("MODE", "SDC", "PORTS"),
                        help="a mode, its constraints as the timer wrote them, and its ports")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()
    table = []
    try:
        for mode, sdc_path, ports_path in options.mode:
            rows = read_mode(mode, sdc_path, ports_path)
            table += rows
            print(f"budgets: {mode}: {len(rows)} ports, "
                  f"{sum(1 for r in rows if r['delay_max_ns'])} with a delay budget, "
                  f"{sum(1 for r in rows if r['max_delay_ns'])} with a bound, "
                  f"{sum(1 for r in rows if r['case_value'])} held constant")
    except (ValueError, OSError) as error:
        print(f"budgets: FAIL: {error}")
        return 1
    with open(options.out, "w", newline="") as file:
        writer = csv.DictWriter(file, fieldnames=COLUMNS)
        writer.writeheader()
        writer.writerows(table)
    print(f"budgets: {len(table)} rows written to {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
