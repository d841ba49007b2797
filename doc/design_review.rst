Design review
=============

The plan was reviewed against the requirements before any design work, and
the specification was then reviewed again for the cases below. Each row
gives the failing case, its severity, the fix (or the reason for none) and
the test or run that covers it. Bench cases are named as in
doc/test_plan.rst.

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 34 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - After reset every stage is disabled and its clock gate shut, so the
       commit and the synchronous reset behind the gate never see an edge,
       and a stage disabled in mid-stream freezes a valid beat.
     - high
     - The gate enable is the OR of active enable, arm request or armed
       flag, reset branch and busy (which includes the stage input
       register). Shadow, arm, active route and commit logic run on the
       ungated clock.
     - Bench cases ``enable_abort``, ``latency`` and ``workload`` (reset, packets, frames
       checked). Sign-off gate-level runs from random starts. ``latency``
       from random power-up states of the RTL with a shut stage 0 gate
       (``scripts/reset_from_unknown.sh``).
   * - DR-2
     - A route change commits, but the sink still follows the old select in
       the commit cycle, so the start-of-frame beat is lost.
     - high
     - In the commit cycle the sink takes its select and valid from the
       pending registers (combinational inside the hop).
     - Bench case ``phase_switch``.
   * - DR-3
     - On a 2,551 to 2,560 pixel line the prefetch reads word 256, which
       wraps to word 0 and is copied down the cascade.
     - high
     - 9-bit word count, no read past word 255, prefetched words reach the
       next buffer only through the unpack register, which loads only when
       the line goes on.
     - Bench case ``long_lines`` (2,550, 2,551, 2,559 and 2,560 pixels).
   * - DR-4
     - The kit's SRAM model ORs writes and returns X after an idle cycle, and
       a capture register without a load enable captures that X.
     - high
     - Project SRAM model whose write replaces the word, named as the
       macro's model in the sign-off configuration. Load-enabled capture
       register beside each macro.
     - Every bench case on RTL and netlists. Four-state run after reset.
   * - DR-5
     - Clocked every cycle, 16 macros draw 81 mW and the static drop
       reaches 3.5%.
     - high
     - Each SRAM clock gated by its own access enable. Supply fed at bump
       points under 16 um openings at a 50 um pitch.
     - Sign-off power and ir checks of run signoff-b3: static drop VDD 1.43%,
       VSS 1.75% (runs/runs.rst).
   * - DR-6
     - A reset in mid-packet makes the next beat of the old packet a header.
     - high
     - Header marked by TUSER = 11. Data beats with no packet open are
       ignored.
     - Bench case ``reset_traffic``.
   * - DR-7
     - A locked goal of 100 MACs per cycle cannot be met at three stages, and
       a figure over a whole frame stays under 100.
     - medium
     - The throughput figure is per stage, over the cycles in which the
       inputs present pixels.
     - Bench case ``workload`` prints FIGURE stage_macs_per_cycle.
   * - DR-8
     - A source change commits in the middle of the old frame or its flush.
     - medium
     - Commit only once the current frame, flush included, has ended.
     - Bench case ``phase_switch``.
   * - DR-9
     - The join rule and the pending-source rule disagree when a pair is
       split.
     - medium
     - A join or split takes effect at the upstream stage's start of frame
       once both are idle. A split stage then waits for its own source.
     - Bench case ``join_split``.
   * - DR-10
     - A second packet still open at the commit gives a mixed kernel.
     - medium
     - Whole packets are staged per input and written in the cycle of the
       last beat. A cut packet writes nothing.
     - Bench case ``packet_rules``.
   * - DR-11
     - New shift and offset reach the last flushed pixels of the previous
       frame.
     - medium
     - A stage stays busy until its pipeline holds no beat of the frame, so
       every value can change at the commit. The minimum vertical blanking
       covers that wait. This replaces the plan's loading in pipeline order.
     - Bench case ``cascade_commit``.
   * - DR-12
     - Flush rows back to back corrupt a stage fed by the flushing stage.
     - medium
     - Flush rows keep the last line's length and exactly the minimum
       horizontal blanking of 8 cycles.
     - Bench case ``cascade_commit``.
   * - DR-13
     - Stage 3's SRAM pairs back to back leave pins facing obstructions.
     - medium
     - Two sandwiches: MY macro, logic, R0 macro, twice.
     - Every routed run since flow-a: 0 router violations and every SRAM pin
       reached (signoff-b3, routing and macros). A 0.96 um gap between the
       two macros of a column was needed for the lowest pin of the upper
       macro.
   * - DR-14
     - A pair's sum needs 26 bits, the centre row must still be loaded, and
       shift 0 must add no rounding.
     - medium
     - Newest row loaded but its products zeroed, 26-bit sums into every
       post-processing unit, rounding constant 0 at shift 0.
     - Bench case ``latency``.
   * - DR-15
     - The cells limit of 160,000 lets a netlist above what one level fits
       pass the size check.
     - medium
     - Not adopted: the limit is a ceiling at twice the plan. The count is
       measured at the first synthesis.
     - Cell count in the trial-synthesis run record: 70,414 synthesized
       cells, 77,890 placed.

