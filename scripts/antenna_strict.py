#!/usr/bin/env python3
# Strict antenna check of a level's layout

import argparse
import json
import os
import re
import signal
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


def write_if_changed(path, text):
    """Write a file, keeping an unchanged file's time, so that make runs no level again."""
    path = Path(path)
    if path.is_file() and path.read_text() == text:
        print(f"antenna: {path} is up to date")
        return
    path.parent.mkdir(parents=True, exist_ok=True)
    partial = Path(f"{path}.partial")
    partial.write_text(text)
    partial.replace(path)
    print(f"antenna: wrote {path}")


def make_deck(kit_deck, out, kit_rules, rules_out, share):
    """Write the strict deck from the kit's, and rule values that report ratios from a share of each limit."""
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

    write_if_changed(out, text)

    # Report the cumulative ratios from a share of their limits, so that the
    # worst ratio and its margin are seen on a layout that passes
    values = json.loads(Path(kit_rules).read_text())
    for key in ("Ant_b", "Ant_d"):
        if key not in values.get("drc_rules", {}):
            raise CheckError(f"deck: {kit_rules} has no rule value {key}")
        values["drc_rules"][key] = float(values["drc_rules"][key]) * share
    write_if_changed(rules_out, json.dumps(values, indent=1) + "\n")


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
        value = re.search(r"[:=]\s*([0-9]+(?:\.[0-9]+)?)\.?\s*$", category.findtext("description", ""))
        limits[name] = float(value.group(1)) if value else None
    missing = [rule for rule in EXPECTED_RULES if rule not in limits]
    if missing:
        raise CheckError(f"report {path} lacks rules {' '.join(missing)}, so the deck did not run whole")
    unset = [rule for rule in ["Ant.a", "Ant.c"] + sorted(RATIO_TAGS) if limits[rule] is None]
    if unset:
        raise CheckError(f"report {path} gives no value for rules {' '.join(unset)}")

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
                points = [float(word) for word in re.findall(r"-?[0-9.]+(?:e[-+]?[0-9]+)?", shape.group(2))]
                if not points or len(points) % 2:
                    raise CheckError(f"marker {number} of {path} ({rule}) has an unparsed shape '{text}'")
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


def rule_key(rule):
    """Name of a rule's value in the kit's rule table (Ant.b_Metal3 is Ant_b)."""
    return rule.split("_", 1)[0].replace(".", "_")


def read_rule_values(path):
    """The kit's rule values, by their table names."""
    try:
        values = json.loads(Path(path).read_text())["drc_rules"]
    except (OSError, ValueError, KeyError) as error:
        raise CheckError(f"rule values of {path} can't be read: {error}")
    return values


def judge(floors, limits, markers, allowance):
    """Each marker's ratio, limit and verdicts; a marker without a ratio fails."""
    for marker in markers:
        rule = marker["rule"]
        tag = RATIO_TAGS.get(rule)
        marker["limit"] = limits[rule]
        marker["layer"] = rule.split("_", 1)[1] if "_" in rule else None
        marker["ratio"] = marker["ratios"].get(tag) if tag else None
        if tag and marker["ratio"] is None:
            raise CheckError(f"a marker of {rule} lacks its ratio {tag}")
        if marker["ratio"] is None or marker["limit"] is None:
            marker["over"] = True
            marker["fails"] = True
        else:
            marker["over"] = not marker["ratio"] < marker["limit"]
            marker["fails"] = not marker["ratio"] <= marker["limit"] * allowance
    return markers


class Layouts:
    """Instances and nets of a level and of its hardened blocks, to name a marker's net."""

    BUCKET_UM = 20.0

    def __init__(self, level_name, level_def, lefs, blocks):
        self.level_name = level_name
        _, _, self.masters = read_lefs(lefs)
        self.pins = read_pin_shapes(lefs)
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
                inner["crosses"] = outer is not None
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
        crosses = False
        if net is not None:
            ports = [pin for inst, pin in design["nets"][net] if inst == "PIN"]
            port = ports[0] if ports else None
            crosses = any(design["components"].get(inst, {}).get("master") in self.blocks
                          for inst, _ in design["nets"][net])
        return {"instance": f"{prefix}{name}", "master": master_name, "pin": best[1],
                "net": f"{prefix}{net}" if net else None, "port": port, "crosses": crosses}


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
    """Markers grouped by gate shape: worst ratio and the lowest layer over its limit."""
    places = {}
    for marker in markers:
        key = (marker["cell"], marker["box"])
        place = places.setdefault(key, {"cell": marker["cell"], "box": marker["box"], "markers": [],
                                        "worst": None, "over": False, "fails": False})
        place["markers"].append(marker)
        place["over"] = place["over"] or marker["over"]
        place["fails"] = place["fails"] or marker["fails"]
        if marker["ratio"] is not None and (place["worst"] is None or order(marker) > order(place["worst"])):
            place["worst"] = marker
    for place in places.values():
        layers = [marker["layer"] for marker in place["markers"] if marker["over"] and marker["layer"] in LAYER_ORDER]
        place["first_layer"] = min(layers, key=LAYER_ORDER.index) if layers else None
    return list(places.values())


