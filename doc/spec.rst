ESTEEM-CEM Specification
========================

ESTEEM-CEM is the merger of a protected transport line card chip. Each E1/T1
circuit arrives twice, as a stream of SAToP/CESoPSN packets on two disjoint
paths. The block merges 44 circuits, 11 in each of its four slices. It keeps
the first good copy of every sequence number, drops its twin, fills a number
lost on both paths with AIS, delays
each circuit to a programmed target and plays it out to the TDM framer. A
time-shared clock-recovery loop filters the merged arrival times into one
32-bit frequency word per circuit for the framer's NCOs.

The block is built in IHP SG13G2 at 125 MHz as a strip of four hardened slices
and a top level, with 22 single-port SRAMs, memory BIST and scan. Everything
seen at the ports and registers is given in *ESTEEM-CEM Interface*. This page
gives the design behind it, with its sizes, timing and floorplan.

Levels and units
----------------

The slice ``cem_slice`` is hardened once and placed four times, as ``u_slice0``
to ``u_slice3``. The top ``cem_top`` holds the four slices and the shared logic.

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - Level
     - Unit
     - Job
   * - top
     - ingress (two copies)
     - Registers the path A or B stream, checks the packet length, stamps the
       arrival time
   * - top
     - circuit map
     - Looks the label up in a 256x32 SRAM for both paths and the register
       port, one access per cycle
   * - top
     - dispatch
     - Sends each packet to its slice on a broadcast bus with one valid per
       slice, through the inner slices' feedthroughs to the outer ones
   * - top
     - clock recovery
     - Filters merged arrival times into a frequency word per circuit, state
       in a 256x32 SRAM, one event in at most nine cycles
   * - top
     - egress
     - Grants the slices in turn and drives the egress stream and the
       frequency-word bus
   * - top
     - register port
     - Four-phase handshake on ``clk_reg``, crossing into ``clk_core``,
       decode to top registers, SRAMs and slices
   * - top
     - memory BIST
     - One controller for the two top SRAMs and the sequencer that starts
       every controller and collects pass and fail
   * - slice
     - input
     - Registers the two dispatch streams at the slice edge
   * - slice
     - merger
     - Alignment window in flip-flops, compare and pick, release point,
       playout schedule, in-order release, loss declaration
   * - slice
     - jitter buffer
     - Two 512x64 banks per path, two 32-bit words packed into one 64-bit
       write
   * - slice
     - descriptor ring
     - 256x32 SRAM holding a ring of 16 released descriptors per circuit
   * - slice
     - delay equalizer
     - Plays the earliest due ring head, AIS for a lost number
   * - slice
     - registers and memory BIST
     - Slice registers on the core-clock register bus, one controller for the
       five slice SRAMs
   * - slice
     - feedthrough
     - Buffered wires that carry the outer slice's buses across an inner
       slice, used in slices 1 and 2 only

SRAMs, clock gates and synchronizers sit behind wrappers: ``cem_sram_512x64``,
``cem_sram_256x32``, ``cem_clock_gate`` (around ``sg13g2_slgcp_1``),
``cem_sync`` (two flip-flops) and ``cem_reset_sync``.

The sizing parameter ``CIRCUITS`` is the number of circuits in a slice, 16
planned and 8 to 16 accepted. The memories keep their size for every value.
The circuit tag is six bits, slice number above circuit number. ``CIRCUITS`` is
set from the first synthesis so that a slice comes nearest 22,000 cells while
the outline at 62% utilization stays under 7 mm2. If both cannot hold, the
outline wins.

``CIRCUITS`` is 11. The trial synthesis of the slice gave these counts.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - ``CIRCUITS``
     - Cells
     - Against 22,000
   * - 16
     - 28,035
     - 6,035 over
   * - 12
     - 22,982
     - 982 over
   * - 11
     - 21,443
     - 557 under

At 16 circuits a slice needs about 1,262 um of width at 62% with clock tree
and scan, so the strip would be 5,607.68 um wide and 7.29 mm2, over the 7 mm2
outline. The outline therefore wins, and 11 comes nearest 22,000 cells. The
block merges 44 circuits. Circuit numbers 11 to 15 of each slice are not
built. Their configuration registers read 0, and copies dispatched to them are
dropped by the slice.

Releases 2.0 and 2.1 keep ``CIRCUITS`` at 11, since the chip's 44 circuits
come from release 1.1. The protected-operation fixes added logic to every
circuit, so the planned cells per slice are no longer the plan's 22,000 but
the synthesized figure of release 1.2's run, 23,996. The review's later
fixes (D1 and D4) and the repaired release stage bring the synthesized
slice to 25,010 cells (release run of commit 7c98bfd). The outline follows the
placed cells, not this count (section *RTL freeze and outline*).

Data flow
---------

A packet enters on path A or B, one word per cycle without back-pressure. The
ingress registers the label and sends its low eight bits to the map SRAM as an
address. The control word follows one cycle later and is stamped with the
32-bit cycle count. The map entry gives the circuit tag, and the dispatch
register sends the control word and the 16 payload words to the owning slice.
The label and the stamp stay at the top.

In the slice, the control word is compared with the circuit's eight window
entries and its release point in one cycle. A kept copy's payload is packed into
64-bit words and written to slot ``seq mod 8`` of its own path's jitter buffer.
Its merge event (path, circuit, sequence number) goes back to the top, where
the stamp of that control word is joined to it and the loop takes it from a
queue.

Numbers are released in order as descriptors into the circuit's ring, each with
a due time from the circuit's playout schedule. The equalizer plays the earliest
due ring head, 16 words from the jitter buffer or 16 words of AIS, when the
egress grants the slice. The egress passes the packet to the framer with the
circuit tag.

The register port runs on ``clk_reg``. Its request crosses into ``clk_core``,
where it is decoded to a top register, the map SRAM, the loop SRAM or a slice's
register bus.

Packet format
-------------

A packet is 18 words of 32 bits. Word 0 is the label, word 1 the control word
with the sequence number in bits 15 to 0, and words 2 to 17 the 64-byte
payload. ``tlast`` marks word 17. The map is indexed by label bits 7 to 0, and
its entry holds a valid bit, label bits 31 to 8 to compare and the circuit tag.
*ESTEEM-CEM Interface*, section *Path ingress*, gives the length rules and the
counters.

Merge rules
-----------

Each circuit has a release point, the next number to be released, set by the
first copy kept after the circuit is enabled or restarted. A number behind it
is late and is dropped, whatever the window holds. A number is released only
when one of its copies has ended with the right length, or when the schedule
declares it lost. A copy of a number whose first copy is still streaming is
kept as a standby, so a truncated first copy never hides a good twin. A copy of
a number held in the window behind an earlier one is a twin. Because the first
good copy is released at its end, the slower path's copy usually comes after
the release and is late.

A number released at the good end of a copy kept on the circuit's reference
path, or of a standby of such a copy, is due at that copy's arrival plus the
target delay less its path's offset, held within an allowance of the
schedule. Packets held for an earlier number, packets whose copy came on the
other path and AIS are due on the schedule. Numbers held behind a number
declared lost wait for the release scan, so a copy of the next number that
ends before they are released ends before its turn. It is held too, and due
on the schedule. When the schedule reaches a number with no copy,
that number is declared lost and released as AIS. A copy that still streams
one period after its number's due time is given up and the number is declared
lost too, so a copy cut off in mid-packet, whose last word never comes, cannot
hold the circuit.

The starting path is the path of the first copy of the circuit that ends
good after the start, whichever copy that is, and until then the path of the
copy that started it, so a path that brings only wrong-length copies never
takes the schedule. Its offset is 0. The
reference path passes to the other path after eight first copies in a row
have ended good there, each at its turn, and a good end on the reference path
sets that count to 0. While the starting path is the reference, the circuit's
offset register sums an eighth of each counted copy's difference from the
schedule, and the sum becomes the other path's offset at the change. A change
back to the starting path sets the offset to 0 and measures nothing. A
constant delay difference between the paths therefore never moves the
schedule, and the error of one measured offset, at most twice the delay
variation, never adds to the next. The offset costs 22 flip-flops per circuit
with the starting path and a flag for a start that has not yet ended good,
and the target delay must cover the path difference on both sides and the
offset's error (*ESTEEM-CEM Interface*, section *Target delay*).

A restart, at a number eight or more ahead or after eight late numbers in a
row, is allowed only when the circuit has released nothing since it started,
or after eight numbers in a row have been declared lost. Trouble on one path
alone therefore never restarts a working circuit. The slice flags the event
of every start and restart, and the first event after eight losses, with
``ev_anchor``, and the loop takes a new anchor there.

