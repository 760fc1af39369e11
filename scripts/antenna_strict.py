#!/usr/bin/env python3
# Strict antenna check of a level's layout

import argparse
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import defaultdict
from pathlib import Path

from layout_files import read_def, read_lefs


class CheckError(Exception):
    pass


# Edits that turn the kit's deck into the strict one, each with the number
# of places it must change. A gate counts as protected on a layer only where
# a diode joins its net through that layer or a lower one, and every ratio
# is then judged against the limit without a diode.
DECK_EDITS = [
    ("diode flag always clear",
     r"area\(d\) > 0\.16 \? 1 : 0", "0", 1),
    ("diode layer in every layer step",
     r"\{ var =>", '{ "d" => diode, var =>', 1),
    ("no ratio where a diode is joined",
     r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : \g<0>", 1),
]

# Cumulative ratio of each rule's markers, by the layer in the rule's name
METAL_RATIOS = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3",
                "Metal4": "sum_m1_m4", "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1",
                "TopMetal2": "sum_m1_tm2"}
VIA_RATIOS = {"Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
              "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2"}
RATIO_TAGS = {}
for layer, tag in METAL_RATIOS.items():
    RATIO_TAGS[f"Ant.b_{layer}"] = tag
    RATIO_TAGS[f"Ant.e_{layer}"] = tag
for layer, tag in VIA_RATIOS.items():
    RATIO_TAGS[f"Ant.d_{layer}"] = tag
    RATIO_TAGS[f"Ant.f_{layer}"] = tag

# Every rule that a whole run of the deck reports, markers or none
EXPECTED_RULES = ["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"] + sorted(RATIO_TAGS)

# Layer order, for the lowest layer on which a gate goes over
LAYER_ORDER = list(METAL_RATIOS) + list(VIA_RATIOS)

# Last line that the deck logs, once every rule has run
LAST_STEP = "Executing rule Ant.i"


def make_deck(kit_deck, out):
    """Write the strict deck from the kit's, with its rule values beside it."""
    text = Path(kit_deck).read_text()
    for label, pattern, replacement, count in DECK_EDITS:
        text, made = re.subn(pattern, replacement, text)
        if made != count:
            raise CheckError(f"deck: '{label}' changed {made} places of {kit_deck}, expected {count}")

    # Point the rule values at the kit's folder, since the copy lies elsewhere
    folder = str(Path(kit_deck).resolve().parent)
    text, made = re.subn(r"^( *)script_dir = .*$", lambda match: f"{match.group(1)}script_dir = '{folder}'",
                         text, flags=re.M)
    if made != 1:
        raise CheckError(f"deck: the rule values' folder is set in {made} places of {kit_deck}, expected 1")

    # Keep an unchanged deck's time, so that make runs no level again
    if Path(out).is_file() and Path(out).read_text() == text:
        print(f"antenna: strict deck {out} is up to date")
        return
    Path(out).parent.mkdir(parents=True, exist_ok=True)
    partial = Path(f"{out}.partial")
    partial.write_text(text)
    partial.replace(out)
    print(f"antenna: strict deck written to {out}")


def read_report(path):
    """Rules with their limits, and markers with rule, cell, box and ratios, from a report."""
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"report {path} is missing")
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        raise CheckError(f"report {path} can't be read: {error}")
    if root.tag != "report-database":
        raise CheckError(f"{path} is not a marker database")

    limits = {}
    for category in root.iterfind("categories/category"):
        name = category.findtext("name", "").strip()
        numbers = re.findall(r"[0-9]+(?:\.[0-9]+)?", category.findtext("description", ""))
        limits[name] = float(numbers[-1]) if numbers else None
    missing = [rule for rule in EXPECTED_RULES if rule not in limits]
    if missing:
        raise CheckError(f"report {path} lacks rules {' '.join(missing)}, so the deck did not run whole")

    markers = []
    for number, item in enumerate(root.iterfind("items/item"), 1):
        rule = item.findtext("category", "").strip().strip("'")
        if rule not in limits:
            raise CheckError(f"marker {number} of {path} has the unknown rule '{rule}'")
        box = None
        ratios = {}
        for value in item.iterfind("values/value"):
            text = (value.text or "").strip()
            shape = re.match(r"^(polygon|box|edge-pair|edge|path): \((.*)\)$", text)
            tagged = re.match(r"^\[#(\w+)\] float: (-?[0-9.]+(?:e[-+]?[0-9]+)?|nan|inf)$", text)
            if shape:
                points = [float(word) for word in re.split(r"[,;/ ]+", shape.group(2)) if word]
                xs = points[0::2]
                ys = points[1::2]
                shape_box = (min(xs), min(ys), max(xs), max(ys))
                box = shape_box if box is None else (min(box[0], shape_box[0]), min(box[1], shape_box[1]),
                                                     max(box[2], shape_box[2]), max(box[3], shape_box[3]))
            elif tagged:
                ratios[tagged.group(1)] = float(tagged.group(2))
            else:
                raise CheckError(f"marker {number} of {path} ({rule}) has an unparsed value '{text}'")
        if box is None:
            raise CheckError(f"marker {number} of {path} ({rule}) has no shape")
        markers.append({"rule": rule, "cell": item.findtext("cell", "").strip(), "box": box,
                        "ratios": ratios})
    return limits, markers


