# Stencil filter array

The stencil filter array is a configurable 5x5-window image filter for the
Fersmite-ISP vision subsystem. It takes two AXI4-Stream pixel inputs, filters
them with four stages that each hold four SRAM line buffers, a 5x5 window
with edge replication, 25 multipliers and an adder tree, and returns two
filtered streams. Two neighbouring stages can be stitched into one 9x5
filter, and a registered stream network routes any input or stage output to
any stage or output. Configuration packets travel in-band and take effect at
a frame boundary. The block was first closed flat in ASAP7 at 680 ps
(1.47 GHz); release 1.7, the current one, runs at 625 ps (1.6 GHz). It is
handed to chip integration as a hard partition with an L-shaped outline, a
362.880 x 181.440 um box with a 127.008 x 82.080 um notch in its northeast
corner, an L of 55,416 um2, and every signed-off release keeps it with the
same pins.

![Release 1.7's final layout, routed in run r17-e](runs/layout_r17_small.png)

*Release 1.7's final layout, from run r17-e, rebuilt byte for byte in CI run ci-r17-a.*

## Targets and results of release 1.7

Release 1.7 is the current release: release 1.6's RTL with every frame
judged by the set that it maps to, so that every frame that reaches a stage
or an output is taken under the newest values armed at or before its start,
at every target of its chain, or dropped there, laid out anew at 625 ps with
spare-cell groups. Figures are from its sign-off run r17-e-record on the
final database of run r17-e (commit c199696's flow, bench of commit
97b6635), which CI runs ci-r17-a and ci-r17-b and run flow-r16 rebuilt byte
for byte on clean clones and flow-r16 signed off, unless the Run column
names another. Every check, with its notes, is in
[Release 1.7](doc/release_1_7.rst).

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| core_clk setup, func, SS with 5% OCV and 20 ps | 625 ps | +5.7 ps slack (flow's timer +0.6 ps) | r17-e-record, slack | closed |
| hold, func, SS / FF with 8 ps | >= 0 | +19.2 ps / +5.0 ps | r17-e-record, slack | closed |
| scan shift, 10 ns, setup | >= 0 | +5,709 ps | r17-e-record, slack | closed |
| configuration: every frame is taken under the newest values armed at or before its start, at every target of its chain, or dropped there | the requirement, Configuration decoder; the interface specification, Commit rules | segment superseded_set (the fault's input) fails on the release 1.6 RTL and passes; nine more release 1.7 segments and the segments of releases 1.4 to 1.6 pass | bench, r17-e-record | closed |
| latency: single stage / stitched pair | 12 / 14 cycles, binding | 12 / 14 cycles | bench, r17-e-record | closed |
| throughput per stage | 25 MACs per cycle | 25.00 | bench workload, r17-e-record | closed |
| outline, pins, pin order, M9 straps of release 1.1 | unchanged | 0 changes | r17-e-record, frozen | closed |
| static IR drop, VDD / VSS, 1.0 mW per SRAM | at most 1.59% / 1.83% (release 1.1's) | 1.30% / 1.76% | r17-e-record, ir; scripts/check_rail_drop.py | closed (estimate) |
| power at the workload (TT) | release 1.6's 114.6 mW | 113.9 mW (clock 20.4 mW) | r17-e-record, power | measured (estimate) |
| spares | every register within 20 um, same count in each stage region | 137 groups (56 with flops, 112 flops), worst register 16.9 um, 33 in each stage region, 0 moved | r17-e, scripts/check_spares.py | closed |
| SLVT share of cells | at most 28% | 20.0% | r17-e, scripts/check_floorplan.py | closed |
| utilization | 60 to 64% placed, 68% final | 71.1% placed, 72.0% final (the floorplan check reads 71.6% on the final DEF): the pending sets and set logic add 5.4 points | r17-e, stage reports, floorplan check (listed miss) | open |
| global routes within derated capacity before detailed routing | no overflow | 30 gcell edges over after the repair (62 before it), over and beside stage 1's SRAM pairs | r17-e, route stage | open |
| routing: router DRC, opens, shorts | none | 0 | r17-e-record, routing | closed |
| DRC and LVS | kit deck, no class beyond a stock block's | DRC 3 of 3 (141 of 703 windows; 94,987 markers in 18 rules that stock blocks break too, none in any other); LVS 7 of 7 | r17-e-record | closed |
| equivalence: final netlist against synthesis and RTL | proved | equiv 6 of 6, rtl 7 of 7; EQUIVALENT | r17-e-record; equivalence checker | closed |
| slice check: moved registers | 0 | 0 of 8,264 | r17-e, scripts/check_slices.py | closed |
| scan: 12 chains balanced within one flop | as stated | 1,685 to 1,686 flops, shift simulation passes on all 12 | r17-e, scripts/scan_shift_sim.py | closed |
| bench on RTL and netlists, coverage, mutants | pass, 90%, 26 of 30 | bench 15 of 15 items (12 cases on the RTL), gate-level 24 of 24 runs (synthesized and final, four power-up states each); lines 99.7%, branches 99.7%; mutants 28 of 30 (93.3%), control 17 of 20 | r17-e-record | closed |
| hand-off views | built and checked | 107 pins, 0 faults, 4 planted faults caught, models within 0.7 ps (SS) and 0.5 ps (FF) | views-r17-e, `make views views-check` | closed |

## Releases

| Release | What it is | State | Sign-off: commit and runs | Open closure targets | Record |
|---|---|---|---|---|---|
| 1.0 | the filter array at 680 ps (1.47 GHz), laid out from the frozen RTL | signed off; has the faults that 1.4 and 1.5 mend | flow-r1 (5ed25c6) with signoff-r1, and signoff-r1-release (77d4956); again in flow-r2 (87a7712), flow-r9 (89ce445) and flow-r10 (f4ee09d, signoff-r10-release) | global routes 10 gcell edges one track over their derated capacity (flow-r1), at the supply stack columns | [Release 1.0](doc/release_1_0.rst), [runs/signoff_r1.rst](runs/signoff_r1.rst), [runs/closure.rst](runs/closure.rst) |
| 1.1 | release 1.0 with a magnitude mode in each stage, made as a functional ECO on the 1.0 layout | signed off; has the faults that 1.4 and 1.5 mend | eco-r1 (dc063a4) with signoff-eco-r1, and signoff-eco-r1-release (af269c2); flow-r2 (87a7712), flow-r9 (89ce445) and flow-r10 (f4ee09d, signoff-eco-r10-release) | 11 gcell edges one track over after the ECO's incremental route (flow-r9), not placed against the grid | [Release 1.1](doc/release_1_1.rst), [runs/eco_magnitude.rst](runs/eco_magnitude.rst), [runs/signoff_r2.rst](runs/signoff_r2.rst) |
| 1.2 | a 625 ps (1.6 GHz) grade of release 1.1, laid out anew from synthesis in the same outline with the same pins and straps | signed off; has the faults that 1.4 and 1.5 mend | flow-r9 (89ce445) with signoff-r12-r9-release; flow-r10 (f4ee09d, signoff-r12-r10-release) | 2 gcell edges one track over after the repair, 8 before it (flow-r9), on gcells that hold moved supply stacks | [Release 1.2](doc/release_1_2.rst), [runs/grade_r12.rst](runs/grade_r12.rst), [runs/signoff_r9.rst](runs/signoff_r9.rst) |
| 1.3 | release 1.2 laid out again with 121 spare-cell groups (112 spare flops) for metal-only changes, VSS stacks under the M9 straps | signed off; has the faults that 1.4 and 1.5 mend | r13-v6-record (1d50e82); flow-r10 (f4ee09d, signoff-r13-r10-release) | 3 gcell edges one track over after the repair, 5 before it (r13-v6), all in the south band | [Release 1.3](doc/release_1_3.rst), [runs/spares_r13.rst](runs/spares_r13.rst), [runs/signoff_r10.rst](runs/signoff_r10.rst) |
| 1.4 | the grade's RTL with the arming rules and line counts mended, laid out anew at 625 ps with spare groups, in the same outline with the same pins and straps | signed off; has the chain fault that 1.5 mends (R14-1) | r14-d-record (941c279); flow-r12 (26a2ca3, signoff-r14-r12-release), earlier flow-r11 (0828950) | 3 gcell edges one track over after the repair, 9 before it (r14-d) | [Release 1.4](doc/release_1_4.rst), [runs/arming_r14.rst](runs/arming_r14.rst) |
| 1.5 | release 1.4's RTL with frame ages and pending sets, so that every target of a chain changes on the chain's next frame, laid out anew at 625 ps with spare groups in the same outline with the same pins and straps | signed off; has the lost-frame faults that 1.6 mends (R16-1 to R16-3) | r15-m-record (51f32ce); flow-r14 (ff3926f, signoff-r15-r14-release); earlier layout r15-l in flow-r13 (788cb1f) | 6 gcell edges one track over after the repair, 9 before it (r15-m); utilization above the starting bands | [Release 1.5](doc/release_1_5.rst), [runs/commit_r15.rst](runs/commit_r15.rst) |
| 1.6 | release 1.5's RTL with pending sets kept only while a frame on its way can use them, NUM_STAGES sets per stage and NUM_STAGES + 1 per output, laid out anew at 625 ps with spare groups in the same outline with the same pins and straps | signed off; has the fault that 1.7 mends (R17-1) | r16-j-record (15c9e0f, bench 6193f7b); flow-r15 (47830a1, signoff-r16-r15-release) | 1 gcell edge one track over after the repair, 12 before it (r16-j); utilization above the starting bands | [Release 1.6](doc/release_1_6.rst), [runs/commit_r16.rst](runs/commit_r16.rst) |
| 1.7 | release 1.6's RTL with every frame judged by the set that it maps to (commits, active values, kept sets, pairs), laid out anew at 625 ps with spare groups in the same outline with the same pins and straps | signed off | r17-e-record (c199696's flow, bench 97b6635); flow-r16 (646cf4b, signoff-r17-r16-release) | 30 gcell edges over after the repair, 62 before it (r17-e); utilization above the starting bands | [Release 1.7](doc/release_1_7.rst), [runs/commit_r17.rst](runs/commit_r17.rst) |

Run flow-r16, one `make signoff` on a clean clone of commit 646cf4b with an
empty build folder, signed off release 1.7: it printed SIGNOFF PASS with
the release bars (`--release`: record 20 of 20, nothing pending; 29 checks,
mutants 28 of 30), the project's own checks passed in the same run (the
floorplan check with its listed utilization miss, 71.6%, slices, spares,
scan shift on all 12 chains, the four-state netlist case, 65 random
power-ups, drop 1.30% VDD and 1.76% VSS), the equivalence checker proved the
final netlist EQUIVALENT, and the rebuilt final layout matched run r17-e's
digest in `signoff/released_layouts.md5`. It took 58.8 minutes. In a clone
without the lock folder the lock check reads N/A; it passed in
r17-e-record. The frozen check starts from `signoff/release_1_1_frozen_start.def`,
release 1.1's outline, pins, SRAM macros and M9 straps as
`scripts/frozen_start.py` keeps them; `make frozen-start-check` writes it
again byte for byte from a rebuilt release 1.1 (run fs-check, at commit
26a2ca3). The router ends with 0 violations. Release 1.6 was signed off by
run flow-r15, one `make signoff` on a clean clone of commit 47830a1, and
builds and signs off at commit 8880624.

Releases 1.0 to 1.3 have the three faults of the configuration arming and
the long lines that release 1.4 mends, releases 1.0 to 1.4 the chain fault
that release 1.5 mends, releases 1.0 to 1.5 the lost-frame faults that
release 1.6 mends, and releases 1.0 to 1.6 the fault of a frame taken under
an older set than the newest armed at or before its start, which release
1.7 mends. Their builds stay in the tree and in the
Makefile, the release 1.1 ECO's scripts among them (`flow/8_*.tcl`,
`flow/eco_edit.tcl`, `scripts/eco_cones.py`, `scripts/eco_except.py`,
`eco/changed_registers.txt`), but `make signoff` and CI no longer run them;
only `make frozen-start-check` builds release 1.0 and the release 1.1 ECO,
to write the frozen start again. Release 1.5 runs as it was signed off at
commit 2676482, where `make signoff` signs it off (run flow-r14 on ff3926f,
whose flow 2676482 keeps), and release 1.6 at commit 8880624, where `make
signoff` signs it off (run flow-r15 on 47830a1, whose flow 8880624 keeps);
their patches `eco/r15/` and `eco/r16/` stay in use under release 1.7's. Release 1.4 runs as it was signed off at
commit 4f577c4, where `make signoff` signs it off (run flow-r12 on 26a2ca3,
whose flow 4f577c4 keeps), and releases 1.0 to 1.3 at commit 2dd00a6, where
`make -j 4 signoff` signs off all four (run flow-r10 on f4ee09d).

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
| `make r15-src` | the frozen sources copied to `build/stencil_array_r15/src` and patched with `eco/`, `eco/r14/`, `eco/r15/`, `eco/r16/` and `eco/r17/`; run the bench of release 1.7 there (`cd build/stencil_array_r15/src && scripts/run_bench.sh`) |
| `make r15-synth`, `make r15-floorplan` ... `make r15-final` | release 1.7: its patched RTL synthesized at 625 ps at high effort and laid out by release 1.4's flow with `r15/flow` over it, one stage each from the database of the one before, in `build/stencil_array_r15` (`R15_BUILD` names another folder, `R15_SYNTH_EFFORT=` with no value synthesizes at the default effort) |
| `make r15-equivalence`, `make r15-checks` | release 1.7's netlist proved against its RTL, and the project's own checks on its final database |
| `make r14-src` ... `make r14-final`, `make r14-checks` | release 1.4 in `build/stencil_array_r14`, as above |
| `make views` | hand-off views of release 1.7 (`RELEASE=1.0` to `1.4` for those releases): GDS, abstract LEF, netlists, SPEF, SDC for each mode and corner, Liberty at SS and FF |
| `make views-check` | the views read back and timed against the block |
| `make compare_timers COMPARE_SIGNOFF_DIR=...` | the flow's timer against a sign-off run at its worst ends (release 1.0's layout) |
| `make signoff` | release 1.7 from a clean checkout: its flow, the digest of its final layout, its equivalence proof, `signoff run --release` and the project's own checks (`R15_SIGNOFF_FLAGS=--record` writes runs/signoff.csv for it in place of the release bars) |
| `make frozen-start-check` | release 1.0 and the release 1.1 ECO built, the ECO's digest checked, and `signoff/release_1_1_frozen_start.def`, the start of the frozen check of releases 1.4 to 1.7, written again from it and compared |
| `make signoff-1.0` ... `signoff-1.4` | one earlier release's sign-off, as it ran in flow-r10 (1.0 to 1.3) and flow-r12 (1.4) |
| `make synth` ... `make final`, `make eco-final`, `make grade-final`, `make spare-final` | the layouts of releases 1.0, 1.1 (the ECO on 1.0), 1.2 and 1.3 |
| `make released-check-1.0` ... `released-check-1.4`, `released-check-1.7` | the rebuilt final layouts against their digests in `signoff/released_layouts.md5` |