*ESTEEM-CEM Interface*, section *What the merger does*, states every rule with
its numbers. That section is the reference for the model and the testbench.

Alignment window
~~~~~~~~~~~~~~~~

The plan held the eight newest kept sequence numbers of each circuit in
flip-flops, with their path and state, and compared a new number with all
eight. The window as built stores no sequence number. It holds, for each
circuit, one entry per slot (number mod 8), and each entry holds the state of
the copy on each path (none, streaming, ended good, ended bad) in 4 bits.

The two are equivalent under the release-point rule. A number is kept only
when its distance from the release point *r* is 0 to 7, because a late or
far-ahead number is dropped or restarts the circuit, and a start or restart
empties the window and sets *r* to the new number. A number leaves the window
when it is released, which is also when *r* passes it. Every number in the
window therefore lies in *r* to *r* + 7, no two share a slot, and the number
of slot k is *r* + ((k - *r*) mod 8). The compare becomes one 16-bit distance
from *r* and a read of slot *n* mod 8, which still fits one cycle with the
release point and all eight entries at hand.

The plan's entries took 20 bits each, 160 flip-flops per circuit and 2,560 at
16 circuits. The slot entries take 32 per circuit, 352 at 11 circuits instead
of 1,760.

Model checking
~~~~~~~~~~~~~~

The ordering and duplicate rules are the block's main job, so they are checked
in two Murphi models (``make model``) at the smallest size at which requests
collide. One model covers the messages on the two paths, with loss, delay,
truncation and duplicates. The other steps the compare, pick and release
pipeline cycle by cycle with its window and rings. They check that every
number plays once, in order, with the right content, and that no state
deadlocks. Each counterexample becomes a testbench case.

Both models pass at sizes cut down from the design's, with a window of four, a
sequence space of 16 and a restart guard of two. One ``make model`` run
explored 7,165,400 states of the message model and 1,648,815 of the pipeline
model. Against the rules as first written they gave ten counterexamples, and
the rules that these led to are among those of *ESTEEM-CEM Interface*, section
*What the merger does*. The models' notes, *Merge rule models*, give the sizes
and results (section *Sizes and results*), what each model leaves out
(sections *Message model* and *Pipeline model*), and every counterexample with
the rule that it led to (section *Counterexamples and rules*).

Pipeline and latency
--------------------

The merge latency is counted from the cycle the control word stands in the top
ingress register to the cycle its event is written into the loop's input queue.

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - Cycle
     - Where
     - What
   * - 0
     - top, center
     - Control word in the ingress register and stamped, label one cycle
       earlier
   * - 1
     - top, center
     - Map SRAM access, its address registered in cycle 0 from the label
   * - 2
     - top, center
     - Map read data registered, control word delayed to meet it
   * - 3
     - top, center
     - Dispatch register drives the inner slices, and the outer slices
       through the inner slices' feedthroughs
   * - 4
     - slice
     - Input register, window compare and pick
   * - 5
     - slice
     - Window updated, event register drives ``ev_*``
   * - 6
     - top, center
     - Event capture register, four-to-one arbiter, stamp joined
   * - 7
     - top, center
     - Loop input queue written

That is seven cycles against the limit of nine, and the unit simulation of the
top measured seven for path A and for path B alone. When the labels of both
paths arrive in one cycle, path B's lookup takes the next map cycle and its
packet runs one cycle later, eight cycles in all. Path B then stays a cycle
late until its next cycle without a word, so that its control words keep their
spacing, and a run of short packets can take path B's latency to nine. When the control words of
both paths reach one slice in one cycle, path B's is compared a cycle later,
and its event comes a cycle later too. Each slice's event waits in its own
capture register, and a round-robin arbiter moves one capture register into
the loop's queue per cycle, so events of several slices in one cycle wait
there. Because the dispatch brings each path's control words at least two
cycles apart, a capture register has always moved on when its slice raises the
next event, and no event is lost there. The reference model follows the
capture registers and the loop's queue cycle by cycle, and stops with an error
if a run breaks this. No stage may be added on the run to the far slices.

Every bus between the levels is registered on both sides. The longest run, from
the center to the input register of slice 0 or 3, is about 1.6 mm. No time
stamp travels on the dispatch bus. The top keeps the stamps of the control
words in flight on each path in a queue of five. It joins each event to the
oldest stamp of the same slice, circuit and number dispatched three to five
cycles earlier, so the queue stays right when short, malformed packets bring
control words two cycles apart. If none matches, which legal traffic never
causes, the event takes the stamp that the normal latency gives. The slice
times playout on its own cycle counter, which counts the same cycles as the
top's stamp counter. It takes a copy's arrival from that counter in the
compare cycle, four cycles after the stamp when nothing has waited.

Clock-recovery loop
-------------------

The loop is a phase-tracking loop, time-shared over all circuit tags. For each
event it predicts the arrival from the tag's anchor, the sequence distance D
from the anchor, the packet period and the frequency word *F*. It then moves
the anchor to the event, from the prediction toward the arrival by a fraction
2^-K of the phase error, and adds a fraction 2^-G of the error to *F*. The
anchor follows every used event, so the prediction depends on *F* and the loop
settles. An event whose number is not newer than the anchor's is stale, so a
lost or reordered packet does not move the word. *ESTEEM-CEM Interface*,
section *Clock-recovery loop*, gives the arithmetic bit for bit.

The design choices are these.

- The anchor time is kept in units of 2^-12 cycle. The anchor moves by
  E / 2^K and by D x *F* / 16 per event, and whole cycles would round away
  the fractions that *F* is built from. Word 0 therefore holds the cycle count
  modulo 2^20, and the error is read as a signed 32-bit value, which is right
  while the true phase error stays within 2^19 cycles (4.2 ms). A long gap
  between events does no harm, because the prediction and the arrival wrap
  alike.
- *F* is a signed offset in units of 2^-16 cycle per packet period. A phase
  error of E cycles moves it by E / 2^G cycle per period, rounded with a
  dither. Rounding matters at the reset gain (G = 22), where one unit stands
  for 64 cycles of error. Truncation would bias every update by half a unit,
  the loop would hold a steady phase error of 32 cycles to cancel it, and the
  phase correction would turn that into a frequency error of 32 / 2^K cycle
  per period (16 ppm of E1). Rounding to the nearest unit, as first built,
  removes the bias but leaves a dead zone of the same size: while *F* is up
  to 16 ppm off, the phase correction keeps the error below half a unit and
  *F* never moves. From a word of 0 with the far end at +10 ppm and +/-8
  cycles of delay variation the word stayed 10 ppm off for good, a frame slip
  about every 12 s.
- The dither is the low 16 bits of a 17-bit LFSR (x^17 + x^3 + 1), taken as
  16 fraction bits below the update and added before the fraction is dropped
  (*ESTEEM-CEM Interface*, section *Clock-recovery loop*). One LFSR serves
  every tag. It steps once per update, not per cycle, so each word depends
  only on the updates before it and the reference model predicts the words
  bit for bit, whatever cycles register accesses take. The dither was first
  the event's sequence number with its bits reversed. That is even over
  consecutive numbers, but when numbers are lost in a regular pattern its top
  bits miss values: with every other number lost on both paths, or every
  fourth event dropped at a full queue, the word stayed up to 8.1 ppm off a
  far end at +10 ppm. The LFSR's period, 2^17 - 1, is prime, so a tag that
  takes every k-th update of the loop still sees every state over k periods.
  Over a period each 16-bit value comes twice and 0 once, so the update
  rounds up with a probability within 2^-16 of the exact fraction, and the
  mean update is exact to that amount. A remainder carried per tag would
  need another word of loop state and two more SRAM accesses per event,
  beyond the nine steps. The LFSR costs 17 flip-flops.
- The four fields of ``LOOP_GAIN`` are taken together in step 6 of each
  event. Step 6 uses the clamp, the phase gain and the step threshold, and
  keeps the gain shift G for step 7. G was first read in step 7, so a write
  landing there scaled an error clamped by the old table with the new gain,
  and one update moved the word by up to 512 units, where either table alone
  allows 128.
- The gains are small because the delay variation of the packet network goes
  straight into the phase error. The frequency word's noise falls with the
  product of the two gains, 2^-(G + K), and its settling time grows with
  their ratio, 2^(G - K) events. The reset values G = 22 and K = 6 keep the
  word within 5 ppm of the far end under +/-50 us of delay variation and
  settle in about 40 s of E1 packets. In the loop as first built, with G = 8
  and the anchor moved by half the error, +/-4 us of delay variation moved
  the word by hundreds of ppm.
