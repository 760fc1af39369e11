Slice placement and routing at 11 circuits
==========================================

This record covers the slice runs that set ``CIRCUITS`` = 11 into the
layout, added scan, and made global routing of the slice clean. Every figure
comes from ``make slice-views`` and ``make slice-timing`` on the slice's
own flow (8 threads), unless a row names another run.

.. image:: images/cem_slice_place.png
   :width: 45%

.. image:: images/cem_slice_congestion.png
   :width: 45%

The pictures are the placement after the clock tree and its estimated
congestion (RUDY), written by ``make slice-images`` and copied here at
reduced size.

Cause
-----

The first run at 11 circuits took the flow as it stood: a slice 1,111.20 um
wide, channels of 90 um between the banks and no fences. Its global route
left 1,439 gcell edges over capacity, 3,209 tracks in all, in two places.
The larger one was the channels' mouths. The placer spreads the logic
column's cells into the half-empty channels, and every net of a cell there
must leave through the east mouth, because the SRAMs above and below block
Metal1 to Metal4. An earlier run at 16 circuits had counted 685 nets
across channel A's mouth, against 399 tracks.

The second place was the 4.8 um strip between the die's west edge and the
SRAM column (vertical capacity 15, use 19). The feedthrough port buffers of
the west edge were legalized into the channels, and the BIST controls from
the equalizer strip ran up this strip to both channels.

Three further faults showed once the channels were fenced. Repair trees of
scan enable, the resets and the BIST controls straddled the mouths. The
tree builder and the timing repairs place new cells clear of every region,
so the channels' registers hung on clock and hold buffers outside (849 ps
of skew, 1.2 ns of slew at a register, about 200 clock nets across each
mouth). Repair put the tie cells of the mirrored banks (A1, B1) near the
macro's origin, the edge without pins, and one of them was routed along
the west strip on Metal5 across the feedthroughs (63 shorts).

Fix
---

* Each channel is an exclusive fence for the wrapper registers of its two
  banks. Its height comes from the nets that cross its mouth: 235 in the
  netlist, given 60% of the free Metal3 and Metal5 tracks after the global
  router's reserve, which makes 26 rows (99.72 um). The equalizer strip
  takes the rest, 143.64 um.
* Nets with several loads in a channel enter it through one buffer, set
  before placement. The fences come down for the tree and the repairs and
  go up again with the new cells that serve a channel in its group.
* The feedthrough pins sit over the banks A1, B0 and B1, three to each gap
  between the SRAM grid's Metal5 stripes, at the wide-metal spacing. Their
  west port buffers stand east of the column in three staggered columns,
  and Metal2 to Metal4 are closed in the west strip.
* Tie cells of SRAM pins go beside their pins in the channel.
* The logic column was the other limit. The TopMetal1 supply stripes now
  stand 75.6 um apart for each net instead of 37.8, since each stripe's via
  stacks close about six tracks of Metal2 and Metal4 over the whole height.
  Cell-free lanes 7.68 um wide lie east of each mouth and each SRAM corner.
  The router keeps 25, 20, 10 and 10% of Metal2 to Metal5 in hand.

The slice keeps the plan's width of 1,150.08 um. Its cells after routing
(464,134 um2) would fit the specification's 62% at 1,122.72 um, and the
difference is routing room. A trial at 1,161.60 um routed no better.

Scan flip-flops are swapped after the floorplan (3,881 of
``sg13g2_dfrbpq_1`` and 7 of ``sg13g2_dfrbpq_2``) and stitched after the
first global placement along a serpentine, each channel walked once::

    chain    flops    length_um  first / last
    0          972        16890  u_mbist.state[1] / u_ring.g_head[2].g_used.fields_q[4]
    1          972        20999  u_ring.g_head[0].g_used.fields_q[4] / u_jitter_buffer.g_bank[2].u_sram.dout[17]
    2          972        17347  u_jitter_buffer.g_bank[2].u_sram.din_q[20] / u_merger.stream_circuit[0][0]
    3          972        20249  u_merger.stream_circuit[1][2] / u_reset_sync.u_sync.q

Scan enable reaches its 3,899 pins (flip-flops and the 11 clock gates)
through 636 buffers, none driving more than eight.

Global routing reports, at the mouths::

    channel_a mouth x 789.12 um, y 958.68 to 1058.40 um, 99.72 um high
      Metal3    128 nets on  237 tracks (54%)
      Metal5    159 nets on  237 tracks (67%)
    channel_b mouth x 789.12 um, y 467.28 to 567.00 um, 99.72 um high
      Metal3    127 nets on  237 tracks (54%)
      Metal5    168 nets on  237 tracks (71%)
    groute: 0 gcell edges overflow
    route: 0 router violations, 0 wiring faults, 0 antenna violations

Results
-------

Timing is at the slow corner for setup and the fast corner for hold, with
the specification's uncertainties and 5% derates, read in a session of its
own for each mode. The two modes agree, since the slice's MBIST constraints
equal its functional ones. Before the tree, hold is reported with ideal
clocks and is not repaired.

=================================  ======================  =====================
Figure                             Before (first run)      After
=================================  ======================  =====================
Width                              1,111.20 um             1,150.08 um
Channels                           92.16 um                99.72 um
Cells after synthesis              21,443                  21,517 (RTL of now)
Flip-flops, scan flip-flops        3,888, none             3,888, all
Instances after placement          24,128                  25,480
Utilization after placement        50.3% (no scan)         55.9%
Utilization after tree, route      not reached             59.3%, 59.4%
Setup WNS after placement          0 (+0.468 ns)           0 (+0.456 ns)
Setup WNS after tree, route        not reached             0 (+0.570, +0.564)
Hold WNS after tree, route         not reached             0 (+0.100, +0.068)
Clock skew (tree builder)          not reached             132 ps, 84 ps slew
Global route overflow              1,439 edges             0
Router violations                  not reached             0
=================================  ======================  =====================

Setup TNS is 0 in every row of the last column, in func and in mbist.
Over the last runs the stages took about 5 s (synthesis), 1 s (floorplan
and scan swap), 8 to 9 s (placement), 11 to 13 s (tree), 1 s (global
route), 12 to 15 s (detailed route) and 2 to 3 s for each view.

Open and unchecked
------------------

* With four other placement seeds on the final settings, one left a single
  gcell edge one track over its reserve, in the narrow gcell beside B1's
  lower east corner. The router reports free tracks there. The margin is
  thin.
* The first legalization moves some compare and read-data logic out of the
  channel ends, up to 750 um. A repair of slew and load follows it.
* Sign-off was not run on this layout: no parasitic timing of the shift
  mode, no IR drop with the wider stripe pitch, no DRC or LVS.
* The views are written from the routed slice with the flow's own
  extraction, not from sign-off's parasitics.
