#!/usr/bin/env python3
# SRAM clock power with the enables as the controllers drive them

import argparse
import itertools
import re
import sys
from pathlib import Path

# The timer weighs each state of a macro's clock pin by the product of its
# enables' duties, as if they switched independently. In memory BIST they
# switch together (every enabled cycle is exactly one read or one write), so
# each clock edge is counted here with the state that the pins hold at it.


class CheckError(Exception):
    pass


def say(text):
    print(f"sram: {text}", flush=True)


# Liberty

def groups(text, keyword):
    """Bodies of every group 'keyword (name) { ... }' in text, with their names."""
    found = []
    for match in re.finditer(rf"\b{keyword}\s*\(\s*\"?([^\"\)]*)\"?\s*\)\s*\{{", text):
        depth = 1
        index = match.end()
        while depth and index < len(text):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        if depth:
            raise CheckError(f"group {keyword}({match.group(1)}) is not closed")
        found.append((match.group(1).strip(), text[match.end():index - 1]))
    return found


def top_level(body):
    """The text of a group body without its nested groups."""
    out = []
    depth = 0
    for char in body:
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif depth == 0:
            out.append(char)
    return "".join(out)


def scalar(body, name, where):
    values = [group for key, group in groups(body, name)]
    if len(values) != 1:
        raise CheckError(f"{where}: {len(values)} {name} tables")
    match = re.search(r"values\s*\(\s*\"?\s*([0-9.eE+-]+)\s*\"?\s*\)", values[0])
    if not match or re.search(r"index_1", values[0]):
        raise CheckError(f"{where}: {name} is not a scalar")
    return float(match.group(1))


