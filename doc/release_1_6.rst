Release 1.6
===========

Release 1.6 makes the first frame after frames that were lost ahead of a
target, at a busy or disabled stage, pass every target of its chain under
the newest values that were armed at or before its own start of frame, as
the requirements' Configuration decoder asks ("Loaded values take effect at
the next start of frame") and the first paragraph of the interface
specification's Commit rules states for a chain. Its RTL is release 1.5's
with ``eco/r16/1_rtl.patch``, its model and bench those of release 1.5 with
``eco/r16/2_bench.patch``, both applied to a copy of the frozen sources after
the patches of releases 1.4 and 1.5. It is synthesized at 625 ps with the
grade's constraints and laid out by release 1.5's flow, with
``r15/flow/3_place.tcl`` and ``r15/flow/spare_cells.tcl`` changed, in the
outline, pins, pin order and M9 straps of release 1.1. Its sign-off
configuration is release 1.5's, ``signoff/stencil_array_r15.toml``, and its
build folder keeps release 1.5's name. At commit 8880624 you rebuild it with
``make r15-final`` and write its hand-off views with ``make views``. The
rules are in the interface specification (Commit rules, Contention
outcomes), the faults found while building it in the design review (section
Release 1.6), the cases in the test plan (section Release 1.6) and the
closure in `Release 1.6: sets that frames can use
<../runs/commit_r16.rst>`__. Release 1.5 builds and signs off at commit
2676482. Release 1.7 mends a frame that started after a newer set was
armed, which release 1.6 could pass under the older set that a frame held
ahead kept by its age alone (design review, R17-1).

.. figure:: ../runs/layout_r16.png
   :alt: Routed layout of release 1.6, run r16-j

   Release 1.6, routed (run r16-j). The README shows a copy reduced to 800
   pixels wide (``runs/layout_r16_small.png``, made from this picture by
   ``convert -resize 800x``).

What changed
------------

- Every stage keeps a flag for the frame start that it holds, from its
  input register to its output, and the downstream stage of a pair holds
  the pair's frame.
- Every target finds its leading stages, the stages whose frames can still
  reach it through its pending routes and every route of the stages ahead,
  in the cycle before, with that cycle's packets.
- A target drops, at the end of each cycle, every pending set that no frame
  held by a leading stage maps to, unless it is the newest set and no set
  arms. It commits its oldest set, or, at an input's start of frame, the set
  that it arms in that cycle, which drops the older ones. The choice of a
  set a cycle ahead, the full queue and the replacement of the newest set
  are gone.
- A stage keeps up to NUM_STAGES pending sets and an output up to
  NUM_STAGES + 1 (four and five), in slots with a valid bit and an arming
  order, so that a set leaves from anywhere without moving the others.
- The placement keeps the strips beside the outer SRAM columns blocked
  until the cells are legal, and the spare stage pulls a register that the
  nearest group misses by a little towards it.
- The clock tree stage keeps strong clock buffers off each other's VSS
  rails as well as their VDD rails.

Sign-off
--------

Release 1.6 is signed off, by the project's definition, when one
``make signoff`` on a clean clone prints SIGNOFF PASS with the release bars
and its own checks pass. Run flow-r15, on commit 47830a1 with an empty build
folder, did so (see `Release 1.6: sets that frames can use
<../runs/commit_r16.rst>`__, section Sign-off). Its final DEF matched its
digest (MD5 e7ce2dc2bd849cf770a2497feba5f181, that of run r16-j), the
equivalence checker proved its final netlist EQUIVALENT to its RTL, the
frozen check found 0 changes against the committed start, the record check
compared its 20 figures with release 1.6's rows of ``runs/signoff.csv``, and
its mutant check caught 27 of 30 (control 16 of 20). It took 55.3 minutes.

The record figures come from run r16-j-record (``signoff run --record`` on
the final DEF of run r16-j, with the bench of commit 6193f7b), which printed
SIGNOFF PASS with 29 checks passed and 5 not applicable (antenna:
the kit has no antenna rules; rebuilt, levels and faults: none listed;
record: its figures written to runs/signoff.csv, not compared).

Targets and results
-------------------

