#!/usr/bin/env python3
# Flat timing, port budgets and clock reports

import argparse
import fnmatch
import math
import os
import re
import signal
import subprocess
import sys
import threading
import time
import tomllib
from pathlib import Path


class Failure(Exception):
    """A check that cannot run or whose figures miss."""


def say(text):
    print(f"timing: {text}", flush=True)


def value(text, where):
    """A number from a report, where inf and -inf stand for no path."""
    try:
        return float(text)
    except ValueError:
        raise Failure(f"{where}: '{text}' is not a number")


def finite(number):
    return number is not None and math.isfinite(number)


def show(number, digits=3):
    if number is None:
        return "-"
    if not math.isfinite(number):
        return "none"
    return f"{number:+.{digits}f}"


def table(header, rows):
    """A plain text table with columns as wide as their widest cell."""
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip()]
    lines.append("  ".join("-" * width for width in widths))
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    return lines


# Run one tool session

WARNING = re.compile(r"^\[?(WARNING|Warning)\b")
ERROR = re.compile(r"^\[?(ERROR|Error)\b|Segmentation fault|core dumped|Abort")


def run_session(options):
    """Run a tool session with its log, and fail on anything it leaves unsaid."""
    name = options.name
    missing = [path for path in options.inputs if not Path(path).is_file() or Path(path).stat().st_size == 0]
    if missing:
        raise Failure(f"{name}: missing input {' '.join(missing)}")
    if not options.command:
        raise Failure(f"{name}: no command")
    log_path = Path(options.log)
    log_path.parent.mkdir(parents=True, exist_ok=True)
    for path in options.outputs:
        Path(path).unlink(missing_ok=True)
    progress = re.compile(options.progress)
    say(f"{name}: started, log in {log_path}")

    # Run it in a process group of its own, so that a time-out ends all of it
    start = time.monotonic()
    problems = []
    done = False
    with open(log_path, "w") as log:
        process = subprocess.Popen(options.command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                   text=True, errors="replace", start_new_session=True)
        expired = threading.Event()

        def expire():
            expired.set()
            os.killpg(process.pid, signal.SIGKILL)

        timer = threading.Timer(options.timeout, expire)
        timer.start()
        for line in process.stdout:
            log.write(line)
            text = line.rstrip("\n")
            if progress.search(text):
                print(f"  {text}", flush=True)
            if re.search(options.done, text):
                done = True
            if ERROR.search(text) or WARNING.search(text):
                problems.append(text)
        status = process.wait()
        timer.cancel()
    seconds = time.monotonic() - start

    # Judge the run
    if expired.is_set():
        problems.insert(0, f"timed out after {options.timeout} s")
    elif status != 0:
        problems.insert(0, f"exit status {status}")
    if not done:
        problems.append(f"no line that says it is done ('{options.done}')")
    for path in options.outputs:
        if not Path(path).is_file() or Path(path).stat().st_size == 0:
            problems.append(f"no output {path}")
    if problems:
        for problem in problems[:20]:
            print(f"  FAIL {problem}", flush=True)
        if len(problems) > 20:
            print(f"  FAIL and {len(problems) - 20} more lines, see {log_path}", flush=True)
        raise Failure(f"{name}: {len(problems)} problems in {seconds:.0f} s, log {log_path}")
    say(f"{name}: PASS in {seconds:.0f} s")


# Write a level's parasitics at one RC corner

C_UNIT = re.compile(r"^\*C_UNIT\s+([0-9.eE+-]+)\s+(\w+)\s*$")


def corner_spef(options):
    """Copy a SPEF with its capacitance unit scaled, as sign-off writes its RC corners."""
    if not options.cap_scale > 0:
        raise Failure(f"capacitance scale {options.cap_scale} is not positive")
    source = Path(options.source)
    if not source.is_file() or source.stat().st_size == 0:
        raise Failure(f"{source} is missing or empty")
    target = Path(options.out)
    target.parent.mkdir(parents=True, exist_ok=True)
    partial = target.with_name(target.name + ".partial")
    found = []
    with open(source, errors="replace") as reader, open(partial, "w") as writer:
        for line in reader:
            if line.startswith(("*NAME_MAP", "*PORTS", "*D_NET")):
                writer.write(line)
                break
            match = C_UNIT.match(line)
            if match:
                scaled = value(match.group(1), f"{source} capacitance unit") * options.cap_scale
                found.append(f"{match.group(1)} {match.group(2)}")
                line = f"*C_UNIT {scaled:.6g} {match.group(2)}\n"
            writer.write(line)
        while True:
            block = reader.read(1 << 22)
            if not block:
                break
            writer.write(block)
    if len(found) != 1:
        partial.unlink(missing_ok=True)
        raise Failure(f"{source}: {len(found)} capacitance unit lines in the header, not one")
    partial.rename(target)
    say(f"{target}: capacitance unit {found[0]} times {options.cap_scale:g}")


