Strip Liberty against flat timing
=================================

This record covers the first runs of ``make liberty-check``, which reads the
hand-off Liberty of the strip with the hand-off SDC and compares the setup
and hold slack at every port with the flat strip (the routed top with the
slices' netlists and parasitics, as ``make flat-timing`` reads it) under the
same SDC, in func, mbist and shift at the slow and fast corners. The runs
were made on this machine at 4 threads, on routed layouts whose DEF files
have the sha256 prefixes 543ce31d5551a7f5 (top) and e3c73c738ee83a21
(slice) and whose flat timing is that of the run of commit 84b7278 (edge
setup +2.310 ns, edge hold +0.235 ns). Each flat session took 89 s to 105 s
and each view session under 1 s, 3 min 24 s in all with four jobs.

Failing lines before
--------------------

Commit 5ccc395, which added the check. The hand-off had no shift view, so
``make liberty-check`` stopped at the missing
``build/handoff/lib/cem_top_shift_slow.lib``. With the func view standing
in for shift (``LIBERTY_CHECK_VIEW_MODE_shift=func``) it gave 85 problems,
such as::

    func_slow: rst in setup: rst_core_n view +7.834 ns against flat +6.214 ns, +1620 ps optimistic (flat path u_slice0/u_reset_sync.u_sync.meta_q$_DFF_P_/D)
    func_slow: scan_in in setup: scan_in[1] view +4.898 ns against flat +4.858 ns, +40 ps optimistic (flat path u_slice0/u_registers.g_circuit[10].g_used.period_q[7]$_DFFE_PP0P_/SCD)
    func_slow: scan_out out setup: scan_out[4] view +4.933 ns against flat +4.892 ns, +42 ps optimistic (flat path u_slice1/u_registers.g_circuit[10].g_used.period_q[10]$_DFFE_PP0P_/Q)
    shift_slow: rst in setup: rst_core_n view +17.653 ns against flat +11.429 ns, +6224 ps optimistic (flat path u_slice0/u_mbist.element[1]$_DFFE_PP0P_/RESET_B)
    shift_slow: rst in hold: rst_core_n is timed only in the flat strip (view none, flat +0.142)

Every other port group stayed within 13 ps either way.

Diagnosis
---------

Three causes, each seen in a session of its own at func and slow:

- The view stood the slices in by their own timing views, which the
  slice's flow writes from its ECO database with its own extraction. The top
  timed with those views and the hand-off SDC gave ``scan_in[1]`` +4.892 ns
  and ``scan_out[4]`` +4.942 ns of setup slack, against +4.858 ns and
  +4.892 ns flat, so 34 ps and 50 ps came from the slice's views before the
  strip's model was written. The groups whose paths stay inside the top
  (``a``, ``b``, egress, frequency words, register port, memory BIST) were
  not touched by this.
- The func and mbist constraints bound both reset ports by one core period
  with the clock latency ignored. A model's check arc from an input already
  has the clock latency taken off: the arc of ``rst_core_n`` was 0.166 ns,
  where the path to the slice's reset synchronizer takes 1.786 ns with the
  setup time, less 1.62 ns of clock latency to that register. A bound that
  ignores latency can't take it out of an arc, so the view gained those
  1.62 ns. The slices' own views hide their part of it in the same way: the
  top timed with them gave ``rst_core_n`` +7.005 ns against +6.214 ns flat.
- No shift view was built. In shift, ``test_mode`` takes both reset ports to
  the reset pin of every register, and the func view has neither those
  recovery arcs nor any removal arc.

Fix
---

Commit 5e23982 changed ``flow/handoff/liberty.tcl`` and ``flow/handoff.mk``:

- The strip is read flat, from the hand-off netlists of both levels, with
  the top's SPEF and the slice's SPEF at each slice instance's path. The
  session's log notes, for each net that crosses a slice's edge, that both
  levels' parts are summed.
- While the constraints are read, every port that a ``set_max_delay
  -ignore_clock_latency -from`` names is noted. A second model is written
  with the clocks ideal, and ``flow/handoff/ideal_ports.py`` takes those
  ports' arcs from it into the view, with their table templates. At func
  and slow the arc of ``rst_core_n`` at the smallest input slew became
  1.736 ns (rise) and 1.782 ns (fall).
- The hand-off builds the shift view too.

Before and after
----------------

Largest differences over func, mbist and shift at the slow and fast
corners, view minus flat in ps; a positive figure means that the view is
optimistic. Before is commit 5ccc395 with the func view for shift, after is
commit 5e23982 (``make -j4 liberty-check`` passed, 0 problems).

.. list-table::
   :header-rows: 1

   * - Port group
     - Check
     - Before, optimistic
     - Before, pessimistic
     - After, optimistic
     - After, pessimistic
   * - ``a_*``, ``b_*``, ``eg_tready`` in
     - setup
     - +8
     - +5
     - +8
     - +5
   * - ``a_*``, ``b_*``, ``eg_tready`` in
     - hold
     - -6
     - -9
     - -6
     - -9
   * - ``eg_*``, ``fw_*`` out
     - setup
     - -6
     - -10
     - -6
     - -10
   * - ``eg_*``, ``fw_*`` out
     - hold
     - +8
     - +5
     - +8
     - +5
   * - ``reg_*`` in and out
     - setup
     - +5
     - -7
     - +5
     - -7
   * - ``reg_*`` in and out
     - hold
     - +3
     - -13
     - +3
     - -13
   * - ``mbist_*``
     - setup
     - +8
     - -12
     - +8
     - -12
   * - ``mbist_*``
     - hold
     - +7
     - -6
     - +7
     - -6
   * - ``scan_in``
     - setup
     - +41
     - 0
     - +10
     - 0
   * - ``scan_in``
     - hold
     - -2
     - -36
     - -2
     - -10
   * - ``scan_out``
     - setup
     - +42
     - -13
     - -2
     - -11
   * - ``scan_out``
     - hold
     - +7
     - -39
     - +8
     - 0
   * - ``rst_core_n``, ``rst_reg_n``
     - setup
     - +6,224 (shift), +1,620 (func, mbist)
     - +257
     - +6
     - -17
   * - ``rst_core_n``, ``rst_reg_n``
     - hold
     - shift only, missing in the view
     -
     - -2
     - -8

``make liberty-check-fault`` then made a copy of the func slow view with
the clock-to-output tables of ``eg_tlast`` 0.1 ns shorter, and the check
failed on it as it must::

    func_slow: eg out setup: eg_tlast view +4.015 ns against flat +3.919 ns, +96 ps optimistic (flat path u_egress.eg_tlast$_DFFE_PP0P_/Q)

Open and unchecked
------------------

- Every group has the same small offset, as if the view's clock came about
  8 ps later than the flat strip's: inputs gain setup and lose hold, outputs
  the other way. About 3 ps of it is the clock port's driver, which sees the
  view's pin capacitance in place of the port's wire. The rest was not
  traced.
- The check compares the worst slack at each port. The register port's
  crossing paths, which the view times without their exceptions, are never
  a port's worst here and were not compared on their own.
- Both sides read the hand-off SDC. The project's own constraints on the
  flat strip count the port budgets from the mean clock arrival over every
  register, the slices' included, where the hand-off SDC and the top's
  sign-off count from the top's registers alone. At func and slow that moves
  the ports' slack by about 0.1 ns (``a_tdata[0]`` setup +3.407 ns with the
  project's constraints, +3.302 ns with the hand-off SDC; ``eg_tdata[0]``
  +3.621 ns and +3.726 ns).
- The top's own timing and its sign-off read the slices by their timing
  views, which at the slices' scan and reset pins are optimistic against the
  flat strip as measured above (up to 50 ps at ``scan_out[4]`` and 0.79 ns
  at ``rst_core_n``, with room to spare in both). Flat timing covers those
  paths.
