Functional ECO for protected operation
======================================

The review of protected operation (*ESTEEM-CEM Design Review*, section
*Review of protected operation*) found four serious faults in release 1.0,
P1 to P4, and one minor one. Their fixes are a functional ECO on release
1.1: patches of the RTL, the reference model, the testbench and cases and
the documents in ``eco/protected/``, which ``make eco-src`` applies to a
copy of the project in ``build/eco/src``, and an ECO stage on each level's
routed layout (``make eco``). This record gives the runs that led to
release 1.2; its release run is in ``release_1_2.rst``. Release 2.0 took
the patches into the design's own sources and removed the copy, its make
targets and the ECO's configurations; check out commit 4df4f6c to run them.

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

With the patches every one of the 11 runs passes (15 s in the
simulator), and the model's and the loop's tests pass, 41 of 41 (``make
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

Layouts
-------

Both levels are built again from the patched RTL by the released flow, on
release 1.1's floorplans, pins and outlines (``make eco``; the slice in
``build/eco/cem_slice``, the top in ``build/eco/cem_top``). Their pins and
outlines are release 1.1's, which sign-off's frozen check holds, so the
slice's pins and the top's floorplan stand. The in-place ECO stage stays
(``eco/protected/stage.tcl``, ``make eco ECO_SLICE_IN_PLACE=1
ECO_TOP_IN_PLACE=1``), and the runs below show why neither level uses it.

In place, the stage reads a level's released final layout, takes out the
fill, and takes in a reference netlist: the patched RTL's synthesis with
the scan twins swapped in and the released chains stitched as the layout
has them. At the top it first takes out the gates that serve only the
clock recovery loop's registers, so that the synthesis's own gates replace
them. The released cells stay where they are. The new cells are placed
among them by an incremental, routability-driven global placement, routed,
and repaired twice on the extracted wires with the level's own ECO
margins, the released cells held. New flip-flops join the chain of their
nearest released flip-flop. Loads that the new netlist adds to a kept net
of the north band move behind a buffer of their own.

Five ECOs of the slice in place missed setup by 0.9 to 2.2 ns. The patch
puts a choice of 16 offsets and a 24-bit difference in front of
``poke_due``, and the late-copy compare in front of ``r2_valid``. The
released layout holds the registers at the two ends of these paths up to
1 mm apart (``stream_circuit`` and ``poke_due`` of path A stand 370 um
across and 630 um up from each other), and the merger's rows leave no
free sites beside their logic. Each repair gained on placement estimates,
and the rerouted wires took most of it back.

The top's ECO in place met timing on the released slice (+0.305 ns setup,
+0.091 ns hold). With the slice built again, its pins and outline are the
same but its inner shapes beside the pins are not. Sign-off on that top
found its released wires 86 times too close to the new slice's edge shapes
and 5 times touching them (routing and lvs checks). The stage then took
the new slice abstract into the top's layout and routed every net on the
slice pins again: 26 spacing faults and 3 lvs faults stayed, where the
router's pin access dropped vias onto the slice's inner Metal2. The top
built again by its flow passes both checks.

ECO runs, each judged at its stage's own extraction (the flow's figures,
not sign-off's), at 8 threads, on the layouts that release 1.1's flow
builds. The first three ran in working trees at commits 79b6ea4 to 74dfc17,
the others in one working tree, from commit 5de3913 to commit e285116.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Run
     - Slice, setup / hold (ns)
     - Top, setup / hold (ns)
   * - The router's own functional ECO, which moves released cells (first
       RTL, global-route estimates)
     - -2.18, 4,477 released cells moved
     - -1.14, 1,471 moved
   * - Netlist update alone (first RTL)
     - -2.194 / +0.051
     - -4.854 / +0.091
   * - P4's offset written a cycle after the release, new cells out of the
       fences, the loop's cones cleared at the top (commit 74dfc17)
     - -1.459 / +0.024
     - -0.631 / +0.091
   * - Synthesis keeps 1.5 ns in hand on the slice's changed registers and
       1.0 ns on the loop's, repair at high effort may spend area for time
     - -1.296 / +0.052
     - -0.818 / +0.092
   * - The same, new cells packed at a density of 0.90 (slice)
     - -1.478
     - --
   * - The top's kept-net loads behind a buffer of their own: the MBIST
       hold's kept inverter had taken 141 new loads, 0.9 pF
     - --
     - -0.221
   * - 1.5 ns in hand on the loop's registers in synthesis (top)
     - --
     - +0.210 / +0.093
   * - Repair of the new cells on their placement before routing, with
       0.5 ns in hand, then two repairs on the extracted wires (slice)
     - -0.907
     - --
   * - The slice built again from the patched RTL; the top in place, two
       repairs on the extracted wires (``make eco``, commit a9725a1)
     - +0.215 / +0.058
     - +0.309 / +0.091
   * - The top's loop cleared only where its gates serve nothing else: a
       shared repair buffer taken out had left 18 pins undriven, which
       sign-off's structure check found (commit b9e1f60)
     - --
     - +0.305 / +0.091
   * - The top built again from the patched RTL on the rebuilt slice
       (``make eco``, commit 951cf3a)
     - +0.215 / +0.058
     - +0.020 / +0.089
   * - The top built again takes release 1.1's pins back after its
       floorplan: its flow had placed 267 of 274 pins elsewhere for the
       patched netlist, and sign-off's frozen check failed on them (``make
       eco``, commit e285116)
     - +0.215 / +0.058
     - +0.099 / +0.100

