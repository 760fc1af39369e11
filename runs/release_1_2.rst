Release 1.2
===========

Release 1.2 is commit 4df4f6c: release 1.1 with the functional ECO for
protected operation (``eco_protected.rst``). This record gives its full
run: ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of that
commit, at 8 threads, with an empty ``build/``. The run built release 1.1
from RTL to GDS and ran the sign-off command and every own check on it,
then built both levels again from the patched RTL (``make eco``), ran the
sign-off command on the ECO's slice and top configurations, in full and
then with ``--release``, took their figures into ``runs/signoff.csv``
(``make eco-record``), ran the same own checks on the ECO's layouts and
wrote the hand-off views from them (``make eco-handoff``). The full run
took 13,951 s and ended with "every step passed or is listed in
signoff/pending".

Release 1.2 is **not signed off**: sign-off gives SIGNOFF PASS at both
levels on the ECO's configurations, in full and with ``--release``, but
two own checks of the ECO's layouts stay open, each listed with its figure
and cause in ``signoff/pending``.

.. image:: images/cem_top_eco_final.png
   :width: 90%

Verdicts
--------

.. list-table::
   :header-rows: 1
   :widths: 24 22 54

   * - Run
     - Verdict
     - Notes
   * - cem_slice, release 1.1, full run
     - SIGNOFF PASS
     - 28 checks pass, as in release 1.1's record; its 15 figures equal
       those in ``runs/signoff.csv``
   * - cem_top, release 1.1, full run
     - SIGNOFF PASS
     - 29 checks pass, levels with the slice's verdict
   * - cem_slice-eco, full run
     - SIGNOFF PASS
     - 29 checks pass, frozen among them (pins and outline of release
       1.1's slice); lock, rebuilt, levels, faults and record not
       applicable (the clone has no lock beside it; ``signoff lock`` in
       the working tree gives LOCK PASS)
   * - cem_top-eco, full run
     - SIGNOFF PASS
     - 30 checks pass, frozen (pins and outline of release 1.1's top) and
       levels with the ECO slice's verdict among them; lock, rebuilt,
       faults and record not applicable
   * - cem_slice-eco, ``--release``
     - SIGNOFF PASS
     - 30 checks pass, record among them against the full run's figures
       (17 of 17 items)
   * - cem_top-eco, ``--release``
     - SIGNOFF PASS
     - 31 checks pass, levels with the slice's release verdict, record 17
       of 17 items

The verdict lines::

    SIGNOFF PASS cem_slice: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS cem_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
    SIGNOFF PASS cem_slice-eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF PASS cem_top-eco: 30 passed; not applicable: lock, rebuilt, faults, record
    SIGNOFF PASS cem_slice-eco: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS cem_top-eco: 31 passed; not applicable: lock, rebuilt, faults

The ECO's figures
-----------------

Sign-off's frozen check counts the ECO's changes against release 1.1's
layout of each level. Both levels are built again from the patched RTL
(``eco_protected.rst``, section *Layouts*), so nearly every cell counts as
moved and most nets as rerouted; the pins and outlines are release 1.1's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Top
   * - cells added
     - 10,525
     - 3,963
   * - cells removed
     - 7,866
     - 3,578
   * - cells resized
     - 12,233
     - 11,760
   * - cells moved
     - 19,223
     - 18,563
   * - nets rerouted
     - 34,202
     - 26,302
   * - cells after synthesis, release 1.1 and 1.2
     - 21,837 and 23,996
     - 18,327 and 18,433
   * - setup slack (sign-off), release 1.1 and 1.2
     - +0.279 and +0.219 ns
     - +0.451 and +0.310 ns
   * - hold slack (sign-off), release 1.1 and 1.2
     - +0.049 and +0.055 ns
     - +0.091 and +0.095 ns
   * - power in the workload, release 1.1 and 1.2
     - 22.4 and 24.3 mW
     - 115.7 and 123.0 mW
   * - IR drop (sign-off), release 1.1 and 1.2
     - 0.169% and 0.111%
     - 0.056% and 0.073%
   * - mutants, all and control, release 1.2
     - 93.3%, 90%
     - 96.7%, 100%
   * - lines and branches, release 1.2
     - 99.7%, 98.6%
     - 99.0%, 97.9%

The cases of findings P1 to P4 fail on release 1.1's RTL and pass on the
patched RTL (``eco_protected.rst``, section *Cases before and after the
fix*); sign-off's bench check ran them at both levels in this run.

Own checks
----------

Every own check of release 1.1's part passed. On the ECO's layouts
(``make eco-checks`` steps, through the patched copy's make):

.. list-table::
   :header-rows: 1
   :widths: 28 8 8 56

   * - Step
     - Result
     - Time (s)
     - Figures or cause
   * - ``eco-slice-check-floorplan``
     - open
     - 6
     - Utilization 67.6% (28,297 cells, 479,138 um2 over 709,260 um2 of
       rows) against 61% to 63%; every other item of the check passes,
       the scan chains among them
   * - ``eco-top-check-floorplan``, ``eco-top-tracks``
     - pass
     - 4, 5
     - The top's rows 62.5% (21,239 cells, 382,717 um2); busiest cut of
       the north band 126 wires on 180 tracks
   * - ``eco-equiv``, ``eco-equiv-fault``
     - pass
     - 22, 57
     - Both levels equivalent to the patched RTL; the changed gate of the
       fault is found (not equivalent)
   * - ``eco-xcheck``
     - pass
     - 4
     - No control output unknown after reset
   * - ``eco-scan-shift-slice``, ``eco-scan-shift-top``
     - pass
     - 6, 9
     - The slice's 4 chains of 1,035, 1,035, 1,035 and 1,036 flip-flops;
       20 chains at the top, its own 1,162, 1,162, 1,163 and 83
   * - ``eco-mbist-netlist-slice``, ``-top``, and their faults
     - pass
     - 5, 12, 6, 12
     - 10,254 and 20,516 cycles against 30,000; every stuck cell found
   * - ``eco-merge-latency``
     - pass
     - 11
     - 7 cycles against 9
   * - ``eco-flat-timing``
     - pass
     - 732
     - No failing path in func, mbist or shift at either corner; across a
       slice edge +2.467 ns setup at the slow corner, +0.189 ns hold at the
       fast one (``rb_rdata[5]`` of slice 1)
   * - ``eco-port-budgets``
     - open
     - 180
     - Hold of the playout and register read outputs at the slow corner:
       -0.074 ns at slice 1's ``po_circuit[1]``, -0.029 ns at slice 2's,
       -0.044 ns and -0.015 ns at ``rb_rdata[28]`` of slices 1 and 2, in
       every mode; no budget below its derivation, worst need 2.815 ns on
       a 3.2 ns bus (``rb_wdata[8]`` of slice 3)
   * - ``eco-clock-report-slice``, ``-top``
     - pass
     - 8, 11
     -
   * - ``eco-ir-mbist-slice``, ``eco-em-slice``
     - pass
     - 1,139, 9
     - VDD 0.102%, VSS 0.080% against 1.5%; worst current ratio 0.204
   * - ``eco-ir-mbist-top``, ``eco-em-top``
     - pass
     - 147, 8
     - VDD 0.903%, VSS 0.847% against 1.5%; worst current ratio 0.255
   * - ``eco-liberty-check``, ``eco-liberty-check-fault``
     - pass
     - 327, 249
     - 272 ports in every mode and corner, no port over 20 ps optimistic
       (at most +11 ps, ``scan_in[14]`` setup in mbist at the slow
       corner); the shortened arc of ``eg_tlast`` fails the check (+96 ps)
   * - ``eco-antenna-strict``, ``eco-antenna-strict-fault``
     - pass
     - 1,584, 13
     - No gate over the limit of 200: worst ratio 195.2 in the slice, 194.8
       at the top (inside a slice), 152.6 on a net across a slice edge;
       the fault runs fail as they must
   * - ``eco-handoff``
     - pass
     - 27
     - 76 files in ``build/eco/handoff/``, listed in ``MANIFEST.sha256``

Open
----

- The slice's utilization: 67.6% of its rows against the window of 61%
  to 63%. The slice keeps release 1.1's frozen outline, whose rows the
  released slice filled to 61.9%, and the patch adds each circuit's
  schedule offset with its choice and difference logic (39,828 um2 of
  cells placed). The window takes a larger outline, and a new top
  floorplan with it, or less logic.
- The hold budget of the playout and register read outputs of slices 1
  and 2 at the slow corner, by up to 0.074 ns. The top built again clocks
  its registers 0.27 ns after those slices at that corner (mean arrival
  2.359 ns against 2.088 and 2.093 ns), where release 1.1's top was 0.04
  to 0.08 ns after; flat timing meets hold across the edges. The trial of
  a 0.3 ns hold budget at the slice's outputs (``eco_protected.rst``) did
  not close it.

The cases of the findings were run again on release 1.1's RTL after this
run: ``make eco-before`` in a working tree at commit 4503421, whose
patches are those of commit 4df4f6c, found runs delays, outage and
registers failing, 8 runs passing, and 9 loop unit tests failing, as
``eco_protected.rst`` gives them.

Continuous integration
----------------------

``make ci`` through ``.ci/run`` on clean clones with an empty HOME and the
machine's environment otherwise:

- Commit 4503421 (release 1.2 and the hold budget trial's option, off by
  default): passed in 1,568 s.
- Commit b680021 (this record and the README's status): passed in 1,506 s.
- A first attempt on commit 4503421 with every variable of the
  environment cleared, not only HOME, failed in 1,247 s: without the
  flow's and kit's roots, synthesis could not read the technology LEF,
  and 15 unit tests of the netlist simulations failed. That attempt
  misstated CI's environment and says nothing of the commit; it decided
  that CI is run with HOME emptied alone.

Not run
-------

Sign-off's release runs leave out the kit's extra DRC rules, as for any
release over 10,000 cells, and check no density, and the layouts have no
metal fill.