# Read a session's outputs

SUMMARY_KEYS = {
    "level": str, "mode": str, "corner": str, "top_tree": str, "instances": int, "seconds": int,
    "setup_wns_ns": float, "setup_worst_slack_ns": float, "setup_tns_ns": float, "setup_violations": int,
    "hold_wns_ns": float, "hold_worst_slack_ns": float, "hold_tns_ns": float, "hold_violations": int,
    "edge_setup_worst_slack_ns": float, "edge_hold_worst_slack_ns": float,
}


def read_summary(folder):
    """The key figures of one session, each line parsed or the report fails."""
    path = Path(folder) / "summary.txt"
    if not path.is_file():
        raise Failure(f"{path} is missing")
    figures = {"edge_paths": []}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        where = f"{path}:{number}"
        words = line.split()
        if not words:
            continue
        if words[0] == "edge_path" and len(words) == 5 and words[1] in ("setup", "hold"):
            figures["edge_paths"].append((words[1], value(words[2], where), words[3], words[4]))
            continue
        if len(words) != 2 or words[0] not in SUMMARY_KEYS:
            raise Failure(f"{where}: unparsed line '{line}'")
        kind = SUMMARY_KEYS[words[0]]
        try:
            figures[words[0]] = value(words[1], where) if kind is float else kind(words[1])
        except ValueError:
            raise Failure(f"{where}: unparsed line '{line}'")
    for key in ("level", "mode", "corner", "setup_wns_ns", "setup_tns_ns", "hold_wns_ns", "hold_tns_ns", "seconds"):
        if key not in figures:
            raise Failure(f"{path}: no {key}")
    return figures


def read_rows(folder, name, fields):
    """Rows of a session's table, each of a known kind and width."""
    path = Path(folder) / name
    if not path.is_file():
        raise Failure(f"{path} is missing")
    rows = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        cells = line.split("\t")
        if cells[0] not in fields or len(cells) != fields[cells[0]]:
            raise Failure(f"{path}:{number}: unparsed line '{line}'")
        rows.append((f"{path}:{number}", cells))
    return rows


def sessions_by_mode(folders, summaries):
    """Sessions in the order given, each with its mode and corner."""
    found = {}
    for folder, figures in zip(folders, summaries):
        key = (figures["mode"], figures["corner"])
        if key in found:
            raise Failure(f"two sessions for mode {key[0]} at {key[1]}: {found[key]} and {folder}")
        found[key] = folder
    return found


# Report flat timing

def flat_report(options):
    summaries = [read_summary(folder) for folder in options.sessions]
    sessions_by_mode(options.sessions, summaries)
    lines = ["Flat timing across both levels", ""]
    trees = {figures.get("top_tree") for figures in summaries}
    if trees != {"built"}:
        lines.append("The top has no clock tree yet: its clock ports reach every top register and every")
        lines.append("slice's clock root at once, so the figures show each slice's own tree alone.")
        lines.append("")
    rows = []
    misses = []
    for folder, figures in zip(options.sessions, summaries):
        rows.append([figures["mode"], figures["corner"],
                     show(figures["setup_wns_ns"]), show(figures["setup_tns_ns"]), figures.get("setup_violations", "-"),
                     show(figures["hold_wns_ns"]), show(figures["hold_tns_ns"]), figures.get("hold_violations", "-"),
                     show(figures.get("edge_setup_worst_slack_ns")), show(figures.get("edge_hold_worst_slack_ns")),
                     figures["seconds"]])
        for kind in ("setup", "hold"):
            if figures[f"{kind}_wns_ns"] < 0:
                misses.append(f"{kind} WNS {figures[f'{kind}_wns_ns']:.3f} ns in mode {figures['mode']} at {figures['corner']}")
    lines += table(["mode", "corner", "setup WNS", "setup TNS", "fails", "hold WNS", "hold TNS", "fails",
                    "edge setup", "edge hold", "seconds"], rows)
    lines += ["", "Worst paths across a slice's edge, setup at slow and hold at fast", ""]
    path_rows = []
    for figures in summaries:
        wanted = "setup" if figures["corner"] == "slow" else "hold"
        for kind, slack, start, end in figures["edge_paths"]:
            if kind == wanted:
                path_rows.append([figures["mode"], figures["corner"], kind, show(slack), start, end])
    lines += table(["mode", "corner", "check", "slack", "startpoint", "endpoint"], path_rows)
    lines += ["", f"Full paths: {' '.join(str(Path(folder) / 'edge_*_paths.txt') for folder in options.sessions)}"]
    finish(options.out, lines, misses, "flat timing")