- The second path is measured against its own offset, in units of 8 cycles
  in 16 signed bits, which covers a path difference of 2.1 ms. The offset is
  measured again after every update on the reference path, because that update
  moves the anchor. While the reference path delivers, an event of the other
  path therefore only measures the offset and never moves *F*. When the
  reference path fails, the first event of the other path measures the offset
  and the following ones move *F*.
- A phase step is told from delay variation by its own threshold, 2^S cycles,
  just above the peak-to-peak delay variation that the specification allows
  at the reset value (S = 14, 131 us against +/-50 us). A delay step below
  the threshold is followed by the phase correction and moves *F* until
  followed, so the threshold must be no larger than the delay variation
  needs. It was first set from the jitter buffer's size (S = 17, 1.05 ms),
  and a reroute of the reference path by 25,000 cycles then moved *F* by
  8.4 ppm. It cannot be set from the one-way variation (S = 13) either,
  because an anchor is a single arrival: the errors after it reach twice the
  variation, and at +/-6,250 cycles the loop then took up to 11 new anchors
  in its first 200 events. The first error beyond it is held: the anchor moves along its prediction and *F* stays.
  A second one in a row means that the phase has really stepped, for example
  after a far-end restart whose ``ev_anchor`` was lost at a full queue. The
  loop then takes a new anchor and keeps *F*, instead of slewing for thousands
  of packets. A single outlier therefore moves nothing.
- The error in the frequency update is clamped to 2^L cycles, so one outlier
  below the step threshold moves *F* by at most 2^(L + 16 - G) units, 128
  units (0.0625 ppm of E1) at the reset value. The phase correction takes the
  unclamped error. The loop as first built also used the clamp to detect a
  phase step, and took a new anchor after two clamped errors in a row. Under
  ordinary delay variation beyond the clamp that happened every few packets,
  each time after a clamped update had stepped *F*, and nothing pulled the
  word back.

Each event takes nine cycles on the loop SRAM (three reads, three free steps
for register accesses to other tags, three writes), so the loop takes one
event every nine cycles, ten when a register access to the next event's own
tag waits.

The loop's queue holds four events. Legal 18-word packets bring at most one
event per path every 18 cycles, which is the loop's rate, so the queue fills
only under runs of short packets. An event that finds it full is dropped, and
``EVENT_DROPS`` counts it, up to 65,535, so that you can see when the
frequency words missed events. The testbench's ``registers`` run sends twenty
first copies one cycle apart and checks that the loop takes six and that the
other fourteen are counted.

The loop's unit simulation (``tests/test_clock_recovery.py``) runs the loop's
RTL alone, one event every nine cycles, with the stamps of a far end at +50 ppm
on an E1 period of 31,250 cycles, at the reset value of ``LOOP_GAIN``. Each
packet is delayed by a uniform random amount. The RTL must give the reference
model's frequency words exactly, and each case bounds the RTL's own words. The
bound on the word's error is 5 ppm under +/-50 us of delay variation, a tenth
of the E1 tolerance of +/-50 ppm, and 1 ppm under +/-4 us or less. The word's
error adds to the far end's own offset at the framer's output, so a far end at
the edge of the E1 tolerance must not be pushed noticeably beyond it.

The figures below come from the unit simulation of the loop's RTL with the
LFSR dither and the step threshold of 2^14 cycles (``python3 -m pytest
tests/test_clock_recovery.py``), which gave the reference model's words in
every case. The packet from which a bound holds, and the spread over other
seeds, are the reference model's for the same events. The RTL of release 1.1
missed the bounds of the far end at +10 ppm and of both two-path cases, and
the dither taken from the sequence numbers missed the bound in four of the
cases with numbers missing.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Result
   * - Delay variation +/-500 cycles (+/-4 us), 40,000 packets, from the far
       end's word
     - Within 0.24 ppm of the far end
   * - Delay variation +/-6,250 cycles (+/-50 us), 40,000 packets, from the
       far end's word
     - Within 0.90 ppm
   * - Delay variation +/-6,250 cycles, 240,000 packets, from a word of 0
     - Within 2.9 ppm from packet 200,000 on, and within 5 ppm from packet
       159,675 (40 s of E1). Under +/-500 cycles the model stays within 1 ppm
       from packet 260,086 on.
   * - Phase step of +200,000 cycles after 3,000 packets, +/-500 cycles of
       delay variation
     - One held event, then one new anchor. *F* is unchanged by both and
       stays within 0.30 ppm of the far end.
   * - The first update table (G = 8, L = 8, anchor by half the error, no
       step threshold), +/-500 cycles, 5,000 packets
     - 299 ppm off the far end, so the bound fails as it must
   * - Far end at +10 ppm, from a word of 0, no delay variation beyond the
       rounding of the stamps, 240,000 packets
     - Within 1 ppm from packet 149,669 on and within 0.46 ppm from 200,000
       on. The released rounding left the word at 0, 10 ppm off.
   * - The same with +/-8 cycles of delay variation
     - Within 1 ppm from packet 149,429 on and within 0.47 ppm from 200,000
       on. The released rounding left the word 10 ppm off.
   * - Far end at +10 ppm from a word of 0, +/-8 cycles, every other number
       lost on both paths (even numbers kept, then odd), 480,000 packets
     - From packet 200,000 on within 0.49 ppm (even) and 0.51 ppm (odd). The
       dither taken from the numbers left the word 1.47 and 7.0 ppm off.
   * - The same with odd numbers kept and no delay variation, 240,000
       packets
     - Within 0.50 ppm. The dither taken from the numbers left it 8.09 ppm
       off.
   * - The same under +/-8 cycles with every fourth event dropped, or a
       quarter of the events dropped at random, 240,000 packets
     - Within 0.46 and 0.48 ppm. The dither taken from the numbers left the
       word 5.08 ppm off with every fourth event dropped and 0.46 ppm off
       with random drops.
   * - Two paths, B 40,000 cycles behind A. A fails at packet 4,000 and
       returns at 8,000 with 25,000 cycles more delay, +/-500 cycles of delay
       variation, 12,000 packets, from the far end's word
     - Within 0.07 ppm. The released threshold of 2^17 cycles let the
       return through as a delay change, 8.5 ppm off.
   * - The same with +/-6,250 cycles of delay variation
     - Within 1.32 ppm (2.1 to 4.2 ppm for the model's seeds 1 to 8 of the
       same case). The released threshold gave 9.0 ppm.
   * - ``LOOP_GAIN`` written between the reset table and a faster one with
       the same clamp of 128 units (0x0E050B14), in each step of an event
       that carries a packet 8,000 cycles off, +/-500 cycles
     - No update moves the word by more than 128 units, and a write in step
       7 is used from the next event, as in the model. Reading G in step 7
       moved the word by up to 512 units there.

The testbench's ``delays`` run adds a circuit at the reset value of
``LOOP_GAIN`` with +/-6,250 cycles of delay variation and a far end at
+50 ppm, on a loop period of 12,600 cycles, the shortest that keeps the
copies in order. Because the loop's arithmetic in cycles does not depend on
the period, 5 ppm of that period is a tighter bound than 5 ppm of E1. Its 29
updates stay within 342 units of the far end's word against a bound of 4,129
(reference model), and the run reads the word at the end against that bound.

The reset value does not cover every case. A delay step below the step
threshold moves *F* until the loop has followed it, by up to 3 ppm for a step
of 6,250 cycles and 6.7 ppm for 16,300 (reference model, no delay variation).
An offset taken on the second path under delay variation is a single sample,
so when the reference path fails the phase steps by that sample's error and
moves *F* in the same way. A new anchor taken after a phase step is a single
sample as well.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 16 27 9 26 22

   * - Memory
     - SRAM
     - Count
     - Address
     - Access
   * - jitter buffer
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 4 per slice
     - Bank = slot bit 0, address = circuit, slot bits 2 and 1, word pair
     - One 64-bit write every other cycle, playout reads in the free cycles
   * - descriptor ring
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - 1 per slice
     - Circuit, ring index
     - One write per release, one read per playout
   * - circuit map
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - 1 at top
     - Label bits 7 to 0
     - Lookups first, a register access that has waited four cycles takes
       the next cycle
   * - clock-recovery state
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - 1 at top
     - Tag, word
     - At most six accesses per event

