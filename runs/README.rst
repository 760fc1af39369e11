Runs
====

This folder keeps the table of runs, a short record of each run that decided
something and small pictures of each level. A figure in the table comes from
the stage report that the flow writes under ``build/<level>/reports/``
(``place.txt``, ``cts.txt``, ``groute.txt``, ``route.txt``,
``route_checks.txt``), unless the row marks it as sign-off's. Setup and hold
slack are the worst slack at the slow corner (setup) and the fast corner
(hold), with 5% OCV derates and the specification's uncertainties, from the
flow's own timing or, where marked, from the sign-off command. Utilization is
given as each run measured it. The earlier rows take the cells over the core
less its blocks, as the plan defined it, or over the top's region where the
row says so. Rows marked placed or routed take them over the level's rows, as
the specification defines it now, from the floorplan check. A dash means the
stage did not report the figure.

Table of runs
-------------

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - Router DRC
     - Utilization
     - Cell area (um2)
   * - First slice flow, 16 circuits, 1,111.20 um
     - slice
     - clock tree
     - +0.449
     - 0
     - +0.100
     - 8,081 tracks at global route
     - --
     - 68.1%
     - 499,871
   * - 11 circuits, no fences, 1,111.20 um
     - slice
     - global route
     - +0.468 (placement)
     - 0
     - --
     - 3,209 tracks
     - --
     - 50.3% (placement)
     - 368,356
   * - Fenced channels, scan, 1,150.08 um (``cem_slice_place.rst``)
     - slice
     - detailed route
     - +0.484
     - 0
     - +0.044
     - 0
     - 0
     - 59.4%
     - 464,134
   * - First top placement with the slice views of the 16-circuit slice
     - top
     - placement
     - +1.034
     - 0
     - -0.657 (ideal clocks)
     - --
     - --
     - 39.9%
     - 320,140

   * - Top with scan and the routed slice's views, CI run on d43653d (``cem_top_place.rst``)
     - top
     - placement
     - +1.214
     - 0
     - -0.566 (ideal clocks)
     - band estimate 267 wires on 180 tracks
     - --
     - 54.6%
     - 378,389

   * - Top on the plan's floorplan with an east column of 21 sites (``cem_top_route.rst``)
     - top
     - global route
     - --
     - --
     - --
     - 8,029 gcell edges
     - --
     - --
     - --
   * - Top, west column 126, east column 84, band rows over the slices, seeds 2 to 7 (``cem_top_route.rst``)
     - top
     - global route
     - --
     - --
     - --
     - 11 to 426 gcell edges, in the north band
     - --
     - --
     - --
   * - Top, band rows only over the columns and channels, seeds 1 to 7 (``cem_top_route.rst``)
     - top
     - detailed route
     - +0.171 to +0.608 (six seeds), -0.426 (seed 7, a scan port budget)
     - 0 (six seeds)
     - +0.013 to +0.087 (before the ECO)
     - 0
     - 0
     - --
     - --
   * - Slice with the ECO repair and the port budgets, commit e9c6843
     - slice
     - GDS
     - +0.421 (flow), +0.181 (sign-off)
     - 0
     - +0.069 (flow), +0.059 (sign-off)
     - 0
     - 0
     - 59.4%
     - 464,270
   * - Top with the ECO repair, commit e9c6843
     - top
     - GDS
     - +0.234 (flow)
     - 0
     - +0.085 (flow)
     - 4 edges by one track (allowed), then 0 in detailed routing
     - 0
     - 46.6% of its region
     - 401,050

   * - Release run, slice of commit 3eea508 (``cem_slice_signoff.rst``)
     - slice
     - sign-off, SIGNOFF PASS
     - +0.196 (sign-off)
     - 0
     - +0.059 (sign-off)
     - 0
     - 0
     - 59.3%
     - 464,744
   * - Release run, top of commit e7f10b9 (``cem_top_signoff.rst``)
     - top
     - sign-off, SIGNOFF OPEN
     - +0.101 (sign-off)
     - 0
     - +0.077 (sign-off)
     - 0
     - 0
     - 46.7% of its region
     - 400,839

   * - Slice at 2,339 sites (1,122.72 um), commit e61f2fe (``cem_top_outline_62.rst``)
     - slice
     - ECO
     - +0.356
     - 0
     - +0.153
     - 0
     - 0
     - 62.2% placed
     - 441,150 placed
   * - Slice at each corner's RC, commit c3df868 (``cem_top_outline_62.rst``)
     - slice
     - ECO
     - +0.310
     - 0
     - +0.156
     - 0
     - 0
     - 62.3%
     - --
   * - Top, floorplan 1, west column 90 with the register port (``cem_top_outline_62.rst``)
     - top
     - global route
     - --
     - --
     - --
     - 99 to 368 gcell edges
     - --
     - --
     - --
   * - Top, floorplan 3, strip 5,097.60 um, commit e7cdc9f (``cem_top_outline_62.rst``)
     - top
     - ECO
     - +0.504
     - 0
     - +0.092
     - 2 gcell edges by 1 track
     - 0
     - 58.5% placed, 63.5% routed
     - 408,821
   * - Top, commit 20be2d1's ECO on c3df868's route (``cem_top_outline_62.rst``)
     - top
     - ECO
     - -1.678
     - --
     - +0.096
     - 4 gcell edges by 2 tracks
     - 0
     - --
     - --

   * - Clean build of commit 20be2d1, sign-off's slack, electrical and record (``cem_top_outline_62.rst``)
     - top
     - sign-off, partial
     - -1.004 (sign-off)
     - --
     - +0.094 (sign-off)
     - 4 gcell edges by 2 tracks
     - 0
     - 59.6% placed, 63.8% routed
     - 410,325
   * - Clean build of commit 20be2d1, sign-off's slack, electrical and record (``cem_top_outline_62.rst``)
     - slice
     - sign-off, partial
     - +0.293 (sign-off)
     - --
     - +0.037 (sign-off)
     - 0
     - 0
     - 62.2% placed, 65.6% routed
     - 465,274

   * - Top, long runs driven at their start, west column 84, commit ac13f6c, sign-off's slack and electrical (``cem_top_long_runs.rst``)
     - top
     - sign-off, partial
     - +0.882 (sign-off)
     - --
     - +0.055 (sign-off)
     - 2 gcell edges by 1 track
     - 0
     - 59.6% placed, 62.9% routed
     - 403,123
   * - Slice with the ECO's cells beside their SRAM pins, commit ac13f6c, sign-off's slack and electrical (``cem_top_long_runs.rst``)
     - slice
     - sign-off, partial
     - +0.291 (sign-off)
     - --
     - +0.040 (sign-off)
     - 0
     - 0
     - 62.2% placed, 65.6% routed
     - 465,274

   * - Release run of commit 2409017 (``release_1_0.rst``)
     - top
     - sign-off, full
     - +0.711 (sign-off)
     - --
     - +0.016 (sign-off)
     - 1 gcell edge by 1 track
     - 0
     - 59.7% placed, 63.1% routed
     - 404,755
   * - Release run of commit 2409017 (``release_1_0.rst``)
     - slice
     - sign-off, full
     - +0.279 (sign-off)
     - --
     - +0.049 (sign-off)
     - 0
     - 0
     - 61.9% placed, 65.4% routed
     - 464,133
   * - Top held to the slices' input budgets, kept band cells FIRM, flow of commit a9c2179, sign-off's slack and electrical (``cem_top_slice_inputs.rst``)
     - top
     - sign-off, partial
     - +0.429 (sign-off)
     - --
     - +0.027 (sign-off)
     - --
     - 0
     - --
     - --
   * - Run of commit 84b7278 (``run_84b7278.rst``)
     - top
     - sign-off, full
     - +0.429 (sign-off)
     - --
     - +0.027 (sign-off)
     - 3 gcell edges by 1 track
     - 0
     - 59.4% placed, 62.9% routed
     - 402,973
   * - Run of commit 84b7278 (``run_84b7278.rst``)
     - slice
     - sign-off, full
     - +0.279 (sign-off)
     - --
     - +0.049 (sign-off)
     - 0
     - 0
     - 61.9% placed, 65.4% routed
     - 464,133

   * - Release 1.1, commit 1c6f24c (``release_1_1.rst``)
     - top
     - sign-off, release
     - +0.451 (sign-off)
     - --
     - +0.091 (sign-off)
     - 1 gcell edge by 1 track
     - 0
     - 62.3% placed, 66.0% routed
     - 403,537
   * - Release 1.1, commit 1c6f24c (``release_1_1.rst``)
     - slice
     - sign-off, release
     - +0.279 (sign-off)
     - --
     - +0.049 (sign-off)
     - 0
     - 0
     - 61.9% placed, 65.4% routed
     - 464,133

   * - ECO for protected operation on release 1.1, netlist update alone, first RTL (``eco_protected.rst``)
     - slice
     - ECO stage, routed
     - -2.194
     - -433.1
     - +0.051
     - --
     - 0
     - 68.6% of rows
     - 512,169
   * - ECO for protected operation on release 1.1, netlist update alone, first RTL (``eco_protected.rst``)
     - top
     - ECO stage, routed
     - -4.854
     - --
     - +0.091
     - --
     - 0
     - --
     - --
   * - ECO, the loop's cones cleared, first RTL (``eco_protected.rst``)
     - top
     - ECO stage, routed
     - -0.767
     - --
     - +0.093
     - --
     - 0
     - --
     - --
   * - ECO of commit 74dfc17, ``make eco`` (``eco_protected.rst``)
     - slice
     - ECO stage, routed
     - -1.459
     - --
     - +0.024
     - --
     - 0
     - 68.5% of rows
     - --
   * - ECO of commit 74dfc17, ``make eco`` (``eco_protected.rst``)
     - top
     - ECO stage, routed
     - -0.631
     - --
     - +0.091
     - --
     - 0
     - --
     - --
   * - Slice rebuilt from the first ECO RTL on release 1.1's floorplan (``eco_protected.rst``)
     - slice
     - ECO stage, routed
     - +0.321
     - 0
     - +0.063
     - --
     - 0
     - 67.1% placed
     - --
   * - Top rebuilt from the first ECO RTL on release 1.1's floorplan (``eco_protected.rst``)
     - top
     - ECO stage, routed
     - +0.296
     - 0
     - +0.091
     - --
     - 0
     - --
     - --
   * - ECO, 1.5 ns in hand in synthesis, repair at high effort (``eco_protected.rst``)
     - slice
     - ECO stage, routed
     - -1.296
     - -139.1
     - +0.052
     - --
     - 0
     - 67.2% of the free core
     - 502,132
   * - ECO, 1.0 ns in hand on the loop in synthesis (``eco_protected.rst``)
     - top
     - ECO stage, routed
     - -0.818
     - -45.6
     - +0.092
     - --
     - 0
     - --
     - --
   * - ECO, new cells at a density of 0.90 (``eco_protected.rst``)
     - slice
     - ECO stage, routed
     - -1.478
     - -346.8
     - --
     - --
     - 0
     - --
     - --
   * - ECO, kept-net loads behind a buffer (``eco_protected.rst``)
     - top
     - ECO stage, routed
     - -0.221
     - -1.0
     - --
     - --
     - 0
     - --
     - --
   * - ECO, 1.5 ns in hand on the loop in synthesis (``eco_protected.rst``)
     - top
     - ECO stage, routed
     - +0.210
     - 0
     - +0.093
     - --
     - 0
     - --
     - --
   * - ECO, repair on the new cells' placement, two repairs on the routes (``eco_protected.rst``)
     - slice
     - ECO stage, routed
     - -0.907
     - -47.8
     - +0.052
     - --
     - 0
     - 68.2% of the free core
     - 509,128
   * - Slice rebuilt from the patched RTL, ``make eco`` of commit a9725a1 (``eco_protected.rst``)
     - slice
     - ECO stage, routed
     - +0.215
     - 0
     - +0.058
     - --
     - 0
     - 67.5% of the free core
     - 504,153
   * - Top ECO in place, ``make eco-top`` of commit b9e1f60 (``eco_protected.rst``)
     - top
     - ECO stage, routed
     - +0.305
     - 0
     - +0.091
     - --
     - 0
     - 47.2% of the free core
     - 405,615
   * - Top rebuilt from the patched RTL on the rebuilt slice, ``make eco`` of commit 951cf3a (``eco_protected.rst``)
     - top
     - ECO stage, routed
     - +0.020
     - 0
     - +0.089
     - --
     - 0
     - 62.6% placed
     - 407,505
   * - Top rebuilt with release 1.1's pins set again after its floorplan, ``make eco`` of commit e285116 (``eco_protected.rst``)
     - top
     - ECO stage, routed
     - +0.099
     - 0
     - +0.100
     - --
     - 0
     - 47.4% of the free core
     - 407,503
   * - Release 2.0, release run of commit 337451b (``release_2_0.rst``)
     - slice
     - routed, SIGNOFF PASS
     - +0.308 (sign-off)
     - 0
     - +0.045 (sign-off)
     - 1 gcell edge by 1 track at global route, cleared by detailed routing
     - 0
     - 62.6% placed
     - 514,988 (sign-off)
   * - Release 2.0, release run of commit 337451b (``release_2_0.rst``)
     - top
     - routed, SIGNOFF PASS
     - +0.460 (sign-off)
     - 0
     - +0.096 (sign-off)
     - 0
     - 0
     - 62.9% placed
     - 406,964 (sign-off)
   * - Release 2.1, release run of commit 7c98bfd (``release_2_1.rst``)
     - slice
     - routed, SIGNOFF PASS
     - +0.282 (sign-off)
     - 0
     - +0.067 (sign-off)
     - 3 gcell edges by 1 track at global route, cleared by detailed routing
     - 0
     - 62.9% placed
     - 519,465 (sign-off)
   * - Release 2.1, release run of commit 7c98bfd (``release_2_1.rst``)
     - top
     - routed, SIGNOFF PASS
     - +0.390 (sign-off)
     - 0
     - +0.099 (sign-off)
     - 0
     - 0
     - 63.0% placed
     - 409,425 (sign-off)

