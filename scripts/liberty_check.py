#!/usr/bin/env python3
# Strip and slice Liberty against flat timing

import argparse
import math
import re
import sys
from pathlib import Path


class Failure(Exception):
    """A check that cannot run or whose figures miss."""


def say(text):
    print(f"liberty check: {text}", flush=True)


# Port groups of the strip by port or bus name, as the constraints arrange them
# A held group is set by case analysis in every mode, so no path times it.
GROUPS = [
    ("a in", ["a_tdata", "a_tvalid", "a_tlast"], False),
    ("b in", ["b_tdata", "b_tvalid", "b_tlast"], False),
    ("eg_tready in", ["eg_tready"], False),
    ("eg out", ["eg_tdata", "eg_tdest", "eg_tvalid", "eg_tlast"], False),
    ("fw out", ["fw_valid", "fw_circuit", "fw_word"], False),
    ("reg in", ["reg_req", "reg_we", "reg_addr", "reg_wdata"], False),
    ("reg out", ["reg_ack", "reg_rdata"], False),
    ("mbist_start in", ["mbist_start"], False),
    ("mbist out", ["mbist_done", "mbist_pass"], False),
    ("scan_in in", ["scan_in"], False),
    ("scan_out out", ["scan_out"], False),
    ("rst in", ["rst_core_n", "rst_reg_n"], False),
    ("test controls", ["scan_en", "test_mode"], True),
]
# Port groups of the slice, as its constraints arrange them
SLICE_GROUPS = [
    ("pa in", ["pa_valid", "pa_last", "pa_data", "pa_circuit", "pa_bad", "pa_first"], False),
    ("pb in", ["pb_valid", "pb_last", "pb_data", "pb_circuit", "pb_bad", "pb_first"], False),
    ("rb in", ["rb_req", "rb_we", "rb_addr", "rb_wdata"], False),
    ("rb out", ["rb_ack", "rb_rdata"], False),
    ("ev out", ["ev_valid", "ev_path", "ev_circuit", "ev_seq", "ev_anchor"], False),
    ("po out", ["po_valid", "po_last", "po_data", "po_circuit"], False),
    ("po_ready in", ["po_ready"], False),
    ("fto in", ["fto_in"], False),
    ("fto out", ["fto_out"], False),
    ("fti in", ["fti_in"], False),
    ("fti out", ["fti_out"], False),
    ("bist in", ["bist_hold", "bist_start"], False),
    ("bist out", ["bist_done", "bist_fail"], False),
    ("scan_in in", ["scan_in"], False),
    ("scan_out out", ["scan_out"], False),
    ("rst in", ["rst_core_n"], False),
    ("test controls", ["scan_en", "test_mode"], True),
]
LEVELS = {"strip": (GROUPS, "flat", "the flat strip"), "slice": (SLICE_GROUPS, "slice", "the slice")}
CHECKS = [("setup", 0), ("hold", 1)]


def group_of(port, groups=GROUPS):
    base = re.sub(r"\[\d+\]$", "", port)
    found = [name for name, bases, _ in groups if base in bases]
    if len(found) != 1:
        raise Failure(f"port {port} is in {len(found)} port groups, not one")
    return found[0]


def slack(text, where):
    """A slack, inf where no path is timed, or the value that case analysis holds."""
    if text == "inf":
        return math.inf
    if text in ("constant_0", "constant_1"):
        return text
    try:
        return float(text)
    except ValueError:
        raise Failure(f"{where}: slack '{text}' is not a number")


def held(value):
    return isinstance(value, str) and value.startswith("constant")


def timed(value):
    return not isinstance(value, str)


def show(number):
    if number is None:
        return "-"
    if not math.isfinite(number):
        return "none"
    return f"{number:+.3f}"


def table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip()]
    lines.append("  ".join("-" * width for width in widths))
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    return lines


# Write the netlist that holds the view

