Release 1.0
===========

Release 1.0 is commit 2409017. This record gives its release run: ``make
signoff SIGNOFF_FLAGS=--record`` on a clean clone of that commit, at 8
threads, with ``build/`` a link to an empty folder, then ``make -j2
handoff`` in the same clone. The run took 3,726 s and ended with "every
step passed or is listed in signoff/pending"; the hand-off took 82 s. The
figures that ``--record`` wrote are in ``runs/signoff.csv``. ``make ci``
(through ``.ci/run``) passed on clean clones with an empty HOME of the same
commit (1,215 s) and of the later documentation commits 5a235d8 (1,213 s)
and 8ff9760 (1,254 s).

.. image:: images/cem_top_final.png
   :width: 90%

Verdict
-------

Both levels: SIGNOFF PASS. The release is not signed off, because two of
the project's own checks stand open (listed in ``signoff/pending``), so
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

Figures against runs/signoff.csv
--------------------------------

``--record`` writes the figures, so the record check compares nothing in
this run. Against the previous release (commit 3eea508's run, on the
5,325.60 um strip) they moved as the new outline makes them:

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Top
   * - setup slack (ns)
     - +0.279
     - +0.711 (was +0.101)
   * - hold slack (ns)
     - +0.049
     - +0.016
   * - die area (um2)
     - 1,417,500 (was 1,452,000)
     - 6,628,500 (was 6,925,000)
   * - power (mW, typical, workload run)
     - 22.42
     - 115.62
   * - synthesized cells
     - 21,837
     - 18,327

Sign-off details: DRC 0 markers and LVS clean at both levels; IR drop
0.169% (slice) and 0.065% (top) with sign-off's activity; coverage 99.7%
lines and 98.9% branches (slice), 99.0% and 98.0% (top); mutants 93.3% and
85% in control logic (slice), 90% and 100% (top); gate-level simulation 22
of 22 items at each level.

Mutants that survive the runs, open (no better test has been written yet):

- slice: 4 (``cem_mbist.sv:195``, the BIST read enable stuck at 1), 6
  (``cem_sram_512x64.sv:54``, ``bist_en_q`` never reset), and in control
  logic 96 and 104 (``cem_descriptor_ring.sv:139`` and ``:111``, the
  ring's refill) and 100 (``cem_merger.sv:394``, ``cw_own ==
  COPY_STREAMING`` stuck at 0, which no port may show);
- top: 6 (``cem_circuit_map.sv:156``, ``displaced_a`` never reset), 31
  (``cem_merger.sv:509``, slice 2's ``end_circuit[5]``) and 33
  (``cem_merger.sv:385``, slice 3's ``cw_lost_run_now[1]``).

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
     - utilization of the top's rows 59.7% placed (63.1% routed)
   * - top-tracks
     - pass
     -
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
       across a slice edge +2.441 ns setup (slow), +0.246 ns hold (fast)
   * - port-budgets
     - open (listed)
     - slice 0's bist_hold needs 4.014 ns against 3.2 ns; every other
       group within its budget
   * - clock-report-slice, clock-report-top
     - pass
     -
   * - ir-mbist-slice, ir-mbist-top
     - pass
     - first MBIST phase, SRAM enables as driven: slice 0.186%, top 0.879%
       of 1.2 V, against 1.5% each
   * - em-slice, em-top
     - pass
     - worst ratio to the LEF's current limits 0.219 (slice, Metal1) and
       0.248 (top, TopMetal1 over a slice's pins)

Hand-off
--------

``make -j2 handoff`` built all 74 files of ``build/handoff`` (listed in its
``MANIFEST.sha256``) from this run's layouts: GDS, LEF (west pins on Metal3
and Metal5 from 1,225.14 um to 1,284.78 um, north 70 pins, south 80),
Liberty at slow and fast for func and mbist, netlists, SPEF per corner, SDC
as numbers, the slice budgets and the scan and MBIST map.
