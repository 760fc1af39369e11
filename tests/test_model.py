"""Reference model checks"""

import os
import sys

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import cem_model as model  # noqa: E402
from cem_model import A, B, Scenario, label_of  # noqa: E402


def scenario_with(tags, target=500, period=1000, allowance=16, gain=0x0B010803):
    scenario = Scenario("check", "model check")
    for tag in tags:
        scenario.map_circuit(label_of(tag), tag)
        scenario.configure(tag, target, period, allowance)
        scenario.write(0x100 + 4 * tag + 2, 0x1000 + tag)
    scenario.write(model.REG_E1_PERIOD, period)
    scenario.write(model.REG_LOOP_GAIN, gain)
    scenario.write(model.REG_CONTROL, 0x7)
    return scenario, scenario.cursor + 100


def send(scenario, path, tag, seq, start, words=model.PACKET_WORDS):
    return scenario.packet(path, start, label_of(tag), seq, words, tag=tag)


def played(result, tag):
    return [(d.seq, d.kind, d.path) for d in result.descriptors if d.tag == tag and not d.optional]


def counts(result, tag):
    return result.block.slice_count[tag // model.SLICE_TAGS]


def end(scenario, time):
    scenario.operation(model.Operation(model.OP_WAIT, time))


def test_first_copy_kept_and_late_twin():
    scenario, begin = scenario_with([3])
    for n in range(4):
        send(scenario, A, 3, n, begin + 1000 * n)
        send(scenario, B, 3, n, begin + 1000 * n + 40)
    end(scenario, begin + 4500)
    result = model.run(scenario)
    assert played(result, 3)[:4] == [(n, "payload", A) for n in range(4)]
    assert counts(result, 3)["late"] == 4
    assert counts(result, 3)["twins"] == 0


def test_standby_played_when_first_ends_bad():
    scenario, begin = scenario_with([5])
    send(scenario, A, 5, 0, begin)
    send(scenario, A, 5, 1, begin + 1000, words=9)
    send(scenario, B, 5, 1, begin + 1001)
    send(scenario, A, 5, 2, begin + 2000)
    send(scenario, B, 5, 2, begin + 2004)
    end(scenario, begin + 3600)
    result = model.run(scenario)
    assert played(result, 5)[:3] == [(0, "payload", A), (1, "payload", B), (2, "payload", A)]
    assert counts(result, 5)["bad_copies"] == 1
    assert counts(result, 5)["twins"] == 0


def test_loss_by_time_and_late_copy_after_ais():
    scenario, begin = scenario_with([7])
    for n in range(6):
        if n != 2:
            send(scenario, A, 7, n, begin + 1000 * n)
        send(scenario, B, 7, n, begin + 1000 * n + 1100)
    end(scenario, begin + 6500)
    result = model.run(scenario)
    assert played(result, 7)[:4] == [(0, "payload", A), (1, "payload", A), (2, "ais", None), (3, "payload", A)]
    dues = [d.due for d in result.descriptors if d.tag == 7][:4]
    assert [b - a for a, b in zip(dues, dues[1:])] == [1000, 1000, 1000]


def test_held_and_other_path_due_on_schedule():
    scenario, begin = scenario_with([9], allowance=8)
    send(scenario, A, 9, 0, begin)
    send(scenario, A, 9, 2, begin + 1000 + 100)
    send(scenario, B, 9, 1, begin + 1000 + 300)
    end(scenario, begin + 2600)
    result = model.run(scenario)
    descriptors = [d for d in result.descriptors if d.tag == 9]
    assert [(d.seq, d.path) for d in descriptors[:3]] == [(0, A), (1, B), (2, A)]
    assert descriptors[1].due == descriptors[0].due + 1000
    assert descriptors[2].due == descriptors[1].due + 1000


def test_restart_only_after_eight_losses():
    scenario, begin = scenario_with([20], period=600, target=400)
    for n in range(12):
        send(scenario, A, 20, n, begin + 600 * n)
    for index, n in enumerate(range(2, 11)):
        send(scenario, B, 20, n, begin + 600 * 11 + 100 + 18 * index)
    send(scenario, B, 20, 900, begin + 600 * 11 + 300)
    send(scenario, A, 20, 5000, begin + 600 * 22)
    end(scenario, begin + 600 * 24)
    result = model.run(scenario)
    slice_counts = counts(result, 20)
    assert slice_counts["late"] == 9
    assert slice_counts["out_of_range"] == 1
    assert slice_counts["restarts"] == 1
    anchors = [event for event in result.events if event[2] == 20 and event[5]]
    assert [event[4] for event in anchors] == [0, 5000]


def test_restart_allowed_before_a_release():
    scenario, begin = scenario_with([19], period=600, target=400)
    send(scenario, A, 19, 100, begin)
    send(scenario, B, 19, 300, begin + 5)
    end(scenario, begin + 1500)
    result = model.run(scenario)
    assert counts(result, 19)["restarts"] == 1
    assert counts(result, 19)["restart_drops"] == 1
    assert played(result, 19)[:1] == [(300, "payload", B)]
    anchors = [event[5] for event in result.events if event[2] == 19]
    assert anchors == [True, True]


# A restart whose slot on its own path holds a copy in the window is refused: the control word counts in
# OVERFLOWS, and the window and its held copy stay. The start copy on path B streams through a gap, so that
# nothing is released, and path A's copy of 102 is held behind it when path A brings 110.
def test_restart_onto_a_held_copy_is_an_overflow():
    scenario, begin = scenario_with([21], period=1000, target=2000)
    scenario.packet(B, begin, label_of(21), 100, tag=21, gap_at=5, gap_length=600)
    send(scenario, A, 21, 102, begin + 40)
    send(scenario, A, 21, 110, begin + 80)
    end(scenario, begin + 6000)
    result = model.run(scenario)
    assert counts(result, 21)["overflows"] == 1
    assert counts(result, 21)["restarts"] == 0
    assert counts(result, 21)["restart_drops"] == 0
    assert played(result, 21)[:3] == [(100, "payload", B), (101, "ais", None), (102, "payload", A)]
    assert [event[4] for event in result.events if event[2] == 21] == [100, 102]


def test_loop_update_steps():
    scenario, begin = scenario_with([17], gain=0x0B010402)
    send(scenario, A, 17, 0, begin)
    send(scenario, A, 17, 1, begin + 1000 + 12)
    send(scenario, A, 17, 3, begin + 2100)
    send(scenario, A, 17, 2, begin + 2200)
    end(scenario, begin + 4600)
    result = model.run(scenario)
    words = [update[2] for update in result.updates if update[1] == 17 and update[7]]
    start = 0x1000 + 17

    # the stamp 12 cycles late moves the word by E x 16 / 2^G rounded, E in units of 2^-12 cycle
    error = 12 * 4096 - start // 16
    first = start + (error * 16 + 2) // 4
    assert words[0] == first

    # 3 arrives 900 cycles early, below the step threshold of 2^11 cycles: the frequency update's
    # error is clamped to 2^(L + 12), and 2 is then stale
    assert words[1] == (first + (-(1 << 16) * 16 + 2) // 4) & 0xFFFFFFFF
    assert len(words) == 2
    assert played(result, 17)[:4] == [(n, "payload", A) for n in range(4)]


def test_race_is_reported():
    scenario, begin = scenario_with([18])
    send(scenario, A, 18, 0, begin)
    send(scenario, B, 18, 0, begin + 15)
    end(scenario, begin + 1000)
    with pytest.raises(model.Ambiguity):
        model.run(scenario)


@pytest.mark.parametrize("name", ["bringup", "outage", "lengths"])
def test_runs_build(name):
    sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))
    import cem_runs
    result = model.run(cem_runs.RUNS[name]())
    assert result.descriptors