def liberty_ports(text, cell):
    """The cell's ports as (name, direction, range), buses with their range."""
    types = {match.group(1): (int(match.group(2)), int(match.group(3))) for match in re.finditer(
        r'type \("?(\w+)"?\) \{[^}]*?bit_from : (\d+);\s*bit_to : (\d+);', text)}
    start = re.search(rf'^  cell \("?{re.escape(cell)}"?\) \{{', text, re.M)
    if not start:
        raise Failure(f"no cell {cell} in the Liberty")
    ports = []
    lines = text[start.end():].splitlines()
    for index, line in enumerate(lines):
        if re.match(r"^  \}", line):
            break
        match = re.match(r'^    (pin|bus)\("?([^"\[\)]+)"?\) \{', line)
        if not match:
            continue
        kind, name = match.groups()
        direction = None
        for following in lines[index + 1:index + 10]:
            found = re.search(r"direction : (input|output|inout);", following)
            if found:
                direction = found.group(1)
                break
        if direction is None:
            raise Failure(f"port {name} of {cell} has no direction")
        bits = ""
        if kind == "bus":
            if name not in types:
                raise Failure(f"bus {name} of {cell} has no type")
            bits = "[{}:{}] ".format(*types[name])
        ports.append((name, direction, bits))
    if not ports:
        raise Failure(f"cell {cell} has no ports")
    return ports


