"""Clock-recovery loop in the simulator against the reference model, under delay variation and a phase step"""

import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "tests"))

import loop_events  # noqa: E402

SOURCES = [ROOT / "tb" / "models" / "RM_IHPSG13_1P_256x32_c2_bm_bist.sv", ROOT / "rtl" / "cem_sram_256x32.sv",
           ROOT / "rtl" / "cem_clock_recovery.sv", ROOT / "tests" / "clock_recovery_tb.sv"]

# E1 tolerance is +/-50 ppm. The word may miss the far end by a tenth of that under +/-50 us of delay
# variation, and by 1 ppm under +/-4 us.
BOUNDS = {500: 1.0, 6250: 5.0}

# the update table before the phase-step threshold: gain 8, clamp 256 cycles, anchor by half the error
OLD_TABLE = 0x1F010808


def simulator_build():
    """The project checks' simulator build line, from their make include"""
    result = subprocess.run(["make", "-s", "--no-print-directory", "print-SCAN_SIM_BUILD"], cwd=ROOT,
                            capture_output=True, text=True, timeout=60)
    assert result.returncode == 0 and "{top}" in result.stdout, result.stdout + result.stderr
    return result.stdout.strip()


@pytest.fixture(scope="module")
def bench(tmp_path_factory):
    """The testbench built once, as the project's netlist checks build theirs"""
    folder = tmp_path_factory.mktemp("clock_recovery")
    files = folder / "files.f"
    files.write_text("\n".join(str(path) for path in SOURCES) + "\n")
    command = simulator_build().format(top="clock_recovery_tb", dir=folder, files=files)
    result = subprocess.run(command, shell=True, capture_output=True, text=True, timeout=600)
    assert result.returncode == 0, result.stdout[-3000:] + result.stderr[-3000:]
    return folder / "clock_recovery_tb"


def simulate(bench, folder, events, gain=loop_events.model.LOOP_GAIN_RESET, start_word=0):
    """Run the events through the loop's RTL: its frequency words for tag 0, in order"""
    event_file = folder / "events.txt"
    update_file = folder / "updates.txt"
    with open(event_file, "w") as stream:
        for index, event in enumerate(events):
            seq, stamp = event[:2]
            path = event[2] if len(event) > 2 else 0
            stream.write(f"{path} {int(index == 0)} 0 {seq:04x} {stamp:08x}\n")
    command = [str(bench), f"+events={event_file}", f"+out={update_file}", f"+gain={gain:08x}",
               f"+period={loop_events.E1_PERIOD}", f"+start_word={start_word & 0xFFFFFFFF:08x}"]
    print("running", len(events), "events in the simulator")
    result = subprocess.run(command, capture_output=True, text=True, timeout=900, cwd=folder)
    lines = [line for line in result.stdout.splitlines() if line.strip() and not line.startswith("- ")]
    assert result.returncode == 0 and lines and lines[-1] == "BENCH PASS", result.stdout[-3000:]
    updates = [line.split() for line in update_file.read_text().splitlines()]
    assert all(tag == "0" for tag, _ in updates)
    words = [int(word, 16) for _, word in updates]

    # the first update is the register write of the start word
    assert words[0] == start_word & 0xFFFFFFFF
    final = int(re.search(r"^FIGURE word ([0-9a-f]+)$", result.stdout, re.MULTILINE).group(1), 16)
    return words[1:], final


def compare(bench, folder, events, gain=loop_events.model.LOOP_GAIN_RESET, start_word=0):
    """RTL and model give the same words; the model's word after every event"""
    expected, _ = loop_events.follow(events, gain=gain, start_word=start_word)
    sent = [word for word, update in expected if update]
    words, final = simulate(bench, folder, events, gain, start_word)
    print(f"{len(words)} updates from the RTL, {len(sent)} from the model")
    assert len(words) == len(sent)
    mismatch = next((index for index, (rtl, ref) in enumerate(zip(words, sent)) if rtl != ref), None)
    assert mismatch is None, f"update {mismatch}: RTL {words[mismatch]:08x}, model {sent[mismatch]:08x}"
    assert final == expected[-1][0]
    return expected