Review of the specification
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 34 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SR-1
     - Two sensors at a fixed phase: a stage that keeps its old source until
       the commit restarts on every old-source frame, and the new source's
       starts always fall inside one, so the change never commits.
     - high
     - An armed target finishes its current frame, then drops every beat and
       waits idle for its pending source's start of frame.
     - Bench case ``phase_switch``.
   * - SR-2
     - A frame that never completes (source stopped, or height too large)
       keeps the stage busy, so no packet can ever commit.
     - high
     - Abort bit in the header: the target's frame ends at once and the
       target is armed immediately.
     - Bench case ``enable_abort``.
   * - SR-3
     - An output fed directly by an input cannot tell the end of its frame.
     - medium
     - Each output has its own height register and counts TLAST beats.
     - Bench case ``phase_switch``.
   * - SR-4
     - Packets sent early in a frame change cascaded stages on different
       frames.
     - medium
     - A packet arms its target only at the next start-of-frame pixel of
       its arm input, the input that its frames come from, and the armed
       values wait as a pending set until the frame that armed them
       reaches the target (release 1.5). A later packet arms a set of its
       own, so every target of a chain changes on the same frame.
     - Bench case ``cascade_commit``, and the release 1.5 segment of
       ``join_split`` (an update early in every frame).
   * - SR-5
     - Splitting a pair can start the downstream stage in mid-frame of its
       new source.
     - medium
     - At the upstream start of frame the join is cleared and the stage
       stays idle and armed. It commits at its new source's start of frame.
     - Bench case ``join_split``.
   * - SR-6
     - Join bits of stages k and k+1 both set would make stage k upstream
       and downstream at once.
     - medium
     - The lower pair wins. Stage k+1 stays idle.
     - Bench case ``join_split``.
   * - SR-7
     - The commit loads every stage register from the shadow registers in
       one cycle, so the commit signal fans out to about 230 registers
       inside the hop's cycle.
     - low
     - Kept, because a delayed load could take a value from a packet that
       finishes in the commit cycle. The path is in the placed timing
       report.
     - Key paths of run flow-b3: the longest hop ends at an output port
       register with +1.9 ps in the flow's timer, and every sign-off slack
       passes.

Release 1.1: magnitude mode
---------------------------

The change plan of release 1.1 was reviewed against the requirements, the
released interface specification and the RTL before the change was made.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 34 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R11-1
     - Post-processing is one cycle at about +20 ps, and the magnitude needs
       a negate of the 26-bit sum beside it, 30 to 60 ps more, which local
       repair with no start cell moved cannot recover.
     - high
     - Decided from a placed estimate of the change. The negate is folded
       into the existing adder (the shifted sum is inverted and the carry
       in corrected), and the placed estimate showed that the paths from
       the data bits close while those from the join flag, which selects
       the pair sum for all 26 bits, missed by 37 ps. Four copies of the
       join flag now drive that selection, a quarter of the bits each. The
       change then closes in the one cycle, so the latencies stay 12 and
       14 cycles.
     - ECO run record (placed estimates of each attempt). Bench case
       ``latency`` on the 1.1 RTL.
   * - R11-2
     - Bits above a register's width are don't-care in 1.0, and 1.0 ignores
       data beats past the last register, so m in bit 4 of register 25 or
       at a new index 29 changes the effect of packets that are legal in
       1.0 (sum -65,536, s 15, o 0 gives 0 in 1.0 and 2 in 1.1).
     - high
     - Header bit 10, reserved and written as zero in 1.0, selects register
       page 1, which holds m at index 0. A page 1 packet writes no page 0
       register.
     - Bench case ``packet_rules`` (0x1F to index 25 and beats to index 35
       with their 1.0 outcome, page 1 rules). Every 1.0 case on the 1.1 RTL.
   * - R11-3
     - An abort only arms, but a plan that loaded m at an abort runs the old
       kernel in magnitude mode when a pending packet for the downstream
       stage of a pair meets an abort for the upstream stage.
     - medium
     - m is loaded with shift and offset at the stage's commit only.
     - No bench case since release 1.4, whose pending packet arms stage 1
       at the same start of frame as the abort's commit, so an m loaded at
       the abort cannot be seen at the ports. ``enable_abort`` runs the
       sequence of the finding, and the equivalence proof of each netlist
       against the RTL keeps the load at the commit.
   * - R11-4
     - Rounding the signed sum and taking its magnitude rounds negative ties
       toward zero (at s = 1, +3 gives 2 and -3 gives 1).
     - low
     - m = 1 is defined as round half up of ``|sum|``.
     - Bench case ``short_lines`` (ties of both signs at s = 1, 2 and 15).

