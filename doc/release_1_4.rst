Release 1.4
===========

Release 1.4 mends three faults of the configuration arming and of the
handling of over-long lines, which every earlier release has, and is laid
out anew. Its RTL is the grade's (release 1.2's, with release 1.1's
magnitude mode) with ``eco/r14/1_rtl.patch``, its model and bench those of
the grade with ``eco/r14/2_bench.patch``, both applied to a copy of the
frozen sources. It is synthesized at the grade's clock (625 ps) with the
grade's constraints and laid out by release 1.3's flow, spare stage
included, with ``r14/flow/4_cts.tcl`` over it, in the outline, pins, pin
order and M9 straps of release 1.1. Its sign-off configuration is
``signoff/stencil_array_r14.toml``, whose ``[frozen]`` table starts from
``signoff/release_1_1_frozen_start.def``: the outline, rows, pins, SRAM
macros and M9 straps of the release 1.1 final layout, kept by
``scripts/frozen_start.py`` (``make frozen-start-check`` writes it again from
a rebuilt release 1.1). You rebuild it with ``make r14-final`` and
write its hand-off views with ``make views``. The rules it implements are
in the interface specification (Commit rules, Frames and lines), the review
of the change in the design review (section Release 1.4), the cases in the
test plan (section Release 1.4) and the closure in `Release 1.4: arming and
long lines <../runs/arming_r14.rst>`__.

.. figure:: ../runs/layout_r14.png
   :alt: Routed layout of release 1.4, run r14-d

   Release 1.4, routed (run r14-d). The README shows a copy reduced to 800
   pixels wide (``runs/layout_r14_small.png``, made from this picture by
   ``convert -resize 800x``).

What changed
------------

- A packet that finishes in its target's commit cycle sets the armed flag
  again as well as the arm request, so its values commit at the next start
  of frame of the target's source. Before, only the arm request was set,
  tied to the carrying input.
- A target arms at a start of frame of its arm input, the input that its
  frames come from, traced through the pending routes of the stages (a
  downstream or joining stage starts at stage k-1). A target whose trace
  reaches no input is armed at once. Before, the arm request was tied to
  the input that carried the latest packet, so values carried on the other
  input could wait for ever.
- Each stage counts columns in 17 bits, held at 65,538, and keeps line
  lengths held at 65,535, and a flush row ends on the column count of the
  frame's last line. Before, the flush row ended on slot and word counts
  whose word count held at 511, and the 13-bit column count wrapped at
  8,192, so a line of more than 5,120 pixels lost the TLAST of its flush
  rows and the next frame.
- In the clock tree stage, a clock buffer of x8 or more that shares a VDD
  rail within 2 um of a BUFx12f or BUFx16f moves to a row on another VDD
  rail (run r14-c: the root and a leaf buffer of stage 0's tree on one rail
  set a VDD drop of 1.66%).

Sign-off
--------

Release 1.4 is signed off, by the project's definition, when one
``make signoff`` on a clean clone prints SIGNOFF PASS with the release bars
and its own checks pass: run flow-r12 on commit 26a2ca3 (see `Release 1.4:
arming and long lines <../runs/arming_r14.rst>`__, section Clean sign-off).
Release 1.4's final DEF matched its digest (MD5
f6a97efe651ccd5c2588f4aaa6d3983b, that of run r14-d), the equivalence
checker proved its final netlist EQUIVALENT to its RTL, and the frozen check
found 0 changes against the committed start. Run flow-r11 on commit 0828950,
whose ``make signoff`` built release 1.0 and the release 1.1 ECO as the
frozen check's start (digest OK), had passed the same way.

The record figures come from run r14-d-record (``signoff run --record`` on
the same DEF), which printed SIGNOFF PASS with 29 checks.

Targets and results
-------------------

