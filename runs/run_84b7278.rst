Run of commit 84b7278
=====================

This record gives the full run of commit 84b7278: ``make signoff
SIGNOFF_FLAGS=--record`` on a clean clone of that commit, at 8 threads,
with ``build/`` a link to an empty folder, then ``make -j2 handoff`` in the
same clone. The run took 3,473 s and ended with "every step passed or is
listed in signoff/pending"; the hand-off took 63 s. The figures that
``--record`` wrote are in ``runs/signoff.csv``. ``make ci`` (through
``.ci/run``) passed on a clean clone with an empty HOME of commit e57d5bd,
which adds this record to 84b7278, in 1,219 s. The same run on commit
faa9a8b, whose layout stages and tests are those of 84b7278 (84b7278
changes only the floorplan check and its test), took 3,547 s and wrote the
same ``runs/signoff.csv`` and the same port budget report, byte for byte.

.. image:: images/cem_top_final.png
   :width: 90%

Verdict
-------

Both levels: SIGNOFF PASS. The block is not signed off, because one of
the project's own checks stands open (listed in ``signoff/pending``), so
``signoff run --release`` was not run.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Level
     - Verdict
     - Notes
   * - cem_slice
     - SIGNOFF PASS
     - 28 checks pass; lock, frozen, rebuilt, levels, faults and record not
       applicable. The clone has no lock beside it, so sign-off compared
       none there; ``signoff lock`` in the working tree gives LOCK PASS.
   * - cem_top
     - SIGNOFF PASS
     - 29 checks pass, levels with the slice's verdict; lock, frozen,
       rebuilt, faults and record not applicable, as above.

Figures against release 1.0
---------------------------

``--record`` writes the figures, so the record check compares nothing in
this run. The slice's layout and figures are those of release 1.0 (its
routed DEF and views are the same, byte for byte). The top's moved with
the budget constraints of the layout stages (``cem_top_slice_inputs.rst``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Top
   * - setup slack (ns)
     - +0.279
     - +0.429 (was +0.711)
   * - hold slack (ns)
     - +0.049
     - +0.027 (was +0.016)
   * - cell area (um2)
     - 464,133
     - 402,973 (was 404,755)
   * - wire length (um)
     - 2,114,800
     - 1,600,240 (was 1,579,550)
   * - power (mW, typical, workload run)
     - 22.42
     - 115.54 (was 115.62)

The top's worst setup path is inside the clock-recovery loop
(``u_loop.predicted[31]``); its worst hold path is the shift mode's reset
into its synchronizer, which the layout stages do not time.

Sign-off details: DRC 0 markers and LVS clean at both levels; IR drop
0.169% (slice) and 0.056% (top) with sign-off's activity; coverage 99.7%
lines and 98.9% branches (slice), 99.0% and 98.0% (top); mutants 93.3% and
90% in control logic (slice), 90% and 100% (top); gate-level simulation 22
of 22 items at each level.

Mutants that survive the runs: slice 4, 6, 100 and 104, top 6, 31 and 33.
No port can show any of them; ``doc/design_review.rst`` (*Weaknesses
found*) gives the reason for each. Slice mutant 96, a survivor in release
1.0, is caught by run ``circuits``.

Own checks
----------

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Step
     - Result
     - Figure
   * - slice-check-floorplan
     - pass
     - utilization 61.9% placed
   * - top-check-floorplan
     - open (listed)
     - utilization of the top's rows 59.4% placed (62.9% routed); every
       other item passes
   * - top-tracks
     - pass
     - north band's busiest cut: 130 wires on 180 tracks
   * - equiv, equiv-fault
     - pass
     - both levels equivalent; the check fails on a changed gate
   * - xcheck
     - pass
     -
   * - scan-shift-slice, scan-shift-top
     - pass
     - 20 chains: 16 x 972, 1,162, 1,162, 1,163 and 83
   * - mbist-netlist-slice, -top, and their -faults twins
     - pass
     - 22 SRAMs pass after 20,516 cycles (limit 30,000); stuck cells found
   * - merge-latency
     - pass
     - 7 cycles against 9
   * - flat-timing
     - pass
     - no failing path in func, mbist and shift at slow and fast; worst
       across a slice edge +2.310 ns setup (slow), +0.235 ns hold (fast)
   * - port-budgets
     - pass
     - every group within its budget; slice 0's bist inputs need 1.708 ns
       (4.014 ns in release 1.0); the worst need on a 3.2 ns bus is
       2.477 ns (slice 3's ``rb_wdata``)
   * - clock-report-slice, clock-report-top
     - pass
     -
   * - ir-mbist-slice, ir-mbist-top
     - pass
     - first MBIST phase, SRAM enables as driven: slice 0.186%, top 0.879%
       of 1.2 V, against 1.5% each
   * - em-slice, em-top
     - pass
     - worst ratio to the LEF's current limits 0.219 (slice) and 0.248
       (top, TopMetal1 over a slice's pins)

Hand-off
--------

``make -j2 handoff`` built all 74 files of ``build/handoff`` (listed in its
``MANIFEST.sha256``) from this run's layouts in 63 s.

Stopped run
-----------

A first ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit
b832722 (the layout changes of a9c2179 with the pending row taken off) was
stopped after 10 minutes, during the slice's sign-off, once the refill
test of run ``circuits`` was merged: that test changes the bench, the
coverage and the mutant checks. It judged nothing; the run of commit
faa9a8b followed it.

Not run
-------

- ``signoff run --release``, since one own check stands open.
- The stricter antenna deck of the machine's notes on the top's GDS, and
  density rules and metal fill (as in release 1.0).