Review of the ECO
~~~~~~~~~~~~~~~~~

The ECO design (the plan script, the ECO stages, the make targets and the
sign-off configuration) was then reviewed in the same way, on a development
run of the ECO on the 1.0 final database.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 34 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - ``[frozen]`` listed no removed cell, so sign-off fails placement on
       the 1,494 swept cells of the old cones.
     - high
     - ``scripts/eco_except.py`` writes the except list from the ECO's
       ``eco_removed_cells.txt``, and ``make eco-checks`` fails if the
       configuration and the run differ.
     - Sign-off ``frozen`` and ``goals``. The check was seen to fail with one
       name left out.
   * - E2
     - Repair was free on the start nets that the new cones read, and
       rebuffered them, so 143 functional and 30 scan inputs of release 1.0
       cells ended up behind repair buffers, which neither the flow nor
       ``[frozen]`` reported.
     - high
     - Partly adopted. The ECO stages now record the net of every start
       input and stop if one changed, except the data inputs of the changed
       registers, the scan inputs taken over by new flops, and inputs on the
       start nets that new cells join, which are released to repair because
       the ECO changed their loads; those moves are counted (239 inputs on
       490 nets). Holding those nets, with a buffer of its own for the new
       pins on each, was tried twice and missed setup by 19.8 and 23.4 ps
       after the routed repair, because the buffer lies on the
       post-processing path (runs/eco_magnitude.rst).
     - ``8_1_eco_place`` and ``8_3_eco_final`` logs; ECO run record.
   * - E3
     - The delay cells were freed before slew and setup repair, which used
       108 of them as setup buffers.
     - medium
     - The delay cells are freed for hold repair alone.
     - ECO run record, cell usage of the final database.
   * - E4
     - The ECO's chain list wrote its header lines with braces, which the
       scan shift simulation does not read.
     - medium
     - Header written as plain words.
     - Scan shift simulation on the ECO netlist (``make eco-checks``).
   * - E5
     - The legalizer moved 80 new cells over 12 rows, one by 111.6 um,
       because fill was cleared only around the first estimates of the new
       cells' places.
     - medium
     - Fill is cleared again around the places that global placement gives
       the new cells, before they are legalized.
     - ECO run record: largest legalizer move 5.2 um.
   * - E6
     - The goals did not bound ``cells_resized`` and ``cells_moved``.
     - low
     - Both bounded at 0.
     - Sign-off ``goals``.
   * - E7
     - No make rule names the chain list of the 1.0 flow, so a clean or
       parallel make of the ECO could stop.
     - low
     - The chain list is declared a product of the placement stage.
     - ``make eco-final`` from a clean checkout.
   * - E8
     - The patched copy holds the scripts, but its stamp did not cover them,
       so the ECO's own checks could run stale copies.
     - low
     - The stamp covers ``scripts/`` and the tools' shell scripts.
     - ``make eco-src``.
   * - E9
     - The integration notes give the chain lengths and chain list of
       release 1.0.
     - low
     - The notes give both releases' chains.
     - doc/integration.rst, section Release 1.1.

Found sound by that review: the list of changed registers; every cone input
joins a register's QN pin with the right polarity; the sweep leaves no dead
cell and no undriven load; the magnitude arithmetic against the
specification at s = 0, at ties and at the most negative pair sum; m loaded
only at the commit; the sum select copies equal to the join flag after
reset, abort and start; every new flop behind its sibling's clock gate; scan
links in SI and QN order through hold buffers; the patches applied in order
and the cases regenerated byte for byte.

Release 1.2: the 625 ps grade
-----------------------------

The plan of release 1.2 (a new layout of release 1.1 at 625 ps in the
released outline) was reviewed against the requirements, the limits and the
released records before the work began.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 34 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R12-1
     - The parent was given 3 % minus the block's 1.59 % (VDD) and 1.83 %
       (VSS). At 98 mW the block's drop grows to about 1.73 % and 1.99 %,
       and a grid changed freely could move the M9 straps where the
       parent's bumps land.
     - high
     - The grade's own goal ir_drop_pct at most 1.83, a check of each rail
       (VDD at most 1.59 %, VSS at most 1.83 %) read from the same sign-off
       report, and M9 among the frozen layers.
     - Sign-off ir, goals and frozen layers of the grade;
       ``scripts/check_rail_drop.py`` in ``make signoff``.
   * - R12-2
     - The floorplan script sizes the L from the synthesized area, so a
       netlist 0.8 % larger gives a 367.20 x 183.60 um box, over the
       locked die area.
     - medium
     - Die, notch and pins are read from the release 1.1 layout, never from
       synthesis. The starting utilization and the area budget are stated.
     - Frozen outline, pins and pin order; ``make grade-released``; the
       floorplan check; run record of release 1.2.
   * - R12-3
     - An added register on one of the three near-limit classes makes the
       single-stage latency 14 cycles (limit 13) and changes every expected
       beat of the locked bench.
     - medium
     - Latency 12 / 14 is binding and no register is added. No RTL change
       was needed (``grade/patches`` holds none).
     - Locked 1.1 bench on the grade's RTL and netlists (sign-off bench and
       gatesim of the grade).
   * - R12-4
     - Everything the grade may change is hashed into the 1.0 and 1.1
       builds, so a grade change there would change their layouts.
     - medium
     - Own constraints, flow scripts (over the released ones), patch folder
       and build folder. ``make signoff`` checks the rebuilt 1.0 and 1.1
       final layouts against their digests before it signs them off or
       compares the grade, and CI checks release 1.0's routed and final
       layouts and release 1.1's final layout.
     - ``released-check-*`` targets in ``make signoff`` and CI.
   * - R12-5
     - The plan started from 1.0's +22.4 ps, not 1.1's +19.9 ps, and listed
       the SRAM read among the near-limit classes.
     - low
     - Class table rebuilt on the grade's baseline run.
     - Baseline run r12-base in the run record of release 1.2.

