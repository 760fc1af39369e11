ESTEEM-CEM Design Review
========================

Before any design work the plan was reviewed against the requirements by
working concrete cases through it: area and pin counts against the floorplan,
timing budgets across the levels and corners, the clock and power plans, and
the design's own hazards. Each finding below has its failing case, its
severity, the fix now in *ESTEEM-CEM Specification* and *ESTEEM-CEM
Interface*, and the test or run that covers it. The state says how far the
cover has been run. The runs named are those of the self-checking testbench
at the RTL, each ending BENCH PASS in the sign-off bench check.

Findings on the plan
--------------------

.. list-table::
   :header-rows: 1
   :widths: 12 24 8 26 22 8

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Cover
     - State
   * - R1. Due time taken from the kept copy's own arrival
     - With A at 100 us, B at 600 us and a 1 ms target, A loses one packet,
       B's copy plays 500 us late and the framer sees a hole, then a burst.
     - serious
     - Playout schedule per circuit. A packet released as it arrives stays
       within an allowance of the schedule, a held packet or AIS is due on it.
     - Testbench run with unequal path delays and single-path loss, checking
       every playout time against the schedule
     - run delays passes
   * - R2. One FIFO ring per slice plays only its head
     - A circuit released late queues behind other circuits' later
       descriptors, so a single-path loss becomes a 1.5 ms silence and a burst.
     - serious
     - A ring of 16 descriptors per circuit, heads and due times in
       flip-flops, earliest due head played
     - Run with 16 active circuits and one held, checking that no circuit
       waits for another
     - run circuits passes
   * - R3. An old copy is kept behind the release point
     - At bring-up with B 625 us behind A, B's older numbers are kept after
       A's newer one and play out of order or block a slot.
     - serious
     - Release point per circuit. A number behind it is late, whatever the
       window holds.
     - Directed bring-up test, and the message model
     - run bringup passes
   * - R4. Merge events carry no sequence number
     - With A losing packet 4 the loop sees 3, 5, 4, 6 and reads a phase
       error, and a double loss leaves its count off for good.
     - serious
     - ``ev_seq`` on the event. The loop measures against its anchor plus the
       sequence distance times the period and ignores older events.
     - Run with loss and reordering that bounds the change of the frequency
       word
     - run delays passes
   * - R5. Slice flip-flops over the four 1,250-flop chains
     - Window, state, a due time per held entry and SRAM registers come to
       5,643 before control logic.
     - serious
     - No time stored per entry. Slice estimate about 4,800 at 16 circuits,
       ``CIRCUITS`` set so that the outline holds.
     - Flip-flop and cell counts at first synthesis, chain lengths after
       stitching
     - Counts taken by trial synthesis (3,888 flip-flops at 11 circuits).
       After stitching, slice chains 4 x 972 and top chains 1,162, 1,162,
       1,163 and 83, every chain shifting on the routed netlists (run of
       commit 84b7278)
   * - R6. A late copy of a number already declared lost is kept again
     - With B 1 ms behind A and a 0.5 ms target, B's copy of a number played
       as AIS is kept and plays after its own AIS or blocks a slot.
     - serious
     - The release point of R3
     - Directed test of this sequence
     - run bringup passes
   * - R7. Loss declared only when a packet arrives
     - In an outage on both paths no AIS is played and the framer underruns,
       and a circuit that returns far ahead floods the ring or looks late.
     - serious
     - Loss declared by time on the schedule, one AIS per period. Restart at a
       number eight or more ahead or after eight late numbers.
     - Outage, long-gap return and far-end restart tests
     - run outage passes
   * - R8. A truncated first copy discards its good twin
     - A's copy ends at word 9 after B's good copy was dropped as a twin, so
       the number plays as AIS although B delivered it.
     - serious
     - A twin that arrives while its first copy streams is kept as a standby,
       the copy that ends well is kept, a twin after a bad copy replaces it.
     - Truncated and over-long first copies with a good twin one and several
       cycles later
     - run lengths passes
   * - R9. Memory BIST started or ended under traffic
     - ``A_BIST_EN`` changes next to a functional access, and after the run
       the windows, rings and loop state describe overwritten memory.
     - serious
     - Start holds ingress, slices and loop. ``A_BIST_EN`` changes with two
       idle cycles on each side. The end clears functional state. A second
       start is ignored.
     - Memory BIST started in mid-traffic and twice, then traffic after
       setting up again, on RTL and the routed netlist
     - run mbist passes on RTL, and in sign-off's gate-level simulation of
       the synthesized and routed netlists at both levels (run of commit
       84b7278)
   * - R10. Register port waits without bound, and a register reset pairs a
       new request with an old acknowledge
     - A flood of two-word packets takes every map cycle, so a map write
       waits for ever, and a short ``rst_reg_n`` lets a read take the stale
       write's acknowledge.
     - serious
     - An access that has waited four cycles takes the next map cycle. No
       acknowledge for a request that fell. A new request only when the
       synchronized busy level is low.
     - Runt flood with a register access, and ``rst_reg_n`` at its minimum
       length in every cycle of a handshake
     - runs runts and resets pass
   * - R11. The north band cannot carry the planned wires or cells
     - At the center's west edge a 50 um band has 238 tracks for 227 wires
       before clock and power, and the dispatch flip-flops need 119% of it.
     - serious
     - Outer slices' buses cross the inner slices in feedthroughs on Metal5,
       pipeline in the center, no stamp to the slices, a 37.8 um band for
       narrow wiring only
     - Track use at the band's busiest cut and across each feedthrough, from
       the first global route
     - routed: the top routes with no router violation once the band keeps rows only over the columns and channels (rows over the slices brought supply vias that blocked its Metal3 and Metal5); in the run of commit 84b7278 global routing left three gcell edges over by one track, which detailed routing cleared, and the band's busiest cut carries 130 wires on 180 tracks (``make top-tracks``); 215 on 1,306 Metal5 tracks across each feedthrough
   * - R12. Twelve SRAMs switch in the first BIST phase, and BIST sets the
       IR case
     - The plan counted eleven. Twelve draw about 110 mW against about 22 mW
       in the heaviest traffic.
     - minor
     - The plan states twelve.
     - Static IR-drop run with the first BIST phase's activity, within 1.5%
       per level
     - slice 0.186%, top 0.879% (``make ir-mbist-slice`` and
       ``make ir-mbist-top``, run of commit 84b7278)
   * - R13. The top's scan capacity on ``clk_core`` is 3,750
     - Chain 19 holds only ``clk_reg`` flip-flops, so the top's ``clk_core``
       logic has three chains.
     - minor
     - The budget states 3,750 plus 1,250.
     - The top's flip-flop count by clock at first synthesis
     - Taken by trial synthesis before the loop rework (3,512 and 83). With
       the reworked loop the top's chains hold 3,487 on ``clk_core`` and 83 on
       ``clk_reg`` (``make scan-shift-top``, run of commit 84b7278)
   * - R14. Floorplan coordinates off the site and row grid
     - 1,150 um is 2,395.8 sites and 60 um is 15.9 rows, so slice pins miss
       the top's tracks.
     - minor
     - x on the 0.48 um site grid and y on whole 3.78 um rows
     - Floorplan check script in CI
     - floorplan check passes in CI