def test_cases_match_the_model(tmp_path):
    import subprocess
    root = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
    subprocess.run([sys.executable, os.path.join(root, "model", "cem_cases.py"), "--out", str(tmp_path)],
                   check=True, capture_output=True)
    committed = os.path.join(root, "tests", "cases")
    for run in sorted(os.listdir(tmp_path)):
        for name in sorted(os.listdir(tmp_path / run)):
            with open(tmp_path / run / name) as fresh, open(os.path.join(committed, run, name)) as stored:
                assert fresh.read() == stored.read(), f"{run}/{name} differs from the model"


def test_constant_delay_difference_moves_nothing():
    import cem_runs
    result = model.run(cem_runs.RUNS["delays"]())
    words = [update[2] for update in result.updates if update[1] == 18 and update[7]]
    assert len(set(words[1:])) == 1
    dues = [d.due for d in result.descriptors if d.tag == 18 and not d.optional]
    assert {later - earlier for earlier, later in zip(dues, dues[1:])} == {1000}


def test_path_b_waits_only_behind_its_own_slice():
    scenario, begin = scenario_with([2, 3, 34])
    same = send(scenario, B, 3, 0, begin + 3)
    other = send(scenario, B, 34, 0, begin + 203)
    scenario.packet(A, begin, label_of(2), 0, tag=2, gap_at=1, gap_length=3)
    scenario.packet(A, begin + 200, label_of(2), 1, tag=2, gap_at=1, gap_length=3)
    end(scenario, begin + 1500)
    model.run(scenario)
    assert same.arrival == same.stamp + model.SLICE_DELAY + 1
    assert other.arrival == other.stamp + model.SLICE_DELAY


