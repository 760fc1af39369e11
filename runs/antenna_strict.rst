Strict antenna check at the slice edges
=======================================

The sign-off command checks antennas on each level's database, and sees a
slice at the top only through its abstract. This record covers the first
runs of ``make antenna-strict``, which runs a strict copy of the kit's
antenna deck on each level's whole GDS (*ESTEEM-CEM Specification*,
section *Antennas at the slice edges*). Every run was made on this machine
on the layouts of commit d0f4243 (both levels built from that commit's
flow), one deck thread per level.

Commands
--------

::

    make -j2 antenna-strict ANTENNA_THREADS=1     # both levels, 14 min 11 s
    make antenna-strict-fault                     # the drawn layout, 6 s

The slice's deck took 378 s and the top's 844 s, the two side by side.
Reading the report and naming the nets took 3 s for the slice and 6 s for
the top. A first pair of runs at the kit's own reporting values (200 and
20), with two deck threads, took 356 s and 899 s and reported no marker at
either level.

Results
-------

No gate of either level reaches the limit, so nothing was changed in the
flow, and there is no after run. The figures below are those of the runs
above, which report ratios from 100 on metal and 10 on vias.

.. list-table::
   :header-rows: 1
   :widths: 14 22 26 20 18

   * - Level
     - Worst metal ratio
     - Worst on a net across a slice edge
     - Reported from 100 (markers, gates)
     - Over 200 (over 220)
   * - Slice
     - 195.2
     - --
     - 1,576, 237
     - 0 (0)
   * - Top
     - 193.6
     - 140.6
     - 2,843, 448
     - 0 (0)

No via ratio reaches 10, and rules Ant.a, Ant.c and Ant.g to Ant.i report
nothing. Lines of the top's check::

    antenna: cem_top: 2843 markers at 669 gate shapes of 448 gates, metal ratios reported from 100 and via ratios from 10
    antenna: cem_top: worst metal ratio 193.6 (limit 200, allowed 220) at (860.42, 475.12) in cem_slice: ratio 193.6 up to Metal4, 2 gate shapes, nearest input pin cem_slice:remap9545/A1 (sg13g2_a21oi_1) on net cem_slice:net10333
    antenna: cem_top: every via ratio under 10
    antenna: cem_top: worst ratio on a net across a slice edge 140.6 at (2330.97, 745.70) in cem_top: ratio 140.6 up to Metal4, nearest input pin _29445_/B1 (sg13g2_a22oi_1) on net net5370
    antenna: cem_top: 0 markers over the limit at 0 gates, 0 over 1.1 times the limit
    antenna: cem_top: PASS

The worst gates of both levels lie inside the slice, on nets that the
slice's own flow routed and repaired. Its worst, 195.2, is on the
feedthrough inputs (``fto_in[102]``, ``fto_in[59]``), whose gates see the
whole Metal1 to Metal5 wire from the pin in the slice's own layout, where
they have no driver. At the top the neighbour's driver or a diode joins
them near the pin: ``fto_in[102]`` and ``fto_in[59]`` fall under 50, and
the worst feedthrough input at the top is ``fto_in[23]`` at 115.9. The
top's worst, 193.6, is a slice net that no top wire reaches
(``remap9545/A1``), the same in all four slices.

Probe without the top's diodes
------------------------------

To see that the check judges the wires across the slice edges, the 1,354
sg13g2_antennanp instances of ``flow/top/antennas.tcl`` were deleted from a
copy of the top's GDS (the slices' own diodes kept), and the strict deck
was run on it, reporting from 50 (809 s). It fails on three gates, all on
nets across a slice edge, each over the limit from Metal3 up, where the top
wire reaches the slice pin or the top gate, while the driver joins only
through a higher metal:

::

    antenna: over the allowance: (2291.18, 815.46) in cem_top: ratio 299.2 up to Metal4, over 200 from Metal3 up, 2 gate shapes, nearest input pin u_slice1/input6496/A (sg13g2_dlygate4sd2_1) on net u_slice1/pa_data[0] from top net net5285
    antenna: over the allowance: (2295.01, 813.74) in cem_top: ratio 241.4 up to Metal4, over 200 from Metal3 up, 2 gate shapes, nearest input pin u_slice1/input6518/A (sg13g2_buf_1) on net u_slice1/pa_data[2] from top net net5306
    antenna: over the allowance: (26.52, 1276.61) in cem_top: ratio 228.3 up to Metal4, over 200 from Metal3 up, 2 gate shapes, nearest input pin output4166/A (sg13g2_buf_1) on net net4166
    antenna: cem_top: 30 markers over the limit at 3 gates, 3 over 1.1 times the limit

Two are input gates of slice 1 beside its east edge (``pa_data[0]`` and
``pa_data[2]``, driven from the center), one a top output buffer in the
west column's band rows on slice 0's ``scan_out[1]``. With the diodes in
place, the two slice gates report no ratio from 50 and the buffer none
either. The diodes beside the slice pins are what keeps these nets under
the limit. The kit's own deck, run on the same layout without the diodes
(921 s), reports no marker at all: it counts each net's driver as its
diode on every layer, although the driver joins only through a higher
metal.

Failing case
------------

``make antenna-strict-fault`` draws a layout with three gates (0.065 um2
each): a Metal1 wire of ratio 300 with no diode, one of ratio 210, and one
of ratio 300 whose diode is joined only by a Metal2 bridge. The check
fails on the first and third and lets the second stand::

    antenna: over the allowance: (0.50, 0.25) in antenna_fault: ratio 300.0 up to Metal1, over 200 from Metal1 up
    antenna: over the allowance: (0.50, 40.25) in antenna_fault: ratio 300.0 up to Metal1, over 200 from Metal1 up
    antenna: over the limit, within the allowance: (0.50, 20.25) in antenna_fault: ratio 210.0 up to Metal1, over 200 from Metal1 up
    antenna: antenna_fault: FAIL

The kit's own deck, run once by hand on the same layout, reports only the
first two gates: it counts the third gate's diode as protection on every
layer. The same target shows the check fail on a missing layout, on a top
cell that the layout lacks (the deck exits with an error), on a run cut by
its time limit and on a missing report. ``tests/test_antenna.py`` covers the report's reading.

Not checked
-----------

- The net of a gate is taken from the input pin of its cell nearest to the
  gate shape, so a gate of a cell with several inputs can be named on its
  neighbour's net. Ratios and places are the deck's.
- The layouts come from commit d0f4243. The top's floorplan changes after
  it were not checked here, and the check must be run again on their
  layout.