Jitter buffer
~~~~~~~~~~~~~

Each path has eight slots of 64 bytes per circuit, 512 bytes, which is 2 ms of
E1 at 256 bytes per millisecond (2.65 ms of T1). Slot bit 0 picks the bank, so
consecutive numbers alternate between a path's two banks. The nine address
bits are the circuit (4), slot bits 2 and 1 (2) and the word pair (3), so a
bank holds 16 circuits x 4 slots x 8 words = 512 words. With 11 circuits a
bank uses 352 of them.

A path brings at most one 32-bit word per cycle, and the slice packs two into
one 64-bit write. A path therefore writes at most every other cycle, and only
into the bank of the packet that is arriving. A standby copy writes its own
path's bank. Playout needs one 64-bit read for every two egress words, so one
read every other cycle, all from the bank of the packet being played. A bank
written at the full rate has exactly one free cycle in two, and the playout
reads take those cycles. Reads and writes never compete for a cycle.

Descriptor ring
~~~~~~~~~~~~~~~

The ring SRAM holds 16 descriptors for each of 16 circuits. A descriptor names
its slot (path and slot number) or AIS, and its due time. The head of every
ring and its due time are in flip-flops, so the equalizer compares all heads in
one cycle without reading the SRAM. A write comes with each release. A gap
filled late can release up to eight numbers in consecutive cycles. A read comes
at most once per 16-cycle playout, to refill a head. The SRAM is single-port,
so releases pause for three cycles at each head fetch, and four when a release
write holds the fetch. A release at a good end waits then, up to 7 cycles with
the other waits of *ESTEEM-CEM Interface*, section *Release and due time*, and
the number waits in the window meanwhile. The release scan gives way to the
same cycles, which sets its bound of 19 cycles there. A circuit's ring keeps at most 15 descriptors, its head
included, and its releases wait while it is full.

Circuit map
~~~~~~~~~~~

Each label makes one lookup, so a path of legal 18-word packets makes one
lookup per 18 cycles, and both paths make at most two lookups in any four
cycles. A register access that has waited four cycles therefore always finds a
free cycle and never displaces a lookup. Short packets can keep the map busy in
every cycle, and the register access then displaces a lookup after four cycles,
so every register access finishes in a bounded time.

Clock-recovery state
~~~~~~~~~~~~~~~~~~~~

Four words per circuit tag hold the anchor time, the second path's offset
with the anchor sequence number, the frequency word and a spare word. Every
event reads words 1, 2 and 0 in steps 0 to 2 and writes what it changes in
steps 6 to 8, so it needs at most six accesses.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Event
     - Reads
     - Writes
   * - Anchor, also after two phase steps in a row
     - 1, 2, 0
     - 1, 0
   * - Stale
     - 1, 2, 0
     - none
   * - Offset taken
     - 1, 2, 0
     - 1, 0
   * - Phase step held
     - 1, 2, 0
     - 1, 0
   * - Update
     - 1, 2, 0
     - 1, 0, 2

Steps 3 to 5 are free for register accesses to other tags, and an access to
the event's own tag waits until the event ends. Legal packets give at most two
events per 18 cycles, so the loop, at one event in nine cycles, keeps up. At
that rate it is fully loaded, and each register access that waits for the
next event's own tag delays that event by a cycle. The queue of four absorbs a
few such delays. A long run of loop-state accesses under full traffic on both
paths can still fill the queue, and an event that finds it full is dropped and
counted in ``EVENT_DROPS`` (see `Clock-recovery loop`_).

SRAM pins
~~~~~~~~~

Every functional SRAM input is driven straight from a flip-flop in the wrapper,
with buffers only, and ``A_DOUT`` feeds only the read-data register beside the
pins. A read presented to a wrapper in cycle t is in its ``dout`` in cycle
t + 3. ``A_DLY`` is tied to 1 and the bit masks to all ones. ``A_CLK`` and
``A_BIST_CLK`` are both on the core clock. The BIST controllers drive only the
``A_BIST_*`` pins and compare the read-data registers' outputs, so the
functional pins carry no test logic and no timing exception.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 15 35 25 25

   * - Clock
     - Period
     - Setup uncertainty
     - Hold uncertainty
   * - ``clk_core``
     - 8 ns (func, mbist), 40 ns (shift)
     - 240 ps
     - 50 ps
   * - ``clk_reg``
     - 20 ns (func, mbist), 40 ns (shift)
     - 600 ps
     - 50 ps

The clocks are asynchronous to each other. The slices run on ``clk_core``
alone, so the only crossing is in the register port. Its request and busy
levels cross through ``cem_sync``, and so does the core reset port into its
register side. In ``test_mode`` that copy of the core reset is held high. Address, data and direction cross without a
synchronizer, because the handshake holds them steady for at least two cycles
of the receiving clock before the synchronized level that uses them arrives.
The constraints bound the delay of these buses and give the reason.

Clock gates are ``cem_clock_gate`` cells, whose test enable is ``scan_en``.

Resets
------

Each clock domain has its own active-low reset, ``rst_core_n`` and
``rst_reg_n``. The top has a ``cem_reset_sync`` for each clock, and each slice
its own for ``clk_core``. The synchronizer takes
both edges of the port through two flip-flops. Its output ``rst_mem_n`` drives
only the SRAM enable flip-flops in the wrappers, functional and BIST. Its output
``rst_n`` drives every other flip-flop and follows ``rst_mem_n`` two cycles
later. On assertion the SRAM enables therefore clear at the second edge after
the port falls and everything else at the fourth, and release follows the same
order.

The assertion is synchronized, and the enables lead, for two reasons.

- An asynchronous assertion could drop ``A_MEN``, ``A_WEN`` or ``A_REN``
  inside the SRAM's setup or hold window and corrupt the word being accessed,
  or the map that software expects to survive a core reset. A synchronized
  assertion changes the enables just after a clock edge, like any other
  register output, so the functional pins keep their ordinary timing checks.
- For two cycles the enables are low while the logic that drives address,
  data and BIST pins still runs. When that logic then resets, its outputs may
  change, but they meet a memory that is already idle.

In ``test_mode`` both outputs follow the port, so that scan controls every
reset.

The core reset must stay low for at least 16 ``clk_core`` cycles. Four are
needed to reach every flip-flop, and the reset then clears the core's busy
level, also that of an access answered just before. The register side
acknowledges nothing from the second ``clk_reg`` edge after the port falls
until it sees the port high again, and by then it must see the busy level
low through its own two-flop synchronizer, which takes up to three
``clk_reg`` cycles after the fourth edge (60 ns, 7.5 core cycles). Sixteen
cycles cover both with margin. The register reset must stay low for at least 8 ``clk_reg`` cycles,
four to reach every flip-flop and four of margin. The register side's only
handshake partner is the core side, which finishes on its own. Both clocks
must run during either reset.

No port takes a transfer while the logic behind it is in reset. The ingress
waits four cycles after the core logic leaves reset, so that every slice, whose
synchronizer sees the same port, is out of reset before the first dispatch.
Each path then waits for an idle cycle or a word with ``tlast``, so that it
never takes the middle of a packet as a label. The register port's core side
waits for the same four cycles. The effects of each reset alone and together
are in *ESTEEM-CEM Interface*, section *Resets*.

The wrappers reset the flip-flop that drives ``A_BIST_EN`` with ``rst_n``, and
every SRAM enable flip-flop with ``rst_mem_n``. A core reset during memory BIST
therefore drops the enables first and ``A_BIST_EN`` two cycles later, so the
rule of two idle cycles before ``A_BIST_EN`` changes holds for a reset too.
The enables stay low for the rest of the reset. The SRAM contents are then
undefined, as they are after any BIST run, and are written again.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 12 22 30 36

   * - Mode
     - Clocks
     - Case analysis
     - Timed
   * - func
     - 8 ns and 20 ns
     - ``scan_en`` = 0, ``test_mode`` = 0
     - Every functional and memory BIST port and path
   * - mbist
     - 8 ns and 20 ns
     - ``scan_en`` = 0, ``test_mode`` = 0
     - As func, with the BIST paths to and from every SRAM at speed
   * - shift
     - both 40 ns
     - ``scan_en`` = 1, ``test_mode`` = 1
     - Scan chains and scan ports, resets from their ports

func and mbist time the same logic. mbist is a mode of its own so that the BIST
paths are reported and signed off at speed, and its activity is the first BIST
phase's, which sets the IR-drop and electromigration case.

Memory BIST
-----------

