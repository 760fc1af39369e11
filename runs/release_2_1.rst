Release 2.1
===========

Release 2.1 is commit 7c98bfd. It repairs four faults of release 2.0's RTL
against *ESTEEM-CEM Interface*, adds the coverage check and the routed
slack of every level to CI, and carries them into a new layout of release
2.0's outline. This record gives its full run, ``make signoff
SIGNOFF_FLAGS=--record`` on a clean clone of that commit at 8 threads with
an empty ``build/``, then ``signoff run --release`` on the slice and then on
the top, and ``make -j2 handoff``, in the same clone. The full run took
4,697 s and ended with "every step passed or is listed in
signoff/pending": two own checks failed and stand there (``port-budgets``
and ``liberty-check``). The two ``--release`` runs took 1,447 s together,
beside the full run's last own checks, and gave SIGNOFF PASS; ``make -j2
handoff`` wrote 76 files, listed in ``MANIFEST.sha256``. The figures that
``--record`` wrote are in ``runs/signoff.csv``, in place of release 2.0's
rows. ``make ci`` passed through ``.ci/run`` on a clean clone of commit
7c98bfd with an empty HOME, in about 33 minutes.

A first full run, of commit 1579ecb, was stopped after both sign-off runs,
when two checks had failed:

- the slice's ``rtl`` check: 29 of 4,151 registers' next states differed
  from the RTL (``u_merger.poke_follow``, ``poke_measure``, ``r2_due``,
  ``r2_measure``), in states that the repaired release stage never reaches
  from reset. The run's own ``equiv`` step proved the routed slice equal to
  the RTL from reset, so the registers are listed under ``[[retimed]]``
  with that reason, and the check then passed on the same netlist (6 of 6
  items);
- the top's ``electrical`` check: the scan enable's run from the west
  column's port rows, a kept ``sg13g2_buf_4`` driving slices 0 and 1's
  ``scan_en`` pins and the center's repeater on one net, reached
  ``u_slice1/scan_en`` at 2.615 ns against its 2.286 ns limit, and
  ``rebuffer2753/A`` at 2.632 ns against 2.507 ns. Repair leaves kept runs
  alone. The top's ECO stage now sizes up such a driver (here to
  ``sg13g2_buf_16``) and routes its nets again; ``electrical``, ``slack``,
  ``routing``, ``antenna``, ``placement`` and ``structure`` then passed on
  the new top.

The top's ``levels`` check failed in that run with the slice's verdict.
Its other 27 checks and the slice's other 27 passed.

