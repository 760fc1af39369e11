diff --git a/doc/spec.rst b/doc/spec.rst
index 7987037..f5d1395 100644
--- a/doc/spec.rst
+++ b/doc/spec.rst
@@ -174,10 +174,18 @@ path is due at its arrival plus the target delay, held within an allowance of
 the schedule. Packets held for an earlier number, packets whose first copy came
 on the other path, replacements of bad copies and AIS are due on the schedule.
 When the schedule reaches a number with no copy, that number is declared lost
-and released as AIS. The reference path is the path of the copy that started
-the circuit, and it passes to the other path after eight first copies in a row
-have come there. A constant delay difference between the paths therefore never
-moves the schedule.
+and released as AIS. A copy that still streams one period after its number's
+due time is given up and the number is declared lost too, so a copy cut off in
+mid-packet, whose last word never comes, cannot hold the circuit. The
+reference path is the path of the copy that started the circuit, and it passes
+to the other path after eight first copies in a row have come there. At that
+change each circuit keeps the schedule's offset from the new path's arrivals,
+20 bits, and subtracts it from every later due time taken from an arrival. A
+constant delay difference between the paths therefore never moves the
+schedule, when the reference path changes either. The offset costs 21
+flip-flops per circuit with its flag, and the target delay must then cover the
+path difference on both sides (*ESTEEM-CEM Interface*, section *Target
+delay*).
 
 A restart, at a number eight or more ahead or after eight late numbers in a
 row, is allowed only when the circuit has released nothing since it started,
@@ -324,12 +332,29 @@ The design choices are these.
   between events does no harm, because the prediction and the arrival wrap
   alike.
 - *F* is a signed offset in units of 2^-16 cycle per packet period. A phase
-  error of E cycles moves it by E / 2^G cycle per period, rounded to the
-  nearest unit. Rounding matters at the reset gain (G = 22), where one unit
-  stands for 64 cycles of error. Truncation would bias every update by half a
-  unit, the loop would hold a steady phase error of 32 cycles to cancel it,
-  and the phase correction would turn that into a frequency error of 32 / 2^K
-  cycle per period (16 ppm of E1).
+  error of E cycles moves it by E / 2^G cycle per period, rounded with a
+  dither. Rounding matters at the reset gain (G = 22), where one unit stands
+  for 64 cycles of error. Truncation would bias every update by half a unit,
+  the loop would hold a steady phase error of 32 cycles to cancel it, and the
+  phase correction would turn that into a frequency error of 32 / 2^K cycle
+  per period (16 ppm of E1). Rounding to the nearest unit, as first built,
+  removes the bias but leaves a dead zone of the same size: while *F* is up
+  to 16 ppm off, the phase correction keeps the error below half a unit and
+  *F* never moves. From a word of 0 with the far end at +10 ppm and +/-8
+  cycles of delay variation the word stayed 10 ppm off for good, a frame slip
+  about every 12 s.
+- The dither is the event's sequence number with its bits reversed, taken as
+  16 fraction bits below the update and added before the fraction is dropped
+  (*ESTEEM-CEM Interface*, section *Clock-recovery loop*). Consecutive
+  numbers spread it evenly over the unit, so the mean update is exact, and it
+  needs no flip-flop. A free-running LFSR would make each word depend on the
+  cycle in which the loop takes its event, which register accesses across
+  the clock crossing move, so the reference model could no longer predict
+  the words bit for bit. A remainder carried per tag would need another word
+  of loop state and two more SRAM accesses per event, beyond the nine steps.
+  The RTL can shift E\ :sub:`c` x 16 right by G with 16 fraction bits kept,
+  add the reversed number to the fraction and keep the integer part, which
+  gives the same result.
 - The gains are small because the delay variation of the packet network goes
   straight into the phase error. The frequency word's noise falls with the
   product of the two gains, 2^-(G + K), and its settling time grows with
@@ -346,8 +371,16 @@ The design choices are these.
   reference path fails, the first event of the other path measures the offset
   and the following ones move *F*.
 - A phase step is told from delay variation by its own threshold, 2^S cycles,
