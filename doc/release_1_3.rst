Release 1.3
===========

Release 1.3 is release 1.2 laid out again from its synthesized netlist with
121 groups of spare cells over the standard-cell rows, so that the next
functional fix can be made in the metal and via layers alone. Its function,
RTL, constraints, clock (625 ps), pins and limits are those of release 1.2,
and its outline, pins, pin order and M9 straps those of release 1.1. Its
flow is the grade's with ``spares/flow`` over it: the spare stage after
global placement, and a grid script that draws the grade's grid with the
VSS rail stacks left under the M9 straps with their four-cut arrays and
every stack's M5 and M6 pieces reshaped along their tracks. Its sign-off
configuration is ``signoff/stencil_array_r13.toml``, whose ``[frozen]``
table starts from the release 1.1 final layout. You rebuild it with
``make spare-final`` and write its hand-off views with
``make views RELEASE=1.3``. The spares are described in the specification
(section Release 1.3: spare cells), their use in a later change in the
integration notes (section Release 1.3), and the closure in `Release 1.3:
spare cells <../runs/spares_r13.rst>`__.

.. figure:: ../runs/layout_r13.png
   :alt: Routed layout of release 1.3, run r13-v6

   Release 1.3, routed (run r13-v6). The README shows a copy reduced to
   800 pixels wide (``runs/layout_r13_small.png``, made from this picture
   by ``convert -resize 800x``).

Sign-off
--------

Release 1.3 is signed off, by the project's definition. One
``make -j 4 signoff`` on a clean clone of commit f4ee09d with an empty build
folder (run flow-r10) rebuilt the four releases; release 1.3's final DEF
matched its digest (MD5 91cec9be0df738e62179b13741da7cc1, that of the trial
build r13-v6, rebuilt byte for byte), the equivalence checker proved its
final netlist EQUIVALENT to the grade's RTL, and ``signoff run --release``
printed SIGNOFF PASS with 30 checks (run signoff-r13-r10-release, record
and nothing pending among them). Its own checks passed in the same run:
floorplan, slices (0 of 8,264 moved), the spare check with an empty list of
spares in use, the scan shift simulation through 12 chains, the four-state
reset_traffic case, 65 of 65 random starts and the drop per rail (VDD
1.32%, VSS 1.60%). See `Sign-off of the four releases in one run
(flow-r10) <../runs/signoff_r10.rst>`__.

The record figures come from run r13-v6-record (``signoff run --record`` on
the same DEF), which printed SIGNOFF PASS with 29 checks.

Targets and results
-------------------

Figures are from the sign-off run r13-v6-record on the final database of
run r13-v6, unless the row names another source.

