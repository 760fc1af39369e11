Slice Liberty against flat timing
=================================

The top's layout and its sign-off read each slice by the slice's timing
views, one Liberty file a corner (``build/cem_slice/views/cem_slice_{slow,typ,fast}.lib``)
that serves every mode. This record covers the first runs of the slice's
part of ``make -j4 liberty-check``, which reads each view as one instance
under the slice's constraints of each mode, and times the slice's routed
netlist with its parasitics (as ``make flat-timing`` reads them) under the
same constraints, with every port delay a number. It compares the setup and
hold slack at every one of the 660 slice ports in func, mbist and shift at
the slow and fast corners, and fails where the view is more than 20 ps
optimistic, as the strip's check does. The runs were made on this machine
on the slice layout built by ``make slice`` at commit 503042d (final DEF
sha256 prefix f5f35e6e3d9f0860), which the view changes below leave as it
is. Each routed session took 20 s to 26 s and each view session about 1 s.

Before
------

The views of commit 503042d were written by ``flow/slice/views.tcl`` with
``write_timing_model`` from the slice's ECO database, in the layout tool's
session with its own extraction, under the functional constraints alone.
Checked with ``make -j3 liberty-check-slice
LIBERTY_CHECK_SLICE_VIEWS=build/before/slice_views
LIBERTY_CHECK_SLICE_BUILD=build/liberty_check/slice_before
LIBERTY_CHECK_SLICE_SAME_LAYOUT=true`` (those views have no key to hold
to the layout), they gave 101 problems, such as::

    func_slow: rst in setup: rst_core_n view +4.830 ns against flat +3.506 ns, +1324 ps optimistic (flat path u_reset_sync.u_sync.meta_q$_DFF_P_/D)
    shift_slow: rst in setup: rst_core_n view +17.602 ns against flat +11.862 ns, +5740 ps optimistic (flat path u_mbist.address[4]$_DFFE_PP0P_/RESET_B)
    shift_slow: rst in hold: rst_core_n is timed only in the slice (view none, flat +0.202)
    func_slow: rb in setup: rb_wdata[27] view +3.039 ns against flat +2.978 ns, +61 ps optimistic (flat path u_registers.write_data[27]$_DFF_P_/D)
    func_slow: scan_out out setup: scan_out[0] view +1.087 ns against flat +1.057 ns, +31 ps optimistic (flat path u_registers.counter[7][2]$_DFF_PP0_/Q)

Diagnosis
---------

- The reset port's functional bound ignores clock latency
  (``set_max_delay 4.0 -ignore_clock_latency``), and a model's check arc
  from an input has the slice's clock latency taken off, about 1.3 ns at
  the slow corner here. The strip's view had the same fault until commit
  5e23982.
- In shift, ``test_mode`` takes the reset port to every register's reset
  pin, which a view written under the functional constraints does not
  hold: no recovery arc to those registers and no removal arc at all.
- The other ports, up to 61 ps optimistic at the register bus inputs and
  31 ps at the scan outputs, were read from the layout tool's own
  extraction of the ECO database, where sign-off and flat timing read
  OpenROAD's extraction of the final layout. That extraction and the
  session were changed together below, and their shares were not
  separated.

Fix
---

Commit 5beadd6 builds the views as the strip's hand-off view is built.
The final layout is extracted in an OpenROAD session with the kit's OpenRCX
rules, as flat timing extracts it, and its capacitance scaled to each
corner by ``scripts/spef_corner.py``. ``flow/handoff/liberty.tcl``, which now
reads one level or the strip, writes one view a corner and mode, each in a
session of its own with only that corner loaded, with the reset port's
arcs taken from a model with ideal clocks. ``flow/handoff/mode_arcs.py``
then compares the functional and shift views pin by pin, table against
table at each other's index points, and keeps every pin that differs by
more than 1 ps with the functional arcs under ``when : "!test_mode"`` and
the shift arcs under ``when : "test_mode"``. Only ``rst_core_n`` differs, at
every corner (the other 660 pins agree within 0.4 ps), so the views give
it one setup arc in func and mbist, and in shift a setup and a hold arc,
which stand for the registers' recovery and removal checks. A trial in ``sta`` and in the layout tool confirmed that case
analysis on the instance's ``test_mode`` pin disables the arcs whose
condition is false.

Before and after
----------------

Largest differences over every slice port, view minus flat in ps; a
positive figure means that the view is optimistic. The func and mbist
modes gave equal figures, and so did shift but at the reset port.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Check
     - Before, optimistic
     - Before, pessimistic
     - After, optimistic
     - After, pessimistic
   * - func, mbist, slow
     - setup
     - +1,324 (``rst_core_n``)
     - -55 (``fti_in[23]``)
     - +20 (``scan_out[1]``)
     - -77 (``bist_start``)
   * - func, mbist, slow
     - hold
     - +47 (``bist_start``)
     - -50 (``rb_wdata[27]``)
     - +69 (``bist_start``)
     - -21 (``scan_out[3]``)
   * - func, mbist, fast
     - setup
     - +574 (``rst_core_n``)
     - -29 (``bist_start``)
     - +23 (``scan_out[0]``)
     - -38 (``bist_start``)
   * - func, mbist, fast
     - hold
     - +22 (``bist_start``)
     - -27 (``scan_out[0]``)
     - +30 (``bist_start``)
     - -23 (``scan_out[0]``)
   * - shift, slow
     - setup
     - +5,740 (``rst_core_n``)
     - -55 (``fti_in[23]``)
     - +20 (``scan_out[1]``)
     - -77 (``bist_start``)
   * - shift, slow
     - hold
     - +47 (``bist_start``), reset port untimed in the view
     - -50 (``rb_wdata[27]``)
     - +69 (``bist_start``)
     - -21 (``scan_out[3]``)
   * - shift, fast
     - setup
     - +2,234 (``rst_core_n``)
     - -29 (``bist_start``)
     - +23 (``scan_out[0]``)
     - -38 (``bist_start``)
   * - shift, fast
     - hold
     - +22 (``bist_start``), reset port untimed in the view
     - -27 (``scan_out[0]``)
     - +30 (``bist_start``)
     - -23 (``scan_out[0]``)