A second-round run of the slice in place without the repair on placement
was stopped: its router had not converged after 124 passes.

The slice's hold budget at the rebuilt top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slice's playout, event and register read outputs hold 0.15 ns past its
mean clock arrival (a ``-min`` output delay of -0.15 ns, *ESTEEM-CEM
Specification*, section *Budgets*). The top built again takes those of
slices 1 and 2 earlier than that at the slow corner, by up to 0.074 ns
(``make eco-own-port-budgets`` in a working tree at commit 4df4f6c, the
same layouts as commit e285116's). Its own registers are clocked later
against the slices than release 1.1's (mean arrival at the slow corner,
``make port-budgets`` and ``make eco-own-port-budgets`` in that tree):

.. list-table::
   :header-rows: 1

   * - Mean clock arrival, slow corner (ns)
     - Release 1.1
     - ECO, both levels built again
   * - The slice alone
     - 1.353
     - 1.576
   * - The top's own registers, flat
     - 1.784
     - 2.359
   * - Slices 0 to 3, flat
     - 1.707, 1.746, 1.719, 1.728
     - 2.074, 2.088, 2.093, 2.048
   * - Worst hold margin of the slice outputs, slow corner
     - +0.180 (``po`` of slice 2)
     - -0.074 (``po_circuit[1]`` of slice 1)

Why the top's registers moved 0.27 ns later than slices 1 and 2, where
release 1.1's were 0.04 to 0.08 ns later, has not been traced in the clock
tree. ``make eco ECO_HOLD_BUDGET=1`` tries the slice's side: a patch holds
those outputs 0.3 ns (0.224 ns needed, 0.05 ns kept, rounded up to 0.1
ns) in the copy's slice constraints and specification. One run of it in
that working tree:

- The slice met timing at its ECO stage, +0.249 ns setup and +0.066 ns
  hold, with 504,871 um2 of cells (504,153 before). The stage put in 58
  hold buffers, and its router took 1,328 s to clear the 60 violations
  that the rerouted nets left over an SRAM of the jitter buffer.
- The top built again on that slice stopped at global routing: 7 gcell
  edges over their capacity by up to 2 tracks, in the north band over the
  center (x 2,750 to 2,830 um), on the ingress data nets, where its flow
  goes on with at most 4 edges over by 2.
- The port budgets on that slice, with the top of commit e285116's layout
  (built on the earlier slice's views), met every hold margin (worst
  +0.126 ns, ``po`` of slice 1 at the slow corner), but the register bus
  inputs' derived budget rose to 3.3 ns, over the 3.2 ns that the
  constraints give (worst need 3.078 ns at slice 3's ``rb_wdata[8]``,
  2.815 ns before): the check fails on that instead.

ECO_HOLD_BUDGET therefore stays 0 in the release, and the miss stands
open (``signoff/pending``).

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
built, so no check can start a stage. Two kinds of check differ:

- The floorplan checks of both levels and the track count in the band read
  the placed DEF, which only a level built again has. A level that takes
  the in-place stage leaves them out: it holds the released cells, pins
  and outline in place, and sign-off's frozen check holds the pins and
  outline to the released layout.
- The in-place stage stitches its new flip-flops into the released chains
  but writes no chain report. The scan checks walk each chain on the ECO's
  final layout instead, from its scan input to its scan output, and
  compare the shift with that walk and with the netlist's scan flip-flops.

``make eco-checks`` first ran once at 4 threads on the in-place layouts of
commit 74dfc17, with the make files of commit 4612862. The
scan shift of the top ran again after commit 3cdfea7 and the port budgets
after commit 9f01dfb, each of which mended the step itself and changed no
other. The sign-off runs of the ECO's configurations were not made then.
This table stays as that run's record: the layouts of release 1.2 are the
levels built again, and its run of these steps is in ``release_1_2.rst``.
Times include the netlists and simulations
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

The release run of commit 4df4f6c (``release_1_2.rst``) gave SIGNOFF PASS
at both levels on the ECO's configurations, in full and with
``--release``. These stay open:

- The slice's rows hold 67.6% of its cells placed, against the window of
  61% to 63%, in release 1.1's frozen outline (``signoff/pending``). A
  slice that holds the window needs a larger outline, and with it a new
  top floorplan, or less logic.
- The playout and register read outputs of slices 1 and 2 break the
  slice's hold budget at the slow corner by up to 0.074 ns at the top
  built again (``signoff/pending``; section *The slice's hold budget at
  the rebuilt top* above).
- The claims that nothing reads a circuit's offset in the cycle after its
  start or its measure rest on the pipeline's rules, 14 million random
  cycles against the first RTL and a proof over one circuit's offset
  register, not on a proof of the whole merger.
- The reference model does not flag a good end of a reference-path copy
  that comes while a number held behind a loss waits for the release
  scan: the merger then plays that copy on the schedule, the model at its
  arrival. Run delays keeps that copy on the schedule, where both agree
  (*ESTEEM-CEM Design Review* as patched, section *Weaknesses found*).