def test_stuck_memories_fail_the_first_run_only():
    scenario = Scenario("check", "model check")
    scenario.stuck = (1 << 9) | (1 << 21)
    for _ in range(2):
        scenario.operation(model.Operation(model.OP_MBIST, scenario.cursor + 100))
        scenario.operation(model.Operation(model.OP_MBIST_WAIT, scenario.cursor + 100))
        scenario.read(model.REG_MBIST_FAIL)
        scenario.read(model.slice_register(1, model.OFFSET_MBIST_STATUS))
    waits = [op for op in scenario.epoch.operations if op.code == model.OP_MBIST_WAIT]
    reads = [op for op in scenario.epoch.operations if op.code == model.OP_READ]
    model.run(scenario)
    assert [op.expect for op in waits] == [0, 1]
    assert [op.expect for op in reads] == [(1 << 9) | (1 << 21), 0x43, 0, 0x1]


def test_path_b_stays_late_until_an_idle_cycle():
    scenario, begin = scenario_with([3, 20])
    send(scenario, A, 3, 0, begin)
    first = send(scenario, B, 20, 0, begin)
    second = send(scenario, B, 20, 1, begin + model.PACKET_WORDS)
    third = send(scenario, B, 20, 2, begin + 2 * model.PACKET_WORDS + 1)
    end(scenario, begin + 2000)
    model.run(scenario)
    assert [p.arrival - p.stamp for p in (first, second, third)] == [model.SLICE_DELAY + 1] * 2 + [model.SLICE_DELAY]


def test_full_loop_queue_drops_events():
    tags = [0, 1, 16, 17, 32, 33, 48, 49, 2, 34]
    scenario, begin = scenario_with(tags, target=1200, period=2000)
    for index, tag in enumerate(tags):
        send(scenario, A if index % 2 == 0 else B, tag, 0, begin + 18 * index + 9 * (index % 2))
    burst = begin + 400
    for index, tag in enumerate(tags):
        send(scenario, A if index % 2 == 0 else B, tag, 1, burst + index, words=2)
    end(scenario, begin + 1000)
    result = model.run(scenario)

    # one event a cycle: the loop takes the first at once, four fill the queue, the other five are dropped
    assert result.block.event_drops == 5
    assert result.block.event_count == len(tags) + 5
    updated = [update[1] for update in result.updates if update[7] and update[3] == 1]
    assert updated == tags[:5]


def test_standby_of_a_replacement():
    scenario, begin = scenario_with([6])
    send(scenario, A, 6, 0, begin)
    for n, replacement_words in ((1, model.PACKET_WORDS), (2, 12)):
        start = begin + 1000 * n
        send(scenario, A, 6, n, start, words=9)
        send(scenario, B, 6, n, start + 12, words=replacement_words)
        scenario.packet(A, start + 16, label_of(6), n, model.PACKET_WORDS, tag=6, gap_at=10, gap_length=12)
    send(scenario, A, 6, 3, begin + 3000)
    end(scenario, begin + 4600)
    result = model.run(scenario)

    # dropped when the replacement ends good, played when it ends bad, due on the schedule
    assert played(result, 6)[:4] == [(0, "payload", A), (1, "payload", B), (2, "payload", A), (3, "payload", A)]
    outcomes = [p.outcome for p in scenario.epochs[0].packets if p.seq == 2]
    assert outcomes == ["kept", "replacement", "standby"]
    dues = [d.due for d in result.descriptors if d.tag == 6][:3]
    assert dues[2] - dues[1] == 1000
    assert counts(result, 6)["bad_copies"] == 3


def test_both_good_in_one_cycle_keep_path_a():
    scenario, begin = scenario_with([4])
    for n, first, other in ((0, B, A), (1, A, B), (2, B, A)):
        start = begin + 1000 * n
        scenario.packet(first, start, label_of(4), n, model.PACKET_WORDS, tag=4, gap_at=9, gap_length=5)
        send(scenario, other, 4, n, start + 5)
    end(scenario, begin + 3600)
    result = model.run(scenario)

    # path A's copy whichever came first, due from the first copy's arrival
    assert played(result, 4)[:3] == [(n, "payload", A) for n in range(3)]
    packets = scenario.epochs[0].packets
    assert all(p.finish == q.finish for p in packets for q in packets if p.seq == q.seq)
    dues = [d.due for d in result.descriptors if d.tag == 4][:3]
    arrivals = [p.arrival for p in packets if p.path == B and p.seq in (0, 2)]
    assert [dues[0], dues[2]] == [arrival + 500 for arrival in arrivals]
    for name in ("twins", "overflows", "bad_copies", "late"):
        assert counts(result, 4)[name] == 0