The same review recomputed and found holding the 512x64 read path at the slow
corner, hold into the SRAMs at the fast corner, the seven-cycle merge latency,
the bank write and playout read rates, the clock-recovery SRAM load, the memory
BIST cycle count and the IR drop along TopMetal2.

Second review
-------------

A second review of the corrected plan gave five more cases. The fixes below are
in *ESTEEM-CEM Interface*, section *What the merger does*, and in
*ESTEEM-CEM Specification*, section *Resets*.

.. list-table::
   :header-rows: 1
   :widths: 12 24 8 26 22 8

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Cover
     - State
   * - S1. Restart by trouble on one path
     - One path delivers old or far-ahead numbers while the other is healthy,
       and eight late numbers or one ahead number restart the circuit and drop
       its held packets.
     - serious
     - Restart only after eight numbers in a row declared lost since the last
       kept one. Until then such numbers are dropped and counted.
     - Late and far-ahead bursts on one path with the other healthy, then the
       same after a real outage
     - run outage passes
   * - S2. Path delay difference taken as a clock change
     - With A at 100 us and B at 600 us, each packet of which A loses its copy
       pulls the schedule by the allowance, and the loop reads B's 500 us as
       phase error.
     - serious
     - One reference path per circuit, other path's packets due on the
       schedule, switch after eight releases without it. The loop measures
       the second path against its own offset.
     - Unequal path delays with losses on the faster path, checking playout
       times and the frequency word
     - run delays passes, with the weakness below
   * - S3. Loop not told of a restart or long outage
     - After a restart the numbers jump, and the loop measures them against
       the old anchor and moves the frequency word.
     - serious
     - ``ev_anchor`` on the first event after an enable, a restart or eight
       losses. The loop takes a new anchor, clears the offset and keeps the
       word.
     - Restart and long-outage tests checking that the word does not move
     - runs outage and bringup pass
   * - S4. In-order packet released before its length is known
     - The next number is released at its control word, then ends short, so
       its descriptor points at a bad copy although the twin is good.
     - serious
     - Release only at a good end or when the schedule declares the number
       lost. A copy arriving while another streams is a standby. The due
       time uses the first copy's arrival.
     - Truncated in-order copies with a good twin in the next cycle and later
     - run lengths passes
   * - S5. Asynchronous core reset breaking the SRAM pin rules
     - ``rst_core_n`` falling at any time clears the SRAM enables inside the
       setup or hold window of ``A_CLK`` during a map write and corrupts the
       map that should survive.
     - serious
     - Both reset edges synchronized. The SRAM enables clear two cycles
       before everything else. Test mode passes the port through.
     - Core reset in every cycle of a map write, map read back after it, and
       timing of the enable flip-flops with no exception
     - runs resets and mbist pass, with the SRAM models checking the idle rule

Changes after review
--------------------

These changes to the architecture came after the reviews above. They had
the same review afterwards, in section *Review of the changes after review*.

- The fixes of S1 to S5, as described above.
- The ``ev_anchor`` bit on the merge event.
- The ``bist_hold`` port of the slice, which holds its dispatch, playout and
  events and keeps its functional SRAM enables low during memory BIST.
- The ``pa_first``, ``pb_first``, ``pa_bad`` and ``pb_bad`` fields of the
  dispatch bus.
- The polled playout grant, in which the egress visits the slices in turn and
  moves on after a packet or after 12 cycles without one.
- The decisions that *ESTEEM-CEM Interface* adds to the plan, among them the
  loop's event queue of four, which drops an event without a count when it is
  full, and ``CONTROL`` cleared at the end of memory BIST.