.. list-table::
   :header-rows: 1
   :widths: 22 14 30 20 14

   * - Target
     - Specification
     - Measured
     - Source
     - State
   * - core_clk setup, func, SS with 5% OCV and 20 ps
     - 625 ps
     - +12.5 ps slack (flow's own timer +8.2 ps)
     - r13-v6-record, slack
     - closed
   * - hold, func, SS / FF with 8 ps
     - >= 0
     - +18.6 / +6.0 ps
     - r13-v6-record, slack
     - closed
   * - scan shift, 10 ns, setup
     - >= 0
     - +4,802 ps
     - r13-v6-record, slack
     - closed
   * - clock-gate enables and scan outputs at 625 ps, func
     - >= 0
     - +37.2 / +36.7 ps setup (SS), +125.0 / +20.5 ps hold (FF)
     - r13-v6, final-stage check
     - closed
   * - port registers from the mean clock arrival
     - within 30 ps
     - 23.8 ps (SS), 11.2 ps (FF)
     - r13-v6, final stage
     - closed
   * - latency: single stage / stitched pair
     - 12 / 14 cycles, binding
     - 12 / 14 cycles
     - bench, r13-v6-record
     - closed
   * - throughput per stage
     - 25 MACs per cycle
     - 25.00
     - bench workload, r13-v6-record
     - closed
   * - outline, pins, pin order, M9 straps of release 1.1
     - unchanged
     - 0 changes in ports, pins, pin order, outline and M9 with its cuts
     - r13-v6-record, frozen
     - closed
   * - period goal
     - at most 0.625 ns
     - 0.625 ns
     - r13-v6-record, goals
     - closed
   * - static IR drop, VDD / VSS, 1.0 mW per SRAM
     - at most 1.59% / 1.83% (release 1.1's)
     - 1.32% / 1.60%
     - r13-v6-record, ir and goals; ``scripts/check_rail_drop.py``
     - closed (estimate)
   * - power at the workload (TT)
     - release 1.2's 98.3 mW and about 0.5 mW for the spare flops
     - 100.0 mW (clock 16.7 mW)
     - r13-v6-record, power
     - measured (estimate), 1.2 mW above the expectation
   * - spares
     - about 110 complete groups, about 160 flops, every register and clock gate within 20 um, each stage region the same count, none moved
     - 121 groups (56 with flops), 112 flops, 1,806 cells, 160.8 um2; worst register 16.9 um from a spare cell; 30 groups in each stage region; 0 moved, 0 in use
     - r13-v6, ``scripts/check_spares.py`` on the final DEF
     - closed
   * - SLVT share of cells
     - at most 28%
     - 7.9%
     - r13-v6, ``scripts/check_floorplan.py``
     - closed
   * - utilization
     - release 1.2's area budget with the spares, 60 to 68% final
     - 63.9% placed, 65.0% final (the floorplan check reads 64.6% on the final DEF)
     - r13-v6, stage reports and floorplan check
     - closed
   * - scan: 12 chains balanced within one flop, spare flops on them
     - as stated
     - 1,288 to 1,289 flops; the shift simulation passes on all 12
     - r13-v6, ``scripts/scan_shift_sim.py``
     - closed
   * - slice check: moved registers
     - 0
     - 0 of 8,264
     - r13-v6, ``scripts/check_slices.py``
     - closed
   * - global routes within derated capacity before detailed routing
     - no overflow; the spares add none
     - 3 gcell edges one track over after the repair (5 before it); release 1.2 left 2
     - r13-v6, route stage (the router's statement)
     - open: 14 trials, the remaining edges placed on the congestion map (`Release 1.3: spare cells <../runs/spares_r13.rst>`__)
   * - routing: router DRC, opens, shorts
     - none
     - 0
     - r13-v6-record, routing
     - closed
   * - DRC and LVS
     - as for 1.0
     - DRC 3 of 3 (141 of 703 windows; 92,897 markers in the 18 rules that stock blocks break too, none in any other); LVS 7 of 7
     - r13-v6-record, drc and lvs
     - closed
   * - equivalence: final netlist against synthesis and RTL
     - proved, no entry for the spares
     - equiv 6 of 6, rtl 7 of 7 (308 of 48,413 points on random cycles), no entry for the spares
     - r13-v6-record, equiv and rtl
     - closed
   * - bench on RTL and netlists, coverage, mutants
     - pass, 90%, 26 of 30
     - 15 of 15 bench items; gate-level 24 of 24; lines 100%, branches 99.6%; mutants 96.7% and 100%
     - r13-v6-record
     - closed
   * - hand-off views
     - built and checked
     - 107 pins, 0 faults, 4 planted faults caught, models within 0.8 ps (SS) and 0.7 ps (FF)
     - views-r13-v6, ``make views views-check RELEASE=1.3``
     - closed

Open items
----------

- The global routes of r13-v6 leave 3 gcell edges one track over their
  derated capacity after the repair (5 before it: 3 on M2, 1 on M4, 1 on
  M6), all in the south band, two in a gcell column that holds no stack and
  one at the edge of a VSS stack column (runs/spares_r13.rst, section Where
  the overflow came from). The router ends with 0 violations.
- The ECO after release 1.3, which takes spares into use, has not been
  made, so the steps of the integration notes for it are untried.
- DRC ran on the default draw of 141 of the die's 703 windows in the sign-off
  runs. A second draw on the same GDS with ``--seed 2`` passed too (run
  r13-v6-drc-seed2: 3 of 3, 94,776 markers in the same 18 stock rules), so
  the two draws cover 212 of 703 windows (491 unchecked). The draw with
  ``--seed 3`` was stopped after 18 of its 141 windows, to leave the
  machine to flow-r10, and gives no verdict.
- Power is 100.0 mW, 1.2 mW above the expected 98.8 mW; the clock takes 1.5
  mW of the rise, which was not broken down further.
- Setup inside the block is +12.5 ps, 5.2 ps less than release 1.2's, and
  hold at FF +6.0 ps.
- The rtl check rests 308 of 48,413 compare points on random cycles; the
  equivalence checker's full proof stands beside it.