def test_standby_compared_at_a_good_end():
    scenario, begin = scenario_with([7])
    for n, first, other in ((0, A, B), (1, B, A)):
        start = begin + 1000 * n
        send(scenario, first, 7, n, start)
        send(scenario, other, 7, n, start + model.PACKET_WORDS - 2)
    end(scenario, begin + 2600)
    result = model.run(scenario)

    # kept as standby, discarded by the good end of the same cycle
    packets = scenario.epochs[0].packets
    for n in (0, 1):
        first, standby = sorted((p for p in packets if p.seq == n), key=lambda p: p.start)
        assert standby.arrival == first.finish
        assert standby.outcome == "standby"
    assert played(result, 7)[:2] == [(0, "payload", A), (1, "payload", B)]
    for name in ("twins", "overflows", "late"):
        assert counts(result, 7)[name] == 0


# E1 tolerance is +/-50 ppm; the word may miss the far end by a tenth of that under +/-50 us of
# delay variation, and by 1 ppm under +/-4 us
LOOP_BOUNDS = [(500, 1.0), (6250, 5.0)]


@pytest.mark.parametrize("variation,bound", LOOP_BOUNDS)
def test_loop_holds_the_far_end_under_delay_variation(variation, bound):
    import loop_events
    events = loop_events.far_end(20000, 50, variation)
    words, block = loop_events.follow(events, start_word=loop_events.word_of(50))
    errors = [loop_events.ppm_of(word) - 50 for word, _ in words]
    print(f"delay +/-{variation} cycles: word {min(errors):+.3f} to {max(errors):+.3f} ppm off the far end")
    assert max(abs(error) for error in errors) <= bound
    assert block.update_count >= len(events) - 2


def test_phase_step_takes_one_new_anchor():
    import loop_events
    events = loop_events.far_end(4000, 50, 500, step_at=2000, step=200000)
    words, block = loop_events.follow(events, start_word=loop_events.word_of(50))

    # the first event beyond the step threshold is held, the second takes the new anchor
    assert [index for index, (_, sent) in enumerate(words) if not sent] == [0, 2000, 2001]
    assert words[1999][0] == words[2001][0]
    assert max(abs(loop_events.ppm_of(word) - 50) for word, _ in words) <= 1.0


def test_single_outlier_moves_nothing():
    import loop_events
    events = loop_events.far_end(3000, 50, 500)
    seq, stamp = events[1500]
    events[1500] = (seq, (stamp + 200000) & model.MASK32)
    words, block = loop_events.follow(events, start_word=loop_events.word_of(50))
    assert [index for index, (_, sent) in enumerate(words) if not sent] == [0, 1500]
    assert words[1499][0] == words[1500][0]
    assert max(abs(loop_events.ppm_of(word) - 50) for word, _ in words) <= 1.0


def test_delays_run_holds_the_far_end():
    import cem_runs
    result = model.run(cem_runs.RUNS["delays"]())
    words = [update[2] for update in result.updates if update[1] == cem_runs.WANDER_TAG and update[7]]
    expected = cem_runs.wander_word(cem_runs.WANDER_PPM)
    bound = cem_runs.WANDER_BOUND_PPM * 1e-6 * cem_runs.WANDER_PERIOD * 65536
    errors = [model.signed32(word) - expected for word in words]
    print(f"wander circuit: {len(words)} updates, word {min(errors)} to {max(errors)} units off, bound {bound:.0f}")
    assert len(words) == cem_runs.WANDER_PACKETS - 1
    assert max(abs(error) for error in errors) <= bound


def test_counts_reads_the_slice_of_the_tag():
    # Tag 24 is circuit 8 of slice 1: its late copies count there and nowhere else
    scenario, begin = scenario_with([24])
    for n in range(3):
        send(scenario, A, 24, n, begin + 1000 * n)
        send(scenario, B, 24, n, begin + 1000 * n + 40)
    end(scenario, begin + 3500)
    result = model.run(scenario)
    late = [slice_counts["late"] for slice_counts in result.block.slice_count]
    assert late == [0, 3, 0, 0]
    assert counts(result, 24)["late"] == 3


def test_cut_copy_is_declared_lost():
    # P1: B is down after 10 and A is cut after word 9 of 15 with no tlast. From 15 on every number plays
    # AIS, one period after the other, until path B returns far ahead at 1,000 and restarts the circuit.
    import cem_runs
    scenario = cem_runs.RUNS["outage"]()
    result = model.run(scenario)
    epoch = scenario.epochs[-1].number
    tag = cem_runs.CUT_TAG
    period = cem_runs.CUT_PERIOD
    played_here = [d for d in result.descriptors if d.tag == tag and d.epoch == epoch and not d.optional]
    numbers = [(d.seq, d.kind, d.path) for d in played_here]
    print("cut copy:", numbers[cem_runs.CUT_SEQ - 1:cem_runs.CUT_SEQ + 12])
    assert numbers[:cem_runs.CUT_SEQ] == [(n, "payload", A) for n in range(cem_runs.CUT_SEQ)]
    after = played_here[cem_runs.CUT_SEQ:]
    ais = [d for d in after if d.kind == "ais"]
    ais = ais[:next((i for i, d in enumerate(after) if d.kind != "ais"), len(after))]
    assert len(ais) >= 8
    assert [d.seq for d in ais] == list(range(cem_runs.CUT_SEQ, cem_runs.CUT_SEQ + len(ais)))
    last_payload = played_here[cem_runs.CUT_SEQ - 1]
    assert [d.due - last_payload.due for d in ais] == [period * (k + 1) for k in range(len(ais))]
    assert ais[0].release <= ais[0].due + period + model.LOSS_SCAN
    returned = after[len(ais):]
    assert [(d.seq, d.kind, d.path) for d in returned][:12] == [
        (n, "payload", B) for n in range(cem_runs.CUT_RETURN, cem_runs.CUT_RETURN + 12)]
    anchors = [(event[4], event[3]) for event in result.events if event[2] == tag and event[0] == epoch and event[5]]
    assert anchors == [(0, A), (cem_runs.CUT_RETURN, B)]


