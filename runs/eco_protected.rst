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

Sign-off's mutant check on the ECO's slice configuration, run from the
patched copy of commit 74dfc17, passes: 86.7% of all mutants (26 of 30) and 90% in control
logic. Two of its survivors are in the new logic: mutant 15
(``offset_pending``'s clear held off) and mutant 20 (``measure_valid``'s
circuit compare inverted). They need better tests. The other two are
release 1.0's survivors 4 and 6.

On the ECO's top configuration it passes with 90% of all mutants (27 of
30) and 95% in control logic. Its survivors 2 (``fresh_here``'s circuit
compare held true), 27 (bit 11 of a measured offset held at 0) and 97
(``r1_follow``'s slot compare held true) are in the new logic of the
merger, which the top's bench runs through the slices; survivor 6, an
unreset register of the map, lies outside the ECO's changes.

Release steps of the ECO
------------------------

``make signoff`` runs the ECO after release 1.1's steps: ``make eco`` with
the ECO's pictures (``make eco-images``), ``signoff run`` and then
``signoff run --release`` on the ECO's slice and top configurations from
the patched copy, the own checks of ``make signoff`` on the ECO's layouts
(``make eco-checks``) and the hand-off views from them (``make
eco-handoff``, into ``build/eco/handoff/``). With ``SIGNOFF_FLAGS=--record``
the sign-off runs write their figures into the copy's
``runs/signoff.csv``, and ``make eco-record`` then takes the rows of
``cem_slice-eco`` and ``cem_top-eco`` into the project's file, to be
committed with the run.

The checks run through the copy's make, so that they read the patched RTL,
testbench and documents, with their build folders under ``build/eco/``.
That make takes the ECO's netlists, layouts, streams and slice views as
built, so no check can start a stage. Two kinds of check are left out or
changed:

- The floorplan checks of both levels and the track count in the band read
  the placed DEF, which the ECO has not: it holds the released cells, pins
  and outline in place, and sign-off's frozen check holds the pins and
  outline to the released layout.
- The ECO stage stitches its new flip-flops into the released chains but
  writes no chain report. The scan checks walk each chain on the ECO's
  final layout instead, from its scan input to its scan output, and
  compare the shift with that walk and with the netlist's scan flip-flops.

``make eco-checks`` ran once at 4 threads on the ECO's layouts of the last
run above (commit 74dfc17), with the make files of commit 4612862. The
scan shift of the top ran again after commit 3cdfea7 and the port budgets
after commit 9f01dfb, each of which mended the step itself and changed no
other. The sign-off runs of the ECO's
configurations were not made. Times include the netlists and simulations
that each step built; the memory BIST activity run of the IR checks ran
twice, since the copy was made again between the two steps.

.. list-table::
   :header-rows: 1
   :widths: 26 8 9 57

   * - Step
     - Result
     - Time (s)
     - Figures or cause
   * - ``eco-equiv``
     - fail
     - 14
     - The slice is equivalent to the patched RTL (9 s). The top's proof
       is rejected before it starts: net ``net4350`` has no driver. It
       joins the B inputs of ``_18998_`` and ``_19016_``; the released top
       drives it from the repair buffer ``fanout4350``, which the ECO's
       layout no longer holds.
   * - ``eco-equiv-fault``
     - fail
     - 31
     - The slice's changed gate is found (not equivalent, 26 s); the top's
       copy is rejected on ``net4350`` as above.
   * - ``eco-xcheck``
     - pass
     - 4
     - No control output unknown after reset
   * - ``eco-scan-shift-slice``
     - pass
     - 6
     - 4 chains of 972, 1,024, 1,173 and 972
   * - ``eco-scan-shift-top``
     - pass
     - 9
     - 20 chains; the top's 1,162, 1,162, 1,163 and 83, each clock alone
       too
   * - ``eco-mbist-netlist-slice``, ``-top``
     - pass
     - 5, 11
     - 10,254 and 20,516 cycles against 30,000
   * - ``eco-mbist-netlist-slice-faults``, ``-top-faults``
     - pass
     - 6, 11
     - Every stuck cell found
   * - ``eco-merge-latency``
     - pass
     - 9
     - 7 cycles against 9
   * - ``eco-flat-timing``
     - fail
     - 678
     - Setup -1.336 ns at the slow corner in func and mbist, 2,192
       endpoints inside the slices (worst ``u_slice0/u_merger.r2_offset[19]``
       from ``poke_valid[0]``), the ECO stage's known miss; hold met;
       across a slice edge +1.737 ns setup and +0.150 ns hold
   * - ``eco-port-budgets``
     - fail
     - 834
     - Slice 0's and slice 1's ``bist_hold`` input miss its 3.2 ns budget
       by 0.297 ns and 0.196 ns in every mode (the top needs 3.497 ns
       there, where release 1.1 met it)
   * - ``eco-clock-report-slice``, ``-top``
     - pass
     - 8, 11
     -
   * - ``eco-ir-mbist-slice``, ``eco-em-slice``
     - pass
     - 1,010, 879
     - VDD 0.185%, VSS 0.082% against 1.5%; worst current ratio 0.215
   * - ``eco-ir-mbist-top``, ``eco-em-top``
     - pass
     - 109, 8
     - VDD 0.906%, VSS 0.850% against 1.5%; worst current ratio 0.256
   * - ``eco-liberty-check``, ``eco-liberty-check-fault``
     - pass
     - 285, 241
     - No port over 20 ps optimistic; the shortened arc fails the check
   * - ``eco-antenna-strict``, ``eco-antenna-strict-fault``
     - pass
     - 1,286, 11
     - Worst ratio 190.4 in the slice, 159.8 on a net across a slice edge
   * - ``eco-images``
     - pass
     - 20
     -
   * - ``eco-handoff``
     - fail
     - 11
     - Flat timing fails as above. With every other view built (``-k``,
       17 s after the Liberty check's views), the GDS is the ECO's top
       stream, the netlists and SPEF come from the ECO's DEFs, the LEF from
       its top database, and the scan map finds all 20,134 scan flip-flops
       on the 20 chains above.

Open
----

- Setup at both levels' ECO stages, by 1.459 ns and 0.631 ns.
- The surviving mutants in the new logic: 15 and 20 at the slice, 2, 27 and
  97 at the top.
- The claims that nothing reads a circuit's offset in the cycle after its
  start or its measure rest on the pipeline's rules, 14 million random
  cycles against the first RTL and a proof over one circuit's offset
  register, not on a proof of the whole merger.
- The ECO's sign-off configurations (``signoff/cem_slice_eco.toml``,
  ``signoff/cem_top_eco.toml``) have run their design, bench and mutant
  checks only. ``make signoff`` runs them in full and with ``--release``,
  but has not yet been run with the ECO.
- The undriven net ``net4350`` in the ECO's top layout, which fails
  equivalence there.
- Slice 0's and slice 1's ``bist_hold`` budget in flat timing, by 0.297 ns
  and 0.196 ns.
