#!/usr/bin/env python3
# Supply pins of an abstract on one layer

# The abstract also gives the cell rows' Metal1 rail ends at the outline as
# supply pin shapes. The chip joins the strip's supplies on the top layer
# alone, so the other shapes become obstructions: usage supply_pins.py IN OUT LAYER.

import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: supply_pins.py IN OUT LAYER")
    source, target, keep = sys.argv[1:]
    text = open(source).read()
    moved = {}

    def reduce(match):
        name, body = match.group(1), match.group(2)
        if not re.search(r"USE (POWER|GROUND)", body):
            return match.group(0)
        head = body[:body.index("    PORT")]
        layer = None
        kept = []
        for line in body[body.index("    PORT"):].splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                if layer == keep:
                    kept.append(line)
                else:
                    moved.setdefault(layer, []).append(line)
        if not kept:
            sys.exit(f"supply_pins.py: {name} has no shape on {keep}")
        port = "\n".join(["    PORT", f"      LAYER {keep} ;", *kept, "    END"])
        return f"  PIN {name}\n{head}{port}\n  END {name}"

    text = re.sub(r"^  PIN (\S+)\n(.*?)^  END \1$", reduce, text, flags=re.M | re.S)
    start = text.find("\n  OBS\n")
    if start < 0:
        sys.exit("supply_pins.py: no OBS section")
    added = []
    for layer, rects in moved.items():
        added += [f"    LAYER {layer} ;", *rects]
    text = text[:start + 7] + "\n".join(added) + ("\n" if added else "") + text[start + 7:]
    open(target, "w").write(text)
    print(f"supply_pins.py: {sum(len(rects) for rects in moved.values())} supply shapes off {keep} "
          f"made obstructions ({', '.join(moved) or 'none'})")


main()