The RTL brought these further changes, reviewed there too.

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - Change
     - What and why
     - Where stated
   * - Alignment window by slot state
     - The window stores no sequence numbers. Each circuit has one entry per
       slot (number mod 8) with the state of each path's copy in 4 bits.
       Under the release-point rule every number in the window lies within
       eight of the release point, so the slot names the number. It saves
       128 flip-flops per circuit.
     - *ESTEEM-CEM Specification*, section *Alignment window*
   * - Loop arithmetic
     - The anchor follows every used event, so that the prediction depends on
       the frequency word and the loop settles. The anchor time has a 12-bit
       fraction. The second path's offset is measured again after every
       update on the reference path. Two clamped errors in a row take a new
       anchor and keep the word.
     - *ESTEEM-CEM Specification*, section *Clock-recovery loop*, and
       *ESTEEM-CEM Interface*, section *Clock-recovery loop*
   * - ``CIRCUITS`` = 11
     - In trial synthesis the slice had 28,035 cells at 16 circuits, and the
       strip would exceed 7 mm2. The outline wins, and 11 circuits (21,443
       cells) come nearest 22,000. The block merges 44 circuits.
     - *ESTEEM-CEM Specification*, section *Levels and units*
   * - ``A_BIST_EN`` on the late reset
     - The SRAM wrapper resets the ``A_BIST_EN`` flip-flop with ``rst_n``, two
       cycles after the enables, so a core reset during memory BIST keeps the
       rule of two idle cycles before ``A_BIST_EN`` changes.
     - *ESTEEM-CEM Specification*, section *Resets*
   * - Path B stays late after a map wait
     - Once path B's dispatch runs a cycle late, it stays late until its next
       cycle without a word, so that two control words of one path never
       reach a slice one cycle apart. A path B lookup that has waited and
       meets path A's lookup is displaced and counted.
     - *ESTEEM-CEM Interface*, section *Dispatch*
   * - Dropped events counted
     - An event that finds the loop's queue full was dropped without a count,
       so a flood of short packets could starve the frequency words unseen.
       ``EVENT_DROPS`` (0x21C) now counts it, 16 bits, stopping at 65,535.
       The capture registers need no count, because the dispatch spacing
       never lets a slice's event find its capture register waiting. Run
       ``registers`` overflows the queue and checks the count and every
       frequency word.
     - *ESTEEM-CEM Interface*, sections *Top registers* and
       *Clock-recovery loop*, and *ESTEEM-CEM Specification*, section
       *Pipeline and latency*
   * - Memory BIST time limit
     - If a controller never ended, ``mbist_done`` never rose. The sequencer
       now ends a run at a count of 24,576 cycles with ``mbist_done`` high,
       ``mbist_pass`` low and ``STATUS`` bit 4 high, and keeps the hold. The
       sequencer's own testbench hangs each phase's controllers and checks
       the limit to the cycle.
     - *ESTEEM-CEM Interface*, section *Memory BIST*, and *ESTEEM-CEM
       Specification*, section *Memory BIST*

The top's layout brought these changes to the plan's floorplan. Each width
is derived in *ESTEEM-CEM Specification*, section *Floorplan*, from what the
region holds; the table gives the change against the plan.

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - Change
     - What and why
     - Where stated
   * - Slices of 2,339 sites
     - The slice's rows hold the frozen RTL's placed cells at 62% (61.9%
       placed and 65.4% routed in the run of commit 84b7278), so the slice
       is 1,122.72 um wide in place of about 1,150 um.
     - *ESTEEM-CEM Specification*, section *RTL freeze and outline*
   * - East column of 21 sites
     - Slice 3's unused feedthrough inputs face the strip's east end, where
       the plan has no column, so their ties need rows there.
     - *ESTEEM-CEM Specification*, section *Floorplan*
   * - Columns and channels hold ties, diodes and wires alone, and the
       west column the west pins' port buffers
     - The register port's logic stands in the center. Placed beside the
       west pins it overflowed the west column's upright tracks. The west
       column is 84 sites, with port rows from 1,225 um up for the west
       inputs' port buffers, and the channels 32 (15.36 um).
     - *ESTEEM-CEM Specification*, section *Floorplan*
   * - West column rows for ties only beside slice 0's tied pins
     - Rows over the whole column up to 945 um held 4% of cells and left
       the top's rows at 59.4% placed, below the window. Rows 48 sites wide
       over the tied pins and two rows past each end leave it at 62.3%
       placed (release run of commit 1c6f24c).
     - *ESTEEM-CEM Specification*, section *Floorplan*
   * - Long runs across the slices driven at their start
     - A run to loads more than 0.7 mm away gets a strong driver at its
       start and, over 2.35 mm, a repeater at the center's edge; the runs
       are kept from later repair. Left to repair, their buffers crowded
       the band's few rows, and the legalizer moved the overflow up to
       2.3 mm away.
     - *ESTEEM-CEM Specification*, section *Floorplan*; ``flow/top/band.tcl``
   * - Keep-out on a slice's channel and column sides of 1.92 um
     - Only ties and diodes stand there, beside their own pins.
     - ``flow/top/top.mk``, floorplan settings
   * - Center of 1,095 sites, map SRAM off center to the east
     - The center takes the rest of the strip. The wires from the center up
       to the band gather at its north west corner.
     - *ESTEEM-CEM Specification*, section *Floorplan*
   * - TopMetal1 straps in the top's regions only, a pair in each column
       and channel
     - The strip's pattern at 30.24 um lands no strap of one net or the
       other in a region of 15 um. Over the slices the top's straps served
       nothing, and TopVia2 stood on them inside slice 0's outline.
     - ``flow/top/pdn.tcl``, ``flow/top/straps.tcl``
   * - Strip 5,097.60 x 1,300.32 um
     - The outline goal's largest strip at the plan's height, 6.629 mm2.
     - *ESTEEM-CEM Specification*, section *Floorplan*
   * - Slices blocked below TopMetal1
     - The top's wires cross the slices only in the north band and the
       channels, as the plan has it, and on TopMetal1. The slices' abstract
       left gaps between their wires that the top's router took for long
       nets.
     - ``flow/top/floorplan.tcl``

