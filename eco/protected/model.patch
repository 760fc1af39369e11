diff --git a/model/README.rst b/model/README.rst
index 9433b99..70529e7 100644
--- a/model/README.rst
+++ b/model/README.rst
@@ -68,9 +68,9 @@ still wraps.
      - Time
    * - Messages
      - 1 circuit, window 4, modulus 16, guard 2, ring 2, reorder over 2 numbers
-     - 7,165,400
-     - 39,501,022
-     - 202 s
+     - 7,182,326
+     - 39,601,562
+     - 238 s
    * - Pipeline
      - 2 circuits, window 4, modulus 16, guard 2, ring 2 per circuit
      - 1,648,815
@@ -87,13 +87,18 @@ The sender numbers packets and sends each number on both paths, one path or
 neither. A path may lose a copy, deliver the copies of the last two numbers in
 either order, deliver a copy again (a duplicate), and end a copy good or bad
 (truncated or too long). The schedule may declare the next number due at any
-time once the sender has sent it, at most once while one copy streams. The
+time once the sender has sent it, at most once while one copy streams. Once it
+has, the schedule may also give up the release point's copies that still
+stream, which stands for the loss one period after the due time. The
 sender is at most five numbers ahead of the release point and does not send
 while a copy streams. The equalizer plays the ring head at any time.
 
