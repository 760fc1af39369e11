"""ESTEEM-CEM reference model"""

import bisect
import copy
import heapq

# paths
A = 0
B = 1

# sizes
SLICES = 4
SLICE_TAGS = 16
CIRCUITS = 11
TAGS = SLICES * SLICE_TAGS
WINDOW = 8
PACKET_WORDS = 18
PAYLOAD_WORDS = 16
RING = 16
MASK32 = 0xFFFFFFFF

# top registers
REG_ID = 0x200
REG_CONTROL = 0x201
REG_STATUS = 0x202
REG_MBIST_FAIL = 0x203
REG_LOOP_GAIN = 0x204
REG_E1_PERIOD = 0x205
REG_T1_PERIOD = 0x206
REG_T1_SELECT_LOW = 0x207
REG_T1_SELECT_HIGH = 0x208
REG_CYCLE = 0x209
REG_A_PACKETS = 0x210
REG_B_PACKETS = 0x211
REG_A_UNMAPPED = 0x212
REG_B_UNMAPPED = 0x213
REG_A_LENGTH_ERRORS = 0x214
REG_B_LENGTH_ERRORS = 0x215
REG_A_DISPLACED = 0x216
REG_B_DISPLACED = 0x217
REG_A_HELD = 0x218
REG_B_HELD = 0x219
REG_EVENTS = 0x21A
REG_FW_UPDATES = 0x21B
REG_EVENT_DROPS = 0x21C
ID_VALUE = 0xCE3A0001
LOOP_GAIN_RESET = 0x0E060D16
E1_PERIOD_RESET = 31250
T1_PERIOD_RESET = 41451

# loop dither: LFSR taps and the value that every clear of the loop's flags loads
DITHER_TAPS = 0x12000
DITHER_RESET = 0x0001

TOP_COUNTERS = {
    REG_A_PACKETS: ("packets", 0),
    REG_B_PACKETS: ("packets", 1),
    REG_A_UNMAPPED: ("unmapped", 0),
    REG_B_UNMAPPED: ("unmapped", 1),
    REG_A_LENGTH_ERRORS: ("length_errors", 0),
    REG_B_LENGTH_ERRORS: ("length_errors", 1),
    REG_A_DISPLACED: ("displaced", 0),
    REG_B_DISPLACED: ("displaced", 1),
    REG_A_HELD: ("held", 0),
    REG_B_HELD: ("held", 1),
}

# slice registers, offsets in a slice's 64 words
SLICE_BASE = 0x300
SLICE_SPAN = 0x40
SLICE_COUNTERS = {
    0x20: "twins",
    0x21: "late",
    0x22: "overflows",
    0x23: "lost",
    0x24: "restarts",
    0x25: "played",
    0x26: "bad_copies",
    0x27: "out_of_range",
    0x28: "restart_drops",
}
OFFSET_MBIST_STATUS = 0x29
OFFSET_TIME = 0x2A
OFFSET_SELECT = 0x2B
OFFSET_STATE = 0x2C


def signed16(value):
    """Distance modulo 2^16 as a signed number"""
    value &= 0xFFFF
    return value - 0x10000 if value >= 0x8000 else value


def signed32(value):
    value &= MASK32
    return value - 0x100000000 if value >= 0x80000000 else value


def signed20(value):
    value &= 0xFFFFF
    return value - 0x100000 if value >= 0x80000 else value


def dither_next(value):
    """One step of the loop's dither, a 17-bit Galois LFSR shifting right (x^17 + x^3 + 1)"""
    return (value >> 1) ^ (DITHER_TAPS if value & 1 else 0)


def slice_register(slice_index, offset):
    return SLICE_BASE + SLICE_SPAN * slice_index + offset


def map_entry(label, tag):
    return (1 << 31) | ((tag & 0x3F) << 24) | ((label >> 8) & 0xFFFFFF)


class Ambiguity(Exception):
    """A decision that depends on cycle timing which the specification leaves to the design"""


class Packet:
    """One copy on one path, as the testbench sends it; times are port cycles of its epoch"""

    def __init__(self, path, start, label, seq, words=PACKET_WORDS, tag=None, gap_at=0, gap_length=0,
                 payload_seq=None, payload_path=None, cut=False):
        self.path = path
        self.start = start
        self.label = label & MASK32
        self.seq = seq & 0xFFFF
        self.words = words
        self.tag = tag
        self.gap_at = gap_at
        self.gap_length = gap_length if gap_at else 0
        self.payload_seq = self.seq if payload_seq is None else payload_seq & 0xFFFF
        self.payload_path = path if payload_path is None else payload_path

        # a copy cut off with its path: its words stop without tlast, and the path sends nothing more
        self.cut = cut
        self.dispatched_tag = None
        self.outcome = None
        self.stamp = None
        self.arrival = None
        self.finish = None
        self.same_cycle = None

    def word_cycle(self, index):
        cycle = self.start + index
        if self.gap_at and index >= self.gap_at:
            cycle += self.gap_length
        return cycle

    @property
    def control_cycle(self):
        return self.word_cycle(1)

    @property
    def has_control(self):
        return self.words >= 2

    @property
    def good(self):
        return self.words == PACKET_WORDS and not self.cut

    @property
    def end_cycle(self):
        """Cycle of the word that ends the copy at the merger (an over-long copy is cut after word 17)"""
        return self.word_cycle(min(self.words, PACKET_WORDS) - 1)

    @property
    def port_end(self):
        """First cycle after the copy's tlast"""
        return self.word_cycle(self.words - 1) + 1


class Copy:
    def __init__(self, packet, arrival):
        self.packet = packet
        self.path = packet.path
        self.arrival = arrival
        self.slot = packet.seq % WINDOW
        self.state = "streaming"
        self.kind = "first"
        self.standby_for = None
        self.end = None

        # due at its own arrival when released at its good end: its path was the reference at its compare
        self.follow = False


class Entry:
    """Window entry of one number that has a copy"""

    def __init__(self, seq, first):
        self.seq = seq
        self.first = first
        self.copies = [first]

    def good_copy(self):
        for copy in self.copies:
            if copy.state == "good":
                return copy
        return None

    def streaming_on(self, path):
        return any(copy.path == path and copy.state == "streaming" for copy in self.copies)

    def bad_on(self, path):
        return any(copy.path == path and copy.state == "bad" for copy in self.copies)

    def streaming(self):
        return any(copy.state == "streaming" for copy in self.copies)

    def only_bad(self):
        return all(copy.state in ("bad", "dropped") for copy in self.copies)


class Descriptor:
    """A released number: payload of one copy or AIS"""

    def __init__(self, tag, seq, kind, copy, due, release, epoch):
        self.tag = tag
        self.seq = seq
        self.kind = kind
        self.copy = copy
        self.path = copy.path if copy else None
        self.payload_seq = copy.packet.payload_seq if copy else seq
        self.payload_path = copy.packet.payload_path if copy else None
        self.due = due
        self.release = release
        self.epoch = epoch
        self.optional = False
        self.timed = True
        self.cut = False

    @property
    def due_at(self):
        """Time from which the descriptor counts as due"""
        return max(self.due, self.release)