`make signoff` took 58.8 minutes in flow-r16 (about 52 of them in the
sign-off run). Run nothing large beside a sign-off run: a run holds 9 to 15
GB at its peak, and three side by side on 47 GB lost one to the
out-of-memory killer in flow-r7.

### Continuous integration

CI runs `.ci/run`, which checks that the tools are there and calls
`make ci`. It covers release 1.7: the tests of the route stage's overflow
count and of the spare check (30 planted cases), the sign-off command's
lock, design, bench, coverage and mutant checks of release 1.7's RTL, the 65
random power-up starts, then release 1.7's synthesis and placement with the
early and floorplan checks, the flow through detailed routing and the repair
after it, the sign-off command's layout and slack checks (placement, macros,
grid, routing, slack), the slice and spare checks, the scan shift simulation
and the equivalence of the routed netlist, and its final layout with its
digest. On a clean clone of commit 001bf96 with an empty home and build
folder it passed in 24.8 minutes (run ci-r17-a), its mutant check catching
26 of 30 before the two segments of commit 97b6635; on commit 646cf4b it
passed in 24.1 minutes (run ci-r17-b), catching 28 of 30. The digest of
r17-e matched in both.

Earlier, CI covered releases 1.0 to 1.3 in three branches (commit 2dd00a6,
33 minutes at its landing), release 1.4 alone (commit 4f577c4), release
1.5 alone (commit 2676482) and release 1.6 alone (commit 8880624).

