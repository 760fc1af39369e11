Functional ECO for protected operation
======================================

The review of protected operation (*ESTEEM-CEM Design Review*, section
*Review of protected operation*) found four serious faults in release 1.0,
P1 to P4, and one minor one. Their fixes are a functional ECO on release
1.1: patches of the RTL, the reference model, the testbench and cases and
the documents in ``eco/protected/``, which ``make eco-src`` applies to a
copy of the project in ``build/eco/src``, and an ECO stage on each level's
routed layout (``make eco``). This record gives the runs made so far. The
ECO is not yet signed off, and release 1.2 does not exist yet.

Cases before and after the fix
------------------------------

``make eco-before`` builds a second copy with every patch but the RTL's and
runs the testbench and the loop's unit tests on the released RTL. On
release 1.1's RTL:

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Finding
     - Released RTL
     - Patched RTL
   * - P1
     - Run ``outage`` fails: circuit 41's release point stays at 15 (``read
       0x3ac cut state: 0101000f, expected 010103eb``), AIS for 15 to 24 and
       every number from 1,000 on are missing
     - Run ``outage`` passes
   * - P2
     - The loop unit cases at 0 and +/-8 cycles of variation stay 10.000
       ppm off a far end at +10 ppm (bound 1 ppm)
     - 0.487 and 0.460 ppm
   * - P3
     - The reroute cases give 8.461 and 9.042 ppm (bound 5 ppm); run
       ``registers`` fails on ``LOOP_GAIN``'s reset value
     - 0.104 and 1.368 ppm; ``registers`` passes
   * - P4
     - Run ``delays`` fails: circuit 9's first word of number 107 comes
       40,051 cycles after its due time (allowed 1 to 380), and so every
       later number
     - Run ``delays`` passes

With the patches every one of the 11 runs passes (15 s with the Verilator
build), and the model's and the loop's tests pass, 41 of 41 (``make
eco-bench``, ``make eco-tests``). Sign-off's design and bench checks pass on
the ECO's configurations, run from the copy. The reference model's cases
also fail on the released model: ``test_cut_copy_is_declared_lost`` (no AIS
after 14), ``test_reference_change_keeps_the_schedule`` (due spacing
{-27400, 12600, 52600} against {12600}), and the loop's dead zone and
reroute tests.

P3's reset threshold is 2^14 cycles, not the 2^13 that the review suggested:
with 2^13 the model's C1 case under +/-50 us took 11 new anchors in its
first 200 events, because an anchor is a single arrival and the errors
after it reach twice the delay variation.

ECO on the released layouts
---------------------------

The ECO stage (``eco/protected/stage.tcl``, ``make eco``) reads a level's
final layout, takes out the fill, and takes in a reference netlist: the
patched RTL's synthesis with the scan twins swapped in and the released
chains stitched as the released layout has them, so that only the patch's
logic differs. The released cells are held in place. New cells leave the
channels' fences, new flip-flops get clock leaves of their own where a leaf
would exceed the fanout of 8 and are stitched into the chain of their
nearest released flip-flop, and the new cells are spread among the held
ones by an incremental, routability-driven global placement, routed, and
repaired with the level's own ECO margins, the released cells still held.
At the top the gates that feed the loop's registers are taken out first,
so that the patched synthesis's own gates replace them.

Three runs were made, each judged at the ECO stage's extraction (the
flow's figures, not sign-off's). The first two ran in a working tree
between commits 79b6ea4 and 33e721d, with the RTL patch of commit 79b6ea4;
the clearing of the loop's cones was tried there from a scratch copy of the
stage. The last is ``make eco`` in a working tree equal to commit 74dfc17.
All ran on the layouts that release 1.1's flow builds, at 8 threads.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Run
     - Slice, setup / hold (ns)
     - Top, setup / hold (ns)
   * - First RTL, netlist update alone
     - -2.194 / +0.051
     - -4.854 / +0.091
   * - The same, the loop's cones cleared at the top
     - --
     - -0.767 / +0.093
   * - P4's offset written a cycle after the release (RTL of this record),
       new cells out of the fences, loop's cones cleared
     - -1.459 / +0.024
     - -0.631 / +0.091

Figures of the last run:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Slice
     - Top
   * - Cells added
     - 1,859 (978 of them out of the fences)
     - 6,689 gates of the loop out, the patched synthesis's in
   * - New flip-flops, chains after stitching
     - 253; 972, 1,024, 1,173, 972
     - 5 (renamed by synthesis); 1,162, 1,162, 1,163, 83
   * - Router violations
     - 0
     - 0
   * - Cells over the rows
     - 68.5%
     - 48.4% of the free core
   * - Worst setup endpoint
     - ``u_merger.r2_offset[19]``
     - in ``u_loop``

At the slice the first run's worst paths ran from the release stage's own
logic (about 5 ns) through the new offset logic into the offset registers,
whose new cells stood up to several hundred um away: the released cells
leave no free sites beside the merger's release logic. Writing the offset a
cycle later took those registers off the worst list. What misses now is
the offset's measure subtraction, ``poke_due``, ``r2_valid`` and
``r2_due``, between -1.1 and -1.5 ns. Each RTL change that took them off
the release stage, tried in full re-placements of the slice, cost more in
cells and routing than it gained. At the top the netlist update had kept
the released adder of the frequency update and put the dithered rounding's
gates ahead of it, some 80 cells deep where the patched synthesis has 39;
with the loop's cones cleared the path is the synthesis's again.

