Release 1.0
===========

Release 1.0 is the stencil filter array as it was first laid out: the
frozen RTL with four stages, run on core_clk at 680 ps (1.47 GHz), closed
flat in ASAP7 at SS and FF and handed to chip integration as a hard
partition. The outline is a 362.880 x 181.440 um box with a 127.008 x
82.080 um notch in its northeast corner, an L of 55,416 um2, at 63.0%
utilization after placement and 63.6% after routing (run flow-r1). You
rebuild it with ``make final`` and write its hand-off views with
``make views RELEASE=1.0``.

.. figure:: ../runs/layout.png
   :alt: Routed layout of release 1.0, run flow-r1

   Routed layout of release 1.0 (run flow-r1).

Sign-off
--------

Release 1.0 is signed off. It was first signed off at SS and FF when
``make signoff`` on a clean checkout of commit 5ed25c6, with an empty build
folder, rebuilt the design (run flow-r1), ran the whole sign-off command on
it and printed SIGNOFF PASS with 28 checks passed (run signoff-r1,
`Sign-off of release 1.0 <../runs/signoff_r1.rst>`__). The project's own
checks passed on the same database. ``signoff run --release`` on the same
database, from commit 77d4956, printed SIGNOFF PASS with 29 checks passed,
``record`` among them (run signoff-r1-release).

Two later clean runs of ``make signoff`` signed it off again with the
release bars, each with an empty build folder:

- Run flow-r2, on commit 87a7712, rebuilt release 1.0 and the ECO of
  release 1.1 on it in 2 hours 29 minutes. It printed SIGNOFF PASS with 29
  checks for release 1.0 (run signoff-r2-release), ``record`` 20 of 20 and
  nothing pending, and the project's own checks passed on the same database
  (`Sign-off of releases 1.0 and 1.1 in one run <../runs/signoff_r2.rst>`__).
- Run flow-r9, on commit 89ce445, rebuilt the three releases and printed
  SIGNOFF PASS with 29 checks for release 1.0 (run signoff-r9-release),
  whose figures equal signoff-r1's. The project's own checks passed in the
  same run (`Sign-off of the three releases in one run (flow-r9)
  <../runs/signoff_r9.rst>`__).

Every later rebuild, the ECO's start included, reproduced flow-r1's final
DEF byte for byte, so the figures below are those of the later runs too.
The DEF is kept by its digest in ``signoff/released_layouts.md5``, and
``make released-check-1.0`` checks a rebuild against it.

Run flow-r10 (``make -j 4 signoff`` on a clean clone of commit f4ee09d with
an empty build folder, which also signed off release 1.3) rebuilt
release 1.0 to its digest and signed it off again: SIGNOFF PASS with the release
bars (run signoff-r10-release) and the project's own checks, with the figures below
unchanged (`Sign-off of the four releases in one run (flow-r10)
<../runs/signoff_r10.rst>`__).

Targets and results
-------------------

Figures are from the sign-off run signoff-r1 on the final database of run
flow-r1, a rebuild of commit 5ed25c6 from a clean checkout with an empty
build folder, unless the row names another source. Runs are listed in the
`Runs <../runs/runs.rst>`__ table, with a record of each.

