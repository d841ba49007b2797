Release 1.2
===========

Release 1.2 is a 625 ps (1.6 GHz) grade of release 1.1. It has the same
function and cycle behaviour at the ports, and it was laid out anew from
synthesis in the released outline with the released pins and M9 straps.
Its sources are the frozen RTL with the patches of ``eco/`` (no patch of its
own was needed), its flow is the released one with ``grade/flow`` over it,
and its sign-off configuration is ``signoff/stencil_array_r12.toml``, whose
``[frozen]`` table starts from the release 1.1 final layout. You rebuild it
with ``make grade-final`` and write its hand-off views with
``make views RELEASE=1.2``. The closure is recorded in `Release 1.2: the
625 ps grade <../runs/grade_r12.rst>`__.

.. figure:: ../runs/layout_r12.png
   :alt: Routed layout of release 1.2, run flow-r9

   Release 1.2, routed (run flow-r9). The README shows a copy reduced to
   800 pixels wide (``runs/layout_r12_small.png``, made from this picture
   by ``convert -resize 800x``).

Sign-off
--------

Release 1.2 is signed off, by the project's definition. One
``make -j 3 signoff`` on a clean clone of commit 89ce445 with an empty build
folder (run flow-r9, 21:15 to 23:47, 2 hours 32 minutes, without an error)
rebuilt the three releases and printed SIGNOFF PASS with the release bars
(``--release``: record, nothing pending) for each. The grade passed 30
checks (run signoff-r12-r9-release), and the project's own checks of each
release passed in the same run. The equivalence checker proved the grade's
final netlist EQUIVALENT to its RTL, and the rebuilt final layouts of 1.0,
1.1 and 1.2 matched their digests (`Sign-off of the three releases in one
run (flow-r9) <../runs/signoff_r9.rst>`__).

The grade's final DEF (ad4546c7...) is that of the trial build r12-g2. It
is kept by its digest in ``signoff/released_layouts.md5`` beside those of
1.0 and 1.1, and ``make signoff`` and CI check it. The grade of flow-r8 (DEF
5675bccf...), never called signed off, is superseded, and its figures stay
in the run records.

Run flow-r10 (``make -j 4 signoff`` on a clean clone of commit f4ee09d with
an empty build folder, which also signed off release 1.3) rebuilt
release 1.2 to its digest and signed it off again: SIGNOFF PASS with the release
bars (run signoff-r12-r10-release) and the project's own checks, with the figures below
unchanged (`Sign-off of the four releases in one run (flow-r10)
<../runs/signoff_r10.rst>`__).

Targets and results
-------------------

