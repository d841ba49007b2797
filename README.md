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

The block is not signed off yet. The whole sign-off command was run on the
routed design of commit 2b476a3 (run signoff-b3). Every check passed but
`record`, which found three figures (timed and excepted endpoints, and the
count of exceptions) missing from runs/signoff.csv; a recording run has
since added them. No run has yet given SIGNOFF PASS, so the next
`make signoff` is the one that can sign the block off.

The RTL is frozen at commit 2b476a3: later RTL changes need a reason from a
report, a review or a failing test. The freeze fixes the outline at a
362.880 x 181.440 um box with a 127.008 x 82.080 um notch, an L of
55,416 um2, 61.5% utilization at the floorplan and 65.2% after routing (run
flow-b3).

## Targets and results

Figures are from the sign-off run signoff-b3 on the final database of run
flow-b3 (commit 2b476a3), unless the row names another source. Runs are
listed in runs/runs.rst, with a record of each.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| core_clk setup, func, SS with 5% OCV and 20 ps | 680 ps | +78.3 ps slack | signoff-b3, slack | closed |
| hold, func, SS / FF with 8 ps | >= 0 | +20.9 / +7.1 ps | signoff-b3, slack | closed |
| scan shift, 10 ns, setup / hold | >= 0 | +4,783 ps / +7.1 ps (FF) | signoff-b3, slack | closed |
| port budgets: inputs 270 ps, outputs 340 ps | as stated | met in both modes and corners | signoff-b3, sdc and slack | closed |
| registers at ports near the mean clock arrival | 30 ps | 13.8 ps (SS), 5.7 ps (FF) | flow-b3, 7_final report | closed |
| slew, capacitance, fanout | Liberty and SDC | 13 of 13 items pass | signoff-b3, electrical | closed |
| SLVT share of cells | at most 28% | 21.4% | flow-b3, scripts/check_floorplan.py | closed |
| starting utilization | 62% | 61.5% at the floorplan | flow-b3, floorplan report | closed |
| static IR drop per rail, 1.0 mW per SRAM | 3% | VDD 1.43%, VSS 1.75% | signoff-b3, ir | closed (estimate: typical-only SRAM view) |
| signal layers M1 to M7, supply M8 and M9 | as stated | wires on M1 to M7, mesh on M8 and M9 | signoff-b3, routing; check_floorplan | closed |
| routing: router DRC, opens, shorts | none | 0 | signoff-b3, routing | closed |
| DRC and LVS | kit deck, no class beyond a stock block's | DRC 3 of 3 (deck on 141 of the 703 windows that the command draws), LVS 7 of 7 | signoff-b3, drc and lvs | closed |
| equivalence: final netlist against synthesis and RTL | proved | 6 of 6 and 7 of 7 | signoff-b3, equiv and rtl | closed |
| slice check: moved registers | 0 | 0 of 8,264 | flow-b3, scripts/check_slices.py | closed |
| scan: 12 chains balanced within one flop | as stated | 1,246 to 1,247 flops, shift simulation passes | flow-b3, scripts/scan_shift_sim.py | closed |
| latency: single stage / stitched pair | 13 / 16 cycles | 12 / 14 cycles | bench, signoff-b3 | closed |
| throughput per stage | 25 MACs per cycle | 25.00 | bench workload, signoff-b3 | closed |
| bench on RTL and netlists, coverage, mutants | pass, 90%, 26 of 30 | 12 runs pass; gate-level runs 24 of 24; lines 100%, branches 99.6%; mutants pass (one survivor, in doc/test_plan.rst) | signoff-b3 | closed |
| four-state run after reset: no unknown control output | none unknown | reset_traffic passes on the final netlist | flow-b3, scripts/run_bench.sh --netlist | closed |
| cell count | about 80,000 placed | 77,890 placed, 92,483 routed | flow-b3 | closed |
| power at the workload (TT) | estimate 92 mW | 92.9 mW | signoff-b3, power | measured (estimate: SRAM power from Liberty plus 1.0 mW) |

The design is flat, so flat timing across a hierarchy does not arise. The
flow's own timer reads the final database 5.9 ps short of 680 ps at SS,
where sign-off's extraction gives +78.3 ps; the difference is recorded in
runs/signoff_b3.rst.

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
| `make synth` ... `make final` | one flow stage each, each from the database of the one before |
| `make views` | hand-off views: GDS, abstract LEF, netlist, SPEF, Liberty at SS and FF |
| `make signoff` | the whole flow from a clean checkout, then `signoff run` and the project's own checks |

CI runs `.ci/run`, which checks that the tools are there and calls
`make ci`.

## Documents

| Document | Contents |
|---|---|
| doc/spec.rst | the block's specification: units, pipeline, line buffers, floorplan, clocks, power |
| doc/interface.rst | what is seen at the ports and registers, with every rule verification needs |
| doc/design_review.rst | the review table of the plan and the specification |
| doc/test_plan.rst | the bench cases and what each covers |
| doc/integration.rst | notes for chip integration |
| runs/ | the table of runs and a record of each run that decided something |
