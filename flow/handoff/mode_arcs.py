#!/usr/bin/env python3
# Arcs of a second mode in a timing view, under a condition on a mode pin

# A view is written in one mode, but the level that reads it times every
# mode with that one view. Where a pin's arcs differ in the second mode's
# view, the pin keeps the first mode's arcs with `when : "!PIN"` and gains
# the second mode's with `when : "PIN"`, so that the reader's case analysis
# on the mode pin picks the arcs of the mode that it times. Pins whose arcs
# agree to within the tolerance keep the first view's arcs alone.

import argparse
import re
import sys
from pathlib import Path

PIN = re.compile(r'^    pin\("([^"]+)"\) \{\n', re.M)


def fail(text):
    raise SystemExit(f"mode arcs: FAIL: {text}")


def pins(text, where):
    """Each pin's group in a one-cell Liberty: name to (start, end)."""
    found = {}
    for match in PIN.finditer(text):
        name = match.group(1)
        end = text.find("\n    }\n", match.start())
        if end < 0:
            fail(f"pin {name} of {where} does not end")
        if name in found:
            fail(f"{where} has more than one pin {name}")
        found[name] = (match.start(), end + len("\n    }"))
    if not found:
        fail(f"{where} has no pins")
    return found


def split(group):
    """A pin group's own lines and its timing groups."""
    first = group.find("      timing()")
    if first < 0:
        return group, []
    head = group[:first]
    arcs = []
    for match in re.finditer(r"^      timing\(\) \{\n.*?^      \}\n?", group[first:] + "\n", re.M | re.S):
        arcs.append(match.group(0).rstrip("\n"))
    rest = re.sub(r"^      timing\(\) \{\n.*?^      \}\n?", "", group[first:] + "\n", flags=re.M | re.S)
    if rest.strip() not in ("}", ""):
        fail(f"text after the arcs of a pin: {rest.strip()[:80]}")
    return head, arcs


def key(arc):
    """What an arc times, without its tables: related pin, type and sense."""
    fields = re.findall(r"^        (related_pin|timing_type|timing_sense) : ([^;]+);", arc, re.M)
    return tuple(sorted(fields))


def templates_of(text):
    """Each table template's index lists."""
    found = {}
    for match in re.finditer(r"^  lu_table_template\((\w+)\) \{\n(.*?)^  \}\n", text, re.M | re.S):
        found[match.group(1)] = [[float(value) for value in index.split(",")]
                                 for index in re.findall(r'index_\d\("([^"]*)"\)', match.group(2))]
    return found


def tables(arc, templates):
    """An arc's tables by name: their index lists and rows of values."""
    found = {}
    for match in re.finditer(r"^        (\w+)\((\w+)\) \{\n(.*?)^        \}", arc, re.M | re.S):
        name, template, body = match.groups()
        indexes = [[float(value) for value in index.split(",")] for index in re.findall(r'index_\d\("([^"]*)"\)', body)]
        if not indexes and template == "scalar":
            indexes = [[0.0]]
        elif not indexes:
            if template not in templates:
                fail(f"no template {template}")
            indexes = templates[template]
        values = re.search(r"values\((.*?)\);", body, re.S)
        if not values:
            fail(f"table {name} has no values")
        rows = [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]*)"', values.group(1))]
        found[name] = (indexes, rows)
    return found


def look_up(indexes, rows, point):
    """A table's value at a point inside its index range, linear in each index."""
    def between(index, value):
        if len(index) == 1:
            return 0, 0, 0.0
        for number in range(len(index) - 1):
            if index[number] <= value <= index[number + 1]:
                return number, number + 1, (value - index[number]) / (index[number + 1] - index[number])
        return None
    if len(indexes) == 1:
        found = between(indexes[0], point[0])
        if found is None:
            return None
        low, high, share = found
        values = rows[0] if len(rows) == 1 else [row[0] for row in rows]
        return values[low] + share * (values[high] - values[low])
    first = between(indexes[0], point[0])
    second = between(indexes[1], point[1])
    if first is None or second is None:
        return None
    (low, high, share), (left, right, part) = first, second
    near = rows[low][left] + part * (rows[low][right] - rows[low][left])
    far = rows[high][left] + part * (rows[high][right] - rows[high][left])
    return near + share * (far - near)


def table_difference(one, other):
    """Largest difference of two tables at each other's index points within range."""
    largest = 0.0
    for (indexes, rows), (other_indexes, other_rows) in ((one, other), (other, one)):
        if len(indexes) != len(other_indexes):
            return None
        points = [[value] for value in indexes[0]] if len(indexes) == 1 else \
            [[first, second] for first in indexes[0] for second in indexes[1]]
        for point in points:
            here = look_up(indexes, rows, point)
            there = look_up(other_indexes, other_rows, point)
            if here is not None and there is not None:
                largest = max(largest, abs(here - there))
    return largest


