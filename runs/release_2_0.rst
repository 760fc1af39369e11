Release 2.0
===========

Release 2.0 is commit 337451b. This record gives its full run, ``make
signoff SIGNOFF_FLAGS=--record`` on a clean clone of that commit at 8
threads with an empty ``build/``, then ``signoff run --release`` on the
slice and then on the top, and ``make -j2 handoff``, in the same clone. The
full run took 5,846 s and ended with "failed steps: equiv-fault". Two more
own checks failed there and stand in ``signoff/pending`` (``port-budgets``
and ``liberty-check``). The two ``--release`` runs took 1,627 s together
and gave SIGNOFF PASS, and ``make -j2 handoff`` wrote 76 files, listed in
``MANIFEST.sha256``. The figures that ``--record`` wrote are in
``runs/signoff.csv``, in place of release 1.1's rows. ``make ci`` passed
through ``.ci/run`` on a clean clone of commit 337451b with an empty HOME in
1,880 s, and on commit 6f39713, which adds this record, in 1,634 s.

The ``--release`` runs and the hand-off ran beside the last own checks of
the full run (``liberty-check`` and ``antenna-strict``), in the same clone,
once both levels' full sign-off runs had ended: they judge and read the
same layouts and write only their own folders.

A first full run, of commit 4c3ad88, was stopped during the slice's
sign-off, when the top's pins were found out of release 1.1's order
(``release_2_0_layout.rst``, section *Pins*).

After the run, commit df9d853 changed the gate that ``make equiv-fault``
changes to one a register stage from the ports each way. On the release
run's netlists the check then found the changed netlists not equivalent:
in 36.6 s at the slice (``_21706_`` made an ``sg13g2_or2_1``) and in 18.2 s
at the top (``_16333_``), where the first gate by name had left the slice
undecided after 250 s.

.. image:: images/cem_top_final.png
   :width: 90%

Verdicts
--------

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - Run
     - Verdict
     - Notes
   * - cem_slice, full run
     - SIGNOFF PASS
     - 28 checks pass; lock, frozen, rebuilt, levels, faults and record not
       applicable (the clone has no lock beside it; ``signoff lock`` in the
       working tree gives LOCK PASS)
   * - cem_top, full run
     - SIGNOFF PASS
     - 29 checks pass, levels with the slice's verdict; lock, frozen,
       rebuilt, faults and record not applicable
   * - cem_slice, ``--release``
     - SIGNOFF PASS
     - 29 checks pass, record among them against the full run's figures; lock, frozen, rebuilt, levels and faults not applicable; the kit's extra DRC rules not run, as for a release of over 10,000 cells
   * - cem_top, ``--release``
     - SIGNOFF PASS
     - 30 checks pass, record 17 of 17 and levels with the slice's ``--release`` verdict; lock, frozen, rebuilt and faults not applicable; the ``rtl`` check notes that 51 of 12,577 compare points (the loop's ``error`` register) rest on 20,000 random cycles rather than a full proof

Sign-off's figures, against release 1.1's release run:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1
     - Release 2.0
   * - Slice setup, hold
     - +0.279 ns, +0.049 ns
     - +0.308 ns, +0.045 ns
   * - Top setup, hold
     - +0.451 ns, +0.091 ns
     - +0.460 ns, +0.096 ns
   * - Cells after synthesis, slice and top
     - 21,837 and 18,327
     - 24,668 and 18,448
   * - Slice outline
     - 1,122.72 x 1,262.52 um
     - 1,178.40 x 1,262.52 um
   * - Strip outline
     - 5,097.60 x 1,300.32 um
     - 5,320.32 x 1,300.32 um
   * - Placed utilization, slice and top's rows
     - 61.9% and 62.3%
     - 62.6% and 62.9%
   * - Lines and branches, slice
     - 99.7% and 98.9%
     - 99.8% and 99.0%
   * - Lines and branches, top
     - 99.0% and 98.0%
     - 99.0% and 98.1%
   * - Mutants, slice and top (overall and control)
     - 93.3% and 90%, 90% and 100%
     - 93.3% and 90%, 93.3% and 100%
   * - Power in the workload, slice and top
     - 22.4 mW, 115.7 mW
     - 24.1 mW, 122.3 mW
   * - IR drop (sign-off), slice and top
     - 0.169%, 0.056%
     - 0.074%, 0.053%