# Hold the slices' port budgets to flat timing

def group_of(port, direction):
    """Port group: the name up to its first underscore, with the direction."""
    base = re.sub(r"\[\d+\]$", "", port)
    return f"{base.split('_')[0]} {direction}"


def read_ports(folder):
    """Arrival and slack at the pins that meet each port, by group and port."""
    ports = {}
    for where, cells in read_rows(folder, "ports.tsv", {"port": 16}):
        _, group, port, kind, pin, constant, clock_max, clock_min = cells[:8]
        if kind == "none":
            ports.setdefault(group, {}).setdefault(port, [])
            continue
        if kind not in ("load", "driver"):
            raise Failure(f"{where}: unknown pin kind {kind}")
        numbers = [value(text, where) for text in cells[8:]]
        local = pin[len(group) + 1:] if pin.startswith(group + "/") else pin
        ports.setdefault(group, {}).setdefault(port, []).append({
            "kind": kind, "pin": local, "constant": constant, "clocks": (clock_max, clock_min),
            "arrival_max": numbers[0:2], "arrival_min": numbers[2:4],
            "slack_max": numbers[4:6], "slack_min": numbers[6:8]})
    return ports


def read_latency(folder):
    """Latency rows: clock, group, kind, pin, early, late."""
    rows = []
    for where, cells in read_rows(folder, "latency.tsv", {"latency": 7}):
        rows.append((cells[1], cells[2], cells[3], cells[4], value(cells[5], where), value(cells[6], where)))
    return rows


def mean_latency(rows, clock, group):
    registers = [(early + late) / 2 for name, owner, kind, _, early, late in rows
                 if name == clock and owner == group and kind == "register"]
    if not registers:
        raise Failure(f"no register of {group} on {clock}")
    return sum(registers) / len(registers)


def read_budgets(folder):
    """Delays of the slice's constraints: by port, and arcs between ports."""
    delays = {}
    arcs = []
    for where, cells in read_rows(folder, "budgets.tsv", {"budget": 6, "arc": 6, "load": 3}):
        if cells[0] == "load":
            continue
        if cells[0] == "budget" and cells[3] == "-":
            raise Failure(f"{where}: a port budget without a clock")
        if cells[0] == "budget":
            _, command, side, clock, port, number = cells
            direction = {"set_input_delay": "in", "set_output_delay": "out"}.get(command)
            if direction is None or side not in ("max", "min"):
                raise Failure(f"{where}: unparsed budget")
            delays.setdefault(port, {"direction": direction, "clock": clock})[side] = value(number, where)
        else:
            _, command, flags, source, targets, number = cells
            arcs.append({"command": command, "flags": flags, "from": source,
                         "to": [] if targets == "-" else targets.split(","), "limit": value(number, where)})
    return delays, arcs


def transitions(pairs):
    """Smallest of the values that both sessions time, per transition."""
    found = [margin for margin in pairs if margin is not None and math.isfinite(margin)]
    return min(found) if found else None


def port_margins(port, direction, clock, alone, flat, mean_alone, mean_flat):
    """Setup and hold margins of one port against what the slice was timed with.

    An input must reach the slice's pins no later (setup) and no earlier
    (hold) against the slice's own mean clock than it did in the slice's own
    timing. An output must be allowed as late and needed as early as there.
    """
    setup = []
    hold = []
    states = set()
    for own in alone:
        match = [pin for pin in flat if pin["pin"] == own["pin"] and pin["kind"] == own["kind"]]
        if not match:
            raise Failure(f"{port}: pin {own['pin']} is not in the flat netlist")
        other = match[0]
        if direction == "in":
            if own["clocks"][0] != clock:
                raise Failure(f"{port}: budgeted on {clock}, but the slice's own timing launches it from {own['clocks'][0]}")
            for side, launch in zip(("setup", "hold"), other["clocks"]):
                if launch not in (clock, "unclocked", "-"):
                    raise Failure(f"{port}: budgeted on {clock}, but flat timing launches its {side} path from {launch}")
            for rf in (0, 1):
                if not finite(own["arrival_max"][rf]):
                    raise Failure(f"{port}: budgeted, but the slice's own timing has no arrival at {own['pin']}")
                if not finite(other["arrival_max"][rf]):
                    states.add("tied" if other["constant"] != "-" else "untimed")
                    continue
                if other["clocks"][0] == clock:
                    setup.append((own["arrival_max"][rf] - mean_alone) - (other["arrival_max"][rf] - mean_flat))
                else:
                    states.add("unclocked")
                if other["clocks"][1] == clock and own["clocks"][1] == clock:
                    hold.append((other["arrival_min"][rf] - mean_flat) - (own["arrival_min"][rf] - mean_alone))
        else:
            for rf in (0, 1):
                own_late = own["arrival_max"][rf] + own["slack_max"][rf]
                own_early = own["arrival_min"][rf] - own["slack_min"][rf]
                if not finite(own_late) or not finite(own_early):
                    raise Failure(f"{port}: budgeted, but the slice's own timing has no required time at {own['pin']}")
                flat_late = other["arrival_max"][rf] + other["slack_max"][rf]
                flat_early = other["arrival_min"][rf] - other["slack_min"][rf]
                if not finite(flat_late) and not finite(flat_early):
                    states.add("unused")
                    continue
                if finite(flat_late):
                    setup.append((flat_late - mean_flat) - (own_late - mean_alone))
                if finite(flat_early):
                    hold.append((own_early - mean_alone) - (flat_early - mean_flat))
    if "untimed" in states:
        raise Failure(f"{port}: no arrival in flat timing, and the port is not tied")
    if setup or hold:
        state = "compared"
    elif states:
        state = sorted(states)[0]
    else:
        raise Failure(f"{port}: no pin of the port takes part in timing")
    return transitions(setup), transitions(hold), state


