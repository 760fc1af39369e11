#!/usr/bin/env python3
# Pins of a timing view taken from its twin with ideal clocks

import argparse
import re
import sys
from pathlib import Path


def pin_group(text, pin, where):
    """Start and end of a pin's group in a one-cell Liberty."""
    start = text.find(f'    pin("{pin}") {{\n')
    if start < 0 or text.find(f'    pin("{pin}") {{\n', start + 1) >= 0:
        raise SystemExit(f"ideal ports: FAIL: {where} has {'no' if start < 0 else 'more than one'} pin {pin}")
    end = text.find("\n    }\n", start)
    if end < 0:
        raise SystemExit(f"ideal ports: FAIL: pin {pin} of {where} does not end")
    return start, end + len("\n    }")


def main():
    parser = argparse.ArgumentParser(description="replace pins of a timing view by those of its ideal-clock twin")
    parser.add_argument("--view", required=True)
    parser.add_argument("--ideal", required=True)
    parser.add_argument("--pins", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()
    view = Path(options.view).read_text()
    ideal = Path(options.ideal).read_text()

    # Templates of the ideal view, renamed so that they stand beside the view's own
    templates = {match.group(1): match.group(0) for match in re.finditer(
        r"^  lu_table_template\((\w+)\) \{\n.*?^  \}\n", ideal, re.M | re.S)}
    used = set()
    for pin in options.pins:
        start, end = pin_group(ideal, pin, options.ideal)
        group = ideal[start:end]
        view_start, view_end = pin_group(view, pin, options.view)
        old = view[view_start:view_end]

        # Keep the pin's own lines, change its arcs only
        head = group[:group.find("      timing()")] if "      timing()" in group else group
        old_head = old[:old.find("      timing()")] if "      timing()" in old else old
        if head != old_head:
            raise SystemExit(f"ideal ports: FAIL: pin {pin} differs outside its arcs")
        names = set(re.findall(r"\((\w+)\) \{", group)) & set(templates)
        used |= names
        for name in names:
            group = re.sub(rf"\({name}\) \{{", f"(ideal_{name}) {{", group)
        view = view[:view_start] + group + view[view_end:]
        print(f"ideal ports: {pin}: {group.count('timing()')} arcs from {options.ideal}, "
              f"{old.count('timing()')} before")

    # Put the templates ahead of the cell
    cell = view.find("\n  cell (")
    if cell < 0:
        raise SystemExit(f"ideal ports: FAIL: no cell in {options.view}")
    added = "".join(templates[name].replace(f"({name})", f"(ideal_{name})") for name in sorted(used))
    view = view[:cell + 1] + added + view[cell + 1:]
    note = f"{' '.join(options.pins)}: arcs from the view with ideal clocks, for bounds that ignore clock latency"
    view, count = re.subn(r'^  comment : "[^"]*";', f'  comment : "{note}";', view, count=1, flags=re.M)
    if count != 1:
        raise SystemExit(f"ideal ports: FAIL: no comment line in {options.view}")
    Path(options.out).write_text(view)
    print(f"ideal ports: {len(options.pins)} pins and {len(used)} templates into {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