-  about half the jitter buffer at the reset value (S = 17, 1.05 ms). The first
-  error beyond it is held: the anchor moves along its prediction and *F* stays.
+  just above the peak-to-peak delay variation that the specification allows
+  at the reset value (S = 14, 131 us against +/-50 us). A delay step below
+  the threshold is followed by the phase correction and moves *F* until
+  followed, so the threshold must be no larger than the delay variation
+  needs. It was first set from the jitter buffer's size (S = 17, 1.05 ms),
+  and a reroute of the reference path by 25,000 cycles then moved *F* by
+  8.4 ppm. It cannot be set from the one-way variation (S = 13) either,
+  because an anchor is a single arrival: the errors after it reach twice the
+  variation, and at +/-6,250 cycles the loop then took up to 11 new anchors
+  in its first 200 events. The first error beyond it is held: the anchor moves along its prediction and *F* stays.
   A second one in a row means that the phase has really stepped, for example
   after a far-end restart whose ``ev_anchor`` was lost at a full queue. The
   loop then takes a new anchor and keeps *F*, instead of slewing for thousands
@@ -377,12 +410,19 @@ other fourteen are counted.
 The loop's unit simulation (``tests/test_clock_recovery.py``) runs the loop's
 RTL alone, one event every nine cycles, with the stamps of a far end at +50 ppm
 on an E1 period of 31,250 cycles, at the reset value of ``LOOP_GAIN``. Each
-packet is delayed by a uniform random amount. The RTL gives the reference
-model's frequency words exactly. The bound on the word's error is 5 ppm under
-+/-50 us of delay variation, a tenth of the E1 tolerance of +/-50 ppm, and
-1 ppm under +/-4 us. The word's error adds to the far end's own offset at the
-framer's output, so a far end at the edge of the E1 tolerance must not be
-pushed noticeably beyond it.
+packet is delayed by a uniform random amount. The RTL must give the reference
+model's frequency words exactly, and each case bounds the RTL's own words. The
+bound on the word's error is 5 ppm under +/-50 us of delay variation, a tenth
+of the E1 tolerance of +/-50 ppm, and 1 ppm under +/-4 us or less. The word's
+error adds to the far end's own offset at the framer's output, so a far end at
+the edge of the E1 tolerance must not be pushed noticeably beyond it.
+
+The figures below are the reference model's for the events of each case, with
+the dithered rounding and the step threshold of 2^14 cycles. The loop's RTL
+had not been changed to them when they were taken, so the unit simulation of
+these cases has still to be run on it. The RTL as released gave the same words
+as the reference model of its time in every case, and missed the bounds of the
+last four.
 
 .. list-table::
    :header-rows: 1
@@ -392,14 +432,14 @@ pushed noticeably beyond it.
      - Result
    * - Delay variation +/-500 cycles (+/-4 us), 40,000 packets, from the far
        end's word
-     - Within 0.18 ppm of the far end
+     - Within 0.17 ppm of the far end
    * - Delay variation +/-6,250 cycles (+/-50 us), 40,000 packets, from the
        far end's word
-     - Within 0.93 ppm
+     - Within 0.94 ppm
    * - Delay variation +/-6,250 cycles, 240,000 packets, from a word of 0
-     - Within 2.9 ppm from packet 200,000 on. The reference model reaches
-       5 ppm after about 160,000 packets (40 s of E1) and, under +/-500
-       cycles, 1 ppm after about 260,000.
+     - Within 2.9 ppm from packet 200,000 on, and within 5 ppm from packet
+       159,671 (40 s of E1). Under +/-500 cycles the model stays within 1 ppm
+       from packet 257,667 on.
    * - Phase step of +200,000 cycles after 3,000 packets, +/-500 cycles of
        delay variation
      - One held event, then one new anchor. *F* is unchanged by both and
@@ -407,21 +447,37 @@ pushed noticeably beyond it.
    * - The first update table (G = 8, L = 8, anchor by half the error, no
        step threshold), +/-500 cycles, 5,000 packets
      - 299 ppm off the far end, so the bound fails as it must
