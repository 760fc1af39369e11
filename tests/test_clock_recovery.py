"""Clock-recovery loop in the simulator against the reference model, under delay variation and a phase step"""

import random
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

# the reset table with the step threshold open, so that every error reaches the clamp
STEP_OPEN = 0x1F060D16

# a faster table with the reset table's clamp of 128 units: G = 20, L = 11, K = 5, S = 14
FAST_TABLE = 0x0E050B14


def clamp_units(gain):
    """Largest move of the word in one update, 2^(L + 16 - G) units and at least one"""
    return 1 << max(((gain >> 8) & 0x1F) + 16 - (gain & 0x1F), 0)


def jumps(start_word, words):
    """The signed move of the word in each update"""
    signed = [loop_events.model.signed32(word) for word in [start_word] + list(words)]
    return [after - before for before, after in zip(signed, signed[1:])]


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


def simulate(bench, folder, events, gain=loop_events.model.LOOP_GAIN_RESET, start_word=0, writes=()):
    """Run the events through the loop's RTL: its frequency words for tag 0, in order

    writes are (event index, cycle, LOOP_GAIN) triples: the value is written in that cycle after the event's
    start, which is the event's step of that number, or the next event's start for cycle 9.
    """
    event_file = folder / "events.txt"
    update_file = folder / "updates.txt"
    write_file = folder / "writes.txt"
    with open(event_file, "w") as stream:
        for index, event in enumerate(events):
            seq, stamp = event[:2]
            path = event[2] if len(event) > 2 else 0
            stream.write(f"{path} {int(index == 0)} 0 {seq:04x} {stamp:08x}\n")
    write_file.write_text("".join(f"{index:x} {cycle:x} {value:08x}\n" for index, cycle, value in writes))
    command = [str(bench), f"+events={event_file}", f"+out={update_file}", f"+gain={gain:08x}",
               f"+period={loop_events.E1_PERIOD}", f"+start_word={start_word & 0xFFFFFFFF:08x}"]
    if writes:
        command.append(f"+writes={write_file}")
    print("running", len(events), "events in the simulator")
    result = subprocess.run(command, capture_output=True, text=True, timeout=900, cwd=folder)
    lines = [line for line in result.stdout.splitlines() if line.strip() and not line.startswith("- ")]
    assert result.returncode == 0 and lines and lines[-1] == "BENCH PASS", result.stdout[-3000:]

    # each write must land in the step that it names
    written = re.findall(r"^loop: LOOP_GAIN \S+ from step (\d+) of event (\d+)$", result.stdout, re.MULTILINE)
    made = [(int(index), int(step)) for step, index in written]
    assert made == [(index, cycle % 9) for index, cycle, _ in writes], made
    updates = [line.split() for line in update_file.read_text().splitlines()]
    assert all(tag == "0" for tag, _ in updates)
    words = [int(word, 16) for _, word in updates]

    # the first update is the register write of the start word
    assert words[0] == start_word & 0xFFFFFFFF
    final = int(re.search(r"^FIGURE word ([0-9a-f]+)$", result.stdout, re.MULTILINE).group(1), 16)
    return words[1:], final


def compare(bench, folder, events, gain=loop_events.model.LOOP_GAIN_RESET, start_word=0, gains=None, rtl=None):
    """RTL and model give the same words; the model's word after every event

    rtl is the RTL's run of these events when already made, and gains the model's LOOP_GAIN by event.
    """
    expected, _ = loop_events.follow(events, gain=gain, start_word=start_word, gains=gains)
    sent = [word for word, update in expected if update]
    words, final = rtl if rtl is not None else simulate(bench, folder, events, gain, start_word)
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
    rtl = simulate(bench, tmp_path, events)
    settled = [abs(loop_events.ppm_of(word) - 10) for word in rtl[0][200000:]]
    print(f"delay +/-{variation} cycles: after 200,000 events the RTL's word is at most {max(settled):.3f} ppm "
          "off the far end, bound 1")
    assert max(settled) <= 1.0
    compare(bench, tmp_path, events, rtl=rtl)


# P3: path A fails at packet 4,000 and returns at 8,000 with 25,000 cycles more delay, path B 40,000 cycles
# behind A, far end at +50 ppm, under little and under the largest delay variation
@pytest.mark.parametrize("variation", [500, 6250])
def test_reroute_of_the_reference_path(bench, tmp_path, variation):
    events = loop_events.two_path(12000, 50, variation, (1000, 41000), 4000, 8000, 25000, seed=12)
    start = loop_events.word_of(50)
    rtl = simulate(bench, tmp_path, events, start_word=start)
    error = worst(rtl[0])
    print(f"reroute: the RTL's word at most {error:.3f} ppm off the far end, bound {BOUNDS[6250]}")
    assert error <= BOUNDS[6250]
    compare(bench, tmp_path, events, start_word=start, rtl=rtl)