def read_liberty(path):
    """Cells with their bus widths and their clock pins' powers by state, in joules."""
    text = re.sub(r"/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    units = {}
    for key in ("voltage_unit", "capacitive_load_unit"):
        match = re.search(rf"{key}\s*(?::\s*\"?([0-9.]*)\s*(\w+)\"?|\(\s*([0-9.]+)\s*,\s*(\w+)\s*\))", text)
        if not match:
            raise CheckError(f"{path}: no {key}")
        number = match.group(1) or match.group(3) or "1"
        unit = (match.group(2) or match.group(4)).lower()
        scale = {"v": 1.0, "mv": 1e-3, "pf": 1e-12, "ff": 1e-15, "nf": 1e-9}.get(unit)
        if scale is None:
            raise CheckError(f"{path}: {key} in {unit} is not understood")
        units[key] = float(number or 1) * scale
    energy = units["voltage_unit"] * units["capacitive_load_unit"]
    widths = {}
    for name, body in groups(text, "type"):
        match = re.search(r"bit_width\s*:\s*(\d+)", body)
        if match:
            widths[name] = int(match.group(1))
    cells = {}
    for cell_name, cell_body in groups(text, "cell"):
        buses = {}
        for bus_name, bus_body in groups(cell_body, "bus"):
            match = re.search(r"bus_type\s*:\s*\"?(\w+)", bus_body)
            if not match or match.group(1) not in widths:
                raise CheckError(f"{path}: bus {bus_name} of {cell_name} has no known width")
            buses[bus_name] = widths[match.group(1)]
        clocks = {}
        for pin_name, pin_body in groups(cell_body, "pin"):
            if not re.search(r"clock\s*:\s*\"?true", top_level(pin_body)):
                continue
            states = []
            for _, power_body in groups(pin_body, "internal_power"):
                where = f"{path}: {cell_name}/{pin_name}"
                match = re.search(r"when\s*:\s*\"([^\"]*)\"", power_body)
                rise = scalar(power_body, "rise_power", where) * energy
                fall = scalar(power_body, "fall_power", where) * energy
                states.append((match.group(1).strip() if match else "", rise, fall))
            if states:
                clocks[pin_name] = states
        if clocks:
            cells[cell_name] = {"buses": buses, "clocks": clocks}
    return cells


TOKEN = re.compile(r"\s*(?:([A-Za-z_]\w*)|([!&|()]))")


def condition(text):
    """A Liberty 'when' expression as a function of the pin values, with its pins."""
    if not text:
        return (lambda values: True), []
    pins = []
    parts = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            raise CheckError(f"'when' expression not understood: {text}")
        position = match.end()
        if match.group(1):
            if match.group(1) not in pins:
                pins.append(match.group(1))
            parts.append(f"values[{match.group(1)!r}]")
        else:
            parts.append({"!": " not ", "&": " and ", "|": " or ", "(": "(", ")": ")"}[match.group(2)])
    code = compile("".join(parts).strip(), "<when>", "eval")
    return (lambda values: bool(eval(code, {}, {"values": values}))), pins


# Value change dump

def read_header(handle):
    """Time unit in seconds, and each scope's variables: name to (code, width)."""
    unit = None
    scopes = {}
    path = []
    text = []
    for raw in handle:
        line = raw.strip()
        text.append(line)
        if line.startswith("$enddefinitions"):
            break
        if not line.endswith("$end"):
            continue
        words = " ".join(text).split()
        text = []
        if words[0] == "$timescale":
            match = re.match(r"(\d+)\s*(s|ms|us|ns|ps|fs)$", "".join(words[1:-1]))
            if not match:
                raise CheckError(f"time scale not understood: {' '.join(words)}")
            unit = int(match.group(1)) * {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12,
                                          "fs": 1e-15}[match.group(2)]
        elif words[0] == "$scope":
            path.append(words[2])
        elif words[0] == "$upscope":
            path.pop()
        elif words[0] == "$var":
            scopes.setdefault("/".join(path), {})[words[4]] = (words[3], int(words[2]))
    else:
        raise CheckError("the dump ends before its definitions do")
    if unit is None:
        raise CheckError("the dump has no time scale")
    return unit, scopes


def find_memories(scopes, scope, cells):
    """SRAM model instances just below a scope, each matched to one Liberty cell."""
    memories = []
    prefix = scope + "/"
    for name, variables in scopes.items():
        if not name.startswith(prefix) or "/" in name[len(prefix):]:
            continue
        if not any(pin in variables for cell in cells.values() for pin in cell["clocks"]):
            continue
        matches = []
        for cell_name, cell in cells.items():
            needed = set(cell["clocks"])
            for states in cell["clocks"].values():
                for when, _, _ in states:
                    needed.update(condition(when)[1])
            if not needed <= set(variables):
                continue
            if all(bus in variables and variables[bus][1] == width for bus, width in cell["buses"].items()):
                matches.append(cell_name)
        if len(matches) != 1:
            raise CheckError(f"{name} matches {len(matches)} SRAM cells ({', '.join(matches) or 'none'})")
        memories.append((name[len(prefix):], matches[0]))
    return sorted(memories)


def count_edges(handle, watched):
    """Clock edges of each watched clock, by the values its state pins hold at the edge.

    Pins that change at the edge's own time stamp count with the value they
    held before it, as a register's output does.
    """
    values = {code: None for code in watched["all"]}
    counts = {(clock, pins): {} for clock, groups_of_pins in watched["clocks"].items() for pins in groups_of_pins}
    first = last = None
    pending = {}

    def settle():
        for code, value in pending.items():
            old = values[code]
            if code in watched["clocks"] and old is not None and old != value and value in "01" and old in "01":
                for pins in watched["clocks"][code]:
                    key = ("rise" if value == "1" else "fall", tuple(values[pin] for pin in pins))
                    counts[(code, pins)][key] = counts[(code, pins)].get(key, 0) + 1
        for code, value in pending.items():
            values[code] = value
        pending.clear()

    for raw in handle:
        head = raw[:1]
        if head == "#":
            settle()
            stamp = int(raw[1:])
            if first is None:
                first = stamp
            last = stamp
        elif head in "01xzXZ":
            code = raw[1:].rstrip("\n")
            if code in values:
                pending[code] = head.lower()
        elif head in "bBrR":
            pass
    settle()
    if first is None or last is None or last <= first:
        raise CheckError("the dump has no time span")
    return counts, first, last


def independent(when, duties):
    """Probability of a state with each pin taken as an independent signal."""
    check, pins = condition(when)
    total = 0.0
    for bits in itertools.product((0, 1), repeat=len(pins)):
        values = dict(zip(pins, bits))
        if check(values):
            weight = 1.0
            for pin, bit in values.items():
                weight *= duties[pin] if bit else 1.0 - duties[pin]
            total += weight
    return total


def duties_of(path, codes):
    """Share of the dump's span that each signal spends high."""
    high = {code: 0 for code in codes}
    since = {code: None for code in codes}
    state = {code: None for code in codes}
    first = last = None
    with open(path, errors="replace") as handle:
        for raw in handle:
            if raw.startswith("$enddefinitions"):
                break
        for raw in handle:
            head = raw[:1]
            if head == "#":
                last = int(raw[1:])
                if first is None:
                    first = last
            elif head in "01xzXZ":
                code = raw[1:].rstrip("\n")
                if code in state:
                    if state[code] == "1":
                        high[code] += last - since[code]
                    state[code] = head
                    since[code] = last
    for code in codes:
        if state[code] == "1":
            high[code] += last - since[code]
    span = last - first
    return {code: high[code] / span for code in codes}


def main():
    parser = argparse.ArgumentParser(description="SRAM clock power from the states at each clock edge")
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--scopes", nargs="+", required=True, help="scopes whose SRAMs are counted, a/b/c")
    parser.add_argument("--liberty", nargs="+", required=True, help="the SRAMs' Liberty files")
    parser.add_argument("--out", required=True, help="table of each SRAM clock pin's power")
    options = parser.parse_args()
    try:
        cells = {}
        for path in options.liberty:
            cells.update(read_liberty(path))
        if not cells:
            raise CheckError("no Liberty cell has a clock pin with internal power")
        say(f"{len(cells)} SRAM cells: {', '.join(sorted(cells))}")

        # Find the memories and the signals of their clock pins
        with open(options.vcd, errors="replace") as handle:
            unit, scopes = read_header(handle)
        memories = []
        for scope in options.scopes:
            found = find_memories(scopes, scope, cells)
            if not found:
                raise CheckError(f"no SRAM below {scope} in {options.vcd}")
            say(f"{scope}: {len(found)} SRAMs")
            memories += [(scope, name, cell) for name, cell in found]
        watched = {"clocks": {}, "all": set()}
        pins_of = {}
        for scope, name, cell in memories:
            variables = scopes[f"{scope}/{name}"]
            for clock, states in cells[cell]["clocks"].items():
                pins = sorted({pin for when, _, _ in states for pin in condition(when)[1]})
                code = variables[clock][0]
                codes = tuple(variables[pin][0] for pin in pins)
                watched["clocks"].setdefault(code, set()).add(codes)
                watched["all"].update((code,) + codes)
                pins_of[(scope, name, clock)] = (code, pins, codes)

        # Count the edges by state
        say(f"counting clock edges of {len(pins_of)} clock pins in {options.vcd}")
        with open(options.vcd, errors="replace") as handle:
            for raw in handle:
                if raw.startswith("$enddefinitions"):
                    break
            counts, first, last = count_edges(handle, watched)
        seconds = (last - first) * unit
        duties = duties_of(options.vcd, watched["all"])

        # Weigh each state with its energy
        rows = []
        totals = {}
        for scope, name, cell in memories:
            for clock, states in cells[cell]["clocks"].items():
                code, pins, codes = pins_of[(scope, name, clock)]
                driven = 0.0
                edges = 0
                for (edge, state), number in counts[(code, codes)].items():
                    if None in state or any(bit not in "01" for bit in state):
                        raise CheckError(f"{scope}/{name}/{clock}: {number} edges with an unknown state pin")
                    values = {pin: int(bit) for pin, bit in zip(pins, state)}
                    edges += number if edge == "rise" else 0
                    for when, rise, fall in states:
                        if condition(when)[0](values):
                            driven += number * (rise if edge == "rise" else fall)
                rate = sum(number for (edge, _), number in counts[(code, codes)].items()) / seconds
                pin_duties = {pin: duties[pin_code] for pin, pin_code in zip(pins, codes)}
                separate = sum(independent(when, pin_duties) * (rise + fall) / 2 * rate for when, rise, fall in states)
                rows.append([scope, name, cell, clock, str(edges), f"{driven / seconds:.6e}", f"{separate:.6e}"])
                entry = totals.setdefault((scope, name, cell), [0.0, 0.0])
                entry[0] += driven / seconds
                entry[1] += separate
        for (scope, name, cell), (driven, separate) in sorted(totals.items()):
            say(f"{scope}/{name} ({cell}): clock pins {driven * 1e3:.3f} mW as driven, "
                f"{separate * 1e3:.3f} mW with independent enables")
        for scope in options.scopes:
            driven = sum(value[0] for key, value in totals.items() if key[0] == scope)
            separate = sum(value[1] for key, value in totals.items() if key[0] == scope)
            say(f"{scope}: {driven * 1e3:.2f} mW as driven against {separate * 1e3:.2f} mW with independent "
                f"enables, over {seconds * 1e9:.1f} ns")
        target = Path(options.out)
        partial = target.with_name(target.name + ".partial")
        lines = ["scope\tinstance\tcell\tpin\trising_edges\tdriven_w\tindependent_w"]
        lines += ["\t".join(row) for row in rows]
        partial.write_text("\n".join(lines) + "\n")
        partial.rename(target)
        say(f"PASS, {len(rows)} clock pins of {len(memories)} SRAMs in {target}")
        return 0
    except (CheckError, OSError) as error:
        say(f"FAIL, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