+   * - Far end at +10 ppm, from a word of 0, no delay variation beyond the
+       rounding of the stamps, 240,000 packets
+     - Within 1 ppm from packet 152,352 on and within 0.49 ppm from 200,000
+       on. The released rounding left the word at 0, 10 ppm off.
+   * - The same with +/-8 cycles of delay variation
+     - Within 1 ppm from packet 152,008 on and within 0.46 ppm from 200,000
+       on. The released rounding left the word 10 ppm off.
+   * - Two paths, B 40,000 cycles behind A. A fails at packet 4,000 and
+       returns at 8,000 with 25,000 cycles more delay, +/-500 cycles of delay
+       variation, 12,000 packets, from the far end's word
+     - Within 0.10 ppm. The released threshold of 2^17 cycles let the
+       return through as a delay change, 8.5 ppm off.
+   * - The same with +/-6,250 cycles of delay variation
+     - Within 1.37 ppm (2.1 to 4.1 ppm for the model's seeds 1 to 8 of the
+       same case). The released threshold gave 9.0 ppm.
 
 The testbench's ``delays`` run adds a circuit at the reset value of
 ``LOOP_GAIN`` with +/-6,250 cycles of delay variation and a far end at
 +50 ppm, on a loop period of 12,600 cycles, the shortest that keeps the
 copies in order. Because the loop's arithmetic in cycles does not depend on
 the period, 5 ppm of that period is a tighter bound than 5 ppm of E1. Its 29
-updates stay within 346 units of the far end's word against a bound of 4,129,
-and the run reads the word at the end against that bound.
+updates stay within 347 units of the far end's word against a bound of 4,129
+(reference model), and the run reads the word at the end against that bound.
 
 The reset value does not cover every case. A delay step below the step
 threshold moves *F* until the loop has followed it, by up to 3 ppm for a step
-of 6,250 cycles, 5.6 ppm for 12,500 and 14 ppm for 100,000 cycles (reference
-model, no delay variation). An offset taken on the second path under delay
-variation is a single sample, so when the reference path fails the phase steps
-by that sample's error and moves *F* in the same way.
+of 6,250 cycles and 6.7 ppm for 16,300 (reference model, no delay variation).
+An offset taken on the second path under delay variation is a single sample,
+so when the reference path fails the phase steps by that sample's error and
+moves *F* in the same way. A new anchor taken after a phase step is a single
+sample as well.
 
 Memories
 --------
diff --git a/doc/interface.rst b/doc/interface.rst
index f1576af..72ad1bb 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -557,7 +557,7 @@ Top registers
    * - 0x204
      - ``LOOP_GAIN``
      - RW
-     - 0x11060D16
+     - 0x0E060D16
      - Bits 4 to 0 gain shift G, bits 12 to 8 error limit L, bits 20 to 16
        phase shift K, bits 28 to 24 step threshold S
    * - 0x205
@@ -790,6 +790,8 @@ after memory BIST, or at a restart. A started circuit has:
   ended bad),
 - a reference path,
 - a next due time *N*,
+- a schedule offset *D*, a signed number of cycles in 20 bits, and a flag
+  that says whether *D* waits to be measured (see `Reference path`_),
 - a ring of at most 15 released descriptors awaiting playout,
 - for each path, eight slots (number mod 8), each free or busy,
 - a late run, the count of its control words in a row that were late,
@@ -908,6 +910,7 @@ released payloads, are kept. Then a start or restart:
 - makes *p* the reference path,
 - sets *N* to *A* + *T* of this copy, so that its number is due at *A* + *T*
   whether it ends good or is lost,
+- sets *D* to 0 and clears the flag that *D* waits to be measured,
 - sets the late run, the lost run and the count of first copies on the other
   path to 0, and clears the released flag.
 
@@ -925,12 +928,22 @@ one, as soon as one of the following holds.
   *r* compared in those cycles counts in ``TWINS``.
 - *N* has been reached, and *r* has no copy streaming and none that ended
   good. It is declared lost, counted in ``LOST`` and released as AIS.
+- *N* + *P* has been reached, and *r* has a copy still streaming and none
+  that ended good. It is declared lost in the same way, and every copy of *r*
+  that still streams is discarded without a count: its slot is freed and no
+  more of its words are written.
+
+A copy whose last word never comes, such as one cut off with its path in the
+middle of a packet, therefore holds its number for one period at most. If its
+last word comes after all, it counts in ``BAD_COPIES`` when the copy has the
+wrong length and changes nothing else.
 
 While the circuit's ring holds 15 descriptors, release waits until playout
 takes one. The slice looks for losses in one circuit per cycle, so a number is