# D5: one packet at a time is delayed or advanced by the given cycles, below the clamp of 2^13 cycles, just
# above it and up to the step threshold of 2^14 cycles, then with the step check open up to 2^19 cycles.
# Beyond the clamp the update is exactly the clamp, 128 units at the reset value, with the error's sign.
CLAMP_CASES = [(loop_events.model.LOOP_GAIN_RESET, [4096, 8000, 8300, 12000, 16000]),
               (STEP_OPEN, [8300, 100000, 400000, 500000])]


@pytest.mark.parametrize("gain, displacements", CLAMP_CASES, ids=["reset table", "step check open"])
def test_clamp_bounds_one_update(bench, tmp_path, gain, displacements):
    clamp_cycles = 1 << ((gain >> 8) & 0x1F)
    bound = clamp_units(gain)
    outliers = {}
    for number, cycles in enumerate(displacements):
        outliers[200 + 800 * number] = cycles
        outliers[600 + 800 * number] = -cycles
    events = loop_events.far_end(200 + 800 * len(displacements), 50, 8, seed=6, outliers=outliers)
    start = loop_events.word_of(50)
    rtl = simulate(bench, tmp_path, events, gain=gain, start_word=start)
    expected = compare(bench, tmp_path, events, gain=gain, start_word=start, rtl=rtl)

    # both the RTL's updates and the model's stay within the clamp
    rtl_moves = jumps(start, rtl[0])
    model_moves = jumps(start, [word for word, sent in expected if sent])
    print(f"LOOP_GAIN {gain:08x}: updates move the word by {min(rtl_moves)} to {max(rtl_moves)} units in the RTL, "
          f"{min(model_moves)} to {max(model_moves)} in the model, bound {bound}")
    assert max(abs(move) for move in rtl_moves) <= bound
    assert max(abs(move) for move in model_moves) <= bound

    # every packet beyond the clamp meets it, from either side
    update_of = {}
    for index, (_, sent) in enumerate(expected):
        if sent:
            update_of[index] = len(update_of)
    for index, cycles in sorted(outliers.items()):
        move = rtl_moves[update_of[index]]
        print(f"packet {index} moved by {cycles:+} cycles: the word moves by {move:+} units")
        if abs(cycles) > clamp_cycles + 100:
            assert move == (bound if cycles > 0 else -bound)
        else:
            assert 0 < abs(move) < bound and (move > 0) == (cycles > 0)


def test_clamp_below_one_unit(bench, tmp_path):
    # With L = 5 the clamp is half a unit at G = 22, and the dither still rounds it to one unit now and then.
    gain = STEP_OPEN & ~0x1F00 | 0x0500
    events = loop_events.far_end(3000, 50, 500, seed=8)
    start = loop_events.word_of(50)
    rtl = simulate(bench, tmp_path, events, gain=gain, start_word=start)
    compare(bench, tmp_path, events, gain=gain, start_word=start, rtl=rtl)
    moves = jumps(start, rtl[0])
    print(f"LOOP_GAIN {gain:08x}: updates move the word by {min(moves)} to {max(moves)} units, "
          f"bound {clamp_units(gain)}")
    assert clamp_units(gain) == 1
    assert min(moves) == -1 and max(moves) == 1


# P2's dither with numbers missing: a far end 10 ppm off reached from a word of 0 under +/-8 cycles or none, as
# in the cases above, when the loop sees only some numbers. With every other number lost on both paths the
# dither's bit 15 stays 0 or 1, and with every fourth event dropped at a full queue its top two bits miss
# one value. Random drops leave it spread. The run with every other number is twice as long, because the
# word can drift out of the bound after 240,000 packets. With the dither taken from the numbers only the
# random drops met the bound. The dither now comes from an LFSR that steps once per update, whatever
# numbers arrive.
def quarter_dropped(count, seed=40):
    generator = random.Random(seed)
    return [generator.random() >= 0.25 for _ in range(count)]


THINNING = {
    "even numbers kept": (480000, 8, lambda index: index % 2 == 0),
    "odd numbers kept": (480000, 8, lambda index: index % 2 == 1),
    "odd numbers kept, no delay variation": (240000, 0, lambda index: index % 2 == 1),
    "a quarter of the events dropped at random": (240000, 8, quarter_dropped(240000).__getitem__),
    "every fourth event dropped": (240000, 8, lambda index: index % 4 != 0),
}


