Long runs across the slices, and the slice's BIST address pins
==============================================================

This record covers the runs that closed the top's setup and electrical
misses and the slice's slew miss of the clean build of commit 20be2d1
(record *Strip at the 62% outline*). The runs were made on this machine at
8 threads, each through the top's flow to global routing or GDS, and judged
by ``signoff run --only slack,electrical`` on the routed build.

Failing lines before
--------------------

Sign-off on the clean build of commit 20be2d1:

::

    OPEN  electrical  16 of 28 items passed
      fail slew/func/slow_1p08V_125C: 5 pins over; worst output3926/X 3.714 ns (at most 2.507)
      fail capacitance/func/slow_1p08V_125C: 14 pins over; worst output3926/X 590.7 fF (at most 300)
    OPEN  slack  70 of 72 items passed
      fail setup/func/slow_1p08V_125C: -1.0035 ns (at least 0), scan_in[14] to u_slice3/scan_in[2]

    cem_slice: fail slew/func/slow_1p08V_125C: 2 pins over; worst
      u_jitter_buffer.g_bank[2].u_sram.u_sram/A_BIST_ADDR[7] 1.719 ns (at most 0.5952)

Diagnosis
---------

- Top. The failing drivers (``output3926``, ``load_slew4108``,
  ``port_buffer7508`` and eleven more) each drove a whole run of 2.3 mm from
  the center to the west pins, or back, with a sg13g2_buf_1 or _2. In the
  routed database before the ECO, ``output3926`` stood at x 25 um beside its
  pin. The band's rows over the west column (268.8 um of rows) and over the
  first channel (115.2 um) were full after routing (100% and 98% of their
  width), so when the ECO's repair resized cells there, the legalizer moved
  what no longer fitted to the nearest free row, in the center 2.3 mm away.
  Over a slice the band has no rows, so repair's own buffers on these runs
  had nowhere to stand either. The setup miss was the same cause: the path
  from ``scan_in[14]`` to slice 3 crossed the strip behind an sg13g2_inv_2,
  an sg13g2_buf_2 and an sg13g2_buf_4, each driving 520 to 600 fF
  (1.13, 1.97 and 1.37 ns).
- Slice. Each of the two BIST address pins was driven by a hold buffer that
  the ECO had added; the legalizer had set it 300 um from its pin, outside
  the path B channel's fence, and its wire ran 1.1 mm.

Fixes
-----

