Strip at the 62% outline
========================

This record covers the layout of both levels at the outline that 62%
utilization gives: slices of 1,122.72 um, a strip of at most 5,097.60 um.
Each floorplan was judged at global routing of the top before it was routed.
The runs were made on this machine between commits aa04ee8 and 20be2d1,
at 8 threads.

.. image:: images/cem_top_final.png
   :width: 90%

The picture is the routed top of the release run of commit 2409017, the
layout that followed this record (``cem_top_long_runs.rst``).

Floorplans tried
----------------

The strip can't grow past 10,620 sites, and the slices take 9,356. The top's
rows must then hold its cells at 62%, so the center's width and the west
column's trade against each other at a fixed sum.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Floorplan
     - Global routing
     - What the congestion report showed
   * - 1. West column 90 sites holding the register port's logic, channels
       32 and east column 21 with ties and diodes, center 1,080; west pins
       from 1,000 um, then from 600 um
     - 99, then 368 gcell edges over
     - Upright overflow at the top of the west column, where the register
       port's cells gathered beside their pins; a reset net then detoured
       across the slices' blocked area
   * - 1a. As 1 with the west column at 126 sites and the center at 1,044
     - 1,763 edges over
     - The center's mouths beside its SRAMs overflowed, and its nets took
       the slices' blocked area
   * - 1b. As 1 with a 40% density cap over the west column
     - 8,063 edges over
     - The capped cells went to the center and their nets across the slices
   * - 2. Columns and channels fenced for ties and diodes alone, register
       port's logic in the center, west column 60 sites with rows up to its
       ties, west pins from 1,100 um, center 1,119, strip 10,620 sites,
       map SRAM centered
     - 7 edges over by 2 tracks
     - Upright overflow left at the center's north west corner
   * - 3. As 2, map SRAM with four fifths of the spare width on its west
     - 2 edges over by 1 track
     - None; detailed routing clean

Floorplan 3 is the one built. Its derivation is in *ESTEEM-CEM
Specification*, section *Floorplan*.

Top ECO
-------

.. list-table::
   :header-rows: 1
   :widths: 45 15 40

   * - Run
     - Setup, slow
     - Cause
   * - Repair read as sign-off reads slew and load
     - -3.967 ns
     - Some thirty buffers strung along slice 0's ``bist_done``
   * - Repair on the extraction alone
     - -0.761 ns
     - ``bist_done`` left slice 0 at 1.63 ns of slew into 261 fF
   * - The same, with the slice's outputs loaded as the top loads them
     - +0.504 ns, hold +0.092 ns
     - Commit e61f2fe
   * - Extraction at each corner's RC and the loop's change
     - stopped
     - 22 antenna violations after the reroute
   * - Antenna repair on the guides and on the routed wires
     - -1.678 ns, hold +0.096 ns
     - ``mbist_pass`` to the west edge; open

The flow's extraction took the platform's via resistances, a tenth of the
technology LEF's, and one nominal RC corner. Both now follow sign-off: the
slice's routed layout read +0.571 ns with the old extraction and -0.200 ns
with the new one before its ECO, and +0.004 ns at each corner's RC after
it, where sign-off had read -0.095 ns on an earlier ECO of it.

Slice
-----

The slice at 2,339 sites placed at 62.2% and routed clean. Its sign-off on
commit e61f2fe's layout gave SIGNOFF FAIL, 28 checks passing, with setup at
-0.095 ns (a clock gate's enable, func and mbist, slow) and the record
check failing against the previous floorplan's figures. The flow then took
each corner's RC, and the slice's ECO reads +0.310 ns; sign-off has not run
on that layout.

Sign-off on the clean build
---------------------------

``make ci`` ran on a clean clone of commit 20be2d1 with an empty HOME and
passed in about 22 minutes, with the floorplan check open as listed (top's
rows 59.6% placed). On that build, ``signoff run --only
slack,electrical,record`` gave:

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Level
     - Check
     - Result
   * - slice
     - slack
     - pass: setup +0.293 ns, hold +0.037 ns
   * - slice
     - record
     - pass
   * - slice
     - electrical
     - fail: ``A_BIST_ADDR[7]`` of bank 2 and ``A_BIST_ADDR[0]`` of bank 3 at
       1.719 ns of slew against 0.595 ns, every mode and corner
   * - top
     - slack
     - fail: setup -1.004 ns, static ``scan_in[14]`` to slice 3's
       ``scan_in[2]``, 3 endpoints; hold +0.094 ns
   * - top
     - electrical
     - fail: ``reg_rdata[30]``'s output buffer at the center's north west
       corner drives 590.7 fF (limit 300) and 3.714 ns of slew (limit 2.507)
       along the band to the west pin
   * - top
     - record
     - fail: setup against the previous floorplan's recorded +0.101 ns

The first run on this build held the pending rows written before it; two of
them (the slice's slack and record) then matched nothing, and the rows were
rewritten from these results. The second run matched every row.

The register port's output buffers stand where the placer put them, at the
center, since the ECO leaves port nets untouched and the west column has no
rows below the band. The slice's two BIST address pins are new with its
narrower logic column. Both causes are open.

Repeatability
-------------

Three builds of commit aa04ee8 gave byte-equal DEF files at every stage of
both levels: the earlier session's build folder, a second folder, and a
clean clone in another path with an empty HOME, all at 8 threads. The
thread counts are now fixed in the tools' make include, where the
environment can't change them.

Not run
-------

The full sign-off of either level (only slack, electrical and record ran),
the project's own checks and a release run were not run on the new
floorplan.