@pytest.mark.parametrize("thinning", list(THINNING))
def test_reaches_a_far_end_with_numbers_missing(bench, tmp_path, thinning):
    count, variation, keep = THINNING[thinning]
    events, packets = loop_events.kept(loop_events.far_end(count, 10, variation, seed=28), keep)
    rtl = simulate(bench, tmp_path, events)
    expected = compare(bench, tmp_path, events, rtl=rtl)

    # bound the RTL's words from packet 200,000 on
    updated = [packet for packet, (_, sent) in zip(packets, expected) if sent]
    errors = [loop_events.ppm_of(word) - 10 for packet, word in zip(updated, rtl[0]) if packet >= 200000]
    error = max(abs(value) for value in errors)
    print(f"{thinning}: {len(events)} events of {count} packets, delay +/-{variation} cycles, from packet "
          f"200,000 on the word is {min(errors):+.3f} to {max(errors):+.3f} ppm off the far end, bound 1")
    assert error <= 1.0, f"listed miss: with {thinning} the word is up to {error:.3f} ppm off, bound 1 ppm"


# LOOP_GAIN written while events flow: from the reset table to FAST_TABLE and back, each write in one cycle
# of an event that carries a packet 8,000 cycles off. Both tables clamp one update at 128 units. The packet's
# side alternates from one pair of writes to the next, and each cycle meets both sides, because every such
# packet moves the word by about 0.2 ppm once the fast table's phase correction has followed it and pulled
# it back.
def gain_writes(cycles, start=2000, spacing=1000):
    writes = []
    outliers = {}
    event = start
    for pair, cycle in enumerate(cycles):
        side = 1 if pair % 2 == 0 else -1
        for value, cycles_off in ((FAST_TABLE, 8000 * side), (loop_events.model.LOOP_GAIN_RESET, -8000 * side)):
            writes.append((event, cycle, value))
            outliers[event] = cycles_off
            event += spacing
    return writes, outliers


def test_gain_written_while_events_flow(bench, tmp_path):
    # A write seen from step 6 on is used by that event, and one seen from step 8 on by the next.
    writes, outliers = gain_writes([1, 2, 3, 4, 5, 6, 8, 9, 9, 8, 6, 5, 4, 3, 2, 1])
    gains = {index + (cycle >= 8): value for index, cycle, value in writes}
    last = writes[-1][0]
    events = loop_events.far_end(last + 4000, 50, 500, seed=7, outliers=outliers)
    start = loop_events.word_of(50)
    rtl = simulate(bench, tmp_path, events, start_word=start, writes=writes)
    compare(bench, tmp_path, events, start_word=start, gains=gains, rtl=rtl)

    # bound every update, and the word after the last write
    moves = jumps(start, rtl[0])
    error = worst(rtl[0])
    settled = worst(rtl[0][last - 1:])
    print(f"{len(writes)} writes: updates move the word by {min(moves)} to {max(moves)} units, bound 128; the word "
          f"is within {error:.3f} ppm of the far end, and within {settled:.3f} ppm from the last write on, "
          f"bound {BOUNDS[500]}")
    assert clamp_units(FAST_TABLE) == clamp_units(loop_events.model.LOOP_GAIN_RESET) == 128
    assert max(abs(move) for move in moves) <= 128
    assert settled <= BOUNDS[500]


def test_gain_written_in_the_update_step(bench, tmp_path):
    # Written in step 7 of an event, after its step 6 has clamped the error and before step 7 scales it. The
    # loop that scaled by the gain of step 7 moved the word by up to 2^(13 + 16 - 20) units there. The event
    # now uses LOOP_GAIN as it stands in step 6, so such a write is used from the next event, in RTL and
    # model alike.
    writes, outliers = gain_writes([7, 7])
    gains = {index + 1: value for index, _, value in writes}
    last = writes[-1][0]
    events = loop_events.far_end(last + 4000, 50, 500, seed=7, outliers=outliers)
    start = loop_events.word_of(50)
    rtl = simulate(bench, tmp_path, events, start_word=start, writes=writes)
    compare(bench, tmp_path, events, start_word=start, gains=gains, rtl=rtl)
    words = rtl[0]

    moves = jumps(start, words)
    worst_move = max(abs(move) for move in moves)
    settled = worst(words[last - 1:])
    for index, _, value in writes:
        print(f"LOOP_GAIN {value:08x} written in step 7 of event {index}: the word moves by "
              f"{moves[index - 1]:+} units")
    print(f"updates move the word by {min(moves)} to {max(moves)} units, bound 128, and from the last write on "
          f"it stays within {settled:.3f} ppm of the far end, bound {BOUNDS[500]}")
    assert settled <= BOUNDS[500]
    assert worst_move <= 128, f"listed miss: a gain write in step 7 moves the word by {worst_move} units at once"
