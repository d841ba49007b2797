Release 1.7
===========

Release 1.7 takes every frame that reaches a stage or an output under the
newest values armed at or before its own start of frame, at every target of
its chain, or drops it at a target whose newest values do not route it
there, as the requirements' Configuration decoder asks ("Loaded values take
effect at the next start of frame") and the interface specification's
Commit rules state ("A frame maps to the newest pending set that it is new
for"). Its RTL is release 1.6's with ``eco/r17/1_rtl.patch``, its model and
bench those of release 1.6 with ``eco/r17/2_bench.patch``, both applied to
a copy of the frozen sources after the patches of releases 1.4 to 1.6. It
is synthesized at 625 ps with the grade's constraints, at high effort, and
laid out by release 1.6's flow, with ``r15/flow/3_place.tcl`` and
``r15/flow/4_cts.tcl`` changed and ``r15/flow/5_route.tcl`` added, in the
outline, pins, pin order and M9 straps of release 1.1. Its sign-off
configuration is release 1.5's, ``signoff/stencil_array_r15.toml``, and its
build folder keeps release 1.5's name. You rebuild it with
``make r15-final`` and write its hand-off views with ``make views``. The
rules are in the interface specification (Commit rules, Stitching,
Outputs, Contention outcomes), the faults found while building it in the
design review (section Release 1.7), the cases in the test plan (section
Release 1.7) and the closure in `Release 1.7: the set that a frame maps to
<../runs/commit_r17.rst>`__. Release 1.6 builds and signs off at commit
8880624, release 1.5 at commit 2676482.

.. figure:: ../runs/layout_r17.png
   :alt: Routed layout of release 1.7, run r17-e

   Release 1.7, routed (run r17-e). The README shows a copy reduced to 800
   pixels wide (``runs/layout_r17_small.png``, made from this picture by
   ``convert -resize 800x``).

What changed
------------

- A target commits its oldest pending set only at a start of frame that
  maps to it, that is, one that is new for the set and for no newer set. A
  start of frame that maps to a newer set is dropped there.
- The active values keep the arming ages of their set, and a frame that
  started before they were armed is not taken under them. Values taken while
  armed at once count as armed before every frame.
- A frame held by a stage keeps the set that it maps to only where the
  set's route, an older set's route or the target's active route reaches
  that stage. The stages that feed each stage are found in the cycle before,
  as a 4 x 4 matrix, in place of release 1.6's leading stages per target.
- While a stage is the downstream stage of a pair, the upstream stage
  neither starts nor commits at a frame that the downstream stage must drop.
- Synthesis runs at high effort. The placement holds the bottoms of the
  channels between the SRAM columns to half density, and the clock tree and
  route stages let legalization move FIRM clock buffers after each repair.

Sign-off
--------

Release 1.7 is signed off, by the project's definition, when one
``make signoff`` on a clean clone prints SIGNOFF PASS with the release bars
and its own checks pass. Run flow-r16, on commit 646cf4b with an empty build
folder, did so (see `Release 1.7: the set that a frame maps to
<../runs/commit_r17.rst>`__, section Sign-off). Its final DEF matched its
digest (MD5 02874d40a0eff326be5e8b61e02c7be4, that of run r17-e), the
equivalence checker proved its final netlist EQUIVALENT to its RTL, the
frozen check found 0 changes against the committed start, the record check
compared its 20 figures with release 1.7's rows of ``runs/signoff.csv``, and
its mutant check caught 28 of 30 (control 17 of 20). It took 58.8 minutes.

The record figures come from run r17-e-record (``signoff run --record`` on
the final DEF of run r17-e, with the bench of commit 97b6635), which
printed SIGNOFF PASS with 29 checks passed and 5 not applicable (antenna: the kit has no antenna rules; rebuilt, levels and faults: none listed; record: its figures written to runs/signoff.csv, not compared).

Targets and results
-------------------

Figures are from the sign-off run r17-e-record on the final database of run
r17-e, unless the row names another source.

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
     - +5.7 ps slack (flow's own timer +0.6 ps)
     - r17-e-record, slack
     - closed
   * - hold, func, SS / FF with 8 ps
     - >= 0
     - +19.2 ps / +5.0 ps
     - r17-e-record, slack
     - closed
   * - scan shift, 10 ns, setup
     - >= 0
     - +5,709 ps
     - r17-e-record, slack
     - closed
   * - clock-gate enables and scan outputs at 625 ps, func
     - >= 0
     - +16.5 / +50.0 ps setup (SS), +151.6 / +19.1 ps hold (FF)
     - r17-e, final-stage check
     - closed
   * - port registers from the mean clock arrival
     - within 30 ps
     - 24.8 ps (SS), 12.0 ps (FF)
     - r17-e, final stage
     - closed
   * - every frame is taken under the newest values armed at or before its start, at every target of its chain, or dropped there
     - the requirements, Configuration decoder; the interface specification, Commit rules
     - segment ``superseded_set`` fails on the release 1.6 RTL and passes; the segments of releases 1.4 to 1.7 pass
     - bench, r17-e-record
     - closed
   * - latency: single stage / stitched pair
     - 12 / 14 cycles, binding
     - 12 / 14 cycles
     - bench, r17-e-record
     - closed
   * - throughput per stage
     - 25 MACs per cycle
     - 25.00
     - bench workload, r17-e-record
     - closed
   * - outline, pins, pin order, M9 straps of release 1.1
     - unchanged
     - 0 changes in ports, pins, pin order, outline and M9 with its cuts
     - r17-e-record, frozen
     - closed
   * - static IR drop, VDD / VSS, 1.0 mW per SRAM
     - at most 1.59% / 1.83% (release 1.1's)
     - 1.30% / 1.76%
     - r17-e-record, ir and goals; ``scripts/check_rail_drop.py``
     - closed (estimate)
   * - power at the workload (TT)
     - release 1.6's 114.6 mW
     - 113.9 mW (clock 20.4 mW)
     - r17-e-record, power
     - measured (estimate)
   * - spares
     - every register and clock gate within 20 um, each stage region the same count, none moved
     - 137 groups (56 with flops), 112 flops, 2,030 cells, 176.7 um2; worst register 16.90 um from a spare cell; 33 groups in each stage region; 0 moved, 0 in use
     - r17-e, ``scripts/check_spares.py`` on the final DEF
     - closed
   * - SLVT share of cells
     - at most 28%
     - 20.0%
     - r17-e, ``scripts/check_floorplan.py``
     - closed
   * - utilization
     - 60 to 64% placed, 68% final (the starting utilization)
     - 71.1% placed, 72.0% final (the floorplan check reads 71.6% on the final DEF): missed by the pending sets' and set logic's 5.4 points
     - r17-e, stage reports and floorplan check (listed miss)
     - open
   * - scan: 12 chains balanced within one flop
     - as stated
     - 1,685 to 1,686 flops; the shift simulation passes on all 12
     - r17-e, ``scripts/scan_shift_sim.py``
     - closed
   * - slice check: moved registers
     - 0
     - 0 of 8,264
     - r17-e, ``scripts/check_slices.py``
     - closed
   * - global routes within derated capacity before detailed routing
     - no overflow
     - 30 gcell edges over after the repair (62 before it), over and beside stage 1's SRAM pairs
     - r17-e, route stage (the router's statement)
     - open
   * - routing: router DRC, opens, shorts
     - none
     - 0
     - r17-e-record, routing
     - closed
   * - DRC and LVS
     - as for 1.0
     - DRC 3 of 3 (141 of 703 windows; 94,987 markers in 18 rules that stock blocks break too, none in any other); LVS 7 of 7
     - r17-e-record, drc and lvs
     - closed
   * - equivalence: final netlist against synthesis and RTL
     - proved
     - equiv 6 of 6, rtl 7 of 7 (19,923 of 20,215 registers proved, the rest on random cycles); EQUIVALENT
     - r17-e-record, equiv and rtl; equivalence checker
     - closed
   * - bench on RTL and netlists, coverage, mutants
     - pass, 90%, 26 of 30
     - bench 15 of 15 items (12 cases on the RTL), gate-level 24 of 24 runs; lines 99.7%, branches 99.7%; mutants 28 of 30 (93.3%), control 17 of 20
     - r17-e-record
     - closed
   * - hand-off views
     - built and checked
     - 107 pins, 0 faults, 4 planted faults caught, models within 0.7 ps (SS) and 0.5 ps (FF)
     - views-r17-e, ``make views views-check``
     - closed

Open items
----------

- The utilization misses the starting utilization's bands (64% placed, 68%
  final) by the pending sets and the set logic: with release 1.7's keeping,
  mapping, active ages and refusals, synthesized at high effort, they raise
  the configuration decoder from 988 to 3,997 um2 at synthesis. The outline
  does not grow; the floorplan check lists the miss.
- The global routes of r17-e leave 30 gcell edges over their derated
  capacity after the repair (62 before it), over and beside stage 1's SRAM
  pairs, where M6 is the only free horizontal layer. The router finds room
  for every net and ends with 0 violations.
- The flow's timer reads +0.6 ps of setup slack on r17-e, a thin margin.
- The sign-off command's mutant check leaves survivors 13 and 24. Survivor 13, a clock-gate reset term of stage 0's line buffer, is caught by ``scripts/reset_from_unknown.sh`` only; survivor 24 puts a constant 0 in place of a constant 0 and is equivalent. Control mutants 94, 95 and 102 survive (17 of 20 caught).
- A set is kept for every frame held by a stage that any route of the
  stages ahead can bring to the target, so a frame that will not reach it
  after all (a later route change, a busy stage) keeps its set until its
  start leaves that stage, less than one frame period. While such an older
  set waits, a frame that maps to a newer set and reaches the target first
  is dropped there, not taken under the newer set: frames that reach a
  target out of the order of their starts are each taken under the values
  of their own start or dropped.
- Targets armed at once (after an abort, or with no arm input) take the
  next start of frame of their source under their shadow values whatever
  its start, as the Commit rules state, and count as armed before every
  frame.
- Coverage of the RTL is below 100%: lines 99.7% and branches 99.7%; the uncovered line is the arming into the newest set's slot when every slot is taken, which no case reaches.
- Power is 0.7 mW below release 1.6's (113.9 against 114.6 mW at the workload), within the estimate's spread; the set logic adds registers that are clocked in every cycle.
- DRC ran on the default draw only.
