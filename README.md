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

Release 1.2, commit 4df4f6c, carries the functional ECO for protected
operation. It is **not signed off**: the sign-off command gives SIGNOFF
PASS at both levels on the ECO's configurations, in full and with
`--release`, but two own checks of the ECO's layouts stay open, the
slice's utilization in its frozen outline and the hold budget of two
slices' outputs at the slow corner (section *Release 1.2* below, record
`runs/release_1_2.rst`). Release 1.1 stays signed off, and `make signoff`
rebuilds it before the ECO. `make ci` passed through `.ci/run` with an
empty HOME on a clean clone of commit 4503421 (release 1.2 and the hold
budget trial's option, which is off by default) in 1,568 s. The table
below is release 1.1's.

Release 1.1 is commit 1c6f24c. Its full run, `make signoff
SIGNOFF_FLAGS=--record` on a clean clone at 8 threads, built both levels
from RTL to GDS, ran the sign-off command on each and every own check of
the project, and `signoff run --release` then ran on the slice and on the
top in the same clone (record in `runs/release_1_1.rst`; figures in
`runs/signoff.csv`). Release 1.1 is **signed off**: every step gave SIGNOFF
PASS (the slice 28 checks in the full run and 29 with `--release`, the top
29 and 30, `levels` with the slice's verdict), and every own check passed,
with `signoff/pending` empty. `make -j2 handoff` built the hand-off
views from that run's layouts. Every figure below comes from that run.
`make ci` passed through `.ci/run` on clean clones with an empty HOME of
commit 1510633 (release 1.1 and its record, 879 s) and of commit 53e0c8f,
which adds the ECO's patches and its steps in CI (1,118 s).

Since release 1.0 (commit 2409017) the top's rows hold 62.3% of its cells
placed, within the window, slice 0's `bist_hold` budget is met, the top's
hold repair sees shift mode, and two own checks were added: the strip's
Liberty against flat timing, and a strict antenna deck across the slices'
edges. The functional ECO for protected operation (`eco/protected/`,
*ESTEEM-CEM Design Review*) is not part of release 1.1; it is release
1.2, below.

| target | specification | measured (release run of commit 1c6f24c) | state |
|---|---|---|---|
| sign-off, slice | SIGNOFF PASS | SIGNOFF PASS, 28 checks pass; the lock is checked by `signoff lock` in the working tree (LOCK PASS), since the clone has no lock beside it | met |
| sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 29 checks pass, `levels` with the slice's verdict | met |
| core clock, slice | 8 ns | setup +0.279 ns, hold +0.049 ns (sign-off) | met |
| core clock, top (slices by their views) | 8 ns | setup +0.451 ns, hold +0.091 ns in every mode (sign-off) | met |
| flat timing, both levels, func, mbist, shift, slow and fast | 8 ns, 40 ns in shift | no failing path; worst across a slice edge +2.420 ns setup, +0.231 ns hold (`make flat-timing`) | met |
| slice port budgets in flat timing | derived per port group from the top's arrivals at each slice place (*ESTEEM-CEM Specification*, section *Budgets*) | every group within its budget; worst need on a 3.2 ns bus 2.482 ns (`pb_data[9]` of slice 0), the `bist` inputs 1.833 ns at worst (`make port-budgets`) | met |
| cells | 22,000 a slice, 24,000 at the top (estimates) | synthesis: 21,837 a slice, 18,327 at the top | met |
| flip-flops | 5,000 a slice, 3,750 + 1,250 at the top | 3,888 a slice; top chains 1,162, 1,162, 1,163 (clk_core) and 83 (clk_reg) | met |
| utilization | 62%, held to 61% to 63% on the placed layout | slice 61.9% placed (65.4% routed); top's rows 62.3% placed (66.0% routed) | met |
| outline | goal 6,628,600 um2 (strip), 1,417,500 um2 (slice) | 5,097.60 x 1,300.32 um, 6.6285 mm2; slice 1,122.72 x 1,262.52 um, 1.4175 mm2 (sign-off's goals check passes at both levels) | met |
| merge latency | 9 cycles | 7 (`make merge-latency`) | met |
| ingress throughput | 2,000 words per kcycle | 2,000 (sign-off's bench figure) | met |
| full MBIST of 22 SRAMs | 30,000 cycles | 20,516 in the bench, and on the routed netlists (`make mbist-netlist-top`) | met |
| scan chains | 20 of at most 1,250 | 16 x 972 in the slices, 1,162, 1,162, 1,163 and 83 at the top; every chain shifts on the routed netlists (`make scan-shift-slice`, `make scan-shift-top`) | met |
| routing | no overflow, no router violation | no router violation at either level; the top's global routing left one gcell edge over by one track, which detailed routing cleared | met |
| IR drop | 1.5% per level | sign-off: slice 0.169%, top 0.056%; first MBIST phase with the SRAM enables as driven: slice 0.186%, top 0.879% (`make ir-mbist-slice`, `make ir-mbist-top`) | met |
| DC electromigration | technology LEF limits | worst ratio to the limit 0.219 in the slice, 0.249 at the top (`make em-slice`, `make em-top`) | met |
| DRC, LVS | no marker | 0 markers, LVS clean, both levels (sign-off) | met |
| antennas across the slice edges | no gate over 220, the kit's limit of 200 plus 10% (strict deck on whole layouts) | no gate over 200; worst ratio 195.2 in the slice, 193.6 at the top, 159.8 on a net across a slice edge (`make antenna-strict`) | met |
| strip Liberty against flat timing | view optimistic by at most 20 ps at any port | at most +5 ps optimistic (`reg_wdata[31]`), 14 ps pessimistic (`rst_core_n`), in every mode and corner (`make -j4 liberty-check`) | met |
| gate-level simulation | every run from random starts | 22 of 22 items at each level (sign-off) | met |
| coverage | 90% lines and branches | slice 99.7% and 98.9%, top 99.0% and 98.0% (sign-off) | met |
| mutants | 85% overall, 70% in control logic | slice 93.3% and 90%, top 90% and 100% (sign-off); the seven survivors that no port shows are listed with their reasons in `doc/design_review.rst` | met |
| equivalence of the routed netlists | proof | both levels equivalent (`make equiv`, and sign-off's `equiv` and `rtl`) | met |
| power | (reported) | slice 22.4 mW, top 115.7 mW at the typical corner in the workload run (sign-off) | |

`runs/README.rst` has the table of runs and the records behind these
figures; `runs/release_1_1.rst` records the last layout changes. The
specification was changed after the plan's review in several places (11
circuits, the window held as copy states per slot, the loop arithmetic, the
reset assertion synchronized, the floorplan's widths, the long runs across
the slices, the event drop counter and the MBIST time limit);
`doc/design_review.rst` lists them, and they have not yet had the same
review.

## Release 1.2

Release 1.2 carries the functional ECO for protected operation, the fixes
of findings P1 to P4 of *ESTEEM-CEM Design Review*, section *Review of
protected operation*: a copy cut without its last word is declared lost one
period after its due time, the frequency update's rounding is dithered, the
phase-step threshold resets to 2^14 cycles, and each circuit keeps its
schedule's offset to a new reference path. Release 1.1's RTL, model,
testbench and flow stay as they are. The changes are patches in
`eco/protected/` that `make eco-src` applies to a copy of the project in
`build/eco/src`. Each finding's case fails on release 1.1's RTL (`make
eco-before`) and passes with the patches (`make eco-bench`, `make
eco-tests`), and CI runs them.

Both levels are built again from the patched RTL by release 1.1's flow, on
release 1.1's floorplans, pins and outlines (`make eco`). The ECO in place
on the released layouts was tried first. Five runs of it at the slice
missed setup by 0.9 to 2.2 ns (`make eco` in working trees; `runs/eco_protected.rst`,
section *Layouts*, names each run's commit). The patch's new logic sits between
registers that the released slice holds up to 1 mm apart, in rows that the
merger fills. The top's ECO in place met timing, but its released wires
broke spacing against the rebuilt slice's edge shapes. The top built again
takes release 1.1's pins back after its floorplan. `runs/eco_protected.rst`
has the runs, and `runs/release_1_2.rst` the release run.

Release 1.2 is commit 4df4f6c, and is **not signed off**. Its full run,
`make signoff SIGNOFF_FLAGS=--record` on a clean clone at 8 threads,
rebuilt release 1.1 and passed every step of it, then built both levels
again from the patched RTL, and sign-off gave SIGNOFF PASS on both ECO
configurations in full and with `--release` (`signoff/cem_slice_eco.toml`,
29 and 30 checks; `signoff/cem_top_eco.toml`, 30 and 31 checks, `levels`
with the slice's verdict; record in `runs/release_1_2.rst`, figures in
`runs/signoff.csv`). Two own checks of the ECO's layouts stay open in
`signoff/pending`, with these figures from that run:

- The slice's rows hold 67.6% of its cells placed, against the window of
  61% to 63%. The slice keeps release 1.1's frozen outline, which its
  released cells filled to 61.9%, and the patch adds each circuit's
  schedule offset and its logic. Holding the window takes a larger slice
  outline, and a new top floorplan with it, or less logic.
- The top built again takes the playout and register read outputs of
  slices 1 and 2 up to 0.074 ns earlier than the slices' hold budget of
  0.15 ns allows at the slow corner (port budgets). Its own registers are
  clocked 0.27 ns after those slices' at that corner, where release 1.1's
  were 0.04 to 0.08 ns after (`make port-budgets` on release 1.1's
  layouts in a working tree at commit 4df4f6c). Flat timing of both levels meets hold
  across the slice edges with +0.189 ns at the fast corner and +0.506 ns
  at the slow one. A trial that holds those outputs 0.3 ns (`make eco
  ECO_HOLD_BUDGET=1`) is recorded in `runs/eco_protected.rst`; it is not
  part of the release.

Figures of the release run of commit 4df4f6c (release 1.1's from its own
release run, which this run repeated):

| figure | release 1.1 | release 1.2 |
|---|---|---|
| slice setup, hold (sign-off) | +0.279 ns, +0.049 ns | +0.219 ns, +0.055 ns |
| top setup, hold (sign-off) | +0.451 ns, +0.091 ns | +0.310 ns, +0.095 ns |
| flat timing across a slice edge | +2.420 ns setup, +0.231 ns hold | +2.467 ns setup, +0.189 ns hold |
| worst port budget need on a 3.2 ns bus | 2.482 ns | 2.815 ns (`rb_wdata[8]` of slice 3) |
| cells after synthesis, slice and top | 21,837 and 18,327 | 23,996 and 18,433 |
| placed utilization, slice and top's rows | 61.9% and 62.3% | 67.6% and 62.5% |
| ECO changes against release 1.1 (sign-off's frozen check), slice | | 10,525 cells added, 7,866 removed, 12,233 resized, 19,223 moved; 34,202 nets rerouted |
| ECO changes against release 1.1, top | | 3,963 cells added, 3,578 removed, 11,760 resized, 18,563 moved; 26,302 nets rerouted |
| scan chains | 16 x 972 in the slices, 1,162, 1,162, 1,163 and 83 at the top | 1,035 to 1,036 in the slices, the top's unchanged; every chain shifts on the routed netlists |
| mutants, slice and top | 93.3% and 90%, 90% and 100% | 93.3% and 90%, 96.7% and 100% |
| lines and branches, slice and top | 99.7% and 98.9%, 99.0% and 98.0% | 99.7% and 98.6%, 99.0% and 97.9% |
| merge latency, MBIST cycles | 7, 20,516 | 7, 20,516 |
| power in the workload, slice and top | 22.4 mW, 115.7 mW | 24.3 mW, 123.0 mW |
| IR drop (sign-off), slice and top | 0.169%, 0.056% | 0.111%, 0.073% |
| DRC, LVS, router | clean | clean |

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
| `make top` | top level from RTL to GDS, with the slice views; its clock tree is balanced to the slices' mean register latency (`make slice-latency`) |
| `make signoff` | both levels to GDS with their pictures, `signoff run` on the slice and then the top, and the project's own checks below, each a step with its log under `build/release/` |
| `make equiv` | equivalence of each level's routed netlist with its RTL (`make equiv-fault` shows it fail on a changed gate) |
| `make xcheck` | four-state run of the top: no control output unknown after reset |
| `make scan-shift-slice`, `make scan-shift-top` | shift through every chain of the routed netlists, the slice's 4 and the chip's 20 |
| `make mbist-netlist-slice`, `make mbist-netlist-top` | full memory BIST on the routed netlists, within 30,000 cycles (the `-faults` twins show stuck cells found) |
| `make merge-latency` | the bench's merge latency against 9 cycles |
| `make timing-reports` | flat timing across both levels in the three modes at the slow and fast corners, slice port budgets, utilization and clock reports |
| `make power-checks` | static IR drop with the first MBIST phase's activity and DC electromigration at both levels |
| `make antenna-strict` (`antenna-strict-slice`, `antenna-strict-top`) | a strict copy of the kit's antenna deck on each level's whole GDS, slices included, which also judges the wires across the slices' edges: fails on a ratio over 110% of the rule's limit (`make antenna-strict-fault` shows it fail on a drawn layout) |
| `make slice-images`, `make top-images` | pictures of the placement and of the routed layout |
| `make bench` | all testbench runs in the simulator |
| `make model` | the Murphi models of the merge rules (outside CI) |
| `make -j2 handoff` | the hand-off views of the strip into `build/handoff/` from the routed layouts: GDS, LEF, Liberty, netlists, SPEF, SDC, slice budgets, flat timing and the scan and memory BIST map (`doc/integration.rst`) |
| `make handoff-scan-map-fault` | the scan map failing on routed netlists with a cut chain and a missing port |
| `make -j4 liberty-check` | the strip's Liberty with the hand-off SDC against flat timing of the routed strip, and the slice's Liberty with the slice's constraints against the routed slice, setup and hold at every port in each mode and corner; fails where a view is optimistic by over 20 ps (`make liberty-check-fault` and `make liberty-check-slice-fault` show each fail on a shortened arc; `liberty-check-strip` and `liberty-check-slice` run one alone) |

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
