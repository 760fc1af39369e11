Top placement with scan
=======================

This record covers the top level placed on the plan's floorplan with the
routed slice's views, in the CI run of ``make ci`` on commit d43653d.

.. image:: images/cem_top_place.png
   :width: 90%

What was run
------------

Synthesis of the top with the slices as hardened blocks, the floorplan
(strip 5,160 x 1,300.32 um, slices 0 and 1 in R0 and 2 and 3 in MY, map SRAM
north and loop SRAM south in the center), the scan swap of the top's own
3,528 flip-flops, the power grid, placement with the chains stitched after
the first global placement, the early sign-off on the placed DEF, the
floorplan check and the track-use estimate. No clock tree, routing or
sign-off timing was run at the top.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup, slow corner, clocks ideal
     - +1.214 ns worst slack, TNS 0
   * - Hold before the clock tree
     - -0.566 ns (slow), at SRAM data inputs, for repair after the tree
   * - Utilization of the top's region
     - 54.6% (378,389 um2 over 693,355 um2)
   * - Scan chains
     - 16 to 18 on ``clk_core`` (1,148, 1,148 and 1,149), 19 on ``clk_reg`` (83)
   * - Early sign-off
     - PARTIAL, with lock, constrained, exceptions and sdc passing
   * - North band, busiest cut (estimate)
     - 267 wires on 180 tracks
   * - Each feedthrough (estimate)
     - 215 wires on 1,306 Metal5 tracks

Open
----

The floorplan check misses once: slice 3's 94 ``fti_in`` pins, which the
top ties low, lie on the strip's east edge, where no wire can reach them,
because the plan has no east column. The band estimate is over its tracks
because the center's rows beside its SRAMs hold the top's cells only at high
density, so the placer spreads some of them into the band. It swung from 103
to 267 wires across placements. A trial with an east column of 21 sites and
a center of 1,240 sites (strip 5,325.60 um, 6.93 mm2) cleared the pin miss
and gave 114 wires. Both changes move the plan's floorplan table and await
its review. Both items stand in ``signoff/pending``.