Review of the changes after review
----------------------------------

The changes listed above and the top floorplan's widths were reviewed by
reading them against the requirements, with cases worked through them. The
testbench found one more fault while its checks were extended for this
review, and C7 and C8 are open cases of the compare that were settled later.
Each finding below is fixed.

.. list-table::
   :header-rows: 1
   :widths: 12 24 8 26 22 8

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Cover
     - State
   * - C1. Clamped errors re-anchor the loop
     - E1 circuit, period 31,250 cycles, reset gain (clamp 256 cycles), far
       end +50 ppm, arrival delay varying by +/-500 cycles. About half the
       errors exceed the clamp; each steps the word by about 32 ppm and the
       second in a row takes a new anchor, so nothing pulls the word back.
       The reference model wandered from -1,287 to +900 ppm.
     - serious
     - A phase step is an error beyond its own threshold of 2^S cycles (S =
       17, about half the jitter buffer): the first is held, the second in a
       row takes a new anchor and keeps the word. The clamp limits the
       frequency update only. The anchor moves by 2^-K of the error, the
       update is rounded, and ``LOOP_GAIN`` resets to 0x11060D16 (0x0E060D16 since P3).
     - The loop's unit simulation against the model (+/-4 us within 1 ppm,
       +/-50 us within 5 ppm, one new anchor for a step), the model's tests,
       and run delays with +/-50 us and a bounded word
     - runs pass
   * - C2. Interface and RTL disagree on a copy beside a replacement
     - A's copy of n has ended bad and B's replacement streams; a duplicate
       of n arrives on A. The interface and the model dropped it, the RTL
       kept it as a standby.
     - minor
     - The duplicate is the replacement's standby in its own path's slot,
       due on the schedule, in the interface and the model, as the RTL does.
     - Run lengths, circuit 10, numbers 2, 5 and 8, and the model's
       ``test_standby_of_a_replacement``
     - run lengths passes
   * - C3. Stale statement on dropped events
     - The specification said a full loop queue drops events without a
       count, against ``EVENT_DROPS``.
     - minor
     - Reworded.
     - None needed
     - fixed
   * - C4. Stale sizes
     - The specification's area and budget sections gave the plan's regions
       and no measured slice cell area, and the README's top chains
       (3,528 flip-flops) predate the frozen netlist.
     - minor
     - Derived from the built floorplan and the routed netlists, with the run
       that gives each figure.
     - The floorplan and scan check reads the same figures
     - fixed
   * - C5. Utilization applied as a ceiling
     - The floorplan check passed any utilization up to 62%, so the top's
       region at 46.7% passed, with no pending row.
     - minor
     - The check holds each level's rows to 61% to 63% of its cells.
     - ``tests/test_check_floorplan.py`` fails it on a row twice as long
     - fixed
   * - C6. A good end left the other copy streaming
     - Run lengths, circuit 4, number 7: B's first copy waits for the
       release scan, A's standby ends good two cycles later, and A's copy
       plays in place of B's. A good end marked only its own path's copy.
     - minor
     - A copy that ends good drops the other path's copy of its number at
       once, and the merger unlinks that copy's stream.
     - Run lengths
     - run passes
   * - C7. Both copies of a number end good in one cycle
     - A first copy with a gap of five cycles and its standby five cycles
       behind end good in the same cycle. The interface did not say which is
       kept. The merger kept path A's copy, the reference model the copy
       whose label came first, so they disagreed when path B's came first.
       No run had the case, and two mutants of the slice's drop term (in
       circuits 2 and 4) survived the runs.
     - minor
     - Path A's copy is kept and path B's discarded without a count, as the
       merger does (*ESTEEM-CEM Interface*, section *Compare*). The model
       takes the ends of one cycle in path order.
     - Run lengths, slice 0: circuits 5 and 6 with either path first, on the
       reference path or not, released at once or held, and every circuit on
       two more numbers. The model's
       ``test_both_good_in_one_cycle_keep_path_a``
     - run lengths passes. The sign-off mutant check of the slice catches
       both mutants with run lengths (28 of 30 caught, 26 before)
   * - C8. Standby compared at its first copy's good end
     - A standby's control word is compared in the cycle in which the other
       path's copy ends good. No run covered it.
     - minor
     - The interface states the outcome, which merger and model already
       shared: the standby is kept and discarded in that cycle without a
       count.
     - Run lengths, slice 0 circuit 7, released at once and held behind an
       earlier number. The model's ``test_standby_compared_at_a_good_end``
     - run lengths passes

Review of protected operation
-----------------------------

Release 1.0 was reviewed for what a protected circuit meets in service: one
path cut in the middle of a packet, a path's return, a delay step or reroute,
a change of reference path, loss on both paths and little delay variation.
The review read the specification, the interface and the merger and loop RTL,
and ran the reference model's loop arithmetic. Each finding's case was written
first and seen to fail on the released model and the released RTL, and the
fix is a functional change of the released design. The state below is that of
the model and the cases. The merger's and the loop's RTL changes follow the
rules that the fixes put into *ESTEEM-CEM Interface*, and the covering runs
pass only with them.

