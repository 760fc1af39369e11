Findings' cases before their fixes
==================================

*ESTEEM-CEM Design Review*, section *Review of the protected-operation
change*, found D1 to D5 in release 1.2, and section *Review of protected
operation* found P1 to P5 in release 1.1. Each finding has a case in the
testbench's runs and in the model's tests. This record gives each case's
run on the RTL and model that came before its fix, and the lines that show
it failing.

Two sets of RTL and model were run, each with the testbench, cases and
tests of commit 45796c1. Release 1.2's are the RTL and model of the main
line, commit c195233, which are unchanged at commit 45796c1 and are the same
files as release 1.2's (commit 4df4f6c with its ECO's RTL and model patches
applied, compared with ``diff``). Release 1.1's RTL is ``rtl/`` of commit
1c6f24c. It was built in a scratch copy outside the repository, which holds
the files of commit 45796c1 with release 1.1's ``rtl/``, and none of its
files are committed. The loop's unit tests ran on release 1.1's loop in the
same copy before its cases took their present form, which does not change
them. Every run used
the testbench as sign-off builds it (``BENCH_TOOL=verilator
tests/run_bench.sh``), the model's tests (``python3 -m pytest
tests/test_model.py``) and the loop's unit tests (``python3 -m pytest
tests/test_clock_recovery.py``).

Release 1.2
-----------

D1. Run ``delays`` ends with an epoch in which circuits 0 to 6 of slice 0
have both paths at one mean delay, every copy moved by up to +/-6,250
cycles, and the first copy changing paths every 9 numbers, at the least
target delay of the rule (12,600 cycles, period 5,500, allowance 4,000). The
RTL gave the model's playout and frequency words in every packet (1,383 of
1,383 and 1,050 of 1,050), so the fault is in both. The run reads the
slice's counters against the values the specification fixes, and fails::

    ERROR cycle 1015403: read 0x323 D1 lost: 00000026, expected 00000000 under mask ffffffff

The model's test of the same circuits counts 52 changes of reference path
and 38 numbers lost in circuits 0, 4 and 6 (14, 6 and 18). Its test of the
review's case (one circuit, period 31,250, target delay 15,000, allowance
4,000, mean delays 10,000, 40,000 packets, seed 3) prints::

    circuit 3: 83 changes of reference path, 904 numbers lost, 1 restarts, mean position -2425 to 49923 cycles (bound 2500 to 27500)

D2. Runs ``lengths`` and ``bringup`` end with an epoch that cuts path A's
copy of 20, or of the circuit's first number, after word 9, with path B's
copy lost. At the largest target delay of the rule with the period, 6,870
cycles for period 1,000 and path B 30 cycles behind, both pass on the RTL
and in the model, because the fix is the rule. At the largest target delay
of the rule without the period, 7,870 cycles, both fail on the RTL, with the
model's playout. These cases were written to the scratch copy and are not
committed::

    lengths: ERROR cycle 57823: read 0x323 D2 lost: 00000002, expected 00000001 under mask ffffffff
    lengths: ERROR cycle 57923: read 0x327 D2 range: 00000001, expected 00000000 under mask ffffffff
    bringup: ERROR cycle 65148: read 0x323 D2 lost: 00000000, expected 00000001 under mask ffffffff
    bringup: ERROR cycle 65198: read 0x324 D2 restarts: 00000001, expected 00000000 under mask ffffffff
    bringup: ERROR cycle 65293: read 0x328 D2 drops: 00000008, expected 00000000 under mask ffffffff

In the model at 7,870 cycles, the cut at 20 plays 20 and 28 as AIS and drops
28 out of range, and the cut at 0 restarts at 8, so that 0 to 7 never play.

D4. In the same epoch of run ``delays``, circuit 8 of slice 1 gets path B's
copies cut to 10 words, 2,000 cycles ahead of path A's good ones, with the
far end 3 cycles a period slow (period 1,000) and the least target delay
(2,160 cycles). From number 60 every copy of path A comes after its due
time. The RTL gave the model's playout::

    ERROR cycle 1015593: read 0x363 D4 lost: 00000008, expected 00000000 under mask ffffffff

The model's test of the review's case (period 31,250, far end every 31,251
cycles, target delay 10,000, allowance 1,000, 10,000 numbers) prints
``review case: 10000 released, 1999 lost, the first [8001, 8002, 8003]``.

A good end of a reference-path copy while a number held behind a loss waits
for the release scan. Circuit 7 of run ``delays`` loses 3, 8 and 13, and
the copy two numbers after each ends 30 cycles before, 10 cycles after and
60 cycles after the lost number's due time, 260 to 350 cycles late. The
model takes the due time of 10 from its arrival, 300 cycles after the
schedule, and the RTL keeps it on the schedule. *ESTEEM-CEM Interface*,
section *Release and due time*, gives a held number the schedule and a copy
released at its good end its arrival, but it does not fix the cycle in which
a held number is released after the loss in front of it: the loss comes
within 11 cycles of the due time, and a held number after it "in the
following cycles". For an end within about 22 cycles of the due time the
specification therefore allows either, so the committed case takes either
due time for 10, and both RTL and model pass. The case as the model writes
it, with the model's due time alone, fails on the RTL::

    ERROR egress cycle 494842: circuit 7 seq 10: first word -287 cycles after its due time, allowed 1 to 100

The copies that end before the loss (5) and 60 cycles after it (15) get the
same due time from RTL and model.

Release 1.1
-----------