Each controller runs March C- with a solid (00) and a checkerboard (01)
background. The elements are up(w0), up(r0, w1), up(r1, w0), down(r0, w1),
down(r1, w0) and up(r0), ten operations a word for each background, 20 in all.
Each operation takes one cycle, and every memory of a controller runs in
parallel. A 256x32 SRAM is enabled and compared only at addresses below 256.
The cycle counts below were measured in RTL simulation of the controllers and
the sequencer.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Step
     - Cycles
     - Derivation
   * - Slice controller, five SRAMs in parallel, start to done
     - 10,252
     - 20 x 512 = 10,240, plus 12 cycles of overhead
   * - Top controller, two SRAMs, start to done
     - 5,132
     - 20 x 256 = 5,120, plus 12
   * - ``mbist_start`` rising to the start of phase 2
     - 10,263
     - Hold, a four-cycle lead and phase 1 (top and slices 0 and 1), which
       the slices set
   * - ``mbist_start`` rising to ``mbist_done``
     - 20,520
     - Phase 2 (slices 2 and 3) and the result, against the limit of 30,000
   * - A whole run, then a run with one controller that never ends, in the
       sequencer's own testbench
     - 20,517 and 24,578
     - The time-out ends a run 4,061 cycles after a whole run would have
       ended, counted alike

The sequencer runs the phases one after the other, so that at most twelve SRAMs
are enabled in a cycle, as the simulation confirmed. At the datasheets' typical
power (91.42 uW/MHz for the 512x64, 37.73 uW/MHz for the 256x32) a 512x64 takes
about 11.4 mW at 125 MHz and a 256x32 about 4.7 mW. Phase 1, with eight 512x64
and four 256x32, draws about 110 mW of SRAM power, against about 22 mW in the
heaviest traffic. All 22 at once would draw about 210 mW. Memory BIST, not
traffic, therefore sets the static IR-drop and electromigration case.

Memory BIST is destructive and starts from a quiet block. ``mbist_start`` first
holds the ingress, the slices and the loop, and the functional enables go low.
The hold rises four cycles before the first controllers start and falls after
``mbist_done``.
``A_BIST_EN`` changes only after two cycles with both enables low, and they stay
low for two cycles after it changes. The SRAM datasheet asks for one cycle, and
its Liberty view has no check on ``A_BIST_EN``, so the rule is kept by design
and by test. Leaving memory BIST clears the functional state. The map and
loop-state contents must be written again. Each SRAM's result can be read over
the register port.

The sequencer also counts the cycles of a run, so that a controller that never
ends cannot leave the chip's test controller waiting. When the count reaches
24,576 before every controller has ended, the run ends with ``mbist_done``
high, ``mbist_pass`` low and ``STATUS`` bit 4 high. The count takes 15
flip-flops, and the limit is its two top bits. It lies about 4,060 cycles
above a whole run, as the last row of the table shows, so a time-out reaches
the ports well within the 30,000 cycles. After a time-out the hold stays on,
because the controller that did not end may still drive its SRAMs. A core
reset or a later run that ends releases it.

Scan
----

There are 20 chains of at most 1,250 flip-flops.

.. list-table::
   :header-rows: 1
   :widths: 20 30 20 30

   * - Chains
     - Owner
     - Clock
     - Flip-flop cap
   * - 4n to 4n+3
     - slice n
     - ``clk_core``
     - 5,000 per slice
   * - 16 to 18
     - top
     - ``clk_core``
     - 3,750
   * - 19
     - top
     - ``clk_reg``
     - 1,250

Flip-flops are swapped for scan flip-flops after the floorplan and stitched by
location after global placement. No chain mixes clocks, and none ends on a
synchronizer's first stage. Clock gates take ``scan_en`` on their test enable.
In ``test_mode`` the reset synchronizers pass their ports straight through.

Floorplan
---------

The strip is 5,320.32 um by 1,300.32 um (6.918 mm2). Its height, 344 rows of
3.78 um, is set by the uplink packet block to the north and the TDM framer to
the south, so only widths move when the area changes. Every x position and
width is a whole number of 0.48 um sites, and every y position and height a
whole number of rows. The vertical routing layers (Metal2, Metal4) have a
0.48 um pitch and the horizontal ones a 0.42 um pitch, nine tracks to a row, so
a slice and its mirrored copy keep the top's track grid.

Every width follows from what the region holds. The slices take 62% of
their rows, and the top's logic stands in the center. The columns and
channels hold only the ties of the outer slices' unused feedthrough inputs,
the antenna diodes of the slice pins that face them, and wires.

.. list-table::
   :header-rows: 1
   :widths: 14 24 22 40

   * - Region
     - x (um)
     - y (um)
     - Holds
   * - west column
     - 0 to 40.32 (84 sites)
     - 0 to 1,262.52
     - Ties of slice 0's unused feedthrough inputs on rows beside its tied
       pins (336 to 642 um); the west pins' input port buffers on rows from
       1,225 um up through the band; elsewhere, wires only
   * - north band
     - 0 to 5,320.32
     - 1,262.52 to 1,300.32 (10 rows)
     - Clock trunk, resets, scan, memory BIST start and done, register port
       run to the center. Rows only over the columns, channels and center,
       for port buffers and the long wires' repeaters; over the slices the
       band is wiring alone.
   * - slice 0
     - 40.32 to 1,218.72
     - 0 to 1,262.52 (334 rows)
     - Orientation R0, logic column east
   * - channel
     - 1,218.72 to 1,234.08 (32 sites)
     - 0 to 1,262.52
     - Ties and antenna diodes beside the facing slices' pins up to
       1,225 um; above, with the band's rows, the long runs' cells and
       repair's buffers beside the slice pins
   * - slice 1
     - 1,234.08 to 2,412.48
     - 0 to 1,262.52
     - Orientation R0, logic column east, feedthroughs of slice 0
   * - center
     - 2,412.48 to 2,938.08 (1,095 sites)
     - 0 to 1,262.52
     - Ingress, dispatch and map SRAM (north, pins down), loop, register
       port and decode, top memory BIST, loop SRAM and egress (south, pins
       up)
   * - slice 2
     - 2,938.08 to 4,116.48
     - 0 to 1,262.52
     - Orientation MY, logic column west, feedthroughs of slice 3
   * - channel
     - 4,116.48 to 4,131.84 (32 sites)
     - 0 to 1,262.52
     - Ties and antenna diodes beside the facing slices' pins up to
       1,225 um; above, with the band's rows, the long runs' cells and
       repair's buffers beside the slice pins
   * - slice 3
     - 4,131.84 to 5,310.24
     - 0 to 1,262.52
     - Orientation MY, logic column west
   * - east column
     - 5,310.24 to 5,320.32 (21 sites)
     - 0 to 1,262.52
     - Ties of slice 3's unused feedthrough inputs up to 1,225 um

A slice is 2,455 sites by 334 rows (1,178.40 um by 1,262.52 um). Ingress pins
sit on the north edge of the center, egress and frequency-word pins on its
south edge, and the register, memory BIST and scan pins on the west edge from
1,225 um up, under and beside the north band, where their wires turn east.

The widths are derived as follows.

- Channel, 32 sites. The buses between neighbouring slices need no width:
  each of their 221 nets joins two pins at the same height, on straight
  Metal5. A slice's inner edge holds up to six input pins in one row (ties
  or diodes, 1.92 um and 1.44 um) and the facing outer edge up to three
  (diodes), 11.5 um of cells at most, so the channel's rows are 24 sites
  (11.52 um) between two tie gaps of 4 sites (1.92 um). A pair of TopMetal1
  straps at the least spacing (6.08 um) in the middle of the rows feeds
  them from both nets.
- East column, 21 sites. Slice 3's 94 unused feedthrough inputs, up to three
  in a row, take 5.8 um of ties; the rows are 17 sites wide beside a tie gap
  of 4 sites, enough for the ties and the strap pair.
