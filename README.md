# ESTEEM-CEM

ESTEEM-CEM is the dual-path circuit-emulation merger of a transport line card
chip. Each E1/T1 circuit reaches the block twice, over two disjoint packet
paths (two 32-bit AXI4-Stream ports). The block keeps the first good copy of
every sequence number, drops its twin, fills a number lost on both paths with
AIS, plays every circuit out at a programmed delay to the TDM framer, and
turns the merged arrival times into a 32-bit frequency word per circuit for
the framer's NCOs. It is built in IHP SG13G2 at 125 MHz as a strip of four
hardened slices (`cem_slice`, 11 circuits each) and a top level (`cem_top`),
with 22 single-port SRAMs, memory BIST and scan.

![The routed strip: west column, slices 0 and 1, the center, slices 2 and 3](runs/images/cem_top_final.png)

The specification is in `doc/` (start at `doc/spec.rst`; ports and
registers in `doc/interface.rst`; integration notes in `doc/integration.rst`;
the design review in `doc/design_review.rst`).

## Status

The block is not signed off. The strip was laid out again at the outline
that 62% utilization gives (slices 1,122.72 um wide, strip 5,097.60 x
1,300.32 um), and the RTL changed after its freeze for two findings
(*ESTEEM-CEM Design Review*, section *Review of the changes after review*:
the loop's phase-step threshold, and a copy dropped when its twin ends good).
Both levels route clean at the new outline. The sign-off command has judged
them only in part (timing, electrical and record), and no release run has
been made on them: `signoff/pending` lists what stands open, with its figure
and cause.

Each row of the table names its source:

- *clean build*: `make ci` on a clean clone of commit 20be2d1 with an empty
  HOME, which built both levels to GDS, and `signoff run --only
  slack,electrical,record` on that build (both levels);
- *release run*: the last release run, `make signoff SIGNOFF_FLAGS=--record`
  started on commit 3eea508, on the previous floorplan of 5,325.60 um
  (records in `runs/cem_slice_signoff.rst` and `runs/cem_top_signoff.rst`);
- *flow*: the flow's own stage reports, at the commit named.

| target | specification | measured | state |
|---|---|---|---|
| sign-off, slice | SIGNOFF PASS | release run: SIGNOFF PASS, 29 checks; clean build: slack passes, electrical fails on two BIST address pins' slew (1.719 ns against 0.595 ns); other checks not run | open |
| sign-off, top | SIGNOFF PASS | release run: SIGNOFF OPEN, 28 checks pass; clean build: slack, electrical and record fail (listed); other checks not run | open |
| core clock, slice | 8 ns | clean build, sign-off: setup +0.293 ns, hold +0.037 ns | met |
| core clock, top (slices by their views) | 8 ns | clean build, sign-off: setup -1.004 ns (static scan_in[14] to slice 3), hold +0.094 ns | open |
| flat timing, both levels, func, mbist, shift, slow and fast | 8 ns, 40 ns in shift | release run: no failing path (`make flat-timing`); not run on the new layout | open |
| slice port budgets in flat timing | derived per port group from the top's arrivals at each slice place (*ESTEEM-CEM Specification*, section *Budgets*) | derived on the routed top of commit e7cdc9f (flow); sign-off on the clean build reads slice 3's scan_in 1.004 ns late | open |
| cells | 22,000 a slice, 24,000 at the top (estimates) | release run (synthesis): 21,653 a slice, 18,045 at the top, 98,808 in all; the two RTL changes add about 260 a slice and 270 at the top (synthesis at their commits) | |
| flip-flops | 5,000 a slice, 3,750 + 1,250 at the top | release run: 3,888 a slice, 3,560 at the top; clean build: 3,570 at the top (its chains) | met |
| utilization | 62%, held to 61% to 63% on the placed layout | clean build: slice 62.2% placed (65.6% routed), top's rows 59.6% placed (63.8% routed) | top open |
| outline | goal 6,628,600 um2 (strip), 1,417,500 um2 (slice) | clean build: 5,097.60 x 1,300.32 um, 6.629 mm2; slice 1,122.72 x 1,262.52 um | met by the layout; sign-off's goals check not run |
| merge latency | 9 cycles | release run: 7 (`make merge-latency`) | met |
| ingress throughput | 2,000 words per kcycle | clean build (RTL testbench): 2,000 | met |
| full MBIST of 22 SRAMs | 30,000 cycles | clean build (RTL testbench): 20,516; release run: 20,516 on the routed netlists (`make mbist-netlist-top`) | not yet run on the new netlists |
| scan chains | 20 of at most 1,250 | clean build (placement's chain report): 16 x 972, 1,162, 1,162, 1,163 and 83 (clk_reg) | shift not yet run on the new layout |
| routing | no overflow, no router violation | clean build: no router violation at either level; the top's global routing left 4 gcell edges over by up to 2 tracks, which detailed routing cleared | met |
| IR drop | 1.5% per level | release run, sign-off: slice 0.093%, top 0.089%; first MBIST phase with the SRAM enables as the controllers drive them, on the release run's layouts (`make ir-mbist-slice`, `make ir-mbist-top` at commit f164f62): slice 0.088%, top 0.844% | not yet run on the new layout |
| DC electromigration | technology LEF limits | release run: worst ratio 0.207 (`make em-top`) | not yet run on the new layout |
| DRC, LVS | no marker | release run: 0 markers, LVS clean, both levels | not yet run on the new layout |
| gate-level simulation | every run from random starts | release run: 22 of 22 items at each level | not yet run on the new netlists |
| coverage | 90% lines and branches | release run: slice 99.7% and 98.5%, top 99.0% and 98.0% | not yet run on the new RTL |
| mutants | 85% overall, 70% in control logic | clean build (`make ci`, commit 20be2d1): both levels pass the sign-off command's mutant check | met |
| equivalence of the routed netlists | proof | clean build: both levels equivalent (`make equiv`) | met |

Open items stand in `signoff/pending` with their figures. `runs/README.rst`
has the table of runs and the records behind these figures. The
specification was changed after the plan's review in several places (11
circuits, the window held as copy states per slot, the loop arithmetic, the
reset assertion synchronized, the floorplan's widths, the event drop
counter and the MBIST time limit); `doc/design_review.rst` lists them, and
they have not yet had the same review.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It checks the project against the locked limits, runs the testbench and the
mutants of the sign-off command at both levels, the model's tests, the flow
at full size at both levels from RTL to GDS, the equivalence of each level's
routed netlist with its RTL, the early sign-off on each placed database, and
the floorplan and scan check. A step that fails passes CI only when its key
stands in `signoff/pending` with its reason. Other targets:

| target | what it does |
|---|---|
| `make slice` | slice from RTL to GDS, with its LEF and its Liberty at the slow, typical and fast corners |
| `make top` | top level from RTL to GDS, with the slice views |
| `make signoff` | both levels to GDS, `signoff run` on the slice and then the top, and the project's own checks below, each a step with its log under `build/release/` |
| `make equiv` | equivalence of each level's routed netlist with its RTL (`make equiv-fault` shows it fail on a changed gate) |
| `make xcheck` | four-state run of the top: no control output unknown after reset |
| `make scan-shift-slice`, `make scan-shift-top` | shift through every chain of the routed netlists, the slice's 4 and the chip's 20 |
| `make mbist-netlist-slice`, `make mbist-netlist-top` | full memory BIST on the routed netlists, within 30,000 cycles (the `-faults` twins show stuck cells found) |
| `make merge-latency` | the bench's merge latency against 9 cycles |
| `make timing-reports` | flat timing across both levels in the three modes at the slow and fast corners, slice port budgets, utilization and clock reports |
| `make power-checks` | static IR drop with the first MBIST phase's activity and DC electromigration at both levels |
| `make slice-images`, `make top-images` | pictures of the placement and of the routed layout |
| `make bench` | all testbench runs in the simulator |
| `make model` | the Murphi models of the merge rules (outside CI) |
| `make -j2 handoff` | the hand-off views of the strip into `build/handoff/` from the routed layouts: GDS, LEF, Liberty, netlists, SPEF, SDC, slice budgets, flat timing and the scan and memory BIST map (`doc/integration.rst`) |
| `make handoff-scan-map-fault` | the scan map failing on routed netlists with a cut chain and a missing port |

Build outputs go to `build/`, which you can make a link to a cache folder.
Each stage restarts only when the content of its inputs changes.

## What the project needs

The machine's tools for synthesis, place and route, simulation and
equivalence, whose names, versions and command lines are in `tools/`
(`tools/README.rst` says which tool runs each step); OpenROAD and KLayout
for pictures and views; the IHP SG13G2 kit in `$PDK_ROOT`; the
OpenROAD flow scripts' IHP platform in `$FLOW_HOME`; rumur for `make model`;
and the `signoff` command, which is the project's sign-off. Only its verdict
SIGNOFF PASS counts as signed off.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking top-level testbench and simulation models |
| `model/` | the Python reference model, its run scenarios and the Murphi models |
| `tests/` | the model's tests, the generated expected results in `tests/cases/` |
| `constraints/` | SDC by level and mode |
| `flow/` | the Tcl flow library by level and the make fragments |
| `designs/`, `signoff/` | sign-off configuration, locked limits and the pending list |
| `scripts/` | the project's own checks |
| `runs/` | the table of runs, run records and layout pictures |
| `tools/` | everything that names the team's tools |
