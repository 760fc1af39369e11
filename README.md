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

Release 2.1 is commit 7c98bfd. It repairs four faults of release 2.0's RTL
against *ESTEEM-CEM Interface* (the register port under a core reset and
under an abandoned request, the slot check of a start or restart, and the
release scan's lost visits), makes CI judge the routed slack of every level
and run the coverage check, and carries all of it into a new layout of
release 2.0's outline. It is **not signed off**: the sign-off
command gives SIGNOFF PASS at both levels, in the full run and with
`--release`, but two own checks of the release run stay open (section
*Open* below).

Release 2.1's full run, `make signoff SIGNOFF_FLAGS=--record` on a clean
clone at 8 threads, built both levels from RTL to GDS and ran the sign-off
command on each and every own check of the project; `signoff run
--release` then ran on the slice and on the top in the same clone, and
`make -j2 handoff` built the hand-off views there (record
`runs/release_2_1.rst`, figures in `runs/signoff.csv`). Every figure in the
table comes from that run. `make ci` passed through `.ci/run` with an empty
HOME on a clean clone of commit 7c98bfd (about 33 minutes).

| target | specification | measured (release run of commit 7c98bfd) | state |
|---|---|---|---|
| sign-off, slice | SIGNOFF PASS | SIGNOFF PASS, 28 checks pass, and 29 with `--release`; the lock is checked by `signoff lock` in the working tree (LOCK PASS), since the clone has no lock beside it | met |
| sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 29 checks pass, and 30 with `--release` (record 17 of 17, `levels` with the slice's verdict) | met |
| core clock, slice | 8 ns | setup +0.282 ns, hold +0.067 ns (sign-off) | met |
| core clock, top (slices by their views) | 8 ns | setup +0.390 ns, hold +0.099 ns in every mode (sign-off) | met |
| routed slack in CI | no negative slack that `signoff/pending` doesn't list | slice +0.319 ns setup, +0.071 ns hold; top +0.281 ns, +0.102 ns, the worst of func, mbist and shift at both corners (`make slice-slack`, `make top-slack`) | met |
| flat timing, both levels, func, mbist, shift, slow and fast | 8 ns, 40 ns in shift | no failing path; worst across a slice edge +2.130 ns setup, +0.255 ns hold (`make flat-timing`) | met |
| slice port budgets in flat timing | derived per port group from the top's arrivals at each slice place (*ESTEEM-CEM Specification*, section *Budgets*) | every margin met; the reset input in shift mode derives 21.7 ns against its 21.5 ns (`make port-budgets`; section *Open*) | open |
| top's clock against the slices | port budgets count from equal mean clock arrivals | top's registers 0.03 to 0.07 ns after the slices' at the slow corner, 0.03 ns before to 0.01 ns after at the fast corner (release 2.0: 0.14 to 0.23 ns after at slow) | |
| cells | 23,996 a slice (release 1.2's synthesis), 24,000 at the top (estimates) | synthesis: 25,010 a slice, 18,471 at the top | over by 1,014 a slice |
| flip-flops | 5,000 a slice, 3,750 + 1,250 at the top | 4,162 a slice; top chains 1,169, 1,170, 1,170 (clk_core) and 86 (clk_reg) | met |
| utilization | 62%, held to 61% to 63% on the placed layout | slice 62.9% placed (29,691 cells, 489,910 um2 over 779,136 um2); top's rows 63.0% placed (385,453 um2 over 611,874 um2, 28 um2 under the bound) | met |
| outline | goal 1,488,000 um2 (slice), 6,919,000 um2 (strip), under 7 mm2 | slice 1,178.40 x 1,262.52 um, 1,487,754 um2; strip 5,320.32 x 1,300.32 um, 6,918,119 um2 (sign-off's goals check passes at both levels) | met |
| pins | release 1.1's edges and order | 274 pins on their edges in release 1.1's order (`make top-pin-order`) | met |
| merge latency | 9 cycles | 7 (`make merge-latency`) | met |
| ingress throughput | 2,000 words per kcycle | 2,000 (sign-off's bench figure) | met |
| full MBIST of 22 SRAMs | 30,000 cycles | 20,516 in the bench, and on the routed netlists (`make mbist-netlist-top`) | met |
| scan chains | 20 of at most 1,250 | 16 of 1,040 or 1,041 in the slices, 1,169, 1,170, 1,170 and 86 at the top; every chain shifts on the routed netlists (`make scan-shift-slice`, `make scan-shift-top`) | met |
| routing | no overflow, no router violation | no router violation at either level (sign-off); the slice's global routing left 3 gcell edges over by one track, which detailed routing cleared | met |
| IR drop | 1.5% per level | sign-off: slice 0.083%, top 0.046%; first MBIST phase with the SRAM enables as driven: slice 0.095%, top 0.903% (`make ir-mbist-slice`, `make ir-mbist-top`) | met |
| DC electromigration | technology LEF limits | worst ratio to the limit 0.143 in the slice, 0.256 at the top (`make em-slice`, `make em-top`) | met |
| DRC, LVS | no marker | 0 markers, LVS clean, both levels (sign-off) | met |
| antennas across the slice edges | no gate over 220, the kit's limit of 200 plus 10% (strict deck on whole layouts) | no gate over 200; worst ratio 198.3 in the slice, 148.7 on a net across a slice edge (`make antenna-strict`) | met |
| strip and slice Liberty against flat timing | view optimistic by at most 20 ps at any port | strip: at most 7 ps optimistic (`rst_core_n`, shift, slow) in every mode and corner; slice: every port within 20 ps but the scan outputs, 20 to 23 ps optimistic at their setup (`make -j4 liberty-check`) | open (slice) |
| gate-level simulation | every run from random starts | 24 of 24 items at each level (sign-off) | met |
| coverage | 90% lines and branches | slice 99.8% and 98.6%, top 99.0% and 98.0% (sign-off, and in CI) | met |
| mutants | 85% overall, 70% in control logic | slice 90% and 90%, top 93.3% and 95% (sign-off); the survivors are listed in `runs/release_2_1.rst` | met |
| equivalence of the routed netlists | proof | both levels equivalent (`make equiv`, and sign-off's `equiv` and `rtl`) | met |
| equivalence check shown failing on a changed gate | the check fails on a netlist with one gate changed | not equivalent at both levels (`make equiv-fault`) | met |
| power | (reported) | slice 24.5 mW, top 124.4 mW at the typical corner in the workload run (sign-off) | |

### Changes against release 2.0

- Register port: the register side takes `rst_core_n` through a two-flop
  synchronizer of its own (held high in `test_mode`), and from the second
  `clk_reg` edge after the port falls it raises no acknowledge, so an
  access whose answer the core reset undoes waits and is performed again
  once the core is ready; a request dropped before its acknowledge is
  finished without one, and the next request waits for it.
- Merger: a start or restart finds its slot busy also while a window copy
  on its path holds it or a payload is released into it in the compare's
  cycle; the release scan moves on only once it has decided the circuit it
  visits, takes back a visit whose AIS gives way in stage 2 and tries a
  visit once more at most. Its bound is 19 cycles at 11 circuits, not
  `CIRCUITS` (*ESTEEM-CEM Interface*, section *Release and due time*).
- Tests: bench run `register_port` (core-reset sweep, dropped requests,
  register resets and the latency table), a reset checker in every run,
  runts against the release scan in run `runts`, and slice-level cases of
  the slot check and the release scan (`tests/test_merger_cases.py`). Each
  fails on release 2.0's RTL (`runs/release_2_1.rst`).
- CI: the sign-off checks now include `coverage`, and the steps
  `slice-slack` and `top-slack` fail on negative setup or hold slack of
  each level's final layout in the func, mbist and shift modes at the slow
  and fast corners, unless `signoff/pending` lists them.
- Layout: the same outline, ports and pin order; the pins' places along
  their edges move (`doc/integration.rst`). The top is synthesized for
  area, and its ECO stage sizes up a kept band driver whose run breaks its
  loads' slew limit.
- Documents: the register port's latency table and reset rules, the
  release stage's waits and the scan's bound, and the corrections of
  *ESTEEM-CEM Interface*, *Specification* and *Integration Notes* that
  the design's behaviour asked for.

### Open

These own checks failed in the release run, with their figures and
causes; both stand in `signoff/pending`. One estimate is over, and one
target is met with almost nothing in hand.

- Port budgets: the reset input's derived budget in shift mode is 21.7 ns
  against the specification's 21.5 ns. Slice 0's worst need is 21.473 ns,
  within the budget by 0.027 ns, and the check's 0.2 ns kept rounds it up.
  Inside the slice the shift-mode reset runs through the test-mode
  multiplexer and a chain of repair buffers, and the top's run to slice 0
  crosses the west column and the band.
- Liberty against flat timing: the slice's timing views are 20 to 23 ps
  optimistic at the scan outputs' setup (23 ps at `scan_out[0]`, fast
  corner), against the bound of 20 ps; every other slice port and every
  strip port is within it. The scan outputs drive the constraints' 0.72 pF,
  which the layout tool that writes the views and `sta` time that far
  apart. They keep large slack at the top, and flat timing times them on
  the routed wires.
- Cells: the planned 23,996 cells a slice is release 1.2's synthesis; D1
  and D4 added 672 and this release's repairs 342 more (25,010). The
  outline holds them at 62.9%.
- The top's rows are 62.996% placed, 28 um2 under the 63% bound, with the
  top synthesized for area. Built balanced, as before, the repaired top
  placed at 63.03%.

### Earlier releases

Release 2.0 is commit 337451b, not signed off: its full run gave SIGNOFF
PASS at both levels, but the port budgets, the slice views' scan outputs
and the equivalence check's fault demonstration stayed open
(`runs/release_2_0.rst`). Its RTL holds the four faults that release 2.1
repairs. It builds from its own commit with `make signoff`.

Release 1.1 is commit 1c6f24c, signed off (`runs/release_1_1.rst`). It
stays buildable: check out commit 1c6f24c and run `make signoff`, which
builds and checks it as that record gives. Release 1.2 is commit 4df4f6c,
the functional ECO on release 1.1's frozen outline, not signed off
(`runs/release_1_2.rst`, `runs/eco_protected.rst`); its patched copy and
ECO configurations are not part of later releases, and that commit runs them.

`runs/README.rst` has the table of runs and the records behind these
figures. The specification was changed after the plan's review in several
places; `doc/design_review.rst` lists the changes and the reviews that
covered them.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It checks the project against the locked limits, runs the testbench, its
coverage and the mutants of the sign-off command at both levels, the model's
and unit tests, the flow at full size at both levels from RTL to GDS, the
routed slack of each level's final layout in every mode at both corners,
the equivalence of each level's routed netlist with its RTL, the early
sign-off on each placed database, and the floorplan and scan check and the
top's pin order. A step that fails passes CI only when its key stands in
`signoff/pending` with its reason. Other targets:

| target | what it does |
|---|---|
| `make slice` | slice from RTL to GDS, with its LEF and its Liberty at the slow, typical and fast corners |
| `make top` | top level from RTL to GDS, with the slice views; its clock tree is balanced to the slices' mean register latency (`make slice-latency`) |
| `make signoff` | both levels to GDS with their pictures, `signoff run` on the slice and then the top, and the project's own checks below, each a step with its log under `build/release/` |
| `make slice-slack`, `make top-slack` | setup and hold slack of the level's final layout with extracted wires, in the func, mbist and shift modes at the slow and fast corners; fails on negative slack, a missing report or an untimed corner (`tests/test_slack.py` shows it fail) |
| `make top-pin-order` | the top's pins on their edges in release 1.1's order (`flow/top/pin_order.txt`, generated by `flow/top/pin_order.py` from release 1.1's routed DEF) |
| `make slice-latency` | the slice's mean register clock latency and its latest clock sink at the slow corner, to which the top's clock tree is balanced |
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
