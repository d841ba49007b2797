Release 1.5
===========

Release 1.5 makes every target of a chain of stages change on the same
frame, the next one to enter the chain after its packets, as the
requirements' Configuration decoder asks ("Loaded values take effect at the
next start of frame"). Its RTL is release 1.4's with ``eco/r15/1_rtl.patch``,
its model and bench those of release 1.4 with ``eco/r15/2_bench.patch``,
both applied to a copy of the frozen sources after release 1.4's patches. It
is synthesized at 625 ps with the grade's constraints and laid
out by release 1.4's flow with ``r15/flow/3_place.tcl``,
``r15/flow/spare_cells.tcl`` and ``r15/flow/4_cts.tcl`` over it, in the
outline, pins, pin order and M9
straps of release 1.1. Its sign-off configuration is
``signoff/stencil_array_r15.toml``, whose frozen check starts from
``signoff/release_1_1_frozen_start.def`` as release 1.4's does. You rebuild it
with ``make r15-final`` and write its hand-off views with ``make views``. The
rules are in the interface specification (Commit rules, Stitching,
Contention outcomes), the faults found while building it in the design
review (section Release 1.5), the cases in the test plan (section Release
1.5) and the closure in `Release 1.5: commit on the arming frame
<../runs/commit_r15.rst>`__. Release 1.6 mends the first frame after frames
lost ahead of a target, which release 1.5 could filter under different
updates at the targets of a chain, or under stale values once a target's
queue had filled (design review, R16-1 to R16-3).

.. figure:: ../runs/layout_r15.png
   :alt: Routed layout of release 1.5, run r15-m

   Release 1.5, routed (run r15-m). The README shows a copy reduced to 800
   pixels wide (``runs/layout_r15_small.png``, made from this picture by
   ``convert -resize 800x``).

What changed
------------

- Each input counts its starts of frame, and every frame carries its age
  (starts of its input since its own, up to 15) with its start of frame
  through every stage and pair.
- Each stage keeps up to three and each output up to four pending sets,
  copies of its shadow registers taken at the start of frame that arms them.
  A target commits only on a frame that started at or after its oldest set
  was armed, and frames that started before still start or pass under the
  active values. A packet that finishes after its target has armed a set
  arms a set of its own at the next start of frame.
- A commit takes the newest waiting set that the frame is new for, among
  the sets with the oldest set's source, and a full queue replaces its
  newest set, so that a target behind a disabled stage takes its latest
  values on the first frame that reaches it (not where its queue had filled,
  R16-3).
- A stage loads its coefficient, shift, offset and mode registers in the
  cycle after its commit, from the committed set.
- Targets armed at once (after an abort, or without an arm input) behave
  as in release 1.4.
- The placement keeps cells out of the strips beside the outer SRAM columns
  during global placement, and the spare stage takes the nearest place to a
  register that no group reaches.
- The clock tree stage keeps the SRAM clock buffers off the VDD rails of
  strong clock buffers, as it already did for the tree's own buffers.

Sign-off
--------

Release 1.5 is signed off, by the project's definition, when one
``make signoff`` on a clean clone prints SIGNOFF PASS with the release bars
and its own checks pass: run flow-r14 on commit ff3926f (see `Release 1.5:
commit on the arming frame <../runs/commit_r15.rst>`__, section Sign-off).
Its final DEF matched its digest (MD5 c2e8d8fff75fd27522ee428273ccce65,
that of run r15-m), the equivalence checker proved its final netlist
EQUIVALENT to its RTL, the frozen check found 0 changes against the
committed start, and the record check compared its 20 figures with release
1.5's rows of ``runs/signoff.csv``. The bench, coverage and mutant figures
below are flow-r14's, with the bench of commit 4fc941b.

The record figures come from run r15-m-record (``signoff run --record`` on
the final DEF of run r15-m), which printed SIGNOFF PASS with 29 checks passed and 5 not applicable (antenna: the kit has no antenna rules; rebuilt, levels and faults: none listed; record: its 18 figures written to runs/signoff.csv, not compared).

Targets and results
-------------------

