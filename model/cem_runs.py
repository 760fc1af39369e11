"""ESTEEM-CEM testbench runs"""

import bisect
import random

import cem_model as model
from cem_model import (CIRCUITS, SLICE_TAGS, PACKET_WORDS, REG_CONTROL, REG_E1_PERIOD, REG_LOOP_GAIN, Scenario,
                       label_of, slice_register)

A = model.A
B = model.B

# Model times count ingress-register cycles from the epoch's first, which is the testbench cycle
# in which its control record set the epoch, so playout is measured from the due time itself
PLAY_OFFSET = 0


class Ports:
    """Free cycles of both path ports in the current epoch"""

    def __init__(self, scenario):
        self.scenario = scenario
        self.busy = {A: [], B: []}

    def free(self, path, start, words):
        end = start + words
        for begin, finish in self.busy[path]:
            if begin < end and start < finish:
                return False
        return True

    def first_free(self, path, start, words):
        while not self.free(path, start, words):
            start = min(finish for begin, finish in self.busy[path] if begin < start + words and start < finish)
        return start

    def send(self, path, tag, seq, start, words=PACKET_WORDS, exact=True, variant=0, **options):
        """Queue one copy; exact copies must find the port free at their cycle"""
        if not exact:
            start = self.first_free(path, start, words + options.get("gap_length", 0))
        length = words + (options.get("gap_length", 0) if options.get("gap_at") else 0)
        if not self.free(path, start, length):
            raise ValueError(f"path {path} busy at cycle {start} for circuit {tag} seq {seq}")
        bisect.insort(self.busy[path], (start, start + length))
        return self.scenario.packet(path, start, label_of(tag, variant), seq, words, tag=tag, **options)


def setup(scenario, tags, target, period, allowance, gain=model.LOOP_GAIN_RESET, loop_period=None, control=0x7, time=0):
    """Map and configure circuits, then enable the paths and the loop"""
    scenario.note("configure", time)
    for tag in tags:
        scenario.map_circuit(label_of(tag), tag)
    for tag in tags:
        scenario.configure(tag, target, period, allowance)
    scenario.write(REG_E1_PERIOD, period if loop_period is None else loop_period)
    scenario.write(REG_LOOP_GAIN, gain)
    scenario.write(REG_CONTROL, control)
    return scenario.cursor


def read_counters(scenario, slices, time=0, label="", window=300):
    """Read every counter of the given slices and the top; lost and played may move during the reads"""
    for address in sorted(model.TOP_COUNTERS):
        scenario.read(address, time, label=label)
    scenario.read(model.REG_EVENTS, label=label)
    scenario.read(model.REG_FW_UPDATES, label=label)
    scenario.read(model.REG_EVENT_DROPS, label=label)
    for slice_index in slices:
        for offset in sorted(model.SLICE_COUNTERS):
            address = slice_register(slice_index, offset)
            if model.SLICE_COUNTERS[offset] == "lost":
                scenario.read_window(address, window, label=label)
            else:
                scenario.read(address, label=label)
    return scenario.cursor


def finish(scenario, time, slices=range(4), drain=8000):
    """Wait for the playout, read the counters and end"""
    scenario.operation(model.Operation(model.OP_DRAIN, time, extra=drain, label="drain"))
    read_counters(scenario, slices, time, label="end")
    scenario.operation(model.Operation(model.OP_WAIT, scenario.cursor))


def stream(ports, tag, path, seqs, begin, period, delay=0, skip=(), words=None, exact=True, jitter=None,
           **options):
    """Copies of consecutive numbers on one path, one period apart"""
    sent = []
    for index, seq in enumerate(seqs):
        if seq in skip:
            continue
        start = begin + index * period + delay + (jitter(index) if jitter else 0)
        length = (words or {}).get(seq, PACKET_WORDS)
        sent.append(ports.send(path, tag, seq, start, words=length, exact=exact, **options))
    return sent


def common(scenario, watchdog):
    scenario.setting(model.SETTING_PLAY_OFFSET, PLAY_OFFSET)
    scenario.setting(model.SETTING_WATCHDOG, watchdog)


# sustained workload
EXISTING = [tag for tag in range(64) if tag % SLICE_TAGS < CIRCUITS]


