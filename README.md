# Stencil filter array

The stencil filter array is a configurable 5x5-window image filter for the
Fersmite-ISP vision subsystem. It takes two AXI4-Stream pixel inputs, filters
them with four stages that each hold four SRAM line buffers, a 5x5 window
with edge replication, 25 multipliers and an adder tree, and returns two
filtered streams. Two neighbouring stages can be stitched into one 9x5
filter, and a registered stream network routes any input or stage output to
any stage or output. Configuration packets travel in-band and take effect at
a frame boundary. The block is closed flat in ASAP7 at 680 ps (1.47 GHz),
release 1.2 at 625 ps (1.6 GHz), and it is handed to chip integration as a
hard partition with an L-shaped outline. The outline is a 362.880 x
181.440 um box with a 127.008 x 82.080 um notch in its northeast corner, an
L of 55,416 um2, and every signed-off release keeps it with the same pins.

![Release 1.3's final layout, routed in run r13-v6 (commit 1d50e82)](runs/layout_r13_small.png)

*Release 1.3's final layout, from run r13-v6, rebuilt byte for byte in flow-r10.*

## Targets and results of release 1.3

Release 1.3 is the newest signed-off release: release 1.2 laid out again
with 121 groups of spare cells for metal-only changes. Figures are from its
sign-off run r13-v6-record on the final database of run r13-v6 (commit
1d50e82), whose DEF flow-r10 rebuilt byte for byte and signed off with the
release bars (flow-r10-release), unless the Run column names another. Every
check, with its notes, is in [Release 1.3](doc/release_1_3.rst).

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| core_clk setup, func, SS with 5% OCV and 20 ps | 625 ps | +12.5 ps slack | r13-v6-record, slack | closed |
| hold, func, SS / FF with 8 ps | >= 0 | +18.6 / +6.0 ps | r13-v6-record, slack | closed |
| scan shift, 10 ns, setup | >= 0 | +4,802 ps | r13-v6-record, slack | closed |
| latency: single stage / stitched pair | 12 / 14 cycles, binding | 12 / 14 cycles | bench, r13-v6-record | closed |
| throughput per stage | 25 MACs per cycle | 25.00 | bench workload, r13-v6-record | closed |
| outline, pins, pin order, M9 straps of release 1.1 | unchanged | 0 changes | r13-v6-record, frozen | closed |
| static IR drop, VDD / VSS, 1.0 mW per SRAM | at most 1.59% / 1.83% | 1.32% / 1.60% | r13-v6-record, ir; scripts/check_rail_drop.py | closed (estimate) |
| power at the workload (TT) | release 1.2's 98.3 mW and about 0.5 mW for spare flops | 100.0 mW | r13-v6-record, power | measured (estimate), 1.2 mW above |
| spares | about 110 groups, every register within 20 um, same count in each stage region | 121 groups (56 with flops, 112 flops), worst register 16.9 um, 30 in each stage region, 0 moved | r13-v6, scripts/check_spares.py | closed |
| SLVT share of cells | at most 28% | 7.9% | r13-v6, scripts/check_floorplan.py | closed |
| utilization | 60 to 68% final | 63.9% placed, 65.0% final | r13-v6, stage reports | closed |
| global routes within derated capacity before detailed routing | no overflow | 3 gcell edges one track over after the repair (5 before it) | r13-v6, route stage | open |
| routing: router DRC, opens, shorts | none | 0 | r13-v6-record, routing | closed |
| DRC and LVS | kit deck, no class beyond a stock block's | DRC 3 of 3 (141 of 703 windows), LVS 7 of 7 | r13-v6-record | closed |
| equivalence: final netlist against synthesis and RTL | proved, no entry for the spares | equiv 6 of 6, rtl 7 of 7; EQUIVALENT | r13-v6-record; equivalence checker | closed |
| slice check: moved registers | 0 | 0 of 8,264 | r13-v6, scripts/check_slices.py | closed |
| scan: 12 chains balanced within one flop, spare flops on them | as stated | 1,288 to 1,289 flops, shift simulation passes on all 12 | r13-v6, scripts/scan_shift_sim.py | closed |
| bench on RTL and netlists, coverage, mutants | pass, 90%, 26 of 30 | gate-level 24 of 24; lines 100%, branches 99.6%; mutants 96.7% and 100% | r13-v6-record | closed |
| hand-off views | built and checked | 0 faults, models within 0.8 ps (SS) and 0.7 ps (FF) | views-r13-v6 | closed |

## Releases

| Release | What it is | State | Sign-off: commit and runs | Open closure targets | Record |
|---|---|---|---|---|---|
| 1.0 | the filter array at 680 ps (1.47 GHz), laid out from the frozen RTL | signed off | flow-r1 (5ed25c6) with signoff-r1, and signoff-r1-release (77d4956); again in flow-r2 (87a7712, signoff-r2-release), flow-r9 (89ce445, signoff-r9-release) and flow-r10 (f4ee09d, signoff-r10-release) | global routes 10 gcell edges one track over their derated capacity (flow-r1), at the supply stack columns | [Release 1.0](doc/release_1_0.rst), [runs/signoff_r1.rst](runs/signoff_r1.rst), [runs/closure.rst](runs/closure.rst) |
| 1.1 | release 1.0 with a magnitude mode in each stage, made as a functional ECO on the 1.0 layout | signed off | eco-r1 (dc063a4) with signoff-eco-r1, and signoff-eco-r1-release (af269c2); flow-r2 (87a7712, signoff-eco-r2-release), flow-r9 (89ce445, signoff-eco-r9-release) and flow-r10 (f4ee09d, signoff-eco-r10-release) | 11 gcell edges one track over after the ECO's incremental route (flow-r9), not placed against the grid | [Release 1.1](doc/release_1_1.rst), [runs/eco_magnitude.rst](runs/eco_magnitude.rst), [runs/signoff_r2.rst](runs/signoff_r2.rst) |
| 1.2 | a 625 ps (1.6 GHz) grade of release 1.1, laid out anew from synthesis in the same outline with the same pins and straps | signed off | flow-r9 (89ce445) with signoff-r12-r9-release; flow-r10 (f4ee09d, signoff-r12-r10-release) | 2 gcell edges one track over after the repair, 8 before it (flow-r9), on gcells that hold moved supply stacks | [Release 1.2](doc/release_1_2.rst), [runs/grade_r12.rst](runs/grade_r12.rst), [runs/signoff_r9.rst](runs/signoff_r9.rst) |
| 1.3 | release 1.2 laid out again with 121 spare-cell groups (112 spare flops) for metal-only changes, VSS stacks under the M9 straps | signed off | r13-v6-record (1d50e82); flow-r10 (f4ee09d, signoff-r13-r10-release) | 3 gcell edges one track over after the repair, 5 before it (r13-v6), all in the south band | [Release 1.3](doc/release_1_3.rst), [runs/spares_r13.rst](runs/spares_r13.rst), [runs/signoff_r10.rst](runs/signoff_r10.rst) |

Run flow-r10, one `make -j 4 signoff` on a clean clone of commit f4ee09d
with an empty build folder, signed off the four releases together. It
printed SIGNOFF PASS with the release bars (`--release`: record, nothing
pending) for each, the project's own checks of each passed in the same run
(the spare check with an empty list of spares in use among release 1.3's),
and the rebuilt final layouts matched their digests in
`signoff/released_layouts.md5`. The router ends with 0 violations in each
of them. Run flow-r9 (commit 89ce445) had signed off releases 1.0 to 1.2
the same way.

## Using the repository

You need the machine's design tools on the PATH: `signoff`, synthesis, the
router, the simulator and the equivalence checker
([tools/README.rst](tools/README.rst) names them and the step each one
runs), Verilator, OpenROAD and KLayout, with the ASAP7 platform under
`$FLOW_HOME`. `signoff` is the project's sign-off. A release is signed off
only when `signoff run --release` prints SIGNOFF PASS for it in one clean
`make signoff` and the project's own checks pass in the same run. Put
`build/` where you like (a link to a cache folder is usual).

| Command | What it does |
|---|---|
| `make ci` | the test command: what CI runs on every landing |
| `scripts/run_bench.sh` | every bench case in Verilator and in four states |
| `scripts/reset_from_unknown.sh` | the power-up case from random register states |
| `make synth` ... `make final` | one flow stage each, each from the database of the one before |
| `make views` | hand-off views of release 1.1 (`RELEASE=1.0`, `1.2` or `1.3` for those releases): GDS, abstract LEF, netlists, SPEF, SDC for each mode and corner, Liberty at SS and FF |
| `make views-check` | the views read back and timed against the block |
| `make compare_timers COMPARE_SIGNOFF_DIR=...` | the flow's timer against a sign-off run at its worst ends |
| `make signoff` | the whole flow from a clean checkout, then `signoff run --release` and the project's own checks, for release 1.0, the ECO of release 1.1, release 1.2 and release 1.3, each released layout checked against its digest first |
| `make signoff-1.0` ... `signoff-1.3` | one release of `make signoff` (`SIGNOFF_FLAGS`, `ECO_SIGNOFF_FLAGS`, `GRADE_SIGNOFF_FLAGS` or `SPARE_SIGNOFF_FLAGS` set to `--record` writes runs/signoff.csv for that release in place of the release bars) |
| `make eco-src` | the frozen sources copied to `build/stencil_array_eco/src` and patched with `eco/` |
| `make eco-final` ... `make eco-equivalence` | the ECO of release 1.1 on the 1.0 final database, stage by stage, and its proof against the patched RTL |
| `make eco-checks` | the project's own checks on the ECO's final database |
| `make grade-src` ... `make grade-final` | release 1.2: the frozen sources patched with `eco/` and `grade/patches`, synthesized at 625 ps and laid out by the released flow with `grade/flow` over it, in `build/stencil_array_r12` (`GRADE_BUILD` names another folder) |
| `make grade-released` | the grade's outline and pin table (`grade/flow/released_layout.tcl`) written again from the rebuilt release 1.1 layout and compared |
| `make grade-equivalence`, `make grade-checks` | the grade's netlist proved against its RTL, and the project's own checks on its final database |
| `make spare-src`, `make spare-floorplan` ... `make spare-final` | release 1.3: the grade's sources and synthesized netlist laid out by the grade's flow with `spares/flow` over it (the spare stage and the grid's reshaped stacks), in `build/stencil_array_r13` (`SPARE_BUILD` names another folder) |
| `make spare-equivalence`, `make spare-checks` | release 1.3's netlist proved against the grade's RTL, and the project's own checks on its final database, the spare check with `spares/in_use.txt` among them |
| `make released-check-1.0` ... `released-check-1.3` | the rebuilt final layouts of releases 1.0 to 1.3 against their digests in `signoff/released_layouts.md5` |

To rebuild release 1.0, run `make final` (or `make signoff` up to its first
sign-off run). To rebuild release 1.1, run `make eco-final`, which builds
release 1.0 first and applies the ECO to it. To rebuild release 1.2, run
`make grade-final`, which needs neither, and for release 1.3 `make
spare-final`, which starts from the grade's synthesized netlist.

`make -j 4 signoff` builds the four releases side by side and runs at most
two sign-off runs at once, those of releases 1.2 and 1.3 first, then those
of 1.0 and 1.1. It took 2 hours 47 minutes in flow-r10 (four releases), and 2 hours
32 minutes in flow-r9 and 3 hours 16 minutes in flow-r8 (three releases). Run nothing large beside it. Two
DRC draws beside flow-r9's first two sign-off runs (r12-g2-drc-seed2 and
r12-g2-drc-seed3) left 5 GB free and were stopped, and views built beside
two sign-off runs lost one to the out-of-memory killer in flow-r7.

### Continuous integration

CI runs `.ci/run`, which checks that the tools are there and calls
`make ci`. It runs the tests of the route stage's overflow count and of the
spare check (30 planted cases), the sign-off command's function checks
(release 1.0's lock, design, bench, coverage and mutants, the lock, design
and bench of 1.1 and 1.2, and the lock and design of 1.3, whose sources are
the grade's), the 65 random power-up starts, and then three branches side
by side:

| Branch | What it runs |
|---|---|
| release 1.0 | synthesis and placement with the early checks and the floorplan check, the flow through detailed routing and the repair after it with the routed digest, the slice check, the scan shift simulation and the equivalence of the routed netlist, then release 1.0's final layout and the 1.1 ECO with their digests |
| release 1.2 | synthesis and placement with the early and floorplan checks, the flow to the final layout with its digest, the slice check and the equivalence of the final netlist |
| release 1.3 | placement with the spares, the early and floorplan checks, the flow through detailed routing and the repair, the sign-off command's layout and slack checks (placement, macros, grid, routing, slack), the slice and spare checks, the scan shift simulation and the equivalence of the routed netlist, then its final layout with its digest |

The layout and slack checks of the sign-off command take 12 to 14 minutes
each and were most of each branch. They run on release 1.3, the newest
layout; on releases 1.0 and 1.2 they are left out, because those layouts
must match their released digests, and each release's sign-off passed
those checks on that layout (release 1.0's routed DEF is checked before its
final stage, which adds only fill). The three-branch CI has not been timed
alone on this machine: it ran out of time behind the clean `make signoff`
of run flow-r10. Its new parts were run one by one on the same code (the
spare check's test, release 1.3's early checks, 5 of 5, its floorplan,
slice and spare checks on the placed and routed DEFs, its equivalence, and
its layout and slack checks on the final DEF inside sign-off run
r13-v6-record), and the
grade's stamps were read by two makes at once without a fault.

Earlier figures, with two branches: on a clean clone of commit b3f3278,
alone on the machine with an empty home and build folder (run ci-quiet),
29.9 minutes (function checks 4.3 minutes, the release 1.0 branch 25.6 and
the release 1.2 branch 23.6, both with their layout and slack checks); on a
clean clone of 8fec109, alone (run ci-final), 27.8 minutes; 45.9 minutes
for commit 076365f beside release 1.0's sign-off and a DRC draw, 30.3
minutes for 6f54eca beside two sign-off runs, and 23 minutes for 49093d7
before release 1.2.

## Documents

| Document | Contents |
|---|---|
| [doc/spec.rst](doc/spec.rst) | the block's specification: units, pipeline, line buffers, floorplan, clocks, power |
| [doc/interface.rst](doc/interface.rst) | what is seen at the ports and registers, with every rule verification needs |
| [doc/design_review.rst](doc/design_review.rst) | the review table of the plan and the specification |
| [doc/test_plan.rst](doc/test_plan.rst) | the bench cases and what each covers |
| [doc/integration.rst](doc/integration.rst) | notes for chip integration: outline, pins, clock, reset, scan, power, margins, views |
| [doc/release_1_0.rst](doc/release_1_0.rst), [doc/release_1_1.rst](doc/release_1_1.rst), [doc/release_1_2.rst](doc/release_1_2.rst), [doc/release_1_3.rst](doc/release_1_3.rst) | each release: what it is, its sign-off, its full table of targets and results, its open items |
| [runs/runs.rst](runs/runs.rst) | the table of runs; beside it in runs/ is a record of each run that decided something |
| [tools/README.rst](tools/README.rst) | the design tools, their versions and the step each one runs |
