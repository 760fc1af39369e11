Release 1.1
===========

Release 1.1 is commit 1c6f24c. This record gives its full run: ``make
signoff SIGNOFF_FLAGS=--record`` on a clean clone of that commit, at 8
threads, with ``build/`` a link to an empty folder, then ``signoff run
--release`` on the slice and then on the top in the same clone, and ``make
-j2 handoff``. The full run took 4,014 s and ended with "every step passed
or is listed in signoff/pending", with ``signoff/pending`` empty. The
figures that ``--record`` wrote are in ``runs/signoff.csv``. ``make -j2
handoff`` then wrote 76 files, listed in ``MANIFEST.sha256``.
``make ci`` passed through ``.ci/run`` on a clean clone with an empty HOME
of commit 1510633, which adds this record to 1c6f24c, in 879 s.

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
     - 29 checks pass, record among them against the full run's figures;
       lock, frozen, rebuilt, levels and faults not applicable
   * - cem_top, ``--release``
     - SIGNOFF PASS
     - 30 checks pass, levels with the slice's release verdict; lock,
       frozen, rebuilt and faults not applicable

The verdict lines of the full run::

    SIGNOFF PASS cem_slice: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS cem_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

The release runs' verdict lines::

    SIGNOFF PASS cem_slice: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS cem_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

Every own check of ``make signoff`` passed: the floorplan and scan checks
of both levels, track use in the band, equivalence and its fault, the
four-state run, scan shift through all 20 chains, memory BIST on the routed
netlists and its faults, the merge latency, flat timing, the port budgets,
the clock reports, IR drop and electromigration of both levels, the strip's
Liberty check and its fault, and the strict antenna check and its fault.

What changed since the run of commit 84b7278
--------------------------------------------

The slice's layout is the same as in release 1.0. The top changed in three
ways:

- The west column keeps rows only beside slice 0's tied pins (342.7 to
  633.8 um and two rows more at each end), 48 sites wide beside the tie
  gap. The rest of the column below the port rows is routing alone.
- The top's hold repair after the clock tree and in its ECO also sees the
  shift mode's constraints, in a mode of their own with a scene at each
  corner. Outside shift mode the reset ports have no hold check, so the
  reset's path into its synchronizer was not repaired before.
- The port buffers stay FIRM while the clock tree is built. Before, the
  tree builder's legalizing moved two ``reg_rdata`` buffers 1.1 mm from the
  channel's rows under the band into the west column.

The top's rows
~~~~~~~~~~~~~~

The rows were first cut to what the ties need: 12 sites beside slice 0's
tied pins. The top's rows then held 63.2% of its cells placed, over the
window, and with the east column cut the same way 64.2%. Cutting the
channels too left legalizing 536 sites short (DPL-0036), since repair's
buffers and the long runs' cells stand there. The west column's tie rows
therefore keep 48 sites, which leaves the top at the 62% that sized the
outline. Global routing overflowed one gcell edge by one track (three
before), and detailed routing left no violation.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run of commit 84b7278
     - Release 1.1
   * - Top's rows (um2)
     - 641,020
     - 611,874
   * - West column's rows (um2)
     - 37,594
     - 8,448
   * - Placed cells (um2), utilization
     - 380,919, 59.4%
     - 381,374, 62.3%
   * - Routed cells (um2), utilization
     - 402,973, 62.9%
     - 403,537, 66.0%
   * - Global routing
     - 3 gcell edges over by 1 track
     - 1 gcell edge over by 1 track

Hold at the top, by mode
~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's worst hold slack at the fast corner (``signoff run --only
slack`` on each layout, and the full run for release 1.1):

.. list-table::
   :header-rows: 1

   * - Mode
     - Run of commit 84b7278
     - Release 1.1
   * - func
     - +0.090 ns, ``u_map.u_sram.din_q[20]`` into the map SRAM
     - +0.091 ns, ``u_loop.u_sram.bist_men_q`` into the loop SRAM
   * - mbist
     - +0.090 ns, as func
     - +0.091 ns, as func
   * - shift
     - +0.027 ns, ``rst_core_n`` into ``u_reset_core.u_sync.meta_q``
     - +0.091 ns, as func

At the clock tree the layout's repair read -0.235 ns of hold at the fast
corner in every scene before it and +0.100 ns after it, in shift mode too.
The top's setup slack at sign-off is +0.451 ns (+0.429 ns before).

Antennas
~~~~~~~~

``make antenna-strict`` runs the kit's antenna deck made stricter at run
time, which counts a driver that only a higher metal joins as no
protection, on each level's whole GDS (``antenna_strict.rst``). No gate
reaches the limit of 200 at either level:

.. list-table::
   :header-rows: 1

   * - Figure
     - Layout of commit d0f4243
     - Release 1.1
   * - Slice, worst ratio
     - 195.2 (``fto_in[102]``)
     - 195.2
   * - Top, worst ratio (inside a slice)
     - 193.6
     - 193.6
   * - Top, worst on a net across a slice edge
     - 140.6
     - 159.8 (``u_events.stamp_b[1][7]`` D)

Other figures
-------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Top
   * - setup, hold slack (ns)
     - +0.279, +0.049
     - +0.451, +0.091
   * - flat timing across a slice edge
     - +2.420 ns setup, +0.231 ns hold
     -
   * - worst port budget need on a 3.2 ns bus
     - 2.482 ns (``pb_data[9]`` of slice 0)
     -
   * - mutants, all and control
     - 93.3%, 90%
     - 90%, 100%
   * - lines and branches
     - 99.7%, 98.9%
     - 99.0%, 98.0%
   * - IR drop with MBIST activity
     - 0.186%
     - 0.879%
   * - power in the workload
     - 22.4 mW
     - 115.7 mW

Not run
-------

Sign-off's release runs leave out the kit's extra DRC rules, as for any
release over 10,000 cells, and check no density, and the layouts have no
metal fill. The functional ECO for protected operation is not part of this
release.