def place_ratio(place):
    return place["worst"]["ratio"] if place["worst"] else float("inf")


def centre(place):
    return (place["box"][0] + place["box"][2]) / 2, (place["box"][1] + place["box"][3]) / 2


def find_net(place, layouts):
    """The instance, pin and net of a gate shape, where the layouts name them."""
    if layouts is None:
        return None
    x, y = centre(place)
    if place["cell"] == layouts.level_name:
        return layouts.net_at(x, y)
    if place["cell"] in layouts.blocks:
        return layouts.net_at(x, y, layouts.blocks[place["cell"]], f"{place['cell']}:")
    return None


def gate_groups(places, layouts):
    """Gate shapes grouped by the cell pin that they belong to, or each alone."""
    groups = {}
    for place in places:
        found = find_net(place, layouts)
        key = (found["instance"], found["pin"]) if found and found["pin"] else (place["cell"], place["box"])
        group = groups.setdefault(key, {"places": [], "found": found, "worst": place,
                                        "over": False, "fails": False})
        group["places"].append(place)
        group["over"] = group["over"] or place["over"]
        group["fails"] = group["fails"] or place["fails"]
        if place_ratio(place) > place_ratio(group["worst"]):
            group["worst"] = place
    return list(groups.values())


def group_ratio(group):
    return place_ratio(group["worst"])


def describe(group, layouts):
    """A gate's place, ratio and net, on one line."""
    place = group["worst"]
    x, y = centre(place)
    worst = place["worst"]
    rules = sorted({marker["rule"] for marker in place["markers"]})
    if worst is None:
        text = f"({x:.2f}, {y:.2f}) in {place['cell']}: {' '.join(rules)}, no ratio in the report"
    else:
        text = f"({x:.2f}, {y:.2f}) in {place['cell']}: ratio {worst['ratio']:.1f} up to {worst['layer']}"
        if place["first_layer"]:
            text += f", over {worst['limit']:g} from {place['first_layer']} up"
    if len(group["places"]) > 1:
        text += f", {len(group['places'])} gate shapes"
    found = group["found"]
    if layouts is not None and found is None:
        text += ", net not found"
    elif found is not None:
        text += f", nearest input pin {found['instance']}/{found['pin']} ({found['master']}) on net {found['net']}"
        if found.get("top_net"):
            text += f" from top net {found['top_net']}"
    return text