-declared lost within ``CIRCUITS`` (11) cycles after *N* has been reached. A
-control word of *r* whose compare falls in those cycles may be kept or found
-late. A release can make the next number releasable in the following cycles,
+declared lost within ``CIRCUITS`` (11) cycles after *N*, or *N* + *P*, has been
+reached. A control word of *r* whose compare falls in those cycles may be kept
+or found late, and a copy of *r* that ends good in those cycles may be
+released or discarded. A release can make the next number releasable in the following cycles,
 so a gap filled late releases its held successors one after another.
 
 The due time of a released descriptor is chosen by this table.
@@ -943,7 +956,7 @@ The due time of a released descriptor is chosen by this table.
      - Due time
    * - Payload released at the good end of its first copy, first copy on the
        reference path
-     - *A* + *T* of the first copy, held within *N* - *W* to *N* + *W*
+     - *A* + *T* - *D* of the first copy, held within *N* - *W* to *N* + *W*
    * - Payload of a standby of such a first copy, released at the standby's
        good end
      - The same, from the first copy's *A*
@@ -957,13 +970,53 @@ The due time of a released descriptor is chosen by this table.
    * - AIS
      - *N*
 
-*N* then becomes that due time plus *P*. A constant delay difference between
-the paths therefore never moves the schedule, and an outage on both paths gives
-one AIS every *P* cycles.
+*N* then becomes that due time plus *P*. An outage on both paths therefore
+gives one AIS every *P* cycles. The AIS of a number declared lost at *N* + *P*
+is due at *N*, so it plays at once, and the next number is due at *N* + *P*.
+
+Reference path
+~~~~~~~~~~~~~~
 
 When eight first copies in a row have been kept on the path that is not the
-reference, counted as they are kept, that path becomes the reference path. The
-schedule goes on from where it is.
+reference, counted as they are kept, that path becomes the reference path and
+*D* waits to be measured. The schedule goes on from where it is. The next
+payload released with the due time of the first two rows of the table above
+measures *D* before its due time is chosen:
+
+- *D* is the low 20 bits of (*A* + *T* - *N*) mod 2^24 of its first copy, read
+  as a signed number, and the flag is cleared,
+- its due time *A* + *T* - *D* is then *N*, and later payloads of those rows
+  follow the arrivals on the new reference path less the same offset.
+
+*D* keeps the schedule's offset from the arrivals on the path that started the
+circuit, so a constant delay difference between the paths never moves the
+schedule, at a change of reference path either. Other releases leave *D* and
+the flag as they are. A start or restart sets *D* to 0, and so does clearing
+the enable bit, memory BIST or a core reset, which clear the circuit.
+
+Target delay
+~~~~~~~~~~~~
+
+The schedule stays tied to the arrivals on the path that started or restarted
+the circuit, which may be the slower path. Let *X* be the difference between
+the two paths' mean delays, *J* the peak delay variation of each path (each
+arrival within +/-\ *J* of its path's mean), and *L* the playout latency of
+`Playout order`_ (100 cycles, plus 70 for each packet of another circuit that
+can be due at the same time), all in cycles. Choose the target delay *T* so
+that
+
+- *T* is at least *X* + 2\ *J* + 100, so that a copy on the slower path
+  arrives before its due time when the faster path has failed, and
+- *T* + *X* + 4\ *J* + *L* is at most 8\ *P*, so that a copy on the faster
+  path has played and freed its slot before the copy eight numbers later
+  arrives on the same path, also when the schedule is tied to the slower
+  path.
+
+Both hold only while 2\ *X* + 6\ *J* + 100 + *L* is at most 8\ *P*. For E1
+(8\ *P* = 250,000 cycles, 2 ms) with *J* = 6,250 cycles (+/-50 us) and
+*L* = 3,200 cycles, the paths may differ by up to 104,600 cycles (837 us).
+With a larger difference a copy on the faster path finds its slot busy and is
+dropped as an overflow. Under these rules *D* stays within its 20 bits.
 
 Playout order
 ~~~~~~~~~~~~~
