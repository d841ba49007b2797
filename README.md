# Stencil filter array

The stencil filter array is a configurable 5x5-window image filter for the
Fersmite-ISP vision subsystem. It takes two AXI4-Stream pixel inputs, filters
them with four stages that each hold four SRAM line buffers, a 5x5 window
with edge replication, 25 multipliers and an adder tree, and returns two
filtered streams. Two neighbouring stages can be stitched into one 9x5
filter, and a registered stream network routes any input or stage output to
any stage or output. Configuration packets travel in-band and take effect at
a frame boundary. The block is closed flat in ASAP7 at 680 ps (1.47 GHz) and
handed to chip integration as a hard partition with an L-shaped outline.

![Routed layout](runs/layout.png)

Release 1.1 adds a magnitude mode to each stage, so that a gradient kernel
yields both edge polarities in one pass. It was made as a functional ECO on
the signed-off layout of release 1.0: the RTL and bench changes are patches
in `eco/`, and the ECO's scripts change the 1.0 final database with no cell
of release 1.0 moved or resized, apart from the 1,494 cells of the old
post-processing and decoder cones that the new ones replace. Its own sign-off configuration
(`signoff/stencil_array_eco.toml`) holds the locked limits, a `[frozen]` table
on the 1.0 layout and the ECO's goals.