- West column, 84 sites. It holds slice 0's 94 ties, up to three in a row, on
  rows beside slice 0's tied pins, and the west pins' port buffers on rows
  from 1,225 um up through the band, beside the pins, which stand from
  1,225 um up. The ties' rows span the tied pins (342.7 to 633.8 um) and two
  rows more at each end, and are 48 sites wide beside the tie gap. The ties
  need 12 of them. With rows of 12 sites the top's rows held 63.2% of its
  cells placed, over the window, so the rows keep the width that leaves the
  top at the 62% that sized the outline. Rows over the whole column up to
  945 um, as before, held only 4% of cells and left the top at 59.4%. The
  register port's logic stands in the center: placed beside the west pins it
  overflowed the column's upright tracks in global routing at 90 sites,
  because its pins, its registers and the way up to the band then share
  them. Some 125 nets run from the west pins into the band. Of their port
  buffers, the 66 inputs' (sg13g2_buf_4, 8 sites, to drive 2.4 mm of band
  wire) and the 16 of slice scan outputs (4 sites) stand beside the pins, and
  the top's own 41 outputs' beside their drivers in the center. That is
  about 590 sites, more than the band's 560 over a 60-site column: there the
  legalizer had moved the overflow 2.3 mm into the center, where a
  sg13g2_buf_1 then drove the whole run. At 60 sites, with rows from
  1,225 um up, global routing overflowed 10 gcell edges by up to 4 upright
  tracks at the band's foot, where the buffers below the band climb to it
  past the rails' via stacks of the column's TopMetal1 pair; at 84 sites
  (24 more Metal2 and Metal4 tracks) it left 2 edges in the center, by one
  track, and the port rows held 65% of their sites after placement, with
  the long runs' drivers of the register port. The rows below 1,225 um
  outside the ties' span are left out, so that their via stacks don't narrow
  the column's tracks.
- Center, 1,095 sites, the rest of the strip. Its rows beside the two SRAMs
  hold the top's cells at about 69% before the clock tree, as dense as
  global routing allows: a center of 1,044 sites overflowed at the SRAMs'
  mouths. The map SRAM leaves four fifths of the spare width on its west,
  where the wires up to the band gather: centered, the north west corner
  overflowed by 7 gcell edges.
- Strip. With the slices at 2,455 sites, the strip of 11,084 sites
  (5,320.32 um, 6,918,119 um2) is the outline goal's largest, and the top's
  rows then hold its placed cells at the utilization given in *RTL freeze
  and outline*.