Review of the closure plan
~~~~~~~~~~~~~~~~~~~~~~~~~~

The closure plan written after the baseline run (the run record of release
1.2) was reviewed in the same way by a reviewer with no part in it, on the
baseline's reports and the committed make targets.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 34 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The grade's floorplan check was given the grade's settings file,
       which sets no routing layer, so it failed on every placed DEF.
     - high
     - The check reads the released settings that the grade's settings
       load.
     - CI and ``grade-checks``; passes on r12-c2.
   * - G2
     - From a clean checkout the pin table check wrote into a build folder
       that did not exist yet.
     - high
     - The target makes the folder first.
     - The clean ``make signoff`` run.
   * - G3
     - ``runs/signoff.csv`` had no rows of the grade, so its release run
       could not pass ``record``.
     - high
     - The first clean ``make signoff`` runs the grade with ``--record``,
       and the release bars follow on the same database.
     - Run record of release 1.2.
   * - G4
     - ``make views`` had no grade, and its constraint step always read the
       680 ps constraints.
     - high
     - ``make views RELEASE=1.2`` takes the grade's database and its
       functional constraints, and ``views-check`` times the flat block
       with them. The integration notes gained the grade.
     - ``make views-check RELEASE=1.2``.
   * - G5
     - The goal is on the worse rail only, so VDD could rise to 1.70 %
       while VSS stays under 1.83 %, and the parent's VDD would reach
       3.11 %. The drop was read on the baseline grid, not the final one.
     - medium
     - Each rail is checked against its 1.1 figure from the final
       database's sign-off report.
     - ``scripts/check_rail_drop.py`` in ``make signoff`` (seen to fail
       with a 1.40 % VDD limit).
   * - G6
     - The notch was typed in, and the frozen outline and die area compare
       the bounding box only, so a moved notch would pass.
     - medium
     - The die corners come from the same generated table as the pins,
       which ``make grade-released`` compares with the rebuilt 1.1 layout.
     - ``make grade-released``.
   * - G7
     - The overflow attempts were not three different, well-founded ones:
       the router option changed nothing, and routability-driven placement
       had already failed in release 1.0.
     - medium
     - The record counts the SRAM grid, the cell spacing and the slice
       sites as the three attempts, and names the other two for what they
       were. The overflow target stays missed.
     - Run record of release 1.2; README.
   * - G8
     - A script dropped from ``grade/flow`` stayed in an existing build
       folder and kept running.
     - medium
     - The list of the grade's own scripts is a prerequisite of every copy.
     - Makefile rule of the assembled flow.
   * - G9
     - The plan gave the utilization with taps and no area budget in um2,
       and the released repair sizes up before it swaps to SLVT.
     - low
     - The budget is stated (0.9 point at placement, 4.2 at the end). The
       repair order was kept, since the grade met 625 ps with it.
     - Run record of release 1.2.
   * - G10
     - The report of clock-gate enables and scan outputs could not fail,
       and it ran with scan_en free. The three DRC draws were in no target.
     - low
     - The report now holds scan_en at 0 and stops the final stage on a
       negative or untimed end. The DRC draws are run by hand, as for 1.0.
     - Seen to fail on a planted 700 ps output delay; run record.
   * - G11
     - CI built no part of release 1.1, so its digest was not checked
       there.
     - low
     - CI builds release 1.0's final layout and the 1.1 ECO and checks
       both digests.
     - ``make ci``.

Found sound by that review: the pin table gives the released pins, all 109
shapes; M9 equals release 1.1's; the 1.0 and 1.1 digests match their
records; the grade's build cannot change what 1.0 and 1.1 read; the order of
the checks in ``make signoff``; the baseline's timing at 625 ps (sign-off
+20.2 ps setup, +7.3 ps hold, inputs +52 ps, outputs +102 ps) and its
power (99.5 mW).