def test_reference_change_keeps_the_schedule():
    # P4: A at 20 cycles, B at 40,020, target 60,000. A fails at 100 and returns at 112, so the reference
    # path passes to B and back to A. Every packet stays due one period after the one before, and the
    # frequency word stays where it was.
    import cem_runs
    result = model.run(cem_runs.RUNS["delays"]())
    tag = cem_runs.REROUTE_TAG
    period = cem_runs.WANDER_PERIOD
    numbers = list(cem_runs.REROUTE_NUMBERS)
    descriptors = [d for d in result.descriptors if d.tag == tag and not d.optional][:len(numbers)]
    paths = [d.path for d in descriptors]
    assert [(d.seq, d.kind) for d in descriptors] == [(n, "payload") for n in numbers]
    assert B in paths and paths[-1] == A
    spacing = [later.due - earlier.due for earlier, later in zip(descriptors, descriptors[1:])]
    print("reroute: due-time spacing from", min(spacing), "to", max(spacing), "cycles")
    assert set(spacing) == {period}
    words = [model.signed32(update[2]) for update in result.updates if update[1] == tag and update[7]]
    bound = 0.1e-6 * period * 65536
    assert words and max(abs(word) for word in words) <= bound


# P2: with little delay variation the word must still reach a far end that is 10 ppm off from a word of 0
@pytest.mark.parametrize("variation", [0, 8])
def test_loop_reaches_a_far_end_within_the_dead_zone(variation):
    import loop_events
    events = loop_events.far_end(240000, 10, variation, seed=7)
    words, _ = loop_events.follow(events)
    errors = [abs(loop_events.ppm_of(word) - 10) for word, _ in words]
    print(f"delay +/-{variation} cycles: {errors[160000]:.3f} ppm off after 160,000 events, "
          f"at most {max(errors[200000:]):.3f} from 200,000 on")
    assert max(errors[200000:]) <= 1.0


# P3: A fails at packet 4,000 and returns at 8,000 with 25,000 cycles more delay, B 40,000 cycles behind A,
# far end at +50 ppm, under little and under the largest delay variation
@pytest.mark.parametrize("variation", [500, 6250])
def test_reroute_of_the_reference_path_moves_the_word_little(variation):
    import loop_events
    events = loop_events.two_path(12000, 50, variation, (1000, 41000), 4000, 8000, 25000, seed=11)
    words, _ = loop_events.follow(events, start_word=loop_events.word_of(50))
    errors = [abs(loop_events.ppm_of(word) - 50) for word, _ in words]
    print(f"reroute: at most {max(errors):.3f} ppm off the far end, {max(errors[8000:]):.3f} after the return")
    assert max(errors) <= 5.0


# D1: with equal path delays under +/-6,250 cycles of variation the first copy changes paths often. Every
# change of reference path must leave the schedule where the far end's clock puts it: no number lost, no
# restart, and its mean position between changes within the target delay plus or minus twice the variation.
def switch_schedule(result, scenario, tag, epoch, target, variation):
    """Changes of reference path, numbers lost, restarts and mean positions between changes of one circuit"""
    import cem_runs
    packets = [p for p in scenario.epochs[epoch].packets if p.tag == tag]
    start_path = min((p for p in packets if p.has_control), key=lambda p: p.arrival).path
    switches = cem_runs.reference_switches(packets, start_path)
    means = cem_runs.segment_means(cem_runs.schedule_positions(result, scenario, tag, epoch), switches)
    # AIS for numbers that were never sent, once the traffic has ended, is no loss
    sent = {p.seq for p in packets}
    lost = [d.seq for d in result.descriptors
            if d.tag == tag and d.epoch == epoch and d.kind == "ais" and d.seq in sent]
    restarts = [p.seq for p in packets if getattr(p, "outcome", None) == "restart"]
    outside = [mean for mean in means if not target - 2 * variation <= mean <= target + 2 * variation]
    print(f"circuit {tag}: {len(switches)} changes of reference path, {len(lost)} numbers lost, "
          f"{len(restarts)} restarts, mean position {min(means):.0f} to {max(means):.0f} cycles "
          f"(bound {target - 2 * variation} to {target + 2 * variation})")
    return len(switches), lost, restarts, outside