Own checks
----------

.. list-table::
   :header-rows: 1
   :widths: 28 12 60

   * - Step
     - Result
     - Figures
   * - ``flow_slice``, ``flow_top``
     - pass
     - 131 s and 65 s; slice setup +0.291 ns after its ECO stage
   * - ``slice-check-floorplan``, ``top-check-floorplan``
     - pass
     - slice 62.6% placed (29,373 cells, 487,682 um2 over 779,136 um2),
       top 62.9% (384,805 um2 over 611,874 um2)
   * - ``top-tracks``, ``top-pin-order``
     - pass
     - 274 pins in release 1.1's order on their edges
   * - ``equiv``
     - pass
     - both levels' routed netlists equal their RTL
   * - ``equiv-fault``
     - fail
     - the slice's netlist with ``_20631_`` made an ``sg13g2_or2_1``:
       verdict INCONCLUSIVE after 250 s ("no run was found that reaches a
       case in which the designs part; 475 registers of the golden stayed
       unknown"), which the demonstration counts as a failure; the top's
       part did not run
   * - ``xcheck``
     - pass
     - no control output unknown after reset
   * - ``scan-shift-slice``, ``scan-shift-top``
     - pass
     - 20 chains of 1,039 to 1,170 flip-flops and one of 83 on clk_reg
   * - ``mbist-netlist-slice``, ``mbist-netlist-top`` and their faults
     - pass
     - 22 SRAMs pass after 20,516 cycles (limit 30,000); stuck cells found
   * - ``merge-latency``
     - pass
     - 7 cycles against 9
   * - ``flat-timing``
     - pass
     - worst across a slice edge +2.206 ns setup (``bist_done`` of slice 0
       into the sequencer), +0.215 ns hold
   * - ``port-budgets``
     - open (listed)
     - the reset input in shift mode derives 21.6 ns against 21.5 ns
       (slice 0's need 21.326 ns and 0.2 ns kept); every other group within
       its budget; mean clock arrival at the slow corner top 2.146 ns,
       slices 2.008, 2.004, 1.987 and 1.912 ns
   * - ``clock-report-slice``, ``clock-report-top``
     - pass
     -
   * - ``ir-mbist-slice``, ``ir-mbist-top``
     - pass
     - 0.074% and 0.902% in the first MBIST phase
   * - ``em-slice``, ``em-top``
     - pass
     - worst ratio to the limit 0.185 and 0.255
   * - ``liberty-check-fault``, ``liberty-check-slice-fault``
     - pass
     - each check fails on its view with a shortened arc
   * - ``antenna-strict-fault``
     - pass
     - the strict deck finds the drawn fault
   * - ``liberty-check``
     - open (listed)
     - strip: 0 problems, at most 11 ps optimistic (``scan_in[10]``); slice: 24 problems, all at the four scan outputs' setup, 20 to 24 ps optimistic (``scan_out[0]``, fast corner), against 20 ps
   * - ``antenna-strict``
     - pass
     - no gate over 200; worst ratio 198.5 in the slice, 127.9 on a net across a slice edge

Findings' cases on release 2.0's RTL
------------------------------------

Every testbench run passes on release 2.0's RTL in the full runs' bench
checks (14 of 14 items at the slice, 15 of 15 at the top), and so
does every model and unit test in CI (``pytest`` step). The runs and tests
that carry the findings' cases (``delays``, ``outage``, ``registers``,
``lengths``, ``bringup``, ``resets`` and the loop's unit tests) failed
before their fixes as ``findings_cases.rst`` records: P1 to P4 on release
1.1's RTL, D1 and D2 on release 1.2's, D4 on both, P6 and P7 on the loop
of the commit before their fix.

What was not run
----------------

- ``make -j2 handoff`` wrote its 76 files from the release run's layouts; no chip-level run read them.
- No chip-level DRC, LVS or timing ran with the hand-off views; metal fill
  and density are left to the chip (``doc/integration.rst``).
