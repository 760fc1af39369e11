#!/usr/bin/env python3
# Scan map on doctored copies of the routed netlists, each of which must fail

import argparse
import re
import subprocess
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="run the scan map on netlists with a cut chain and a missing port")
    parser.add_argument("--netlist", nargs=2, required=True, help="the top's netlist and the block's")
    parser.add_argument("--build", required=True)
    parser.add_argument("command", nargs=argparse.REMAINDER, help="-- then the scan map's command line")
    options = parser.parse_args()
    command = options.command[1:] if options.command[:1] == ["--"] else options.command
    build = Path(options.build)
    top, block = (Path(path).read_text() for path in options.netlist)

    # Cut a chain inside the block: the first scan flip-flop takes its scan
    # input from a net that nothing drives
    flop = re.search(r"^ sg13g2_sdf\w+ (\\\S+ |\S+) \((.*?)\);", block, re.M | re.S)
    cut = flop.group(0).replace(re.search(r"\.SCD\([^()]*\)", flop.group(0)).group(0), ".SCD(scan_cut)")
    name = flop.group(1).strip().lstrip("\\")

    # Take the last scan output off the top's ports
    width = re.search(r"^ output \[(\d+):0\] scan_out;", top, re.M)
    narrow = top.replace(width.group(0), f" output [{int(width.group(1)) - 1}:0] scan_out;")

    cases = [
        ("cut_chain", top, block.replace(flop.group(0), cut),
         r"scan path broken after"),
        ("missing_port", narrow, block, rf"has no output port scan_out\[{width.group(1)}\]"),
    ]
    failed = 0
    for case, top_text, block_text, expected in cases:
        folder = build / case
        folder.mkdir(parents=True, exist_ok=True)
        (folder / "top.v").write_text(top_text)
        (folder / "block.v").write_text(block_text)
        result = subprocess.run(command + ["--netlist", str(folder / "top.v"), str(folder / "block.v"),
                                           "--out", str(folder / "map.json")],
                                capture_output=True, text=True, timeout=600)
        (folder / "map.log").write_text(result.stdout + result.stderr)
        last = (result.stdout.strip().splitlines() or ["(no output)"])[-1]
        if result.returncode == 1 and re.search(expected, result.stdout):
            print(f"scan map faults: {case}: failed as it must: {last}")
        else:
            print(f"scan map faults: {case}: exit {result.returncode}, wanted 1 and /{expected}/: {last}")
            failed += 1
    print(f"scan map faults: {name} cut in the block; " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
