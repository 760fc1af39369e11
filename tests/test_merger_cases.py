"""Merger cases at the slice's ports: starts and restarts into a busy slot, and the release scan's loss bound"""

import json
import math
import re
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
TOP = "merger_cases_tb"
MODELS = ["sg13g2_slgcp_1.sv", "RM_IHPSG13_1P_512x64_c2_bm_bist.sv", "RM_IHPSG13_1P_256x32_c2_bm_bist.sv"]

# Build jobs, pinned. They change the build's time, not its results.
BUILD_JOBS = 3

# The same bench in Verilator, as sign-off runs the testbench
VERILATOR_BUILD = ("verilator --binary --timing -j {jobs} -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL "
                   "--x-initial unique --x-assign unique --top-module {top} -Mdir {dir} -o {top} -f {files}")


def sources():
    """The slice's own files, the egress that grants it, the SRAM models and the bench"""
    slice_files = json.loads((ROOT / "designs" / "cem_slice.json").read_text())["files"]
    return ([ROOT / "tb" / "models" / name for name in MODELS] + [ROOT / name for name in slice_files]
            + [ROOT / "rtl" / "cem_egress.sv", ROOT / "tests" / "merger_cases_tb.sv"])


def simulator_build():
    """The project checks' simulator build line, from their make include"""
    result = subprocess.run(["make", "-s", "--no-print-directory", "print-SCAN_SIM_BUILD",
                             f"SCAN_SIM_THREADS={BUILD_JOBS}"], cwd=ROOT, capture_output=True, text=True, timeout=60)
    assert result.returncode == 0 and "{top}" in result.stdout, result.stdout + result.stderr
    return result.stdout.strip()


def build(folder, line):
    files = folder / "files.f"
    files.write_text("\n".join(str(path) for path in sources()) + "\n")
    command = line.format(top=TOP, dir=folder, files=files, jobs=BUILD_JOBS)
    print("building the merger cases bench:", command.split()[0])
    result = subprocess.run(command, shell=True, capture_output=True, text=True, timeout=900)
    assert result.returncode == 0, result.stdout[-3000:] + result.stderr[-3000:]
    return folder / TOP


@pytest.fixture(scope="module")
def binaries(tmp_path_factory):
    """The bench built once with each build line, when first asked for"""
    made = {}

    def binary(kind):
        if kind not in made:
            folder = tmp_path_factory.mktemp(f"merger_cases_{kind}")
            made[kind] = build(folder, simulator_build() if kind == "simulator" else VERILATOR_BUILD)
        return made[kind]
    return binary


@pytest.fixture(params=["simulator", "verilator"])
def bench(request, binaries):
    return binaries(request.param)


@pytest.fixture(scope="module")
def simulator_bench(binaries):
    return binaries("simulator")


def run(binary, *plusargs, quiet=False):
    """One run: its verdict and its log"""
    result = subprocess.run([str(binary), *plusargs], capture_output=True, text=True, timeout=120, cwd=ROOT)
    # the simulator's own report lines after $finish begin with "- "
    lines = [line for line in result.stdout.splitlines() if line.strip() and not line.startswith("- ")]
    passed = result.returncode == 0 and bool(lines) and lines[-1] == "BENCH PASS"
    if not quiet:
        for line in lines:
            if line.startswith(("check ", "ERROR", "result:", "run:")):
                print(line)
    return passed, result.stdout


def figure(log, name):
    found = re.search(rf"^FIGURE {name} (\S+)$", log, re.MULTILINE)
    assert found, f"no FIGURE {name} in the log"
    return found.group(1)


# Interface, Start and restart: a start at n0 + 16 whose slot (B, n0 mod 8) holds n0, released in the cycle of
# that compare, counts in OVERFLOWS and changes nothing else. n0 plays its own words. The second n0 takes
# n0 + 16 across the wrap of the numbers.
@pytest.mark.parametrize("n0", ["0100", "fff8"])
def test_start_into_busy_slot(bench, n0):
    passed, log = run(bench, "+test=start_busy", f"+n0={n0}")
    assert passed, log[-4000:]


# Interface, Start and restart: a restart at n0 + k + 8 on path A whose slot holds the held copy of n0 + k counts
# in OVERFLOWS. The window and the held copy are kept, and the held copy plays.
@pytest.mark.parametrize("k", [1, 2, 3, 4])
def test_restart_into_busy_slot(bench, k):
    passed, log = run(bench, "+test=restart_busy", f"+k={k}")
    assert passed, log[-4000:]


# Interface, Release and due time: the slice looks for losses in one circuit per cycle, so the release scan
# comes round every CIRCUITS cycles, and the egress grants the slice once per grant period while nothing is due.
# Shifting the traffic over every combination of the two phases meets every alignment of the scan, the grants
# and the due times.
def shifts(log):
    return range(math.lcm(int(figure(log, "grant_period")), int(figure(log, "circuits"))))


# the number of shifts, spread evenly over that range, at which every circuit's release times are measured
MEASURED_SHIFTS = 8


@pytest.fixture(scope="module")
def probe(simulator_bench):
    passed, log = run(simulator_bench, "+test=release_scan")
    return log


