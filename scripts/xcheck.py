#!/usr/bin/env python3
# Unknown outputs of the top in a four-state run

import argparse
import os
import re
import shlex
import subprocess
import sys
import threading
import time
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="four-state run in which no control output may be unknown")
    parser.add_argument("--files", nargs="+", required=True, help="sources, models first")
    parser.add_argument("--top", default="xcheck_tb")
    parser.add_argument("--build", required=True, help="folder for the file list and the log")
    parser.add_argument("--seed", default="1")
    parser.add_argument("--plusargs", default="")
    parser.add_argument("--min-packets", type=int, default=1, help="packets that must be played")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds")
    options = parser.parse_args()

    # Take the simulator's command line from the environment
    template = os.environ.get("XCHECK_SIM")
    if not template:
        print("xcheck: FAIL, XCHECK_SIM (the simulator's command line) is not set")
        return 1

    # Write the file list
    build = Path(options.build)
    build.mkdir(parents=True, exist_ok=True)
    missing = [name for name in options.files if not Path(name).is_file()]
    if missing:
        print(f"xcheck: FAIL, missing sources: {' '.join(missing)}")
        return 1
    file_list = build / "xcheck.f"
    file_list.write_text("".join(str(Path(name).resolve()) + "\n" for name in options.files))
    command = template.format(files=file_list, top=options.top, seed=options.seed, plusargs=options.plusargs)
    print(f"xcheck: {len(options.files)} sources, running the simulator in four states")

    # Run it, passing its progress on
    # A watchdog stops a run that goes past its time, which then fails.
    log_path = build / "xcheck.log"
    start = time.monotonic()
    lines = []
    with open(log_path, "w") as log:
        process = subprocess.Popen(shlex.split(command), stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        timer = threading.Timer(options.timeout, process.kill)
        timer.start()
        for line in process.stdout:
            log.write(line)
            lines.append(line.rstrip("\n"))
            if line.startswith(("xcheck:", "XCHECK")):
                print(line, end="", flush=True)
        status = process.wait()
        timed_out = not timer.is_alive()
        timer.cancel()
    seconds = time.monotonic() - start
    if timed_out:
        print(f"xcheck: FAIL, the simulation ran past {options.timeout} s, log in {log_path}")
        return 1
    print(f"xcheck: the simulator took {seconds:.0f} s and ended with status {status}, log in {log_path}")

    # Judge the run
    text = "\n".join(lines)
    verdicts = re.findall(r"^XCHECK (PASS|FAIL)$", text, re.M)
    traffic = re.search(r"^XCHECK traffic: (\d+) register accesses, (\d+) packets", text, re.M)
    failures = []
    if status != 0:
        failures.append(f"simulator status {status}")
        failures.extend(line for line in lines[-15:] if line.strip())
    if len(verdicts) != 1:
        failures.append("no verdict line in the log")
    elif verdicts[0] != "PASS":
        failures.append("unknown outputs or errors")
    if traffic is None:
        failures.append("no traffic line in the log")
    elif int(traffic.group(2)) < options.min_packets:
        failures.append(f"{traffic.group(2)} packets played, fewer than {options.min_packets}")
    if failures:
        print("xcheck: FAIL, " + "; ".join(failures[:3]))
        for failure in failures[3:]:
            print(f"  {failure}")
        return 1
    print("xcheck: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