Figures are from the sign-off run r14-d-record on the final database of run
r14-d, unless the row names another source.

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
     - +14.8 ps slack (flow's own timer +12.1 ps)
     - r14-d-record, slack
     - closed
   * - hold, func, SS / FF with 8 ps
     - >= 0
     - +17.0 / +7.0 ps
     - r14-d-record, slack
     - closed
   * - scan shift, 10 ns, setup
     - >= 0
     - +4,797 ps
     - r14-d-record, slack
     - closed
   * - clock-gate enables and scan outputs at 625 ps, func
     - >= 0
     - +38.3 / +45.7 ps setup (SS), +143.1 / +25.9 ps hold (FF)
     - r14-d, final-stage check
     - closed
   * - port registers from the mean clock arrival
     - within 30 ps
     - 24.9 ps (SS), 9.0 ps (FF)
     - r14-d, final stage
     - closed
   * - re-arm in a commit cycle, arm input, no wait on the carrying input
     - interface specification, Commit rules
     - new segments of ``phase_switch`` and ``cascade_commit`` fail on the RTL before the fix and pass
     - bench, r14-d-record
     - closed
   * - values behind a chain take effect at the chain's next frame
     - the requirements, Configuration decoder
     - only where the start of frame N has passed each target's source (R14-1, mended in release 1.5)
     - design review
     - open
   * - lines longer than 2,560 pixels keep TLAST and the next frame
     - interface specification, Frames and lines
     - lines of 5,121, 8,202 and 65,534 to 65,600 pixels, single and paired, pass
     - bench ``long_lines``, r14-d-record
     - closed
   * - latency: single stage / stitched pair
     - 12 / 14 cycles, binding
     - 12 / 14 cycles
     - bench, r14-d-record
     - closed
   * - throughput per stage
     - 25 MACs per cycle
     - 25.00
     - bench workload, r14-d-record
     - closed
   * - outline, pins, pin order, M9 straps of release 1.1
     - unchanged
     - 0 changes in ports, pins, pin order, outline and M9 with its cuts
     - r14-d-record, frozen
     - closed
   * - period goal
     - at most 0.625 ns
     - 0.625 ns
     - r14-d-record, goals
     - closed
   * - static IR drop, VDD / VSS, 1.0 mW per SRAM
     - at most 1.59% / 1.83% (release 1.1's)
     - 1.18% / 1.64%
     - r14-d-record, ir and goals; ``scripts/check_rail_drop.py``
     - closed (estimate)
   * - power at the workload (TT)
     - release 1.3's 100.0 mW
     - 99.5 mW (clock 16.2 mW)
     - r14-d-record, power
     - measured (estimate)
   * - spares
     - every register and clock gate within 20 um, each stage region the same count, none moved
     - 114 groups (56 with flops), 112 flops, 1,708 cells, 153.8 um2; worst register 18.4 um from a spare cell; 28 groups in each stage region; 0 moved, 0 in use
     - r14-d, ``scripts/check_spares.py`` on the final DEF
     - closed
   * - SLVT share of cells
     - at most 28%
     - 9.4%
     - r14-d, ``scripts/check_floorplan.py``
     - closed
   * - utilization
     - 60 to 68% final
     - 64.3% placed, 65.0% final (the floorplan check reads 64.5% on the final DEF)
     - r14-d, stage reports and floorplan check
     - closed
   * - scan: 12 chains balanced within one flop
     - as stated
     - 1,296 to 1,297 flops; the shift simulation passes on all 12
     - r14-d, ``scripts/scan_shift_sim.py``
     - closed
   * - slice check: moved registers
     - 0
     - 0 of 8,264
     - r14-d, ``scripts/check_slices.py``
     - closed
   * - global routes within derated capacity before detailed routing
     - no overflow
     - 3 gcell edges one track over after the repair (9 before it)
     - r14-d, route stage (the router's statement)
     - open
   * - routing: router DRC, opens, shorts
     - none
     - 0
     - r14-d-record, routing
     - closed
   * - DRC and LVS
     - as for 1.0
     - DRC 3 of 3 (141 of 703 windows; 92,440 markers in 17 rules that stock blocks break too, none in any other); LVS 7 of 7
     - r14-d-record, drc and lvs
     - closed
   * - equivalence: final netlist against synthesis and RTL
     - proved
     - equiv 6 of 6, rtl 7 of 7 (299 of 48,694 points on random cycles); EQUIVALENT
     - r14-d-record, equiv and rtl; equivalence checker
     - closed
   * - bench on RTL and netlists, coverage, mutants
     - pass, 90%, 26 of 30
     - 15 of 15 bench items; gate-level 24 of 24; lines 100%, branches 100%; mutants 96.7% and 100%
     - r14-d-record
     - closed
   * - hand-off views
     - built and checked
     - 107 pins, 0 faults, 4 planted faults caught, models within 0.9 ps (SS) and 0.5 ps (FF)
     - views-r14-d, ``make views views-check``
     - closed

Open items
----------

- R14-1 of the design review: behind a chain of stages with frames of few
  rows, a target of release 1.4 commits at the first start of frame from
  its source after it is armed, which can be the frame before the one that
  the stages ahead of it change on. Release 1.5 mends it.
- The global routes of r14-d leave 3 gcell edges one track over their
  derated capacity after the repair (9 before it), at (108.3, 14.8),
  (104.3, 68.4) and (137.9, 100.9) um. The router ends with 0 violations.
  The count moved between 2 and 9 over this release's runs with small
  changes of the netlist or the tree, and no run was made to lower it.
- The bench patch holds the long-line cases' generated files, 25 MB of
  stimulus and expected beats, and ``long_lines`` runs 778,568 cycles.
- The model counts the horizontal blanking from any TLAST of the source,
  where the specification counts from the last TLAST that the stage took.
  No case presents a pixel where the two differ.
- DRC ran on the default draw of 141 of the die's 703 windows; no other
  draw was run for release 1.4.
- The rtl check rests 299 of 48,694 compare points on random cycles; the
  equivalence checker's full proof stands beside it.
- At a fifth stage the arm input trace would take a fifth step, which the
  review expects to use up its 20 ps of slack; four stages are built.