def check_switch_schedule(result, scenario, tags, epoch, target, variation, minimum_switches):
    switches = 0
    failures = {}
    for tag in tags:
        count, lost, restarts, outside = switch_schedule(result, scenario, tag, epoch, target, variation)
        switches += count
        if lost or restarts or outside:
            failures[tag] = (len(lost), len(restarts), len(outside))
    print(f"{switches} changes of reference path in all; circuits with numbers lost, restarts or means "
          f"outside the bound: {failures}")
    assert failures == {}
    assert switches >= minimum_switches


def test_reference_changes_keep_the_schedule_in_run_delays():
    import cem_runs
    scenario = cem_runs.RUNS["delays"]()
    result = model.run(scenario)
    check_switch_schedule(result, scenario, cem_runs.SWITCH_TAGS, len(scenario.epochs) - 1, cem_runs.SWITCH_TARGET,
                          cem_runs.SWITCH_VARIATION, 50)


def test_reference_changes_keep_the_schedule_in_the_review_case():
    # The review's case: period 31,250, allowance 4,000, mean delays 10,000, 40,000 packets, target delay at
    # the rule's least value, which the offset's error of up to 2J makes X + 4J + 100 = 25,100 (the review ran
    # 15,000, the least value of the rule before the fix). Races whose order the specification leaves free do
    # not matter here, so they are not flagged.
    import cem_runs
    target = 4 * 6250 + 100
    scenario = cem_runs.review_switches(40000, seed=3, target=target)
    result = model.run(scenario, strict=False)
    check_switch_schedule(result, scenario, [3], 0, target, 6250, 50)


# D4: path B's copies all end bad, path A's are good and the far end runs slow. Path A must take the schedule,
# so no number is lost. The testbench's case is in run delays, the review's case of 10,000 numbers here.
def test_wrong_length_path_does_not_keep_the_schedule():
    import cem_runs
    scenario = cem_runs.RUNS["delays"]()
    result = model.run(scenario)
    epoch = len(scenario.epochs) - 1
    tag = cem_runs.TRUNCATE_TAG
    descriptors = [d for d in result.descriptors if d.tag == tag and d.epoch == epoch]
    lost = [d.seq for d in descriptors if d.kind == "ais"]
    print(f"circuit {tag}: {len(descriptors)} released, lost {lost}")
    assert [(d.seq, d.kind, d.path) for d in descriptors] == [(n, "payload", A)
                                                              for n in range(cem_runs.TRUNCATE_COUNT)]


def test_wrong_length_path_in_the_review_case():
    import cem_runs
    scenario = cem_runs.review_truncation(10000)
    result = model.run(scenario, strict=False)
    descriptors = [d for d in result.descriptors if d.tag == 3]
    lost = [d.seq for d in descriptors if d.kind == "ais"]
    print(f"review case: {len(descriptors)} released, {len(lost)} lost, the first {lost[:3]}")
    assert lost == []
    assert len(descriptors) == 10000


# D2: path A's copy of a number is cut after word 9 and path A stays silent, path B lost that number. At the
# largest target delay that T + X + 4J + L + P <= 8P allows, the number is given up before path B's copy eight
# ahead of it comes, so it is the only number lost and nothing restarts. Runs lengths and bringup end with it.
@pytest.mark.parametrize("name,ahead", [("lengths", 28), ("bringup", 8)])
def test_cut_copy_given_up_before_the_number_eight_ahead(name, ahead):
    import cem_runs
    scenario = cem_runs.RUNS[name]()
    result = model.run(scenario)
    cut = cem_runs.GIVE_UP_CUT[name]
    epoch = len(scenario.epochs) - 1
    played_here = [(d.seq, d.kind, d.path) for d in result.descriptors
                   if d.tag == cem_runs.GIVE_UP_TAG and d.epoch == epoch and not d.optional]
    expected = [(n, "payload", A) for n in range(cut)] + [(cut, "ais", None)]
    expected += [(n, "payload", B) for n in range(cut + 1, cem_runs.GIVE_UP_COUNT)]
    print(f"{name}: lost {[seq for seq, kind, _ in played_here if kind == 'ais']}, "
          f"counts {counts(result, cem_runs.GIVE_UP_TAG)}")
    assert played_here == expected
    assert (ahead, "payload", B) in played_here
    assert counts(result, cem_runs.GIVE_UP_TAG)["restarts"] == 0
    assert counts(result, cem_runs.GIVE_UP_TAG)["out_of_range"] == 0