Records
-------

The pictures in ``images/`` are those of the release run of commit
7c98bfd (``make slice-images``, ``make top-images``), but for the ECO's,
which are release 1.2's; older records show them as the current layout.

- ``cem_slice_place.rst``: the slice at 11 circuits, scan, fenced SRAM
  channels and a clean global and detailed route.
- ``cem_slice_signoff.rst``: the slice's first sign-off runs, the GDS
  stream and an ECO for one clock gate's enable.
- ``cem_top_place.rst``: the top placed with scan on the plan's floorplan,
  and the two floorplan faults that remain.
- ``cem_top_route.rst``: the top's route, the floorplan changes that it
  took and the placement seeds that showed the north band's capacity.
- ``cem_top_signoff.rst``: the top's sign-off runs, the ECO changes that
  they called for, and what is left open.
- ``cem_top_outline_62.rst``: the strip at the 62% outline, the floorplans
  judged at global routing, the top's ECO runs and the extraction's causes.
- ``release_1_0.rst``: release 1.0, commit 2409017: both levels' verdicts,
  the own checks and the hand-off.
- ``cem_top_long_runs.rst``: the top's long runs across the slices driven at
  their start, the west column's port rows, and the slice's BIST address
  pins.
- ``cem_top_slice_inputs.rst``: the top's side of the slices' input
  budgets: slice 0's ``bist_hold`` from 4.014 ns to 1.708 ns, three
  attempts.
