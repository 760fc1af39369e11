#!/usr/bin/env python3
# Equivalence jobs of routed netlists

import argparse
import os
import re
import shlex
import shutil
import subprocess
import sys
import time
from pathlib import Path


def read_module(text, top):
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not match:
        raise SystemExit(f"equivalence: no module {top} in the netlist")
    return match


def remove_ports(text, top, ports):
    """Turn output ports of the top module into plain wires."""
    match = read_module(text, top)
    names = [name.strip() for name in match.group(1).split(",")]
    for port in ports:
        if port not in names:
            raise SystemExit(f"equivalence: {top} has no port {port}")
    kept = [name for name in names if name not in ports]
    header = ",\n    ".join(kept)
    body = text[match.end():]
    end = re.search(r"\bendmodule\b", body)
    if not end:
        raise SystemExit(f"equivalence: module {top} has no end")
    module_body = body[:end.start()]
    for port in ports:
        pattern = r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;"
        module_body, count = re.subn(pattern, r"\1wire\2" + port + ";", module_body, count=1, flags=re.M)
        if count != 1:
            raise SystemExit(f"equivalence: no output declaration of {port} in {top}")
    return text[:match.start(1)] + header + text[match.end(1):match.end()] + module_body + body[end.start():]


def command_netlist(options):
    text = Path(options.input).read_text()
    text = remove_ports(text, options.top, options.remove_port)
    Path(options.output).write_text(text)
    print(f"equivalence: {options.output} written without {' '.join(options.remove_port)}")
    return 0