Review of the grid revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The plan to take the supply stacks out of the strap columns (the run record
of release 1.2, section Where the remaining overflow lies) was reviewed
against the requirements, the grade's records and its grid script before
the revision was written. Two faults and a third point were found; the
revision carries the fixes.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 34 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R12-6
     - The top rail of the core (y 181.44 um) is VSS, and its own M8 strap
       would lie outside the core, so its nearest VSS strap is 0.345 um
       away, past the 0.3 um reach of the feed join, which then skipped
       without a message. Moving its stacks would leave the top row without
       VSS.
     - high
     - The die-edge rail keeps its stacks under the M9 straps. The grid
       script stops wherever a stack finds no strap of its net. The top
       rail's four ends, which hung 2.9 to 6.1 um in flow-r8's grade, are
       fed from the next VSS strap by an M7 landing past the VDD rail.
     - The grid script's error, seen on a planted case (reach cut to
       0.3 um: 4 stacks without a strap); sign-off grid, ir and LVS of the
       grade in flow-r9.
   * - R12-7
     - The rail-end rule measured a row end from the nearest M9 strap
       centre, not from a drawn stack, so moving a column's stacks could
       lengthen a hanging end to 3.7 to 6 um, where the grade's worst drop
       lay.
     - high
     - Only interior stacks move; the stacks that end a rail stay. The
       2 um rule is applied after the stacks are drawn, to the nearest
       drawn stack, and an unfed end stops the script.
     - The script stopped the first floorplan at the top rail's four ends,
       and on a planted case (feed columns emptied: 4,435 ends); r12-g2's
       longest end is 1.964 um; sign-off ir and
       ``scripts/check_rail_drop.py`` on r12-g2 and in flow-r9.
   * - R12-8
     - The route stage's overflow counter returned 0 when the congestion
       report was missing, so "no overflow" could be read from a route
       that wrote no report; the router writes none when nothing
       overflows.
     - medium
     - The count comes from the router's own statement (the congestion
       table's Total row and its overflow message), checked against the
       report by tracks; a statement or needed report that is missing or
       unreadable stops the stage.
     - ``tools/tests/route_overflow_test.tcl`` in ``make ci`` (6 recorded
       routes, 13 planted bad cases); its first version stopped r12-g1's
       route stage on a report with one entry for two edges of a gcell.

Checked and found sound by the review: only the grade's grid script
changes, so releases 1.0 and 1.1 and their digests are untouched; the drop
margins then (0.38 and 0.25 points); the stack count and current per stack;
the ``[frozen]`` comparison of M9 counts the cuts on it. The review also
took the overflow figure to be one report entry per gcell edge over the
derated capacity; that does not hold (an entry stands for a gcell, and two
edges of one gcell make one entry), so the figure is the router's count of
edges, as R12-8 says. Not checked by the review: M8 and via resistance in the sign-off drop
model, whether staggering relieves the router, and DRC between stacks of
both nets in adjacent rows and near the east-edge pins. The candidates
answered two of these: staggering with four-cut arrays did not relieve the
router (r12-g1), and a feed 0.3 um from the east edge broke M4 rules
against six pins there (r12-g1), which led to the 0.5 um edge clearance.