- ``run_84b7278.rst``: the full run of commit 84b7278: both levels'
  verdicts, the own checks and the hand-off.
- ``liberty_check.rst``: the strip's Liberty against flat timing at every
  port: the reset ports 1.62 ns optimistic and the scan ports 42 ps before
  commit 5e23982, within 10 ps after it.
- ``slice_liberty_check.rst``: the slice's Liberty against the routed
  slice at every slice port: the reset port 1.32 ns optimistic in func and
  5.74 ns in shift before commit 5beadd6, within 16 ps after it, with
  ``bist_start`` hold (69 ps) and ``scan_out`` setup (23 ps) left over the
  bound.
- ``handoff_flat_timing.rst``: the excerpt of the flat timing reports that
  ``make handoff`` wrote from the layouts of commit aa04ee8's flow.
- ``antenna_strict.rst``: the strict antenna deck on both levels' whole
  layouts, slices included: no gate over the limit, worst ratio 195.2 in
  the slice and 140.6 on a net across a slice edge, and three gates over
  220 once the top's diodes beside the slice pins are taken out.
- ``release_1_1.rst``: release 1.1, commit 1c6f24c: the full run and
  ``signoff run --release`` at both levels, SIGNOFF PASS throughout, with
  the top's rows, hold by mode and antenna figures before and after.
