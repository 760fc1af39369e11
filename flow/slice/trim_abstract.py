#!/usr/bin/env python3
# Slice abstract, obstructions cleared around its pins

# The abstract draws the slice's own wire into each pin as an obstruction
# that overlaps the pin, and the top's router then keeps its wire end a
# spacing away from it, which some pins can't give. Within the least
# spacing of a pin the routed slice holds only metal of the pin's own net,
# so the obstructions over the pin and beyond its ends, along its length,
# can go. Those beside the pin stay: cut there too, they hid the slice's
# own wire into the pin, and a top via whose pad overhung the pin's side
# by 5 nm left a notch against that wire (Metal4 space or notch, slice 1's
# test_mode, sign-off of commit a1b0521's build).
# Usage: trim_abstract.py IN OUT SPACING.

import re
import sys


def subtract(rect, hole):
    x1, y1, x2, y2 = rect
    hx1, hy1, hx2, hy2 = hole
    if hx1 >= x2 or hx2 <= x1 or hy1 >= y2 or hy2 <= y1:
        return [rect]
    pieces = []
    if hy1 > y1:
        pieces.append((x1, y1, x2, hy1))
    if hy2 < y2:
        pieces.append((x1, hy2, x2, y2))
    low, high = max(y1, hy1), min(y2, hy2)
    if hx1 > x1:
        pieces.append((x1, low, hx1, high))
    if hx2 < x2:
        pieces.append((hx2, low, x2, high))
    return [piece for piece in pieces if piece[2] - piece[0] > 1e-6 and piece[3] - piece[1] > 1e-6]


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: trim_abstract.py IN OUT SPACING")
    source, target, spacing = sys.argv[1], sys.argv[2], float(sys.argv[3])
    text = open(source).read()

    # Pin shapes by layer
    holes = {}
    pin_count = 0
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.S | re.M):
        body = match.group(2)
        if re.search(r"USE (POWER|GROUND)", body):
            continue
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                x1, y1, x2, y2 = map(float, words[1:5])
                if y2 - y1 >= x2 - x1:
                    hole = (x1, y1 - spacing, x2, y2 + spacing)
                else:
                    hole = (x1 - spacing, y1, x2 + spacing, y2)
                holes.setdefault(layer, []).append(hole)
                pin_count += 1
    if not pin_count:
        sys.exit("trim_abstract.py: no signal pin found")

    # Obstructions, each cut around the pins of its layer
    start = text.find("\n  OBS\n")
    if start < 0:
        sys.exit("trim_abstract.py: no OBS section")
    end = text.find("\n  END\n", start)
    if end < 0:
        sys.exit("trim_abstract.py: OBS section not closed")
    lines = text[start:end].splitlines()[2:]
    out = ["", "  OBS"]
    layer = None
    before = after = 0
    for line in lines:
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
            out.append(line)
            continue
        if words[:1] != ["RECT"] or len(words) < 5:
            sys.exit(f"trim_abstract.py: unparsed OBS line: {line!r}")
        rects = [tuple(map(float, words[1:5]))]
        before += 1
        for hole in holes.get(layer, []):
            rects = [piece for rect in rects for piece in subtract(rect, hole)]
        after += len(rects)
        for x1, y1, x2, y2 in rects:
            out.append(f"     RECT  {x1:.3f} {y1:.3f} {x2:.3f} {y2:.3f} ;")
    open(target, "w").write(text[:start] + "\n".join(out) + text[end:])
    print(f"trim_abstract.py: {pin_count} pin shapes, {before} obstructions in, {after} out")


main()