Release 1.2 is a 625 ps (1.6 GHz) grade of release 1.1, laid out anew from
synthesis in the same outline with the same pins and straps. The three
releases are signed off by the project's definition: one `make -j 3
signoff` on a clean clone of commit 89ce445 with an empty build folder (run
flow-r9) printed SIGNOFF PASS with the release bars for each, and the
project's own checks of each passed in the same run (section Release 1.2
below). One closure target stays open in each release, the same in kind:
the global routes that detailed routing starts from overflow their derated
capacity on 10 gcell edges in release 1.0, on 11 after the ECO's
incremental route in release 1.1, and on 2 after the repair in release 1.2,
one track each; the edges of 1.0 and 1.2 lie where the supply grid's stacks
take tracks (runs/grade_r12.rst), and 1.1's were not placed, since its ECO
route writes no congestion report. The router then ends with 0 violations
in each.

Releases 1.0 and 1.1 were first signed off together by one `make signoff` on a clean checkout
of commit 87a7712, with an empty build folder, rebuilt release 1.0 and the
ECO on it (run flow-r2, 2 hours 29 minutes in all), and printed SIGNOFF
PASS for both configurations with the release bars: 29 checks for 1.0 (run
signoff-r2-release) and 30 for 1.1 (run signoff-eco-r2-release), `record`
20 of 20 in each and nothing pending. The project's own checks passed on
both databases in the same run, and the equivalence checker proved the
ECO's netlist EQUIVALENT to the patched RTL (runs/signoff_r2.rst). The two
final DEFs of that run are byte for byte those of flow-r1 and eco-r1, so the
figures below, from the earlier runs on the same databases, are its figures
too.

Release 1.0 was first signed off at SS and FF when `make signoff` on a clean checkout
of commit 5ed25c6, with an empty build folder, rebuilt the design (run
flow-r1), ran the whole sign-off command on it and printed SIGNOFF PASS with
28 checks passed (run signoff-r1, runs/signoff_r1.rst), and the project's
own checks passed on the same database. `signoff run --release` on the same
database, from commit 77d4956, printed SIGNOFF PASS with 29 checks passed,
`record` among them (run signoff-r1-release). Every later rebuild, the ECO's
start included, reproduced flow-r1's final DEF byte for byte. One target of
the closure work stays open: the global routes of flow-r1 leave 10 gcell
edges one track over their derated capacity (runs/closure.rst).

The outline is a 362.880 x 181.440 um box with a 127.008 x 82.080 um notch
in its northeast corner, an L of 55,416 um2, at 63.0% utilization after
placement and 63.6% after routing (run flow-r1). The hand-off views are
built by `make views` and checked by `make views-check`; doc/integration.rst
tells the engineer who places the block what the parent must do.

## Release 1.0: targets and results

Figures are from the sign-off run signoff-r1 on the final database of run
flow-r1, a rebuild of commit 5ed25c6 from a clean checkout with an empty
build folder, unless the row names another source. Runs are listed in
runs/runs.rst, with a record of each.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| core_clk setup, func, SS with 5% OCV and 20 ps | 680 ps | +22.4 ps slack (flow's own timer +15.0 ps) | signoff-r1, slack | closed |
| hold, func, SS / FF with 8 ps | >= 0 | +21.3 / +6.3 ps | signoff-r1, slack | closed |
| scan shift, 10 ns, setup / hold | >= 0 | +4,794 ps / +6.3 ps (FF) | signoff-r1, slack | closed |
| port budgets: inputs 270 ps, outputs 340 ps | as stated | met in both modes and corners | signoff-r1, sdc and slack | closed |
| registers at ports near the mean clock arrival | 30 ps | 24.9 ps (SS), 10.8 ps (FF) | flow-r1, 7_final report | closed |
| slew, capacitance, fanout | Liberty and SDC | 13 of 13 items pass | signoff-r1, electrical | closed |
| die area | at most 65,841 um2 (the frozen box) | 65,840.9 um2 | signoff-r1, goals | closed |
| SLVT share of cells | at most 28% | 8.0% | flow-r1, scripts/check_floorplan.py | closed |
| starting utilization | 62% | 62.4% at the floorplan | flow-r1, floorplan report | closed |
| static IR drop per rail, 1.0 mW per SRAM | 3% | VDD 1.59%, VSS 1.73% | signoff-r1, ir | closed (estimate: typical-only SRAM view) |
| signal layers M1 to M7, supply M8 and M9 | as stated | wires on M1 to M7, mesh on M8 and M9 | signoff-r1, routing; check_floorplan | closed |
| routing: router DRC, opens, shorts | none | 0 | signoff-r1, routing | closed |
| global routes within derated capacity before detailed routing | no overflow | 10 gcell edges one track over (1,695 in flow-base) | flow-r1, 5_route report | open (runs/closure.rst) |
| DRC and LVS | kit deck, no class beyond a stock block's | DRC 3 of 3 (deck on 141 of the 703 windows that the command draws; with two more draws 251 of 703 windows, no violation, runs/drc_coverage.rst), LVS 7 of 7 (metal and vias traced to the cells' pins) | signoff-r1, drc and lvs | closed |
| equivalence: final netlist against synthesis and RTL | proved | 6 of 6 and 7 of 7 | signoff-r1, equiv and rtl | closed |
| slice check: moved registers | 0 | 0 of 8,264 | flow-r1, scripts/check_slices.py | closed |
| scan: 12 chains balanced within one flop | as stated | 1,277 to 1,278 flops, shift simulation passes on all 12 | flow-r1, scripts/scan_shift_sim.py | closed |
| latency: single stage / stitched pair | 13 / 16 cycles | 12 / 14 cycles | bench, signoff-r1 | closed |
| throughput per stage | 25 MACs per cycle | 25.00 | bench workload, signoff-r1 | closed |
| bench on RTL and netlists, coverage, mutants | pass, 90%, 26 of 30 | 12 runs pass; gate-level runs 24 of 24; lines 100%, branches 99.6%; mutants 29 of 30 and 20 of 20 (the survivor is caught by scripts/reset_from_unknown.sh, doc/test_plan.rst) | signoff-r1 | closed |
| reset from unknown power-up states | every run passes | 65 of 65 runs pass | flow-r1, scripts/reset_from_unknown.sh | closed |
| four-state run after reset: no unknown control output | none unknown | reset_traffic passes on the final netlist | flow-r1, scripts/run_bench.sh --netlist | closed |
| cell count | about 80,000 placed | 77,160 placed, 80,278 routed | flow-r1 | closed |
| hold buffers | near what chains and SRAM inputs need | 2,613 (179 um2), from 12,551 in flow-base | flow-r1, 7_final hold report | closed |
| power at the workload (TT) | estimate 92 mW | 89.7 mW (hold buffers 0.13 mW) | signoff-r1, power | measured (estimate: SRAM power from Liberty plus 1.0 mW) |

## Release 1.1: targets and results

Figures are from the sign-off run signoff-eco-r1 on the ECO's final
database of run eco-r1, a clean checkout of commit dc063a4, unless the row
names another source. The targets are those of release 1.0, with the ECO's
own.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| magnitude mode: round half up of the sum's magnitude, header bit 10 selects it, 1.0 packets unchanged | doc/interface.rst | 12 bench runs pass with every 1.0 expectation and the new segments; 24 of 24 gate-level runs | signoff-eco-r1, bench and gatesim | closed |
| core_clk setup, func, SS with 5% OCV and 20 ps | 680 ps | +19.9 ps slack (flow's own timer +10.1 ps) | signoff-eco-r1, slack | closed |
| hold, func, SS / FF with 8 ps | >= 0 | +12.4 / +7.1 ps | signoff-eco-r1, slack | closed |
| scan shift, 10 ns, setup | >= 0 | +4,795 ps | signoff-eco-r1, slack | closed |
| latency: single stage / stitched pair | 13 / 16 cycles | 12 / 14 cycles (unchanged) | bench, signoff-eco-r1 | closed |
| throughput per stage | 25 MACs per cycle | 25.00 | bench workload, signoff-eco-r1 | closed |
| start layout kept: ports, pins, pin order, outline, placement | no change but the listed removals | 0 changes; 1,494 old cone cells removed, as listed | signoff-eco-r1, frozen | closed |
| cells moved / resized | 0 / 0 | 0 / 0 | signoff-eco-r1, goals | closed |
| cells added, nets rerouted (the ECO plan's budget) | at most 2,900 and 5,600 | 2,720 and 5,074 | signoff-eco-r1, goals | closed |
| repair only on the ECO's cells and nets | as stated | 0 start cells touched; 239 start inputs behind repair buffers on the 490 start nets the new cones join | eco-r1, 8_3_eco_final log | closed, with the released nets counted (runs/eco_magnitude.rst) |
| equivalence: ECO netlist against the patched RTL | proved | EQUIVALENT (equivalence checker); equiv 6 of 6, rtl 7 of 7 | eco-r1, signoff-eco-r1 | closed |
| slice check: moved registers | 0 | 0 of 8,264 | eco-r1, scripts/check_slices.py | closed |
| scan: 12 chains balanced within one flop | as stated | 1,279 to 1,280 flops, shift simulation passes on all 12 | eco-r1, scripts/scan_shift_sim.py | closed |
| four-state run after reset, reset from unknown states | as for 1.0 | reset_traffic passes on the ECO netlist; 65 of 65 runs | eco-r1, patched copy's scripts | closed |
| coverage, mutants on the patched RTL | 90%, 26 of 30 | lines 100%, branches 99.6%; mutants 29 of 30 and 20 of 20 | signoff-eco-r1 | closed |
| static IR drop per rail | 3% | VDD 1.59%, VSS 1.83% | signoff-eco-r1, ir | closed (estimate) |
| DRC and LVS | as for 1.0 | DRC 3 of 3 (141 of 703 windows), LVS 7 of 7 | signoff-eco-r1 | closed |
| global routes within derated capacity before detailed routing | no overflow | 11 gcell edges one track over after the ECO's incremental route (the router's statement) | flow-r9, 8_2_eco_route log | open: not placed against the grid (the ECO route writes no congestion report); release 1.0's 10 edges lie at the stack columns |
| power at the workload (TT) | estimate 92 mW | 90.1 mW | signoff-eco-r1, power | measured (estimate) |
| release bars of the ECO configuration | SIGNOFF PASS, nothing pending | SIGNOFF PASS, 30 checks, record 20 of 20, nothing pending | signoff-eco-r1-release (`--release` from af269c2 on the database of eco-r1), and again signoff-eco-r2-release | closed |
| one clean `make signoff` signs off both releases | SIGNOFF PASS for both, own checks pass | SIGNOFF PASS with the release bars: 29 checks (1.0) and 30 checks (1.1); own checks of both pass; final DEFs equal to flow-r1's and eco-r1's | flow-r2, signoff-r2-release, signoff-eco-r2-release (commit 87a7712, runs/signoff_r2.rst) | closed |
| views of 1.1 | built and checked | `make views` and `make views-check` pass: abstract 0 faults, 4 planted faults caught, constraints within 0.06 ps, models within 1.8 ps (SS) and 0.3 ps (FF) of the flat block | commit cf34354 on the database of eco-r1 (the same DEF rebuilt in place) | closed; `make views views-check RELEASE=1.0` also rebuilt and passed the 1.0 views (models within 0.8 ps) |

The flow's timer now reads as sign-off's: at the 20 worst ends of
signoff-r1 it is 5.3 ps pessimistic at SS setup on average and within 0.7 ps
at FF hold, and the rest is the extraction (runs/timer_correlation.rst).

## Release 1.2: targets and results

Release 1.2 is a 625 ps (1.6 GHz) grade of release 1.1: the same function
and cycle behaviour at the ports, laid out anew from synthesis in the
released outline with the released pins and M9 straps. Its sources are the
frozen RTL with the patches of `eco/` (no patch of its own was needed), its
flow is the released one with `grade/flow` over it, and its sign-off
configuration is `signoff/stencil_array_r12.toml`, whose `[frozen]` table
starts from the release 1.1 final layout. The closure is recorded in
runs/grade_r12.rst.

Release 1.2 is signed off, by the project's definition: one `make -j 3
signoff` on a clean clone of commit 89ce445 with an empty build folder (run
flow-r9, 21:15 to 23:47, 2 hours 32 minutes, without an error) rebuilt the three releases and printed SIGNOFF PASS
with the release bars (`--release`: record, nothing pending) for the grade
(30 checks, run signoff-r12-r9-release), release 1.1 (30 checks, run
signoff-eco-r9-release) and release 1.0 (29 checks, run signoff-r9-release; its figures equal signoff-r1's), and the project's own
checks of each passed in the same run; the equivalence checker proved the
grade's final netlist EQUIVALENT to its RTL and the ECO's to the patched
RTL, and the rebuilt final layouts of 1.0, 1.1 and 1.2 matched their
digests. The grade's final DEF (ad4546c7...) is that of the trial build
r12-g2, and is now kept by its digest in `signoff/released_layouts.md5`
beside those of 1.0 and 1.1 (checked by `make signoff` and CI). The grade
of flow-r8 (DEF 5675bccf...), never called signed off, is superseded; its
figures stay in the run records.

One closure target beyond the sign-off stays open, as for releases 1.0 and
1.1: the global routes that detailed routing starts from must have no
overflow, and the grade's leave 2 gcell edges one track over their derated
capacity after the repair (8 before it), down from 12 (22) in flow-r8. The
count is the router's own statement of it (the route stage stops if that
statement or a report it needs cannot be read). The cause was the supply
grid's M2-to-M9 stacks, all standing in the one gcell column under each M9
strap; the grid script now moves each rail's interior stacks off that
column, staggered over three gcell columns, joins them to the M8 strap of
their net, and gives every stack single cuts from M2 to M4. Four candidates
were judged at global route (moves alone 16 edges after the repair, single
cuts alone 12, both 2, both with fewer feed stacks 10). The two edges left
lie in the south band below stage 3's first channel and in stage 0's
channel, on gcells that hold moved stacks, whose M6 pads and M7 landings
every stack keeps; fewer stacks per rail was not tried, since the VSS drop
has 0.02 points to spare (runs/grade_r12.rst, section Grid revision).

![Release 1.2, routed (flow-r9)](runs/layout_r12.png)

![Release 1.2, the two overflowing gcell edges after the repair (flow-r9, the same as r12-g2)](runs/congestion_r12-g2.png)

Figures are from the sign-off run signoff-r12-r9-release on the grade's
final database of flow-r9, unless the row names another source.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| core_clk setup, func, SS with 5% OCV and 20 ps | 625 ps | +17.7 ps slack (flow's own timer +13.3 ps) | signoff-r12-r9-release, slack | closed |
| hold, func, SS / FF with 8 ps | >= 0 | +21.5 / +6.5 ps | signoff-r12-r9-release, slack | closed |
| scan shift, 10 ns, setup | >= 0 | +4,811 ps | signoff-r12-r9-release, slack | closed |
| clock-gate enables and scan outputs at 625 ps, func | >= 0 | +39.2 / +44.5 ps setup (SS), +133.3 / +24.9 ps hold (FF) | flow-r9, final-stage check (seen to fail on a planted 700 ps output delay) | closed |
| latency: single stage / stitched pair | 12 / 14 cycles, binding | 12 / 14 cycles (locked 1.1 bench, unchanged) | bench, signoff-r12-r9-release | closed |
| throughput per stage | 25 MACs per cycle | 25.00 | bench workload, signoff-r12-r9-release | closed |
| outline, pins, pin order, M9 straps of release 1.1 | unchanged | 0 changes in ports, pins, pin order, outline and M9 with its cuts; the pin and outline table equals the rebuilt 1.1 layout | signoff-r12-r9-release, frozen; flow-r9, `make grade-released` | closed |
| period goal | at most 0.625 ns | 0.625 ns | signoff-r12-r9-release, goals | closed |
| static IR drop, VDD / VSS, 1.0 mW per SRAM | at most 1.59% / 1.83% (release 1.1's) | 1.45% / 1.81% | signoff-r12-r9-release, ir and goals; scripts/check_rail_drop.py in flow-r9 | closed (estimate; VSS 0.02 points under its limit) |
| every rail end within 2 um of a supply stack | as stated (review R12-7) | longest 1.964 um; the top VSS rail's four ends (2.9 to 6.1 um in flow-r8) and the VDD end at 179.658 um now fed | flow-r9, floorplan log (the grid script stops otherwise) | closed |
| power at the workload (TT) | expected 98 to 100 mW | 98.3 mW | signoff-r12-r9-release, power | measured (estimate) |
| SLVT share of cells | at most 28% | 10.3% | flow-r9, scripts/check_floorplan.py | closed |
| starting utilization, area budget | 62 +/- 2% at placement, four points more at the end | 63.0% at the floorplan, 63.6% placed, 64.3% final (the floorplan check reads 63.9% on the final DEF, allowed 60 to 68%) | flow-r9, stage reports and floorplan check | closed |
| global routes within derated capacity before detailed routing | no overflow | 2 gcell edges one track over after the repair (8 before it); flow-r8 12 (22); release 1.0 10 | flow-r9, route stage (the router's statement) | open: four candidates on the cause; the last two edges sit on gcells of moved stacks in the two busiest places (runs/grade_r12.rst) |
| routing: router DRC, opens, shorts | none | 0 | signoff-r12-r9-release, routing | closed |
| DRC and LVS | as for 1.0 | DRC 3 of 3 (141 of 703 windows; 86,211 markers in the 17 rules that stock blocks break too, none in any other); two more draws on the same GDS (`--seed 2`, `--seed 3`, 87,412 and 84,538 markers in the same 17 rules) passed too, the three covering 251 of 703 windows (452 unchecked); LVS 7 of 7 | signoff-r12-r9-release, drc and lvs; r12-r9-drc-seed2 and r12-r9-drc-seed3 | closed |
| equivalence: final netlist against synthesis and RTL | proved | equiv 6 of 6, rtl 7 of 7 (302 of 48,338 points on random cycles); EQUIVALENT | signoff-r12-r9-release, equiv and rtl; flow-r9, equivalence checker | closed |
| slice check, scan shift of 12 chains, four-state reset_traffic, 65 random starts, floorplan check | as for 1.0 | 0 of 8,264 moved; 12 chains of 1,279 to 1,280 flops shift; reset_traffic passes on the final netlist; 65 of 65; floorplan check passes | flow-r9, inside `make signoff` | closed |
| bench on RTL and netlists, coverage, mutants | pass, 90%, 26 of 30 | 12 runs pass; gate-level 24 of 24; lines 100%, branches 99.6%; mutants 96.7% and 100% (survivor 12, caught by scripts/reset_from_unknown.sh) | signoff-r12-r9-release | closed |
| views of 1.2 | built and checked | abstract 107 pins, 0 faults, 4 planted faults caught; constraints within 0.06 ps; models within 1.5 ps (SS) and 1.0 ps (FF) of the flat block | `make views views-check RELEASE=1.2` on r12-g2b's build, whose final DEF is flow-r9's (ad4546c7...) | closed |
| final layout kept | digest in `signoff/released_layouts.md5` | ad4546c7..., the same in r12-g2, r12-g2b and flow-r9 | `make released-check-1.2` in flow-r9 | closed |
| one clean `make signoff` of the three releases, `--release` on each | SIGNOFF PASS each, own checks pass | SIGNOFF PASS with the release bars: 30 checks (1.2), 30 (1.1), 29 (1.0); own checks of the three pass; 1.0, 1.1 and 1.2 final DEFs equal to their digests | flow-r9 (commit 89ce445; runs/signoff_r9.rst) | closed |

## Using the repository

You need the machine's design tools on the PATH: the sign-off command
`signoff`, synthesis, the router, the simulator and the equivalence checker
(tools/README.rst names them and the step each one runs), Verilator,
OpenROAD and KLayout, with the ASAP7 platform under `$FLOW_HOME`. Put
`build/` where you like (a link to a cache folder is usual).

| Command | What it does |
|---|---|
| `make ci` | the test command: what CI runs on every landing |
| `scripts/run_bench.sh` | every bench case in Verilator and in four states |
| `scripts/reset_from_unknown.sh` | the power-up case from random register states |
| `make synth` ... `make final` | one flow stage each, each from the database of the one before |
| `make views` | hand-off views of release 1.1 (`RELEASE=1.0` or `RELEASE=1.2` for those releases): GDS, abstract LEF, netlists, SPEF, SDC for each mode and corner, Liberty at SS and FF |
| `make views-check` | the views read back and timed against the block |
| `make compare_timers COMPARE_SIGNOFF_DIR=...` | the flow's timer against a sign-off run at its worst ends |
| `make signoff` | the whole flow from a clean checkout, then `signoff run --release` and the project's own checks, for release 1.0, the ECO of release 1.1 and release 1.2, each released layout checked against its digest first; `make -j 3 signoff` builds the three side by side and runs at most two sign-off runs at once, the grade's and release 1.1's first, then release 1.0's (2 hours 32 minutes in flow-r9, 3 hours 16 minutes in flow-r8, up to about 35 GB of memory; two DRC draws beside the first two sign-off runs left 5 GB free and were stopped; run nothing large beside it: views built beside two sign-off runs lost one to the out-of-memory killer in flow-r7), and `make signoff-1.0`, `signoff-1.1` or `signoff-1.2` runs one (`SIGNOFF_FLAGS=--record` or `GRADE_SIGNOFF_FLAGS=--record` writes runs/signoff.csv for 1.0 or 1.2 in place of the release bars) |
| `make eco-src` | the frozen sources copied to `build/stencil_array_eco/src` and patched with `eco/` |
| `make eco-final` ... `make eco-equivalence` | the ECO of release 1.1 on the 1.0 final database, stage by stage, and its proof against the patched RTL |
| `make eco-checks` | the project's own checks on the ECO's final database |
| `make grade-src` ... `make grade-final` | release 1.2: the frozen sources patched with `eco/` and `grade/patches`, synthesized at 625 ps and laid out by the released flow with `grade/flow` over it, in `build/stencil_array_r12` (`GRADE_BUILD` names another folder) |
| `make grade-released` | the grade's outline and pin table (`grade/flow/released_layout.tcl`) written again from the rebuilt release 1.1 layout and compared |
| `make grade-equivalence`, `make grade-checks` | the grade's netlist proved against its RTL, and the project's own checks on its final database |
| `make released-check-1.0`, `released-check-1.1`, `released-check-1.2` | the rebuilt final layouts of releases 1.0, 1.1 and 1.2 against their digests in `signoff/released_layouts.md5` |

To rebuild release 1.0, run `make final` (or `make signoff` up to its first
sign-off run); to rebuild release 1.1, run `make eco-final`, which builds
release 1.0 first and applies the ECO to it; to rebuild release 1.2, run
`make grade-final`, which needs neither. CI runs `.ci/run`, which checks
that the tools are there and calls `make ci`. Alone on the machine, on a
clean clone of commit b3f3278 with an empty home and build folder (run
ci-quiet, from 20:09; only two floorplan runs of under a minute and one
`--only frozen` check ran beside it), it passed in 29.9 minutes:

| Part of `make ci` | Wall time |
|---|---|
| function checks: release 1.0's lock, design, bench, coverage and mutants (2.9 min), the lock, design and bench of 1.1 and 1.2 (0.9 min), 65 random power-up starts (0.4 min) | 4.3 min |
| then two branches side by side | 25.6 min |
| release 1.0 branch: synthesis and placement (1.7 min), early checks of the placed design (3.6 min), the flow to the repair after detailed routing with the routed digest (3.2 min), layout and slack checks of the sign-off command on it (14.5 min), slices, scan shift and equivalence (0.8 min), release 1.0's final stage and the 1.1 ECO with their digests (2.0 min) | 25.6 min |
| release 1.2 branch: synthesis and placement (1.7 min), early checks (3.3 min), the flow to the repair after detailed routing (3.8 min), layout and slack checks (14.0 min), slices and equivalence (0.6 min) | 23.6 min |

The layout and slack checks of the sign-off command (routing and slack take
12 to 14 minutes each) are most of both branches. Later commits add the
route stage's overflow test (under a second) to the function checks and
the grade's final stage with its digest (under a minute) to its branch,
which still ends before the release branch: on a clean clone of commit
8fec109, alone on the machine with an empty home and build folder (run
ci-final), CI passed in 27.8 minutes, the grade's final layout matching its
digest. Earlier figures: 45.9 minutes
for commit 076365f beside release 1.0's sign-off and a DRC draw, 30.3
minutes for 6f54eca beside two sign-off runs, and 23 minutes for 49093d7
before release 1.2.

## Documents

| Document | Contents |
|---|---|
| doc/spec.rst | the block's specification: units, pipeline, line buffers, floorplan, clocks, power |
| doc/interface.rst | what is seen at the ports and registers, with every rule verification needs |
| doc/design_review.rst | the review table of the plan and the specification |
| doc/test_plan.rst | the bench cases and what each covers |
| doc/integration.rst | notes for chip integration: outline, pins, clock, reset, scan, power, margins, views |
| runs/ | the table of runs and a record of each run that decided something; runs/eco_magnitude.rst is the ECO of release 1.1 |