The long runs across the slices are driven deliberately, since the band
has no rows over a slice for repair's buffers. The west inputs' port buffers
stand beside their pins, the top's outputs' beside their drivers. A run to
loads more than 0.7 mm from its driver is driven at its start by its own
buffer or inverter sized up (to 8, or 4 in the west column's port rows) or
by a new sg13g2_buf_8 beside its driver, and a run longer than 2.47 mm, from
the west pins to slices 2 and 3, gets a repeater at the center's nearer
edge. The runs are found on the legalized placement, their cells are kept from
later repair, and global placement keeps the port rows and the channels'
and the east column's rows from 1,225 um up free (``flow/top/band.tcl``).
The far slice pins of the nets with more than eight loads (scan enable,
test mode, the resets) get runs of their own, and repair at the top uses
no cell wider than a channel's 24-site rows.

The top routes no signal over a slice below TopMetal1: the slices are
blocked on Metal1 to Metal5 but for a strip as deep as their pins. The wide
buses of the outer slices therefore cross the inner slices in their
feedthroughs, on Metal5 over the SRAM column. Only the narrow clock, reset,
test and register-port wiring uses the north band.

Slice
~~~~~

The SRAMs form a column on the slice's outer side, 4.80 um from its outer
edge, each with its pins facing a logic channel. In the IHP SRAMs the pins are
on the bottom edge in R0, so R0 faces its pins down and MX up. Heights are
counted from the slice's south edge, and each SRAM's origin sits on a row
boundary and on the site grid. The slice is 1,178.40 um by 1,262.52 um.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - y (um)
     - Orientation
     - Holds
   * - 1,058.40 to 1,249.74
     - R0
     - Bank A0, pins down
   * - 958.68 to 1,058.40
     -
     - Path A channel, a fence for the wrapper registers of A0 and A1
   * - 767.34 to 958.68
     - MX
     - Bank A1, pins up
   * - 567.00 to 758.34
     - R0
     - Bank B0, pins down
   * - 467.28 to 567.00
     -
     - Path B channel, a fence for the wrapper registers of B0 and B1
   * - 275.94 to 467.28
     - MX
     - Bank B1, pins up
   * - 147.42 to 266.20
     - R0
     - Descriptor ring, pins down
   * - 0 to 147.42
     -
     - Equalizer strip

Each channel is 99.72 um high. Its height comes from the nets that cross its
east mouth, 235 in the netlist, given 60% of the free Metal3 and Metal5 tracks
after the global router's reserve. The channel is an exclusive placement
fence, because cells that the placer spreads into a half-empty channel send
every net through the mouth, which the SRAMs above and below close on Metal1
to Metal4. Nets with several loads in a channel enter it through one buffer.
The logic column on the inner side, about 411 um wide, holds the input
registers and the window and release logic, with the event and playout
registers beside its inner edge. The feedthrough pins of the outer side sit
over banks A1, B0 and B1, between the Metal5 stripes of the SRAM grid. The
run record *Slice placement and routing at 11 circuits* gives the figures
that led to these choices.

Layers and power
~~~~~~~~~~~~~~~~

Slices route signals on Metal1 to Metal5. Their grid is Metal5 stripes, which
also cross each SRAM's Metal4 supply pins, and TopMetal1 stripes, which carry
the slice's supply pins. The TopMetal1 stripes of each net stand 75.6 um
apart, because each stripe's via stacks close about six Metal2 and Metal4
tracks over the whole height of the logic column. The top routes signals up to TopMetal1, and its grid
is on TopMetal1 and TopMetal2. TopMetal2 joins the slices' TopMetal1 pins and
carries the strip's supply pins.

The static IR-drop limit of 3% per rail is split, 1.5% in a slice and 1.5% at
the top, because the drops of the two levels add. Both are checked with the
first BIST phase's activity, which is the worst case, and in traffic.

Antennas at the slice edges
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off command checks antennas on each level's database by the
technology LEF's rules, and at the top it sees a slice only through its
abstract. A net that runs from a top wire to a gate inside a slice, or from
a slice output to a top gate, is therefore judged whole in neither level.
The top places an sg13g2_antennanp beside each slice input pin that a top
net drives and beside each top gate that a slice output drives
(``flow/top/antennas.tcl``). A slice pin's diode stands on the pin's row
just outside the slice edge that holds the pin. The 1,354 diodes of the
build of commit d0f4243 stand 898 in the center, 222 and 224 in the two
channels and 10 in the west column, 45 of them in the band's rows.

``make antenna-strict`` checks the whole GDS of each level, slices
included, with a strict copy of the kit's antenna deck that it writes under
``build/antenna/`` at run time. In that copy a diode, or a driver's
diffusion, protects a gate only from the layer that joins it to the gate
upwards, and every cumulative ratio is held to the kit's limit without a diode:
200 on metal and 20 on vias. A gate may stand up to 110% of the limit (220
on metal). One above that fails the check, as does a run that stops, times
out or leaves an incomplete report. The deck reports ratios from half
their limits, so the check prints each level's worst ratio even when it
passes.

.. list-table:: Strict antenna check on the layouts of commit d0f4243
   :header-rows: 1
   :widths: 16 30 30 24

   * - Level
     - Worst metal ratio
     - Worst on a net across a slice edge
     - Gates over 200 (over 220)
   * - Slice
     - 195.2 (``fto_in[102]``, a feedthrough input with no driver in the
       slice's own layout)
     - --
     - 0 (0)
   * - Top
     - 193.6 (a net inside the slice)
     - 140.6 (a top gate on a net that also feeds two pins of slice 1)
     - 0 (0)

Without the top's diodes the same layout has three gates over 220, all on
nets across a slice edge (record *Strict antenna check at the slice
edges*). The diodes beside the slice pins therefore need their rows.

RTL freeze and outline
----------------------

The RTL was frozen for release 1.1 at commit d65229d. Since then every
change to the RTL names the review finding, sign-off report or test that
needs it. Release 2.0 takes in the fixes of *ESTEEM-CEM Design Review*,
sections *Review of protected operation* and *Review of the
protected-operation change* (P1 to P7, D1 to D5 and M1). They add each
circuit's schedule offset with its measuring and choice logic to the slice,
and the loop's dither register and gain capture to the top. Their placed
cells do not fit release 1.1's outline at 62%: release 1.2 kept that outline
and placed its slice at 67.6% (479,138 um2 over 709,260 um2 of rows). So
release 2.0 has a new outline. Its ports, pin edges and their order, clocks,
modes, SRAMs and registers are those of release 1.1. Release 2.1 repairs the
register port and the merger's slot check and release scan, as *ESTEEM-CEM
Interface* states them, on release 2.0's outline.

The slice is widened on its site grid until its placed cells fill 62% of
its rows, and its height stays the strip's. The added width goes to the
logic column on the inner side of the SRAMs, beside the merger. The strip
grows by the four slices' growth, and the columns, channels and center keep
their widths. Utilization is defined in section *Budgets*.

.. list-table::
   :header-rows: 1
   :widths: 14 30 28 28

   * - Level
     - Outline
     - Goal
     - Rows and placed cells
   * - slice
     - 1,178.40 x 1,262.52 um (2,455 sites, 116 more than release 1.1),
       1,487,754 um2
     - at most 1,488,000 um2
     - 489,910 um2 of cells over 779,136 um2 of rows, 62.9% (release run of
       commit 7c98bfd)
   * - top
     - the strip less the slices
     - --
     - 385,453 um2 of cells over 611,874 um2 of rows, 63.0% (the same run)
   * - strip
     - 5,320.32 x 1,300.32 um (11,084 sites), 6,918,119 um2
     - at most 6,919,000 um2, under 7 mm2
     - --

At the goal's width, release 1.2's placed cells would fill the slice's rows
to 61.5%, which left about 11,700 um2 of cells within the window for the
later fixes. D1 and D4 took about 7,900 um2 of them, and release 2.1's
repairs about 2,200 um2 more. The floorplan check
holds the window of 61% to 63% on the placed layout at both levels.
Utilization is measured over rows, the core area in which a level's cells
may stand, and the north band over the slices, which holds wires alone, is
not counted.

Budgets
-------

Utilization is standard-cell area, with buffers, clock tree and scan but
without fill, over the level's rows: the core area less the SRAMs, the
slices and their keep-outs, and the north band over the slices.

.. list-table::
   :header-rows: 1
   :widths: 22 33 45

   * - Item
     - Limit
     - Built design, and the run named
   * - Cells
     - slice 23,996 (release 1.2's synthesis, section *Levels and units*),
       top 24,000
     - Slice 25,010, top 18,471, 118,511 in all (synthesis in the release
       run of commit 7c98bfd)
   * - Flip-flops
     - 5,000 per slice, 3,750 plus 1,250 at the top
     - Slice 4,162, top 3,509 on ``clk_core`` and 86 on ``clk_reg``,
       counted on the scan chains of the routed netlists
       (``make scan-shift-top``, the same run)
   * - Slice cell area
     - 62% of the slice's rows
     - 489,910 um2 placed, 62.9% of the rows; 519,465 um2 routed, 66.7%
       (the floorplan check and sign-off in the same run)
   * - Top cell area
     - 62% of the top's rows
     - 385,453 um2 placed, 63.0% of the rows; 409,425 um2 routed, 66.9%
       (the same run)
   * - Outline
     - under 7 mm2, goals 1,488,000 um2 (slice) and 6,919,000 um2 (strip)
     - 1,487,754 um2 and 6,918,119 um2 (1,178.40 x 1,262.52 um and
       5,320.32 x 1,300.32 um, sign-off's goals check in the same run)
   * - Merge latency
     - 9 cycles
     - 7 cycles (``make merge-latency`` in the same run), 8 for path B
       after a map wait (unit simulation)
   * - Memory BIST
     - 30,000 cycles
     - 20,516 on the routed netlists (``make mbist-netlist-top`` in the
       same run)
   * - Slice port budget
     - 3.2 ns outside the slice in every mode, 20 ns for the scan ports and
       the reset in shift mode, 1.5 ns per feedthrough arc
     - Derived from the top's arrivals below
   * - IR drop
     - 3% per rail, 1.5% in a slice and 1.5% at the top
     - First memory BIST phase, SRAM enables as driven: slice 0.095%, top
       0.903% (``make ir-mbist-slice``, ``make ir-mbist-top`` in the release
       run of commit 7c98bfd)

Slice port budgets
~~~~~~~~~~~~~~~~~~

A slice is hardened once and placed four times, so each of its port budgets
must hold at the worst of the four places. The places differ. Slices 0 and 3
reach the center through the feedthroughs of slices 1 and 2 and the channels,
so their buses carry the feedthrough delay and the longer wire. Slices 1 and 2
sit beside the center, but carry the scan and memory BIST wiring of the north
band a longer way from the west edge.

``make port-budgets`` derives every budget from the routed layouts. It times
the flat strip (both levels' routed netlists, each with its extracted
parasitics at sign-off's RC corners) and the slice alone with its own
constraints, in every mode at the slow and fast corners. At each slice pin it
compares the arrival (input) or required time (output) in the flat strip with
that in the slice's own timing, both counted from the slice's mean clock
arrival at its registers. The difference is the margin that the place leaves
of the budget, and the budget less that margin is what the top needs there:

- for an input, the delay outside the slice at which the slice's own timing
  would see the flat strip's latest arrival exactly,
- for an output, the time that the top takes after the pin up to its
  capturing register.

Each group's budget is the worst need over the four places at the slow
corner, plus 0.2 ns, rounded up to 0.1 ns, and never below the
specification's share. The 0.2 ns is kept for the next layout of the top:
its repeaters and clock tree are placed again, and the slices' mean clock
arrivals differed by up to 0.04 ns between places when the budgets were
first derived, on a layout of the top before the strip took its width of
5,097.60 um. The check fails
where a place breaks its budget or where a constraint's budget lies below
this derivation. Hold is checked at the slow and fast corners against
each port's ``-min`` delay. In the flat timing of commit a257d73's flow the
top's registers were clocked up to 0.16 ns after the slices', and the center
took the register-bus, event and playout outputs of slices 1 and 2 over a
short wire, where the top needed them held up to 0.096 ns. Those outputs
therefore hold 0.15 ns past the slice's mean arrival (a ``-min`` delay of
-0.15 ns), and ``make port-budgets`` checks that hold at every place. Every
other port keeps a ``-min`` delay of 0 ns.

The figures below come from ``make port-budgets`` in the run of commit
84b7278 (``make signoff`` on a clean clone; record *Run of commit 84b7278*).
All times are in ns; a need is the delay outside the slice for an input and
the time the top takes after the pin for an output. Every group is within
its budget. Slice 0's ``bist`` inputs needed 4.014 ns in the release run of
commit 2409017: the top's own timing sees a slice input only through the
slice's timing view, which left the MBIST sequencer's hold signal 2.4 ns to
spare, and repair drove its 1.9 mm to the band through its smallest cells.
The top's layout stages now hold every path from one of the top's registers
to a budgeted slice input to 2.6 ns from the register's clock pin
(``constraints/cem_top_budgets.sdc``, which gives the arithmetic); sign-off
and the timing checks do not read those lines.

.. list-table:: The top's need at each slice place, functional and memory BIST modes (the same figures)
   :header-rows: 1

   * - Group
     - Slice 0
     - Slice 1
     - Slice 2
     - Slice 3
     - Worst + 0.2
     - Specification
     - Budget
   * - ``bist`` in
     - 1.708
     - 1.044
     - 2.050
     - 1.342
     - 3.2
     - 3.2
     - 3.2
   * - ``bist`` out
     - 3.419
     - 2.802
     - 2.220
     - 2.350
     - 3.7
     - 3.2
     - 5
   * - ``ev`` out
     - 1.244
     - 0.644
     - 0.569
     - 0.992
     - 3.2
     - 3.2
     - 3.2
   * - ``pa`` in
     - 2.215
     - 1.613
     - 1.662
     - 2.237
     - 3.2
     - 3.2
     - 3.2
   * - ``pb`` in
     - 2.301
     - 1.760
     - 1.752
     - 2.452
     - 3.2
     - 3.2
     - 3.2
   * - ``po`` in
     - 1.426
     - 0.663
     - 0.651
     - 1.436
     - 3.2
     - 3.2
     - 3.2
   * - ``po`` out
     - 0.869
     - 0.531
     - 0.591
     - 0.818
     - 3.2
     - 3.2
     - 3.2
   * - ``rb`` in
     - 2.353
     - 1.698
     - 1.769
     - 2.477
     - 3.2
     - 3.2
     - 3.2
   * - ``rb`` out
     - 0.871
     - 0.616
     - 0.536
     - 0.914
     - 3.2
     - 3.2
     - 3.2
   * - ``scan`` in
     - 1.091
     - 1.591
     - 2.569
     - 3.486
     - 3.7
     - 3.2
     - 5.5
   * - ``scan`` out
     - 0.903
     - 1.429
     - 1.655
     - 2.005
     - 3.2
     - 3.2
     - 5

.. list-table:: The top's need at each slice place, shift mode (scan and reset)
   :header-rows: 1

   * - Group
     - Slice 0
     - Slice 1
     - Slice 2
     - Slice 3
     - Worst + 0.2
     - Specification
     - Budget
   * - ``rst`` in
     - 21.026
     - 20.910
     - 20.843
     - 20.897
     - 21.3
     - 20
     - 21.5
   * - ``scan`` in
     - 20.591
     - 21.091
     - 22.069
     - 22.986
     - 23.2
     - 20
     - 25
   * - ``scan`` out
     - 20.403
     - 20.929
     - 21.155
     - 21.505
     - 21.8
     - 20
     - 24.5

The specification's 3.2 ns binds every registered bus: no place needs more
than 2.477 ns there (``rb_wdata`` of slice 3). Inside the slice that leaves
8 - 3.2 - 0.24 = 4.56 ns for the wire to the port register and its setup.
The feedthrough arcs keep their 1.5 ns each, with at least 0.850 ns to spare
outward (``fto``, slice 2) and 0.872 ns inward (``fti``, slice 1).

In the functional and memory BIST modes ``scan_en`` and ``test_mode`` are
held low, so the scan ports carry no data. They are timed all the same, at
the mode's 8 ns, with budgets derived as above: every endpoint then stays
constrained, the slice needs no exception for them, and a scan path that
the top's wiring slows shows in every mode. The reset is a timed input only
in shift mode, where ``test_mode`` passes it to the flip-flops. In the other
modes it enters only the reset synchronizer and keeps its 4.0 ns bound.

Slice output loads
~~~~~~~~~~~~~~~~~~

Each slice output drives the top's wire, and the outer slices' buses end on
the inner slices' feedthrough inputs, whose pins carry the wire across that
slice. The slice's constraints load every output group with the worst load
over the four places, so that the slice's own flow sizes the port drivers.
``make slice-loads`` measures each output's net in the routed top with the
slice's timing view at the slow corner, and fails where a load exceeds its
``set_load``. The abstract views are written without these loads, because
the top times each output with its own extracted wire.

The loads below were measured on the routed top of commit e7cdc9f.
``make slice-loads`` is not a step of ``make signoff``, and no later run of
it is recorded, so the table gives that layout's loads, not those of the
current top.

.. list-table:: Loads on the slice outputs (fF), ``make slice-loads`` on the routed top of commit e7cdc9f
   :header-rows: 1

   * - Group
     - Slice 0
     - Slice 1
     - Slice 2
     - Slice 3
     - ``set_load``
   * - ``scan_out``
     - 306.2
     - 653.5
     - 89.7
     - 182.5
     - 720
   * - ``po_*``
     - 201.9
     - 27.3
     - 22.3
     - 201.9
     - 220
   * - ``ev_*``
     - 191.8
     - 82.8
     - 42.9
     - 191.7
     - 200
   * - ``rb_ack``, ``rb_rdata``
     - 182.5
     - 27.1
     - 31.2
     - 182.5
     - 200
   * - ``bist_done``, ``bist_fail``
     - 240.6
     - 103.4
     - 123.6
     - 182.0
     - 270
   * - ``fti_out``
     - 0
     - 80.3
     - 34.2
     - 0
     - 90
   * - ``fto_out``
     - 0
     - 9.4
     - 9.7
     - 0
     - 20

Slice timing views
~~~~~~~~~~~~~~~~~~

The top's layout and its sign-off read each slice by one Liberty view a
corner, which serves every mode. ``make slice`` builds the views from the
final layout as the strip's hand-off view is built: the slice's netlist with
the parasitics that sign-off extracts, scaled to the corner, and one timing
session for each corner and mode with only that corner's libraries. The
reset port's functional bound ignores clock latency, so its functional arcs
come from a model whose clock reaches every register at once. In shift the
reset port reaches every register's reset pin, so the view keeps its
functional arcs under ``when : "!test_mode"`` and its shift arcs, which
stand for the registers' recovery and removal checks, under
``when : "test_mode"``. Every other pin has the same arcs
in both modes to within 1 ps and keeps one set.

``make -j4 liberty-check`` holds the views to the routed slice at every
slice port, in func, mbist and shift at the slow and fast corners, under the
slice's constraints with each port delay a number, and fails where a view is
more than 20 ps optimistic, as for the strip's view. A port net that the
slice's own wire makes long can't be shown in a view, which gives its wire
only as a lumped pin capacitance (``bist_start`` drove 1.4 mm to a buffer at
the slice's far corner and was 69 ps optimistic). So every port buffer
stands on the row nearest its pin, and the slice's repairs leave the port
nets as placed. On the layouts of the release run of commit 7c98bfd every
slice port is within the bound but the scan outputs, which are 20 to 23 ps
optimistic at their setup. They drive the constraints' 0.72 pF behind their
via stacks and wires, and the layout tool that writes the views and ``sta``
time that load that far apart (record *Slice Liberty against flat timing*,
on the layouts of release 2.0). The scan outputs keep large slack at the
top, and flat timing times them on the routed wires.

Derived sizes and margins
-------------------------

Area
~~~~

A slice's core is 1,178.40 x 1,262.52 = 1.488 mm2. Its rows, less the
SRAMs and their keep-outs, are 779,136 um2 at 2,455 sites. The placed
slice's cells take 62.9% of them and the routed slice's 66.7% (release run
of commit 7c98bfd).

The top's rows are 611,874 um2: the west column's rows beside slice 0's
ties and its port rows, the channels and the east column, the north band
over them and over the center, and the center less its two SRAMs and their
keep-outs. The placed top's cells take 385,453 um2 of them (63.0%), and the
routed top's 409,425 um2 (66.9%), with the clock tree, hold buffers and
antenna diodes (the same run). The floorplan check judges the placed
layouts.

The plan's outline was 5,160.00 x 1,300.32 = 6.710 mm2, with 2.70 mm2 of
SRAM. The laid-out strip is 5,320.32 x 1,300.32 = 6.918 mm2 (section
*Floorplan*).

512x64 read path
~~~~~~~~~~~~~~~~

The 512-word access is the slice's tightest path. Its read-data register must
sit within about 50 um of the ``A_DOUT`` pins, and may be clocked a little
after its SRAM to gain setup time.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ns
   * - Period
     - 8.00
   * - ``A_CLK`` to ``A_DOUT`` at the slow corner, datasheet
     - 6.48
   * - The same from the Liberty tables, at the clock slew and load of a
       register beside the pins
     - about 6.50
   * - With 5% OCV
     - 6.83
   * - Setup of the read-data register at the slow corner
     - about 0.2 to 0.3
   * - Setup uncertainty
     - 0.24
   * - Left for the wire to the register and clock skew
     - about 0.6

The 256x32 access takes 5.19 ns at the slow corner, which leaves about 2 ns
after OCV, setup and uncertainty.

Measured at first synthesis
~~~~~~~~~~~~~~~~~~~~~~~~~~~

These figures came from synthesis alone, before placement, clock tree and
scan, and set ``CIRCUITS``. They replaced the plan's estimates of cells and
flip-flops. The top was synthesized before the clock-recovery loop was
reworked, and the reworked loop was synthesized on its own. The figures of
the built design, cell area and outline among them, are in section
*Budgets*.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Figure
     - Value
     - Run
   * - ``CIRCUITS``
     - 11
     - Trial synthesis of the slice at 16, 12 and 11 circuits
   * - Slice cells at 16, 12 and 11 circuits
     - 28,035, 22,982, 21,443
     - Trial synthesis of the slice
   * - Slice flip-flops at 11 circuits
     - 3,888
     - Trial synthesis of the slice
   * - Slice width needed at 16 circuits, 62% with tree and scan
     - about 1,262 um
     - Estimate from the trial synthesis of the slice
   * - Top cells
     - 16,577
     - Trial synthesis of the top, before the loop rework
   * - Top flip-flops on ``clk_core``
     - 3,512
     - Trial synthesis of the top, before the loop rework
   * - Top flip-flops on ``clk_reg``
     - 83
     - Trial synthesis of the top
   * - Loop registers after the rework
     - 618 (529 in the loop, 89 in its SRAM wrapper)
     - Trial synthesis of the loop alone, 6,323 cells with the SRAM macro

The slice keeps 1,112 flip-flops of margin below its four chains. The top's
margin on ``clk_core`` below its three chains was 238 before the loop's
rework. With the reworked loop its chains hold 3,487 flip-flops, 263 below
the 3,750 (``make scan-shift-top`` in the run of commit 84b7278).
