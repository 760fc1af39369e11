Release 2.0: outline, the top's clock tree and the slice's ports
================================================================

Release 2.0 takes the protected-operation fixes into the design's own
sources and gives the slice an outline that holds them at 62%. These runs,
each at 8 threads in a working tree, decided the layout changes. The
release run is recorded in ``release_2_0.rst``.

Outline
-------

The slice was widened by 116 sites, to 2,455 sites (1,178.40 um), the
widest that the locked outline goal of 1,488,000 um2 allows, and the strip by
464 sites, to 5,320.32 um (6,918,119 um2 against the goal of 6,919,000).
The added width is in the logic column, since the floorplan script places
the SRAM column from the slice's outer edge. The same scripts placed the
pins, on their edges and in their order.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Run
     - Slice placed
     - Slice setup after its ECO stage
     - Top placed
     - Top setup, hold (fast) after its ECO stage
   * - Release 1.2's RTL, commit 503042d
     - 61.3% (28,292 cells, 477,855 um2 over 779,136 um2)
     - +0.371 ns
     - 62.6% (21,275 cells, 382,895 um2 over 611,874 um2)
     - +0.309 ns, +0.095 ns
   * - With D1, D4 and the loop's fixes, commit 0b4c77c
     - 62.6% (29,373 cells, 487,682 um2)
     - +0.291 ns
     - 62.9% (21,217 cells, 384,831 um2)
     - +0.327 ns, +0.103 ns

The review's fixes D1 and D4 first added 13,109 um2 of synthesized area and
overflowed the slice's global routing on 3 gcell edges by up to 3 tracks.
Measuring the offset in the release stage, one sum a cycle on the state's
existing write bus, brought them to 6,983 um2 and one edge over by one
track, within the flow's bound.

The top's clock against the slices
----------------------------------

In release 1.2's run the top clocked its own registers 0.27 ns after slices
1 and 2 at the slow corner, and two slices' playout and register read
outputs then missed the slice's hold budget of 0.15 ns by up to 0.074 ns.
The cause is in how the tree is balanced. The tree builder balances the
top's registers against each slice's clock tree path in the slice's slow
timing view, and that path is the slice's latest clock sink. The port
budgets count from the mean clock arrival at the slice's registers, which
is earlier. ``make slice-latency`` measures both at the slow corner:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Slice
     - Mean register latency
     - Latest sink, without derate
     - Difference
   * - Release 1.1 (its routed slice)
     - 1.283 ns
     - 1.358 ns
     - 0.075 ns
   * - Release 1.2 (its routed slice)
     - 1.535 ns
     - 1.685 ns
     - 0.150 ns
   * - Release 2.0's outline, commit 503042d
     - 1.388 ns
     - 1.463 ns
     - 0.074 ns

Release 1.2's slice, at 67.6% in release 1.1's outline, had twice the
spread of the others, and the tree set the top's registers that much later.
The rest of its 0.27 ns was the spread of the tree across the strip, which
was not traced further.

The top's tree is now built on a copy of the slice's slow view whose clock
tree paths give the mean register latency (``flow/top/balance_view.py``),
and every other stage and sign-off read the view itself. Mean clock arrival
at the registers in flat timing (``make port-budgets``), in ns:

.. list-table::
   :header-rows: 1
   :widths: 34 9 9 9 9 9 9 12

   * - Run
     - Corner
     - Top
     - Slice 0
     - Slice 1
     - Slice 2
     - Slice 3
     - Port budgets
   * - Commit 503042d, tree on the view
     - slow
     - 1.984
     - 1.878
     - 1.919
     - 1.900
     - 1.839
     - pass, worst hold +0.131 ns
   * - Commit 9a3763a, tree on the mean
     - slow
     - 1.902
     - 1.922
     - 1.876
     - 1.873
     - 1.885
     - pass, worst hold +0.102 ns
   * - The same
     - fast
     - 0.777
     - 0.841
     - 0.803
     - 0.803
     - 0.824
     -
   * - New slice views, tree on the mean, working tree after commit 247e407
     - slow
     - 2.310
     - 2.112
     - 2.189
     - 2.298
     - 2.151
     - slice 0's reset in shift mode -0.194 ns
   * - The tree spending no skew on data paths, working tree
     - slow
     - 1.898
     - 1.887
     - 1.871
     - 1.909
     - 1.854
     - slice 0's bist_hold -1.127 ns
   * - With the band's far-end cells sized up, commit 0b4c77c
     - slow
     - 2.089
     - 1.982
     - 1.999
     - 1.975
     - 1.937
     - pass, worst hold +0.095 ns (po outputs of slice 2, slow)
   * - The same
     - fast
     - 0.840
     - 0.854
     - 0.836
     - 0.833
     - 0.833
     -

Two faults showed on the way. With the new slice views the tree builder
put skew on purpose at the slices' clock pins, up to 0.19 ns between slices
after routing, which the budgets do not allow for: slice 0's reset in
shift mode missed by 0.194 ns. The tree now spends no skew on data paths
(``-no_timing``). The next run then missed setup into slice 0's
``bist_hold`` by 1.1 ns. The band keeps the cells at a run's far end from
later repair, and one of them, an ``sg13g2_buf_1`` in the first channel,
drove the rest of the run to slice 0 with a slew of 2.2 ns, through a
diode that legalizing had put in the west column. Such cells are now sized
up as a run's driver is.

The wider strip moved the center's nearer repeater site 111 um east, to
2.43 mm from the west column's port rows, beyond the band's span of 2.35
mm for a run without a repeater. 39 runs then had no repeater site in
reach, and sign-off's electrical check failed on the one to slice 3's
``scan_in[2]``, 2.98 ns of slew against 2.507 ns. With a span of 2.47 mm
every run has a repeater, and the electrical check passes on that layout
(``signoff run --only electrical,slack``, setup +0.406 ns, hold +0.094 ns).

What is left: the top's own registers come 0.09 to 0.15 ns after the
slices at the slow corner in the run of commit 0b4c77c, and within 0.02 ns
at the fast corner. The tree is balanced on the placement's wire estimate,
and routing adds more to the top's deep tree in the center than to the
slices' trunks. Every port budget holds.

The slice's ports
-----------------

The slice's timing view was 69 ps optimistic at ``bist_start``'s hold. The
pin drove 1.4 mm of wire to a buffer at the south-west corner, which
timing-driven placement had put there, and a view gives such a wire only
as a lumped pin capacitance. Every port buffer more than 100 um from its
pin is now put on the row nearest the pin, and the port nets stay as
placed through the repairs of the placement and clock tree stages
(``flow/slice/place.tcl``, ``flow/slice/cts.tcl``). ``bist_start`` is then
within the 20 ps bound. The scan outputs stay 21 to 24 ps optimistic at the
fast corner (``make liberty-check``; section *Slice timing views* of the
specification).

Pins
----

The top's pin placer orders pins by their logic, and on release 2.0's
logic it moved 267 of the 274 pins out of release 1.1's order along their
edges (``make top-pin-order`` on the layout of commit 18bbbd6: "MISS place
1: a_tvalid on the north edge where the order has a_tlast"). The pins now
take the places that the placer chose on each edge in release 1.1's order,
read from a list that ``flow/top/pin_order.py`` wrote from release 1.1's
routed DEF (``flow/top/pin_order.txt``). On the layout of commit c4335df
the check passes, and the top met setup by +0.351 ns and hold by +0.100 ns
after its ECO stage. Port budgets then pass but for the reset input in
shift mode, whose derived budget rounds up to 21.6 ns against the
specification's 21.5 ns (slice 0's need 21.326 ns, with 0.2 ns kept); it is
listed in ``signoff/pending``.