# A reference-path copy that ends good around the loss of the number two before it, while the held number
# between them waits for the release scan. The held numbers are due on the schedule. The copy that ends 30
# cycles before the loss is held too, and the one that ends 60 cycles after it is released at its end and due
# at its arrival. For the copy that ends 10 cycles after the loss the specification does not fix the cycle in
# which the held number before it is released, so either due time is taken, and the test prints which.
def test_reference_end_beside_a_held_number_after_a_loss():
    import cem_runs
    scenario = cem_runs.RUNS["delays"]()
    result = model.run(scenario)
    tag = cem_runs.OFFSET_RACE
    descriptors = {d.seq: d for d in result.descriptors if d.tag == tag and d.epoch == 0}
    packets = {p.seq: p for p in scenario.epochs[0].packets if p.tag == tag}
    period = cem_runs.OFFSET_PERIOD

    def schedule(seq):
        return descriptors[seq - 1].due + period

    for lost in cem_runs.OFFSET_RACE_LOST:
        assert descriptors[lost].kind == "ais"
        assert descriptors[lost + 1].due == schedule(lost + 1)
    arrival_due = {seq: packets[seq].arrival + cem_runs.OFFSET_RACE_TARGET for seq in cem_runs.OFFSET_RACE_ENDS}
    for seq, end in cem_runs.OFFSET_RACE_ENDS.items():
        due = descriptors[seq].due
        source = "schedule" if due == schedule(seq) else "arrival" if due == arrival_due[seq] else "neither"
        print(f"copy of {seq} ending {end:+d} cycles from the loss: due {due}, from its {source}")
        if end < 0:
            assert due == schedule(seq)
        elif seq in cem_runs.OFFSET_RACE_OPEN:
            assert due in (schedule(seq), arrival_due[seq])
        else:
            assert due == arrival_due[seq]


def offset_circuit(scenario, result, tag):
    """Descriptors and copies of a circuit in run delays' offset cases, from its last start on"""
    import cem_runs
    packets = [p for p in scenario.epochs[0].packets if p.tag == tag]
    latest = max(p.start for p in packets if p.seq == 0)
    start = min(p.start for p in packets if p.seq == 0 and p.start > latest - cem_runs.OFFSET_PERIOD)
    copies = {(p.path, p.seq): p for p in packets if p.start >= start}
    descriptors = {d.seq: d for d in result.descriptors if d.tag == tag and d.epoch == 0 and d.release >= start}
    return descriptors, copies