Review of the spare-cell plan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The plan for release 1.3 (spare cells for metal-only changes) was reviewed
against the requirements and the whole plan, and its budgets recomputed,
before the spare stage was written. Four faults were found; the flow, the
checks and the integration notes carry the fixes.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 34 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R13-1
     - The plan sized the groups on the standard-cell area alone, but
       utilization is counted over the L with the SRAMs, and halving the
       pitch in both directions in the west strip and the band would give
       320 to 450 spare flops on the free-running clock, 1.0 to 1.4 mW
       against the VSS margin of about 1.1 mW that release 1.2 left.
     - medium
     - Groups on a 20 um grid (one per 400 um2 of rows), the pitch halved
       in one direction in the zones only, no flops in the extra groups
       and none in the south band: 121 groups, 112 flops. The drop per
       rail is read on each candidate.
     - The sign-off ir and ``scripts/check_rail_drop.py`` on r13-a (VSS
       1.87%, over), r13-g1 (1.92%, over), r13-v4 (1.61%) and at
       sign-off (r13-v6-record: 1.32% / 1.60%); the VSS grid change that
       followed (runs/spares_r13.rst, section Drop). The ir needs routed
       wires, so the first placed database could not be read (r13-a's
       3_place).
   * - R13-2
     - A spare check that stops on any input off its ties or any loaded
       output would stop the later metal-only change that takes a spare,
       and would reject hold buffers that repair puts on a spare flop's
       chain link.
     - medium
     - The check reads a list of the spares in use (empty for release 1.3)
       and applies the tie, load and completeness rules to unused spares
       only; buffers on a chain link count as the link.
     - ``tests/spares/test_check_spares.py`` in ``make ci`` (30 cases: a
       moved spare, an untied input, a loaded output, a removed cell, a
       register beyond reach, a used spare listed and one not listed, a
       chain link through a buffer and more; a copy of the check without
       the tie rule fails 5 of them); the check on the routed DEF in CI
       and in ``make signoff``.
   * - R13-3
     - Release 1.2 left two overflowing edges and the plan kept its grid
       unchanged while every group adds tied inputs, clock sinks, chain
       links and scan_en loads, with no means named to meet the
       no-overflow target.
     - medium
     - No group on release 1.2's two overflowing gcells or their
       neighbours; each candidate judged at global route; the grid
       changed where release 1.3's congestion map put the cause (the M6
       pads of the stacks) and where its drop map did (the VSS stacks).
     - The trials of runs/spares_r13.rst (section Trials): 5 to 19 edges
       after the repair with release 1.2's grid, 1 to 4 with the
       reshaped stacks, 3 in the released layout (r13-v6), placed on the
       congestion map and listed.
   * - R13-4
     - OpenROAD refuses to connect or disconnect a pin of a dont_touch
       instance, so the first edit of the metal-only change after release
       1.3 would stop on a spare left dont_touch.
     - low
     - A change clears dont_touch on the spares that it takes into use
       before it rewires them and lists them in ``spares/in_use.txt``;
       the spare check confirms the rest unchanged.
     - The integration notes, section Release 1.3; the metal-only change
       after release 1.3 (not yet made).

Not checked by the review: equivalence with spare flops on the chains, the
tree builder's handling of the added sinks, hold at FF on the new chain
links, and CI time with a third flow. The sign-off run answered the first
three (run r13-v6-record: equiv and rtl pass with no entry for the spares;
the spare flops are clocked by the tree; hold passes at SS, +18.6 ps, and at
FF, +6.0 ps); CI's time is in the README.

Release 1.4: arming and long lines
----------------------------------

Release 1.4 mends three faults of the RTL: a packet that finishes in its
target's commit cycle did not arm the target again, a target armed only at
a start of frame of the input that carried its packet, so that values could
wait for ever, and a line longer than 5,120 pixels lost the TLAST of its
flush rows. The change (its rules in the interface specification, Commit
rules and Frames and lines, and the RTL patch) was reviewed against the
requirements after its first layout, with cases worked cycle by cycle in the
simulator and 340 random cases compared between the RTL and the model. Four
faults were found.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 34 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R14-1
     - A chain from s0 through stages 0 and 1 to m0, frames of one row of
       16 pixels at the minimum vertical blanking, packets for all three
       inside frame N: all arm at the start of frame N+1, but m0 commits at
       stage 1's start of frame N, which leaves stage 1 after the start of
       frame N+1 has entered, so m0 drops frame N. With deeper chains a
       frame runs with a mix of old and new values.
     - high
     - Release 1.5: each input counts its starts of frame, every frame
       carries its age through the stages, and a target commits only on a
       frame that started at or after the start of frame that armed its
       pending set; older frames still pass under the old values.
     - Closed in release 1.5. Release 1.5 segments of ``phase_switch``
       (one-row frames, two stages) and ``packet_slots`` (three stages),
       which fail on the release 1.4 RTL.
   * - R14-2
     - One frame with lines of 65,534, 65,535, 65,600 and 65,600 pixels: row
       0 gave 65,534 beats and then 64 one-beat rows with TLAST, because the
       column count held at 65,535 kept matching the row's last output
       column.
     - medium
     - The column count runs in 17 bits and holds at 65,538, past the last
       output column of any row; kept lengths hold at 65,535, so the output
       row of a longer line has 65,536 pixels.
     - Bench case ``long_lines``, segment of counted lines.
   * - R14-3
     - A stage 0 route with no source, carried on s1 while s0 carries
       frames: finishing in the commit cycle it parked the stage at once,
       one cycle later it waited for a start of frame on s1, for ever when
       s1 was idle.
     - medium
     - A target whose arm input trace reaches no input is armed at once;
       the input that carried a packet plays no part in arming.
     - Bench case ``phase_switch``, segment of a route with no input.
   * - R14-4
     - The reference model gave 65,537 beats for an own line of 65,537
       pixels whose completing line has 65,530, where the rule gives 65,536.
     - low
     - The model counts the own line as 65,536 pixels.
     - ``tests/test_model.py``; bench case ``long_lines``.

