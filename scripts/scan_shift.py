#!/usr/bin/env python3
# Scan shift through every chain of a netlist

import argparse
import os
import re
import shlex
import subprocess
import sys
import threading
import time
from pathlib import Path


def read_chains(path):
    """Flop count of each chain from the scan report, by chain number."""
    chains = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("chain"):
            continue
        match = re.match(r"^\s*(\d+)\s+(\d+)\s", line)
        if match is None:
            raise ValueError(f"{path} line {number} not understood: {line}")
        chains[int(match.group(1))] = int(match.group(2))
    if not chains or sorted(chains) != list(range(len(chains))):
        raise ValueError(f"{path} lists chains {sorted(chains)}, not 0 to N-1")
    return chains


def run(command, log_path, prefix, timeout):
    """Run a command, keep its output in a log, pass on the lines of the testbench.

    The status is None when the command ran past its time and was stopped.
    """
    start = time.monotonic()
    lines = []
    with open(log_path, "w") as log:
        process = subprocess.Popen(shlex.split(command), stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        timer = threading.Timer(timeout, process.kill)
        timer.start()
        for line in process.stdout:
            log.write(line)
            lines.append(line.rstrip("\n"))
            if prefix and line.startswith(prefix):
                print(line, end="", flush=True)
        status = process.wait()
        timed_out = not timer.is_alive()
        timer.cancel()
    return (None if timed_out else status), lines, time.monotonic() - start


def main():
    parser = argparse.ArgumentParser(description="shift a pseudo-random sequence through every scan chain")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="scan report with the flop count of each chain")
    parser.add_argument("--top", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--scan-cells", default=r"sg13g2_sdf\w+", help="scan flip-flop cells, a regular expression")
    parser.add_argument("--register-clock", action="store_true", help="the level has clk_reg and rst_reg_n")
    parser.add_argument("--seed", default="1")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each of build and run")
    options = parser.parse_args()

    # Take the simulator's command lines from the environment
    build_template = os.environ.get("SCAN_SIM_BUILD")
    run_template = os.environ.get("SCAN_SIM_RUN")
    if not build_template or not run_template:
        print("scan: FAIL, SCAN_SIM_BUILD and SCAN_SIM_RUN (the simulator's command lines) are not set")
        return 1

    # Read the chains and count the scan flip-flops of the netlist
    for name in [options.netlist, options.chains, *options.models]:
        if not Path(name).is_file():
            print(f"scan: FAIL, {name} is missing")
            return 1
    try:
        chains = read_chains(options.chains)
    except ValueError as error:
        print(f"scan: FAIL, {error}")
        return 1
    netlist_text = Path(options.netlist).read_text()
    scan_flops = len(re.findall(rf"^\s*{options.scan_cells}\s", netlist_text, re.M))
    print(f"scan: {len(chains)} chains in {options.chains}, {sum(chains.values())} flops; "
          f"{scan_flops} scan flip-flops in {options.netlist}")

    # Write the settings and file list
    build = Path(options.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    settings = build / "scan_shift_settings.sv"
    lines = [f"`define SCAN_TOP {options.top}", f"`define SCAN_CHAINS {len(chains)}"]
    if options.register_clock:
        lines.append("`define SCAN_REG_CLOCK")
    settings.write_text("\n".join(lines) + "\n")
    bench = Path(__file__).resolve().parents[1] / "tests" / "scan_shift_tb.sv"
    files = [settings, *[Path(name).resolve() for name in options.models], Path(options.netlist).resolve(), bench]
    file_list = build / "scan_shift.f"
    file_list.write_text("".join(f"{name}\n" for name in files))

    # Build the simulation
    top = "scan_shift_tb"
    print(f"scan: building the simulation of {options.top} in {build}")
    command = build_template.format(files=file_list, top=top, dir=build)
    status, output, seconds = run(command, build / "build.log", None, options.timeout)
    if status != 0:
        print(f"scan: FAIL, the build {'timed out' if status is None else f'ended with status {status}'} "
              f"after {seconds:.0f} s, log in {build / 'build.log'}")
        for line in output[-10:]:
            print(f"  {line}")
        return 1
    print(f"scan: built in {seconds:.0f} s")

    # Shift twice the longest chain and more
    longest = max(chains.values())
    cycles = 2 * longest + 64
    plusargs = f"+cycles={cycles} +max_delay={longest + 32}"
    command = run_template.format(dir=build, top=top, seed=options.seed, plusargs=plusargs)
    status, output, seconds = run(command, build / "run.log", "scan:", options.timeout)
    print(f"scan: shift run took {seconds:.0f} s, log in {build / 'run.log'}")

    # Compare each chain's length with the report
    failures = []
    if status != 0:
        failures.append("the run timed out" if status is None else f"the run ended with status {status}")
    if "SCAN done" not in output:
        failures.append("the run did not finish its comparison")
    measured = {}
    for line in output:
        match = re.match(r"^SCAN chain (\d+) flops (.*)$", line)
        if match:
            measured[int(match.group(1))] = match.group(2)
    for chain, flops in sorted(chains.items()):
        found = measured.get(chain, "not reported")
        verdict = "PASS" if found == str(flops) else "FAIL"
        print(f"scan: chain {chain}: scan_in[{chain}] to scan_out[{chain}] after {found} cycles, "
              f"report {flops} flops, {verdict}")
        if verdict == "FAIL":
            failures.append(f"chain {chain} gives {found} against {flops}")
    if scan_flops != sum(chains.values()):
        failures.append(f"{scan_flops} scan flip-flops in the netlist, {sum(chains.values())} in the chains")
    if failures:
        print("scan: FAIL, " + "; ".join(failures))
        return 1
    print(f"scan: PASS, {len(chains)} chains of {', '.join(str(flops) for flops in chains.values())} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
