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

![Slice placement after the clock tree](runs/images/cem_slice_place.png)

The specification is in `doc/` (start at `doc/spec.rst`; ports and
registers in `doc/interface.rst`; integration notes in `doc/integration.rst`;
the design review in `doc/design_review.rst`).

## Status

Nothing is signed off yet. The slice reaches GDS, and its first full run of
the sign-off command passes every check but gatesim, where four runs lose
frequency words from random start states (`runs/cem_slice_signoff.rst`).
The top is placed on the designed floorplan with the slices' views, and has
no clock tree or routing yet. The figures below
come from commit d43653d: the flow and sign-off figures from the CI run of
`make ci` on it (slice through detailed routing, top through placement),
the bench figures from the sign-off bench run in that CI run, coverage from
`signoff run --only coverage` on the same RTL, and the slice's sign-off
figures from the full run recorded in `runs/cem_slice_signoff.rst`. Timing is the flow's own at
the slow corner (setup) and fast corner (hold) with 5% OCV and the
specification's uncertainties, not sign-off's.

![Top placement: four slices and the center](runs/images/cem_top_place.png)

| target | specification | measured | state |
|---|---|---|---|
| core clock, slow corner, slice | 8 ns | sign-off: setup +0.403 ns, hold +0.043 ns, every mode and corner | met (sign-off run after the slice ECO) |
| core clock, slow corner, top | 8 ns | setup +1.21 ns after placement with scan, clocks ideal | placed only |
| cells per slice | 22,000 (estimate) | 21,517 at 11 circuits (synthesis) | `CIRCUITS` = 11, see `doc/spec.rst` |
| cells at the top | 24,000 (estimate) | 17,798 (synthesis) | |
| flip-flops per slice | 5,000 | 3,888 | met |
| flip-flops at the top | 3,750 + 1,250 | 3,445 on `clk_core`, 83 on `clk_reg` | met |
| utilization | 62% | slice 59.4% after routing, top region 54.6% placed with scan | met |
| outline | under 7 mm2 | 5,160 x 1,300.32 um, 6.71 mm2 | met |
| merge latency | 9 cycles | 7 (8 for path B behind path A, up to 9 for runt floods on path B) | met (bench) |
| ingress throughput | 2,000 words per kcycle | 2,000 | met (bench) |
| full MBIST of 22 SRAMs | 30,000 cycles | 20,516 | met (bench, RTL) |
| scan chains | 20 of at most 1,250 | slice: 4 of 972, shift simulated on the routed netlist; top: 1,148, 1,148, 1,149 and 83 (clk_reg), placed | top shift not simulated |
| slice routing | no overflow, no router violation | 0 and 0 | met |
| north band (R11) | 180 tracks of Metal3 and Metal5 | 267 wires at the busiest cut (estimate from placed pins; 103 to 267 across placements) | open |
| mutants | 26 of 30 and 14 of 20 | slice 28 and 17; top 25 and 20 | top open |
| coverage | 90% lines and branches | top 99.6% and 98.3%, slice 99.7% and 98.5% | met |
| IR drop, DC electromigration | 1.5% per level | slice 0.080% in sign-off's run; top and electromigration not run | open at the top |
| DRC, LVS, GDS | no marker | slice: 0 DRC markers (main and extra rules), LVS clean | top not run |
| gate-level simulation | every run from random starts | slice: four runs miss frequency words | open |
| flat timing, port budgets across levels | | not run | open |

Open items stand in `signoff/pending` with their figures. `runs/README.rst`
has the table of runs and the records behind these figures. The
specification was changed after the plan's review in several places (11
circuits, the window held as copy states per slot, the loop arithmetic, the
reset assertion synchronized); `doc/design_review.rst` lists them, and they
have not yet had the same review.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It checks the project against the locked limits, runs the testbench and the
mutants of the sign-off command at both levels, the model's tests, the flow
at full size at every level as far as it goes, the early sign-off on each
placed database, and the floorplan and scan check. Other targets:

| target | what it does |
|---|---|
| `make slice-route` | slice from RTL through detailed routing |
| `make slice-views` | slice LEF and Liberty at the slow, typical and fast corners |
| `make top-place` | top level through placement, with the slice views |
| `make bench` | all testbench runs in the simulator |
| `make model` | the Murphi models of the merge rules (outside CI) |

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