def observable_instances(text, cell):
    """Instances of cell between the ports by one register stage each way

    Each drives, through gates alone, a register that drives an output
    port's buffer, and is driven, through gates alone, by an input port's
    buffer or by a register that such a buffer loads. A change there shows
    at an output within a few cycles of the inputs, so that eqcheck finds
    the trace within its budget; the first instance by name, deep in the
    slice's merger, had left it INCONCLUSIVE after 250 s (release run of
    commit 337451b).
    """
    outputs = ("X", "Y", "Q", "Q_N")
    cells = {}
    drivers = {}
    loads = {}
    for match in re.finditer(r"^\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.M | re.S):
        kind, name, body = match.group(1), match.group(2).lstrip("\\").strip(), match.group(3)
        pins = dict(re.findall(r"\.(\w+)\(\s*(\\?\S+?)\s*\)", body))
        cells[name] = (kind, pins)
        for pin, net in pins.items():
            if pin in outputs:
                drivers[net] = name
            else:
                loads.setdefault(net, []).append((name, pin))

    def is_register(name):
        return "dfr" in cells[name][0]

    def output_net(name):
        pins = cells[name][1]
        return next((pins[pin] for pin in outputs if pin in pins), None)

    def registers_ahead(name):
        seen, stack, found = set(), [name], set()
        while stack and len(seen) < 400:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for load, pin in loads.get(output_net(current), []):
                if is_register(load):
                    if pin == "D":
                        found.add(load)
                else:
                    stack.append(load)
        return found

    def sources_behind(name):
        seen, stack, found, from_port = set(), [name], set(), False
        while stack and len(seen) < 400:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for pin, net in cells[current][1].items():
                driver = drivers.get(net)
                if pin in outputs or not driver:
                    continue
                if driver.startswith("input"):
                    from_port = True
                elif is_register(driver):
                    found.add(driver)
                else:
                    stack.append(driver)
        return found, from_port

    output_registers = set()
    for name, (kind, pins) in cells.items():
        driver = drivers.get(pins.get("A"))
        if name.startswith("output") and driver and is_register(driver):
            output_registers.add(driver)
    input_registers = {name for name in cells if is_register(name) and sources_behind(name)[1]}
    chosen = []
    for name, (kind, pins) in sorted(cells.items()):
        if kind != cell or not registers_ahead(name) & output_registers:
            continue
        registers, from_port = sources_behind(name)
        if from_port or registers & input_registers:
            chosen.append(name)
    return chosen


def command_fault(options):
    text = Path(options.input).read_text()
    pattern = re.compile(r"^(\s*)" + re.escape(options.cell) + r"(\s+)(\\\S+\s|\S+)(\s*\()", re.M)
    found = list(pattern.finditer(text))
    if options.instance:
        found = [match for match in found if match.group(3).strip().lstrip("\\") == options.instance]
    else:
        found.sort(key=lambda match: match.group(3).strip())
        observable = set(observable_instances(text, options.cell))
        preferred = [match for match in found if match.group(3).strip().lstrip("\\") in observable]
        print(f"equivalence: {len(preferred)} of {len(found)} {options.cell} instances lie one register stage "
              f"from the ports each way")
        found = preferred or found
    if not found:
        raise SystemExit(f"equivalence: no {options.cell} instance to change")
    chosen = found[0]
    text = text[:chosen.start()] + chosen.group(1) + options.to + chosen.group(2) + chosen.group(3) \
        + chosen.group(4) + text[chosen.end():]
    Path(options.output).write_text(text)
    print(f"equivalence: {chosen.group(3).strip()} changed from {options.cell} to {options.to} in {options.output}")
    return 0


def quoted(value):
    return "'" + value.replace("'", "''") + "'"


def quoted_list(values):
    return "[" + ", ".join(quoted(value) for value in values) + "]"


def command_job(options):
    folder = Path(options.output).resolve().parent
    inputs = folder / "in"
    for name in ("ref.v", "ref.v.boxes", "net.v", "stages/hints.lec"):
        if not (inputs / name).is_file():
            raise SystemExit(f"equivalence: {inputs / name} is missing")
    libraries = []
    for library in options.liberty:
        path = Path(library)
        if not path.is_file():
            raise SystemExit(f"equivalence: library {library} is missing")
        libraries.append(os.path.realpath(path))
    constants = {}
    for item in options.constant:
        name, _, value = item.partition("=")
        if value not in ("0", "1"):
            raise SystemExit(f"equivalence: constant {item} is not NAME=0 or NAME=1")
        constants[name] = value

    lines = [
        f"# Routed netlist of {options.top} against its RTL",
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: {quoted(options.top)}",
        f"verilog_design2_top: {quoted(options.top)}",
        f"liberty_files: {quoted_list(libraries)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted_list(options.clock)}",
    ]
    if options.control_rule_off:
        lines += [
            "# The control rule gives no answer with several clocks and free registers,",
            "# so it is off. Glitches on clocks and resets and the crossings between",
            "# the clocks are then unchecked.",
            "control_rule: off",
        ]
    lines += [
        "# Functional mode, scan shift held off",
        "constants: {" + ", ".join(f"{name}: {value}" for name, value in constants.items()) + "}",
        "hints: ['in/stages']",
        f"threads: {options.threads}",
        f"budget_wall_s: {options.budget}",
        "report_json: 'out/report.json'",
        "log_file: 'out/eqcheck.log'",
    ]
    Path(options.output).write_text("\n".join(lines) + "\n")
    print(f"equivalence: job {options.output} written")
    return 0


def command_run(options):
    folder = Path(options.folder)
    real = Path(os.path.realpath(folder))
    job = real / "job.yaml"
    if not job.is_file():
        print(f"equivalence: FAIL, {job} is missing")
        return 1
    for name in ("ref.v", "net.v"):
        path = real / "in" / name
        if not path.is_file() or os.path.realpath(path) != str(path):
            print(f"equivalence: FAIL, {path} is missing or a link")
            return 1
    shutil.rmtree(real / "out", ignore_errors=True)
    (real / "out").mkdir()
    result = real / "result.txt"
    if result.exists():
        result.unlink()

    # Run in the real folder, with the inputs one folder below
    command = shlex.split(options.command) + ["--config", "job.yaml"]
    print(f"equivalence: {options.name} started in {real}")
    start = time.monotonic()
    try:
        with open(real / "out" / "stdout.txt", "w") as output:
            code = subprocess.run(command, cwd=real, stdout=output, stderr=subprocess.STDOUT,
                                  timeout=options.budget + 60).returncode
    except subprocess.TimeoutExpired:
        code = None
    except OSError as error:
        print(f"equivalence: FAIL, {options.name} could not start: {error}")
        return 1
    seconds = time.monotonic() - start

    # Take the verdict and the diagnosis from the tool's output
    text = (real / "out" / "stdout.txt").read_text(errors="replace")
    verdicts = re.findall(r"Verdict: (\S+) \(exit (\d+)\)(.*)", text)
    diagnoses = re.findall(r"(?:diagnosis|Found difference for PO): (.*)", text)
    verdict = verdicts[-1][0] if verdicts else "none"
    for line in diagnoses[:3]:
        print(f"equivalence: {line[:300]}")
    if verdicts:
        print(f"equivalence: verdict {verdict}{verdicts[-1][2][:600]}")

    if code is None:
        passed = False
        summary = f"{options.name} FAIL, no verdict within {options.budget + 60} s"
    elif options.expect == "equivalent":
        passed = code == 0 and verdict == "EQUIVALENT"
        summary = f"{options.name} {'PASS' if passed else 'FAIL'}, verdict {verdict}, exit {code}, {seconds:.1f} s"
    else:
        passed = code == 1 and verdict == "NOT-EQUIVALENT"
        summary = (f"{options.name} {'PASS' if passed else 'FAIL'}, the changed netlist gave verdict {verdict}, "
                   f"exit {code}, {seconds:.1f} s")
    result.write_text(summary + "\n")
    print(f"equivalence: {summary}")
    if not passed:
        print(f"equivalence: output in {real / 'out'}")
    return 0 if passed else 1


def main():
    parser = argparse.ArgumentParser(description="equivalence of a routed netlist with its RTL")
    commands = parser.add_subparsers(dest="command", required=True)

    netlist = commands.add_parser("netlist", help="copy of a netlist without some output ports")
    netlist.add_argument("--input", required=True)
    netlist.add_argument("--output", required=True)
    netlist.add_argument("--top", required=True)
    netlist.add_argument("--remove-port", nargs="+", required=True)
    netlist.set_defaults(handler=command_netlist)

    fault = commands.add_parser("fault", help="copy of a netlist with one cell replaced")
    fault.add_argument("--input", required=True)
    fault.add_argument("--output", required=True)
    fault.add_argument("--cell", default="sg13g2_and2_1")
    fault.add_argument("--to", default="sg13g2_or2_1")
    fault.add_argument("--instance", default="", help="the instance to change, else the first by name")
    fault.set_defaults(handler=command_fault)

    job = commands.add_parser("job", help="job file beside the folder in/")
    job.add_argument("--output", required=True)
    job.add_argument("--top", required=True)
    job.add_argument("--liberty", nargs="+", required=True)
    job.add_argument("--clock", nargs="+", required=True)
    job.add_argument("--constant", nargs="*", default=[])
    job.add_argument("--control-rule-off", action="store_true")
    job.add_argument("--threads", type=int, default=4)
    job.add_argument("--budget", type=int, default=300, help="seconds")
    job.set_defaults(handler=command_job)

    run = commands.add_parser("run", help="run a job and judge its verdict")
    run.add_argument("--folder", required=True)
    run.add_argument("--command", required=True, help="the checker's command line")
    run.add_argument("--name", required=True)
    run.add_argument("--expect", choices=["equivalent", "different"], default="equivalent")
    run.add_argument("--budget", type=int, default=300, help="seconds")
    run.set_defaults(handler=command_run)

    options = parser.parse_args()
    return options.handler(options)


if __name__ == "__main__":
    sys.exit(main())