def arc_delay(arc_from, arc_to):
    """Delay from a feedthrough input's pins to its output's driver, per transition."""
    delays = []
    for load in arc_from:
        if load["kind"] != "load":
            continue
        for driver in arc_to:
            if driver["kind"] != "driver":
                continue
            for rf in (0, 1):
                if finite(load["arrival_max"][rf]) and finite(driver["arrival_max"][rf]):
                    delays.append(driver["arrival_max"][rf] - load["arrival_max"][rf])
    return max(delays) if delays else None


def budget_report(options):
    slice_summaries = [read_summary(folder) for folder in options.slice]
    flat_summaries = [read_summary(folder) for folder in options.flat]
    alone_sessions = sessions_by_mode(options.slice, slice_summaries)
    flat_sessions = sessions_by_mode(options.flat, flat_summaries)
    if set(alone_sessions) != set(flat_sessions):
        raise Failure(f"slice sessions {sorted(alone_sessions)} and flat sessions {sorted(flat_sessions)} differ")

    results = {}
    means = []
    unbounded = set()
    misses = []
    instances = []
    for (mode, corner), flat_folder in sorted(flat_sessions.items()):
        alone_folder = alone_sessions[(mode, corner)]
        say(f"port budgets: mode {mode} at {corner}")
        delays, arcs = read_budgets(alone_folder)
        if not delays:
            raise Failure(f"{alone_folder}: the slice's constraints give no port budget")
        alone_ports = read_ports(alone_folder)
        flat_ports = read_ports(flat_folder)
        if len(alone_ports) != 1:
            raise Failure(f"{alone_folder}: ports of {len(alone_ports)} levels")
        level = next(iter(alone_ports))
        alone = alone_ports[level]
        alone_latency = read_latency(alone_folder)
        flat_latency = read_latency(flat_folder)
        instances = sorted(flat_ports)
        if not instances:
            raise Failure(f"{flat_folder}: no slice instance")
        for clock in sorted({budget["clock"] for budget in delays.values()}):
            top = [row for row in flat_latency if row[0] == clock and row[1] not in instances and row[2] == "register"]
            means.append([mode, corner, clock, f"{mean_latency(alone_latency, clock, level):.3f}",
                          f"{sum((row[4] + row[5]) / 2 for row in top) / len(top):.3f}" if top else "-"]
                         + [f"{mean_latency(flat_latency, clock, instance):.3f}" for instance in instances])
        for instance in instances:
            for port, budget in sorted(delays.items()):
                if port not in alone:
                    raise Failure(f"{port}: budgeted, but not a port of {level}")
                if port not in flat_ports[instance]:
                    raise Failure(f"{instance}/{port}: not in the flat netlist")
                mean_alone = mean_latency(alone_latency, budget["clock"], level)
                mean_flat = mean_latency(flat_latency, budget["clock"], instance)
                setup, hold, state = port_margins(f"{instance}/{port}", budget["direction"], budget["clock"], alone[port],
                                                  flat_ports[instance][port], mean_alone, mean_flat)
                key = (mode, group_of(port, budget["direction"]), instance)
                entry = results.setdefault(key, {"setup": {}, "hold": {}, "worst": {}, "ports": {}})
                entry["ports"].setdefault(state, set()).add(port)
                record(entry, corner, setup, hold, port, budget.get("max"))
            for arc in arcs:
                if arc["command"] != "set_max_delay":
                    raise Failure(f"{arc['command']} from {arc['from']}: only set_max_delay arcs are compared")
                if not arc["to"]:
                    unbounded.add(f"{arc['from']} ({arc['command']} {arc['limit']:g} {arc['flags']})".replace(" )", ")"))
                    continue
                source = arc["from"]
                index = re.search(r"\[\d+\]$", source)
                targets = [target for target in arc["to"]
                           if index and target.endswith(index.group(0))] if len(arc["to"]) > 1 else arc["to"]
                if len(targets) != 1:
                    raise Failure(f"{source}: {len(targets)} matching ends among {len(arc['to'])}")
                delay = arc_delay(flat_ports[instance].get(source, []), flat_ports[instance].get(targets[0], []))
                key = (mode, group_of(source, "arc"), instance)
                entry = results.setdefault(key, {"setup": {}, "hold": {}, "worst": {}, "ports": {}})
                state = "compared" if delay is not None else "tied"
                entry["ports"].setdefault(state, set()).add(source)
                margin = None if delay is None else arc["limit"] - delay
                record(entry, corner, margin, None, source, arc["limit"])

    # Report the worst margin of each group
    rows = []
    for (mode, group, instance), entry in sorted(results.items()):
        cells = [mode, group, instance, entry.get("budget", "-")]
        for side, corner in (("setup", "slow"), ("hold", "fast"), ("hold", "slow")):
            margin = entry[side].get(corner)
            cells.append(show(margin))
            if margin is not None and margin < 0:
                misses.append(f"{instance} {group} {side} at {corner} in mode {mode}: {margin:.3f} ns "
                              f"at {entry['worst'][(side, corner)]}")
        worst = entry["worst"].get(("setup", "slow")) or "-"
        counts = ", ".join(f"{len(ports)} {state}" for state, ports in sorted(entry["ports"].items()))
        rows.append(cells + [worst, counts])
    # Derive each group's budget from the top's worst need over the places
    floors = read_floors(options.limits) if options.limits else []
    derived_rows = []
    by_group = {}
    for (mode, group, instance), entry in results.items():
        if group.endswith(" arc"):
            continue
        by_group.setdefault((mode, group), {})[instance] = entry
    for (mode, group), entries in sorted(by_group.items()):
        needs = {instance: entry.get("need", {}).get("slow") for instance, entry in entries.items()}
        found = [(need[0], instance, need[1]) for instance, need in needs.items() if need is not None]
        budgets = set().union(*(entry.get("budgets", set()) for entry in entries.values()))
        ports = set().union(*(set().union(*entry["ports"].values()) for entry in entries.values()))
        direction = group.split()[-1]
        floor = max([limit for pattern, modes, side, limit in floors
                     if side == direction and (not modes or mode in modes)
                     and any(fnmatch.fnmatchcase(port, pattern) for port in ports)] or [0.0])
        if not found:
            derived_rows.append([mode, group] + ["-" for _ in instances] + ["-", "-", f"{floor:g}", "-",
                                 " ".join(f"{budget:g}" for budget in sorted(budgets)), "not timed"])
            continue
        worst, worst_instance, worst_port = max(found)
        derived = max(floor, math.ceil(round((worst + options.margin) * 10, 6)) / 10)
        constraint = min(budgets) if budgets else None
        state = "as derived"
        if constraint is None or constraint < derived - 1e-9:
            state = "below the derivation"
            misses.append(f"{group} in mode {mode}: budget {constraint} below the derived {derived:g} ns "
                          f"(worst need {worst:.3f} ns at {worst_instance}/{worst_port} and {options.margin:g} ns kept)")
        elif constraint > derived + 1e-9:
            state = "above the derivation"
        derived_rows.append([mode, group] + [show(needs[instance][0]) if needs.get(instance) else "-"
                                             for instance in instances]
                            + [f"{worst:.3f}", f"{worst_instance}/{worst_port}", f"{floor:g}", f"{derived:g}",
                               " ".join(f"{budget:g}" for budget in sorted(budgets)), state])

    lines = ["Slice port budgets in flat timing", "",
             "Margin is what the flat strip leaves of each budget, against the arrival and required",
             "times that the slice's own timing assumed, both counted from the slice's mean clock",
             "arrival. Feedthrough arcs are held to their own limit. Negative breaks the budget.", ""]
    lines += ["Mean clock arrival at the registers (ns): the slice alone, and in flat timing the",
              "top's own registers and each slice instance's", ""]
    lines += table(["mode", "corner", "clock", "slice alone", "top"] + instances, means)
    lines += [""]
    lines += table(["mode", "group", "instance", "budget", "setup slow", "hold fast", "hold slow",
                    "worst setup port", "ports"], rows)
    lines += ["", "Budgets derived from the top's needs at the slow corner: for an input the delay outside the",
              "slice at which its latest arrival meets the slice's own timing exactly, for an output the time",
              f"that the top takes after the pin; the worst over the places, {options.margin:g} ns kept, rounded up to",
              "0.1 ns, and at least the specification's share (floor).", ""]
    lines += table(["mode", "group"] + [f"need {instance}" for instance in instances]
                   + ["worst", "at", "floor", "derived", "constraint", "state"], derived_rows)
    if unbounded:
        lines += ["", "Bounds from a port alone, which no end port closes and this report leaves to flat timing:",
                  *[f"  {item}" for item in sorted(unbounded)]]
    finish(options.out, lines, misses, "port budgets")