def write_wrapper(options):
    ports = liberty_ports(Path(options.lib).read_text(), options.cell)
    names = [name for name, _, _ in ports]
    lines = [f"module {options.design} ({', '.join(names)});"]
    lines += [f"  {direction} {bits}{name};" for name, direction, bits in ports]
    lines.append(f"  {options.cell} u_strip ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    Path(options.out).write_text("\n".join(lines) + "\n")
    say(f"{len(ports)} ports of {options.cell} into {options.out}")


# Shorten one arc in a copy of a view

def doctor(options):
    """Take time off one output's clock-to-output tables, so that the view is optimistic there."""
    text = Path(options.lib).read_text()
    start = text.find(f'    pin("{options.pin}") {{')
    if start < 0:
        raise Failure(f"no pin {options.pin} in {options.lib}")
    end = text.find("\n    }\n", start)
    body = text[start:end]
    if "timing_type : rising_edge;" not in body:
        raise Failure(f"pin {options.pin} has no clock-to-output arc")

    def shorten(match):
        values = re.sub(r"-?\d+\.\d+(e-?\d+)?", lambda number: f"{float(number.group(0)) - options.by:.5f}",
                        match.group(2))
        return match.group(1) + values

    changed, count = re.subn(r"(cell_(?:rise|fall)\(\w+\) \{\n\s*values\()([^;]*)", shorten, body)
    if not count:
        raise Failure(f"pin {options.pin} has no delay tables")
    Path(options.out).write_text(text[:start] + changed + text[end:])
    say(f"{count} delay tables of {options.pin} shortened by {options.by} ns into {options.out}")


# Compare the view with the flat strip

def read_session(folder, level, mode, corner):
    path = Path(folder) / "boundary.tsv"
    if not path.is_file() or path.stat().st_size == 0:
        raise Failure(f"{level} {mode} {corner}: no report {path}")
    ports = {}
    pairs = {}
    header = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        where = f"{path}:{number}"
        words = line.split("\t") if "\t" in line else line.split(" ", 1)
        if words[0] == "port" and len(words) == 7:
            _, name, direction, setup, setup_end, hold, hold_end = words
            ports[name] = (direction, slack(setup, where), setup_end, slack(hold, where), hold_end)
            if held(ports[name][1]) != held(ports[name][3]):
                raise Failure(f"{where}: port {name} is held for one check only")
        elif words[0] == "pair" and len(words) == 5:
            _, side, start, end, value = words
            pairs[(side, start, end)] = slack(value, where)
            if not timed(pairs[(side, start, end)]):
                raise Failure(f"{where}: path from {start} to {end} without slack")
        elif words[0] in ("level", "mode", "corner", "constraints", "seconds") and len(words) == 2:
            header[words[0]] = words[1]
        else:
            raise Failure(f"{where}: line not understood: {line}")
    for key, wanted in (("level", level), ("mode", mode), ("corner", corner)):
        if header.get(key) != wanted:
            raise Failure(f"{path}: {key} is {header.get(key)}, not {wanted}")
    if "seconds" not in header:
        raise Failure(f"{path}: cut short, no closing line")
    if not ports:
        raise Failure(f"{path}: no ports")
    return ports, pairs


def compare(options):
    if len(options.view) != len(options.flat) or len(options.view) != len(options.session):
        raise Failure("give one view folder and one flat folder for each session")
    groups_of_level, flat_level, flat_name = LEVELS[options.level]
    tolerance = options.tolerance
    problems = []
    rows = []
    pair_lines = []
    differences = {}
    for name, view_folder, flat_folder in zip(options.session, options.view, options.flat):
        mode, corner = name.split("_")
        view_ports, view_pairs = read_session(view_folder, "view", mode, corner)
        flat_ports, flat_pairs = read_session(flat_folder, flat_level, mode, corner)
        say(f"{name}: {len(view_ports)} ports in the view, {len(flat_ports)} in {flat_name}")

        # Ports on one side only
        for port in sorted(set(view_ports) ^ set(flat_ports)):
            problems.append(f"{name}: port {port} only in {'the view' if port in view_ports else flat_name}")

        # Differences by group and check
        groups = {}
        for port in sorted(set(view_ports) & set(flat_ports)):
            groups.setdefault(group_of(port, groups_of_level), []).append(port)
        for group, _, constant in groups_of_level:
            if group not in groups:
                problems.append(f"{name}: no port of group {group}")
                continue

            # Ports held by case analysis
            for port in groups[group]:
                view = view_ports[port][1]
                flat = flat_ports[port][1]
                if view != flat and (held(view) or held(flat)):
                    problems.append(f"{name}: {group}: {port} is {view if held(view) else 'timed'} in the view "
                                    f"and {flat if held(flat) else 'timed'} in {flat_name}")
                elif constant and not held(flat):
                    problems.append(f"{name}: {group}: {port} is not held by case analysis")
            if constant:
                values = sorted({str(view_ports[port][1]) for port in groups[group]})
                rows.append([mode, corner, group, "both", "held", ", ".join(values), ", ".join(values),
                             "-", "-", "-", "-"])
                continue

            for check, index in CHECKS:
                found = []
                view_worst = flat_worst = math.inf
                for port in groups[group]:
                    view = view_ports[port][1 + 2 * index]
                    flat = flat_ports[port][1 + 2 * index]
                    flat_end = flat_ports[port][2 + 2 * index]
                    if held(view) or held(flat):
                        continue
                    view_worst = min(view_worst, view)
                    flat_worst = min(flat_worst, flat)
                    if math.isfinite(view) != math.isfinite(flat):
                        side = "view" if math.isfinite(view) else flat_name[4:]
                        problems.append(f"{name}: {group} {check}: {port} is timed only in the {side} "
                                        f"(view {show(view)}, flat {show(flat)})")
                        continue
                    if not math.isfinite(view):
                        continue
                    found.append((view - flat, port))
                    if view - flat > tolerance:
                        problems.append(f"{name}: {group} {check}: {port} view {view:+.3f} ns against flat "
                                        f"{flat:+.3f} ns, {(view - flat) * 1000:+.0f} ps optimistic (flat path {flat_end})")
                if not found and check == "setup":
                    problems.append(f"{name}: {group} {check}: no port timed")
                row = [mode, corner, group, check, str(len(found)) if found else "none", show(flat_worst), show(view_worst)]
                if found:
                    most, least = max(found), min(found)
                    row += [f"{most[0] * 1000:+.0f}", most[1], f"{least[0] * 1000:+.0f}", least[1]]
                    for difference, port in found:
                        differences.setdefault((group, check), []).append((difference, port, name))
                else:
                    row += ["-", "-", "-", "-"]
                rows.append(row)

        # Paths from port to port
        for key in sorted(set(view_pairs) | set(flat_pairs)):
            side, start, end = key
            view = view_pairs.get(key)
            flat = flat_pairs.get(key)
            pair_lines.append([mode, corner, "setup" if side == "max" else "hold", start, end, show(flat), show(view)])
            if view is None or flat is None:
                problems.append(f"{name}: path from {start} to {end} only in {'the view' if flat is None else flat_name}")
            elif view - flat > tolerance:
                problems.append(f"{name}: path from {start} to {end} view {view:+.3f} against flat {flat:+.3f}")

    # Report
    if options.level == "strip":
        lines = ["Strip Liberty against flat timing", "",
                 "Slack at each port in ns: view is the strip's Liberty with the hand-off constraints, flat the",
                 "routed top with the slices' netlists and parasitics under the same constraints. Differences",
                 "are view minus flat in ps, port by port: positive where the view is optimistic.",
                 f"Tolerance {tolerance * 1000:.0f} ps.", ""]
    else:
        lines = ["Slice Liberty against flat timing", "",
                 "Slack at each port in ns: view is the slice's Liberty of the corner with the slice's constraints",
                 "of the mode, flat the slice's routed netlist and parasitics under the same constraints, each",
                 "port delay a number. Differences are view minus flat in ps, port by port: positive where the",
                 f"view is optimistic. Tolerance {tolerance * 1000:.0f} ps.", ""]
    lines += table(["mode", "corner", "group", "check", "timed", "flat worst", "view worst",
                    "most optimistic", "port", "most pessimistic", "port"], rows)
    lines += ["", "Paths from port to port", ""]
    lines += table(["mode", "corner", "check", "from", "to", "flat", "view"], pair_lines) if pair_lines else \
        [f"none in the view or in {flat_name}"]
    lines += ["", "Largest differences over every mode and corner (ps)", ""]
    summary = []
    for group, _, _ in groups_of_level:
        for check, _ in CHECKS:
            found = differences.get((group, check))
            if found:
                most, least = max(found), min(found)
                summary.append([group, check, f"{most[0] * 1000:+.0f}", f"{most[1]} {most[2]}",
                                f"{least[0] * 1000:+.0f}", f"{least[1]} {least[2]}"])
    lines += table(["group", "check", "most optimistic", "where", "most pessimistic", "where"], summary)
    lines += ["", f"{len(problems)} problems"] + problems[:200]
    if len(problems) > 200:
        lines.append(f"and {len(problems) - 200} more")
    verdict = "FAIL" if problems else "PASS"
    lines += ["", f"liberty check: {verdict}"]
    Path(options.out).write_text("\n".join(lines) + "\n")
    for problem in problems[:20]:
        say(f"FAIL {problem}")
    if len(problems) > 20:
        say(f"FAIL and {len(problems) - 20} more, see {options.out}")
    say(f"{verdict}: {len(options.session)} sessions, {len(problems)} problems, report in {options.out}")
    return 1 if problems else 0


def main():
    parser = argparse.ArgumentParser(description="compare the strip's Liberty with flat timing at its ports")
    commands = parser.add_subparsers(dest="action", required=True)
    wrapper = commands.add_parser("wrapper", help="write a netlist that holds one instance of the view")
    wrapper.add_argument("--lib", required=True)
    wrapper.add_argument("--cell", required=True)
    wrapper.add_argument("--design", required=True)
    wrapper.add_argument("--out", required=True)
    bad = commands.add_parser("doctor", help="copy a view with one output's arcs shortened")
    bad.add_argument("--lib", required=True)
    bad.add_argument("--pin", required=True)
    bad.add_argument("--by", type=float, required=True)
    bad.add_argument("--out", required=True)
    check = commands.add_parser("compare", help="compare port slack of the view and the flat strip")
    check.add_argument("--session", nargs="+", required=True, help="MODE_CORNER of each session")
    check.add_argument("--view", nargs="+", required=True)
    check.add_argument("--flat", nargs="+", required=True)
    check.add_argument("--tolerance", type=float, required=True, help="ns the view may be optimistic")
    check.add_argument("--level", choices=sorted(LEVELS), default="strip", help="whose view and ports")
    check.add_argument("--out", required=True)
    options = parser.parse_args()
    try:
        return {"wrapper": write_wrapper, "doctor": doctor, "compare": compare}[options.action](options) or 0
    except Failure as failure:
        say(f"FAIL, {failure}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