@@ -1064,8 +1117,9 @@ The loop handles the event by the first row of this table that applies.
        no update is sent.
    * - Update, otherwise
      - E\ :sub:`c` is E clamped to -2^(*L* + 12) to 2^(*L* + 12) when *L* is
-       18 or less, else E. *F* = sat32(*F* + floor((E\ :sub:`c` x 16 + R) /
-       2^*G*)), where R is 2^(*G* - 1), or 0 when *G* is 0. Word 0 = Q +
+       18 or less, else E. *F* = sat32(*F* + floor((E\ :sub:`c` x 2^20 + R
+       x 2^*G*) / 2^(*G* + 16))), where R is s with its 16 bits in reverse
+       order (bit 0 of s is bit 15 of R). Word 0 = Q +
        floor(E / 2^*K*), word 1 = {*O*, s}, word 2 = *F*, last stepped is
        cleared, and on the reference path the offset becomes not valid. The
        update is sent with ``fw_circuit`` = t and ``fw_word`` = *F*.
@@ -1079,18 +1133,39 @@ last one used is stale, and a lost or reordered packet does not move the word.
 The offset is measured again by the first second-path event after each update
 on the reference path.
 
-The step threshold tells a phase step from delay variation. Set it well above
-the delay variation that the jitter buffer absorbs. At the reset value it is
-2^17 cycles (1.05 ms, about half the jitter buffer of an E1 circuit). A single
-error beyond it is held and moves neither the phase nor *F*. A second one in a
-row takes a new anchor, so a phase step gives exactly one new anchor and leaves
-*F* as it was. The clamp applies to the frequency update only. When *L* is 18
-or less, one update moves *F* by at most 2^(*L* + 16 - *G*) units, 8 units
-(0.004 ppm of E1) at the reset value. The anchor moves by the unclamped error
-divided by 2^*K*.
+The step threshold tells a phase step from delay variation. A single error
+beyond it is held and moves neither the phase nor *F*. A second one in a row
+takes a new anchor, so a phase step gives exactly one new anchor and leaves *F*
+as it was. A step of the reference path's delay that stays below the
+threshold is followed by the phase correction instead, and moves *F* until the
+loop has followed it. Set *S* to the smallest value for which 2^*S* cycles
+exceeds the peak-to-peak delay variation of the circuits' paths (2J for
++/-J) by at least a quarter. An anchor is a single arrival, up to J off its
+path's mean, so the arrivals after it can lie up to 2J off the prediction
+until the phase correction has centred it. Ordinary delay variation then
+never reaches the threshold, and a delay step beyond it leaves *F* alone. At
+the reset value the threshold is 2^14 cycles (131 us), for the +/-50 us
+(+/-6,250 cycles) of delay variation that the jitter buffer is sized for. A
+step of up to 16,384 cycles moves *F* by up to 6.7 ppm of E1 (3.9 ppm for
+8,100 cycles, 6.7 ppm for 16,300, reference model, no delay variation). A
+larger threshold lets larger steps through: at 2^17 cycles a reroute of
+25,000 cycles moved *F* by 8.4 ppm. A smaller one takes ordinary delay
+variation for steps: at 2^13 cycles and +/-6,250 cycles the loop took up to
+11 new anchors in the first 200 events after its first anchor.
+
+The clamp applies to the frequency update only. When *L* is 18 or less, one
+update moves *F* by at most 2^(*L* + 16 - *G*) units, 8 units (0.004 ppm of
+E1) at the reset value. The anchor moves by the unclamped error divided by
+2^*K*.
+
+The rounding term R dithers the update. It takes each value of its top bits
+equally often over consecutive sequence numbers, so the expected change of
+*F* is exactly E\ :sub:`c` x 16 / 2^*G*, however small. A fixed rounding
+term would leave *F* where it is while it is up to 2^(*G* - *K* - 1) units
+off, 16 ppm of E1 at the reset value.
 
 *ESTEEM-CEM Specification*, section *Clock-recovery loop*, gives the loop's
-results at the reset value of ``LOOP_GAIN`` (G = 22, L = 13, K = 6, S = 17).
+results at the reset value of ``LOOP_GAIN`` (G = 22, L = 13, K = 6, S = 14).
 
 Each event takes these steps, one per cycle.
 