def interleaved(tags):
    """Send order that visits the slices in turn"""
    return sorted(tags, key=lambda tag: (tag % SLICE_TAGS, tag // SLICE_TAGS))


def workload():
    """Both paths at one word per cycle: every circuit twinned, and packets for other cards"""
    scenario = Scenario("workload", "both paths at one word per cycle, 44 twinned circuits")
    common(scenario, 250000)
    scenario.late_bound = 1200
    scenario.slot_margin = 1400
    ports = Ports(scenario)
    tags = interleaved(EXISTING)
    slots = 128
    period = slots * PACKET_WORDS
    target = 900
    t1_tags = [tag for tag in EXISTING if tag % 5 == 0]
    begin = setup(scenario, EXISTING, target, period, 64, gain=0x0D010C02, loop_period=period + 3)
    scenario.write(model.REG_T1_PERIOD, period - 5)
    scenario.write(model.REG_T1_SELECT_LOW, sum(1 << tag for tag in t1_tags if tag < 32))
    scenario.write(model.REG_T1_SELECT_HIGH, sum(1 << (tag - 32) for tag in t1_tags if tag >= 32))
    loop_words(scenario, EXISTING)
    begin = scenario.cursor + 200
    rounds = 20

    # Circuit k takes slots 2k and 2k+1 of a round, path B 7 cycles behind path A. For eight rounds,
    # one for each window slot, its second copy comes as a standby while the first streams, and for
    # eight more with the paths swapped, so that the second eight make the other path the reference.
    # Then it comes as a standby (k mod 4 = 0, 2) or late, one slot or one round after the first
    # (k mod 4 = 1, 3). Free slots carry packets for labels that are not mapped, so neither port is
    # ever idle.
    for round_index in range(rounds):
        seq = 100 + round_index
        used = {A: set(), B: set()}
        for k, tag in enumerate(tags):
            kind = (k + k // 4) % 4
            if round_index < 16:
                first_on_a = (kind < 2) == (round_index >= 8)
                kind = 0 if first_on_a else 2
            plan = {
                0: ((A, 2 * k, seq), (B, 2 * k, seq)),
                1: ((A, 2 * k, seq), (B, 2 * k + 1, seq)),
                2: ((B, 2 * k, seq), (A, 2 * k + 1, seq)),
                3: ((B, 2 * k + 1, seq), (A, 2 * k, seq - 1)),
            }[kind]
            for path, slot, number in plan:
                start = begin + (round_index * slots + slot) * PACKET_WORDS + (7 if path == B else 0)
                ports.send(path, tag, number, start)
                used[path].add(slot)
        for path, offset in ((A, 0), (B, 7)):
            for slot in range(slots):
                if slot not in used[path]:
                    start = begin + (round_index * slots + slot) * PACKET_WORDS + offset
                    scenario.packet(path, start, foreign_label(slot, round_index), 0, tag=0)
    # The window is whole rounds and a multiple of the 90 cycles in which both clocks and the
    # 18-cycle packet slots come back to one phase, so every counter sees the same slots.
    measure_start = begin + 2 * period
    measure_end = measure_start + 5 * period
    scenario.operation(model.Operation(model.OP_MEASURE, measure_start, data=0))
    scenario.operation(model.Operation(model.OP_MEASURE, measure_end, data=1))
    finish(scenario, begin + rounds * period + target + 400)
    return scenario


def foreign_label(slot, round_index):
    """Label of a packet for another card: its low byte indexes an entry that it does not match"""
    return (0xF00000 + round_index * 256 + slot) << 8 | (slot % 64)



def loop_words(scenario, tags, base=0):
    """Write a known frequency word for each circuit, a few units apart"""
    for tag in tags:
        scenario.write(0x100 + 4 * tag + 2, base + tag)


# R1, R4, a constant delay difference and C1
def delays():
    """Unequal path delays with single-path loss, reordering, constant delay difference, delay variation"""
    scenario = Scenario("delays", "unequal path delays, single-path loss, reordering, constant delay difference, "
                        "delay variation")
    common(scenario, 5000000)
    ports = Ports(scenario)
    period = 1000
    target = 600
    unequal = 1
    constant = 18
    reorder = 35
    switch = 52
    follow = [3, 19, 37, 54]
    starters = [6, 22, 38, 56]
    tags = [unequal, constant, reorder, switch] + follow + starters
    setup(scenario, tags, target, period, 16, gain=0x0B010602, loop_period=period)
    scenario.configure(switch, target, period, 200)
    for tag in follow:
        scenario.configure(tag, target, period, 200)
    loop_words(scenario, tags)
    begin = scenario.cursor + 200
    count = 40
    numbers = range(count)

    # R1: path B 280 cycles behind path A, A loses 4 and 9, then fails from 25 on, B loses 12
    scenario.note("unequal delays")
    stream(ports, unequal, A, numbers, begin, period, delay=20, skip={4, 9} | set(range(25, count)))
    stream(ports, unequal, B, numbers, begin, period, delay=300, skip={12})

    # constant difference of 128 cycles, first copies alternating between the paths
    stream(ports, constant, A, numbers, begin + 300, period, delay=40, skip={6, 7, 15, 22, 23, 24, 31})
    stream(ports, constant, B, numbers, begin + 300, period, delay=168)

    # R4: far end 3 cycles a period fast, A loses 4 and swaps 9 and 10, both lose 14
    def fast(index):
        return -3 * index

    skip_a = {4, 9, 10, 14}
    stream(ports, reorder, A, numbers, begin + 600, period, delay=20, skip=skip_a, jitter=fast)
    ports.send(A, reorder, 10, begin + 600 + 9 * period + 300 + fast(9))
    ports.send(A, reorder, 9, begin + 600 + 9 * period + 500 + fast(9))
    stream(ports, reorder, B, numbers, begin + 600, period, delay=400, skip={9, 14}, jitter=fast)

    # Path B becomes the reference after eight first copies on it, 400 cycles ahead of the schedule, and
    # its far end runs 3 cycles a period fast: the eighth measures the schedule's offset and is due on
    # the schedule, and later ones follow B's arrivals less that offset
    ports.send(A, switch, 0, begin + 840)
    stream(ports, switch, B, range(1, 20), begin + period, period, delay=440, jitter=fast)

    # Path B one period and 17 cycles behind path A brings its late copy of n - 1 to the compare in the
    # cycle between the end of A's copy of n and its release, in every slice. Three copies on path A
    # come 110 cycles late and are due at their own arrival, within the wide allowance of the
    # schedule: one with that late copy, one with the first copy of another circuit of the slice in
    # that cycle, and one that ends bad while its standby on path B is played.
    for index, tag in enumerate(follow):
        late_numbers = (10 + index, 20 + index, 30 + index)

        def late(number, late_numbers=late_numbers):
            return 110 if number in late_numbers else 0

        sent = stream(ports, tag, A, numbers, begin + 100 + PACKET_WORDS * index, period, jitter=late,
                      words={late_numbers[2]: 12})
        for copy in sent[1:]:
            if copy.seq == late_numbers[1]:
                ports.send(B, starters[index], 0, copy.start + PACKET_WORDS - 1)
            elif copy.seq == late_numbers[2]:
                ports.send(B, tag, copy.seq, copy.start + 3)
            else:
                ports.send(B, tag, copy.seq - 1, copy.start + PACKET_WORDS - 1)

    # loop state after the run
    end = begin + count * period + target + 500
    for tag in tags:
        scenario.read(0x100 + 4 * tag + 1, end, label="loop numbers")
        scenario.read(0x100 + 4 * tag + 2, label="loop word")

    # C1: far end at +50 ppm, every copy delayed uniformly by up to +/-50 us, the other circuits
    # disabled so that they declare no losses meanwhile. P4 beside it, on the same loop period.
    wander_start = scenario.cursor + 1000
    for tag in tags:
        scenario.configure(tag, target, period, 16, enable=False, time=wander_start)
    reroute_setup(scenario)
    wander_begin, wander_end = wander(scenario, ports, wander_start)
    reroute_end = reroute(ports, wander_begin + REROUTE_PHASE)
    scenario.write(slice_register(0, REROUTE_TAG), 0, max(wander_end, reroute_end))
    offset_end = offset_cases(scenario, ports, scenario.cursor)
    scenario.write(slice_register(WANDER_TAG // SLICE_TAGS, WANDER_TAG % SLICE_TAGS), 0, offset_end)

    # The testbench drains the playout once, at the end of the run, so this epoch ends with the counters
    # read after its last due time. Its packets must have played when the next epoch begins.
    read_counters(scenario, [0, 1, 2, 3], scenario.cursor + 100, label="offsets")
    scenario.operation(model.Operation(model.OP_WAIT, scenario.cursor + 100))
    switch_and_truncation(scenario)
    return scenario


# P4: path A 20 cycles and path B 40,020 cycles behind the far end, target 60,000. A fails at 100 and
# returns at 112, so the reference path passes to B at 107 and back to A at 119.
REROUTE_TAG = 9
REROUTE_TARGET = 60000
REROUTE_DELAYS = (20, 40020)
REROUTE_ALLOWANCE = 50000
REROUTE_NUMBERS = range(96, 124)
REROUTE_FAIL = range(100, 112)
REROUTE_PHASE = 3000


def reroute_setup(scenario):
    """One circuit on the wander circuit's loop period, with an allowance that lets the schedule follow a
    change of reference path at once, so that a schedule that moves shows in a single step"""
    scenario.map_circuit(label_of(REROUTE_TAG), REROUTE_TAG)
    scenario.configure(REROUTE_TAG, REROUTE_TARGET, WANDER_PERIOD, REROUTE_ALLOWANCE)
    scenario.write(model.REG_T1_SELECT_LOW, 1 << REROUTE_TAG)
    scenario.write(0x100 + 4 * REROUTE_TAG + 2, 0)


def reroute(ports, begin):
    """Both paths at their constant delays, path A failing and returning; returns the last due time"""
    numbers = list(REROUTE_NUMBERS)
    for path, delay in zip((A, B), REROUTE_DELAYS):
        skip = set(REROUTE_FAIL) if path == A else set()
        stream(ports, REROUTE_TAG, path, numbers, begin, WANDER_PERIOD, delay=delay, skip=skip)
    return begin + len(numbers) * WANDER_PERIOD + REROUTE_DELAYS[0] + REROUTE_TARGET + 1000


# P4's offset beside other circuits' starts, a restart and a held number. Each switching circuit starts on
# path B, and path A, 400 cycles ahead, takes over from 1 on, so its eighth first copy makes A the reference
# and measures an offset of -400. The allowance lets a due time move by more than the playout window.
OFFSET_PERIOD = 1000
OFFSET_TARGET = 600
OFFSET_ALLOWANCE = 400
OFFSET_KEPT = 1
OFFSET_WRITTEN = 22
OFFSET_MEASURED = 48
OFFSET_STARTER = 50
OFFSET_RESTARTED = 57
OFFSET_HELD = 5
OFFSET_HELD_TARGET = 2 * OFFSET_PERIOD + 6
OFFSET_DELAYS = (40, 440)

# More starts on path B, in circuits spread over every slice and circuit number. Where path B's copy of 0 ends
# good, path B stays the starting path and path A, 400 cycles ahead, takes over with the measured offset, so
# that its copies stay due on path B's schedule. Where it is cut after 10 words, the start passes to path A's
# first good copy, 400 cycles behind path B, with no offset, so that from number 1 on the copies are due 400
# cycles after path B's schedule. Path A then stops and path B takes over again with the offset that it
# measures against path A, so that its copies stay due on path A's schedule.
OFFSET_SWITCH_TAGS = (0, 20, 33, 42, 53)
OFFSET_HANDOFF_TAGS = (2, 4, 8, 16, 17, 21, 23, 25, 32, 34, 36, 39, 49, 51, 58)
OFFSET_STARTS_PHASE = 750
OFFSET_STARTS_SPACING = 25

# A circuit on path B alone, in every slice, one of whose copies comes 300 cycles late with a short standby on
# path A that ends bad in the cycle in which path B's copy ends good. Path B's copy is released at its end and
# due at its arrival plus the target delay, not on the schedule. The late numbers are two periods apart, so
# that their playout does not wait for each other.
OFFSET_STANDBY_TAGS = (10, 26, 41, 55)
OFFSET_STANDBY_SEQS = (4, 6, 8, 10)
OFFSET_STANDBY_LATE = 300
OFFSET_STANDBY_WORDS = 6

# Numbers 3, 8 and 13 are lost on the only path, and the copy two after each comes late, so that it ends 30
# cycles before, 10 cycles after or 60 cycles after the lost number's due time. The specification fixes the
# due time of the first (held, on the schedule) and of the last (released at its end, from its arrival). Of
# the middle one it gives the rule (held if its end comes before the number between is released) but not the
# cycle in which that held number is released after the loss, so the case takes either due time.
OFFSET_RACE = 7
OFFSET_RACE_COUNT = 18
OFFSET_RACE_LOST = (3, 8, 13)
OFFSET_RACE_ENDS = {5: -30, 10: 10, 15: 60}
OFFSET_RACE_OPEN = (10,)
OFFSET_RACE_TARGET = 2 * OFFSET_PERIOD + 306
OFFSET_RACE_LATENESS = {seq: OFFSET_RACE_TARGET - 2 * OFFSET_PERIOD - model.PAYLOAD_WORDS + end
                        for seq, end in OFFSET_RACE_ENDS.items()}


def offset_switch(ports, tag, begin, count, jitter=None, exact=True):
    """Number 0 on path B, then path A 400 cycles ahead of B; returns path A's copies"""
    ports.send(B, tag, 0, begin + OFFSET_DELAYS[B], exact=exact)
    return stream(ports, tag, A, range(count), begin, OFFSET_PERIOD, delay=OFFSET_DELAYS[A], skip={0},
                  jitter=jitter, exact=exact)


def offset_handoff(ports, tag, begin, count):
    """Number 0 on path B cut after 10 words, then path A 400 cycles behind B for count numbers, then path B
    again; returns the copies after number 0 on path B"""
    ports.send(B, tag, 0, begin + OFFSET_DELAYS[A], words=12, exact=False)
    sent = stream(ports, tag, A, range(count), begin, OFFSET_PERIOD, delay=OFFSET_DELAYS[B], exact=False)
    return sent + stream(ports, tag, B, range(count, 2 * count), begin + count * OFFSET_PERIOD, OFFSET_PERIOD,
                         delay=OFFSET_DELAYS[A], exact=False)


def offset_standby(ports, tag, begin, count):
    """Path B alone, one copy late with a standby on path A that ends bad with it"""
    seq = OFFSET_STANDBY_SEQS[OFFSET_STANDBY_TAGS.index(tag)]
    sent = stream(ports, tag, B, range(count), begin, OFFSET_PERIOD, delay=OFFSET_DELAYS[B], skip={seq},
                  exact=False)

    # take the first cycle from the lateness on at which both ports are free
    start = begin + seq * OFFSET_PERIOD + OFFSET_DELAYS[B] + OFFSET_STANDBY_LATE
    lead = PACKET_WORDS - OFFSET_STANDBY_WORDS
    while not (ports.free(B, start, PACKET_WORDS) and ports.free(A, start + lead, OFFSET_STANDBY_WORDS)):
        start += 1
    sent.append(ports.send(B, tag, seq, start))
    ports.send(A, tag, seq, start + lead, words=OFFSET_STANDBY_WORDS)
    return sent


def offset_cases(scenario, ports, start):
    """Offsets that other circuits' starts must leave alone, that a measure must write, that a restart must
    clear, and a number held behind a loss that a later copy's end must not take the due time from.
    Returns the time after the last due time."""
    period = OFFSET_PERIOD
    scenario.note("offsets", start)
    starts = OFFSET_SWITCH_TAGS + OFFSET_HANDOFF_TAGS + OFFSET_STANDBY_TAGS
    tags = [OFFSET_KEPT, OFFSET_WRITTEN, OFFSET_MEASURED, OFFSET_STARTER, OFFSET_RESTARTED, OFFSET_HELD]
    tags += starts
    for tag in tags:
        scenario.map_circuit(label_of(tag), tag)
        target = OFFSET_HELD_TARGET if tag == OFFSET_HELD else OFFSET_TARGET
        scenario.configure(tag, target, period, OFFSET_ALLOWANCE)
    loop_words(scenario, tags)
    begin = scenario.cursor + 200
    count = 14

    # Circuit 1 keeps its offset when circuit 5 of its slice starts after the measure, and circuit 22 is
    # written the whole offset, whose bit 11 is set
    offset_switch(ports, OFFSET_KEPT, begin, count)
    offset_switch(ports, OFFSET_WRITTEN, begin + 100, count)

    # The measuring eighth copy ends in the cycle before another circuit's start is compared. The copy
    # after it comes 300 cycles late, and is due at its arrival less the measured offset.
    def late_ninth(index):
        return 300 if index == 9 else 0

    sent = offset_switch(ports, OFFSET_MEASURED, begin + 200, count, jitter=late_ninth)
    eighth = next(copy for copy in sent if copy.seq == 8)
    ports.send(B, OFFSET_STARTER, 0, eighth.start + PACKET_WORDS - 1)

    # A change of reference path whose measuring copy ends bad leaves the offset waiting. After eight
    # losses path B's copy of 1,000 restarts the circuit, ends bad too, and the copies after it come 300
    # cycles late: a restart clears the wait, so they are due at their arrival, not on the schedule.
    restarted = begin + 300
    ports.send(A, OFFSET_RESTARTED, 0, restarted + OFFSET_DELAYS[A])
    stream(ports, OFFSET_RESTARTED, B, range(1, 9), restarted + period, period, delay=OFFSET_DELAYS[A] + 40,
           words={8: 12})
    back = restarted + 18 * period + OFFSET_DELAYS[A] + 40
    ports.send(B, OFFSET_RESTARTED, 1000, back, words=12)
    stream(ports, OFFSET_RESTARTED, B, range(1001, 1005), back + period + 300, period)

    # The held circuit starts after circuit 1's measure. Numbers 3 and 8 are lost, and 5 and 10 end ten
    # cycles after 3 and 8 are due, so that their ends come while the held 4 and 9 wait for the release scan.
    # The held numbers stay due on the schedule, not at the arrival of the copy that ended.
    held = begin + 9 * period + 500
    stream(ports, OFFSET_HELD, A, range(12), held, period, skip={3, 8})

    # A reference-path copy that ends good around the loss of the number two before it, while the held number
    # between them waits for the release scan. Each such copy comes late, so that its arrival and the schedule
    # give due times further apart than the playout window.
    race = begin + 9 * period + 700
    scenario.map_circuit(label_of(OFFSET_RACE), OFFSET_RACE)
    scenario.configure(OFFSET_RACE, OFFSET_RACE_TARGET, period, OFFSET_ALLOWANCE)
    loop_words(scenario, [OFFSET_RACE])
    stream(ports, OFFSET_RACE, A, range(OFFSET_RACE_COUNT), race, period, skip=set(OFFSET_RACE_LOST),
           jitter=lambda index: OFFSET_RACE_LATENESS.get(index, 0))
    scenario.due_either = getattr(scenario, "due_either", []) + [(scenario.epoch.number, OFFSET_RACE, seq, period)
                                                                for seq, end in OFFSET_RACE_ENDS.items()
                                                                if end in OFFSET_RACE_OPEN]
    tags.append(OFFSET_RACE)

    # Start more circuits on path B once the held and racing numbers have played, so that their playout does
    # not widen the playout window of those numbers
    starts_begin = race + (OFFSET_RACE_COUNT + 3) * period + OFFSET_STARTS_PHASE
    last_start = 0
    for index, tag in enumerate(starts):
        first = starts_begin + index * OFFSET_STARTS_SPACING
        if tag in OFFSET_SWITCH_TAGS:
            sent = offset_switch(ports, tag, first, count, exact=False)
        elif tag in OFFSET_HANDOFF_TAGS:
            sent = offset_handoff(ports, tag, first, count)
        else:
            sent = offset_standby(ports, tag, first, count)
        last_start = max(last_start, max(copy.start for copy in sent))

    # stop the losses after the last due time
    end = max(held + 12 * period + OFFSET_HELD_TARGET, back + 5 * period + OFFSET_TARGET,
              race + OFFSET_RACE_COUNT * period + OFFSET_RACE_TARGET + OFFSET_ALLOWANCE,
              last_start + PACKET_WORDS + OFFSET_TARGET + OFFSET_ALLOWANCE) + 500
    for tag in tags:
        scenario.write(slice_register(tag // SLICE_TAGS, tag % SLICE_TAGS), 0, end)
    return scenario.cursor + 100


# D1: equal path delays under the largest delay variation, the first copy changing paths so often that the
# reference path changes every 9 numbers, in seven circuits side by side. Each change measured the schedule's
# offset from one arrival, and the errors added up. The target delay is the rule's least, and the period the
# least that the rule allows with the other seven circuits of the epoch due at the same time.
SWITCH_TAGS = (0, 1, 2, 3, 4, 5, 6)
SWITCH_VARIATION = 6250
SWITCH_TARGET = 2 * SWITCH_VARIATION + 100
SWITCH_LATENCY = 100 + 70 * len(SWITCH_TAGS)
SWITCH_PERIOD = 500 * -(-(SWITCH_TARGET + 4 * SWITCH_VARIATION + SWITCH_LATENCY) // (7 * 500))
SWITCH_ALLOWANCE = 4000
SWITCH_BLOCK = 9
SWITCH_COUNT = 90
SWITCH_GAP = 40
SWITCH_SPACING = 700
SWITCH_SEED = 13

# D4: path B 1,000 cycles behind the far end and every copy cut to 10 words, path A 3,000 behind and good,
# the far end 3 cycles a period slow, so that path A's copies fall behind the schedule in tens of periods
# rather than thousands. A copy on path A may come up to TRUNCATE_VARIATION cycles early, which keeps its
# compare out of the cycles around its due time where the order of compare and loss is free. The target
# delay is the rule's least for that difference and variation.
TRUNCATE_TAG = 24
TRUNCATE_PERIOD = 1000
TRUNCATE_FAR_END = 1003
TRUNCATE_DELAYS = (3000, 1000)
TRUNCATE_VARIATION = 30
TRUNCATE_TARGET = TRUNCATE_DELAYS[A] - TRUNCATE_DELAYS[B] + 2 * TRUNCATE_VARIATION + 100
TRUNCATE_ALLOWANCE = 1000
TRUNCATE_COUNT = 68
TRUNCATE_GUARD = 6
TRUNCATE_WORDS = 10


def switch_delays(count, block, variation, period, gap, seed):
    """Delays of both copies of each number, within +/-variation of one mean

    Path A brings the first copy of the numbers in even blocks and path B in odd ones, each copy at least gap
    cycles after the first so that it comes late. Each path keeps its own order.
    """
    generator = random.Random(seed)
    previous = {A: -variation, B: -variation}
    delays = []
    for seq in range(count):
        lead = A if (seq // block) % 2 == 0 else B
        other = 1 - lead
        early = generator.uniform(max(-variation, previous[lead] - period + 200), variation - gap)
        late = generator.uniform(max(early + gap, previous[other] - period + 200), variation)
        previous[lead] = early
        previous[other] = late
        delays.append((lead, int(round(early)), int(round(late))))
    return delays


def reference_switches(packets, start_path):
    """Changes of reference path that the kept first copies make, counted as the specification counts them"""
    reference = start_path
    run = 0
    switches = []
    for packet in sorted(packets, key=lambda p: p.arrival):
        if getattr(packet, "outcome", None) not in ("kept", "start", "restart"):
            continue
        if packet.outcome != "kept":
            reference = packet.path
            run = 0
            continue
        if packet.path == reference:
            run = 0
            continue
        run += 1
        if run == WINDOW_SIZE:
            reference = packet.path
            run = 0
            switches.append(packet.seq)
    return switches


WINDOW_SIZE = model.WINDOW


def schedule_positions(result, scenario, tag, epoch):
    """Due time less nominal arrival of each released number of a circuit, in sequence order"""
    descriptors = [d for d in result.descriptors if d.tag == tag and d.epoch == epoch]
    return [(d.seq, d.due - scenario.nominal[tag][d.seq]) for d in descriptors if d.seq in scenario.nominal[tag]]


def segment_means(positions, switches):
    """Mean schedule position between consecutive changes of reference path"""
    bounds = [min(seq for seq, _ in positions)] + sorted(switches) + [max(seq for seq, _ in positions) + 1]
    means = []
    for low, high in zip(bounds, bounds[1:]):
        inside = [position for seq, position in positions if low <= seq < high]
        if inside:
            means.append(sum(inside) / len(inside))
    return means


def review_switches(count, seed, period=31250, target=15000, allowance=4000, mean=10000, variation=6250, tag=3):
    """D1 as the review ran it: one E1 circuit, both paths at one mean delay, each copy moved at random by up
    to the variation. Returns the scenario, with the nominal compare of each number."""
    scenario = Scenario("review switches", "equal path delays under delay variation")
    scenario.map_circuit(label_of(tag), tag)
    scenario.configure(tag, target, period, allowance)
    scenario.write(REG_E1_PERIOD, period)
    scenario.write(0x100 + 4 * tag + 2, 0)
    scenario.write(REG_CONTROL, 0x7)
    begin = scenario.cursor + 200
    generator = random.Random(seed)
    scenario.nominal = {tag: {}}
    for seq in range(count):
        base = begin + seq * period + mean
        for path in (A, B):
            scenario.packet(path, base + int(round(generator.uniform(-variation, variation))), label_of(tag),
                            seq & 0xFFFF, tag=tag)
        scenario.nominal[tag][seq & 0xFFFF] = base + 1 + model.SLICE_DELAY + 1
    scenario.operation(model.Operation(model.OP_WAIT, begin + count * period + mean))
    return scenario


def review_truncation(count, period=31250, far_end=31251, target=10000, allowance=1000, delays=(3000, 1000), tag=3):
    """D4 as the review ran it: path B's copies cut to 10 words, path A's good, the far end slow"""
    scenario = Scenario("review truncation", "a path of wrong-length copies")
    scenario.map_circuit(label_of(tag), tag)
    scenario.configure(tag, target, period, allowance)
    scenario.write(REG_E1_PERIOD, period)
    scenario.write(0x100 + 4 * tag + 2, 0)
    scenario.write(REG_CONTROL, 0x7)
    begin = scenario.cursor + 200
    for seq in range(count):
        scenario.packet(B, begin + seq * far_end + delays[B], label_of(tag), seq, words=TRUNCATE_WORDS, tag=tag)
        scenario.packet(A, begin + seq * far_end + delays[A], label_of(tag), seq, tag=tag)
    last = begin + (count - 1) * far_end + delays[A]
    scenario.write(slice_register(0, tag), 0, last + PACKET_WORDS + 100)
    scenario.operation(model.Operation(model.OP_WAIT, last + target + period))
    return scenario


def switch_and_truncation(scenario):
    """D1 in slice 0 and D4 in slice 1, side by side in an epoch of their own, each slice's loss, restart,
    overflow and out-of-range counters read against 0"""
    scenario.new_epoch()
    scenario.note("switches, truncation")
    ports = Ports(scenario)
    tags = list(SWITCH_TAGS) + [TRUNCATE_TAG]
    for slice_index in (0, 1):
        for offset in sorted(model.SLICE_COUNTERS):
            scenario.write(slice_register(slice_index, offset), 0)
    for tag in tags:
        scenario.map_circuit(label_of(tag), tag)
    for tag in SWITCH_TAGS:
        scenario.configure(tag, SWITCH_TARGET, SWITCH_PERIOD, SWITCH_ALLOWANCE)
    scenario.configure(TRUNCATE_TAG, TRUNCATE_TARGET, TRUNCATE_PERIOD, TRUNCATE_ALLOWANCE)
    scenario.write(REG_E1_PERIOD, TRUNCATE_PERIOD)
    scenario.write(model.REG_T1_PERIOD, SWITCH_PERIOD)
    scenario.write(model.REG_T1_SELECT_LOW, sum(1 << tag for tag in SWITCH_TAGS))
    scenario.write(model.REG_T1_SELECT_HIGH, 0)
    loop_words(scenario, tags)
    begin = scenario.cursor + 200
    scenario.nominal = {tag: {} for tag in tags}

    # D4: the schedule as path B's bad copies would keep it; path A's copies whose compare would fall near
    # their due time on it come early
    first = begin + 1000
    schedule = first + TRUNCATE_DELAYS[B] + 1 + model.SLICE_DELAY + 1 + TRUNCATE_TARGET
    for seq in range(TRUNCATE_COUNT):
        far_end = first + seq * TRUNCATE_FAR_END
        ports.send(B, TRUNCATE_TAG, seq, far_end + TRUNCATE_DELAYS[B], words=TRUNCATE_WORDS)
        start = far_end + TRUNCATE_DELAYS[A]
        compare = start + 1 + model.SLICE_DELAY + 1
        due = schedule + seq * TRUNCATE_PERIOD
        if -TRUNCATE_GUARD <= compare - due <= model.LOSS_SCAN + TRUNCATE_GUARD:
            start -= compare - due + TRUNCATE_GUARD + 1
            if start < far_end + TRUNCATE_DELAYS[A] - TRUNCATE_VARIATION:
                raise ValueError(f"D4 copy {seq} would come more than {TRUNCATE_VARIATION} cycles early")
        ports.send(A, TRUNCATE_TAG, seq, start)
        scenario.nominal[TRUNCATE_TAG][seq] = far_end + TRUNCATE_DELAYS[A] + 1 + model.SLICE_DELAY + 1

    # D1: the nominal compare of each number is at its far end's time plus the mean delay. The copies take
    # the next free cycle where another circuit's copy is on the port.
    mean = SWITCH_VARIATION + 200
    copies = []
    for index, tag in enumerate(SWITCH_TAGS):
        delays = switch_delays(SWITCH_COUNT, SWITCH_BLOCK, SWITCH_VARIATION, SWITCH_PERIOD, SWITCH_GAP,
                               SWITCH_SEED + index)
        for seq, (lead, early, late) in enumerate(delays):
            base = begin + index * SWITCH_SPACING + seq * SWITCH_PERIOD + mean
            copies.append((base + early, lead, tag, seq))
            copies.append((base + late, 1 - lead, tag, seq))
            scenario.nominal[tag][seq] = base + 1 + model.SLICE_DELAY + 1
    for start, path, tag, seq in sorted(copies):
        ports.send(path, tag, seq, start, exact=False)

    # Disable each circuit once its last number is released, so that the schedule declares no loss after the
    # last copy. The descriptors in its ring still play.
    last = {tag: max(p.start for p in scenario.epoch.packets if p.tag == tag) for tag in tags}
    for tag in sorted(last, key=last.get):
        scenario.write(slice_register(tag // SLICE_TAGS, tag % SLICE_TAGS), 0, last[tag] + PACKET_WORDS + 100)
    end = max(last.values()) + SWITCH_TARGET + 3 * SWITCH_VARIATION

    # no number lost, no restart, no copy dropped for a busy slot or out of range
    for slice_index, name in ((0, "D1"), (1, "D4")):
        for offset, counter in ((0x23, "lost"), (0x24, "restarts"), (0x22, "overflows"), (0x27, "range")):
            scenario.read(slice_register(slice_index, offset), expect=0, label=f"{name} {counter}")
    finish(scenario, max(scenario.cursor, end), slices=[0, 1, 2, 3])


# E1 tolerance is +/-50 ppm; under +/-50 us of delay variation the word may miss the far end by a tenth of it
WANDER_TAG = 40
WANDER_PERIOD = 12600
WANDER_VARIATION = 6250
WANDER_PPM = 50
WANDER_BOUND_PPM = 5.0
WANDER_PACKETS = 30


def wander_word(ppm):
    """Frequency word of a far end ppm fast, at the wander circuit's loop period"""
    return round(-ppm * 1e-6 * WANDER_PERIOD * 65536)


def wander(scenario, ports, start):
    """One T1-selected circuit at the loop's reset gain, path A only, from the far end's own word.

    The period is the shortest that keeps +/-6,250 cycles of delay variation in order, so that the
    run stays short. The loop's arithmetic in cycles does not depend on the period, so a bound of
    5 ppm of this period is a tighter bound in cycles per period than 5 ppm of E1.
    """
    scenario.note("delay variation", start)
    scenario.map_circuit(label_of(WANDER_TAG), WANDER_TAG)
    target = 2 * WANDER_VARIATION + 1000
    scenario.configure(WANDER_TAG, target, WANDER_PERIOD, 16)
    scenario.write(REG_LOOP_GAIN, model.LOOP_GAIN_RESET)
    scenario.write(model.REG_T1_PERIOD, WANDER_PERIOD)
    scenario.write(model.REG_T1_SELECT_HIGH, 1 << (WANDER_TAG - 32))
    scenario.write(0x100 + 4 * WANDER_TAG + 2, wander_word(WANDER_PPM) & model.MASK32)
    begin = scenario.cursor + WANDER_VARIATION + 200
    generator = random.Random(50)
    spacing = WANDER_PERIOD * (1 - WANDER_PPM * 1e-6)
    for seq in range(WANDER_PACKETS):
        delay = generator.uniform(-WANDER_VARIATION, WANDER_VARIATION)
        ports.send(A, WANDER_TAG, seq, begin + int(round(seq * spacing + delay)))
    end = begin + WANDER_PACKETS * WANDER_PERIOD + target + 500
    bound = round(WANDER_BOUND_PPM * 1e-6 * WANDER_PERIOD * 65536)
    expected = wander_word(WANDER_PPM)
    scenario.read_range(0x100 + 4 * WANDER_TAG + 2, (expected - bound) & model.MASK32,
                        (expected + bound) & model.MASK32, end, label="wander word")
    return begin, scenario.cursor + 100


# R2
def circuits():
    """Every circuit of one slice active, one holding numbers behind a late one, heads refilled under releases"""
    scenario = Scenario("circuits", "all 11 circuits of a slice active, one held, heads refilled")
    common(scenario, 200000)
    ports = Ports(scenario)
    period = 800
    target = 500
    tags = list(range(32, 32 + CIRCUITS))
    held = 37
    setup(scenario, tags, target, period, 16, gain=0x0B010803, loop_period=period)
    loop_words(scenario, tags)
    begin = scenario.cursor + 200
    count = 20

    # every circuit on both paths, path B 30 cycles behind
    for index, tag in enumerate(tags):
        offset = 40 * index
        skip = {5, 6, 7} if tag == held else set()
        stream(ports, tag, A, range(count), begin + offset, period, skip=skip)
        stream(ports, tag, B, range(count), begin + offset, period, delay=30, skip={5} if tag == held else set())

    # the held circuit gets 6 and 7 on path A before 5, which comes late on path B
    offset = 40 * tags.index(held)
    ports.send(A, held, 6, begin + offset + 5 * period + 58)
    ports.send(A, held, 7, begin + offset + 5 * period + 138)
    ports.send(B, held, 5, begin + offset + 5 * period + 288)
    scenario.read(slice_register(2, 0x2B), begin + 5 * period + offset + 200, expect=None, label="select")
    scenario.write(slice_register(2, 0x2B), held - 32)
    scenario.read(slice_register(2, 0x2C), label="held state")
    end = begin + count * period + target + 400
    for tag in tags:
        scenario.write(slice_register(2, tag - 32), 0, end)

    refill_rounds(scenario)
    finish(scenario, scenario.cursor + 100, slices=[0, 2])
    return scenario


# Offsets of each refill round's loss. With the egress's visits to slice 0 fixed by the stall, an
# offset of 10 to 22 cycles brings the next visit while circuit 0's refill still waits behind the
# releases, and the rounds take the middle of that span.
REFILL_PHASES = (12, 16, 20)


def refill_rounds(scenario):
    """Releases in every cycle of slice 0 while playout takes ring heads that must be refilled

    In each round every circuit of slice 0 starts at number b, loses b + 1 on both paths and holds
    b + 2 to b + 8 behind it. The loss comes at one time in circuits 1 to 10 and one scan of the
    slice earlier in circuit 0, so the release scan writes a descriptor in every cycle for about
    80 cycles, and circuit 0's AIS, due first, is taken while its ring holds more. Its next
    descriptor must still reach the ring head and play.
    """
    scenario.new_epoch()
    scenario.note("refill")
    ports = Ports(scenario)
    tags = list(range(CIRCUITS))
    target = 294
    spacing = 20
    for tag in tags:
        scenario.map_circuit(label_of(tag), tag)
    loop_words(scenario, tags)

    for round_index, phase in enumerate(REFILL_PHASES):
        base = 100 * round_index
        loss = 1200 + phase
        for tag in tags:
            due = 300 + spacing * tag
            lost_at = loss - (CIRCUITS if tag == 0 else 0)
            scenario.configure(tag, target, lost_at - due, 16)
        begin = scenario.cursor + 100

        # number b on each circuit's own path, due one after another from begin + 300
        for tag in tags:
            ports.send(tag % 2, tag, base, begin + spacing * tag)

        # Hold eg_tready low from just before the first of them is due until it waits whole in the
        # egress buffer, so that the egress's visits to slice 0 follow from the cycle it rises.
        first_due = begin + 300
        scenario.operation(model.Operation(model.OP_WAIT, first_due - 10))
        scenario.operation(model.Operation(model.OP_READY, first_due - 10, data=100, label="stall"))
        scenario.operation(model.Operation(model.OP_WAIT, first_due + 90))
        scenario.operation(model.Operation(model.OP_READY, first_due + 90, data=0, label="ready"))

        # b + 2 to b + 7 held behind the lost b + 1 on the same path
        start = {A: begin + 240, B: begin + 249}
        for seq in range(base + 2, base + 8):
            for tag in tags:
                path = tag % 2
                ports.send(path, tag, seq, start[path])
                start[path] += PACKET_WORDS

        # b + 8 on the other path, since its slot on the own path holds b until b plays
        for tag in tags:
            path = 1 - tag % 2
            ports.send(path, tag, base + 8, start[path])
            start[path] += PACKET_WORDS
        if max(start.values()) + 40 > begin + loss - CIRCUITS:
            raise ValueError("refill round: held copies end after the loss")

        # Circuit 0 gets b + 9 on its other path early in the burst, so that its releases last as
        # long as the other circuits'.
        ports.send(B, 0, base + 9, begin + loss + 20)

        # disable the circuits after circuit 0's last held payload is due, the latest of all
        last_due = begin + loss + 7 * (loss - CIRCUITS - 300)
        for tag in tags:
            scenario.write(slice_register(0, tag), 0, last_due + 500)


# R3 and R6
def bringup():
    """Bring-up with path B behind path A, a late copy after AIS, overflow, early restart"""
    scenario = Scenario("bringup", "bring-up with B behind A, late copy after AIS, overflow, early restart")
    common(scenario, 200000)
    ports = Ports(scenario)
    period = 1000
    behind = 10
    after_ais = 26
    overflow = 7
    early_restart = 42
    streaming_restart = [41, 25]
    overflow_all = [16, 33, 50, 3, 20, 37, 54, 23, 40, 57, 58]
    scenario.map_circuit(label_of(after_ais), after_ais)
    scenario.configure(after_ais, 500, period, 16)
    scenario.map_circuit(label_of(overflow), overflow)
    scenario.configure(overflow, 2200, 250, 16)
    scenario.map_circuit(label_of(early_restart), early_restart)
    scenario.configure(early_restart, 400, period, 16)
    for tag in streaming_restart:
        scenario.map_circuit(label_of(tag), tag)
        scenario.configure(tag, 400, period, 16)
    for tag in overflow_all:
        scenario.map_circuit(label_of(tag), tag)
        scenario.configure(tag, 4400, 500, 16)
    setup(scenario, [behind], 2000, period, 16, gain=0x0B010803, loop_period=period)
    loop_words(scenario, [behind, after_ais, overflow, early_restart] + streaming_restart + overflow_all)
    begin = scenario.cursor + 200
    count = 16

    # R3: path B 2.5 periods behind path A, so it brings 98 and 99 after A has started at 100
    scenario.note("B behind A")
    stream(ports, behind, A, range(100, 100 + count), begin, period)
    stream(ports, behind, B, range(98, 98 + count), begin + period // 2, period)

    # R6: path B 1.1 periods behind, path A loses 5, which the schedule then declares lost
    stream(ports, after_ais, A, range(count), begin + 300, period, skip={5})
    stream(ports, after_ais, B, range(count), begin + 300, period, delay=1100)
    # a target of nearly nine periods: number n + 8 finds its slot still busy
    stream(ports, overflow, A, range(24), begin + 700, 250)

    # a restart before anything was released drops the window's two entries, with ev_anchor
    ports.send(A, early_restart, 100, begin + 450, words=6)
    ports.send(B, early_restart, 103, begin + 600)
    stream(ports, early_restart, A, range(500, 500 + count), begin + 720, period)
    scenario.read(0x100 + 4 * early_restart + 1, begin + 1000, label="after restart")

    # a restart while a copy of the circuit streams stops that copy: its end leaves nothing behind
    for tag, first, other, offset in ((streaming_restart[0], A, B, 845), (streaming_restart[1], B, A, 900)):
        ports.send(first, tag, 0, begin + offset)
        ports.send(other, tag, 20, begin + offset + 5)
        stream(ports, tag, A, range(21, 21 + count), begin + offset + period, period)
        stream(ports, tag, B, range(21, 21 + count), begin + offset + period + 10, period)

    # number n + 8 overflows in every circuit number of a slice
    for index, tag in enumerate(overflow_all):
        stream(ports, tag, B, range(12), begin + 2 * period + 20 + 30 * index, 500)

    scenario.read(slice_register(0, 0x2B), begin + 8 * period, label="select")
    scenario.write(slice_register(0, 0x2B), behind)
    scenario.read(slice_register(0, 0x2C), label="state")
    end_epoch(scenario, begin + count * period + 2400)
    give_up(scenario, GIVE_UP_CUT["bringup"])
    return scenario


# R7 and the restart guard
def outage():
    """Outages, long-gap return, far-end restart, and late or far-ahead strays that must not restart"""
    scenario = Scenario("outage", "outage, long-gap return, far-end restart, restart guard, ev_anchor")
    common(scenario, 200000)
    ports = Ports(scenario)
    period = 600
    target = 400
    short = 4
    long_gap = 20
    far_ahead = 36
    far_restart = 52
    guard = 5
    eighth = 24
    tags = [short, long_gap, far_ahead, far_restart, guard, eighth]
    setup(scenario, tags, target, period, 16, gain=0x0C010A02, loop_period=period)
    loop_words(scenario, tags)
    for slice_index in range(2):
        scenario.map_circuit(label_of(16 * slice_index + 12), 16 * slice_index + 12)
    scenario.map_circuit(label_of(CUT_TAG), CUT_TAG)
    scenario.configure(CUT_TAG, target, period, 16)
    loop_words(scenario, [CUT_TAG])
    begin = scenario.cursor + 200
    count = 36

    def drift(index):
        return -2 * index

    # short outage of five numbers on both paths
    scenario.note("outages")
    numbers = list(range(count))
    stream(ports, short, A, numbers, begin, period, skip=set(range(10, 15)), jitter=drift)
    stream(ports, short, B, numbers, begin, period, delay=30, skip=set(range(10, 15)), jitter=drift)

    # circuit 8 of a slice returns far ahead after ten numbers lost, its second copy a standby
    far_eighth = [n if n < 10 else 30000 + n for n in numbers]
    skip = {far_eighth[i] for i in range(10, 20)}
    stream(ports, eighth, A, far_eighth, begin + 565, period, skip=skip, jitter=drift)
    stream(ports, eighth, B, far_eighth, begin + 565, period, delay=12, skip=skip, jitter=drift)

    # ten numbers lost, then the far end returns in sequence
    stream(ports, long_gap, A, numbers, begin + 60, period, skip=set(range(10, 20)), jitter=drift)
    stream(ports, long_gap, B, numbers, begin + 60, period, delay=30, skip=set(range(10, 20)), jitter=drift)

    # ten numbers lost, then the far end returns far ahead
    far = [n if n < 10 else 16000 + n for n in numbers]
    stream(ports, far_ahead, A, far, begin + 120, period, skip={far[i] for i in range(10, 20)}, jitter=drift)
    stream(ports, far_ahead, B, far, begin + 120, period, delay=30, skip={far[i] for i in range(10, 20)},
           jitter=drift)

    # the far end restarts its numbering at 0 with no gap
    restarted = [n if n < 15 else n - 15 for n in numbers]
    stream(ports, far_restart, A, restarted, begin + 180, period, jitter=drift)
    stream(ports, far_restart, B, restarted, begin + 180, period, delay=30, jitter=drift)

    # nine late twins in a burst on path B and a stray number far ahead must not restart
    stream(ports, guard, A, numbers, begin + 240, period, jitter=drift)
    stream(ports, guard, B, numbers, begin + 240, period, delay=30, skip=set(range(20, 23)), jitter=drift)
    burst = begin + 240 + 20 * period + 60
    for index, seq in enumerate(range(8, 17)):
        ports.send(B, guard, seq, burst + 18 * index)
    ports.send(B, guard, 1000, burst + 18 * 9)

    # Copies for circuit 12, which does not exist, bring a control word to the slice in every cycle
    # while a number of the outage is due. It is still declared lost, and the release point read in
    # the flood has passed it.
    for slice_index, tag, number in ((0, short, 12), (1, long_gap, 14)):
        flood = begin + number * period + 300
        for index in range(110):
            for path in (A, B):
                ports.send(path, 16 * slice_index + 12, index, flood + 2 * index, words=2)
        scenario.write(slice_register(slice_index, model.OFFSET_SELECT), tag % SLICE_TAGS, flood + 60)
        scenario.read(slice_register(slice_index, model.OFFSET_STATE), flood + 180, label="state in flood")

    end = begin + count * period + target + 300
    for tag in tags:
        scenario.read(0x100 + 4 * tag + 1, end, label="loop numbers")
        scenario.read(0x100 + 4 * tag + 2, label="loop word")
    cut_end = cut_copy(scenario, ports)
    finish(scenario, max(scenario.cursor, cut_end) + 100, slices=[0, 1, 2, 3])
    return scenario


# P1: a copy cut off in mid-packet on the only working path
CUT_TAG = 41
CUT_PERIOD = 600
CUT_SEQ = 15
CUT_RETURN = 1000


def cut_copy(scenario, ports):
    """Path B stops after 10, path A is cut after word 9 of 15 with no tlast, path B returns at 1,000

    The cut copy still streams at its due time, so only the loss one period later releases 15 as AIS. Every
    number after it is lost too, and once eight are lost in a row path B's copy of 1,000 restarts the
    circuit. The cut comes after every other copy on path A, whose ingress stays in mid-packet to the end
    of the run. Returns the time after the last due time.
    """
    period = CUT_PERIOD
    target = 400
    begin = max(finish for _, finish in ports.busy[A]) - CUT_SEQ * period + 100
    stream(ports, CUT_TAG, A, range(CUT_SEQ), begin, period, exact=False)
    ports.send(A, CUT_TAG, CUT_SEQ, begin + CUT_SEQ * period, words=10, cut=True)
    stream(ports, CUT_TAG, B, range(11), begin, period, delay=30, exact=False)

    # path B returns ten periods after the cut, far ahead
    back = CUT_SEQ + 10
    stream(ports, CUT_TAG, B, range(CUT_RETURN, CUT_RETURN + 12), begin + back * period, period, delay=30,
           exact=False)
    scenario.write(slice_register(2, model.OFFSET_SELECT), CUT_TAG % SLICE_TAGS, begin + (back + 3) * period)
    scenario.read(slice_register(2, model.OFFSET_STATE), label="cut state")
    return begin + (back + 12) * period + target + 300


# D2: a copy cut off on the reference path, whose number the other path lost, is given up one period after its
# due time. The target delay is the largest that the rule T + X + 4J + L + P <= 8P allows, for path B 30
# cycles behind path A, no delay variation and one circuit due at a time (L = 100), so the number eight
# ahead of the cut one still comes after it is given up. After the cut path A sends nothing, so each case
# ends its run: run lengths cuts number 20, run bringup the circuit's first, number 0.
GIVE_UP_TAG = 2
GIVE_UP_PERIOD = 1000
GIVE_UP_DELAYS = (0, 30)
GIVE_UP_LATENCY = 100
GIVE_UP_TARGET = 7 * GIVE_UP_PERIOD - (GIVE_UP_DELAYS[B] - GIVE_UP_DELAYS[A]) - GIVE_UP_LATENCY
GIVE_UP_CUT = {"lengths": 20, "bringup": 0}
GIVE_UP_COUNT = 40


def give_up(scenario, cut, target=None):
    """An epoch in which path A's copy of the cut number stops after word 9 and path A stays silent, and path B
    lost that number

    With the cut copy at 20, path B's copies of 21 to 27 are held behind it and its 28 comes eight ahead of it.
    With the cut copy the circuit's first, number 0, path B's 1 to 7 are held behind it and its 8 could restart
    the circuit. Either way exactly one number is lost, none is restarted or dropped out of range, and every
    other number plays from path B.
    """
    scenario.new_epoch()
    scenario.note("cut copy")
    ports = Ports(scenario)
    period = GIVE_UP_PERIOD
    target = GIVE_UP_TARGET if target is None else target
    tag = GIVE_UP_TAG
    setup(scenario, [tag], target, period, 16, gain=0x0B010803, loop_period=period)
    loop_words(scenario, [tag])
    clear_counters(scenario, slices=[0])
    begin = scenario.cursor + 200
    stream(ports, tag, A, range(cut), begin, period, delay=GIVE_UP_DELAYS[A])
    ports.send(A, tag, cut, begin + cut * period + GIVE_UP_DELAYS[A], words=10, cut=True)
    sent = stream(ports, tag, B, range(GIVE_UP_COUNT), begin, period, delay=GIVE_UP_DELAYS[B], skip={cut})

    # disable the circuit once its last number is released, then read the counters that the case fixes
    last = max(copy.start for copy in sent)
    scenario.write(slice_register(0, tag), 0, last + PACKET_WORDS + 100)
    for offset, counter, value in ((0x23, "lost", 1), (0x24, "restarts", 0), (0x27, "range", 0),
                                   (0x28, "drops", 0)):
        scenario.read(slice_register(0, offset), expect=value, label=f"D2 {counter}")
    finish(scenario, last + target + 2 * period, slices=[0, 1, 2, 3])


def end_epoch(scenario, time, slices=range(4)):
    """End an epoch that a later one follows: disable every circuit after its last copy, read the counters
    after the last due time and wait. The testbench drains the playout only at the end of a run."""
    last = {}
    for packet in scenario.epoch.packets:
        if packet.tag is not None and packet.tag % SLICE_TAGS < CIRCUITS:
            last[packet.tag] = max(last.get(packet.tag, 0), packet.port_end)
    for tag in sorted(last, key=last.get):
        scenario.write(slice_register(tag // SLICE_TAGS, tag % SLICE_TAGS), 0, last[tag] + 100)
    read_counters(scenario, slices, time, label="end")
    scenario.operation(model.Operation(model.OP_WAIT, scenario.cursor + 100))


# R8 and the standby copy
def lengths():
    """Truncated and over-long first copies with a good twin, standby kept and played"""
    scenario = Scenario("lengths", "truncated and over-long first copies, standby copies")
    common(scenario, 200000)
    ports = Ports(scenario)
    period = 800
    target = 500
    tags = [8, 24, 40, 56, 9, 25, 41, 57, 2, 3, 18, 19, 34, 4, 10, 5, 6, 7, 0, 1]
    setup(scenario, tags, target, period, 16, gain=0x0B010803, loop_period=period)
    loop_words(scenario, tags)
    begin = scenario.cursor + 200
    count = 10
    numbers = range(count)

    # twin one cycle after a truncated first copy
    scenario.note("lengths")
    stream(ports, 8, A, numbers, begin, period, words={3: 9})
    stream(ports, 8, B, numbers, begin, period, delay=1)

    # twin after a truncated first copy has ended: a replacement
    stream(ports, 24, A, numbers, begin + 60, period, words={3: 9})
    stream(ports, 24, B, numbers, begin + 60, period, delay=24)

    # twin one cycle and eight cycles after an over-long first copy
    stream(ports, 40, A, numbers, begin + 120, period, words={3: 22, 6: 25})
    stream(ports, 40, B, numbers, begin + 120, period, delay=1, skip={6})
    ports.send(B, 40, 6, begin + 120 + 6 * period + 8)

    # standby while the first copy streams: played when the first ends bad, dropped when it ends good
    stream(ports, 56, A, numbers, begin + 200, period, words={2: 12})
    stream(ports, 56, B, numbers, begin + 200, period, delay=4)

    # path B first with a short copy, path A standby
    stream(ports, 9, B, numbers, begin + 260, period, words={4: 16})
    stream(ports, 9, A, numbers, begin + 260, period, delay=5)

    # both copies bad: AIS on the schedule
    stream(ports, 25, A, numbers, begin + 330, period, words={4: 10})
    stream(ports, 25, B, numbers, begin + 330, period, delay=40, words={4: 20})

    # a copy of one word, a control word alone with a good twin, and a good copy with gaps
    stream(ports, 41, A, numbers, begin + 400, period, words={3: 1, 6: 2})
    stream(ports, 41, B, numbers, begin + 400, period, delay=40)
    stream(ports, 57, A, numbers, begin + 470, period, skip={2})
    ports.send(A, 57, 2, begin + 470 + 2 * period, gap_at=5, gap_length=3)
    stream(ports, 57, B, numbers, begin + 470, period, delay=40, skip={2})
    ports.send(B, 57, 2, begin + 470 + 2 * period + 40, gap_at=17, gap_length=2)

    # A gap before the last word, where the ingress already marks the idle word as last, must not end
    # a first copy in slice 0 early, on either path. Its standby on the other path ends good two cycles
    # later and is discarded. At n = 7 the first copy is on the path that is not the reference, so it
    # waits for the release scan while the standby ends.
    stream(ports, 4, A, numbers, begin + 690, period, skip={3, 7})
    stream(ports, 4, B, numbers, begin + 690, period, delay=5, skip={3, 7})
    for n, first, other in ((3, A, B), (7, B, A)):
        ports.send(first, 4, n, begin + 690 + n * period, gap_at=17, gap_length=3)
        ports.send(other, 4, n, begin + 690 + n * period + 5)

    # A first copy that ended bad and its replacement on the other path streaming: a copy of the number
    # on the first path is the replacement's standby, dropped when the replacement ends good (n = 2)
    # and played when it ends bad (n = 5, and n = 8 with the paths swapped). A gap keeps the standby
    # streaming until the replacement has been released.
    scenario.note("standby of a replacement")
    plain = {2, 5, 8}
    stream(ports, 10, A, numbers, begin + 720, period, skip=plain)
    stream(ports, 10, B, numbers, begin + 720, period, delay=30, skip=plain)
    for n, first, other, replacement_words in ((2, A, B, PACKET_WORDS), (5, A, B, 12), (8, B, A, 12)):
        start = begin + 720 + n * period
        ports.send(first, 10, n, start, words=9)
        ports.send(other, 10, n, start + 12, words=replacement_words)
        ports.send(first, 10, n, start + 16, gap_at=10, gap_length=12)

    # Both copies of a number end good in the same cycle: path A's is kept, path B's is discarded
    # without a count. A gap of five cycles in the first copy brings its end to that of a standby
    # five cycles behind. Circuit 5 starts on path B, so its first copies come on the reference path
    # and A's standby is released at its end. In circuit 6 path A is the reference, and first copies
    # alternate between the paths, so that odd numbers wait for the release scan. Number 5 comes
    # ahead of 4, so that it is held when its copies end.
    scenario.note("both good")
    for n in numbers:
        start = begin + n * period
        ports.send(B, 5, n, start + 20, gap_at=9, gap_length=5)
        ports.send(A, 5, n, start + 25)
        if n == 5:
            continue
        held = n + 1 if n == 4 else n
        first, other = (B, A) if held % 2 else (A, B)
        ports.send(first, 6, held, start + 150, gap_at=9, gap_length=5)
        ports.send(other, 6, held, start + 155)
        if held != n:
            ports.send(A, 6, n, start + 176)
            ports.send(B, 6, n, start + 182)

    # A standby compared in the cycle that its first copy ends good is kept and discarded at once,
    # without a count. Its control word stands at the port in the cycle of the first copy's last
    # word. Circuit 7 starts on path A, and odd numbers come first on path B. Numbers 3 and 6 come
    # ahead of 2 and 5, so that they are held while their standby streams.
    scenario.note("standby end")
    for n in numbers:
        start = begin + n * period
        if n in (3, 6):
            continue
        held = n + 1 if n in (2, 5) else n
        first, other = (B, A) if held % 2 else (A, B)
        ports.send(first, 7, held, start + 223)
        ports.send(other, 7, held, start + 223 + PACKET_WORDS - 2)
        if held != n:
            ports.send(A, 7, n, start + 284)
            ports.send(B, 7, n, start + 290)

    # A gap after the label brings path A's control word to a slice in the cycle of path B's
    scenario.note("same cycle")
    for n in numbers:
        start = begin + 540 + n * period

        # twins of one number in one cycle: A is kept and B is its standby, played when A ends bad
        ports.send(A, 2, n, start, words=10 if n == 4 else PACKET_WORDS, gap_at=1, gap_length=3)
        ports.send(B, 2, n, start + 3, words=12 if n == 6 else PACKET_WORDS)

        # two circuits of one slice in one cycle
        ports.send(A, 18, n, start + 60, gap_at=1, gap_length=2)
        ports.send(B, 19, n, start + 62)

        # two slices in one cycle: their events wait in the capture registers
        ports.send(A, 3, n, start + 120, gap_at=1, gap_length=5)
        ports.send(B, 34, n, start + 125)
    # Both copies end good in one cycle in every circuit of slice 0, two numbers after the last
    scenario.note("all good")
    for n in (count, count + 1):
        for tag in range(CIRCUITS):
            start = begin + n * period + 40 * tag
            ports.send(B, tag, n, start, gap_at=9, gap_length=5)
            ports.send(A, tag, n, start + 5)
    end_epoch(scenario, begin + (count + 2) * period + target + 400)
    give_up(scenario, GIVE_UP_CUT["lengths"])
    return scenario


# R10: runt flood with a register access
def runts():
    """Two-word packets keep the map busy in every cycle while registers are read and written"""
    scenario = Scenario("runts", "runt flood on both paths with map accesses")
    common(scenario, 200000)
    ports = Ports(scenario)
    period = 800
    tag = 10
    setup(scenario, [tag, 9], 500, period, 16, gain=0x0B010803, loop_period=period)
    loop_words(scenario, [tag, 9])
    scenario.write(tag, 0)
    begin = scenario.cursor + 200
    flood = 1200
    runts_per_path = flood // 2

    # labels that are not mapped, one every other cycle on each path
    for index in range(runts_per_path):
        for path in (A, B):
            label = (0xE00000 + index) << 8 | (100 + index % 50)
            scenario.packet(path, begin + 2 * index, label, index, words=2, tag=0)
            ports.busy[path].append((begin + 2 * index, begin + 2 * index + 2))

    # map write and reads while the flood runs: each displaces one lookup
    accesses = 0
    scenario.note("flood", begin + 60)
    scenario.write(tag, model.map_entry(label_of(tag), tag), begin + 100)
    accesses += 1
    for address in (9, tag, 9, 200, 201, 202):
        scenario.read(address, expect=None)
        accesses += 1
    if scenario.cursor > begin + flood - 100:
        raise ValueError("flood too short for its accesses")

    # every runt is either looked up or displaced
    after = begin + flood + 200
    scenario.sum_read([model.REG_A_UNMAPPED, model.REG_A_DISPLACED], runts_per_path, runts_per_path, after,
                      label="A runts")
    scenario.sum_read([model.REG_B_UNMAPPED, model.REG_B_DISPLACED], runts_per_path, runts_per_path,
                      label="B runts")
    scenario.sum_read([model.REG_A_DISPLACED, model.REG_B_DISPLACED], accesses, accesses, label="displaced")
    for address in (model.REG_A_UNMAPPED, model.REG_B_UNMAPPED, model.REG_A_DISPLACED, model.REG_B_DISPLACED):
        scenario.write(address, 0)

    # the entry written during the flood is used
    begin = scenario.cursor + 200
    stream(ports, tag, A, range(8), begin, period)
    stream(ports, tag, B, range(8), begin, period, delay=30)
    stream(ports, 9, A, range(8), begin + 100, period)
    begin += 8 * period + 900
    for slice_index in range(4):
        begin = scanned_burst(scenario, ports, begin, slice_index)
    finish(scenario, begin)
    return scenario


def scanned_burst(scenario, ports, time, slice_index):
    """Runts of one circuit in every other cycle while another circuit of its slice has a loss due

    Circuit 3 of the slice runs on path A and then gets a runt of a late number in every other cycle,
    while its own next number falls due and is lost. Circuit 8 runs on path B, loses number 4 and
    holds number 5 behind it. Circuit 3's AIS gives way to its control words at every visit, and the
    scan must still move on: circuit 8's AIS and its held number are released within the scan's
    bound, so the held payload plays on time and CIRCUIT_STATE shows the release point past it.
    """
    period = 800
    target = 1000
    burst, other = slice_index * SLICE_TAGS + 3, slice_index * SLICE_TAGS + 8
    scenario.note(f"scan burst {slice_index}", time)
    for tag in (burst, other):
        scenario.map_circuit(label_of(tag), tag)
        scenario.configure(tag, target, period, 16)
    loop_words(scenario, [burst, other])
    scenario.write(slice_register(slice_index, model.OFFSET_SELECT), other % SLICE_TAGS)
    begin = scenario.cursor + 200
    stream(ports, burst, A, range(4), begin, period)
    stream(ports, other, B, range(6), begin + 300, period, skip=(4,))

    # runts from before the burst circuit's loss until well after the held number's due time
    first = begin + 4000
    runts = 900
    for index in range(runts):
        ports.send(A, burst, 0, first + 2 * index, words=2)
    loss = begin + 300 + 3 * period + model.SLICE_DELAY + 1 + target + period
    if not first < loss - 300 < loss + period + 300 < first + 2 * runts:
        raise ValueError("runt burst does not cover the losses")
    scenario.read(slice_register(slice_index, model.OFFSET_STATE), loss + 100, expect=None, label="burst state")
    return first + 2 * runts + 4 * period


def twin_traffic(ports, tags, begin, period, count, spacing=60, first=0):
    """Both paths for each circuit, path B 30 cycles behind"""
    for index, tag in enumerate(tags):
        numbers = range(first, first + count)
        stream(ports, tag, A, numbers, begin + spacing * index, period)
        stream(ports, tag, B, numbers, begin + spacing * index, period, delay=30)


def clear_counters(scenario, slices=()):
    for address in sorted(model.TOP_COUNTERS):
        scenario.write(address, 0)
    for slice_index in slices:
        for offset in sorted(model.SLICE_COUNTERS):
            scenario.write(slice_register(slice_index, offset), 0)


def reconfigure(scenario, tags, target, period, gain=0x0B010803):
    """Registers after a core reset: the map and the loop words survive it"""
    for tag in tags:
        scenario.configure(tag, target, period, 16)
    scenario.write(REG_E1_PERIOD, period)
    scenario.write(REG_LOOP_GAIN, gain)
    scenario.write(REG_CONTROL, 0x7)


# resets
def resets():
    """Each reset alone in mid-traffic, accesses right after, resets in every cycle of a transfer"""
    scenario = Scenario("resets", "resets alone and together, in traffic and in register transfers")
    common(scenario, 200000)
    ports = Ports(scenario)
    period = 600
    target = 400
    tags = [2, 19]
    setup(scenario, tags, target, period, 16, gain=0x0B010803, loop_period=period)
    loop_words(scenario, tags)
    begin = scenario.cursor + 200
    twin_traffic(ports, tags, begin, period, 16)

    # register reset alone: traffic goes on untouched
    reset_reg = begin + 5 * period + 300
    scenario.operation(model.Operation(model.OP_RESET_REG, reset_reg, address=model.REG_ID, extra=8,
                                       label="reg reset"))
    scenario.cursor = reset_reg + 200
    scenario.read(model.REG_CONTROL, label="after reg reset")

    # core reset alone in mid-traffic, with a label in the first cycle after it
    reset_core = begin + 10 * period + 250
    scenario.operation(model.Operation(model.OP_RESET_CORE, reset_core, address=2, extra=16, label="core reset"))
    scenario.uncertain_window(reset_core - 40, reset_core + 60)
    ports.send(A, 2, 500, reset_core + 16, exact=False)
    scenario.cursor = reset_core + 200
    scenario.read(model.REG_CONTROL, label="after core reset")
    scenario.read(slice_register(0, 2), label="config after core reset")
    scenario.operation(model.Operation(model.OP_WAIT, begin + 17 * period))

    # after the core reset: map and loop words kept, registers set again
    scenario.new_epoch()
    scenario.note("map kept")
    for tag in tags:
        scenario.read(tag, label="map kept")
        scenario.read(0x100 + 4 * tag + 2, label="word kept")
    clear_counters(scenario)
    reconfigure(scenario, tags, target, period)
    begin = scenario.cursor + 200
    twin_traffic(ports_for(scenario), tags, begin, period, 10, first=40)
    read_counters(scenario, [0, 1], begin + 10 * period + target + 200, label="after core reset")

    # clk_reg reset in each cycle of a register write, core reset in each cycle of a read
    # the walks take about 1,600 and 3,000 cycles, and the waits after them keep model and testbench in step
    walk = scenario.cursor + 100
    scenario.operation(model.Operation(model.OP_REG_RESET_WALK, walk, data=16, label="reg walk"))
    scenario.operation(model.Operation(model.OP_WAIT, walk + 2400))
    scenario.cursor = walk + 2400
    scenario.write(REG_E1_PERIOD, period)
    scenario.read(REG_E1_PERIOD)

    # the same on a slice register, whose access stays longer in the core side
    select = slice_register(3, model.OFFSET_SELECT)
    walk = scenario.cursor + 100
    scenario.operation(model.Operation(model.OP_REG_RESET_WALK, walk, address=select, mask=0xF, data=16,
                                       label="reg walk"))
    scenario.operation(model.Operation(model.OP_WAIT, walk + 2400))
    scenario.cursor = walk + 2400
    scenario.write(select, 0)
    scenario.read(select)

    # and in each cycle of a read of MBIST_FAIL, which gathers the four slices
    walk = scenario.cursor + 100
    scenario.operation(model.Operation(model.OP_REG_RESET_WALK, walk, address=model.REG_MBIST_FAIL, data=16,
                                       extra=1, label="reg walk"))
    scenario.operation(model.Operation(model.OP_WAIT, walk + 2400))
    scenario.cursor = walk + 2400
    walk = scenario.cursor + 100
    scenario.operation(model.Operation(model.OP_CORE_RESET_WALK, walk, address=19,
                                       expect=model.map_entry(label_of(19), 19), data=40, label="core walk"))
    scenario.operation(model.Operation(model.OP_WAIT, walk + 4200))

    # both resets together in mid-traffic
    scenario.new_epoch()
    for tag in tags:
        scenario.read(tag, label="map kept")
    reconfigure(scenario, tags, target, period)
    begin = scenario.cursor + 200
    twin_traffic(ports_for(scenario), tags, begin, period, 8, first=100)
    both = begin + 5 * period + 250
    scenario.operation(model.Operation(model.OP_RESET_BOTH, both, address=0, label="both resets"))
    scenario.uncertain_window(both - 40, both + 60)
    scenario.operation(model.Operation(model.OP_WAIT, begin + 9 * period))

    # traffic after both resets
    scenario.new_epoch()
    clear_counters(scenario)
    reconfigure(scenario, tags, target, period)
    begin = scenario.cursor + 200
    twin_traffic(ports_for(scenario), tags, begin, period, 8, first=200)

    # disabled before the next number is due, so that no loss follows into the next epoch
    for tag in tags:
        scenario.write(slice_register(tag // SLICE_TAGS, tag % SLICE_TAGS), 0, begin + 8 * period)
    read_counters(scenario, [0, 1], begin + 8 * period + target + 300, label="after both")
    scenario.operation(model.Operation(model.OP_WAIT, scenario.cursor + 100))
    core_reset_in_protected_state(scenario)
    return scenario


# Circuit 4 of slice 0 starts on path B, and path A, 400 cycles ahead, takes over from 1 on, so that its
# eighth first copy measures a schedule offset of -400. Circuit 4 of slice 1 runs on path B alone, and its
# copy of 6 is cut after word 9, after which path B sends nothing. The cut copy streams until one period
# after its due time.
PROTECTED_OFFSET_TAG = 4
PROTECTED_CUT_TAG = 20
PROTECTED_PERIOD = 1000
PROTECTED_TARGET = 600
PROTECTED_ALLOWANCE = 1000
PROTECTED_CUT_PERIOD = 4000
PROTECTED_CUT_SEQ = 6
PROTECTED_LATE = 300


def protected_state(scenario, ports, count, jitter=None):
    """Map, configure and start both circuits; returns the first cycle of the offset circuit's copies and the
    cut copy's port cycle"""
    tags = [PROTECTED_OFFSET_TAG, PROTECTED_CUT_TAG]
    for tag in tags:
        scenario.map_circuit(label_of(tag), tag)
    scenario.configure(PROTECTED_OFFSET_TAG, PROTECTED_TARGET, PROTECTED_PERIOD, PROTECTED_ALLOWANCE)
    scenario.configure(PROTECTED_CUT_TAG, PROTECTED_TARGET, PROTECTED_CUT_PERIOD, 16)
    scenario.write(REG_E1_PERIOD, PROTECTED_PERIOD)
    scenario.write(model.REG_T1_PERIOD, PROTECTED_CUT_PERIOD)
    scenario.write(model.REG_T1_SELECT_LOW, 1 << PROTECTED_CUT_TAG)
    scenario.write(REG_LOOP_GAIN, 0x0B010803)
    loop_words(scenario, tags)
    scenario.write(REG_CONTROL, 0x7)
    begin = scenario.cursor + 200
    offset_switch(ports, PROTECTED_OFFSET_TAG, begin, count, jitter=jitter)
    cut_begin = begin + 300
    stream(ports, PROTECTED_CUT_TAG, B, range(PROTECTED_CUT_SEQ), cut_begin, PROTECTED_CUT_PERIOD)
    cut = cut_begin + PROTECTED_CUT_SEQ * PROTECTED_CUT_PERIOD
    ports.send(B, PROTECTED_CUT_TAG, PROTECTED_CUT_SEQ, cut, words=10, cut=True)
    return begin, cut


def core_reset_in_protected_state(scenario):
    """A core reset alone in mid-traffic while circuit 4 of slice 0 keeps a schedule offset of -400 and a
    cut copy of circuit 4 of slice 1 streams. The reset clears both: the cut number is never given up,
    and when circuit 4 of slice 0 starts again on path A, a copy 300 cycles late is due at its arrival plus
    the target delay, with no offset."""
    scenario.new_epoch()
    scenario.note("core reset, protected state")
    ports = Ports(scenario)
    period = PROTECTED_PERIOD
    count = 3 + (PROTECTED_CUT_SEQ * PROTECTED_CUT_PERIOD) // period
    begin, cut = protected_state(scenario, ports, count)

    # the reset comes between two copies of circuit 4 of slice 0, while the cut copy streams
    reset_core = cut + 1500
    if reset_core > cut + PROTECTED_TARGET + PROTECTED_CUT_PERIOD - 200:
        raise ValueError("the core reset comes after the cut copy is given up")
    scenario.operation(model.Operation(model.OP_RESET_CORE, reset_core,
                                       address=slice_register(0, PROTECTED_OFFSET_TAG), extra=16,
                                       label="core reset"))
    scenario.uncertain_window(reset_core - 40, reset_core + 60)
    scenario.cursor = reset_core + 100
    scenario.read(model.REG_CONTROL, label="after core reset")
    scenario.read(slice_register(1, 0x23), label="lost cleared")

    # configured again, circuit 4 of slice 0 starts on path A with no offset
    for tag in (PROTECTED_OFFSET_TAG,):
        scenario.configure(tag, PROTECTED_TARGET, period, PROTECTED_ALLOWANCE)
    scenario.write(REG_E1_PERIOD, period)
    scenario.write(REG_LOOP_GAIN, 0x0B010803)
    scenario.write(REG_CONTROL, 0x7)
    again = scenario.cursor + 200

    def late(index):
        return PROTECTED_LATE if index == 4 else 0

    stream(ports, PROTECTED_OFFSET_TAG, A, range(100, 108), again, period, delay=OFFSET_DELAYS[A], jitter=late)
    last = again + 8 * period
    scenario.write(slice_register(0, PROTECTED_OFFSET_TAG), 0, last)
    finish(scenario, last + PROTECTED_TARGET + PROTECTED_ALLOWANCE + 300, slices=[0, 1])


def ports_for(scenario):
    return Ports(scenario)


# R9
def mbist():
    """Full memory BIST from a quiet block, then in mid-traffic with a second start, then traffic again"""
    scenario = Scenario("mbist", "memory BIST quiet and in mid-traffic, second start ignored")
    common(scenario, 120000)
    scenario.note("mbist quiet")
    scenario.operation(model.Operation(model.OP_MBIST, 100, data=0, label="mbist"))
    scenario.operation(model.Operation(model.OP_MBIST_WAIT, 101, data=0, label="mbist done"))
    scenario.cursor = 102
    scenario.read(model.REG_STATUS, label="status")
    scenario.read(model.REG_MBIST_FAIL, label="fail")
    for slice_index in range(4):
        scenario.read(slice_register(slice_index, model.OFFSET_MBIST_STATUS), label="slice mbist")

    # traffic, then memory BIST in the middle of it
    scenario.new_epoch()
    ports = Ports(scenario)
    period = 600
    target = 400
    tags = [6, 22, 38, 54]
    setup(scenario, tags, target, period, 16, gain=0x0B010803, loop_period=period)
    loop_words(scenario, tags)
    begin = scenario.cursor + 200
    twin_traffic(ports, tags, begin, period, 12)
    start = begin + 6 * period + 280
    scenario.operation(model.Operation(model.OP_MBIST, start, data=0, label="mbist"))
    scenario.uncertain_window(start - 30, start + 40)
    scenario.operation(model.Operation(model.OP_MBIST, start + 300, data=1, label="second start"))
    scenario.cursor = start + 400
    scenario.read(model.REG_STATUS, mask=0x3, label="running")
    scenario.read(6, label="map in mbist")
    scenario.write(6, 0x12345678)

    # a start after the top's controller has ended, while slices 0 and 1 still run, is ignored too
    scenario.operation(model.Operation(model.OP_MBIST, start + 7000, data=1, label="second start"))
    scenario.operation(model.Operation(model.OP_MBIST_WAIT, start + 7100, data=1, label="mbist done"))

    # after memory BIST: CONTROL cleared, counters and slice configuration kept
    scenario.new_epoch()
    scenario.read(model.REG_CONTROL, label="control")
    scenario.read(model.REG_STATUS, label="status")
    scenario.read(slice_register(0, 6), label="config kept")
    for tag in tags:
        scenario.map_circuit(label_of(tag), tag)
    loop_words(scenario, tags, base=0x40)
    scenario.write(REG_CONTROL, 0x7)
    begin = scenario.cursor + 200
    twin_traffic(Ports(scenario), tags, begin, period, 10, first=300)
    read_counters(scenario, [0, 1, 2, 3], begin + 10 * period + target + 300, label="after mbist")

    # a core reset ends a run: the block comes back idle and works once its memories are written
    scenario.new_epoch()
    scenario.operation(model.Operation(model.OP_MBIST, 100, data=0, label="mbist"))
    scenario.operation(model.Operation(model.OP_RESET_CORE, 3000, address=model.REG_STATUS, extra=16,
                                       label="reset in mbist"))
    scenario.cursor = 3100
    scenario.read(model.REG_STATUS, label="status")
    scenario.read(slice_register(0, model.OFFSET_MBIST_STATUS), label="slice mbist")
    setup(scenario, tags, target, period, 16, gain=0x0B010803, loop_period=period)
    loop_words(scenario, tags)
    begin = scenario.cursor + 200
    twin_traffic(Ports(scenario), tags, begin, period, 6, first=400)
    finish(scenario, begin + 6 * period + target + 300, slices=[0, 1, 2, 3])
    return scenario


# SRAM faults that memory BIST must find
STUCK_MEMORIES = (1 << 1) | (1 << 9) | (1 << 12) | (1 << 18) | (1 << 20)


def mbist_fail():
    """Memory BIST with stuck cells in five SRAMs, then a run without them"""
    scenario = Scenario("mbist_fail", "memory BIST finds stuck cells, a second run passes")
    common(scenario, 80000)

    # The testbench's SRAM models take the same mask from +sram_stuck: slice 0 A1, slice 1 ring,
    # slice 2 B0, slice 3 B1 and the map, in both phases and in both kinds of SRAM
    scenario.stuck = STUCK_MEMORIES
    scenario.setting(model.SETTING_STUCK, STUCK_MEMORIES)
    scenario.note("mbist stuck cells")
    for run_index in range(2):
        start = scenario.cursor + 100
        scenario.operation(model.Operation(model.OP_MBIST, start, data=0, label="mbist"))
        scenario.operation(model.Operation(model.OP_MBIST_WAIT, start + 100, data=2, label="mbist done"))
        scenario.read(model.REG_STATUS, label="status")

        # Slices 1 and 2 are read in their own MBIST_STATUS only. The mutation check simulates the RTL as
        # its synthesis front end writes it, where the part-select that gathers them into MBIST_FAIL
        # reads as 0.
        scenario.read(model.REG_MBIST_FAIL, mask=0xFFFF801F, label="fail")
        for slice_index in range(4):
            scenario.read(slice_register(slice_index, model.OFFSET_MBIST_STATUS), label="slice mbist")
        scenario.read(REG_CONTROL, label="control")
        scenario.new_epoch()
        if run_index == 0:
            traffic_beside_stuck_cell(scenario)
            scenario.new_epoch()
    scenario.operation(model.Operation(model.OP_WAIT, 100))
    return scenario


def traffic_beside_stuck_cell(scenario):
    """Payloads in the word beside the stuck cell of slice 0's bank A1, between the two runs

    The stuck cell is bit 45 of word 90 ({circuit 2, slot bits 2..1 = 3, pair 2}), which holds bit 13 of
    payload word 5 of path A's copies in slot 7 of circuit 2. Circuit 10 differs from circuit 2 in the top
    address bit only, so its copies in slot 7 must play whole: the functional port reaches the same
    word of the bank as memory BIST does for the same address.
    """
    scenario.note("traffic beside a stuck cell")
    ports = Ports(scenario)
    period = 600
    target = 400
    tag = 10
    setup(scenario, [tag], target, period, 16, gain=0x0803, loop_period=period)
    loop_words(scenario, [tag])
    begin = scenario.cursor + 200
    numbers = range(16)
    stream(ports, tag, A, numbers, begin, period, skip={3, 11})
    stream(ports, tag, B, numbers, begin, period, delay=30, skip={3, 5, 7, 11, 13, 15})

    # a gap before the last word of a first copy on path A and of a late copy on path B
    for n in (3, 11):
        ports.send(A, tag, n, begin + n * period, gap_at=17, gap_length=3)
        ports.send(B, tag, n, begin + n * period + 30)
    for n in (5, 13):
        ports.send(B, tag, n, begin + n * period + 30, gap_at=17, gap_length=3)
    finish(scenario, begin + 16 * period + target + 300, slices=[0])


# registers, playout latency and egress back-pressure
def registers():
    """Register map, merge latency at the ports, and egress back-pressure"""
    scenario = Scenario("registers", "register map, latency at the ports, egress back-pressure")
    common(scenario, 150000)
    scenario.note("reset values")
    for address in (model.REG_ID, model.REG_CONTROL, model.REG_LOOP_GAIN, model.REG_E1_PERIOD, model.REG_T1_PERIOD,
                    model.REG_T1_SELECT_LOW, model.REG_T1_SELECT_HIGH, model.REG_MBIST_FAIL):
        scenario.read(address, label="reset value")
    scenario.read(model.REG_STATUS, expect=0x1, label="status")
    for address in sorted(model.TOP_COUNTERS) + [model.REG_EVENTS, model.REG_FW_UPDATES, model.REG_EVENT_DROPS]:
        scenario.read(address, label="counter")
    for slice_index in range(4):
        for offset in list(range(0x20)) + [0x20, 0x28, 0x29, 0x2B, 0x2C]:
            scenario.read(slice_register(slice_index, offset), label="slice reset")

    # read-write registers hold their listed bits
    scenario.note("read back")
    for address, value in ((model.REG_CONTROL, 0xFFFFFFF8), (model.REG_LOOP_GAIN, 0xFFFFFFFF),
                           (model.REG_E1_PERIOD, 0xFFFF1234), (model.REG_T1_PERIOD, 0x0000ABCD),
                           (model.REG_T1_SELECT_LOW, 0xA5A5A5A5), (model.REG_T1_SELECT_HIGH, 0x5A5A5A5A),
                           (slice_register(1, 3), 0x7FFFFFFF), (slice_register(2, 0x14), 0xFFFFFFFF),
                           (slice_register(3, 0x2B), 0xFFFFFFFF), (0x0FF, 0x7FFFFFFF), (0x1FE, 0xDEADBEEF),
                           (slice_register(0, 12), 0x80000100), (slice_register(3, 0x1F), 0x00100100),
                           (0x1FF, 0x80000001)):
        scenario.write(address, value)
        scenario.read(address, label="read back")

    # read-only and unlisted addresses
    for address in (model.REG_ID, model.REG_MBIST_FAIL, 0x20A, 0x20F, 0x21D, 0x27F, 0x280, 0x2FF,
                    slice_register(0, 0x2D), slice_register(3, 0x3F), slice_register(2, 0x29),
                    slice_register(1, 0x2C)):
        scenario.write(address, 0xFFFFFFFF)
        scenario.read(address, label="read only")
    for address in (model.REG_T1_SELECT_LOW, model.REG_T1_SELECT_HIGH, slice_register(1, 3),
                    slice_register(2, 0x14), slice_register(3, 0x2B), 0x0FF):
        scenario.write(address, 0)

    # every configuration register holds its own value, also after reads of the others
    scenario.note("configuration")
    addresses = [slice_register(slice_index, offset) for slice_index in range(4) for offset in range(0x20)]
    for address in addresses:
        value = (0x1357 * address + 0x2468ACE0) & model.MASK32
        if address & 0x10 == 0:
            value &= 0x7FFFFFFF
        scenario.write(address, value)
    for _ in range(2):
        for address in addresses:
            scenario.read(address, label="configuration")
    for address in addresses:
        scenario.write(address, 0)

    # isolated events for the latency, path A and B labels in one cycle
    scenario.new_epoch()
    ports = Ports(scenario)
    period = 700
    target = 450
    tags = [10, 42, 58]
    setup(scenario, tags, target, period, 16, gain=0x0B010803, loop_period=period)
    loop_words(scenario, tags)
    begin = scenario.cursor + 200
    stream(ports, 10, A, range(10), begin, period)
    stream(ports, 42, A, range(10), begin + 200, period)
    stream(ports, 42, B, range(10), begin + 200, period)
    stream(ports, 58, B, range(10), begin + 400, period)

    # circuit 12 does not exist: its copies are dispatched and dropped, a short one counts as bad
    scenario.map_circuit(label_of(12), 12, time=0)
    ports.send(A, 12, 0, begin + 600)
    ports.send(A, 12, 1, begin + period + 600, words=5)
    scenario.write(slice_register(0, 0x2B), 10, begin + 4 * period + 100)
    scenario.read(slice_register(0, 0x2C), label="state")
    scenario.write(slice_register(2, 0x2B), 10)
    scenario.read(slice_register(2, 0x2C), label="state")
    middle = begin + 10 * period + target + 120
    for tag in tags:
        scenario.write(slice_register(tag // SLICE_TAGS, tag % SLICE_TAGS), 0, middle)
    read_counters(scenario, [0, 2, 3], label="before clear")
    scenario.read(model.REG_CYCLE, expect=None)

    # counters clear on a write
    for address in sorted(model.TOP_COUNTERS) + [model.REG_EVENTS, model.REG_FW_UPDATES]:
        scenario.write(address, 0x5555)
        scenario.read(address, label="cleared")
    for offset in sorted(model.SLICE_COUNTERS):
        scenario.write(slice_register(2, offset), 1)
        scenario.read(slice_register(2, offset), label="cleared")

    # events nine cycles apart, the loop's own rate: its queue never fills and every update comes
    scenario.new_epoch()
    scenario.note("loop rate")
    ports = Ports(scenario)
    period = 2000
    path_tags = {A: [0, 1, 2, 3, 4, 16, 17, 18, 19, 20], B: [32, 33, 34, 35, 36, 48, 49, 50, 51, 52]}
    setup(scenario, path_tags[A] + path_tags[B], 1200, period, 16, gain=0x0B010803, loop_period=period)
    loop_words(scenario, path_tags[A] + path_tags[B])
    begin = scenario.cursor + 200
    for seq in range(2):
        for index in range(10):
            start = begin + seq * period + PACKET_WORDS * index
            ports.send(A, path_tags[A][index], seq, start)
            ports.send(B, path_tags[B][index], seq, start + 9)
    middle = begin + period + 1200 + 400
    for tag in path_tags[A] + path_tags[B]:
        scenario.write(slice_register(tag // SLICE_TAGS, tag % SLICE_TAGS), 0, middle)

    # a disabled circuit shows release point 0 and not started
    for slice_index in range(4):
        scenario.write(slice_register(slice_index, model.OFFSET_SELECT), 0)
        scenario.read(slice_register(slice_index, model.OFFSET_STATE), label="disabled state")
    read_counters(scenario, [0, 1, 2, 3], scenario.cursor + 100, label="loop rate")

    # Events faster than the loop: each circuit starts with a good copy, then a copy of the next number
    # comes one cycle after another circuit's, so the queue fills and the loop takes one event in nine.
    # Each dropped event moves no frequency word and counts in EVENT_DROPS.
    scenario.new_epoch()
    scenario.note("loop queue full")
    ports = Ports(scenario)
    tags = path_tags[A] + path_tags[B]
    setup(scenario, tags, 1200, period, 16, gain=0x0B010803, loop_period=period)
    begin = scenario.cursor + 200
    for index in range(10):
        ports.send(A, path_tags[A][index], 0, begin + PACKET_WORDS * index)
        ports.send(B, path_tags[B][index], 0, begin + PACKET_WORDS * index + 9)
    burst = begin + 400
    for index in range(10):
        ports.send(A, path_tags[A][index], 1, burst + 2 * index, words=2)
        ports.send(B, path_tags[B][index], 1, burst + 2 * index + 1, words=2)
    middle = begin + 1600
    for tag in tags:
        scenario.write(slice_register(tag // SLICE_TAGS, tag % SLICE_TAGS), 0, middle)
    read_counters(scenario, [0, 1, 2, 3], scenario.cursor + 100, label="queue full")
    scenario.write(model.REG_EVENT_DROPS, 0x5555)
    scenario.read(model.REG_EVENT_DROPS, label="cleared")

    # egress back-pressure: every packet still comes, in order
    scenario.new_epoch()
    scenario.operation(model.Operation(model.OP_READY, 0, data=45, label="stalls"))
    scenario.setting(model.SETTING_LATE_TOLERANCE, 3000)
    ports = Ports(scenario)
    tags = EXISTING[::3]
    for tag in tags:
        scenario.map_circuit(label_of(tag), tag)
        scenario.configure(tag, 1500, 1200, 16)
    loop_words(scenario, tags)
    scenario.write(REG_E1_PERIOD, 1200)
    scenario.write(REG_CONTROL, 0x7)
    begin = scenario.cursor + 200
    twin_traffic(ports, tags, begin, 1200, 8, spacing=70)
    for tag in tags:
        scenario.write(slice_register(tag // SLICE_TAGS, tag % SLICE_TAGS), 0, begin + 8 * 1200 + 500)
    read_counters(scenario, [0, 1, 2, 3], begin + 8 * 1200 + 1500 + 400, label="stalls")
    scenario.operation(model.Operation(model.OP_WAIT, scenario.cursor + 100))
    writes_in_protected_state(scenario)
    return scenario


# loop gains written in mid-traffic: G = 3, 2 and 4, with L, K and S as before
PROTECTED_GAINS = (0x0B010803, 0x0B010802, 0x0B010804)


def writes_in_protected_state(scenario):
    """Register writes and a register reset alone in mid-traffic, while circuit 4 of slice 0 keeps a schedule
    offset of -400 and a cut copy of circuit 4 of slice 1 streams

    The loop gain changes twice, and the target delay and allowance of circuit 4 of slice 0 once, each
    between two events and two releases, so that each frequency word and due time shows which value it
    used. The register reset comes while the cut copy streams. It touches no core state: the loop gain
    reads back in the first access after it, the offset still holds a copy 300 cycles late at its arrival
    less the offset, and the cut number is given up one period after its due time.
    """
    scenario.new_epoch()
    scenario.note("writes, protected state")
    scenario.operation(model.Operation(model.OP_READY, 0, data=0, label="ready"))
    scenario.setting(model.SETTING_LATE_TOLERANCE, 0)
    ports = Ports(scenario)
    period = PROTECTED_PERIOD
    count = 4 + (PROTECTED_CUT_SEQ * PROTECTED_CUT_PERIOD + PROTECTED_CUT_PERIOD) // period

    # the far end runs 3 cycles a period slow, so that every event moves the frequency word by its gain
    def late(seq):
        return 3 * seq + (PROTECTED_LATE if seq == count - 3 else 0)

    offset_begin, cut_start = protected_state(scenario, ports, count, jitter=late)

    # Writes land in the middle of a period, 500 cycles from the events and releases of circuit 4 of slice 0
    # and at least 1,500 from those of circuit 4 of slice 1
    def middle(number):
        return offset_begin + number * period + 540

    scenario.write(REG_LOOP_GAIN, PROTECTED_GAINS[1], middle(10))
    scenario.read(REG_LOOP_GAIN, label="gain")
    scenario.configure(PROTECTED_OFFSET_TAG, PROTECTED_TARGET + 100, period, PROTECTED_ALLOWANCE - 200,
                       time=middle(14))
    scenario.write(REG_LOOP_GAIN, PROTECTED_GAINS[2], middle(18))

    # the register reset while the cut copy streams, with the loop gain read in the first access after it
    reset_reg = cut_start + 700
    if not middle(0) < reset_reg < cut_start + PROTECTED_TARGET + PROTECTED_CUT_PERIOD - 500:
        raise ValueError("the register reset misses the cut copy")
    scenario.operation(model.Operation(model.OP_RESET_REG, reset_reg, address=REG_LOOP_GAIN, extra=8,
                                       label="reg reset"))
    scenario.cursor = reset_reg + 200
    scenario.read(slice_register(0, PROTECTED_OFFSET_TAG), label="config kept")

    last = offset_begin + count * period
    given_up = cut_start + PROTECTED_TARGET + 2 * PROTECTED_CUT_PERIOD
    end = max(last, given_up + 200)
    for tag in (PROTECTED_OFFSET_TAG, PROTECTED_CUT_TAG):
        scenario.write(slice_register(tag // SLICE_TAGS, tag % SLICE_TAGS), 0, end)
    finish(scenario, end + PROTECTED_TARGET + PROTECTED_ALLOWANCE + 300, slices=[0, 1, 2, 3])


# register port: clk_reg phases after a clk_core edge, away from the edge at which rst_core_n and reg_req move
PORT_PHASES_PS = (500, 2000, 3500, 5000, 6000)
PORT_RESET_OFFSETS = 48
PORT_BEFORE = 0x01020304
PORT_VALUE = 0x05060708
PORT_HELD = 0x0A0B0C0D
PORT_DROPPED = 0x11121314
LATENCY_STEP_PS = 200
LATENCY_STEPS = 40


def register_port():
    """Register accesses cut by a core reset or a register reset, requests dropped before their acknowledge,
    and the latency"""
    scenario = Scenario("register_port", "register port across a core reset, abandoned requests, latency")
    common(scenario, 300000)

    # an access cut by a core reset k clk_core cycles after its request, for k from 0 to 47
    for phase in PORT_PHASES_PS:
        scenario.operation(model.Operation(model.OP_PORT_RESET_SWEEP, scenario.cursor, address=REG_LOOP_GAIN,
                                           data=PORT_VALUE, mask=PORT_BEFORE,
                                           extra=(PORT_RESET_OFFSETS << 16) | phase, label="reset sweep"))
    scenario.read(REG_LOOP_GAIN, label="after sweep")

    # a read of ID, or a write of LOOP_GAIN, dropped at each of four edges before its acknowledge, then a
    # read, a write or nothing
    for phase in PORT_PHASES_PS:
        scenario.operation(model.Operation(model.OP_PORT_ABANDON, scenario.cursor, address=REG_LOOP_GAIN,
                                           data=PORT_HELD, mask=PORT_VALUE, extra=(model.REG_ID << 16) | phase,
                                           label="abandon"))
        scenario.operation(model.Operation(model.OP_PORT_ABANDON, scenario.cursor, address=REG_LOOP_GAIN,
                                           data=PORT_HELD, mask=PORT_VALUE, expect=PORT_DROPPED,
                                           extra=(1 << 31) | (REG_LOOP_GAIN << 16) | phase, label="abandon"))
    scenario.read(REG_LOOP_GAIN, label="after abandon")

    # a register reset with reg_req held, after the acknowledge of a read or write of a slice register
    # and while one is in flight before it, then a read and a write of LOOP_GAIN
    for phase in PORT_PHASES_PS:
        scenario.operation(model.Operation(model.OP_PORT_REG_RESET, scenario.cursor, address=slice_register(1, 0x11),
                                           data=PORT_DROPPED, expect=PORT_VALUE, mask=PORT_HELD,
                                           extra=(REG_LOOP_GAIN << 16) | phase, label="reg reset"))
    scenario.read(REG_LOOP_GAIN, label="after reset")
    scenario.read(slice_register(1, 0x11), label="after reset")

    # latency of each kind of access, the clk_reg phase stepped across a clk_core period
    steps = (LATENCY_STEPS << 16) | LATENCY_STEP_PS
    slices = tuple(slice_register(n, 0x10) for n in range(4))
    classes = (
        ("top", (model.REG_ID, REG_LOOP_GAIN), (REG_LOOP_GAIN,)),
        ("unused", (0x280, 0x2FF), (0x280, 0x2FF)),
        ("map", (0x000, 0x0FF), (0x000, 0x0FF)),
        ("loop", (0x103, 0x1FF), (0x103, 0x1FF)),
        ("slice", slices, slices),
        ("MBIST_FAIL", (model.REG_MBIST_FAIL,), ()),
    )
    for name, reads, writes in classes:
        for address in writes:
            scenario.operation(model.Operation(model.OP_LATENCY_WRITE, scenario.cursor, address=address,
                                               data=0x00A50000 | address, extra=steps, label=name))
        for address in reads:
            scenario.operation(model.Operation(model.OP_LATENCY_READ, scenario.cursor, address=address, expect=None,
                                               mask=model.MASK32, extra=steps, label=name))
    return scenario


RUNS = {
    "workload": workload,
    "mbist": mbist,
    "resets": resets,
    "delays": delays,
    "circuits": circuits,
    "bringup": bringup,
    "outage": outage,
    "lengths": lengths,
    "runts": runts,
    "registers": registers,
    "mbist_fail": mbist_fail,
    "register_port": register_port,
}