# Interface, Release and due time: a control word of a number lost on both paths, compared after the bound on
# loss declaration, is late, counts in LATE and sends no event. The control word is compared CIRCUITS + 4
# cycles after N, or the bound plus one.
@pytest.mark.parametrize("starts", ["alone", "full"])
@pytest.mark.parametrize("offset", ["circuits+4", "bound+1"])
def test_late_control_word_after_loss(bench, probe, starts, offset):
    failed = {}
    for shift in shifts(probe):
        plusargs = ["+test=release_scan", f"+starts={starts}", f"+shift={shift}"]
        plusargs += ["+sharp"] if offset == "bound+1" else []
        passed, log = run(bench, *plusargs, quiet=True)
        if not passed:
            failed[shift] = [line for line in log.splitlines() if line.startswith("ERROR")]
    for shift, lines in failed.items():
        print(f"shift {shift}: FAIL")
        for line in lines:
            print("  ", line)
    print(f"starts {starts}, offset {offset}: {len(shifts(probe)) - len(failed)} of {len(shifts(probe))} shifts "
          f"pass{': FAIL' if failed else ''}")
    assert not failed, f"failing shifts: {sorted(failed)}"


# The release scan's case with the late control words of number 1, and without them, where no compare meets a
# decided loss
VARIANTS = {"late_words": [], "no_late_words": ["+without_late"]}


def watched(binary, starts, words, shift, circuit, phase):
    """One polled run: its plan, the reads that show a new release point, and its traffic's fingerprint"""
    _, log = run(binary, "+test=release_scan", f"+starts={starts}", f"+shift={shift}", f"+watch={circuit}",
                 f"+phase={phase}", *VARIANTS[words], quiet=True)
    plan = {}
    for number, due, fate in re.findall(rf"^plan: circuit {circuit} number (\d+) due in cycle (\d+), (.*)$", log,
                                        re.MULTILINE):
        plan[int(number)] = (int(due), fate)
    reads = [(int(cycle), int(point)) for cycle, point in
             re.findall(r"^watch: read of cycle (\d+) shows release point (\d+),", log, re.MULTILINE)]
    assert len(plan) == 4 and reads, log[-3000:]
    return plan, reads, figure(log, "trace")


def first_read(runs, number):
    """The first read of any phase that shows number released, or None"""
    seen = [next((cycle for cycle, point in reads if point > number), None) for _, reads, _ in runs]
    return None if None in seen else min(seen)


@pytest.fixture(scope="module")
def measured(simulator_bench, probe):
    """Every circuit polled at every phase of the register bus, at evenly spread shifts, with its traffic unpolled"""
    circuits = int(figure(probe, "circuits"))
    phases = int(figure(probe, "read_cycles"))
    span = shifts(probe)
    chosen = [span[index * len(span) // MEASURED_SHIFTS] for index in range(MEASURED_SHIFTS)]
    results = {}
    for starts in ("full", "alone"):
        for words in VARIANTS:
            for shift in chosen:
                unpolled = figure(run(simulator_bench, "+test=release_scan", f"+starts={starts}", f"+shift={shift}",
                                      *VARIANTS[words], quiet=True)[1], "trace")
                for circuit in range(circuits):
                    runs = [watched(simulator_bench, starts, words, shift, circuit, phase) for phase in range(phases)]
                    assert {trace for _, _, trace in runs} == {unpolled}, \
                        f"starts {starts}, {words}, shift {shift}, circuit {circuit}: polling changed the traffic"
                    results[starts, words, shift, circuit] = runs
    print(f"polled {circuits} circuits at shifts {chosen}, {phases} read phases each")
    return circuits, chosen, results


def release_latency(results):
    """Cycles from a release to the first read that shows it, from the good end of number 0 in the full variant

    The Interface releases a good copy kept on the reference path two cycles after its last word stands in the
    slice's input register, so number 0 of every circuit is released at its end. A release that came later would
    show a longer latency, so the shortest is taken, which gives a loss the latest release time.
    """
    latencies = []
    for (starts, _, _, _), runs in results.items():
        if starts != "full":
            continue
        released = int(re.match(r"released at its end in cycle (\d+)", runs[0][0][0][1]).group(1))
        latencies.append(first_read(runs, 0) - released)
    assert latencies, "no good end of number 0 was polled"
    print(f"a release is first shown by the read of {min(latencies)} to {max(latencies)} cycles later, "
          f"{len(latencies)} good ends")
    return min(latencies)


# Interface, Release and due time: every number lost on both paths is declared lost, and released as AIS,
# within the bound after its due time N has been reached, and not before.
@pytest.mark.parametrize("words", list(VARIANTS))
@pytest.mark.parametrize("starts", ["alone", "full"])
def test_loss_declared_within_bound(measured, probe, starts, words):
    circuits, chosen, results = measured
    bound = int(figure(probe, "loss_bound"))
    # Each control word of number 1 can meet its own circuit's AIS once, and
    # each such visit adds up to 2 cycles to the bound (Interface, Release and
    # due time).
    if words == "late_words":
        bound += 2 * circuits
    latency = release_latency(results)
    print(f"starts {starts}, {words}: every loss must be declared 0 to {bound} cycles after N")
    misses = []
    for circuit in range(circuits):
        delays = []
        for shift in chosen:
            runs = results[starts, words, shift, circuit]
            for number, (due, fate) in sorted(runs[0][0].items()):
                if fate != "lost":
                    continue
                seen = first_read(runs, number)
                if seen is None:
                    misses.append(f"circuit {circuit} number {number} at shift {shift}: no read shows its release")
                    continue
                delay = seen - latency - due
                delays.append((delay, shift, number))
                if not 0 <= delay <= bound:
                    misses.append(f"circuit {circuit} number {number} at shift {shift}: AIS released {delay} "
                                  "cycles after N")
        if delays:
            worst = max(delays)
            print(f"circuit {circuit:2d}: AIS released {min(delays)[0]} to {worst[0]} cycles after N, worst for "
                  f"number {worst[2]} at shift {worst[1]}{'' if worst[0] <= bound else ': FAIL'}")
    for miss in misses:
        print("ERROR", miss)
    assert not misses, f"{len(misses)} losses declared outside 0 to {bound} cycles after N"
