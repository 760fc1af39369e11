#!/usr/bin/env python3
# Strip abstract: outline, pins by edge, obstructions and supply pins

import argparse
import fnmatch
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="summarize and check the strip's LEF abstract")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--edge", nargs="+", action="append", required=True, metavar="EDGE PATTERN",
                        help="an edge (north, south, east, west) and the signal pins that belong on it")
    parser.add_argument("--supply-layer", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    text = Path(options.lef).read_text()
    macro = re.search(rf"^MACRO {re.escape(options.macro)}\n(.*?)^END {re.escape(options.macro)}", text, re.M | re.S)
    if not macro:
        print(f"lef check: FAIL: no macro {options.macro} in {options.lef}")
        return 1
    body = macro.group(1)
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
    width, height = float(size.group(1)), float(size.group(2))
    wanted = {edge: patterns for edge, *patterns in options.edge}

    # Pins by edge
    errors = []
    edges = {"north": [], "south": [], "east": [], "west": []}
    supplies = {}
    for name, pin in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", body, re.M | re.S):
        shapes = []
        layer = None
        for line in pin.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, *map(float, words[1:5])))
        use = re.search(r"USE (\w+)", pin)
        if use and use.group(1) in ("POWER", "GROUND"):
            supplies[name] = (use.group(1), sorted({shape[0] for shape in shapes}), len(shapes))
            continue
        if len(shapes) != 1:
            errors.append(f"pin {name} has {len(shapes)} shapes")
            continue
        layer, x1, y1, x2, y2 = shapes[0]
        touching = [edge for edge, hit in (("west", x1 <= 0), ("east", x2 >= width),
                                           ("south", y1 <= 0), ("north", y2 >= height)) if hit]
        if len(touching) != 1:
            errors.append(f"pin {name} touches {touching or 'no edge'}")
            continue
        edge = touching[0]
        edges[edge].append((name, layer, (x1 + x2) / 2, (y1 + y2) / 2))
        if not any(fnmatch.fnmatchcase(name, pattern) for pattern in wanted.get(edge, [])):
            errors.append(f"pin {name} is on the {edge} edge")

    # Supply pins and obstructions
    for name, (use, layers, count) in supplies.items():
        if layers != [options.supply_layer]:
            errors.append(f"supply pin {name} on {layers}, not {options.supply_layer}")
    if {use for use, _, _ in supplies.values()} != {"POWER", "GROUND"}:
        errors.append(f"supply pins {sorted(supplies)} lack power or ground")
    obstructions = {}
    obs = re.search(r"^  OBS\n(.*?)^  END", body, re.M | re.S)
    layer = None
    for line in (obs.group(1).splitlines() if obs else []):
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            obstructions[layer] = obstructions.get(layer, 0) + 1
    if not obstructions:
        errors.append("no obstructions")

    lines = [f"macro {options.macro}", f"size_um {width} {height}"]
    for edge, pins in edges.items():
        layers = sorted({pin[1] for pin in pins})
        span = ""
        if pins:
            along = [pin[2] if edge in ("north", "south") else pin[3] for pin in pins]
            span = f" from {min(along):.2f} to {max(along):.2f} um"
        lines.append(f"edge {edge} {len(pins)} pins on {','.join(layers) or '-'}{span}")
    for name, (use, layers, count) in sorted(supplies.items()):
        lines.append(f"supply {name} {use} {','.join(layers)} {count} shapes")
    for layer, count in obstructions.items():
        lines.append(f"obstruction {layer} {count} rectangles")
    for edge, pins in edges.items():
        for name, layer, x, y in sorted(pins, key=lambda pin: (pin[2], pin[3])):
            lines.append(f"pin {edge} {name} {layer} {x:.3f} {y:.3f}")
    Path(options.out).write_text("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if not line.startswith("pin ")))
    if errors:
        for error in errors[:20]:
            print(f"lef check: {error}")
        print(f"lef check: FAIL: {len(errors)} faults")
        return 1
    print("lef check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