Checked and found sound by the review: the arm input trace against the
four steps of the Commit rules (joins, downstream stages, stage 0's join
bit, ignored join bits, loops, a stage that selects itself, codes with no
source), the re-arm in a commit cycle for stages and outputs with aborts,
equal lines of 2,560, 5,121, 8,192, 65,536 and 65,537 pixels, and the timing
of the new logic at 625 ps on the first layout (the trace register's input
path 20.6 ps of slack at SS in the flow's timer, 26.4 ps at sign-off). Not
checked: four-state and netlist simulation, equivalence, hold, configurations
other than four stages (a fifth stage adds a step to the trace), and the
timing of the two fixes, which the sign-off of release 1.4 judges.

Release 1.5: commit on the arming frame
---------------------------------------

Release 1.5 closes R14-1 and the remaining case of SR-4: behind a chain of
stages a target committed at the first start of frame from its source, which
could belong to a frame that entered the chain before its packets (frames of
few rows), and a packet that finished while its target was still armed
joined the armed values (an update sent early in every frame). The mend
gives every frame an age and every target queued pending sets (the interface
specification, Commit rules). The reference model was changed to the rule
first, and the RTL was compared with it on the bench after each change.
These faults were found while the mend was built.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 34 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R15-1
     - Stage 0 disabled in front of stage 1 while stage 1 gets a new kernel
       in every frame: stage 1 sees no frame, so with two sets it filled
       its queue, and the first frame after stage 0 was enabled again ran
       on the oldest set (model unit test, then the bench on the first
       RTL with queues).
     - high
     - A full queue replaces its newest set at the next arming, and a
       commit takes the newest set that the frame is new for, among the
       sets from the oldest on that have the same source; the sets before
       it are dropped.
     - Release 1.5 segment of ``enable_abort``, which fails on the RTL
       without that choice; ``tests/test_model.py``.
   * - R15-2
     - Two sets per stage and three per output are too few: a frame's start
       leaves a stage up to one frame period after it came in (frames of
       two rows with long horizontal blanking), so a target behind d stages
       can see d frames in flight.
     - medium
     - Three sets per stage and four per output.
     - Derivation in the interface specification, Commit rules; bench
       segments hold up to two and three sets.
   * - R15-3
     - The choice of the newest set, made in the commit cycle, put a set
       compare and a 238-bit multiplexer behind the frame ages: synthesis
       estimated the clock missed by 173 ps.
     - medium
     - The choice is made a cycle ahead from the frame that the source
       holds. It is cleared after a commit and leaves out a replaced set,
       the two cases in which the cycle ahead can differ.
     - The interface specification states both cases; the model makes the
       choice the same way.
   * - R15-4
     - A stage that waits to join stage k-1 could start an old frame of its
       own source in the cycle of the join.
     - low
     - A stage that waits to join starts no frame of its own.
     - Interface specification, Stitching.
   * - R15-5
     - With the sets in place, the commit reached the load enables of a
       stage's 217 coefficient, shift and offset registers through the
       newness compare, and the first layouts closed at -1.1 ps (r15-b)
       or stopped at -65 to -177 ps on the global routes.
     - medium
     - Those registers and the mode bit load in the cycle after the commit,
       from the slot of the committed set, with the load enable from a
       register; the stage's first use of them comes rows later. A target
       armed at once writes its shadow registers into a free slot in every
       cycle for that load, and a full queue does not replace the set that
       is chosen to commit next.
     - Every bench case (outputs unchanged); runs r15-f and r15-g in the
       run record.
   * - R15-6
     - The equivalence checker gave no verdict on r15-f's final netlist
       (INCONCLUSIVE, no relation between the registers): a stage's three
       sets were read with a two-bit index, whose fourth value the
       reference takes as unknown and the netlist as any value.
     - medium
     - The sets are read through four entries, the fourth a copy of the
       first, and the loop indexes are two bits wide.
     - Equivalence of r15-h's netlists (EQUIVALENT); every bench case.

Not covered by a bench case: a frame that arrives in the cycle after its
target's newest set was replaced (R15-3's second case), a join or split at
an old frame of stage k-1 (not reachable with four stages at the blanking
rules), and saturated ages (15 frames). The model's unit tests cover
saturated ages; the other two are covered by neither.

Release 1.6: sets that frames can use
-------------------------------------

