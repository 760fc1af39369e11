#!/usr/bin/env python3
# Murphi model runner

import argparse
import pathlib
import re
import subprocess
import sys
import time


def parse_arguments():
    parser = argparse.ArgumentParser(description="Check a Murphi model with rumur.")
    parser.add_argument("model", type=pathlib.Path)
    parser.add_argument("--build", type=pathlib.Path, required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--deadlock", default="stuttering", choices=["stuttering", "stuck"])
    parser.add_argument("--flip", help="rule constant to switch off")
    parser.add_argument("--expect", help="error text the switched-off rule must give")
    arguments = parser.parse_args()
    if (arguments.flip is None) != (arguments.expect is None):
        parser.error("--flip and --expect go together")
    return arguments


def write_source(arguments, name):
    text = arguments.model.read_text()
    if arguments.flip is None:
        return arguments.model
    line = f"  {arguments.flip} : true;\n"
    if text.count(line) != 1:
        sys.exit(f"model: {arguments.flip} is not a rule constant of {arguments.model}")
    source = arguments.build / f"{name}.m"
    source.write_text(text.replace(line, f"  {arguments.flip} : false;\n"))
    return source


def run(command, log=None, timeout=None):
    output = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                            text=True, timeout=timeout)
    if log is not None:
        log.write_text(output.stdout)
    return output.returncode, output.stdout


def main():
    arguments = parse_arguments()
    arguments.build.mkdir(parents=True, exist_ok=True)
    name = arguments.model.stem
    if arguments.flip is not None:
        name = f"{name}_without_{arguments.flip.lower()}"
    source = write_source(arguments, name)
    verifier = arguments.build / name

    # generate and compile the verifier
    print(f"model: {name}: generating", flush=True)
    status, output = run(["rumur", "--threads", str(arguments.threads),
                          "--deadlock-detection", arguments.deadlock,
                          "--output", str(verifier) + ".c", str(source)])
    if status != 0:
        print(output)
        sys.exit(f"model: {name}: FAIL, rumur could not generate the verifier")
    status, output = run(["cc", "-O2", "-mcx16", "-o", str(verifier), str(verifier) + ".c",
                          "-lpthread"])
    if status != 0:
        print(output)
        sys.exit(f"model: {name}: FAIL, the verifier did not compile")

    # explore
    print(f"model: {name}: exploring with {arguments.threads} threads", flush=True)
    log = arguments.build / f"{name}.log"
    start = time.monotonic()
    try:
        status, output = run([str(verifier)], log=log, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        sys.exit(f"model: {name}: FAIL, no result within {arguments.timeout} s")
    seconds = time.monotonic() - start

    explored = re.search(r"(\d+) states, (\d+) rules fired", output)
    if explored is None:
        sys.exit(f"model: {name}: FAIL, no state count in {log}")
    error = re.search(r"The following is the error trace for the error:\s*\n\s*(.+)", output)
    found = error.group(1).strip() if error else None
    clean = "No error found." in output
    summary = f"{explored.group(1)} states, {explored.group(2)} rules, {seconds:.0f} s"

    if arguments.flip is None:
        if status != 0 or not clean:
            sys.exit(f"model: {name}: FAIL, {found or 'verifier failed'} ({summary}, trace in {log})")
        print(f"model: {name}: PASS ({summary})")
        return

    if found is None or arguments.expect not in found:
        sys.exit(f"model: {name}: FAIL, expected \"{arguments.expect}\", got "
                 f"\"{found or 'no error'}\" ({summary})")
    print(f"model: {name}: counterexample found as expected, \"{found}\" ({summary}, trace in {log})")


if __name__ == "__main__":
    main()