def read_floors(path):
    """The specification's least delays outside the slice: pattern, modes, direction, ns."""
    try:
        with open(path, "rb") as handle:
            settings = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise Failure(f"{path}: {error}")
    floors = []
    for entry in settings.get("timing", {}).get("port", []):
        for key, direction in (("input_ns", "in"), ("output_ns", "out")):
            if key in entry:
                floors.append((entry["name"], entry.get("modes", []), direction, float(entry[key][1])))
    if not floors:
        raise Failure(f"{path} gives no port delay")
    return floors


def record(entry, corner, setup, hold, port, budget):
    """Keep the worst margin of a group for each side and corner, and what the top needs.

    The top needs the budget less its setup margin: for an input the delay
    outside the slice at which its latest arrival would meet the slice's own
    timing exactly, for an output the time that the top takes after the pin.
    """
    if budget is not None:
        entry["budget"] = f"{budget:g}"
        entry.setdefault("budgets", set()).add(budget)
        if setup is not None:
            need = budget - setup
            needs = entry.setdefault("need", {})
            if corner not in needs or need > needs[corner][0]:
                needs[corner] = (need, port)
    for side, margin in (("setup", setup), ("hold", hold)):
        if margin is None:
            continue
        if corner not in entry[side] or margin < entry[side][corner]:
            entry[side][corner] = margin
            entry["worst"][(side, corner)] = port