def largest_difference(first, second, first_templates, second_templates):
    """Largest difference of two arc lists' tables, or None where they time other things."""
    if len(first) != len(second):
        return None
    largest = 0.0
    for one, other in zip(sorted(first, key=key), sorted(second, key=key)):
        if key(one) != key(other):
            return None
        one_tables = tables(one, first_templates)
        other_tables = tables(other, second_templates)
        if set(one_tables) != set(other_tables):
            return None
        for name in one_tables:
            difference = table_difference(one_tables[name], other_tables[name])
            if difference is None:
                return None
            largest = max(largest, difference)
    return largest


def conditioned(arc, condition):
    if re.search(r"^        when : ", arc, re.M):
        fail(f"an arc already has a condition: {arc[:120]}")
    return re.sub(r"^(        related_pin : [^\n]*\n)", rf'\1        when : "{condition}";\n', arc, count=1, flags=re.M)


def main():
    parser = argparse.ArgumentParser(description="add a second mode's arcs to a view under a condition on a pin")
    parser.add_argument("--view", required=True, help="view of the first mode, whose arcs hold where the pin is 0")
    parser.add_argument("--mode-view", required=True, help="view of the second mode, where the pin is 1")
    parser.add_argument("--pin", required=True, help="input that selects the mode")
    parser.add_argument("--prefix", default="mode_", help="prefix of the second view's table templates")
    parser.add_argument("--tolerance", type=float, default=0.001, help="ns within which arcs agree")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()
    view = Path(options.view).read_text()
    other = Path(options.mode_view).read_text()
    view_pins = pins(view, options.view)
    other_pins = pins(other, options.mode_view)
    if set(view_pins) != set(other_pins):
        fail(f"the views list other pins: {sorted(set(view_pins) ^ set(other_pins))[:10]}")
    if options.pin not in view_pins:
        fail(f"no pin {options.pin} in {options.view}")
    templates = {match.group(1): match.group(0) for match in re.finditer(
        r"^  lu_table_template\((\w+)\) \{\n.*?^  \}\n", other, re.M | re.S)}
    view_indexes = templates_of(view)
    other_indexes = templates_of(other)

    # Pins whose arcs differ
    changed = []
    used = set()
    agreeing = 0
    largest = 0.0
    for name in sorted(view_pins, key=lambda pin: view_pins[pin][0], reverse=True):
        start, end = view_pins[name]
        head, arcs = split(view[start:end])
        other_start, other_end = other_pins[name]
        other_head, other_arcs = split(other[other_start:other_end])
        if re.sub(r"max_transition : [^;]+;", "", head) != re.sub(r"max_transition : [^;]+;", "", other_head):
            fail(f"pin {name} differs outside its arcs")
        difference = largest_difference(arcs, other_arcs, view_indexes, other_indexes)
        if difference is not None and difference <= options.tolerance:
            agreeing += 1
            largest = max(largest, difference)
            continue
        if name == options.pin:
            fail(f"the mode pin {name} has arcs that differ by mode")
        renamed = []
        for arc in other_arcs:
            for template in set(re.findall(r"\((\w+)\) \{", arc)) & set(templates):
                used.add(template)
                arc = re.sub(rf"\({template}\) \{{", f"({options.prefix}{template}) {{", arc)
            renamed.append(conditioned(arc, options.pin))
        group = head + "\n".join([conditioned(arc, "!" + options.pin) for arc in arcs] + renamed) + "\n    }"
        view = view[:start] + group + view[end:]
        changed.append(name)
        print(f"mode arcs: {name}: {len(arcs)} arcs where {options.pin} is 0, {len(other_arcs)} where it is 1"
              + ("" if difference is None else f", up to {difference * 1000:.1f} ps apart"))

    # Put the second view's templates ahead of the cell
    cell = view.find("\n  cell (")
    if cell < 0:
        fail(f"no cell in {options.view}")
    added = "".join(templates[name].replace(f"({name})", f"({options.prefix}{name})") for name in sorted(used))
    view = view[:cell + 1] + added + view[cell + 1:]
    if changed:
        note = f"{' '.join(sorted(changed))}: arcs of each mode under a condition on {options.pin}"
        view, count = re.subn(r'^  comment : "([^"]*)";', lambda match: f'  comment : "{match.group(1)}; {note}";',
                              view, count=1, flags=re.M)
        if count != 1:
            fail(f"no comment line in {options.view}")
    Path(options.out).write_text(view)
    print(f"mode arcs: {len(changed)} pins with arcs of both modes, {agreeing} pins agree within "
          f"{largest * 1000:.1f} ps, {len(used)} templates, into {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