def worst(words, ppm=50):
    return max(abs(loop_events.ppm_of(word) - ppm) for word in words)


@pytest.mark.parametrize("variation", sorted(BOUNDS))
def test_far_end_held_under_delay_variation(bench, tmp_path, variation):
    events = loop_events.far_end(40000, 50, variation, seed=variation)
    expected = compare(bench, tmp_path, events, start_word=loop_events.word_of(50))
    error = worst(word for word, _ in expected)
    print(f"delay +/-{variation} cycles: at most {error:.3f} ppm off the far end, bound {BOUNDS[variation]}")
    assert error <= BOUNDS[variation]


def test_settles_from_zero_under_delay_variation(bench, tmp_path):
    # At the reset gain the word comes within 5 ppm of a far end 50 ppm off in about 160,000 packets (40 s
    # of E1) under +/-50 us of delay variation.
    events = loop_events.far_end(240000, 50, 6250, seed=3)
    expected = compare(bench, tmp_path, events)
    settled = [word for word, _ in expected[200000:]]
    print(f"after 200,000 events: at most {worst(settled):.3f} ppm off the far end")
    assert worst(settled) <= BOUNDS[6250]


def test_phase_step_takes_one_new_anchor(bench, tmp_path):
    events = loop_events.far_end(6000, 50, 500, step_at=3000, step=200000, seed=4)
    expected = compare(bench, tmp_path, events, start_word=loop_events.word_of(50))

    # the first event beyond the threshold is held, the second takes the new anchor, and the word stays
    assert [index for index, (_, sent) in enumerate(expected) if not sent] == [0, 3000, 3001]
    assert expected[2999][0] == expected[3001][0]
    assert worst(word for word, _ in expected) <= BOUNDS[500]


def test_old_table_breaks_the_bound(bench, tmp_path):
    # The same check fails on the table that wandered: gain 8, clamp 256 cycles, no step threshold.
    events = loop_events.far_end(5000, 50, 500, seed=5)
    expected = compare(bench, tmp_path, events, gain=OLD_TABLE, start_word=loop_events.word_of(50))
    error = worst(word for word, _ in expected)
    print(f"old table: {error:.1f} ppm off the far end")
    assert error > BOUNDS[500]


# P2: a far end 10 ppm off, within the dead zone of a fixed rounding term, reached from a word of 0 with
# little delay variation. The word must come within 1 ppm, as it does under +/-4 us.
@pytest.mark.parametrize("variation", [0, 8])
def test_reaches_a_far_end_within_the_dead_zone(bench, tmp_path, variation):
    events = loop_events.far_end(240000, 10, variation, seed=20 + variation)
    words, _ = simulate(bench, tmp_path, events)
    settled = [abs(loop_events.ppm_of(word) - 10) for word in words[200000:]]
    print(f"delay +/-{variation} cycles: after 200,000 events the RTL's word is at most {max(settled):.3f} ppm "
          "off the far end, bound 1")
    assert max(settled) <= 1.0
    compare(bench, tmp_path, events)


# P3: path A fails at packet 4,000 and returns at 8,000 with 25,000 cycles more delay, path B 40,000 cycles
# behind A, far end at +50 ppm, under little and under the largest delay variation
@pytest.mark.parametrize("variation", [500, 6250])
def test_reroute_of_the_reference_path(bench, tmp_path, variation):
    events = loop_events.two_path(12000, 50, variation, (1000, 41000), 4000, 8000, 25000, seed=12)
    start = loop_events.word_of(50)
    words, _ = simulate(bench, tmp_path, events, start_word=start)
    error = worst(words)
    print(f"reroute: the RTL's word at most {error:.3f} ppm off the far end, bound {BOUNDS[6250]}")
    assert error <= BOUNDS[6250]
    compare(bench, tmp_path, events, start_word=start)