Figures are from the sign-off run r16-j-record on the final database of run
r16-j, unless the row names another source.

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
     - +6.7 ps slack (flow's own timer +4.0 ps)
     - r16-j-record, slack
     - closed
   * - hold, func, SS / FF with 8 ps
     - >= 0
     - +17.5 ps / +6.1 ps
     - r16-j-record, slack
     - closed
   * - scan shift, 10 ns, setup
     - >= 0
     - +5,692 ps
     - r16-j-record, slack
     - closed
   * - clock-gate enables and scan outputs at 625 ps, func
     - >= 0
     - +27.9 / +60.1 ps setup (SS), +152.0 / +21.7 ps hold (FF)
     - r16-j, final-stage check
     - closed
   * - port registers from the mean clock arrival
     - within 30 ps
     - 24.6 ps (SS), 11.5 ps (FF)
     - r16-j, final stage
     - closed
   * - the first frame after frames lost ahead of a target takes the newest values armed at or before its start, at every target of its chain
     - the requirements, Configuration decoder
     - segments ``busy_move``, ``pair_lost_frame`` and ``stale_sets`` fail on the release 1.5 RTL and pass; the segments of releases 1.4 and 1.5 pass
     - bench, r16-j-record
     - closed
   * - latency: single stage / stitched pair
     - 12 / 14 cycles, binding
     - 12 / 14 cycles
     - bench, r16-j-record
     - closed
   * - throughput per stage
     - 25 MACs per cycle
     - 25.00
     - bench workload, r16-j-record
     - closed
   * - outline, pins, pin order, M9 straps of release 1.1
     - unchanged
     - 0 changes in ports, pins, pin order, outline and M9 with its cuts
     - r16-j-record, frozen
     - closed
   * - static IR drop, VDD / VSS, 1.0 mW per SRAM
     - at most 1.59% / 1.83% (release 1.1's)
     - 1.28% / 1.80%
     - r16-j-record, ir and goals; ``scripts/check_rail_drop.py``
     - closed (estimate)
   * - power at the workload (TT)
     - release 1.5's 108.3 mW
     - 114.6 mW (clock 21.3 mW)
     - r16-j-record, power
     - measured (estimate)
   * - spares
     - every register and clock gate within 20 um, each stage region the same count, none moved
     - 135 groups (56 with flops), 112 flops, 2,002 cells, 174.7 um2; worst register 18.06 um from a spare cell; 33 groups in each stage region; 0 moved, 0 in use
     - r16-j, ``scripts/check_spares.py`` on the final DEF
     - closed
   * - SLVT share of cells
     - at most 28%
     - 16.6%
     - r16-j, ``scripts/check_floorplan.py``
     - closed
   * - utilization
     - 60 to 64% placed, 68% final (the starting utilization)
     - 70.1% placed, 71.4% final (the floorplan check reads 71.0% on the final DEF): missed by the pending sets' 4.6 points
     - r16-j, stage reports and floorplan check (listed miss)
     - open
   * - scan: 12 chains balanced within one flop
     - as stated
     - 1,670 to 1,671 flops; the shift simulation passes on all 12
     - r16-j, ``scripts/scan_shift_sim.py``
     - closed
   * - slice check: moved registers
     - 0
     - 0 of 8,264
     - r16-j, ``scripts/check_slices.py``
     - closed
   * - global routes within derated capacity before detailed routing
     - no overflow
     - 1 gcell edge one track over after the repair (12 before it)
     - r16-j, route stage (the router's statement)
     - open
   * - routing: router DRC, opens, shorts
     - none
     - 0
     - r16-j-record, routing
     - closed
   * - DRC and LVS
     - as for 1.0
     - DRC 3 of 3 (141 of 703 windows; 94,726 markers in 18 rules that stock blocks break too, none in any other); LVS 7 of 7
     - r16-j-record, drc and lvs
     - closed
   * - equivalence: final netlist against synthesis and RTL
     - proved
     - equiv 6 of 6, rtl 7 of 7 (19753 of 20036 registers proved, the rest on random cycles); EQUIVALENT
     - r16-j-record, equiv and rtl; equivalence checker
     - closed
   * - bench on RTL and netlists, coverage, mutants
     - pass, 90%, 26 of 30
     - bench 15 of 15 items (12 cases on the RTL), gate-level 24 of 24 runs; lines 99.7%, branches 99.7%; mutants 27 of 30 (90.0%), control 15 of 20
     - r16-j-record
     - closed
   * - hand-off views
     - built and checked
     - 107 pins, 0 faults, 4 planted faults caught, models within 1.4 ps (SS) and 0.5 ps (FF)
     - views-r16-j, ``make views views-check``
     - closed

Open items
----------

- The utilization misses the starting utilization's bands (64% placed, 68%
  final) by the pending sets: with release 1.6's fourth stage set and fifth
  output set, the slot order and the held flags, they raise the
  configuration decoder from 988 to 3,530 um2 at synthesis. The outline does
  not grow; the floorplan check lists the miss.
- The global routes of r16-j leave 1 gcell edge one track over its derated
  capacity after the repair (12 before it). The router ends with 0
  violations.
- The sign-off command's mutant check leaves survivors 13, 24, 28. Survivor 13, a clock-gate reset term of stage 0's line buffer, is caught by ``scripts/reset_from_unknown.sh`` only; survivor 24 puts a constant 0 in place of a constant 0 and is equivalent; survivor 28, a stage-1 slot never taken as the newest set, needs three or four stage-1 sets at once in slot 2 or 3, which no case reaches (test plan, section Release 1.6).
- A target's leading stages include every stage that any of its routes or
  those of the stages ahead name, so a frame held by a stage that will not
  reach the target after all (a later route change, a busy stage) keeps a set
  until it leaves that stage, less than one frame period. Frames that reach
  a target out of the order in which they started (routes changed between
  two paths of different length) are not covered by the rule, and a frame
  that started after a newer set was armed can pass under the older set;
  release 1.7 mends both.
- Coverage of the RTL is below 100%: lines 99.7% and branches 99.7%; the uncovered line is the arming into the newest set's slot when every slot is taken, which no case reaches.
- Power rose by 6.3 mW over release 1.5, most of it in the
  sets' registers, which are clocked in every cycle.
- DRC ran on the default draw only.