def judge(limits, markers, allowance):
    """Each marker's ratio, limit and verdict; a marker without a ratio fails."""
    for marker in markers:
        rule = marker["rule"]
        tag = RATIO_TAGS.get(rule)
        marker["limit"] = limits[rule]
        marker["layer"] = rule.split("_", 1)[1] if "_" in rule else None
        marker["ratio"] = marker["ratios"].get(tag) if tag else None
        if tag and marker["ratio"] is None:
            raise CheckError(f"a marker of {rule} lacks its ratio {tag}")
        if marker["ratio"] is None or marker["limit"] is None:
            marker["fails"] = True
        else:
            marker["fails"] = not marker["ratio"] <= marker["limit"] * allowance
    return markers


class Layouts:
    """Instances and nets of a level and of its hardened blocks, to name a marker's net."""

    BUCKET_UM = 20.0

    def __init__(self, level_name, level_def, lefs, blocks):
        self.level_name = level_name
        self.sites, _, self.masters = read_lefs(lefs)
        self.pins = read_pin_shapes(lefs)
        self.designs = {}
        self.index = {}
        self.level = self.load(level_def)
        self.blocks = {name: self.load(path) for name, path in blocks.items()}

    def load(self, path):
        design = read_def(path)
        dbu = design["dbu"]
        index = defaultdict(list)
        for name, component in design["components"].items():
            master = self.masters.get(component["master"])
            if master is None or component["x"] is None:
                continue
            box = placed_box(component, master, dbu)
            for bx in range(int(box[0] // self.BUCKET_UM), int(box[2] // self.BUCKET_UM) + 1):
                for by in range(int(box[1] // self.BUCKET_UM), int(box[3] // self.BUCKET_UM) + 1):
                    index[(bx, by)].append((box, name))
        design["index"] = index
        design["net_of"] = {connection: net for net, connections in design["nets"].items()
                            for connection in connections}
        return design

    def net_at(self, x, y, design=None, prefix=""):
        """Net of the input pin nearest to a gate at (x, y), with the top net of a block's port."""
        design = design or self.level
        dbu = design["dbu"]
        hits = [(box, name) for box, name in design["index"].get((int(x // self.BUCKET_UM), int(y // self.BUCKET_UM)), [])
                if box[0] <= x <= box[2] and box[1] <= y <= box[3]]
        if not hits:
            return None
        box, name = min(hits, key=lambda hit: (hit[0][2] - hit[0][0]) * (hit[0][3] - hit[0][1]))
        component = design["components"][name]
        master_name = component["master"]
        if master_name in self.blocks:
            local_x, local_y = to_local(component, self.masters[master_name], x, y, dbu)
            inner = self.net_at(local_x, local_y, self.blocks[master_name], f"{prefix}{name}/")
            if inner and inner.get("port"):
                outer = design["net_of"].get((name, inner["port"]))
                inner["top_net"] = f"{prefix}{outer}" if outer else None
            return inner

        # Nearest input pin of a cell
        best = None
        for pin, direction in self.masters[master_name]["pins"].items():
            if direction != "INPUT":
                continue
            for shape in self.pins.get(master_name, {}).get(pin, []):
                px1, py1 = to_placed(component, self.masters[master_name], shape[0], shape[1], dbu)
                px2, py2 = to_placed(component, self.masters[master_name], shape[2], shape[3], dbu)
                dx = max(min(px1, px2) - x, 0.0, x - max(px1, px2))
                dy = max(min(py1, py2) - y, 0.0, y - max(py1, py2))
                distance = dx * dx + dy * dy
                if best is None or distance < best[0]:
                    best = (distance, pin)
        if best is None:
            return {"instance": f"{prefix}{name}", "master": master_name, "pin": None, "net": None}
        net = design["net_of"].get((name, best[1]))
        port = None
        if net is not None:
            ports = [pin for inst, pin in design["nets"][net] if inst == "PIN"]
            port = ports[0] if ports else None
        return {"instance": f"{prefix}{name}", "master": master_name, "pin": best[1],
                "net": f"{prefix}{net}" if net else None, "port": port}


def read_pin_shapes(paths):
    """Rectangles of every pin of every macro in LEF files."""
    shapes = defaultdict(lambda: defaultdict(list))
    for path in paths:
        macro = None
        pin = None
        for raw in Path(path).read_text().splitlines():
            words = raw.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "RECT" and pin:
                shapes[macro][pin].append(tuple(float(value) for value in words[1:5]))
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    return shapes


def placed_box(component, master, dbu):
    width, height = master["size"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    x = component["x"] / dbu
    y = component["y"] / dbu
    return (x, y, x + width, y + height)


def to_placed(component, master, px, py, dbu):
    """A point of a master as the component is placed (upright orientations only)."""
    width, height = master["size"]
    orient = component["orient"]
    if orient in ("FN", "S"):
        px = width - px
    if orient in ("FS", "S"):
        py = height - py
    return component["x"] / dbu + px, component["y"] / dbu + py


def to_local(component, master, x, y, dbu):
    """A placed point in the master's own frame (upright orientations only)."""
    width, height = master["size"]
    px = x - component["x"] / dbu
    py = y - component["y"] / dbu
    orient = component["orient"]
    if orient in ("FN", "S"):
        px = width - px
    if orient in ("FS", "S"):
        py = height - py
    return px, py


def order(marker):
    """Ratio, then the lower layer first among equal ratios."""
    return marker["ratio"], -LAYER_ORDER.index(marker["layer"])


def gate_places(markers):
    """Markers grouped by gate: worst ratio and the lowest layer over its limit."""
    places = {}
    for marker in markers:
        key = (marker["cell"], marker["box"])
        place = places.setdefault(key, {"cell": marker["cell"], "box": marker["box"], "markers": [],
                                        "worst": None, "fails": False})
        place["markers"].append(marker)
        place["fails"] = place["fails"] or marker["fails"]
        if marker["ratio"] is not None and (place["worst"] is None or order(marker) > order(place["worst"])):
            place["worst"] = marker
    for place in places.values():
        layers = [marker["layer"] for marker in place["markers"] if marker["layer"] in LAYER_ORDER]
        place["first_layer"] = min(layers, key=LAYER_ORDER.index) if layers else None
    return list(places.values())


def describe(place, layouts):
    x = (place["box"][0] + place["box"][2]) / 2
    y = (place["box"][1] + place["box"][3]) / 2
    worst = place["worst"]
    rules = sorted({marker["rule"] for marker in place["markers"]})
    if worst is None:
        text = f"({x:.2f}, {y:.2f}) in {place['cell']}: {' '.join(rules)}, no ratio in the report"
    else:
        text = (f"({x:.2f}, {y:.2f}) in {place['cell']}: worst ratio {worst['ratio']:.1f} up to {worst['layer']} "
                f"(limit {worst['limit']:g}), first over at {place['first_layer']}, {len(rules)} rules")
    if layouts is not None:
        found = None
        if place["cell"] == layouts.level_name:
            found = layouts.net_at(x, y)
        elif place["cell"] in layouts.blocks:
            found = layouts.net_at(x, y, layouts.blocks[place["cell"]], f"{place['cell']}:")
        if found is None:
            text += ", net not found"
        else:
            text += f", gate {found['instance']} ({found['master']}) pin {found['pin']} net {found['net']}"
            if found.get("top_net"):
                text += f" from top net {found['top_net']}"
    return text


def check(options):
    """Judge a report: print the worst ratios and every failing gate, and return the verdict."""
    limits, markers = read_report(options.report)
    judge(limits, markers, options.allowance)
    places = gate_places(markers)
    level = options.level

    layouts = None
    if options.def_file:
        blocks = dict(entry.split("=", 1) for entry in options.block)
        layouts = Layouts(level, options.def_file, options.lef, blocks)

    by_rule = defaultdict(int)
    for marker in markers:
        by_rule[marker["rule"]] += 1
    print(f"antenna: {level}: {len(markers)} markers at {len(places)} gates"
          + (" (" + ", ".join(f"{rule} {count}" for rule, count in sorted(by_rule.items())) + ")" if by_rule else ""))

    for family, table in (("metal", METAL_RATIOS), ("via", VIA_RATIOS)):
        judged = [marker for marker in markers if marker["layer"] in table and marker["ratio"] is not None]
        if judged:
            worst = max(judged, key=lambda marker: marker["ratio"])
            print(f"antenna: {level}: worst {family} ratio {worst['ratio']:.1f} ({worst['rule']}, limit "
                  f"{worst['limit']:g}, allowed {worst['limit'] * options.allowance:g})")
        else:
            print(f"antenna: {level}: no {family} marker, every {family} ratio under its limit")

    standing = [place for place in places if not place["fails"]]
    failing = [place for place in places if place["fails"]]
    for place in sorted(standing, key=lambda place: -place["worst"]["ratio"]):
        print(f"antenna: within the allowance: {describe(place, layouts)}")
    for place in sorted(failing, key=lambda place: -(place["worst"]["ratio"] if place["worst"] else 1e9)):
        print(f"antenna: over the allowance: {describe(place, layouts)}")

    if failing:
        print(f"antenna: {level}: FAIL: {len(failing)} gates over {options.allowance:g} times their limit, "
              f"{len(standing)} within it")
        return 1
    print(f"antenna: {level}: PASS: {len(standing)} gates over their limit, all within {options.allowance:g} times it")
    return 0


def run(options):
    """Run the deck on a layout with a time limit, and see that it ran whole."""
    report = Path(options.report).resolve()
    log = Path(options.log).resolve()
    partial = report.with_name(report.name + ".partial")
    report.unlink(missing_ok=True)
    partial.unlink(missing_ok=True)
    report.parent.mkdir(parents=True, exist_ok=True)
    if not Path(options.gds).is_file():
        raise CheckError(f"layout {options.gds} is missing")

    # Absolute paths, since the deck takes a relative report path from the layout's folder
    command = [options.klayout, "-b", "-r", str(Path(options.deck).resolve()),
               "-rd", f"input={Path(options.gds).resolve()}", "-rd", f"topcell={options.level}",
               "-rd", f"report={partial}", "-rd", f"threads={options.threads}"]
    print(f"antenna: {options.level}: deck started on {options.gds}, log in {log}", flush=True)
    start = time.monotonic()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=options.timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"the deck ran past {options.timeout} s on {options.gds}")
        except OSError as error:
            raise CheckError(f"the deck can't start: {error}")
    seconds = time.monotonic() - start
    print(f"antenna: {options.level}: deck done in {seconds:.0f} s")

    # The layout tool exits 0 after some script errors, so read its log too
    text = log.read_text(errors="replace")
    errors = [line for line in text.splitlines() if re.match(r"^\s*ERROR\b", line)]
    if result.returncode != 0 or errors:
        last = errors[0] if errors else (text.strip().splitlines() or ["(empty log)"])[-1]
        raise CheckError(f"the deck stopped with exit {result.returncode}: {last}")
    if LAST_STEP not in text:
        raise CheckError(f"the deck's log has no '{LAST_STEP}', so it did not run whole")
    read_report(partial)
    partial.replace(report)
    if options.seconds:
        Path(options.seconds).write_text(f"{seconds:.0f}\n")
    print(f"antenna: {options.level}: report {report}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="strict antenna check of a level's layout")
    commands = parser.add_subparsers(dest="command", required=True)
    deck = commands.add_parser("deck", help="write the strict deck from the kit's")
    deck.add_argument("--kit-deck", required=True)
    deck.add_argument("--out", required=True)

    runner = commands.add_parser("run", help="run the deck on a layout")
    runner.add_argument("--deck", required=True)
    runner.add_argument("--gds", required=True)
    runner.add_argument("--level", required=True, help="the layout's top cell")
    runner.add_argument("--report", required=True)
    runner.add_argument("--log", required=True)
    runner.add_argument("--seconds", help="file for the deck's time")
    runner.add_argument("--klayout", default="klayout")
    runner.add_argument("--threads", type=int, default=1)
    runner.add_argument("--timeout", type=int, default=7200)

    checker = commands.add_parser("check", help="judge a report")
    checker.add_argument("--report", required=True)
    checker.add_argument("--level", required=True, help="the layout's top cell")
    checker.add_argument("--allowance", type=float, default=1.10,
                         help="share of each rule's limit that a ratio may reach")
    checker.add_argument("--def", dest="def_file", help="the level's DEF, to name each gate's net")
    checker.add_argument("--lef", nargs="*", default=[])
    checker.add_argument("--block", nargs="*", default=[], help="MASTER=DEF of each hardened block")
    options = parser.parse_args()
    try:
        if options.command == "deck":
            make_deck(options.kit_deck, options.out)
            return 0
        if options.command == "run":
            return run(options)
        return check(options)
    except CheckError as error:
        print(f"antenna: FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