## Documents

| Document | Contents |
|---|---|
| [doc/spec.rst](doc/spec.rst) | the block's specification: units, pipeline, line buffers, floorplan, clocks, power |
| [doc/interface.rst](doc/interface.rst) | what is seen at the ports and registers, with every rule verification needs |
| [doc/design_review.rst](doc/design_review.rst) | the review table of the plan and the specification |
| [doc/test_plan.rst](doc/test_plan.rst) | the bench cases and what each covers |
| [doc/integration.rst](doc/integration.rst) | notes for chip integration: outline, pins, clock, reset, scan, power, margins, views |
| [doc/release_1_0.rst](doc/release_1_0.rst), [doc/release_1_1.rst](doc/release_1_1.rst), [doc/release_1_2.rst](doc/release_1_2.rst), [doc/release_1_3.rst](doc/release_1_3.rst), [doc/release_1_4.rst](doc/release_1_4.rst), [doc/release_1_5.rst](doc/release_1_5.rst), [doc/release_1_6.rst](doc/release_1_6.rst), [doc/release_1_7.rst](doc/release_1_7.rst) | each release: what it is, its sign-off, its full table of targets and results, its open items |
| [runs/runs.rst](runs/runs.rst) | the table of runs; beside it in runs/ is a record of each run that decided something |
| [tools/README.rst](tools/README.rst) | the design tools, their versions and the step each one runs |