.. list-table::
   :header-rows: 1
   :widths: 22 14 30 20 14

   * - Target
     - Specification
     - Measured
     - Source
     - State
   * - core_clk setup, func, SS with 5% OCV and 20 ps
     - 680 ps
     - +22.4 ps slack (flow's own timer +15.0 ps)
     - signoff-r1, slack
     - closed
   * - hold, func, SS / FF with 8 ps
     - >= 0
     - +21.3 / +6.3 ps
     - signoff-r1, slack
     - closed
   * - scan shift, 10 ns, setup / hold
     - >= 0
     - +4,794 ps / +6.3 ps (FF)
     - signoff-r1, slack
     - closed
   * - port budgets: inputs 270 ps, outputs 340 ps
     - as stated
     - met in both modes and corners
     - signoff-r1, sdc and slack
     - closed
   * - registers at ports near the mean clock arrival
     - 30 ps
     - 24.9 ps (SS), 10.8 ps (FF)
     - flow-r1, 7_final report
     - closed
   * - slew, capacitance, fanout
     - Liberty and SDC
     - 13 of 13 items pass
     - signoff-r1, electrical
     - closed
   * - die area
     - at most 65,841 um2 (the frozen box)
     - 65,840.9 um2
     - signoff-r1, goals
     - closed
   * - SLVT share of cells
     - at most 28%
     - 8.0%
     - flow-r1, ``scripts/check_floorplan.py``
     - closed
   * - starting utilization
     - 62%
     - 62.4% at the floorplan
     - flow-r1, floorplan report
     - closed
   * - static IR drop per rail, 1.0 mW per SRAM
     - 3%
     - VDD 1.59%, VSS 1.73%
     - signoff-r1, ir
     - closed (estimate: typical-only SRAM view)
   * - signal layers M1 to M7, supply M8 and M9
     - as stated
     - wires on M1 to M7, mesh on M8 and M9
     - signoff-r1, routing; check_floorplan
     - closed
   * - routing: router DRC, opens, shorts
     - none
     - 0
     - signoff-r1, routing
     - closed
   * - global routes within derated capacity before detailed routing
     - no overflow
     - 10 gcell edges one track over (1,695 in flow-base)
     - flow-r1, 5_route report
     - open (`Closure of the frozen RTL <../runs/closure.rst>`__)
   * - DRC and LVS
     - kit deck, no class beyond a stock block's
     - DRC 3 of 3 (deck on 141 of the 703 windows that the command draws; with two more draws 251 of 703 windows, no violation, `DRC coverage of the release database <../runs/drc_coverage.rst>`__), LVS 7 of 7 (metal and vias traced to the cells' pins)
     - signoff-r1, drc and lvs
     - closed
   * - equivalence: final netlist against synthesis and RTL
     - proved
     - 6 of 6 and 7 of 7
     - signoff-r1, equiv and rtl
     - closed
   * - slice check: moved registers
     - 0
     - 0 of 8,264
     - flow-r1, ``scripts/check_slices.py``
     - closed
   * - scan: 12 chains balanced within one flop
     - as stated
     - 1,277 to 1,278 flops, shift simulation passes on all 12
     - flow-r1, ``scripts/scan_shift_sim.py``
     - closed
   * - latency: single stage / stitched pair
     - 13 / 16 cycles
     - 12 / 14 cycles
     - bench, signoff-r1
     - closed
   * - throughput per stage
     - 25 MACs per cycle
     - 25.00
     - bench workload, signoff-r1
     - closed
   * - bench on RTL and netlists, coverage, mutants
     - pass, 90%, 26 of 30
     - 12 runs pass; gate-level runs 24 of 24; lines 100%, branches 99.6%; mutants 29 of 30 and 20 of 20 (the survivor is caught by ``scripts/reset_from_unknown.sh``, `Test plan <test_plan.rst>`__)
     - signoff-r1
     - closed
   * - reset from unknown power-up states
     - every run passes
     - 65 of 65 runs pass
     - flow-r1, ``scripts/reset_from_unknown.sh``
     - closed
   * - four-state run after reset: no unknown control output
     - none unknown
     - reset_traffic passes on the final netlist
     - flow-r1, ``scripts/run_bench.sh --netlist``
     - closed
   * - cell count
     - about 80,000 placed
     - 77,160 placed, 80,278 routed
     - flow-r1
     - closed
   * - hold buffers
     - near what chains and SRAM inputs need
     - 2,613 (179 um2), from 12,551 in flow-base
     - flow-r1, 7_final hold report
     - closed
   * - power at the workload (TT)
     - estimate 92 mW
     - 89.7 mW (hold buffers 0.13 mW)
     - signoff-r1, power
     - measured (estimate: SRAM power from Liberty plus 1.0 mW)
   * - views of 1.0
     - built and checked
     - ``make views views-check RELEASE=1.0`` rebuilt and passed the 1.0 views (models within 0.8 ps)
     - commit cf34354
     - closed

The flow's timer reads as sign-off's. At the 20 worst ends of signoff-r1
it is 5.3 ps pessimistic at SS setup on average and within 0.7 ps at FF
hold, and the rest is the extraction (`Correlating the flow's timer with
sign-off <../runs/timer_correlation.rst>`__, section Signed-off database).

Open items
----------

One closure target stays open. The global routes that detailed routing
starts from must have no overflow, and those of flow-r1 leave 10 gcell edges
one track over their derated capacity (1,695 in flow-base). Read from the
1.0 build of flow-r6, the edges lie where the supply grid's stacks take
tracks, at the M2-to-M9 stack columns under the M9 straps (`Release 1.2:
the 625 ps grade <../runs/grade_r12.rst>`__, section Where the remaining
overflow lies). The router then ends with 0 violations. In flow-r9 the
route stage, counting with the router's own statement, reported 10 edges
before and after the repair, as before. The attempts on the overflow are in `Closure of the
frozen RTL <../runs/closure.rst>`__, section Global-route overflow.

The sign-off run left these unchecked or estimated
(`Sign-off of release 1.0 <../runs/signoff_r1.rst>`__, section Notes and
what was not checked):

- The DRC deck ran on 141 of the die's 703 windows. With two more draws it
  covered 251 of the 703 windows without a violation, and the other
  windows were not checked.
- The SRAM has a typical-only timing view and no layout. Paths through it,
  power and IR drop are estimates, and DRC and LVS take it as a black box.
- ASAP7 has no LVS deck. The command traced the GDS's metal and vias to the
  cells' pins and extracted no device.
- Mutant survivor 12 is caught by ``scripts/reset_from_unknown.sh``, not by
  the sign-off bench, which starts every register at zero or one.