Release 1.6 closes three cases in which release 1.5 filtered the first
frame after frames lost ahead of a target under different updates at the
targets of one chain, or under stale values. In each, the detailed commit
rules of release 1.5 gave the outcome that the first paragraph of Commit
rules and the requirement forbid. The mend keeps only the sets that a frame
on its way can still use, lets a commit at an input's start of frame take
the set armed in that cycle, and sizes the sets by NUM_STAGES (the
interface specification, Commit rules). The model was changed to the rule,
and the RTL was compared with it on the bench after each change.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 34 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R16-1
     - A busy stage moved to another input: stage 0 committed its waiting
       set at the next start of frame and armed the set of the frame's own
       packets behind it in the same cycle, so the frame passed stage 0
       under the older update and stage 1 under the newer one.
     - high
     - A start of frame at an input belongs to the set that the target
       arms in that cycle, and a commit there takes that set and drops the
       older ones.
     - Release 1.6 segment ``busy_move`` of ``phase_switch``.
   * - R16-2
     - A pair behind a lost frame: the upstream stage took the newest set
       that the frame was new for, while the joined stage committed its
       oldest set alone, so the two stages of the pair ran different
       updates.
     - high
     - A set that no frame held by a stage ahead maps to is dropped, so
       the oldest set is the one that the next frame maps to, at every
       target alike, and the choice among sets goes.
     - Release 1.6 segment ``pair_lost_frame`` of ``join_split``.
   * - R16-3
     - A target behind a disabled stage with an update in every frame
       filled its queue with sets for frames that never came, so the arm
       request stayed set and later packets merged into one set, and a
       frame ran under stale values.
     - high
     - The same drop, and NUM_STAGES sets per stage and NUM_STAGES + 1 per
       output, the most that frames on their way can use.
     - Release 1.6 segment ``stale_sets`` of ``enable_abort``.
   * - R16-4
     - With the drop in place, the slot of a new set was chosen from the
       sets that held frames map to, and that choice reached the write
       enables of the 238-bit slots: synthesis found the clock out of
       reach (-342 ps) and gave up the adder trees' speed.
     - medium
     - An arming writes the first free slot, else the newest set's, which
       has no frame whenever every slot is taken (Pending sets in the
       specification), so the write enables come from registers.
     - Every bench case; runs r16-a to r16-c in the run record.
   * - R16-5
     - The commit of a joining stage, which waits for the stage below to
       start a frame, reached the slot order and the active route through
       a new choice of set and source: synthesis estimated the clock
       missed by 125 to 140 ps (runs r16-d and r16-e).
     - medium
     - The join is worked out for both sources of the stage below, and the
       commit chooses between them and between the kept and the reduced
       sets last.
     - Every bench case; run r16-f (77 ps at synthesis, closed by the
       flow) in the run record.

Release 1.7: the set that a frame maps to
-----------------------------------------

Release 1.7 closes a case in which release 1.6 passed a frame under a set
armed before a newer one that the frame was also new for. The detailed
rules of release 1.6 (leading stages per target, a drop by age alone and a
commit of the oldest set at any frame new for it) gave the outcome that the
first paragraph of Commit rules, the rule that a frame maps to the newest
set that it is new for, and the requirement forbid. The mend judges every
frame by the set that it maps to, at commits, at the active values and in
the drop (the interface specification, Commit rules). The model was changed
to the rule, and the RTL was compared with it on the bench after each
change.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 34 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R17-1
     - m0 with a set A on s1, armed while m0 was busy, and a newer set B on
       stage 1, armed at s0 frame K: frame G, an s0 frame held by stage 1
       that started between the two armings, kept A by its age, although
       A's route never brings it. The s1 frame F, which started after K,
       then committed A at m0 and passed, where it maps to B and must be
       dropped.
     - high
     - A target commits its oldest set only at a start of frame that maps
       to it (new for it and for no newer set), and a held frame keeps its
       set only where the set's route, an older set's route or the active
       route reaches the stage that holds it.
     - Release 1.7 segment ``superseded_set`` of ``phase_switch``.
   * - R17-2
     - Found while mending R17-1: with the keeping rule alone, a frame on
       its way that maps to a dropped set could still pass under the active
       values, which were armed before that set, or commit an older set.
     - high
     - The active values keep the ages of their set, and a frame that
       started before them is not taken under them. The active route and
       the routes of older sets keep a set for the frames they bring.
     - Model self-checks ``NewestSet``; the bench segments listed in the
       test plan, section Release 1.7.
   * - R17-3
     - Found while mending R17-1: the downstream stage of a pair takes its
       frames from the upstream stage's start, so a frame that maps to a
       newer set of the downstream stage than its oldest would still run
       through the pair under the downstream stage's old values.
     - medium
     - The downstream stage refuses such a frame, and a frame that started
       before its active values, at each source of the upstream stage,
       which then neither starts nor commits at it.
     - See the test plan, section Release 1.7.
   * - R17-4
     - The first layout (run r17-a) of the mended RTL: synthesis estimated
       the commit paths 116 to 155 ps short of the clock at its default
       effort, relaxed the whole clock and left the MAC arrays failing
       after the clock tree (-57.6 ps). The new compares had been put in
       front of the commit chain (the ages of the active values and of the
       next set muxed from the slots, the refusal through the upstream
       stage's select).
     - medium
     - The ages of the oldest and the next set are registered, the active
       ages are loaded a cycle after the commit and compared before the
       load is chosen, the refusal is given per source and folded into the
       start terms, the next set is found from pairs of earlier sets, and
       release 1.7 is synthesized at high effort (41 ps short in run r17-e,
       against release 1.6's 80 ps at the default).
     - Every bench case; runs r17-a to r17-e in the run record.
