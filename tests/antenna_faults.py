#!/usr/bin/env python3
# Strict antenna check on inputs that must fail

import argparse
import re
import subprocess
import sys
from pathlib import Path

import klayout.db as db

# Drawing layers (layer, datatype) of the kit
ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)
METAL2 = (10, 0)
VIA1 = (19, 0)

# Gate of every case: a 0.13 um poly finger across 0.50 um of active area
GATE_AREA = 0.13 * 0.50
WIRE_WIDTH = 0.30
PAD_AREA = 0.40 * 0.30


def add(cell, layout, layer, x1, y1, x2, y2):
    index = layout.layer(*layer)
    cell.shapes(index).insert(db.DBox(x1, y1, x2, y2))


def gate_with_wire(cell, layout, y, ratio):
    """A gate whose poly contact carries a Metal1 wire of the given ratio; returns the wire's far end."""
    add(cell, layout, ACTIV, 0.0, y, 1.0, y + 0.50)
    add(cell, layout, GATPOLY, 0.435, y - 0.30, 0.565, y + 1.20)
    add(cell, layout, GATPOLY, 0.30, y + 0.80, 0.70, y + 1.20)
    add(cell, layout, CONT, 0.42, y + 0.92, 0.58, y + 1.08)

    # Pad over the contact, then the wire eastwards
    add(cell, layout, METAL1, 0.30, y + 0.85, 0.70, y + 1.15)
    length = (ratio * GATE_AREA - PAD_AREA) / WIRE_WIDTH
    add(cell, layout, METAL1, 0.70, y + 0.85, 0.70 + length, y + 1.15)
    return 0.70 + length, y + 1.00


def draw(path):
    """Three gates: a long wire, a wire within the allowance, and a long wire whose diode only Metal2 joins."""
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("antenna_fault")

    # Long Metal1 wire, no diode
    gate_with_wire(cell, layout, 0.0, 300.0)

    # Wire over the limit but within the allowance
    gate_with_wire(cell, layout, 20.0, 210.0)

    # Long Metal1 wire with a diode that only a Metal2 bridge joins
    end_x, end_y = gate_with_wire(cell, layout, 40.0, 300.0)
    add(cell, layout, ACTIV, end_x + 2.0, end_y - 0.50, end_x + 3.0, end_y + 0.50)
    add(cell, layout, CONT, end_x + 2.42, end_y - 0.08, end_x + 2.58, end_y + 0.08)
    add(cell, layout, METAL1, end_x + 2.30, end_y - 0.20, end_x + 2.70, end_y + 0.20)
    add(cell, layout, VIA1, end_x + 2.405, end_y - 0.095, end_x + 2.595, end_y + 0.095)
    add(cell, layout, VIA1, end_x - 0.295, end_y - 0.095, end_x - 0.105, end_y + 0.095)
    add(cell, layout, METAL2, end_x - 0.40, end_y - 0.20, end_x + 2.70, end_y + 0.20)

    Path(path).parent.mkdir(parents=True, exist_ok=True)
    layout.write(str(path))
    print(f"antenna faults: drew {path}: gates at y = 0 (ratio 300), 20 (210) and 40 (300, diode on Metal2)")


def main():
    parser = argparse.ArgumentParser(description="run the strict antenna check on layouts that must fail")
    parser.add_argument("--build", required=True)
    parser.add_argument("--deck", required=True)
    parser.add_argument("--run-rules", required=True, help="rule values for the deck's runs")
    parser.add_argument("--rules", required=True, help="the kit's rule values")
    parser.add_argument("--klayout", default="klayout")
    parser.add_argument("--allowance", default="1.10")
    options = parser.parse_args()
    build = Path(options.build)
    script = [sys.executable, str(Path(__file__).resolve().parents[1] / "scripts" / "antenna_strict.py")]
    layout = build / "antenna_fault.gds"
    draw(layout)

    # Each case: command, wanted exit code and the lines its output must hold
    run_args = ["--deck", options.deck, "--rules", options.run_rules, "--klayout", options.klayout,
                "--timeout", "600"]
    check_args = ["check", "--report", str(build / "drawn.lyrdb"), "--level", "antenna_fault",
                  "--rules", options.rules, "--allowance", options.allowance]
    cases = [
        ("drawn_run", ["run", "--gds", str(layout), "--level", "antenna_fault", "--report", str(build / "drawn.lyrdb"),
                       "--log", str(build / "drawn.log")] + run_args, 0, [r"antenna_fault: report "]),
        ("drawn_check", check_args, 1,
         [r"over the allowance: \(0\.50, 0\.25\) .*ratio 300\.0 up to Metal1, over 200 from Metal1 up",
          r"over the allowance: \(0\.50, 40\.25\) .*ratio 300\.0 up to Metal1, over 200 from Metal1 up",
          r"over the limit, within the allowance: \(0\.50, 20\.25\) .*ratio 210\.0",
          r"at 3 gates, 2 over 1\.1 times the limit",
          r"antenna_fault: FAIL"]),
        ("missing_layout", ["run", "--gds", str(build / "none.gds"), "--level", "antenna_fault",
                            "--report", str(build / "none.lyrdb"), "--log", str(build / "none.log")] + run_args,
         1, [r"antenna: FAIL: layout .* is missing"]),
        ("wrong_cell", ["run", "--gds", str(layout), "--level", "no_such_cell", "--report", str(build / "wrong.lyrdb"),
                        "--log", str(build / "wrong.log")] + run_args, 1, [r"antenna: FAIL: the deck stopped"]),
        ("time_out", ["run", "--gds", str(layout), "--level", "antenna_fault", "--report", str(build / "slow.lyrdb"),
                      "--log", str(build / "slow.log")] + run_args + ["--timeout", "1"],
         1, [r"antenna: FAIL: the deck ran past 1 s"]),
        ("missing_report", ["check", "--report", str(build / "none.lyrdb"), "--level", "antenna_fault"], 1,
         [r"antenna: FAIL: report .* is missing"]),
    ]
    failed = 0
    for case, arguments, wanted, patterns in cases:
        result = subprocess.run(script + arguments, capture_output=True, text=True, timeout=900)
        (build / f"{case}.out").write_text(result.stdout + result.stderr)
        missing = [pattern for pattern in patterns if not re.search(pattern, result.stdout)]
        last = (result.stdout.strip().splitlines() or ["(no output)"])[-1]
        if result.returncode == wanted and not missing:
            print(f"antenna faults: {case}: exit {wanted} as it must: {last}")
        else:
            print(f"antenna faults: {case}: exit {result.returncode}, wanted {wanted}"
                  + (f", lacks /{missing[0]}/" if missing else "") + f": {last}")
            failed += 1
    print("antenna faults: " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
