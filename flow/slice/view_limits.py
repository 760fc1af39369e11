#!/usr/bin/env python3
"""Give a slice timing view the output load limits of another corner's view.

The kit's cell libraries give every cell the same load limit
(max_capacitance) at the slow, typical and fast corners. The typical
corner's view, written in a session of its own, came out with 0.3 pF, the
library's default, on 192 of its 315 outputs whose drivers allow 0.6 to
2.4 pF, while the slow and fast views give the drivers' own limits. This
copies each output pin's limit from the reference view (the slow one) into
the target view, and fails where the two views don't list the same pins.

Usage: view_limits.py REFERENCE.lib TARGET.lib OUT.lib
"""

import re
import sys

PIN = re.compile(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{')
LIMIT = re.compile(r'^(\s*max_capacitance\s*:\s*)([0-9.eE+-]+)(\s*;.*)$')


def limits(lines):
    """Each pin's max_capacitance, by pin name, and the line that holds it."""
    found = {}
    pin = None
    for number, line in enumerate(lines):
        match = PIN.match(line)
        if match:
            pin = match.group(1)
            continue
        match = LIMIT.match(line)
        if match and pin is not None:
            if pin in found:
                raise SystemExit(f"view_limits: pin {pin} has two load limits")
            found[pin] = (float(match.group(2)), number)
    return found


def main(argv):
    if len(argv) != 4:
        raise SystemExit(__doc__)
    reference_path, target_path, out_path = argv[1:]
    with open(reference_path) as handle:
        reference = limits(handle.read().splitlines())
    with open(target_path) as handle:
        lines = handle.read().splitlines()
    target = limits(lines)
    if not reference or not target:
        raise SystemExit(f"view_limits: no load limits read from {reference_path if not reference else target_path}")
    if set(reference) != set(target):
        missing = sorted(set(reference) ^ set(target))
        raise SystemExit(f"view_limits: the views differ in their limited pins: {', '.join(missing[:10])}")
    changed = 0
    for pin, (value, number) in target.items():
        new = reference[pin][0]
        if new != value:
            match = LIMIT.match(lines[number])
            lines[number] = f"{match.group(1)}{new:.5f}{match.group(3)}"
            changed += 1
    with open(out_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"view_limits: {changed} of {len(target)} output load limits taken from {reference_path}")


if __name__ == "__main__":
    main(sys.argv)