def check(options):
    """Judge a report: print the worst ratios and every gate over its limit, and return the verdict."""
    floors, markers = read_report(options.report)
    level = options.level

    # Judge by the kit's limits; the deck may have reported from lower values
    limits = dict(floors)
    if options.rules:
        values = read_rule_values(options.rules)
        for rule in floors:
            if floors[rule] is None:
                continue
            if rule_key(rule) not in values:
                raise CheckError(f"{options.rules} has no value {rule_key(rule)} for rule {rule}")
            limits[rule] = float(values[rule_key(rule)])
            if floors[rule] > limits[rule]:
                raise CheckError(f"the report starts {rule} at {floors[rule]:g}, above its limit {limits[rule]:g}")
    judge(floors, limits, markers, options.allowance)

    layouts = None
    if options.def_file:
        blocks = dict(entry.split("=", 1) for entry in options.block)
        layouts = Layouts(level, options.def_file, options.lef, blocks)
    groups = gate_groups(gate_places(markers), layouts)
    shapes = sum(len(group["places"]) for group in groups)

    # Worst ratios, from the report's floors up
    metal_floor = floors["Ant.b_Metal1"]
    via_floor = floors["Ant.d_Via1"]
    print(f"antenna: {level}: {len(markers)} markers at {shapes} gate shapes of {len(groups)} gates, "
          f"metal ratios reported from {metal_floor:g} and via ratios from {via_floor:g}")
    for family, table, floor in (("metal", METAL_RATIOS, metal_floor), ("via", VIA_RATIOS, via_floor)):
        judged = [group for group in groups if group["worst"]["worst"] and group["worst"]["worst"]["layer"] in table]
        if judged:
            worst = max(judged, key=group_ratio)
            limit = worst["worst"]["worst"]["limit"]
            print(f"antenna: {level}: worst {family} ratio {group_ratio(worst):.1f} (limit {limit:g}, "
                  f"allowed {limit * options.allowance:g}) at {describe(worst, layouts)}")
        else:
            print(f"antenna: {level}: every {family} ratio under {floor:g}")

    # Worst gate on a net across a hardened block's edge
    if layouts is not None and layouts.blocks:
        across = [group for group in groups if group["found"] and group["found"].get("crosses")]
        if across:
            worst = max(across, key=group_ratio)
            print(f"antenna: {level}: worst ratio on a net across a block edge {group_ratio(worst):.1f} "
                  f"at {describe(worst, layouts)}")
        else:
            print(f"antenna: {level}: every ratio on a net across a block edge under {metal_floor:g}")

    # Nearest to the limit, for the margin
    under = sorted((group for group in groups if not group["over"]), key=group_ratio, reverse=True)
    for group in under[:options.show]:
        print(f"antenna: under the limit: {describe(group, layouts)}")

    over = sorted((group for group in groups if group["over"]), key=group_ratio, reverse=True)
    failing = [group for group in over if group["fails"]]
    over_markers = sum(1 for marker in markers if marker["over"])
    for group in over:
        verdict = "over the allowance" if group["fails"] else "over the limit, within the allowance"
        print(f"antenna: {verdict}: {describe(group, layouts)}")
    print(f"antenna: {level}: {over_markers} markers over the limit at {len(over)} gates, "
          f"{len(failing)} over {options.allowance:g} times the limit")
    if failing:
        print(f"antenna: {level}: FAIL")
        return 1
    print(f"antenna: {level}: PASS")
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
    if options.rules:
        command += ["-rd", f"drc_json_default={Path(options.rules).resolve()}"]
    print(f"antenna: {options.level}: deck started on {options.gds}, log in {log}", flush=True)
    start = time.monotonic()
    # Run it in a process group of its own, so that a time-out ends a wrapper's children too
    with open(log, "w") as handle:
        try:
            process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, start_new_session=True)
        except OSError as error:
            raise CheckError(f"the deck can't start: {error}")
        try:
            returncode = process.wait(timeout=options.timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CheckError(f"the deck ran past {options.timeout} s on {options.gds}")
    seconds = time.monotonic() - start
    print(f"antenna: {options.level}: deck done in {seconds:.0f} s")

    # The layout tool exits 0 after some script errors, so read its log too
    text = log.read_text(errors="replace")
    errors = [line for line in text.splitlines() if re.match(r"^\s*ERROR\b", line)]
    if returncode != 0 or errors:
        last = errors[0] if errors else (text.strip().splitlines() or ["(empty log)"])[-1]
        raise CheckError(f"the deck stopped with exit {returncode}: {last}")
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
    deck.add_argument("--kit-rules", required=True, help="the kit's rule values")
    deck.add_argument("--rules-out", required=True, help="rule values for the run")
    deck.add_argument("--report-share", type=float, default=0.5,
                      help="share of the cumulative limits from which ratios are reported")

    runner = commands.add_parser("run", help="run the deck on a layout")
    runner.add_argument("--deck", required=True)
    runner.add_argument("--rules", help="rule values for the run, in place of the kit's")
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
    checker.add_argument("--rules", help="the kit's rule values, the limits to judge by")
    checker.add_argument("--show", type=int, default=10, help="gate shapes under the limit to list")
    options = parser.parse_args()
    try:
        if options.command == "deck":
            make_deck(options.kit_deck, options.out, options.kit_rules, options.rules_out, options.report_share)
            return 0
        if options.command == "run":
            return run(options)
        return check(options)
    except CheckError as error:
        print(f"antenna: FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