.. list-table::
   :header-rows: 1
   :widths: 12 24 8 26 22 8

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Cover
     - State
   * - P1. A copy that never ends blocks AIS and locks out the surviving
       path
     - B is down and the circuit runs on A alone. A is cut after word 9 of
       number 15 and no ``tlast`` follows. A number was declared lost only
       while no copy of it streamed, so 15 never was: the egress sent
       nothing, not even AIS, and ``LOST`` stayed 0. B's return far ahead
       needs eight losses in a row to restart, so its copies counted as out
       of range, and the circuit stayed dead until A returned.
     - serious
     - A number whose copy still streams one period after its due time is
       declared lost then, with its AIS due on the schedule, and the copy is
       discarded without a count: its slot is freed and its stream
       unlinked. No flip-flop is added.
     - Run outage, circuit 41: B stops after 10, A is cut after word 9 of
       15, B returns at 1,000. The model's ``test_cut_copy_is_declared_lost``
       expects AIS every period from 15, then a restart on B.
     - model passes. The released RTL left the release point at 15 and
       played none of 15 to 24 nor 1,000 onward (run outage fails)
   * - P2. The frequency update has a dead zone of about 16 ppm
     - The update rounded (E\ :sub:`c` x 16 + 2^(G-1)) / 2^G. In steady
       state the phase correction leaves an error too small to move the word
       while it is up to 2^(G-K-1) units off. From a word of 0 with the far
       end at +10 ppm and +/-8 cycles of delay variation the word stayed
       10 ppm off for 240,000 packets, a frame slip about every 12 s.
     - serious
     - The rounding term is the event's sequence number with its 16 bits
       reversed, as 16 fraction bits below the update, so the mean update is
       exact over consecutive numbers. It needs no flip-flop and keeps the
       words bit-exact with the model, which an LFSR stepped every cycle
       would not. P6 replaces it.
     - The loop's unit simulation and the model's tests: far end at +10 ppm
       from a word of 0, no delay variation and +/-8 cycles, within 1 ppm
       from packet 200,000 on
     - model passes (0.49 and 0.46 ppm). The released RTL stayed 10 ppm
       off in both cases
   * - P3. A delay step on the reference path below the phase-step threshold
       moves the word by up to 15 ppm
     - The threshold's reset value, 2^17 cycles (1.05 ms), followed the
       buffer's size, not the delay variation. A reroute of the reference
       path by 12,500 cycles moved the word 5.6 ppm, by 100,000 cycles
       13.9 ppm, and the error had not decayed 48 s later.
     - serious
     - ``LOOP_GAIN`` resets to 0x0E060D16: a threshold of 2^14 cycles, the
       smallest above the peak-to-peak delay variation that the
       specification allows (+/-50 us), with the rule for programming it.
       2^13, above the one-way variation, was tried: an anchor is one
       arrival, so the errors after it reach twice the variation, and the
       loop took 11 new anchors in the model's C1 case under +/-50 us.
     - The loop's unit simulation and the model's tests: two paths, A fails
       at packet 4,000 and returns at 8,000 with 25,000 cycles more delay,
       within 5 ppm under +/-500 and +/-6,250 cycles, with the C1 cases at
       +/-50 us
     - model passes (0.10 and 1.37 ppm). The released RTL gave 8.5 and
       9.0 ppm
   * - P4. Each change of reference path moves the playout schedule by the
       path difference
     - A's delay is 20 cycles, B's 40,020 (320 us), the target delay 60,000.
       A fails at number 100. From B's eighth first copy every number was
       due by B's arrivals, so the schedule moved 320 us later while the
       frequency word did not, and A's return moved it back. The framer
       absorbed the path difference at every failure and return. While the
       schedule followed the slower path, the faster path's slots were held
       for the difference plus the target delay, so at a 1.0 ms difference
       and a 1.1 ms target every other copy overflowed.
     - serious
     - At each change of reference path the circuit measures the schedule's
       offset from the new path's arrivals (20 bits, with a flag, 21
       flip-flops per circuit) and subtracts it from every later due time
       taken from an arrival. *ESTEEM-CEM Interface*, section *Target
       delay*, gives the rule for the target delay against the path
       difference and the buffer.
     - Run delays, circuit 9: A fails at 100 and returns at 112, every
       packet due one period after the one before. The model's
       ``test_reference_change_keeps_the_schedule``
     - model passes. The released RTL played 107 onward 40,000 cycles
       late (run delays fails)
   * - P5. Random map entries after power-up
     - The map has no reset. The bring-up notes wrote only the entries of
       used labels, so an entry left valid at power-up or after memory BIST
       could dispatch a stray label to a circuit.
     - minor
     - The bring-up in *ESTEEM-CEM Integration Notes* writes 0 to every
       unused map entry before a circuit is enabled.
     - None needed
     - fixed
   * - P6. P2's dither misses values when numbers are lost in a regular
       pattern (found by the loop's unit simulation)
     - Far end at +10 ppm from a word of 0, numbers missing. With every
       other number lost on both paths the reversed number's bit 15 stays
       at one value, and with every fourth event dropped at a full queue its
       top two bits miss one value. From packet 200,000 on the word stayed
       8.09 ppm off with odd numbers kept and no delay variation, 7.00 and
       1.47 ppm off with odd and with even numbers kept under +/-8 cycles,
       and 5.08 ppm off with every fourth event dropped. Random drops of a
       quarter of the events met the bound (0.46 ppm).
     - serious
     - The dither is the low 16 bits of a 17-bit LFSR (x^17 + x^3 + 1),
       shared by all tags, stepped once per update and loaded with 1
       wherever the loop's flags are cleared, in RTL and model. Its period
       is prime, so a tag sees every state however the tags' updates
       interleave. 17 flip-flops.
     - The loop's unit simulation, ``test_reaches_a_far_end_with_numbers_missing``
       (five cases, within 1 ppm from packet 200,000 on, RTL against the
       model), and the frequency words of run delays
     - unit simulation passes: within 0.50, 0.51, 0.49, 0.46 and 0.48 ppm,
       in the order above. Run delays' words match, and the RTL with the old
       dither gave 40 wrong words against the new cases
   * - P7. A ``LOOP_GAIN`` write in step 7 of an event mixes two tables
       (found by the loop's unit simulation)
     - The reset table and 0x0E050B14, each of which clamps one update at
       128 units, written in step 7 of events that carry a packet 8,000
       cycles off. Step 6 clamped the error by the old table's L and step 7
       scaled it by the new G, so one update moved the word by +508 and by
       -512 units. The mix is bounded only by 2^(L + 16 - G) of the old L
       and the new G.
     - moderate
     - Step 6 keeps G for step 7, so the event takes all four fields as they
       stand in step 6 (5 flip-flops). *ESTEEM-CEM Interface*, section
       *Where requests meet*, states which event uses a write.
     - The loop's unit simulation, ``test_gain_written_in_the_update_step``
       (bound of 128 units, and the model with the write used from the next
       event) and ``test_gain_written_while_events_flow`` (every other step)
     - unit simulation passes: moves of +127, -128, -128 and +128 units at
       the four writes. The RTL that read G in step 7 fails the model
       comparison at update 1,999

Review of the protected-operation change
----------------------------------------

The fixes of P1 to P5 were reviewed again by reading the requirements, the
plan, the specification, the interface, the RTL and the reference model, with
cases run on the model. Each case below was seen to fail on the model and
the RTL before its fix, except where the state says otherwise. M1 was found
by comparing the model with the RTL.

.. list-table::
   :header-rows: 1
   :widths: 12 24 8 26 22 8

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Cover
     - State
   * - D1. The schedule's offset makes one arrival's delay variation
       permanent, and changes of reference path add the errors up
     - Period 31,250, target delay 15,000, allowance 4,000, both paths at a
       mean delay of 10,000 with +/-6,250 cycles of variation. The first
       copy changes paths often, and each change measured the offset from
       one arrival against a schedule that the change before had already
       moved. In 40,000 packets the model lost 421 numbers and restarted
       twice, its schedule 3,300 to 42,700 cycles from the nominal arrival.
     - serious
     - The starting path keeps an offset of 0 and a change back to it loads
       0 and measures nothing. While the starting path is the reference, the
       offset register sums an eighth of each counted first copy's difference
       from the schedule, so the other path's offset is the mean of the eight
       copies that made the change. Its error, at most twice the variation,
       enters the target-delay rule: *T* >= *X* + 4\ *J* + 100. The end
       counts, and the release stage forms and writes the sum, one a cycle,
       on the write bus that the single measure used. Two flip-flops per
       circuit are added.
     - Run delays, circuits 0 to 6 of slice 0: one mean delay on both
       paths, +/-6,250 cycles of variation, the first copy changing paths
       every 9 numbers, at 12,600 cycles (the older least value *X* +
       2\ *J* + 100). The model's
       ``test_reference_changes_keep_the_schedule_in_run_delays`` and
       ``..._in_the_review_case``
     - run delays passes, RTL and model: no number lost, no restart. The
       review case (target delay 15,000, below the rule's least value of
       25,100) loses one number in 40,000 with seed 3 and none with seeds 1
       and 2, and none at 18,850 or 25,100 with any of the three; its test
       still fails, on that number and on two AIS after the traffic ends.
       ``test_register_reset_and_writes_leave_the_protected_state`` expects
       the offset of the eighth copy alone and fails on the mean (a due time
       14 cycles off)
   * - D2. The wait of P1 is not in the target-delay rule
     - No path difference or variation, period 31,250, target delay
       230,000. A's copy of 20 is cut after word 9 and A stays silent, and B
       loses 20. 20 is given up one period after its due time, after B's
       copy of 28 has been dropped as out of range, so 28 plays as AIS too.
       Where the cut copy is the circuit's first, B's copy of 8 restarts the
       circuit and 1 to 7, held good, never play.
     - moderate
     - The rule gains the period: *T* + *X* + 4\ *J* + *L* + *P* <= 8\ *P*
       (*ESTEEM-CEM Interface*, section *Target delay*).
     - The last epochs of runs lengths and bringup, at the largest target
       delay that the rule allows, each with one AIS and no restart. The
       model's ``test_cut_copy_given_up_before_the_number_eight_ahead``
     - both runs pass
   * - D3. The wider slice breaks the outline goals of release 1.1
     - About 104 sites more give a slice of 1,480,481 um2 against the goal
       of 1,417,500 and a strip of 6,888,159 um2 against 6,628,600.
     - serious
     - Release 2.0 is a derivative with its own outline and goals (slice at
       most 1,488,000 um2, strip at most 6,919,000 um2).
     - The sign-off goals check and the floorplan check at both levels
     - see *ESTEEM-CEM Specification*, section *RTL freeze and outline*
   * - D4. A path of wrong-length copies takes the reference, and the
       schedule then runs free
     - Period 31,250, target delay 10,000, allowance 1,000, far end 32 ppm
       slow. B is 1,000 cycles behind the far end and cuts every copy to 10
       words, A is 3,000 behind and good. B's bad copy started the circuit
       and kept the reference, every A copy was a replacement due on the
       schedule, and from about number 8,000 A's copies came after their due
       time: 2,004 of 10,000 numbers lost in the model.
     - serious
     - A first copy counts toward a change of reference path at its good
       end, and a good end on the reference path sets the count to 0. A start
       whose copy ends bad passes to the path of the first copy that ends
       good. A replacement kept on the reference path follows its own
       arrival like a first copy.
     - Run delays, the circuit whose path B brings only wrong-length copies
       with the far end 50 ppm slow, and fifteen circuits of all four slices
       whose start on path B is cut and passes to path A, 400 cycles later.
       The model's ``test_wrong_length_path_does_not_keep_the_schedule``,
       ``test_wrong_length_path_in_the_review_case`` and
       ``test_starts_on_path_b_in_every_slice``
     - model passes (review case: none lost). The RTL loses none in run
       delays
   * - D5. The interface's bound on one frequency update was 16 times too
       small
     - The interface gave 8 units (0.004 ppm). The RTL and the model clamp
       the error at 2^25, which gives 2^(*L* + 16 - *G*) = 128 units.
     - minor
     - The specification and the interface give 128 units (0.0625 ppm of
       E1).
     - A clamp case in the loop's unit simulation
     - text corrected
   * - M1. Model and RTL disagreed on a copy that ends while a number held
       behind a loss waits for the release scan
     - A number is lost, the next is held, and a copy of the one after it
       ends good on the reference path before the release scan has released
       the held number. The RTL played it on the schedule and the model at
       its arrival.
     - moderate
     - The interface's rule decides it: the copy ended before its turn, so
       it is held and due on the schedule. The model now releases the
       numbers held behind a loss as the scan does, and the interface states
       when the order is free.
     - Run delays, the circuit that loses 3, 8 and 13, with the copy two
       after each ending before, during and after the scan. The model's
       ``test_reference_end_beside_a_held_number_after_a_loss``
     - run delays passes, RTL and model

The review did not reach four points, which were then settled by runs. P2's
dither with numbers that are not consecutive failed the loop's unit cases
(P6, above). A ``LOOP_GAIN`` write in mid-traffic passes in every step of an
event but step 7 (P7, above). A reset of one clock domain alone, with a
schedule offset held and a cut copy streaming, passes in runs ``resets``
(core reset) and ``registers`` (register reset, with gain, target delay and
allowance written in mid-traffic). The top's clock tree against the slices
is recorded in ``runs/`` (*Release 2.0: outline, the top's clock tree and
the slice's ports*).

Weaknesses found
----------------

These were found by the testbench, the unit simulations or by reading the
design, and are not fixed.

- The second path's offset is kept in units of 8 cycles. A constant delay
  difference that is not a multiple of 8 (130 cycles, say) moves the
  frequency word by up to 32,768 units, about half a cycle a period, when the
  second path gives two first copies in a row. The delays run uses 128
  cycles and does not show it.
- A packet cut by the start of memory BIST can leave the egress with words
  of ``0xFFFFFFFF``.
- No input at the ports makes a memory BIST controller hang, so the
  testbench's runs see ``STATUS`` bit 4 only at 0. The time-out is shown by
  the sequencer's own testbench alone, which sign-off does not run.
- ``EVENT_DROPS`` stops at 65,535, which no run reaches.
- Before the reset synchronizers' first edges, the flip-flops without reset
  start at random, so for the first two to four clock edges after power-up
  an SRAM's ``A_BIST_EN`` can change while the SRAM is enabled, which its
  datasheet forbids. The memories' contents are undefined then anyway.
- The gate-level simulations of the top gave the same counts from each
  random seed, so their random start may not follow the seed.
- The statement that a slice's capture register never drops an event
  rests on the reference model's check in every run and on a search of the
  tightest spacings, not on a proof.

The work on the review above found these, also not fixed:

- From a word of 0 the loop takes about 40 s (160,000 packets) at its reset
  gain to come within 5 ppm of the far end (reference model, within 5 ppm
  from packet 159,671 under +/-50 us, and within 1 ppm from 152,352 for a
  far end at +10 ppm).
- A delay step below the phase-step threshold moves the word for a while:
  3 ppm for 6,250 cycles, 6.7 ppm for 16,300 at the threshold of 2^14 cycles
  (reference model).
- The second path's offset is taken from one event, so when the reference
  path fails under delay variation the phase steps by that sample's error:
  0.7 to 2.75 ppm over eight seeds at +/-6,250 cycles (reference model). A
  new anchor after a phase step is one event too: the two-path case of P3
  under +/-6,250 cycles came within 2.1 to 4.1 ppm over eight seeds.
- The schedule's offset of a path other than the starting one is the mean
  of eight arrivals against a schedule that follows single arrivals of the
  starting path, so it can be off by up to twice the delay variation, which
  the target-delay rule now takes. A better measure would need the starting
  path's own mean, which the design does not keep. That bound also needs
  the schedule to have come back to the starting path's arrivals since the
  last change back to it (up to 2\ *J* / *W* payloads that follow their
  arrival). Changes of reference path in quicker succession can carry an
  offset's error over into the next; run delays changes paths every 9
  numbers, so about one such payload comes between changes, and loses
  nothing.
- A number whose copy is cut off is declared lost one period after its due
  time, so its AIS leaves together with the next number's, after a gap of
  one period.
- The testbench checks a packet's first word from 1 to 100 cycles after its
  due time, plus 70 for each other packet due. It does not see a schedule
  that moves by a few cycles: runs workload and bringup, whose due times P4
  moves by 5 to 7 cycles at their changes of reference path, passed on the
  released RTL. Run delays shows P4 with a difference of 40,000 cycles.
  Because the window grows with every packet sent while one is due, a busy
  run also hides a due time several hundred cycles late, where a due time
  that is early fails at once. A release that took its due time from a
  later number's end, 400 cycles late, passed run delays while 24 more
  circuits played beside its held numbers, so those circuits now start
  after them.
- The dithered rounding changes the word only where the gain shift G
  exceeds 4. The testbench's runs but delays use G of 2 or 3, where the
  update is exact, so only run delays and the loop's unit simulation check
  the dither.
- The loop takes the ``T1_SELECT`` bit of an event's tag in step 1 and the
  period in step 4, so a write of ``T1_SELECT``, ``E1_PERIOD`` or
  ``T1_PERIOD`` between them can give one event the old selection and the
  new period. *ESTEEM-CEM Interface* does not state which event uses such a
  write, and no test writes them while events flow. This was found by
  reading the RTL.
- The LFSR dither is checked against the model in the unit simulation for
  one tag only. Its sharing by several tags is checked by run delays alone,
  where one tag runs at G above 4 and the other tags' updates step the LFSR
  between its updates.
- A standby that a good end discards in the cycle of its compare keeps the
  state streaming in the window until its number is released, because the
  compare's write wins over the drop. The merger unlinks its stream, so no
  port shows it, and ``CIRCUIT_STATE`` counts the entry either way. This was
  found by reading the RTL.
- Seven mutants of the release run's mutant check (record *Release 1.0*)
  survive because no port can show them, and the same seven survive in the
  run of commit 84b7278. They are listed by the sign-off command's numbers.

  - Slice 4, the memory BIST read enable high in every March cycle. A
    write then also reads, and the SRAM returns the word written, which
    is the expected pattern. A stuck cell also fails the next element's
    read of the same word, so only the cycle in which a fail bit rises
    during the run changes, and ``MBIST_FAIL`` and ``MBIST_STATUS`` are
    defined only once the run is done.
  - Slice 6, bank A0's ``A_BIST_EN`` flip-flop without its reset. A core
    reset during memory BIST then drops ``A_BIST_EN`` one edge later, when
    the SRAM's enables are already low, and they stay low for the rest of
    the reset.
  - Slice 100, the twin term without its own path's streaming copy. The
    dispatch ends every copy before its path's next control word, so a
    compare finds its own path's copy still streaming only when that
    copy's end never reached the window. A release, restart, disable or
    hold that unlinks a copy also clears its entry. The one exception is a
    standby dropped at its compare (above), whose entry also holds the good
    copy that dropped it, so the word is a twin either way.
  - Slice 104, the ring's refill read not held by memory BIST. A refill
    pending when the hold begins then reads the ring SRAM in the hold's
    first cycle, about eight cycles before ``A_BIST_EN`` rises, and the
    ring and its heads are cleared when the hold ends, so the word read
    reaches no output.
  - Top 6, the map's ``displaced_a`` without its reset. The three-stage
    register shifts in zeros during a core reset, which holds the rest of
    the map for at least 16 cycles, and only the dispatch reads it, which
    is held in reset meanwhile.
  - Top 31, slice 2's ``stream_circuit`` bit cleared during a hold. Every
    use of it is gated by its stream being active or linked, which the
    hold clears in the same cycle, and the path's next control word writes
    it again.
  - Top 33, slice 3's compare of the lost run with 8, with bit 1 read as
    0. The lost run stops at 8, so it never holds 10, the only value that
    the change turns into 8.

  The release run's eighth survivor, slice 96 (a release allowed while a
  ring head's refill is pending or in flight), is caught by run
  ``circuits``, whose refill rounds make releases go on past the next
  playout grant, so that the refill is lost and the circuit's later
  descriptors never play. The sign-off mutant check of the slice on commit
  ad92a07 caught 28 of 30 mutants and 18 of 20 in control logic (the
  release run 28 and 17), and that of the top 27 of 30 and 20 of 20, as in
  the release run.
- One mutant of the protected-operation logic (D1 and D4) survives because
  no port can show it, top 32 of the sign-off mutant check of commit
  b975dc3: a path's pending measure set to 1 when a hold or clear empties
  that path's pending release. The flag is read only while that release is
  pending, which only a good end sets, and that end writes the flag in the
  same cycle. The other survivors in that logic of the check of commit
  0b4c77c (slice 18, 20 and 102, top 1, 97 and 105) are caught by run
  delays in the check of commit b975dc3 (the numbers and the sampled
  instances change from run to run). A clear that sets a circuit's starting
  path to B, applied to a copy of the RTL, passes run delays too: the
  starting path is read only at an end of one of the circuit's copies, no
  copy of a circuit ends while it is not started, and the start writes the
  starting path first.

  A probe checked the premises of both with an assertion each, that no end
  of a circuit comes while it is not started and that no pending release is
  read that no end has written since the last hold or clear. Both held in
  all eleven bench runs with the cases of commit b975dc3, and each of them,
  with its condition turned round, failed run workload.

  The starts on path B with a cut copy run in circuits 0 to 5 and 7 to 10
  across the slices, and circuit 6 of every slice carries other cases of
  run delays, none of which passes a start to the other path. No run
  therefore shows a fault of the hand-off in circuit 6 of a slice.
- The top's hold slack at sign-off was +0.027 ns in the run of commit
  84b7278 (+0.016 ns in the release run), in shift mode, on the reset's
  path from ``rst_core_n`` into its synchronizer, which the layout stages
  of that run did not time (outside shift mode the reset has no hold
  check). The top's hold repair now sees shift mode too, and sign-off's
  release run of commit 1c6f24c gives +0.091 ns in every mode at the fast
  corner.
- The equivalence check holds ``scan_en`` at 0 and leaves the scan outputs
  out; at the top it checks no clock-domain crossing (*Tools*, section
  *Equivalence*, gives the reasons).