Six of the 11 runs fail on release 1.1's RTL: ``resets`` (18 errors),
``delays`` (96), ``bringup`` (47), ``outage`` (55), ``lengths`` (9) and
``registers`` (32). Frequency words differ from the model's where P2's
dither or a different restart moves them, and release 1.1 has no schedule
offset, so ``resets`` and ``registers`` also fail in their last epochs,
where a circuit holds an offset (``circuit 4 seq 8: first word -372 cycles
after its due time``).

- P1. Run ``outage``: circuit 41's release point stays at 15 and its AIS
  from 15 on never plays (``read 0x3ac cut state: 0101000f, expected
  010103eb``; ``missing: circuit 41 seq 15 kind 1 epoch 0 play 23803``).
  The cut copies at the end of runs ``lengths`` and ``bringup`` fail with
  it (``read 0x323 D2 lost: 00000000, expected 00000001``).
- P2. All 9 of the loop's unit tests fail. The two cases of the dead zone
  print ``delay +/-0 cycles: after 200,000 events the RTL's word is at
  most 10.000 ppm off the far end, bound 1`` and the same at +/-8 cycles,
  and the others differ from the model from their first updates
  (``update 1: RTL fffe6fff, model fffe6ffe``).
- P3. Run ``registers`` reads ``LOOP_GAIN``'s reset value ``11060d16,
  expected 0e060d16``. The loop's two reroute cases write the gain
  through the testbench, so on release 1.1's loop they stay within the
  bound (0.111 and 1.363 ppm against 5 ppm) and fail only on the
  frequency words that differ from the model's, by the dither.
- P4. Run ``delays``: ``circuit 9 seq 107: first word 40051 cycles after
  its due time, allowed 1 to 380``, and so every later number.
- P5 has no case, because its fix is in the bring-up of *ESTEEM-CEM
  Integration Notes*.
- D4. Run ``delays`` reads ``D4 lost: 00000008, expected 00000000``, as
  on release 1.2. D1's reads pass on release 1.1, which has no schedule
  offset, as the review found.

Summary
-------

.. list-table::
   :header-rows: 1
   :widths: 10 24 22 44

   * - Finding
     - Run or test
     - RTL and model
     - Result
   * - D1
     - ``delays``, ``test_reference_changes_keep_the_schedule_in_run_delays``
       and ``..._in_the_review_case``
     - release 1.2 (c195233)
     - FAIL: 38 lost in 3 of 7 circuits, RTL and model; review case 904
       lost
   * - D2
     - ``lengths``, ``bringup``, ``test_cut_copy_given_up_before_the_number_eight_ahead``
     - release 1.2 (c195233)
     - PASS at 6,870 cycles; FAIL at 7,870 (28 out of range; a restart
       dropping 8 entries), RTL and model
   * - D4
     - ``delays``, ``test_wrong_length_path_does_not_keep_the_schedule``
       and ``..._in_the_review_case``
     - release 1.2 (c195233)
     - FAIL: 8 lost; review case 1,999 lost
   * - D4
     - ``delays``
     - release 1.1 RTL (1c6f24c)
     - FAIL: 8 lost
   * - Held number and good end
     - ``delays``, ``test_reference_end_beside_a_held_number_after_a_loss``
     - release 1.2 (c195233)
     - PASS with either due time; with the model's alone FAIL, 287 cycles
       early
   * - P1
     - ``outage``
     - release 1.1 RTL (1c6f24c)
     - FAIL: circuit 41 stuck at 15, no AIS
   * - P2
     - loop unit tests
     - release 1.1 RTL (1c6f24c)
     - FAIL: 10.000 ppm off, bound 1 ppm
   * - P3
     - ``registers``
     - release 1.1 RTL (1c6f24c)
     - FAIL: ``LOOP_GAIN`` reset value
   * - P4
     - ``delays``
     - release 1.1 RTL (1c6f24c)
     - FAIL: 107 onward 40,051 cycles late

The reset and register cases added with these (the last epochs of runs
``resets`` and ``registers``) pass on release 1.2's RTL.

The loop's cases
----------------

The loop's unit tests (``tests/test_clock_recovery.py``) took D5's clamp
case and the two points that the review had not reached, and two of them
failed on the loop of commit acc22ef, before the fixes P6 and P7 of
*ESTEEM-CEM Design Review*. The RTL and the model agreed bit for bit in
every case. Far end at +10 ppm, bound 1 ppm from packet 200,000 on:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Case
     - Commit acc22ef
     - Release 2.0's RTL
   * - P6: odd numbers alone, no delay variation
     - FAIL, -8.085 to -8.082 ppm
     - -0.495 to -0.294 ppm
   * - P6: odd numbers alone, +/-8 cycles
     - FAIL, -6.999 to -6.473 ppm
     - -0.514 to -0.003 ppm
   * - P6: even numbers alone, +/-8 cycles
     - FAIL, +0.768 to +1.470 ppm
     - -0.492 to +0.008 ppm
   * - P6: every fourth event dropped
     - FAIL, -5.083 to -4.823 ppm
     - -0.456 to -0.252 ppm
   * - P7: ``LOOP_GAIN`` written in step 7 of an event (bound 128 units an
       update)
     - FAIL, +508 and -512 units
     - +127 to -128 units
   * - D5: the clamp from both sides
     - pass, at most 128 units
     - pass

The cases' figures on release 2.0's RTL are those of the unit tests on the
loop's fix (commit 33ba739, merged unchanged); CI runs them on every
landing. The cases of D1, D2, D4, M1 and P1 to P4 pass on release 2.0's
RTL in the release run (``release_2_0.rst``).