Before that run, the routed slack steps that this release adds to CI found
the top's shift mode 14.8 ns short on the first layout with the repaired
register port: the register side's new synchronizer of ``rst_core_n`` ran
on ``clk_reg``, while shift mode times that port against ``clk_core``'s
scan budget. The synchronizer now takes ``rst_core_n`` OR ``test_mode``.
The first layout of the repaired RTL also placed the top at 63.03% of its
rows (385,640 um2), over the 63% bound. The top is now synthesized for
area; it places at 62.996% (385,453 um2).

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
       rebuilt, faults and record not applicable; the ``rtl`` check notes
       that 52 of 12,586 compare points (the loop's ``error`` register) rest
       on 20,000 random cycles rather than a full proof
   * - cem_slice, ``--release``
     - SIGNOFF PASS
     - 29 checks pass, record 17 of 17 against the full run's figures;
       lock, frozen, rebuilt, levels and faults not applicable; the kit's
       extra DRC rules not run, as for a release of over 10,000 cells
   * - cem_top, ``--release``
     - SIGNOFF PASS
     - 30 checks pass, record 17 of 17 and levels with the slice's ``--release``
       verdict; lock, frozen, rebuilt and faults not applicable


Sign-off's figures, against release 2.0's release run:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.0
     - Release 2.1
   * - Slice setup, hold
     - +0.308 ns, +0.045 ns
     - +0.282 ns, +0.067 ns
   * - Top setup, hold
     - +0.460 ns, +0.096 ns
     - +0.390 ns, +0.099 ns
   * - Cells after synthesis, slice and top
     - 24,668 and 18,448
     - 25,010 and 18,471
   * - Placed utilization, slice and top's rows
     - 62.6% and 62.9%
     - 62.9% and 63.0% (62.996%)
   * - Routed cell area, slice and top
     - 514,988 and 406,964 um2
     - 519,465 and 409,425 um2
   * - Lines and branches, slice
     - 99.8% and 99.0%
     - 99.8% and 98.6%
   * - Lines and branches, top
     - 99.0% and 98.1%
     - 99.0% and 98.0%
   * - Mutants, slice and top (overall and control)
     - 93.3% and 90%, 93.3% and 100%
     - 90% and 90%, 93.3% and 95%
   * - Power in the workload, slice and top
     - 24.1 mW, 122.3 mW
     - 24.5 mW, 124.4 mW
   * - IR drop (sign-off), slice and top
     - 0.074%, 0.053%
     - 0.083%, 0.046%

The mutant draws differ between the releases, since the RTL changed. The
top's survivors are ``u_map.displaced_a`` left without a reset (its
pipeline shifts in zeros through any reset of 16 cycles or more, so taken as
equivalent by reasoning), ``poke_measure`` held when its good end is
dropped, and the restart term of stage 2's ``r2_live``, both under *What was
not run*.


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
     - 94 s and 49 s
   * - ``slice-slack``, ``top-slack``
     - pass
     - worst of func, mbist and shift: slice setup +0.319 ns (slow), hold
       +0.071 ns (fast); top +0.281 ns, +0.102 ns
   * - ``slice-check-floorplan``, ``top-check-floorplan``
     - pass
     - slice 62.9% placed (29,691 cells, 489,910 um2 over 779,136 um2),
       top 63.0% (385,453 um2 over 611,874 um2)
   * - ``top-tracks``, ``top-pin-order``
     - pass
     - 274 pins in release 1.1's order on their edges
   * - ``equiv``, ``equiv-fault``
     - pass
     - both levels' routed netlists equal their RTL; each level's netlist
       with one gate changed is found not equivalent
   * - ``xcheck``
     - pass
     - no control output unknown after reset
   * - ``scan-shift-slice``, ``scan-shift-top``
     - pass
     - 20 chains of 1,040 to 1,170 flip-flops and one of 86 on clk_reg
   * - ``mbist-netlist-slice``, ``mbist-netlist-top`` and their faults
     - pass
     - 22 SRAMs pass after 20,516 cycles (limit 30,000); stuck cells found
   * - ``merge-latency``
     - pass
     - 7 cycles against 9
   * - ``flat-timing``
     - pass
     - worst across a slice edge +2.130 ns setup, +0.255 ns hold
   * - ``port-budgets``
     - open (listed)
     - the reset input in shift mode derives 21.7 ns against 21.5 ns
       (slice 0's need 21.473 ns and 0.2 ns kept); every other group within
       its budget; mean clock arrival at the slow corner top 1.938 ns,
       slices 1.907, 1.891, 1.897 and 1.872 ns
   * - ``clock-report-slice``, ``clock-report-top``
     - pass
     -
   * - ``ir-mbist-slice``, ``ir-mbist-top``
     - pass
     - 0.095% and 0.903% in the first MBIST phase
   * - ``em-slice``, ``em-top``
     - pass
     - worst ratio to the limit 0.143 and 0.256
   * - ``liberty-check-fault``, ``liberty-check-slice-fault``
     - pass
     - each check fails on its view with a shortened arc
   * - ``antenna-strict-fault``
     - pass
     - the strict deck finds the drawn fault
   * - ``liberty-check``
     - open (listed)
     - strip: 0 problems, at most 7 ps optimistic (``rst_core_n``, shift, slow); slice: 18 problems, all at the scan outputs' setup, 20 to 23 ps optimistic (``scan_out[0]``, fast corner), against 20 ps
   * - ``antenna-strict``
     - pass
     - no gate over 200; worst ratio 198.3 in the slice, 148.7 on a net across a slice edge


Repairs and their cases
-----------------------

Each repair has a case in the project's own testbench that fails on
release 2.0's RTL (commit 5c2cfe2) and passes on this release's. The
failing lines below are from runs of the cases on release 2.0's RTL, the
passing figures from the same cases on this release's.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Fault
     - Case
     - Release 2.0's RTL
     - This release
   * - A register access cut by a core reset is acknowledged inside the
       reset and then lost (``rtl/cem_register_port.sv``)
     - Bench run ``register_port``: a write and a read of ``LOOP_GAIN``
       with ``rst_core_n`` falling 0 to 47 ``clk_core`` cycles after
       ``reg_req`` rises, at five phases of ``clk_reg``; and a checker in
       every run that no ``reg_ack`` rises from the third ``clk_reg`` edge
       after ``rst_core_n`` falls until the core is ready
     - fails: for k of 4 to 7 at every phase the write and the read are
       acknowledged at ``clk_reg`` edge 3 or 4 of the reset, the write then
       reads 0x0E060D16 and the read returns 0x01020304; run ``resets``
       fails too ("reg_ack rose at clk_reg edge 4 after rst_core_n fell,
       before the core was ready")
     - passes: for k of 0 to 7 the access is acknowledged at edge 13 or 14,
       after the reset, with the write kept and the read giving 0x0E060D16;
       from k = 8 on it is acknowledged by edge 2, performed before the
       fall
   * - An abandoned register access is acknowledged, and the next request
       takes that acknowledge (``rtl/cem_register_port.sv``)
     - Bench run ``register_port``: a read of ``ID`` dropped after each of
       edges 1 to 4, then a read, a write or no request at the next edge,
       at five phases
     - fails: "read of 0x200 dropped after edge 1, then read of 0x204:
       acknowledged at edge 5 with ce3a0001"; the following write is never
       performed; with no second request ``reg_ack`` rises alone
     - passes: no acknowledge for the dropped read; the next access is
       acknowledged at edge 12 with its own result
   * - A start or restart takes a busy slot, and a released payload is
       overwritten (``rtl/cem_merger.sv``, ``cw_fresh``)
     - ``tests/test_merger_cases.py``, ``start_into_busy_slot`` (n0 at
       0x0100 and 0xFFF8) and ``restart_into_busy_slot`` (k = 1 to 4), at
       the ports of ``cem_slice``, in the simulator and in Verilator
     - fails, 12 of 12: ``OVERFLOWS`` 0 and ``RESTARTS`` 1, an event of
       n0 + 16 with ``ev_anchor``, n0 played with n0 + 16's words and those
       played twice; for (b) ``RESTART_DROPS`` 2 and the held copy lost
     - passes: ``OVERFLOWS`` 1, no event, n0 plays its own words, the held
       copy plays after k - 1 AIS
   * - The release scan loses a circuit's visit whenever the release stage
       is blocked (``rtl/cem_merger.sv``, ``scan``)
     - ``tests/test_merger_cases.py``, ``late_control_word_after_loss``
       (a control word of the lost number compared one cycle after the
       scan's bound, at all 112 alignments) and
       ``loss_declared_within_bound`` (each loss's release time read from
       ``CIRCUIT_STATE`` at eight alignments), with ``CIRCUITS`` = 16
     - fails: 6 of the cases' 8 variants, with control words kept and
       events raised after the bound, and AIS released up to 37 cycles after
       *N* against the bound of 30
     - passes: every loss declared within 20 cycles after *N* without late
       control words, and within 22 with them
   * - A visit retried without limit (found by the mutant check of a first
       repair, not in release 2.0)
     - Bench run ``runts``: runts of one circuit in every other cycle in each
       slice while another circuit of that slice has a loss due
     - (the retry did not exist)
     - passes; with the retry's limit removed the held number behind the
       loss plays 717 cycles after its due time against 590, in every slice
   * - The register clock's reset synchronizer (two mutants that the new
       RTL's draw left alive)
     - Bench run ``register_port``: a register reset with ``reg_req`` held,
       after the acknowledge of a slice register access and with one in
       flight
     - passes (the synchronizer was right)
     - passes; with the synchronizer stuck the run fails with 232 errors

The register port's latency table of *ESTEEM-CEM Interface*, section
*Register port*, comes from run ``register_port``: with the block idle and
``reg_req`` raised 1 ns after a ``clk_reg`` edge at 40 phases of the two
clocks (and at 800 phases in a run outside the bench), the same edges on
release 2.0's RTL and on this release's. A slice's memory BIST run took
82,032 ns (10,254 cycles) from ``bist_start`` to ``bist_done`` at slices 0
and 2 in run ``mbist``, read by a monitor bound into the testbench for that
run alone.

What was not run
----------------

- The merger cases' late control words are checked at all 112 alignments
  of the scan, the grants and the due times; each loss's release time is
  measured at 8 of them.
- The slot-check cases run at fixed cycles; they are not swept over
  alignments.
- The register-port sweep covers ``LOOP_GAIN`` alone; a map or slice access
  cut by a core reset is covered only by the read walk of run ``resets``.
- Mutants that survive in the release run, without a test that catches
  them yet. At the top: ``u_map.displaced_a`` left without a reset (taken
  as equivalent by reasoning, see above), ``poke_measure`` held when its
  good end is dropped (read only with ``poke_valid``, which reloads it, so
  taken as equivalent by reasoning, not by proof), and the restart term of
  stage 2's ``r2_live`` (it needs a restart compared in the cycle in which
  stage 1 decides a payload release of its circuit, a race that the model
  rejects as ambiguous). At the slice: ``r2_retried`` stuck at 1, so that a
  visit whose AIS gives way in stage 2 is never taken back (the circuit
  then waits for the scan's next visit, within the bound's round, which no
  bench run times), the streaming term of ``cw_twin`` stuck at 0, the ring's
  enable stuck at 1 in its refill, the memory BIST read enable during
  writes, and one SRAM wrapper's BIST enable register left without a reset;
  the last four were not analysed.
- ``make -j2 handoff`` wrote its 76 files from the release run's layouts;
  no chip-level run read them.
- No chip-level DRC, LVS or timing ran with the hand-off views; metal fill
  and density are left to the chip (``doc/integration.rst``).
