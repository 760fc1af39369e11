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

The slice, rebuilt with the ECO's channel cells: setup +0.291 ns, hold
+0.040 ns, no slew or load miss (the two hold buffers stand 11 and 12 um of
wire from their pins). The top's rows: 59.6% placed, 62.9% routed; the west
port rows hold 65% of their width after placement.
