#!/usr/bin/env python3
# Parasitics of one corner from the nominal extraction

# Sign-off's timing scales the extracted capacitance at its slow and fast
# corners and keeps the nominal resistance. The values are scaled here
# rather than the file's C_UNIT, which some readers take only as 1, 10 or 100.

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="scale the capacitance of a SPEF file")
    parser.add_argument("--spef", required=True)
    parser.add_argument("--scale", type=float, required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    lines = Path(options.spef).read_text().splitlines()
    units = [line for line in lines if line.startswith("*C_UNIT")]
    if units != ["*C_UNIT 1 PF"]:
        print(f"spef corner: FAIL: {options.spef} has C_UNIT {units}, not 1 PF")
        return 1
    out = []
    section = None
    nets = capacitors = 0
    for number, line in enumerate(lines, 1):
        words = line.split()
        if line.startswith("*D_NET"):
            if len(words) != 3:
                print(f"spef corner: FAIL: line {number} not understood: {line}")
                return 1
            line = f"{words[0]} {words[1]} {float(words[2]) * options.scale:.6g}"
            nets += 1
            section = None
        elif line.startswith("*CAP"):
            section = "cap"
        elif line.startswith("*") and not line.startswith("*|"):
            section = None if words[0] in ("*RES", "*END", "*CONN", "*D_NET") else section
        elif section == "cap" and words:
            if len(words) not in (3, 4) or not re.fullmatch(r"[-+.\deE]+", words[-1]):
                print(f"spef corner: FAIL: line {number} not understood: {line}")
                return 1
            words[-1] = f"{float(words[-1]) * options.scale:.6g}"
            line = " ".join(words)
            capacitors += 1
        out.append(line)
    if not nets or not capacitors:
        print(f"spef corner: FAIL: {options.spef} holds no nets or no capacitors")
        return 1
    header = out.index(next(line for line in out if line.startswith("*DESIGN_FLOW")))
    out.insert(header + 1, f'// {options.corner} corner: every capacitance of the nominal extraction times {options.scale}')
    Path(options.out).write_text("\n".join(out) + "\n")
    print(f"spef corner: {nets} nets, {capacitors} capacitors times {options.scale} into {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