# Hold the slice's output loads to the top's wires

def read_loads(path):
    """Load of the top's net on each slice output, in fF, by instance and port."""
    path = Path(path)
    if not path.is_file():
        raise Failure(f"{path} is missing")
    loads = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        cells = line.split("\t")
        if len(cells) != 7 or cells[0] != "load":
            raise Failure(f"{path}:{number}: unparsed line '{line}'")
        loads.setdefault(cells[1], {})[cells[2]] = value(cells[6], f"{path}:{number}")
    if not loads:
        raise Failure(f"{path} has no slice output")
    return loads


def load_report(options):
    loads = read_loads(options.loads)
    limits = {}
    for where, cells in read_rows(options.slice, "budgets.tsv", {"budget": 6, "arc": 6, "load": 3}):
        if cells[0] == "load":
            limits[cells[1]] = value(cells[2], where) * 1e3
    instances = sorted(loads)
    ports = sorted({port for by_port in loads.values() for port in by_port})
    for instance in instances:
        if set(loads[instance]) != set(ports):
            raise Failure(f"{instance} has other outputs than {instances[0]}")
    groups = {}
    misses = []
    for port in ports:
        worst_instance = max(instances, key=lambda instance: loads[instance][port])
        worst = loads[worst_instance][port]
        if port not in limits:
            misses.append(f"{port}: no set_load in the slice's constraints, {worst:.1f} fF at {worst_instance}")
        elif worst > limits[port]:
            misses.append(f"{port}: {worst:.1f} fF at {worst_instance} over its set_load of {limits[port]:.1f} fF")
        entry = groups.setdefault(group_of(port, "out"), {"ports": 0, "worst": -1.0, "at": "-", "limits": set(),
                                                           "by_instance": {}})
        entry["ports"] += 1
        if worst > entry["worst"]:
            entry["worst"], entry["at"] = worst, f"{worst_instance}/{port}"
        if port in limits:
            entry["limits"].add(limits[port])
        for instance in instances:
            entry["by_instance"][instance] = max(entry["by_instance"].get(instance, 0.0), loads[instance][port])
    rows = []
    for group, entry in sorted(groups.items()):
        limit = "-" if not entry["limits"] else " to ".join(f"{number:g}" for number in
                                                           sorted({min(entry["limits"]), max(entry["limits"])}))
        rows.append([group, entry["ports"]] + [f"{entry['by_instance'][instance]:.1f}" for instance in instances]
                    + [f"{entry['worst']:.1f}", entry["at"], limit])
    lines = ["Loads of the top's wires on the slice outputs", "",
             "Each output's net in the top at the slow corner, its wire and the pins it drives, without",
             "the slice's own pin (fF). The slice's constraints must load each output at least as much.", ""]
    lines += table(["group", "ports"] + instances + ["worst", "at", "set_load"], rows)
    finish(options.out, lines, misses, "slice output loads")