# Starts on path B in every slice. Where path B's first copy ends good, path B is the starting path and path A,
# 400 cycles ahead, takes over with the measured offset, so that every payload stays due on path B's schedule.
# Where it ends bad, path A's first good copy takes the start with no offset, so that its own number is due on
# the schedule of path B's start and every later one at path A's arrival plus the target delay. When path B
# takes over again, 400 cycles ahead of path A, it measures its offset against path A and stays on path A's
# schedule.
def test_starts_on_path_b_in_every_slice():
    import cem_runs
    scenario = cem_runs.RUNS["delays"]()
    result = model.run(scenario)
    period = cem_runs.OFFSET_PERIOD
    target = cem_runs.OFFSET_TARGET
    count = 14
    for tag in cem_runs.OFFSET_SWITCH_TAGS + cem_runs.OFFSET_HANDOFF_TAGS:
        descriptors, copies = offset_circuit(scenario, result, tag)
        start_due = copies[(B, 0)].arrival + target
        assert [(n, descriptors[n].kind) for n in range(count)] == [(n, "payload") for n in range(count)]
        assert descriptors[0].due == start_due
        if tag in cem_runs.OFFSET_SWITCH_TAGS:
            assert descriptors[0].path == B
            assert all(descriptors[n].path == A for n in range(1, count))
            assert max(abs(descriptors[n].due - (start_due + n * period)) for n in range(count)) <= 10
        else:
            assert all(descriptors[n].path == A for n in range(count))
            assert all(descriptors[n].due == copies[(A, n)].arrival + target for n in range(1, count))
            assert descriptors[1].due - (start_due + period) > 200
            last = count - 1
            returned = range(count, 2 * count)
            assert [(n, descriptors[n].kind, descriptors[n].path) for n in returned] == [(n, "payload", B)
                                                                                        for n in returned]
            assert max(abs(descriptors[n].due - (descriptors[last].due + (n - last) * period))
                       for n in returned) <= 10
    slices = {tag // model.SLICE_TAGS for tag in cem_runs.OFFSET_SWITCH_TAGS}
    assert slices == {0, 1, 2, 3}
    assert {tag // model.SLICE_TAGS for tag in cem_runs.OFFSET_HANDOFF_TAGS} == {0, 1, 2, 3}


# A circuit on path B alone one of whose copies comes 300 cycles late, with a standby on path A that ends bad in the
# cycle in which path B's copy ends good: path B's copy is released at its end, due at its arrival plus the
# target delay and not on the schedule
def test_late_reference_copy_with_a_standby_ending_bad_beside_it():
    import cem_runs
    scenario = cem_runs.RUNS["delays"]()
    result = model.run(scenario)
    for tag, seq in zip(cem_runs.OFFSET_STANDBY_TAGS, cem_runs.OFFSET_STANDBY_SEQS):
        descriptors, copies = offset_circuit(scenario, result, tag)
        standby, first = copies[(A, seq)], copies[(B, seq)]
        assert standby.outcome == "standby"
        assert standby.start + standby.words == first.start + model.PACKET_WORDS
        assert (descriptors[seq].kind, descriptors[seq].path) == ("payload", B)
        assert descriptors[seq].due == first.arrival + cem_runs.OFFSET_TARGET
        after_schedule = descriptors[seq].due - (descriptors[seq - 1].due + cem_runs.OFFSET_PERIOD)
        assert cem_runs.OFFSET_STANDBY_LATE <= after_schedule <= cem_runs.OFFSET_ALLOWANCE
    assert {tag // model.SLICE_TAGS for tag in cem_runs.OFFSET_STANDBY_TAGS} == {0, 1, 2, 3}


# A reset of one clock domain alone while a schedule offset is held and a cut copy streams
def test_core_reset_clears_the_offset_and_the_cut_copy():
    import cem_runs
    scenario = cem_runs.RUNS["resets"]()
    result = model.run(scenario)
    epoch = len(scenario.epochs) - 1
    before = [d for d in result.descriptors if d.epoch == epoch and d.tag == cem_runs.PROTECTED_OFFSET_TAG
              and d.seq < 100 and not d.optional]
    after = {d.seq: d for d in result.descriptors if d.epoch == epoch and d.tag == cem_runs.PROTECTED_OFFSET_TAG
             and d.seq >= 100}
    cut = [d for d in result.descriptors if d.epoch == epoch and d.tag == cem_runs.PROTECTED_CUT_TAG]

    # before the reset every due time follows path B's schedule, path A's arrivals less the offset of -400
    assert {later.due - earlier.due for earlier, later in zip(before, before[1:])} == {cem_runs.PROTECTED_PERIOD}

    # after it the circuit starts again on path A with no offset: the late copy is due at its arrival plus T
    late = next(p for p in scenario.epochs[epoch].packets if p.tag == cem_runs.PROTECTED_OFFSET_TAG and p.seq == 104)
    assert after[104].due == late.arrival + cem_runs.PROTECTED_TARGET
    assert after[104].due - after[103].due == cem_runs.PROTECTED_PERIOD + cem_runs.PROTECTED_LATE

    # the cut number is never given up
    assert [d.kind for d in cut] == ["payload"] * cem_runs.PROTECTED_CUT_SEQ


def test_register_reset_and_writes_leave_the_protected_state():
    import cem_runs
    scenario = cem_runs.RUNS["registers"]()
    result = model.run(scenario)
    epoch = len(scenario.epochs) - 1
    offset = {d.seq: d for d in result.descriptors if d.epoch == epoch and d.tag == cem_runs.PROTECTED_OFFSET_TAG}
    cut = [d for d in result.descriptors if d.epoch == epoch and d.tag == cem_runs.PROTECTED_CUT_TAG]
    packets = {p.seq: p for p in scenario.epochs[epoch].packets if p.tag == cem_runs.PROTECTED_OFFSET_TAG}
    late = max(packets) - 2

    # The first copies of numbers 1 to 8 on path A make it the reference, and the offset is the sum of an
    # eighth of each one's difference from the schedule, each rounded down (the interface's rule). After
    # the register reset the late copy is still due at its arrival plus the new target less that offset,
    # and so is the next one.
    measured = sum((packets[seq].arrival + cem_runs.PROTECTED_TARGET - offset[seq].due) // 8 for seq in range(1, 9))
    assert offset[8].due == offset[7].due + cem_runs.PROTECTED_PERIOD
    target = cem_runs.PROTECTED_TARGET + 100
    assert offset[late].due == packets[late].arrival + target - measured
    assert offset[late + 1].due == packets[late + 1].arrival + target - measured

    # the cut number is given up, the register reset notwithstanding, and every number after it is lost
    assert [d.kind for d in cut][:cem_runs.PROTECTED_CUT_SEQ + 1] == ["payload"] * cem_runs.PROTECTED_CUT_SEQ + ["ais"]
    assert all(d.kind == "ais" for d in cut[cem_runs.PROTECTED_CUT_SEQ:])

    # each update used the gain written last before its event: the step of the word shrinks with G
    words = [(update[3], model.signed32(update[2])) for update in result.updates
             if update[0] == epoch and update[1] == cem_runs.PROTECTED_OFFSET_TAG and update[7]]
    assert len(words) >= 20