class Circuit:
    """Merger, schedule and ring of one circuit"""

    def __init__(self, tag):
        self.tag = tag
        self.enable = False
        self.target = 0
        self.period = 0
        self.allowance = 0
        self.anchor_pending = True
        self.clear()

    def clear(self):
        self.started = False
        self.release_point = 0
        self.window = {}
        self.slots = [[None] * WINDOW, [None] * WINDOW]
        self.ring = []
        self.next_due = None

        # The path that started the circuit has an offset of 0. While it is the reference path the offset
        # register sums the other path's differences from the schedule, an eighth of each, and that sum
        # becomes the other path's offset when eight first copies in a row make it the reference.
        self.offset = 0
        self.origin = 0
        self.reference = 0
        self.start_pending = False
        self.other_run = 0
        self.scan_wait = None
        self.last_good_end = None
        self.lost_run = 0
        self.late_run = 0
        self.released = False

    @property
    def exists(self):
        return self.tag % SLICE_TAGS < CIRCUITS

    @property
    def config_word(self):
        if not self.exists:
            return 0
        return ((1 << 31) if self.enable else 0) | (self.target & 0x3FFFF)

    @property
    def timing_word(self):
        if not self.exists:
            return 0
        return ((self.allowance & 0xFFFF) << 16) | (self.period & 0xFFFF)


class Loop:
    """Clock-recovery flags of one tag; its words are in the loop SRAM"""

    def __init__(self):
        self.clear()

    def clear(self):
        self.anchored = False
        self.reference = 0
        self.offset_valid = False
        self.last_stepped = False


# cycles from a control word's stamp to its compare in the slice
SLICE_DELAY = 4

# cycles from the last word in the slice's input register to the release
RELEASE_DELAY = 2

# Most cycles between two visits of the release scan to one circuit, and so within which the slice finds
# a loss after its due time. The scan's pointer moves on only at a decided visit, so a visit comes within
# CIRCUITS cycles plus one for every good-end release of another circuit and every cycle of a ring head
# fetch in that time. With a good end on each path at most once in 17 cycles, released up to 7 cycles
# after its first try, and a head fetch's 4 cycles at most once in 21, that is 19 cycles at CIRCUITS = 11.
# Each control word that an AIS gives way to adds up to SCAN_WORD cycles (see Block.scan_bound).
SCAN_VISIT = 19
SCAN_WORD = 2
LOSS_SCAN = SCAN_VISIT

# Memory BIST gives every word of a 512x64 SRAM 20 operations of a cycle each, in two phases
MBIST_MIN_CYCLES = 2 * 20 * 512

# loop input queue: its depth, the cycles that the loop spends on an event, and the count's ceiling
QUEUE_DEPTH = 4
LOOP_STEPS = 9
DROP_LIMIT = 0xFFFF

# playout bound: cycles from the due time to the first word, and cycles added by each packet due ahead
PLAY_FIRST = 100
PLAY_EACH = 70

# cycles from a compare to its event at the top's capture registers
EVENT_DELAY = 1

# A full queue this many cycles before or after a register access, reset or memory BIST start makes the
# drops depend on cycles that the model does not fix
QUEUE_MARGIN = (16, 80)


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