# Report the clocks of a level

def slew_limits(rows):
    """Clock and design slew limits that the constraints set."""
    limits = []
    for where, cells in rows:
        if cells[0] != "limit":
            continue
        kind, name, number, flags = cells[1], cells[2], value(cells[3], where), cells[4]
        if kind not in ("clock", "design"):
            raise Failure(f"{where}: a slew limit on {kind} {name}")
        if kind == "design" and "-clock_path" not in flags and "-data_path" in flags:
            continue
        if kind == "clock" and "-data_path" in flags:
            continue
        limits.append((kind, name, number))
    return limits


def clock_report(options):
    summaries = [read_summary(folder) for folder in options.sessions]
    sessions_by_mode(options.sessions, summaries)
    lines = [f"Clock report of the {options.level} level", ""]
    if any(figures.get("top_tree") == "none" for figures in summaries):
        lines += ["The top has no clock tree yet: its clock ports reach every top register and every",
                  "slice's clock root at once, so the top's own latency reads zero.", ""]
    misses = []

    # Take the specification's utilization, over rows, from the floorplan check
    if options.floorplan:
        say(f"utilization: {' '.join(options.floorplan)}")
        result = subprocess.run(options.floorplan, capture_output=True, text=True, timeout=options.timeout)
        found = [line for line in result.stdout.splitlines() if re.match(r"^(ok  |MISS) utilization ", line)]
        ended = [line for line in result.stdout.splitlines() if line.startswith("check_floorplan: ")]
        if len(found) != 1 or not ended:
            print(result.stdout[-2000:] + result.stderr[-2000:])
            raise Failure("the floorplan check gave no utilization line")
        match = re.match(r"^(ok  |MISS) utilization ([\d.]+)% \((\d+) cells, (\d+) um2 over (\d+) um2 of rows\) "
                         r"within ([\d.]+)% to ([\d.]+)%$", found[0])
        if not match:
            raise Failure(f"unparsed utilization line '{found[0]}'")
        # The floorplan check holds the placed layout to the window; this
        # layout's figure, with the tree, is given for the record alone.
        lines += [f"Utilization {match.group(2)}%: {match.group(3)} cells, {match.group(4)} um2 of cells "
                  f"(fill aside) over {match.group(5)} um2 of rows, against the specification's window of "
                  f"{match.group(6)}% to {match.group(7)}%, which the floorplan check holds on the placed layout.", ""]

    latency_rows = []
    slew_rows = []
    for folder, figures in zip(options.sessions, summaries):
        mode, corner = figures["mode"], figures["corner"]
        rows = read_latency(folder)
        groups = sorted({row[1] for row in rows})
        for clock in sorted({row[0] for row in rows}):
            for group in groups + (["all"] if len(groups) > 1 else []):
                chosen = [row for row in rows if row[0] == clock and (group == "all" or row[1] == group)]
                registers = [(early + late) / 2 for _, _, kind, _, early, late in chosen if kind == "register"]
                macros = [(early + late) / 2 for _, _, kind, _, early, late in chosen if kind == "macro"]
                if not registers:
                    continue
                early = min(row[4] for row in chosen if row[2] == "register")
                late = max(row[5] for row in chosen if row[2] == "register")
                latency_rows.append([mode, corner, clock, group, len(registers),
                                     f"{min(registers):.3f}", f"{sum(registers) / len(registers):.3f}",
                                     f"{max(registers):.3f}", f"{max(registers) - min(registers):.3f}",
                                     f"{early:.3f}", f"{late:.3f}",
                                     f"{min(macros):.3f} to {max(macros):.3f}" if macros else "-"])
        if not rows:
            raise Failure(f"{folder}: no clock reaches a register")

        # Hold the slew at every tree pin to the constraints' limits
        table_rows = read_rows(folder, "slew.tsv", {"slew": 5, "limit": 5})
        limits = slew_limits(table_rows)
        pins = [(cells[1], cells[2], cells[3].split(","), value(cells[4], where))
                for where, cells in table_rows if cells[0] == "slew"]
        if not pins:
            raise Failure(f"{folder}: no clock tree pin")
        for group in sorted({pin[0] for pin in pins}):
            chosen = [pin for pin in pins if pin[0] == group]
            worst = max(chosen, key=lambda pin: pin[3])
            over = []
            for _, name, clocks, slew in chosen:
                applicable = [number for kind, owner, number in limits if kind == "design" or owner in clocks]
                if applicable and slew > min(applicable):
                    over.append((slew - min(applicable), name, slew, min(applicable)))
            limit_text = "none" if not limits else ", ".join(f"{owner} {number:g}" for _, owner, number in limits)
            slew_rows.append([mode, corner, group, len(chosen), f"{worst[3]:.3f}", worst[1], limit_text, len(over)])
            for excess, name, slew, limit in sorted(over, reverse=True)[:5]:
                misses.append(f"clock slew {slew:.3f} ns over {limit:g} at {name} in mode {mode} at {corner}")

    lines += ["Clock arrival at the registers' clock pins (midway between early and late, ns),",
              "with the earliest and latest arrival and the SRAMs' clock pins beside them", ""]
    lines += table(["mode", "corner", "clock", "group", "registers", "min", "mean", "max", "skew",
                    "early", "late", "SRAMs"], latency_rows)
    lines += ["", "Clock slew at every pin of the trees (ns), against the constraints' limits on clock paths", ""]
    lines += table(["mode", "corner", "group", "pins", "worst", "at", "limit", "over"], slew_rows)
    if all(row[6] == "none" for row in slew_rows):
        lines += ["", "The constraints set no slew limit on clock paths, so no slew is judged here."]
    finish(options.out, lines, misses, f"clock report of the {options.level} level")