-It leaves out time values (target delay, allowance, reference path and the
-path offset), the merge events and the loop, the counters, and any third copy
-while both paths stream.
+It leaves out time values (target delay, allowance, reference path, the
+schedule's offset and the path offset), the merge events and the loop, the
+counters, and any third copy while both paths stream. Every copy ends in the
+model, so a copy that never ends, which the loss one period late is for, is
+out of its reach: giving up a copy without freeing its slot passes, because
+the copy's end frees it.
 
 Pipeline model
 --------------
@@ -114,8 +119,9 @@ carries two numbers over both paths and circuit 1 one number over path B.
 It leaves out the 16-word playout (one cycle here), the 16 payload words (a
 good copy may end one cycle after its control word, which allows more than the
 hardware sees), jitter buffer bank timing, the ring SRAM port, due times raised
-while a copy of the same circuit is in flight, more than two circuits, MBIST
-and register access.
+while a copy of the same circuit is in flight, the loss of a copy that still
+streams one period after its due time, more than two circuits, MBIST and
+register access.
 
 Counterexamples and rules
 -------------------------
@@ -273,6 +279,21 @@ so it is outside the sizes of ``make model``. It was found with a ring of three
     RESTARTS and OVERFLOWS each count 1. 100 to 103 play their payloads, 104
     to 111 and 1103 AIS, and 1104 onward their payloads.
 
+11. End of a copy given up
+    A copy of the release point that still streams one period after its due
+    time is given up and its slot freed. If the copy stayed linked, its end
+    would free the slot again, by then possibly another copy's. This rule was
+    written with its unlink, and the counterexample comes from switching the
+    unlink off.
+
+    Rule. Giving up a copy also unlinks it, so that its later words are not
+    written and its end frees nothing (the model's written flag).
+
+    Test. None in the testbench. A given-up copy must stream on for eight
+    periods before another number can take its slot, longer than a path
+    record's gap of at most 255 cycles. Run outage's cut copy (circuit 41)
+    is given up and never ends.
+
 Other rules
 -----------
 
diff --git a/model/cem_cases.py b/model/cem_cases.py
index 6b7af85..8304e82 100644
--- a/model/cem_cases.py
+++ b/model/cem_cases.py
@@ -53,7 +53,8 @@ def path_record(epoch, packet):
     value = (value << 8) | (packet.gap_length & 0xFF)
     value = (value << 6) | (tag & 0x3F)
     value = (value << 1) | (packet.payload_path & 1)
-    value = (value << 9)
+    value = (value << 1) | (1 if packet.cut else 0)
+    value = (value << 8)
     value = (value << 16) | packet.payload_seq
     return f"{value:040x}"
 
diff --git a/model/cem_model.py b/model/cem_model.py
index dbf5f6e..2e7a8b2 100644
--- a/model/cem_model.py
+++ b/model/cem_model.py
@@ -44,7 +44,7 @@ REG_EVENTS = 0x21A
 REG_FW_UPDATES = 0x21B
 REG_EVENT_DROPS = 0x21C
 ID_VALUE = 0xCE3A0001
-LOOP_GAIN_RESET = 0x11060D16
+LOOP_GAIN_RESET = 0x0E060D16
 E1_PERIOD_RESET = 31250
 T1_PERIOD_RESET = 41451
 
@@ -92,6 +92,16 @@ def signed32(value):
     return value - 0x100000000 if value >= 0x80000000 else value
 
 
+def signed20(value):
+    value &= 0xFFFFF
+    return value - 0x100000 if value >= 0x80000 else value
+
+
+def reversed16(value):
+    """The 16 bits of a sequence number in reverse order"""
+    return int(f"{value & 0xFFFF:016b}"[::-1], 2)
+
+
 def slice_register(slice_index, offset):
     return SLICE_BASE + SLICE_SPAN * slice_index + offset
 
@@ -108,7 +118,7 @@ class Packet:
     """One copy on one path, as the testbench sends it; times are port cycles of its epoch"""
 
     def __init__(self, path, start, label, seq, words=PACKET_WORDS, tag=None, gap_at=0, gap_length=0,
-                 payload_seq=None, payload_path=None):
+                 payload_seq=None, payload_path=None, cut=False):
         self.path = path
         self.start = start
         self.label = label & MASK32
@@ -119,6 +129,9 @@ class Packet:
         self.gap_length = gap_length if gap_at else 0
         self.payload_seq = self.seq if payload_seq is None else payload_seq & 0xFFFF
         self.payload_path = path if payload_path is None else payload_path
+
+        # a copy cut off with its path: its words stop without tlast, and the path sends nothing more
+        self.cut = cut
         self.dispatched_tag = None
         self.outcome = None
         self.stamp = None
@@ -142,7 +155,7 @@ class Packet:
 
     @property
     def good(self):
-        return self.words == PACKET_WORDS
+        return self.words == PACKET_WORDS and not self.cut
 
     @property
     def end_cycle(self):
@@ -237,6 +250,10 @@ class Circuit:
         self.slots = [[None] * WINDOW, [None] * WINDOW]
         self.ring = []
         self.next_due = None
+
+        # the schedule's offset from the arrivals on the reference path, measured after each change of it
+        self.offset = 0
+        self.offset_pending = False
         self.reference = 0
         self.other_run = 0
         self.lost_run = 0
@@ -341,6 +358,9 @@ class Block:
         self.queue_marks = []
         self.dropped = set()
 
+        # paths whose ingress waits in mid-packet after a cut copy
+        self.cut_paths = set()
+
     def reset_registers(self):
         self.control = 0
         self.loop_gain = LOOP_GAIN_RESET
@@ -612,7 +632,7 @@ class Block:
         if self.mbist_running or not (self.control >> path) & 1:
             self.top_count["held"][path] += 1
             return None
-        if not packet.good:
+        if not packet.good and not packet.cut:
             self.top_count["length_errors"][path] += 1
         if not packet.has_control:
             return None
@@ -712,6 +732,8 @@ class Block:
         circuit.release_point = packet.seq
         circuit.reference = packet.path
         circuit.next_due = time + circuit.target
+        circuit.offset = 0
+        circuit.offset_pending = False
         circuit.late_run = 0
         circuit.lost_run = 0
         circuit.other_run = 0
@@ -733,6 +755,7 @@ class Block:
             if circuit.other_run >= WINDOW:
                 circuit.reference ^= 1
                 circuit.other_run = 0
+                circuit.offset_pending = True
         anchor = circuit.anchor_pending
         circuit.anchor_pending = False
         self.events.append((self.epoch, time, circuit.tag, packet.path, packet.seq, anchor))
@@ -787,7 +810,11 @@ class Block:
         source = good.standby_for if good.kind == "standby" else good
         on_time = not held and first.path == circuit.reference and source is first
         if on_time:
-            due = min(max(first.arrival + circuit.target, circuit.next_due - circuit.allowance),
+            # the first such release after a change of reference path measures the offset, and is due on N
+            if circuit.offset_pending:
+                circuit.offset = signed20(first.arrival + circuit.target - circuit.next_due)
+                circuit.offset_pending = False
+            due = min(max(first.arrival + circuit.target - circuit.offset, circuit.next_due - circuit.allowance),
                       circuit.next_due + circuit.allowance)
         else:
             due = circuit.next_due
@@ -808,12 +835,17 @@ class Block:
 
     # merger: loss by time
     def loss_time(self, circuit):
-        """Time at which the schedule declares the release point lost, or None"""
+        """Time at which the schedule declares the release point lost, or None
+
+        A copy that still streams holds its number for one period more.
+        """
         if not circuit.enable or not circuit.started or circuit.next_due is None:
             return None
         entry = circuit.window.get(circuit.release_point)
-        if entry is not None and (entry.streaming() or entry.good_copy() is not None):
+        if entry is not None and entry.good_copy() is not None:
             return None
+        if entry is not None and entry.streaming():
+            return circuit.next_due + circuit.period
         return circuit.next_due
 
     def lose(self, circuit, time):
@@ -823,6 +855,8 @@ class Block:
             for copy in entry.copies:
                 if circuit.slots[copy.path][copy.slot] is copy:
                     circuit.slots[copy.path][copy.slot] = None
+                if copy.state == "streaming":
+                    copy.state = "dropped"
         descriptor = Descriptor(circuit.tag, circuit.release_point, "ais", None, due, due, self.epoch)
         self.count(circuit.tag, "lost")
         circuit.lost_run += 1
@@ -895,8 +929,9 @@ class Block:
         if limit <= 18:
             bound = 1 << (limit + 12)
             clamped = max(-bound, min(bound, error))
-        rounding = (1 << (gain - 1)) if gain > 0 else 0
-        frequency = saturate(frequency + (clamped * 16 + rounding) // (1 << gain), 32)
+        # dithered rounding: the reversed sequence number as 16 fraction bits below the update
+        dither = reversed16(seq)
+        frequency = saturate(frequency + (clamped * (1 << 20) + dither * (1 << gain)) // (1 << (gain + 16)), 32)
         words[base + 2] = frequency & MASK32
         words[base] = (prediction + error // (1 << phase)) & MASK32
         words[base + 1] = ((offset & 0xFFFF) << 16) | seq
@@ -1278,12 +1313,19 @@ def run_epoch(block, epoch):
     if times != sorted(times):
         raise ValueError(f"epoch {epoch.number}: operations out of time order")
 
-    # check the port activity of each path
+    # check the port activity of each path; after a copy cut without tlast the path's ingress waits in
+    # mid-packet, so nothing may follow it on that path
     for path in (0, 1):
         packets = sorted((p for p in epoch.packets if p.path == path), key=lambda p: p.start)
+        if packets and path in block.cut_paths:
+            raise ValueError(f"epoch {epoch.number} path {path}: copy at {packets[0].start} after a cut copy")
         for earlier, later in zip(packets, packets[1:]):
+            if earlier.cut:
+                raise ValueError(f"epoch {epoch.number} path {path}: copy at {later.start} after a cut copy")
             if later.start < earlier.port_end:
                 raise ValueError(f"epoch {epoch.number} path {path}: copies overlap at {later.start}")
+        if packets and packets[-1].cut:
+            block.cut_paths.add(path)
     timing(epoch)
 
     # Queue labels and operations in time order. In one cycle the labels and compares come first, then the ends
@@ -1334,8 +1376,9 @@ def run_epoch(block, epoch):
                 continue
             heapq.heappush(queue, (packet.arrival, packet.path, serial, "control", packet))
             serial += 1
-            heapq.heappush(queue, (packet.finish, 2 + packet.path, serial, "end", packet))
-            serial += 1
+            if not packet.cut:
+                heapq.heappush(queue, (packet.finish, 2 + packet.path, serial, "end", packet))
+                serial += 1
         elif kind == "control":
             partner = packet.same_cycle
             if partner and (partner.dispatched_tag is None
@@ -1346,6 +1389,7 @@ def run_epoch(block, epoch):
             check_races(block, circuit, packet, time, last_loss)
             packet.outcome = block.arrive(packet, packet.dispatched_tag, time)
         elif kind == "end":
+            check_end_race(block, block.circuits[packet.dispatched_tag], packet, time, last_loss)
             block.end(packet, packet.dispatched_tag, time)
 
     # playout that the end of the epoch may cut
@@ -1376,11 +1420,25 @@ def check_races(block, circuit, packet, time, last_loss):
         for copy in entry.copies:
             if copy.end is not None and 0 <= time - copy.end < block.margin:
                 block.close_call(f"tag {circuit.tag} seq {seq}: compare {time - copy.end} cycles after an end")
-            if copy.end is None and 0 < copy.packet.finish - time < block.margin:
+            if copy.end is None and not copy.packet.cut and 0 < copy.packet.finish - time < block.margin:
                 block.close_call(f"tag {circuit.tag} seq {seq}: compare {copy.packet.finish - time} cycles"
                                  " before an end")
 
 
+def check_end_race(block, circuit, packet, time, last_loss):
+    """Flag the end of a copy that still streams when its number is declared lost one period late"""
+    if not circuit.exists or not circuit.enable or not circuit.started:
+        return
+    if circuit.tag in last_loss:
+        loss_time, loss_seq = last_loss[circuit.tag]
+        if loss_seq == packet.seq and packet.arrival < loss_time and time - loss_time <= LOSS_SCAN + block.margin:
+            block.close_call(f"tag {circuit.tag} seq {packet.seq} ends {time - loss_time} cycles after its loss")
+    due = block.loss_time(circuit)
+    entry = circuit.window.get(packet.seq)
+    if due is not None and entry is not None and packet.seq == circuit.release_point and due - time < block.margin:
+        block.close_call(f"tag {circuit.tag} seq {packet.seq} ends {due - time} cycles before its loss")
+
+
 def apply_operation(block, operation):
     code = operation.code
     if code == OP_WRITE:
diff --git a/model/cem_runs.py b/model/cem_runs.py
index 30338a9..a3719a3 100644
--- a/model/cem_runs.py
+++ b/model/cem_runs.py
@@ -224,10 +224,11 @@ def delays():
     ports.send(A, reorder, 9, begin + 600 + 9 * period + 500 + fast(9))
     stream(ports, reorder, B, numbers, begin + 600, period, delay=400, skip={9, 14}, jitter=fast)
 
-    # path B becomes the reference after eight releases whose first copy came on it: the ninth is
-    # then held within a wide allowance of its own arrival, 200 cycles before the schedule
+    # Path B becomes the reference after eight first copies on it, 400 cycles ahead of the schedule, and
+    # its far end runs 3 cycles a period fast: the eighth measures the schedule's offset and is due on
+    # the schedule, and later ones follow B's arrivals less that offset
     ports.send(A, switch, 0, begin + 840)
-    stream(ports, switch, B, range(1, 20), begin + period, period, delay=440)
+    stream(ports, switch, B, range(1, 20), begin + period, period, delay=440, jitter=fast)
 
     # Path B one period and 17 cycles behind path A brings its late copy of n - 1 to the compare in the
     # cycle between the end of A's copy of n and its release, in every slice. Three copies on path A
@@ -257,15 +258,124 @@ def delays():
         scenario.read(0x100 + 4 * tag + 2, label="loop word")
 
     # C1: far end at +50 ppm, every copy delayed uniformly by up to +/-50 us, the other circuits
-    # disabled so that they declare no losses meanwhile
+    # disabled so that they declare no losses meanwhile. P4 beside it, on the same loop period.
     wander_start = scenario.cursor + 1000
     for tag in tags:
         scenario.configure(tag, target, period, 16, enable=False, time=wander_start)
-    wander_end = wander(scenario, ports, wander_start)
-    finish(scenario, wander_end, slices=[0, 1, 2, 3])
+    reroute_setup(scenario)
+    wander_begin, wander_end = wander(scenario, ports, wander_start)
+    reroute_end = reroute(ports, wander_begin + REROUTE_PHASE)
+    scenario.write(slice_register(0, REROUTE_TAG), 0, max(wander_end, reroute_end))
+    offset_end = offset_cases(scenario, ports, scenario.cursor)
+    finish(scenario, offset_end, slices=[0, 1, 2, 3])
     return scenario
 
 
+# P4: path A 20 cycles and path B 40,020 cycles behind the far end, target 60,000. A fails at 100 and
+# returns at 112, so the reference path passes to B at 107 and back to A at 119.
+REROUTE_TAG = 9
+REROUTE_TARGET = 60000
+REROUTE_DELAYS = (20, 40020)
+REROUTE_ALLOWANCE = 50000
+REROUTE_NUMBERS = range(96, 124)
+REROUTE_FAIL = range(100, 112)
+REROUTE_PHASE = 3000
+
+
+def reroute_setup(scenario):
+    """One circuit on the wander circuit's loop period, with an allowance that lets the schedule follow a
+    change of reference path at once, so that a schedule that moves shows in a single step"""
+    scenario.map_circuit(label_of(REROUTE_TAG), REROUTE_TAG)
+    scenario.configure(REROUTE_TAG, REROUTE_TARGET, WANDER_PERIOD, REROUTE_ALLOWANCE)
+    scenario.write(model.REG_T1_SELECT_LOW, 1 << REROUTE_TAG)
+    scenario.write(0x100 + 4 * REROUTE_TAG + 2, 0)
+
+
+def reroute(ports, begin):
+    """Both paths at their constant delays, path A failing and returning; returns the last due time"""
+    numbers = list(REROUTE_NUMBERS)
+    for path, delay in zip((A, B), REROUTE_DELAYS):
+        skip = set(REROUTE_FAIL) if path == A else set()
+        stream(ports, REROUTE_TAG, path, numbers, begin, WANDER_PERIOD, delay=delay, skip=skip)
+    return begin + len(numbers) * WANDER_PERIOD + REROUTE_DELAYS[0] + REROUTE_TARGET + 1000
+
+
+# P4's offset beside other circuits' starts, a restart and a held number. Each switching circuit starts on
+# path B, and path A, 400 cycles ahead, takes over from 1 on, so its eighth first copy makes A the reference
+# and measures an offset of -400. The allowance lets a due time move by more than the playout window.
+OFFSET_PERIOD = 1000
+OFFSET_TARGET = 600
+OFFSET_ALLOWANCE = 400
+OFFSET_KEPT = 1
+OFFSET_WRITTEN = 22
+OFFSET_MEASURED = 48
+OFFSET_STARTER = 50
+OFFSET_RESTARTED = 57
+OFFSET_HELD = 5
+OFFSET_HELD_TARGET = 2 * OFFSET_PERIOD + 6
+OFFSET_DELAYS = (40, 440)
+
+
+def offset_switch(ports, tag, begin, count, jitter=None):
+    """Number 0 on path B, then path A 400 cycles ahead of B; returns path A's copies"""
+    ports.send(B, tag, 0, begin + OFFSET_DELAYS[B])
+    return stream(ports, tag, A, range(count), begin, OFFSET_PERIOD, delay=OFFSET_DELAYS[A], skip={0},
+                  jitter=jitter)
+
+
+def offset_cases(scenario, ports, start):
+    """Offsets that other circuits' starts must leave alone, that a measure must write, that a restart must
+    clear, and a number held behind a loss that a later copy's end must not take the due time from.
+    Returns the time after the last due time."""
+    period = OFFSET_PERIOD
+    scenario.note("offsets", start)
+    tags = [OFFSET_KEPT, OFFSET_WRITTEN, OFFSET_MEASURED, OFFSET_STARTER, OFFSET_RESTARTED, OFFSET_HELD]
+    for tag in tags:
+        scenario.map_circuit(label_of(tag), tag)
+        target = OFFSET_HELD_TARGET if tag == OFFSET_HELD else OFFSET_TARGET
+        scenario.configure(tag, target, period, OFFSET_ALLOWANCE)
+    loop_words(scenario, tags)
+    begin = scenario.cursor + 200
+    count = 14
+
+    # Circuit 1 keeps its offset when circuit 5 of its slice starts after the measure, and circuit 22 is
+    # written the whole offset, whose bit 11 is set
+    offset_switch(ports, OFFSET_KEPT, begin, count)
+    offset_switch(ports, OFFSET_WRITTEN, begin + 100, count)
+
+    # The measuring eighth copy ends in the cycle before another circuit's start is compared. The copy
+    # after it comes 300 cycles late, and is due at its arrival less the measured offset.
+    def late_ninth(index):
+        return 300 if index == 9 else 0
+
+    sent = offset_switch(ports, OFFSET_MEASURED, begin + 200, count, jitter=late_ninth)
+    eighth = next(copy for copy in sent if copy.seq == 8)
+    ports.send(B, OFFSET_STARTER, 0, eighth.start + PACKET_WORDS - 1)
+
+    # A change of reference path whose measuring copy ends bad leaves the offset waiting. After eight
+    # losses path B's copy of 1,000 restarts the circuit, ends bad too, and the copies after it come 300
+    # cycles late: a restart clears the wait, so they are due at their arrival, not on the schedule.
+    restarted = begin + 300
+    ports.send(A, OFFSET_RESTARTED, 0, restarted + OFFSET_DELAYS[A])
+    stream(ports, OFFSET_RESTARTED, B, range(1, 9), restarted + period, period, delay=OFFSET_DELAYS[A] + 40,
+           words={8: 12})
+    back = restarted + 18 * period + OFFSET_DELAYS[A] + 40
+    ports.send(B, OFFSET_RESTARTED, 1000, back, words=12)
+    stream(ports, OFFSET_RESTARTED, B, range(1001, 1005), back + period + 300, period)
+
+    # The held circuit starts after circuit 1's measure. Numbers 3 and 8 are lost, and 5 and 10 end ten
+    # cycles after 3 and 8 are due, so that their ends come while the held 4 and 9 wait for the release scan.
+    # The held numbers stay due on the schedule, not at the arrival of the copy that ended.
+    held = begin + 9 * period + 500
+    stream(ports, OFFSET_HELD, A, range(12), held, period, skip={3, 8})
+
+    # stop the losses after the last due time
+    end = max(held + 12 * period + OFFSET_HELD_TARGET, back + 5 * period + OFFSET_TARGET) + 500
+    for tag in tags:
+        scenario.write(slice_register(tag // SLICE_TAGS, tag % SLICE_TAGS), 0, end)
+    return scenario.cursor + 100
+
+
 # E1 tolerance is +/-50 ppm; under +/-50 us of delay variation the word may miss the far end by a tenth of it
 WANDER_TAG = 40
 WANDER_PERIOD = 12600
@@ -306,7 +416,7 @@ def wander(scenario, ports, start):
     expected = wander_word(WANDER_PPM)
     scenario.read_range(0x100 + 4 * WANDER_TAG + 2, (expected - bound) & model.MASK32,
                         (expected + bound) & model.MASK32, end, label="wander word")
-    return scenario.cursor + 100
+    return begin, scenario.cursor + 100
 
 
 # R2
@@ -504,6 +614,9 @@ def outage():
     loop_words(scenario, tags)
     for slice_index in range(2):
         scenario.map_circuit(label_of(16 * slice_index + 12), 16 * slice_index + 12)
+    scenario.map_circuit(label_of(CUT_TAG), CUT_TAG)
+    scenario.configure(CUT_TAG, target, period, 16)
+    loop_words(scenario, [CUT_TAG])
     begin = scenario.cursor + 200
     count = 36
 
@@ -560,10 +673,42 @@ def outage():
     for tag in tags:
         scenario.read(0x100 + 4 * tag + 1, end, label="loop numbers")
         scenario.read(0x100 + 4 * tag + 2, label="loop word")
-    finish(scenario, scenario.cursor + 100, slices=[0, 1, 2, 3])
+    cut_end = cut_copy(scenario, ports)
+    finish(scenario, max(scenario.cursor, cut_end) + 100, slices=[0, 1, 2, 3])
     return scenario
 
 
+# P1: a copy cut off in mid-packet on the only working path
+CUT_TAG = 41
+CUT_PERIOD = 600
+CUT_SEQ = 15
+CUT_RETURN = 1000
+
+
+def cut_copy(scenario, ports):
+    """Path B stops after 10, path A is cut after word 9 of 15 with no tlast, path B returns at 1,000
+
+    The cut copy still streams at its due time, so only the loss one period later releases 15 as AIS. Every
+    number after it is lost too, and once eight are lost in a row path B's copy of 1,000 restarts the
+    circuit. The cut comes after every other copy on path A, whose ingress stays in mid-packet to the end
+    of the run. Returns the time after the last due time.
+    """
+    period = CUT_PERIOD
+    target = 400
+    begin = max(finish for _, finish in ports.busy[A]) - CUT_SEQ * period + 100
+    stream(ports, CUT_TAG, A, range(CUT_SEQ), begin, period, exact=False)
+    ports.send(A, CUT_TAG, CUT_SEQ, begin + CUT_SEQ * period, words=10, cut=True)
+    stream(ports, CUT_TAG, B, range(11), begin, period, delay=30, exact=False)
+
+    # path B returns ten periods after the cut, far ahead
+    back = CUT_SEQ + 10
+    stream(ports, CUT_TAG, B, range(CUT_RETURN, CUT_RETURN + 12), begin + back * period, period, delay=30,
+           exact=False)
+    scenario.write(slice_register(2, model.OFFSET_SELECT), CUT_TAG % SLICE_TAGS, begin + (back + 3) * period)
+    scenario.read(slice_register(2, model.OFFSET_STATE), label="cut state")
+    return begin + (back + 12) * period + target + 300
+
+
 # R8 and the standby copy
 def lengths():
     """Truncated and over-long first copies with a good twin, standby kept and played"""
diff --git a/model/merge_messages.m b/model/merge_messages.m
index 88b776e..f4a7128 100644
--- a/model/merge_messages.m
+++ b/model/merge_messages.m
@@ -21,6 +21,7 @@ const
   LOSS_OF_BAD_COPY : true;
   FREE_DISCARDED_SLOT : true;
   WRITTEN_FLAG : true;
+  UNLINK_GIVEN_UP : true;
 
 type
   seq_t : 0..MODULUS-1;
@@ -610,6 +611,35 @@ begin
   end;
 end;
 
+-- A copy still streaming at the schedule's next step after its due time is given up: its number is
+-- declared lost, its slot freed and its later words not written
+rule "due again while streaming"
+  started & ring_count < RING & distance(0, release_point) > 0 &
+  window[release_point % WINDOW].valid & window[release_point % WINDOW].state = STREAMING &
+  forall p : path_t do
+    (current[p].active & current[p].seq = release_point) -> current[p].saw_due
+  end
+==>
+var
+  i : index_t;
+begin
+  i := release_point % WINDOW;
+  for p : path_t do
+    if current[p].active & current[p].seq = release_point & current[p].written then
+      free_slot(p, i, release_point);
+      if UNLINK_GIVEN_UP then
+        current[p].written := false;
+      end;
+      current[p].timely := false;
+    end;
+  end;
+  clear_entry(i);
+  append_ring(true);
+  if loss_run < RUN then
+    loss_run := loss_run + 1;
+  end;
+end;
+
 -- equalizer plays the ring head
 rule "play"
   ring_count > 0
diff --git a/model/model.mk b/model/model.mk
index 84deb8a..a37e41b 100644
--- a/model/model.mk
+++ b/model/model.mk
@@ -19,6 +19,7 @@ model-counterexamples:
 	$(MODEL_CHECK) --flip LOSS_OF_BAD_COPY --expect "due time with only bad copies ended" $(MODEL_MESSAGES)
 	$(MODEL_CHECK) --flip FREE_DISCARDED_SLOT --expect "slots have owners" $(MODEL_MESSAGES)
 	$(MODEL_CHECK) --flip WRITTEN_FLAG --expect "entries own their copies" $(MODEL_MESSAGES)
+	$(MODEL_CHECK) --flip UNLINK_GIVEN_UP --expect "orphan copy without its slot" $(MODEL_MESSAGES)
 	$(MODEL_CHECK) --flip BYPASS --expect "compare decided on an outdated state" $(MODEL_PIPELINE)
 	$(MODEL_CHECK) --flip A_BEFORE_B --expect "two control words in one compare" $(MODEL_PIPELINE)
 	$(MODEL_CHECK) --flip RELEASE_FIRST --expect "compare decided on an outdated state" $(MODEL_PIPELINE)