class Block:
    """Packet and register level model of cem_top

    Model time counts the cycles of the ingress register, so a control word that is at the port
    in cycle p of its epoch has the stamp p + 1, and times differ from CYCLE and TIME by a
    constant. Two decisions of one circuit closer than `margin` cycles, whose order the
    specification leaves open, raise Ambiguity when `strict` is set.
    """

    def __init__(self, margin=4, slot_margin=240, late_bound=400, strict=True):
        self.margin = margin
        self.late_bound = late_bound
        self.slot_margin = slot_margin
        self.strict = strict
        self.map = [None] * 256
        self.loop_words = [None] * 256
        self.circuits = [Circuit(tag) for tag in range(TAGS)]
        self.loops = [Loop() for _ in range(TAGS)]
        self.dither = DITHER_RESET
        self.epoch = 0
        self.now = 0
        self.reset_registers()
        self.reset_counters()
        self.mbist_done = False
        self.mbist_pass = False
        self.mbist_running = False
        self.mbist_fail = 0
        self.stuck = 0
        self.descriptors = []
        self.updates = []
        self.events = []
        self.notes = []

        # merge events in the order the slices raise them, and what changes the loop's queue
        self.event_log = []
        self.queue_marks = []
        self.dropped = set()

        # paths whose ingress waits in mid-packet after a cut copy
        self.cut_paths = set()

        # numbers whose due time the scenario takes either way, where the end races the release scan
        self.open_dues = set()

        # compare times of the epoch's control words in each slice
        self.compares = {}

    def reset_registers(self):
        self.control = 0
        self.loop_gain = LOOP_GAIN_RESET
        self.e1_period = E1_PERIOD_RESET
        self.t1_period = T1_PERIOD_RESET
        self.t1_select = 0
        self.select = [0] * SLICES
        for circuit in self.circuits:
            circuit.enable = False
            circuit.target = 0
            circuit.period = 0
            circuit.allowance = 0

    def reset_counters(self):
        self.top_count = {name: [0, 0] for name, _ in TOP_COUNTERS.values()}
        self.event_count = 0
        self.update_count = 0
        self.event_drops = 0
        self.slice_count = [{name: 0 for name in SLICE_COUNTERS.values()} for _ in range(SLICES)]
        self.played_cleared = [(self.epoch, self.now)] * SLICES

    def count(self, tag, name):
        self.slice_count[tag // SLICE_TAGS][name] += 1

    def mark(self, kind, value=0):
        """Note a change of the loop's queue, or a register access that can delay the loop"""
        self.queue_marks.append((self.epoch, self.now, kind, value))

    def close_call(self, what):
        self.notes.append((self.epoch, self.now, what))
        if self.strict:
            raise Ambiguity(f"epoch {self.epoch} cycle {self.now}: {what}")

    # register writes
    def write(self, address, data):
        data &= MASK32
        if address < 0x100:
            if not self.mbist_running:
                self.map[address] = data & ~(1 << 30)
        elif address < 0x200:
            self.mark("access")
            if not self.mbist_running:
                self.loop_words[address - 0x100] = data
                tag, word = divmod(address - 0x100, 4)
                if word == 2:
                    self.update_count += 1
                    self.updates.append((self.epoch, tag, data, 0, self.now, False, True, False))
        elif address == REG_CONTROL:
            if not (data >> 2) & 1:
                for loop in self.loops:
                    loop.clear()
                self.dither = DITHER_RESET
            self.control = data & 0x7
            self.mark("control", (data >> 2) & 1)
        elif address == REG_LOOP_GAIN:
            self.loop_gain = data & 0x1F1F1F1F
        elif address == REG_E1_PERIOD:
            self.e1_period = data & 0xFFFF
        elif address == REG_T1_PERIOD:
            self.t1_period = data & 0xFFFF
        elif address == REG_T1_SELECT_LOW:
            self.t1_select = (self.t1_select & ~MASK32) | data
        elif address == REG_T1_SELECT_HIGH:
            self.t1_select = (self.t1_select & MASK32) | (data << 32)
        elif address in TOP_COUNTERS:
            name, path = TOP_COUNTERS[address]
            self.top_count[name][path] = 0
        elif address == REG_EVENTS:
            self.event_count = 0
        elif address == REG_FW_UPDATES:
            self.update_count = 0
        elif address == REG_EVENT_DROPS:
            self.event_drops = 0
        elif address >= SLICE_BASE:
            slice_index, offset = divmod(address - SLICE_BASE, SLICE_SPAN)
            self.write_slice(slice_index, offset, data)

    def write_slice(self, slice_index, offset, data):
        if offset < 0x10:
            circuit = self.circuits[slice_index * SLICE_TAGS + offset]
            if not circuit.exists:
                return
            enable = bool(data >> 31)
            if circuit.enable and not enable:
                self.stop(circuit)
            elif enable and not circuit.enable:
                circuit.anchor_pending = True
            circuit.enable = enable
            circuit.target = data & 0x3FFFF
        elif offset < 0x20:
            circuit = self.circuits[slice_index * SLICE_TAGS + offset - 0x10]
            if not circuit.exists:
                return
            circuit.period = data & 0xFFFF
            circuit.allowance = (data >> 16) & 0xFFFF
        elif offset in SLICE_COUNTERS:
            self.slice_count[slice_index][SLICE_COUNTERS[offset]] = 0
            if SLICE_COUNTERS[offset] == "played":
                self.played_cleared[slice_index] = (self.epoch, self.now)
        elif offset == OFFSET_SELECT:
            self.select[slice_index] = data & 0xF

    def stop(self, circuit):
        """Enable cleared: window and started flag cleared, descriptors in the ring still play"""
        for entry in circuit.window.values():
            for copy in entry.copies:
                if circuit.slots[copy.path][copy.slot] is copy:
                    circuit.slots[copy.path][copy.slot] = None
        ring = circuit.ring
        slots = circuit.slots
        circuit.clear()
        circuit.ring = ring
        circuit.slots = slots

    # register reads
    def read(self, address):
        """Expected read value, (value, known bits), ("range", low, high), or None where unknown"""
        if address < 0x100:
            return 0 if self.mbist_running else self.map[address]
        if address < 0x200:
            if self.mbist_running:
                return 0
            if (address - 0x100) % 4 == 0:
                return None
            return self.loop_words[address - 0x100]
        if address == REG_ID:
            return ID_VALUE
        if address == REG_CONTROL:
            return self.control
        if address == REG_STATUS:
            return (1 | ((1 << 1) if self.mbist_running else 0) | ((1 << 2) if self.mbist_done else 0)
                    | ((1 << 3) if self.mbist_pass else 0))
        if address == REG_MBIST_FAIL:
            return None if self.mbist_running else self.mbist_fail
        if address == REG_LOOP_GAIN:
            return self.loop_gain
        if address == REG_E1_PERIOD:
            return self.e1_period
        if address == REG_T1_PERIOD:
            return self.t1_period
        if address == REG_T1_SELECT_LOW:
            return self.t1_select & MASK32
        if address == REG_T1_SELECT_HIGH:
            return self.t1_select >> 32
        if address == REG_CYCLE:
            return None
        if address in TOP_COUNTERS:
            name, path = TOP_COUNTERS[address]
            return self.top_count[name][path] & MASK32
        if address == REG_EVENTS:
            return self.event_count & MASK32
        if address == REG_FW_UPDATES:
            return self.update_count & MASK32
        if address == REG_EVENT_DROPS:
            return min(self.event_drops, DROP_LIMIT)
        if address < SLICE_BASE:
            return 0
        slice_index, offset = divmod(address - SLICE_BASE, SLICE_SPAN)
        if offset < 0x10:
            return self.circuits[slice_index * SLICE_TAGS + offset].config_word
        if offset < 0x20:
            return self.circuits[slice_index * SLICE_TAGS + offset - 0x10].timing_word
        if offset in SLICE_COUNTERS and SLICE_COUNTERS[offset] == "played":
            return self.played_range(slice_index)
        if offset in SLICE_COUNTERS:
            return self.slice_count[slice_index][SLICE_COUNTERS[offset]] & MASK32
        if offset == OFFSET_MBIST_STATUS:
            if self.mbist_running:
                return None
            memories = (self.mbist_fail >> (5 * slice_index)) & 0x1F
            return ((1 if self.mbist_done else 0) | ((1 << 1) if memories else 0)) | (memories << 2)
        if offset == OFFSET_SELECT:
            return self.select[slice_index]
        if offset == OFFSET_STATE:
            return self.circuit_state(slice_index * SLICE_TAGS + self.select[slice_index])
        return None if offset == OFFSET_TIME else 0

    def played_range(self, slice_index, window=300):
        """PLAYED counts packets at their last word, between their due time and the playout bound"""
        low = 0
        high = 0
        since_epoch, since = self.played_cleared[slice_index]
        for descriptor in self.descriptors:
            if descriptor.tag // SLICE_TAGS != slice_index or descriptor.epoch < since_epoch:
                continue
            if descriptor.epoch == since_epoch and descriptor.due_at < since:
                continue
            if descriptor.epoch != self.epoch:
                if not descriptor.cut:
                    low += 1
                high += 1
                continue
            if not descriptor.cut and descriptor.due_at + self.play_bound(descriptor) + PAYLOAD_WORDS <= self.now:
                low += 1
            if descriptor.due_at < self.now + window:
                high += 1
        return ("range", low, high)

    def play_bound(self, descriptor):
        """Latest playout after the due time: 100 cycles, and 70 for each other packet due ahead of it"""
        ahead = sum(1 for other in self.descriptors
                    if other is not descriptor and other.epoch == descriptor.epoch
                    and descriptor.due_at - self.late_bound < other.due_at <= descriptor.due_at)
        return max(self.late_bound, PLAY_FIRST + PLAY_EACH * ahead)

    def circuit_state(self, tag):
        """CIRCUIT_STATE and the bits that the model fixes: the ring count depends on playout cycles"""
        circuit = self.circuits[tag]
        value = ((circuit.release_point & 0xFFFF) | ((1 << 16) if circuit.started else 0)
                 | ((len(circuit.window) & 0xF) << 24))
        return value, 0xFF0FFFFF

    # resets and memory BIST
    def cut_playout(self):
        """Descriptors that may not have played by now need not play, nor recent updates be sent"""
        for index, update in enumerate(self.updates):
            if update[0] == self.epoch and update[4] > self.now - 60:
                self.updates[index] = update[:5] + (True,) + update[6:]
        for circuit in self.circuits:
            for descriptor in circuit.ring:
                if descriptor.due_at + self.late_bound + PAYLOAD_WORDS > self.now:
                    descriptor.optional = True
                    descriptor.cut = True

    def reset_core(self):
        """Core reset: registers, counters, merge state and loop flags cleared; SRAM contents kept"""
        self.cut_playout()
        if self.mbist_running:
            self.map = [None] * 256
            self.loop_words = [None] * 256
            self.stuck = 0
        for circuit in self.circuits:
            circuit.clear()
            circuit.anchor_pending = True
        self.reset_registers()
        for loop in self.loops:
            loop.clear()
        self.dither = DITHER_RESET
        self.mbist_done = False
        self.mbist_pass = False
        self.mbist_running = False
        self.mbist_fail = 0
        self.reset_counters()
        self.mark("reset")

    def mbist_begin(self):
        self.mark("hold")
        self.mbist_running = True
        self.mbist_done = False
        self.mbist_pass = False
        self.cut_playout()
        for circuit in self.circuits:
            circuit.clear()
            circuit.anchor_pending = True
        for loop in self.loops:
            loop.clear()
        self.dither = DITHER_RESET

    def mbist_end(self):
        """End of memory BIST: slice and loop state cleared, CONTROL cleared, map and loop words lost

        The testbench's SRAM models fail the first run at the memories that `stuck` names, as MBIST_FAIL
        bits, and pass every later run.
        """
        self.mbist_running = False
        self.mbist_done = True
        self.mbist_fail = self.stuck
        self.mbist_pass = self.stuck == 0
        self.stuck = 0
        self.control = 0
        self.mark("control", 0)
        self.map = [None] * 256
        self.loop_words = [None] * 256

    # ingress
    def ingress(self, packet):
        """Outcome at the label: returns the tag that the copy is dispatched to, or None"""
        path = packet.path
        if self.mbist_running or not (self.control >> path) & 1:
            self.top_count["held"][path] += 1
            return None
        if not packet.good and not packet.cut:
            self.top_count["length_errors"][path] += 1
        if not packet.has_control:
            return None
        entry = self.map[packet.label & 0xFF]
        if entry is None or not entry >> 31 or (entry & 0xFFFFFF) != (packet.label >> 8) & 0xFFFFFF:
            self.top_count["unmapped"][path] += 1
            return None
        self.top_count["packets"][path] += 1
        return (entry >> 24) & 0x3F

    # merger: compare
    def arrive(self, packet, tag, time):
        """Control word at its compare; time is the arrival time A"""
        circuit = self.circuits[tag]
        path = packet.path
        seq = packet.seq
        if not circuit.exists or not circuit.enable:
            return "dropped"
        if not circuit.started:
            return self.start(circuit, packet, time, restart=False)

        distance = (seq - circuit.release_point) & 0xFFFF
        allowed = not circuit.released or circuit.lost_run >= WINDOW
        if distance >= 0x8000:
            circuit.late_run += 1
            if circuit.late_run >= WINDOW and allowed:
                return self.start(circuit, packet, time, restart=True)
            self.count(tag, "late")
            return "late"
        circuit.late_run = 0
        if distance >= WINDOW:
            if allowed:
                return self.start(circuit, packet, time, restart=True)
            self.count(tag, "out_of_range")
            return "out_of_range"

        entry = circuit.window.get(seq)
        if entry is None:
            if not self.slot_free(circuit, path, seq, time):
                self.count(tag, "overflows")
                return "overflow"
            return self.keep_first(circuit, packet, time)
        if entry.good_copy() is not None:
            self.count(tag, "twins")
            return "twin"
        # A copy beside one that streams on the other path is its standby, also where its own path's
        # earlier copy ended bad
        streaming = [other for other in entry.copies if other.path != path and other.state == "streaming"]
        if streaming and not entry.streaming_on(path):
            kind = "standby"
        elif entry.only_bad():
            kind = "replacement"
        else:
            return "dropped"
        if not self.slot_free(circuit, path, seq, time):
            self.count(tag, "overflows")
            return "overflow"
        copy = Copy(packet, time)
        copy.kind = kind
        copy.standby_for = streaming[0] if kind == "standby" else None
        copy.follow = streaming[0].follow if kind == "standby" else path == circuit.reference
        entry.copies.append(copy)
        circuit.slots[path][copy.slot] = copy
        return kind

    def slot_free(self, circuit, path, seq, time):
        holder = circuit.slots[path][seq % WINDOW]
        if holder is None:
            return True
        if isinstance(holder, Copy):
            return False
        earliest = holder.due_at + 1 + PAYLOAD_WORDS - 2
        latest = holder.due_at + self.late_bound + PAYLOAD_WORDS
        if earliest - self.margin <= time <= latest + self.margin:
            self.close_call(f"tag {circuit.tag} seq {seq} path {path}: slot of seq {holder.seq} frees"
                            f" between {earliest} and {latest}")
        if time > latest:
            circuit.slots[path][seq % WINDOW] = None
            return True
        return False

    def start(self, circuit, packet, time, restart):
        tag = circuit.tag
        if not self.slot_free(circuit, packet.path, packet.seq, time):
            self.count(tag, "overflows")
            return "overflow"
        if restart:
            self.count(tag, "restarts")
            for entry in circuit.window.values():
                self.count(tag, "restart_drops")
                for copy in entry.copies:
                    if circuit.slots[copy.path][copy.slot] is copy:
                        circuit.slots[copy.path][copy.slot] = None
                    copy.state = "dropped"
            circuit.window = {}
        circuit.anchor_pending = True
        circuit.started = True
        circuit.release_point = packet.seq
        circuit.reference = packet.path
        circuit.origin = packet.path
        circuit.start_pending = True
        circuit.scan_wait = None
        circuit.next_due = time + circuit.target
        circuit.offset = 0
        circuit.late_run = 0
        circuit.lost_run = 0
        circuit.other_run = 0
        circuit.released = False
        outcome = self.keep_first(circuit, packet, time)
        return "restart" if restart else ("start" if outcome == "kept" else outcome)

    def keep_first(self, circuit, packet, time):
        copy = Copy(packet, time)
        circuit.window[packet.seq] = Entry(packet.seq, copy)
        circuit.slots[packet.path][copy.slot] = copy
        if circuit.lost_run >= WINDOW:
            circuit.anchor_pending = True
        circuit.lost_run = 0
        copy.follow = packet.path == circuit.reference
        anchor = circuit.anchor_pending
        circuit.anchor_pending = False
        self.events.append((self.epoch, time, circuit.tag, packet.path, packet.seq, anchor))
        self.loop_event(circuit.tag, packet.path, packet.seq, packet.stamp, anchor)
        return "kept"

    # merger: end of a copy
    def end(self, packet, tag, time):
        """Last word of a dispatched copy in the slice's input register"""
        circuit = self.circuits[tag]
        if not packet.good:
            self.count(tag, "bad_copies")
        if not circuit.exists or not circuit.enable:
            return
        entry = circuit.window.get(packet.seq)
        copy = None
        if entry is not None:
            for candidate in entry.copies:
                if candidate.packet is packet and candidate.state == "streaming":
                    copy = candidate
        if copy is None:
            return
        copy.end = time
        if not packet.good:
            copy.state = "bad"
            circuit.slots[copy.path][copy.slot] = None
        else:
            copy.state = "good"
            for other in entry.copies:
                if other.state == "streaming":
                    other.state = "dropped"
                    circuit.slots[other.path][other.slot] = None
            self.count_good_end(circuit, entry, copy, time)
        self.release(circuit, time + RELEASE_DELAY)

    def count_good_end(self, circuit, entry, copy, time):
        """Reference path and offset at a good end"""
        if circuit.last_good_end is not None:
            last_time, last_seq = circuit.last_good_end
            if time - last_time <= RELEASE_DELAY and last_seq != entry.seq:
                self.close_call(f"tag {circuit.tag}: numbers {last_seq} and {entry.seq} end good "
                                f"{time - last_time} cycles apart")
        circuit.last_good_end = (time, entry.seq)

        # a start whose copy ended bad passes to the path of the first copy that ends good
        if circuit.start_pending:
            circuit.start_pending = False
            circuit.origin = copy.path
            circuit.reference = copy.path
            circuit.offset = 0
            circuit.other_run = 0
            return
        if copy.path == circuit.reference:
            circuit.other_run = 0
            if circuit.reference == circuit.origin:
                circuit.offset = 0
            return

        # a first copy on the other path counts when it ends at its turn, not when held behind an earlier number
        if copy is not entry.first or entry.seq != circuit.release_point:
            return
        if self.waits_for_scan(circuit, time + RELEASE_DELAY, entry, copy):
            return
        if circuit.reference == circuit.origin:
            difference = signed20(copy.arrival + circuit.target - circuit.next_due)
            circuit.offset = signed20(circuit.offset + (difference >> 3))
        circuit.other_run += 1
        if circuit.other_run >= WINDOW:
            circuit.reference = copy.path
            circuit.other_run = 0
            if copy.path == circuit.origin:
                circuit.offset = 0

    def waits_for_scan(self, circuit, time, entry, copy):
        """Whether a good end released at time finds the number before it still held behind a loss

        Numbers held behind a loss are released by the release scan, one at each of its visits, so an end
        that comes before the last of them leaves its own number held too. The scan finds the loss within
        scan_bound cycles, and visits the circuit at least CIRCUITS cycles apart.
        """
        if circuit.scan_wait is None:
            return False
        loss, count = circuit.scan_wait
        poke = time - 1
        if poke < loss + CIRCUITS:
            return True
        if poke > loss + self.scan_bound(circuit, loss, 1 + count) + 2 * self.margin:
            circuit.scan_wait = None
            return False
        source = copy.standby_for if copy.kind == "standby" else copy
        if (self.epoch, circuit.tag, entry.seq) in self.open_dues:
            return False
        if source.follow and source.arrival + circuit.target - self.path_offset(circuit, source) != circuit.next_due:
            self.close_call(f"tag {circuit.tag} seq {entry.seq} ends {poke - loss} cycles after a loss, while the"
                            " numbers held behind it may wait for the release scan")
        return False

    def scan_bound(self, circuit, start, visits=1):
        """Cycles from start within which the release scan has visited the circuit visits times

        Each control word compared in the circuit's slice in that time may make an AIS give way and
        hold the scan for up to SCAN_WORD cycles.
        """
        arrivals = self.compares.get(circuit.tag // SLICE_TAGS, [])
        bound = visits * SCAN_VISIT
        while True:
            words = bisect.bisect_right(arrivals, start + bound) - bisect.bisect_left(arrivals, start)
            widened = visits * SCAN_VISIT + SCAN_WORD * words
            if widened == bound:
                return bound
            bound = widened

    def path_offset(self, circuit, copy):
        return 0 if copy.path == circuit.origin else circuit.offset

    def release(self, circuit, time):
        """Release in order every number at the release point that has a good copy"""
        while circuit.enable and circuit.started:
            entry = circuit.window.get(circuit.release_point)
            if entry is None:
                return
            good = entry.good_copy()
            if good is None:
                return
            self.release_payload(circuit, entry, good, time)
            time += 1

    def release_payload(self, circuit, entry, good, time):
        held = good.end + RELEASE_DELAY < time or self.waits_for_scan(circuit, time, entry, good)

        # a standby takes its due time as the copy that it stands by for would have
        source = good.standby_for if good.kind == "standby" else good
        if not held and source.follow:
            arrival_due = source.arrival + circuit.target - self.path_offset(circuit, source)
            due = min(max(arrival_due, circuit.next_due - circuit.allowance), circuit.next_due + circuit.allowance)
        else:
            due = circuit.next_due
        del circuit.window[entry.seq]
        descriptor = Descriptor(circuit.tag, entry.seq, "payload", good, due, time, self.epoch)
        circuit.slots[good.path][good.slot] = descriptor
        self.push(circuit, descriptor)

    def push(self, circuit, descriptor):
        circuit.next_due = descriptor.due + circuit.period
        circuit.released = True
        circuit.release_point = (descriptor.seq + 1) & 0xFFFF
        pending = [d for d in circuit.ring if d.due_at + self.late_bound > descriptor.release]
        if len(pending) >= RING - 1:
            self.close_call(f"tag {circuit.tag}: ring may be full at seq {descriptor.seq}")
        circuit.ring = pending + [descriptor]
        self.descriptors.append(descriptor)

    # merger: loss by time
    def loss_time(self, circuit):
        """Time at which the schedule declares the release point lost, or None

        A copy that still streams holds its number for one period more.
        """
        if not circuit.enable or not circuit.started or circuit.next_due is None:
            return None
        entry = circuit.window.get(circuit.release_point)
        if entry is not None and entry.good_copy() is not None:
            return None
        if entry is not None and entry.streaming():
            return circuit.next_due + circuit.period
        return circuit.next_due

    def lose(self, circuit, time):
        due = circuit.next_due
        entry = circuit.window.pop(circuit.release_point, None)
        if entry is not None:
            for copy in entry.copies:
                if circuit.slots[copy.path][copy.slot] is copy:
                    circuit.slots[copy.path][copy.slot] = None
                if copy.state == "streaming":
                    copy.state = "dropped"
        descriptor = Descriptor(circuit.tag, circuit.release_point, "ais", None, due, due, self.epoch)
        self.count(circuit.tag, "lost")
        circuit.lost_run += 1
        self.push(circuit, descriptor)
        released = len(self.descriptors)
        self.release(circuit, time + 1)
        if len(self.descriptors) > released:
            circuit.scan_wait = (time, len(self.descriptors) - released)

    # clock recovery
    def loop_event(self, tag, path, seq, stamp, anchor):
        """One merge event through the loop, in the order the loop takes it

        The event uses every field of LOOP_GAIN as it stands here. The RTL takes them all as they stand in
        the event's step 6, so a write that takes effect by step 6 is used by this event, and a later one
        by the next.
        """
        serial = len(self.event_log)
        self.event_log.append((serial, self.epoch, self.now, tag // SLICE_TAGS))
        if not (self.control >> 2) & 1:
            return
        if serial in self.dropped:
            self.event_drops += 1
            return
        self.event_count += 1
        loop = self.loops[tag]
        base = 4 * tag
        words = self.loop_words
        time = (stamp * 4096) & MASK32
        if anchor or not loop.anchored:
            self.anchor(loop, tag, path, seq, time)
            return
        if words[base + 1] is None or words[base] is None:
            self.notes.append((self.epoch, stamp, f"tag {tag}: loop words unknown"))
            self.anchor(loop, tag, path, seq, time)
            return
        anchor_seq = words[base + 1] & 0xFFFF
        offset = signed16(words[base + 1] >> 16)
        distance = (seq - anchor_seq) & 0xFFFF
        if distance == 0 or distance >= 0x8000:
            return
        word = words[base + 2]
        if word is None:
            # The loop words have no reset, so a run must write the word
            # before the loop uses it: from a random start it is anything.
            raise ValueError(f"epoch {self.epoch} cycle {stamp}: tag {tag} uses its frequency word, "
                             "which the run never wrote")
        frequency = signed32(word)
        period = self.t1_period if (self.t1_select >> tag) & 1 else self.e1_period
        prediction = (words[base] + distance * period * 4096 + (distance * frequency) // 16) & MASK32
        second = path != loop.reference
        if second and not loop.offset_valid:
            error = signed32(time - prediction)
            offset = saturate((error + (1 << 14)) // (1 << 15), 16)
            words[base + 1] = ((offset & 0xFFFF) << 16) | seq
            words[base] = prediction
            loop.offset_valid = True
            return
        if second:
            error = signed32(time - offset * (1 << 15) - prediction)
        else:
            error = signed32(time - prediction)
        gain = self.loop_gain & 0x1F
        limit = (self.loop_gain >> 8) & 0x1F
        phase = (self.loop_gain >> 16) & 0x1F
        step = (self.loop_gain >> 24) & 0x1F
        stepped = step <= 18 and abs(error) > (1 << (step + 12))
        if stepped and loop.last_stepped:
            self.anchor(loop, tag, path, seq, time)
            return
        if stepped:
            # held: the anchor moves along its prediction and the word stays
            words[base] = prediction
            words[base + 1] = ((offset & 0xFFFF) << 16) | seq
            loop.last_stepped = True
            return
        clamped = error
        if limit <= 18:
            bound = 1 << (limit + 12)
            clamped = max(-bound, min(bound, error))
        # dithered rounding: the shared LFSR's low 16 bits as fraction bits below the update, stepped once per update
        dither = self.dither & 0xFFFF
        frequency = saturate(frequency + (clamped * (1 << 20) + dither * (1 << gain)) // (1 << (gain + 16)), 32)
        self.dither = dither_next(self.dither)
        words[base + 2] = frequency & MASK32
        words[base] = (prediction + error // (1 << phase)) & MASK32
        words[base + 1] = ((offset & 0xFFFF) << 16) | seq
        loop.last_stepped = False
        if not second:
            loop.offset_valid = False
        self.update_count += 1
        self.updates.append((self.epoch, tag, frequency & MASK32, seq, stamp, False, True, True))

    def anchor(self, loop, tag, path, seq, time):
        self.loop_words[4 * tag] = time
        self.loop_words[4 * tag + 1] = seq & 0xFFFF
        loop.anchored = True
        loop.reference = path
        loop.offset_valid = False
        loop.last_stepped = False


# control operations of a scenario, as the testbench reads them
OP_WRITE = 0x01
OP_READ = 0x02
OP_READ_RANGE = 0x08
OP_WAIT = 0x03
OP_RESET_CORE = 0x04
OP_RESET_REG = 0x05
OP_MBIST = 0x06
OP_MBIST_WAIT = 0x07
OP_EPOCH = 0x09
OP_MEASURE = 0x0A
OP_DRAIN = 0x0B
OP_READY = 0x0C
OP_RESET_BOTH = 0x0D
OP_REG_RESET_WALK = 0x0E
OP_NOTE = 0x0F
OP_SETTING = 0x10
OP_CORE_RESET_WALK = 0x13
OP_SUM_READ = 0x14
OP_SUM_CHECK = 0x15
OP_PORT_RESET_SWEEP = 0x16
OP_PORT_ABANDON = 0x17
OP_LATENCY_WRITE = 0x18
OP_LATENCY_READ = 0x19
OP_PORT_REG_RESET = 0x1A
OP_PROBE = 0x7F

# settings of the testbench that OP_SETTING changes
SETTING_PLAY_OFFSET = 1
SETTING_LATE_TOLERANCE = 2
SETTING_WATCHDOG = 4
SETTING_STUCK = 5


class Operation:
    def __init__(self, code, time, address=0, data=0, expect=0, mask=0, extra=0, label=""):
        self.code = code
        self.time = time
        self.address = address
        self.data = data & MASK32
        self.expect = expect
        self.mask = mask
        self.extra = extra
        self.label = label
        self.epoch = 0
        self.window = 0
        self.low = None
        self.probe = None


class Epoch:
    def __init__(self, number):
        self.number = number
        self.packets = []
        self.operations = []
        self.uncertain = []


class Scenario:
    """Stimulus of one testbench run: packets per path and a stream of control operations

    Each epoch has its own time origin, set when the testbench reaches its OP_EPOCH, so that
    traffic after an MBIST run or a reset starts from a known point.
    """

    def __init__(self, name, title):
        self.name = name
        self.title = title
        self.epochs = [Epoch(0)]
        self.access_cycles = 48
        self.cursor = 0
        self.margin = 4
        self.slot_margin = 240
        self.late_bound = 400
        self.stuck = 0

    @property
    def epoch(self):
        return self.epochs[-1]

    def new_epoch(self):
        epoch = Epoch(len(self.epochs))
        self.epochs.append(epoch)
        self.cursor = 0
        self.operation(Operation(OP_EPOCH, 0, data=epoch.number))
        return epoch

    def operation(self, operation):
        operation.epoch = self.epoch.number
        self.epoch.operations.append(operation)
        self.cursor = max(self.cursor, operation.time)
        return operation

    def after(self, time):
        """Time for the next register access: no earlier than time or the previous access's end"""
        start = max(time, self.cursor)
        self.cursor = start + self.access_cycles
        return start

    # register port
    def write(self, address, data, time=0):
        return self.operation(Operation(OP_WRITE, self.after(time), address, data))

    def read(self, address, time=0, mask=MASK32, expect=None, label=""):
        return self.operation(Operation(OP_READ, self.after(time), address, 0, expect, mask, label=label))

    def read_window(self, address, width, time=0, label=""):
        """Read a counter that may move during the access: expect its values over width cycles"""
        first = self.read(address, time, label=label)
        first.window = width
        probe = Operation(OP_PROBE, first.time + width)
        probe.probe = first
        probe.epoch = self.epoch.number
        self.epoch.operations.append(probe)
        return first

    def sum_read(self, addresses, low, high, time=0, label=""):
        """Read several counters and check that their sum lies in [low, high]"""
        for address in addresses:
            self.operation(Operation(OP_SUM_READ, self.after(time), address, label=label))
            time = 0
        return self.operation(Operation(OP_SUM_CHECK, self.cursor, expect=low, extra=high, label=label))

    def read_range(self, address, low, high, time=0, label=""):
        return self.operation(Operation(OP_READ, self.after(time), address, 0, ("range", low, high), MASK32,
                                        label=label))

    def setting(self, which, value):
        return self.operation(Operation(OP_SETTING, 0, which, value))

    def note(self, text, time=0):
        return self.operation(Operation(OP_NOTE, max(time, self.cursor), label=text))

    def map_circuit(self, label, tag, time=0):
        self.write(label & 0xFF, map_entry(label, tag), time)

    def configure(self, tag, target, period, allowance, enable=True, time=0):
        slice_index, circuit = divmod(tag, SLICE_TAGS)
        self.write(slice_register(slice_index, 0x10 + circuit), ((allowance & 0xFFFF) << 16) | (period & 0xFFFF),
                   time)
        self.write(slice_register(slice_index, circuit), ((1 << 31) if enable else 0) | (target & 0x3FFFF))

    # traffic
    def packet(self, path, start, label, seq, words=PACKET_WORDS, tag=None, **options):
        packet = Packet(path, start, label, seq, words, tag, **options)
        self.epoch.packets.append(packet)
        return packet

    def uncertain_window(self, start, end):
        """Copies whose control word falls in [start, end) may or may not be taken"""
        self.epoch.uncertain.append((start, end))


def label_of(tag, variant=0):
    """Label of a circuit: the map index is the tag plus 64 times the variant"""
    return (0xC0DE00 + tag) << 8 | ((tag + 64 * variant) & 0xFF)


class Result:
    """Expectations of one scenario"""

    def __init__(self, scenario, block):
        self.scenario = scenario
        self.block = block
        self.descriptors = block.descriptors
        self.updates = block.updates
        self.events = block.events
        self.notes = block.notes


def run(scenario, strict=True):
    """Run a scenario through the model; fills each read's expected value

    The merger never depends on the loop, so a first run on a copy of the scenario gives every merge event
    and its time. The loop's queue then decides which events it drops, and the second run leaves them out.
    """
    first = run_block(copy.deepcopy(scenario), strict, set())
    dropped = queue_drops(first)
    block = run_block(scenario, strict, dropped)
    if block.event_log != first.event_log:
        raise ValueError("the merge events differ between the two runs of the model")
    mark_timed(block)
    return Result(scenario, block)


def run_block(scenario, strict, dropped):
    block = Block(margin=scenario.margin, slot_margin=scenario.slot_margin, late_bound=scenario.late_bound,
                  strict=strict)
    block.stuck = scenario.stuck
    block.dropped = dropped
    block.open_dues = {(epoch, tag, seq) for epoch, tag, seq, _ in getattr(scenario, "due_either", [])}
    for epoch in scenario.epochs:
        run_epoch(block, epoch)
    return block


def queue_drops(block):
    """Serials of the merge events that the loop's full queue drops, followed cycle by cycle

    Each slice's event waits in its own capture register, a round-robin arbiter moves one capture register a
    cycle into the queue's write register, the write register enters the queue in the next cycle unless the
    queue holds QUEUE_DEPTH events, and the loop takes the queue's head once every LOOP_STEPS cycles. A loop
    that is off empties the queue, and a memory BIST hold or a core reset empties all of it.
    """
    epochs = {}
    for serial, epoch, time, slice_index in block.event_log:
        epochs.setdefault(epoch, ([], []))[0].append((time + EVENT_DELAY, slice_index, serial))
    for epoch, time, kind, value in block.queue_marks:
        epochs.setdefault(epoch, ([], []))[1].append((time, kind, value))

    dropped = set()
    pointer = 0
    enable = False
    for epoch in sorted(epochs):
        events, marks = epochs[epoch]
        events.sort()
        marks.sort(key=lambda mark: mark[0])
        capture = [None] * SLICES
        write = None
        queue = []
        free_at = None
        full = []
        event_index = 0
        mark_index = 0
        starts = [time for time, _, _ in events[:1]] + [time for time, _, _ in marks[:1]]
        cycle = min(starts)
        while True:
            # registers and resets that act from this cycle
            while mark_index < len(marks) and marks[mark_index][0] <= cycle:
                _, kind, value = marks[mark_index]
                mark_index += 1
                if kind == "control":
                    enable = bool(value)
                elif kind in ("hold", "reset"):
                    capture = [None] * SLICES
                    write = None
                    queue = []
                    free_at = None
                    if kind == "reset":
                        pointer = 0
                        enable = False
            arriving = {}
            while event_index < len(events) and events[event_index][0] == cycle:
                _, slice_index, serial = events[event_index]
                arriving[slice_index] = serial
                event_index += 1

            # arbiter, loop start and queue write
            grant = None
            for step in range(SLICES - 1, -1, -1):
                index = (pointer + step) % SLICES
                if capture[index] is not None:
                    grant = index
            take = enable and len(queue) > 0 and (free_at is None or cycle >= free_at)
            if write is not None and enable:
                if len(queue) >= QUEUE_DEPTH - 1:
                    full.append(cycle)
                if len(queue) == QUEUE_DEPTH:
                    dropped.add(write)
                else:
                    queue.append(write)
            if take:
                queue.pop(0)
                free_at = cycle + LOOP_STEPS
            if not enable:
                queue = []

            # capture registers load when free or granted
            write = capture[grant] if grant is not None else None
            for index in range(SLICES):
                if capture[index] is None or index == grant:
                    capture[index] = arriving.get(index)
                elif index in arriving:
                    raise ValueError(f"epoch {epoch} cycle {cycle}: slice {index}'s event finds its capture register"
                                     " waiting, which the dispatch spacing rules out")
            if grant is not None:
                pointer = (grant + 1) % SLICES

            # on to the next cycle with work, or the next event or mark
            cycle += 1
            if write is None and not queue and all(held is None for held in capture):
                upcoming = [events[event_index][0]] if event_index < len(events) else []
                upcoming += [marks[mark_index][0]] if mark_index < len(marks) else []
                if not upcoming:
                    break
                cycle = max(cycle, min(upcoming))

        # a nearly full queue close to a register access, reset or hold
        for time, kind, _ in marks:
            for cycle in full:
                if time - QUEUE_MARGIN[0] <= cycle <= time + QUEUE_MARGIN[1]:
                    block.notes.append((epoch, cycle, f"loop queue nearly full near a {kind} at {time}"))
                    if block.strict:
                        raise Ambiguity(f"epoch {epoch} cycle {cycle}: loop queue nearly full near a {kind} at"
                                        f" {time}")
    return dropped


def mark_timed(block):
    """Playout times are checked for descriptors released before their due time"""
    for descriptor in block.descriptors:
        descriptor.timed = descriptor.release + 2 <= descriptor.due


def in_windows(time, windows):
    return any(start <= time < end for start, end in windows)


def timing(epoch):
    """Stamp, arrival at the compare and end in the slice of every copy, with path B's waits"""
    for packet in epoch.packets:
        packet.stamp = packet.control_cycle + 1
        packet.arrival = packet.stamp + SLICE_DELAY
        packet.finish = packet.end_cycle + 1 + SLICE_DELAY

    # Path B's lookup waits a cycle behind path A's, and path B then runs a cycle late until a
    # cycle without a word on its port
    labels_a = {p.start for p in epoch.packets if p.path == 0}
    late = False
    previous_end = None
    for packet in sorted((p for p in epoch.packets if p.path == 1), key=lambda p: p.start):
        if packet.start != previous_end:
            late = False
        if late and packet.start + 1 in labels_a:
            raise ValueError(f"epoch {epoch.number}: path B label at {packet.start} meets path A's lookup"
                             " while path B runs late")
        if packet.start in labels_a:
            late = True
        if late and packet.has_control and not (packet.gap_at == 1 and packet.gap_length):
            packet.arrival += 1
        if packet.gap_at and packet.gap_length:
            late = False
        if late:
            packet.finish += 1
        previous_end = packet.port_end

    # path B is compared a cycle late where path A's control word reaches the same slice in its cycle
    arrivals_a = {}
    for packet in epoch.packets:
        if packet.path == 0 and packet.has_control and packet.tag is not None:
            arrivals_a[(packet.arrival, packet.tag // SLICE_TAGS)] = packet
    for packet in epoch.packets:
        if packet.path == 1 and packet.has_control and packet.tag is not None:
            partner = arrivals_a.get((packet.arrival, packet.tag // SLICE_TAGS))
            if partner is not None:
                packet.same_cycle = partner
                packet.arrival += 1
                packet.finish += 1


def run_epoch(block, epoch):
    block.epoch = epoch.number
    block.now = 0
    if any(circuit.started for circuit in block.circuits):
        raise ValueError(f"epoch {epoch.number} starts with circuits running")

    # payloads of earlier epochs have played, and their slots are free
    for circuit in block.circuits:
        for path in (0, 1):
            for slot, holder in enumerate(circuit.slots[path]):
                if isinstance(holder, Descriptor) and holder.epoch < epoch.number:
                    circuit.slots[path][slot] = None
    uncertain_taken = [0, 0]
    last_loss = {}
    horizon = max((operation.time for operation in epoch.operations), default=0)
    times = [operation.time for operation in epoch.operations if operation.code != OP_PROBE]
    if times != sorted(times):
        raise ValueError(f"epoch {epoch.number}: operations out of time order")

    # check the port activity of each path; after a copy cut without tlast the path's ingress waits in
    # mid-packet, so nothing may follow it on that path
    for path in (0, 1):
        packets = sorted((p for p in epoch.packets if p.path == path), key=lambda p: p.start)
        if packets and path in block.cut_paths:
            raise ValueError(f"epoch {epoch.number} path {path}: copy at {packets[0].start} after a cut copy")
        for earlier, later in zip(packets, packets[1:]):
            if earlier.cut:
                raise ValueError(f"epoch {epoch.number} path {path}: copy at {later.start} after a cut copy")
            if later.start < earlier.port_end:
                raise ValueError(f"epoch {epoch.number} path {path}: copies overlap at {later.start}")
        if packets and packets[-1].cut:
            block.cut_paths.add(path)
    timing(epoch)

    # compare times of the control words in each slice, for the release scan's bound
    block.compares = {}
    for packet in epoch.packets:
        if packet.has_control and packet.tag is not None:
            block.compares.setdefault(packet.tag // SLICE_TAGS, []).append(packet.arrival)
    for arrivals in block.compares.values():
        arrivals.sort()

    # Queue labels and operations in time order. In one cycle the labels and compares come first, then the ends
    # and then the operations, each path A before path B. Path A's end thus discards path B's copy
    # when both end good in the same cycle.
    queue = []
    serial = 0
    for packet in epoch.packets:
        queue.append((packet.start + 1, packet.path, serial, "label", packet))
        serial += 1
    for operation in epoch.operations:
        queue.append((operation.time, 4, serial, "operation", operation))
        serial += 1
    heapq.heapify(queue)

    while True:
        losses = [(block.loss_time(c), c.tag) for c in block.circuits]
        losses = [item for item in losses if item[0] is not None]
        next_loss = min(losses) if losses else None
        if next_loss is not None and (not queue or next_loss[0] < queue[0][0]):
            time, tag = next_loss
            if not queue and time > horizon + 2 * block.circuits[tag].period:
                break
            block.now = time
            circuit = block.circuits[tag]
            last_loss[tag] = (time, circuit.release_point)
            block.lose(circuit, time)
            continue
        if not queue:
            break
        time, _, _, kind, item = heapq.heappop(queue)
        block.now = time

        if kind == "operation":
            apply_operation(block, item)
            continue

        packet = item
        if kind == "label":
            if in_windows(packet.start, epoch.uncertain):
                packet.outcome = "uncertain"
                uncertain_taken[packet.path] += 1
                continue
            tag = block.ingress(packet)
            packet.dispatched_tag = tag
            if tag is None:
                packet.outcome = "not dispatched"
                continue
            heapq.heappush(queue, (packet.arrival, packet.path, serial, "control", packet))
            serial += 1
            if not packet.cut:
                heapq.heappush(queue, (packet.finish, 2 + packet.path, serial, "end", packet))
                serial += 1
        elif kind == "control":
            partner = packet.same_cycle
            if partner and (partner.dispatched_tag is None
                            or partner.dispatched_tag // SLICE_TAGS != packet.dispatched_tag // SLICE_TAGS):
                raise ValueError(f"epoch {epoch.number}: path B copy at {packet.start} timed behind a path A copy"
                                 " that does not reach its slice")
            circuit = block.circuits[packet.dispatched_tag]
            check_races(block, circuit, packet, time, last_loss)
            packet.outcome = block.arrive(packet, packet.dispatched_tag, time)
        elif kind == "end":
            check_end_race(block, block.circuits[packet.dispatched_tag], packet, time, last_loss)
            block.end(packet, packet.dispatched_tag, time)

    # playout that the end of the epoch may cut
    for descriptor in block.descriptors:
        if descriptor.epoch == epoch.number and descriptor.due_at > horizon - block.slot_margin:
            descriptor.optional = True
    for circuit in block.circuits:
        if circuit.started:
            block.stop(circuit)
            circuit.enable = False
    block.uncertain_taken = uncertain_taken


def check_races(block, circuit, packet, time, last_loss):
    """Flag orders of events that the specification does not fix to the cycle"""
    if not circuit.exists or not circuit.enable or not circuit.started:
        return
    seq = packet.seq
    if circuit.tag in last_loss:
        loss_time, loss_seq = last_loss[circuit.tag]
        if loss_seq == seq and time - loss_time <= block.scan_bound(circuit, loss_time) + block.margin:
            block.close_call(f"tag {circuit.tag} seq {seq} compared {time - loss_time} cycles after its due time")
    due = block.loss_time(circuit)
    if due is not None and seq == circuit.release_point and due - time < block.margin:
        block.close_call(f"tag {circuit.tag} seq {seq} compared {due - time} cycles before its due time")
    entry = circuit.window.get(seq)
    if entry is not None:
        for copy in entry.copies:
            if copy.end is not None and 0 <= time - copy.end < block.margin:
                block.close_call(f"tag {circuit.tag} seq {seq}: compare {time - copy.end} cycles after an end")
            if copy.end is None and not copy.packet.cut and 0 < copy.packet.finish - time < block.margin:
                block.close_call(f"tag {circuit.tag} seq {seq}: compare {copy.packet.finish - time} cycles"
                                 " before an end")


def check_end_race(block, circuit, packet, time, last_loss):
    """Flag the end of a copy that still streams when its number is declared lost one period late"""
    if not circuit.exists or not circuit.enable or not circuit.started:
        return
    if circuit.tag in last_loss:
        loss_time, loss_seq = last_loss[circuit.tag]
        if (loss_seq == packet.seq and packet.arrival < loss_time
                and time - loss_time <= block.scan_bound(circuit, loss_time) + block.margin):
            block.close_call(f"tag {circuit.tag} seq {packet.seq} ends {time - loss_time} cycles after its loss")
    due = block.loss_time(circuit)
    entry = circuit.window.get(packet.seq)
    if due is not None and entry is not None and packet.seq == circuit.release_point and due - time < block.margin:
        block.close_call(f"tag {circuit.tag} seq {packet.seq} ends {due - time} cycles before its loss")


def apply_operation(block, operation):
    code = operation.code
    if code in (OP_WRITE, OP_LATENCY_WRITE):
        block.write(operation.address, operation.data)
    elif code in (OP_READ, OP_LATENCY_READ):
        if 0x100 <= operation.address < 0x200:
            block.mark("access")
        if isinstance(operation.expect, tuple):
            return
        if operation.expect is None:
            value = block.read(operation.address)
            if isinstance(value, tuple) and value[0] == "range":
                operation.expect = value
                return
            if isinstance(value, tuple):
                value, known = value
                operation.mask &= known
            if value is None:
                operation.mask = 0
                operation.expect = 0
            else:
                operation.expect = value & operation.mask
            if operation.window:
                operation.low = value
    elif code == OP_PROBE:
        first = operation.probe
        value = block.read(first.address)
        if first.low is None or value is None:
            first.mask = 0
            first.expect = 0
        else:
            first.expect = ("range", first.low, value)
    elif code in (OP_RESET_CORE, OP_RESET_BOTH, OP_CORE_RESET_WALK):
        block.reset_core()
        if code != OP_CORE_RESET_WALK and operation.address:
            value = block.read(operation.address)
            operation.expect = 0 if value is None else value
    elif code == OP_PORT_RESET_SWEEP:
        block.reset_core()
        operation.expect = block.read(operation.address)
    elif code == OP_PORT_ABANDON:
        block.write(operation.address, operation.data)
    elif code == OP_PORT_REG_RESET:
        block.write(operation.address, operation.data)
        block.write(operation.extra >> 16, operation.mask)
    elif code == OP_RESET_REG:
        if operation.address:
            value = block.read(operation.address)
            operation.expect = 0 if value is None else value
    elif code == OP_REG_RESET_WALK:
        if operation.extra:
            operation.expect = block.read(operation.address)
        elif operation.address in (0, REG_E1_PERIOD):
            block.e1_period = None
        else:
            block.write(operation.address, 0)  # written again after the walk
    elif code == OP_MBIST:
        if operation.data == 0:
            block.mbist_begin()
    elif code == OP_MBIST_WAIT:
        block.mbist_end()
        operation.expect = 1 if block.mbist_pass else 0
        operation.extra = MBIST_MIN_CYCLES