Figures are from the sign-off run r15-m-record on the final database of run
r15-m, unless the row names another source.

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
     - +9.2 ps slack (flow's own timer +5.2 ps)
     - r15-m-record, slack
     - closed
   * - hold, func, SS / FF with 8 ps
     - >= 0
     - +19.9 ps / +5.7 ps
     - r15-m-record, slack
     - closed
   * - scan shift, 10 ns, setup
     - >= 0
     - +4,786 ps
     - r15-m-record, slack
     - closed
   * - clock-gate enables and scan outputs at 625 ps, func
     - >= 0
     - +22.8 / +38.5 ps setup (SS), +142.9 / +20.3 ps hold (FF)
     - r15-m, final-stage check
     - closed
   * - port registers from the mean clock arrival
     - within 30 ps
     - 24.8 ps (SS), 13.1 ps (FF)
     - r15-m, final stage
     - closed
   * - values behind a chain take effect at the chain's next frame
     - the requirements, Configuration decoder
     - segments of forms (a) and (b) fail on the release 1.4 RTL and pass; frames up to N old, from N+1 new, none lost
     - bench, r15-m-record
     - closed
   * - latency: single stage / stitched pair
     - 12 / 14 cycles, binding
     - 12 / 14 cycles
     - bench, r15-m-record
     - closed
   * - throughput per stage
     - 25 MACs per cycle
     - 25.00
     - bench workload, r15-m-record
     - closed
   * - outline, pins, pin order, M9 straps of release 1.1
     - unchanged
     - 0 changes in ports, pins, pin order, outline and M9 with its cuts
     - r15-m-record, frozen
     - closed
   * - period goal
     - at most 0.625 ns
     - 0.625 ns
     - r15-m-record, goals
     - closed
   * - static IR drop, VDD / VSS, 1.0 mW per SRAM
     - at most 1.59% / 1.83% (release 1.1's)
     - 1.42% / 1.73%
     - r15-m-record, ir and goals; ``scripts/check_rail_drop.py``
     - closed (estimate)
   * - power at the workload (TT)
     - release 1.4's 99.5 mW
     - 108.3 mW (clock 17.6 mW)
     - r15-m-record, power
     - measured (estimate)
   * - spares
     - every register and clock gate within 20 um, each stage region the same count, none moved
     - 125 groups (56 with flops), 112 flops, 1,862 cells, 164.8 um2; worst register 17.01 um from a spare cell; 31 groups in each stage region; 0 moved, 0 in use
     - r15-m, ``scripts/check_spares.py`` on the final DEF
     - closed
   * - SLVT share of cells
     - at most 28%
     - 14.1%
     - r15-m, ``scripts/check_floorplan.py``
     - closed
   * - utilization
     - 60 to 64% placed, 68% final (the starting utilization)
     - 68.5% placed, 69.3% final: missed by the pending sets' 3.3 points
     - r15-m, stage reports and floorplan check (listed miss)
     - open
   * - scan: 12 chains balanced within one flop
     - as stated
     - 1,572 to 1,573 flops; the shift simulation passes on all 12
     - r15-m, ``scripts/scan_shift_sim.py``
     - closed
   * - slice check: moved registers
     - 0
     - 0 of 8,264
     - r15-m, ``scripts/check_slices.py``
     - closed
   * - global routes within derated capacity before detailed routing
     - no overflow
     - 6 gcell edges one track over after the repair (9 before it)
     - r15-m, route stage (the router's statement)
     - open
   * - routing: router DRC, opens, shorts
     - none
     - 0
     - r15-m-record, routing
     - closed
   * - DRC and LVS
     - as for 1.0
     - DRC 3 of 3 (141 of 703 windows; 92,178 markers in 19 rules that stock blocks break too, none in any other); LVS 7 of 7
     - r15-m-record, drc and lvs
     - closed
   * - equivalence: final netlist against synthesis and RTL
     - proved
     - equiv 6 of 6, rtl 7 of 7 (281 of 18,867 registers on random cycles); EQUIVALENT
     - r15-m-record, equiv and rtl; equivalence checker
     - closed
   * - bench on RTL and netlists, coverage, mutants
     - pass, 90%, 26 of 30
     - bench 15 of 15 items (12 cases on the RTL), gate-level 24 of 24 runs (synthesized and final, four power-up states each); lines 99.4%, branches 99.4%; mutants 29 of 30 (96.7%), control 20 of 20
     - flow-r14 (signoff-r15-r14-release)
     - closed
   * - hand-off views
     - built and checked
     - 107 pins, 0 faults, 4 planted faults caught, models within 0.9 ps (SS) and 0.3 ps (FF)
     - views-r15-m, ``make views views-check``
     - closed

Open items
----------

- The utilization misses the starting utilization's bands (64% placed, 68%
  final) by the pending sets: 3,168 flops and their multiplexers raise the
  configuration decoder from 988 to 2,799 um2 at synthesis. The outline does
  not grow; the floorplan check lists the miss.
- The global routes of r15-m leave 6 gcell edges one track over their
  derated capacity after the repair (9 before it), all in the south band in
  the gcell columns at x = 114.0 to 115.1 um, between two supply stack
  columns, where releases 1.2 and 1.3 overflowed too. The router ends with
  0 violations. Release 1.4 left 3.
- Coverage of the RTL is below 100%: the branch that leaves a replaced set
  out of the next cycle's choice (one for stages, one for outputs) is not
  reached by any case (design review R15-3). A join or split at an old frame
  of stage k-1 and saturated ages are not reached either.
- The sign-off command's mutant check leaves survivor 12, the reset term
  of stage 0's clock-gate enable held at 0, which the bench cannot reach
  from a known reset state; ``scripts/reset_from_unknown.sh`` catches it
  (test plan, section Sign-off checks).
- Power rose by 8.8 mW over release 1.4, most of it in the sets'
  registers, which are clocked in every cycle.
- DRC ran on the default draw only.