diff --git a/doc/integration.rst b/doc/integration.rst
index 7b90542..ec0064e 100644
--- a/doc/integration.rst
+++ b/doc/integration.rst
@@ -327,24 +327,33 @@ Run memory BIST first if you want it, because it clears ``CONTROL`` and
 leaves the map and loop-state words undefined. Then:
 
 1. Read ``ID`` (0xCE3A0001) and check that ``STATUS`` bit 0 is 1.
-2. Write ``LOOP_GAIN``, ``E1_PERIOD``, ``T1_PERIOD`` and the ``T1_SELECT``
-   bits of your T1 circuits.
-3. For each circuit, write its nominal frequency word to loop-state word 2.
+2. Write 0 to every one of the 256 map entries that no label of yours will
+   use. The map has no reset, so after power-up and after memory BIST its
+   entries hold any value, and an entry left with its valid bit set would
+   dispatch a stray label to one of your circuits as soon as it is enabled.
+3. Write ``LOOP_GAIN``, ``E1_PERIOD``, ``T1_PERIOD`` and the ``T1_SELECT``
+   bits of your T1 circuits. Choose the step threshold in ``LOOP_GAIN`` from
+   your network's delay variation (*ESTEEM-CEM Interface*, section
+   *Clock-recovery loop*).
+4. For each circuit, write its nominal frequency word to loop-state word 2.
    The write is also sent to the framer on the frequency-word bus. The first
    event of the circuit anchors the loop, so words 0, 1 and 3 need no value.
-4. In the owning slice, write ``CIRCUIT_TIMING[c]`` (packet period, allowance)
+5. In the owning slice, write ``CIRCUIT_TIMING[c]`` (packet period, allowance)
    and then ``CIRCUIT_CONFIG[c]`` (target delay, enable bit 31).
-5. Write one map entry for each label that carries the circuit, on each path:
+6. Write one map entry for each label that carries the circuit, on each path:
    bit 31 set, the tag in bits 29 to 24 and label bits 31 to 8 in bits 23 to
    0, at the address given by label bits 7 to 0. Circuit numbers 11 to 15 of
    a slice do not exist, so map no label to their tags.
-6. Write ``CONTROL`` to 0x7 to enable path A, path B and the loop.
+7. Write ``CONTROL`` to 0x7 to enable path A, path B and the loop.
 
 The target delay must cover the delay difference between the paths and their
-jitter. It must also leave the slot free before the same slot number comes
-round again, so target delay plus playout wait stays below eight packet periods
-(2 ms for E1). A circuit is taken out by clearing its map entries or its enable
-bit.
+delay variation on both sides, because the schedule stays tied to the path
+that started the circuit, which may be the slower one. It must also leave the
+slot free before the same slot number comes round again, within eight packet
+periods (2 ms for E1). *ESTEEM-CEM Interface*, section *Target delay*, gives
+both rules: for E1 under +/-50 us of delay variation the paths may differ by
+up to 837 us. A circuit is taken out by clearing its map entries or its
+enable bit.
 
 Memory BIST
 -----------
diff --git a/doc/design_review.rst b/doc/design_review.rst
index 7a2a39b..87510b1 100644
--- a/doc/design_review.rst
+++ b/doc/design_review.rst
@@ -644,6 +644,15 @@ The work on the review above found these, also not fixed:
   compare's write wins over the drop. The merger unlinks its stream, so no
   port shows it, and ``CIRCUIT_STATE`` counts the entry either way. This was
   found by reading the RTL.
+- The reference model does not flag a good end of a reference-path copy
+  that comes while a number held behind a loss waits for the release scan,
+  in the 11 cycles after the loss. The merger then releases the held number
+  at that end, on the schedule, and the ending copy later on the schedule
+  too, where the model takes that copy's due time from its arrival. In a
+  probe of run delays with that copy 300 cycles off the schedule, the
+  patched RTL played it 253 cycles before the model's due time. Run delays'
+  held circuit (circuit 5) keeps that copy on the schedule, where both give
+  the same due time.
 - Seven mutants of the release run's mutant check (record *Release 1.0*)
   survive because no port can show them, and the same seven survive in the
   run of commit 84b7278. They are listed by the sign-off command's numbers.
