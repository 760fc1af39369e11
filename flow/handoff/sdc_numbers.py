#!/usr/bin/env python3
# Constraints of the strip or the slice with every port delay as a number

# The project's constraints set port delays against the mean clock arrival
# at the registers, by a reference pin inside the strip. Here each delay is
# moved to the clock edge at the strip's clock port by that pin's clock
# arrival, as the timer takes it: the late arrival for -max and the early
# one for -min, added for an input and taken off for an output.

import argparse
import re
import sys
from pathlib import Path

COMMANDS = {"current_design", "create_clock", "create_generated_clock", "set_clock_uncertainty",
            "set_propagated_clock", "set_clock_groups", "set_max_delay", "set_min_delay", "set_false_path",
            "set_multicycle_path", "set_load", "set_driving_cell", "set_input_transition", "set_input_delay",
            "set_output_delay", "set_case_analysis", "set_timing_derate", "set_max_transition",
            "set_max_capacitance", "set_max_fanout", "set_disable_timing"}
REFERENCE = re.compile(r"\s-reference_pin\s+\[get_pins\s+\{([^}]*)\}\]")
CLOCK = re.compile(r"-clock\s+\[get_clocks\s+\{([^}]*)\}\]")


def statements(text):
    """Commands of a written SDC file, continuation lines joined."""
    joined = re.sub(r"\\\n\s*", " ", text)
    return [line.strip() for line in joined.splitlines() if line.strip() and not line.strip().startswith("#")]


def main():
    parser = argparse.ArgumentParser(description="resolve port delays against the mean clock arrival to numbers")
    parser.add_argument("--sdc", required=True, help="constraints as the timer wrote them")
    parser.add_argument("--arrival", required=True, help="each clock's mean arrival at the registers, ns")
    parser.add_argument("--reference", required=True, help="early and late clock arrival at each reference pin, ns")
    parser.add_argument("--source", required=True, help="the project's constraint file, named in the header")
    parser.add_argument("--mode", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--level", default="strip", help="strip or slice, named in the header")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    arrival = {}
    for line in Path(options.arrival).read_text().splitlines():
        if line.strip():
            clock, value = line.split("\t")
            arrival[clock] = float(value)
    if not arrival:
        print(f"sdc numbers: FAIL: {options.arrival} names no clock")
        return 1
    reference = {}
    for line in Path(options.reference).read_text().splitlines():
        if line.strip():
            pin, early, late = line.split("\t")
            reference[pin] = {"-min": float(early), "-max": float(late)}

    out = []
    moved = 0
    for statement in statements(Path(options.sdc).read_text()):
        command = statement.split()[0]
        if command not in COMMANDS:
            print(f"sdc numbers: FAIL: {command} is not read here: {statement}")
            return 1
        pin = REFERENCE.search(statement)
        if command in ("set_input_delay", "set_output_delay") and pin:
            words = statement.split()
            sides = [side for side in ("-min", "-max") if side in words]
            if pin.group(1) not in reference or len(sides) != 1:
                print(f"sdc numbers: FAIL: no arrival or no single side for: {statement}")
                return 1
            shift = reference[pin.group(1)][sides[0]]
            words[1] = f"{float(words[1]) + (shift if command == 'set_input_delay' else -shift):.4f}"
            statement = REFERENCE.sub("", " ".join(words))
            moved += 1
        if re.search(r"reference_pin|\bsource\b|/opt/|\$", statement):
            print(f"sdc numbers: FAIL: left unresolved: {statement}")
            return 1
        out.append(statement)

    means = ", ".join(f"{clock} {value:.3f} ns" for clock, value in sorted(arrival.items()))
    header = [
        f"# ESTEEM-CEM {options.level} constraints, {options.mode} mode, {options.corner} corner",
        f"# Written by flow/handoff/sdc_numbers.py from {options.source} as the timer read it on the routed {options.level}.",
        f"# Port delays count from the clock edge at the {options.level}'s clock port. Each is the budget of the",
        f"# constraints, which counts from the mean clock arrival at the {options.level}'s registers, moved by the",
        "# clock arrival at the register nearest that mean, late for -max and early for -min, added for",
        f"# inputs and taken off for outputs. Mean arrival at this corner: {means}.",
        "",
    ]
    Path(options.out).write_text("\n".join(header + out) + "\n")
    pins = ", ".join(f"{pin} {value['-min']:.3f}/{value['-max']:.3f} ns" for pin, value in reference.items())
    print(f"sdc numbers: {len(out)} commands, {moved} port delays moved by the arrival at {pins}, "
          f"written to {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