def finish(out, lines, misses, title):
    """Write the report, print it, and fail on any miss."""
    if misses:
        lines += ["", f"{len(misses)} misses:"] + [f"  {miss}" for miss in misses]
    lines += ["", f"{title}: {'FAIL' if misses else 'PASS'}"]
    Path(out).parent.mkdir(parents=True, exist_ok=True)
    Path(out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines), flush=True)
    if misses:
        raise Failure(f"{title}: {len(misses)} misses, report in {out}")


def main():
    parser = argparse.ArgumentParser(description="flat timing, port budgets and clock reports")
    commands = parser.add_subparsers(dest="action", required=True)

    session = commands.add_parser("session", help="run one tool session")
    session.add_argument("--name", required=True)
    session.add_argument("--log", required=True)
    session.add_argument("--timeout", type=int, default=3600, help="seconds")
    session.add_argument("--inputs", nargs="*", default=[])
    session.add_argument("--outputs", nargs="*", default=[])
    session.add_argument("--progress", default=r"^(flat|slice|views)\b", help="lines to pass on")
    session.add_argument("--done", default=r": done \(", help="pattern of the session's last progress line")
    session.add_argument("command", nargs=argparse.REMAINDER)

    corner = commands.add_parser("corner-spef", help="write a SPEF at one RC corner")
    corner.add_argument("--source", required=True)
    corner.add_argument("--out", required=True)
    corner.add_argument("--cap-scale", type=float, required=True, help="factor on the capacitance unit")

    flat = commands.add_parser("flat", help="report flat timing")
    flat.add_argument("--sessions", nargs="+", required=True)
    flat.add_argument("--out", required=True)

    budgets = commands.add_parser("budgets", help="hold the slices' port budgets to flat timing")
    budgets.add_argument("--flat", nargs="+", required=True)
    budgets.add_argument("--slice", nargs="+", required=True)
    budgets.add_argument("--out", required=True)
    budgets.add_argument("--limits", help="the slice's sign-off settings, for the specification's least budgets")
    budgets.add_argument("--margin", type=float, default=0.2, help="ns kept above the top's worst need")

    loads = commands.add_parser("loads", help="hold the slice's output loads to the top's wires")
    loads.add_argument("--loads", required=True, help="the loads session's table")
    loads.add_argument("--slice", required=True, help="a session of the slice alone, for its constraints")
    loads.add_argument("--out", required=True)

    clocks = commands.add_parser("clocks", help="report clock latency, skew and slew of a level")
    clocks.add_argument("--level", required=True)
    clocks.add_argument("--sessions", nargs="+", required=True)
    clocks.add_argument("--out", required=True)
    clocks.add_argument("--timeout", type=int, default=600, help="seconds for the floorplan check")
    clocks.add_argument("floorplan", nargs=argparse.REMAINDER, help="the floorplan check's command")

    options = parser.parse_args()
    for name in ("command", "floorplan"):
        listed = getattr(options, name, None)
        if isinstance(listed, list) and listed[:1] == ["--"]:
            setattr(options, name, listed[1:])
    try:
        {"session": run_session, "corner-spef": corner_spef, "flat": flat_report, "budgets": budget_report, "loads": load_report,
         "clocks": clock_report}[options.action](options)
    except Failure as failure:
        say(f"FAIL, {failure}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