- The long runs are driven at their start (``flow/top/band.tcl``, called in
  the top's placement): the west inputs' port buffers stand beside their
  pins as sg13g2_buf_4; the top's outputs get theirs beside their drivers as
  sg13g2_buf_8; any other run to loads more than 0.7 mm away is driven by
  its own buffer or inverter sized up, or by a new sg13g2_buf_8 beside its
  driver; a run over 2.35 mm gets a repeater at the center's edge. The runs,
  their drivers and the cells that drive those are kept from later repair;
  antenna repair opens them for itself.
- The west column is 84 sites and has port rows from 1,225 um up; the west
  pins stand from 1,225 um up. Global placement keeps the port rows and the
  band over the channels and the east column free.
- The slice's ECO sets each new cell that drives an SRAM pin on a channel's
  edge beside its pin, in the channel's fence.
- The typical slice view takes the slow view's output load limits: its own
  session wrote the library's default of 0.3 pF on 192 of 315 outputs whose
  drivers allow 0.6 to 2.4 pF (the kit's cells have equal limits at every
  corner), and sign-off at the typical corner then read slice 1's
  ``scan_out[2]`` over its limit.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - Top run
     - Global routing
     - Sign-off (slack, electrical)
   * - Drivers and repeaters; west column 60 sites, port rows from 1,050 um,
       pins from 1,100 um; port buffers left where buffering put them (a
       script fault: no west pin was found)
     - 26 gcell edges, up to 5 tracks over, at the column's top
     - not routed
   * - The same with the port buffers beside their pins (all as
       sg13g2_buf_8)
     - 36 edges, up to 7 tracks
     - not routed
   * - Pins and port rows from 1,225 um; outputs' buffers beside their
       drivers; inputs' as sg13g2_buf_4
     - 10 edges, up to 4 tracks (upright, at the band's foot)
     - not routed
   * - The same at 84 sites
     - 3 edges by 1 track, in the center
     - setup +0.894 ns, hold +0.070 ns; 2 load misses (inverters of 315 and
       331 fF): a run's new driver had been legalized 1.1 mm from the cell
       that fed it
   * - Drivers' feeding cells kept in place too
     - 3 edges by 1 track
     - setup +0.848 ns; 3 load misses: the placer had filled the band over
       the first channel and the west port rows (91% of their width)
   * - Port rows and the band over the channels free in global placement;
       a lone buffer or inverter sized in place instead of a new buffer
       (commit ac13f6c)
     - 2 edges by 1 track
     - setup +0.882 ns, hold +0.055 ns, no load or slew miss

Full sign-off of commit a1b0521's build, then the fixes it called for
-------------------------------------------------------------------

``make signoff`` on the working build of commit a1b0521 (not a clean
checkout): the slice passed every check but record (the previous outline's
figures); the top passed every check but three:

::

    FAIL  drc    3 of 4 items passed
      fail rule/M4.b: 1 of 'M4.b: Min. Metal4 space or notch: 0.21 um' at (2107.52, 1262.29) in cem_top
    FAIL  levels  cem_slice: build/signoff/cem_slice/report.json says FAIL
    OPEN  record  (the previous outline's figures)

The own checks failed on the port budgets (slice 0's ``bist_start`` 0.100 ns
and the shift reset 0.031 ns over their budgets) and on the clock reports,
whose parser predated the floorplan check's utilization line.

- DRC. A top via's Metal4 pad overhung slice 1's ``test_mode`` pin by 5 nm
  on its side, 0.175 um above the slice's own wire into that pin, which the
  abstract had trimmed away as an obstruction. The abstract now keeps the
  obstructions beside a pin and trims them only over the pin and along its
  length.
- ``bist_start``. Repair at the ECO put a sg13g2_buf_16 (25 sites) beside
  the pin over the first channel, whose rows are 24 sites wide; the
  legalizer set it in the west column, and the run went west 0.95 mm and
  came back. Cells of 16 are barred from repair at the top. In the next
  builds the same happened with narrower buffers while the band's rows over
  the channel were full, and once with a run's far-end buffer that repair
  had moved back into the center: the long runs are now found after
  legalizing, a run's far-end cells are kept from repair, and the channels'
  and the east column's fences end at 1,225 um, so that their top rows take
  repair's buffers beside the slice pins.
- Hold budgets. In flat timing the top's registers were clocked up to
  0.16 ns after the slices' at the slow corner, and slices 1 and 2's
  register-bus and playout outputs missed the hold that the slice assumed
  by up to 0.096 ns. Those outputs, and the events, now hold 0.15 ns
  (minimum output delay -0.15 ns); the slice met it without a change of
  cells. The shift reset's budget is the derived 21.5 ns.
- Still open: slice 0's ``bist_hold`` needs 4.0 ns of the cycle against
  the specification's 3.2 ns. Its source is logic in the center's south
  half that settles late, ahead of the 2.3 mm run; flat timing meets it.
  One try fixed the kept cells' places after legalizing; it gave the same
  miss and a hold slack of +0.003 ns at sign-off, and was dropped.

Two sign-off runs of the DRC check alone (on the build with the new
abstract trim, and on commit a257d73's build with the channel rows) were
stopped before they ended, since the layouts had changed under them; the
release run's DRC judged the trim (0 markers at both levels).

The slice, rebuilt with the ECO's channel cells: setup +0.291 ns, hold
+0.040 ns, no slew or load miss (the two hold buffers stand 11 and 12 um of
wire from their pins). The top's rows: 59.6% placed, 62.9% routed; the west
port rows hold 65% of their width after placement.