The place-and-route tool's own functional ECO, which also moves released
cells, tried from a scratch script on the reference netlists of commit
79b6ea4, left -2.18 ns at the slice with 4,477 released cells moved, and
-1.14 ns at the top with 1,471 moved, on global-route estimates (first
RTL).

Both levels were also built again from the first RTL on release 1.1's
floorplan, pins and outline (the levels' own flows in the copy of commit
33e721d): the slice
met setup with +0.321 ns and hold with +0.063 ns at its ECO stage, but its
placed cells took 67.1% of its rows, against the window of 61% to 63%; the
top met setup with +0.296 ns and hold with +0.091 ns. With the offset
written a cycle later (the RTL of commit 74dfc17), the rebuilt slice met
setup with +0.215 ns at 4 threads.

Mutants of the patched RTL
--------------------------

Sign-off's mutant check (``signoff run CONFIG --only mutants``, each
configuration from the patched copy, at 4 threads) first ran on the patches
of commit 74dfc17 and passed with survivors in the new logic. Run delays
then got a phase of schedule-offset cases after its wander phase (commit
e596d31), one case for each of these survivors:

.. list-table::
   :header-rows: 1
   :widths: 10 38 52

   * - Mutant
     - What it changes
     - Case in run delays
   * - Slice 15
     - ``offset_pending``'s clear on a disable, start or restart held off
       (circuit 9)
     - Circuit 57: the copy that makes path B the reference ends bad, so the
       offset waits. After eight losses B's copy of 1,000 restarts the
       circuit and ends bad too, and the copies after it come 300 cycles
       late. They are due at their arrival, and the mutant measures again
       and plays them on the schedule, 253 to 291 cycles early.
   * - Slice 20
     - ``measure_valid``'s circuit compare inverted: a start of another
       circuit in the cycle before stops the measure's write
     - Circuit 48 measures an offset of -400 with its eighth copy on path A,
       whose end comes in the cycle before circuit 50's start is compared.
       Its ninth copy comes 300 cycles late and is due at its arrival less
       the offset. The mutant plays it on the schedule, 268 cycles early.
   * - Top 2
     - ``fresh_here``'s circuit compare held true (slice 0, circuit 1): any
       start in the slice clears the offset
     - Circuit 1 measures -400, circuit 5 of its slice starts later. The
       mutant plays circuit 1's later numbers 342 to 378 cycles early.
   * - Top 27
     - Bit 11 of the measured offset held at 0 (slice 1, circuit 6)
     - Circuit 22 measures -400, whose bit 11 is set. The mutant plays its
       later numbers at the allowance, 429 cycles late and more.
   * - Top 97
     - ``r1_follow``'s slot compare held true (slice 0): a number released
       at another number's good end takes that copy's due time
     - Circuit 5, target two periods plus 6 cycles, loses 3 and 8, and the
       ends of 5 and 10 come 10 cycles after 3 and 8 are due, while the held
       4 and 9 wait for the release scan. The mutant plays 4 and 9 at the
       allowance, 414 to 452 cycles late.

Each case was first seen to fail: run delays in the simulator on scratch
copies of the patched RTL, each with one mutant made by hand (for the top's
mutants in every slice), failed on exactly the circuit given above, and the
released cases passed with all five. The patched RTL passes the new run
delays, with all 11 runs (``make eco-bench``) and the 41 model and loop
tests (``make eco-tests``). The copy of circuit 5 that ends keeps to the
schedule, because the merger and the model choose its own due time
differently there (*ESTEEM-CEM Design Review*, section *Weaknesses found*).

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Configuration
     - Patches of commit 74dfc17, survivors
     - Commit e596d31, survivors
     - Limits
   * - Slice
     - 86.7% (26 of 30), 90% in control logic; 4, 6, 15, 20, 100, 104
     - 93.3% (28 of 30), 90%; 4, 6, 100, 104
     - 85%, 70%
   * - Top
     - 90% (27 of 30), 95%; 2, 6, 27, 97
     - 96.7% (29 of 30), 100%; 6
     - 85%, 70%

No survivor is left in the ECO's logic. Those left are release 1.0's
survivors that no port shows, with their reasons in *ESTEEM-CEM Design
Review*: slice 4 (memory BIST read enable), 6 (``A_BIST_EN``'s flip-flop
without reset), 100 (twin term) and 104 (ring refill under memory BIST),
and top 6 (the map's ``displaced_a`` without reset). Run delays now drains
at cycle 497,669 instead of 471,549, and all 11 runs take 13.7 s, delays
6.6 s of it, built as sign-off builds them.

Open
----

- Setup at both levels' ECO stages, by 1.459 ns and 0.631 ns.
- The claims that nothing reads a circuit's offset in the cycle after its
  start or its measure rest on the pipeline's rules, 14 million random
  cycles against the first RTL and a proof over one circuit's offset
  register, not on a proof of the whole merger.
- The ECO's sign-off configurations (``signoff/cem_slice_eco.toml``,
  ``signoff/cem_top_eco.toml``) have run their design, bench and mutant
  checks only; ``make signoff`` does not yet run the ECO.