- ``eco_protected.rst``: the functional ECO for protected operation: each
  finding's case on release 1.1's RTL and with the patches, the ECO stage
  in place on the released layouts, which missed setup at the slice and
  broke spacing at the top, both levels built again instead, the trial of
  a larger hold budget at the slice's outputs, and the mutant checks of
  the patched RTL, with no survivor left in the new logic.
- ``release_1_2.rst``: release 1.2, commit 4df4f6c: the full run, SIGNOFF
  PASS on the ECO's configurations in full and with ``--release``, the
  ECO's figures against release 1.1, and the two own checks left open.
  The ECO's pictures in ``images/`` (``cem_slice_eco_place.png``,
  ``cem_slice_eco_final.png``, ``cem_top_eco_final.png``) are those of
  this run.
- ``findings_cases.rst``: the cases of findings P1 to P5, D1, D2, D4 and
  M1 on the RTL and model before their fixes: D1 and D4 fail in run
  ``delays`` on release 1.2's RTL, D4, P1, P2, P3 and P4 on release 1.1's.
- ``release_2_0_layout.rst``: release 2.0's outline, the top's clock tree
  balanced to the slices' mean register latency, the band's runs and the
  slice's port buffers, with the runs that led to them.
- ``release_2_0.rst``: release 2.0, commit 337451b: the full run,
  ``signoff run --release`` at both levels and the hand-off.
- ``release_2_1.rst``: release 2.1, commit 7c98bfd: the repairs of the
  register port, the slot check and the release scan with their cases
  failing on release 2.0's RTL, the first full run's two failed checks and
  their fixes, the full run, ``signoff run --release`` at both levels and
  the hand-off.