Figures are from the sign-off run signoff-r12-r9-release on the grade's
final database of flow-r9, unless the row names another source.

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
     - +17.7 ps slack (flow's own timer +13.3 ps)
     - signoff-r12-r9-release, slack
     - closed
   * - hold, func, SS / FF with 8 ps
     - >= 0
     - +21.5 / +6.5 ps
     - signoff-r12-r9-release, slack
     - closed
   * - scan shift, 10 ns, setup
     - >= 0
     - +4,811 ps
     - signoff-r12-r9-release, slack
     - closed
   * - clock-gate enables and scan outputs at 625 ps, func
     - >= 0
     - +39.2 / +44.5 ps setup (SS), +133.3 / +24.9 ps hold (FF)
     - flow-r9, final-stage check (seen to fail on a planted 700 ps output delay)
     - closed
   * - latency: single stage / stitched pair
     - 12 / 14 cycles, binding
     - 12 / 14 cycles (locked 1.1 bench, unchanged)
     - bench, signoff-r12-r9-release
     - closed
   * - throughput per stage
     - 25 MACs per cycle
     - 25.00
     - bench workload, signoff-r12-r9-release
     - closed
   * - outline, pins, pin order, M9 straps of release 1.1
     - unchanged
     - 0 changes in ports, pins, pin order, outline and M9 with its cuts; the pin and outline table equals the rebuilt 1.1 layout
     - signoff-r12-r9-release, frozen; flow-r9, ``make grade-released``
     - closed
   * - period goal
     - at most 0.625 ns
     - 0.625 ns
     - signoff-r12-r9-release, goals
     - closed
   * - static IR drop, VDD / VSS, 1.0 mW per SRAM
     - at most 1.59% / 1.83% (release 1.1's)
     - 1.45% / 1.81%
     - signoff-r12-r9-release, ir and goals; ``scripts/check_rail_drop.py`` in flow-r9
     - closed (estimate; VSS 0.02 points under its limit)
   * - every rail end within 2 um of a supply stack
     - as stated (review R12-7)
     - longest 1.964 um; the top VSS rail's four ends (2.9 to 6.1 um in flow-r8) and the VDD end at 179.658 um now fed
     - flow-r9, floorplan log (the grid script stops otherwise)
     - closed
   * - power at the workload (TT)
     - expected 98 to 100 mW
     - 98.3 mW
     - signoff-r12-r9-release, power
     - measured (estimate)
   * - SLVT share of cells
     - at most 28%
     - 10.3%
     - flow-r9, ``scripts/check_floorplan.py``
     - closed
   * - starting utilization, area budget
     - 62 +/- 2% at placement, four points more at the end
     - 63.0% at the floorplan, 63.6% placed, 64.3% final (the floorplan check reads 63.9% on the final DEF, allowed 60 to 68%)
     - flow-r9, stage reports and floorplan check
     - closed
   * - global routes within derated capacity before detailed routing
     - no overflow
     - 2 gcell edges one track over after the repair (8 before it); flow-r8 12 (22)
     - flow-r9, route stage (the router's statement)
     - open: four candidates on the cause; the last two edges sit on gcells of moved stacks in the two busiest places (`Release 1.2: the 625 ps grade <../runs/grade_r12.rst>`__)
   * - routing: router DRC, opens, shorts
     - none
     - 0
     - signoff-r12-r9-release, routing
     - closed
   * - DRC and LVS
     - as for 1.0
     - DRC 3 of 3 (141 of 703 windows; 86,211 markers in the 17 rules that stock blocks break too, none in any other); two more draws on the same GDS (``--seed 2``, ``--seed 3``, 87,412 and 84,538 markers in the same 17 rules) passed too, the three covering 251 of 703 windows (452 unchecked); LVS 7 of 7
     - signoff-r12-r9-release, drc and lvs; r12-r9-drc-seed2 and r12-r9-drc-seed3
     - closed
   * - equivalence: final netlist against synthesis and RTL
     - proved
     - equiv 6 of 6, rtl 7 of 7 (302 of 48,338 points on random cycles); EQUIVALENT
     - signoff-r12-r9-release, equiv and rtl; flow-r9, equivalence checker
     - closed
   * - slice check, scan shift of 12 chains, four-state reset_traffic, 65 random starts, floorplan check
     - as for 1.0
     - 0 of 8,264 moved; 12 chains of 1,279 to 1,280 flops shift; reset_traffic passes on the final netlist; 65 of 65; floorplan check passes
     - flow-r9, inside ``make signoff``
     - closed
   * - bench on RTL and netlists, coverage, mutants
     - pass, 90%, 26 of 30
     - 12 runs pass; gate-level 24 of 24; lines 100%, branches 99.6%; mutants 96.7% and 100% (survivor 12, caught by ``scripts/reset_from_unknown.sh``)
     - signoff-r12-r9-release
     - closed
   * - views of 1.2
     - built and checked
     - abstract 107 pins, 0 faults, 4 planted faults caught; constraints within 0.06 ps; models within 1.5 ps (SS) and 1.0 ps (FF) of the flat block
     - ``make views views-check RELEASE=1.2`` on r12-g2b's build, whose final DEF is flow-r9's (ad4546c7...)
     - closed
   * - final layout kept
     - digest in ``signoff/released_layouts.md5``
     - ad4546c7..., the same in r12-g2, r12-g2b and flow-r9
     - ``make released-check-1.2`` in flow-r9
     - closed
   * - one clean ``make signoff`` of the three releases, ``--release`` on each
     - SIGNOFF PASS each, own checks pass
     - SIGNOFF PASS with the release bars: 30 checks (1.2), 30 (1.1), 29 (1.0); own checks of the three pass; 1.0, 1.1 and 1.2 final DEFs equal to their digests
     - flow-r9 (commit 89ce445; `Sign-off of the three releases in one run (flow-r9) <../runs/signoff_r9.rst>`__)
     - closed

Open items
----------

One closure target beyond the sign-off stays open, as for releases 1.0 and
1.1. The global routes that detailed routing starts from must have no
overflow, and the grade's leave 2 gcell edges one track over their derated
capacity after the repair (8 before it), down from 12 (22) in flow-r8. The
count is the router's own statement of it, and the route stage stops if
that statement or a report it needs cannot be read.

The cause was the supply grid's M2-to-M9 stacks, all standing in the one
gcell column under each M9 strap. The grid script now moves each rail's
interior stacks off that column, staggered over three gcell columns, joins
them to the M8 strap of their net, and gives every stack single cuts from
M2 to M4. Four candidates were judged at global route:

.. list-table::
   :header-rows: 1

   * - Run
     - Grid
     - Edges after the repair
   * - r12-g1
     - interior stacks moved
     - 16
   * - r12-g3
     - single cuts
     - 12
   * - r12-g2
     - both, kept
     - 2
   * - r12-g4
     - both, with fewer feed stacks
     - 10

The two edges left lie in the south band below stage 3's first channel and
in stage 0's channel, on gcells that hold moved stacks, whose M6 pads and
M7 landings every stack keeps. Fewer stacks per rail was not tried, since
the VSS drop has 0.02 points to spare (`Release 1.2: the 625 ps grade
<../runs/grade_r12.rst>`__, section Grid revision). The router then ends
with 0 violations.

.. figure:: ../runs/congestion_r12-g2.png
   :alt: The two overflowing gcell edges of release 1.2 after the repair

   The two overflowing gcell edges after the repair (flow-r9, the same as
   r12-g2).

These were not checked in full, or rest on estimates:

- The three DRC draws cover 251 of the 703 windows, and 452 windows stay
  unchecked.
- The rtl check rests 302 of 48,338 compare points on random cycles. The
  equivalence checker's proof stands beside it.
- IR drop and power rest on the SRAM's typical-only view and are estimates.
  The VSS drop is 0.02 points under its limit.