The reset port is now within 16 ps in every mode and corner (setup -16 ps
in func at slow, recovery 0 ps and removal -3 ps in shift at slow). The
feedthrough arcs are up to 43 ps pessimistic (``fti_in[19]`` at slow), and
every other port is within 7 ps but two. The check still fails, with 18
problems, at those two:

- ``bist_start`` hold, 69 ps optimistic at slow and 30 ps at fast, in every
  mode. The port drives about 2 mm of the slice's own wire (0.264 pF) to a
  repair buffer in the middle of the slice and on to ``start_now`` at its
  south-west corner. The view lumps that wire into the pin's capacitance, so
  the driver outside sees it without its resistance: the port's delay is
  0.251 ns in the view and 0.322 ns on the routed wire, and its slew at the
  buffer 0.347 ns against 0.477 ns. No table of the view can carry that,
  and the port's setup is pessimistic by as much (-77 ps).
- ``scan_out[0]``, ``scan_out[1]`` and ``scan_out[3]`` setup, 20 ps to 23 ps
  optimistic, at the 0.72 pF that the constraints load each scan output
  with. Timed at other loads in ``sta`` (func, slow, ``scan_out[1]``, driven
  by an ``sg13g2_buf_16`` beside its pin), the view is within 6 ps of the
  routed slice up to 0.374 pF, one of its tables' load points, and departs
  above it: +20 ps at 0.72 pF, +32 ps at 1.037 pF, +57 ps at 1.728 pF, its
  next load point, and +101 ps at 2.88 pF. So the table's own values at
  those points are off, not its interpolation. The layout tool, which
  writes the view, times the routed slice itself at 1.054 ns of slack at
  0.72 pF and 0.757 ns at 1.728 pF, within 3 ps and 5 ps of the view, where
  ``sta`` gives 1.030 ns and 0.695 ns on the same netlist and parasitics.
  The two timers' delay calculation differs on this net, whose 63 ohm of
  via and wire resistance lie between the driver and the load. A view
  written by OpenROAD's own ``write_timing_model`` in the same way was
  worse, 1.096 ns at 0.72 pF (+66 ps).

Both ports keep large slack in the top's timing and in flat timing, which
times them on the routed wires, so the top's sign-off is not at risk from
them; they stand in ``signoff/pending`` under ``liberty-check``. Placing
``bist_start``'s first buffer and its register near the pin would be the
fix there. For the scan outputs, the two timers would have to agree on a
driver behind 63 ohm with a large load; tables measured with ``sta`` at the
view's points would take a characterization of the slice's outputs that
the project does not have.

The top with the new views
--------------------------

The top's layout reads the slice's views, so ``make top`` built it again
with them (the slice layout unchanged). Its ECO stage report
(``build/cem_top/reports/eco.txt``), worst slack in ns:

.. list-table::
   :header-rows: 1

   * - Views
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
     - Shift setup, slow
     - Shift hold, fast
   * - Commit 503042d's
     - +0.309
     - +0.249
     - +1.898
     - +0.095
     - +4.265
     - +0.095
   * - Commit 5beadd6's
     - +0.325
     - +0.247
     - +1.903
     - +0.095
     - +4.202
     - +0.095

On the new top, ``signoff run signoff/cem_top.toml --only
slack,electrical`` passed (setup +0.538 ns, hold +0.092 ns, 72 and 28
items, the slices timed by the new views), and so did ``--only
sdc,constrained,clocks,exceptions``. No such run was made on the old top.
``make -j4 port-budgets`` passed on both tops, and ``make flat-timing``
passed with no failing path in any mode or corner on both. The worst paths
across a slice edge moved from +2.663 ns setup at slow and +0.246 ns hold
at fast to +2.602 ns and +0.215 ns, from the top's new layout rather than
from the views. The strip's part of ``make -j4 liberty-check`` on the new
top passed with 0 problems, at most 6 ps optimistic (``scan_in[5]``, setup,
mbist, slow) and 10 ps pessimistic (``rst_core_n``, setup, func, slow).

``make liberty-check-slice-fault`` copies the slow view with the
clock-to-output tables of ``ev_valid`` 0.1 ns shorter, and the check fails
on it as it must::

    func_slow: ev out setup: ev_valid view +3.615 ns against flat +3.513 ns, +102 ps optimistic (flat path u_merger.ev_valid$_DFF_PP0_/Q)

Open and unchecked
------------------

- The typical view, which only the power analysis reads, has no session in
  the check.
- The check reads the slice's own constraints, with the slice's port
  drivers and loads. The top drives each input through its own wire and
  loads each output with it, so the top's differences against flat timing
  at the slice pins can differ from these; flat timing covers those paths.
- ``when`` conditions hold only where the reader holds ``test_mode`` by
  case analysis. Where it is free, as in the top's layout constraints,
  both sets of reset arcs are timed, the worse of the two.
