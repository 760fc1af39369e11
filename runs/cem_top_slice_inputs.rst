The top's side of the slices' input budgets
===========================================

This record covers the runs that closed the last port budget of release
1.0: slice 0's ``bist_hold`` input needed 4.014 ns of the cycle from the
top against the specification's 3.2 ns (release run of commit 2409017,
``make port-budgets``). The runs were made on this machine at 8 threads,
each through the top's flow to GDS on the release's slice (the slice's
layout and views were the same, byte for byte), and judged by
``make port-budgets`` and ``signoff run --only slack,electrical`` on the
routed top.

Failing line before
-------------------

``make port-budgets``, release run of commit 2409017::

    func   bist in   u_slice0  3.2     -0.814      +0.639     +1.496     bist_hold         2 compared

Diagnosis
---------

The path in the top's own timing at the slow corner with the release's
extraction (slices by their timing views; times from the clock port):

::

    2.059  u_mbist_sequencer.hold flip-flop, clock pin (center, 2,535 x 892 um)
    2.429  Q, then three sg13g2_inv_1 in the center's south half
    3.417  rebuffer4813 sg13g2_inv_2 drives 734 um of wire north
    4.149  rebuffer3621 sg13g2_inv_1 drives 465 um to the band's driver
    4.667  _29761_ sg13g2_inv_8 at the center's west edge drives 2,320 um west
    5.439  rebuffer3840 sg13g2_buf_1, 36 um from the strip's west edge
    5.915  load_slew5140 sg13g2_buf_4 back east 0.95 mm, u_slice0/bist_hold
           slack +2.403 ns against the slice view's setup time

Two causes stand in it:

- The run's far-end buffer had stood beside the first channel at 1,165 um
  after placement. The legalizing after the clock tree moved it, and four
  other kept cells of the band, 1.1 mm into the west column: the first
  channel's band rows are the only rows near slice 0's east pins (the band
  holds no rows over the slices), they were 88% to 100% full, and the tree
  put three of its buffers there.
- The top's own timing reaches a slice input through the slice's timing
  view, which times the pin against the slice's own path behind it. That
  path has room, so the top saw 2.4 ns to spare on a path that broke the
  budget by 0.8 ns, and repair left the hold flip-flop's 1.9 mm to the band
  driven by its smallest cells.

Attempts
--------

1. The kept cells' places fixed after legalizing (an earlier session's flow,
   recorded in ``cem_top_long_runs.rst``): the same miss, and a hold slack of
   +0.003 ns at sign-off. Dropped.
2. Every kept cell of the band set FIRM once placement has legalized it
   (working tree on commit c333819). No kept cell moved after placement,
   and the far-end buffer stayed beside the channel, but the pin's arrival
   counted from slice 0's clock pin was 5.43 ns against the release's
   5.48 ns: repair, seeing the same 2.5 ns to spare, now drove the center's
   part through a sg13g2_buf_1 (0.624 ns) and a sg13g2_inv_1 (0.863 ns).
   The tree builder also built 881 buffers instead of 559, with 0.44 ns of
   slew at a register instead of 0.09 ns, when it found the kept cells FIRM.
   A middle try, kept cells but flip-flops FIRM from placement on, the tree
   builder seeing them FIRM too and the budget lines off (working tree,
   judged at the tree stage only): 553 tree buffers, but insertion delay
   up to 2.714 ns and 0.369 ns of slew at a register, against the
   release's 1.848 ns and 0.086 ns. Dropped; the tree builder must see the
   kept cells PLACED.
3. Both causes at once (commit a9c2179):

   - The layout stages read ``constraints/cem_top_budgets.sdc`` after the
     top's own constraints. It holds every path from one of the top's
     registers to a budgeted slice input (``pa_*``, ``pb_*``, the register
     bus inputs, ``po_ready``, ``bist_hold``, ``bist_start``) to 2.6 ns from
     the register's clock pin, which keeps the 0.2 ns that the budgets'
     derivation keeps (the file gives the arithmetic). Sign-off and the
     project's timing checks do not read it. On the release's layout only
     the four ``bist_hold`` pins broke it (slice 0 by 0.915 ns); every other
     budgeted input had 0.3 ns or more in hand.
   - The kept cells but flip-flops are FIRM after placement and again after
     the tree is built; the tree builder sees them PLACED. Its tree then
     came out as the release's (548 buffers, 0.087 ns of slew at a register).
     Two of the top's output port buffers still moved 1.1 mm west during the
     tree's own placement, towards their ports.

Figures after
-------------

``make port-budgets`` on the rebuilt top (the flow of commit a9c2179):
PASS. The top's need at each slice place, functional mode, slow corner:

.. list-table::
   :header-rows: 1

   * - Group
     - Slice 0
     - Slice 1
     - Slice 2
     - Slice 3
     - Budget
   * - ``bist`` in
     - 1.708 (was 4.014)
     - 1.044
     - 2.050
     - 1.342
     - 3.2
   * - ``pa`` in
     - 2.215
     - 1.613
     - 1.662
     - 2.237
     - 3.2
   * - ``pb`` in
     - 2.301
     - 1.760
     - 1.752
     - 2.452
     - 3.2
   * - ``rb`` in
     - 2.353
     - 1.698
     - 1.769
     - 2.477
     - 3.2

``signoff run signoff/cem_top.toml --only slack,electrical`` on the same
build: both PASS; setup +0.429 ns (release +0.711 ns), hold +0.027 ns
(release +0.016 ns). The worst setup path is inside the clock-recovery loop
(``u_loop.predicted[31]``), which the budgets do not reach; the worst hold
path is the shift mode's reset into its synchronizer, which the flow does
not time (the reset has no hold check outside shift mode).

Left as it is
-------------

- The top's output port buffers ``output4126`` and ``output4131``
  (``reg_rdata``) moved 1.1 mm west during the tree's own placement; their
  slew and load pass at sign-off.
- The top's hold at sign-off stays thin in shift mode (+0.027 ns), on the
  reset's path from ``rst_core_n`` to its synchronizer.

The floorplan check's plain channels
------------------------------------

The full run of commit faa9a8b (``make signoff SIGNOFF_FLAGS=--record`` on a
clean clone; SIGNOFF PASS at both levels, every own check passing but
``top-check-floorplan``) showed that check missing on two items, not one:

::

    MISS no cell in the keep-outs (4.80 x 3.78 um around blocks; the plain channels hold ties alone); 23 cells there, such as band_driver4189, output4123, output4126
    MISS utilization 59.4% (21119 cells, 380919 um2 over 641020 um2 of rows) within 61% to 63%

The release run of commit 2409017 had the first miss too (25 cells), and
its pending row named only the utilization. The cells are the long runs'
drivers and port buffers in the first channel's rows from 1,225 um up,
where the specification's floorplan table puts them; the check still held
the whole channel to ties and diodes. Commit 84b7278 holds the channels to
ties below 1,225 um only, with a new case for each side of that height
(``tests/test_check_floorplan.py``; the passing case fails on the check
before the change). On the placed top of commit faa9a8b the check then
misses on utilization alone.
