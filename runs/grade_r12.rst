Release 1.2: the 625 ps grade
=============================

Release 1.2 is release 1.1 (magnitude mode) laid out anew from synthesis at
core_clk 625 ps (1.6 GHz), in the released outline, with the released pins
and M9 supply straps. Its sources are the frozen RTL with the patches of
``eco/`` and of ``grade/patches`` (none so far). Its flow is the released
one with the scripts of ``grade/flow`` put over it, its constraints are
``constraints/stencil_array_r12.func.sdc`` (the functional clock at 625 ps,
every budget in ps as released) and its build folder is
``build/stencil_array_r12``. Nothing that releases 1.0 and 1.1 read was
changed, and ``make signoff`` checks their rebuilt final layouts against
the digests of flow-r1 and eco-r1 before it signs either off or compares
the grade with release 1.1.

All runs below use 8 threads. Slack is the flow's own reading (SS setup, FF
hold) unless sign-off is named. Overflow counts the gcell edges over the
derated (25 %) global-route capacity, first after global routing and then
after the repair on the global routes.

Baseline (r12-base)
-------------------

The 1.1 RTL, unchanged, was synthesized whole at 625 ps and laid out by the
released flow, with die and notch typed in from the released figures
(commit 76fb393 before the pin table). Synthesis gave 75,831 cells (release
1.1 at 680 ps: 74,275) and estimated a 25 ps miss. The starting utilization
is 62.6 % (cells at their scan twins' area and macros over the L of
55,416.1 um2).

.. list-table:: Baseline by stage (flow timer)
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - TNS (ps)
     - Failing ends
     - Hold (ps)
   * - placed (ideal clocks, after setup repair)
     - +28.1
     - 0
     - 0
     - -2.0 (repaired later)
   * - clock tree
     - +7.4
     - 0
     - 0
     - +3.6
   * - global route
     - +12.6
     - 0
     - 0
     - +7.4
   * - final
     - +13.4
     - 0
     - 0
     - +7.5

The 35 ps miss that the plan expected from release 1.1's +19.9 ps did not
appear. Synthesis at 625 ps built faster multipliers and adders, and the
repair at placement, clock tree and global route closed the rest. Sign-off
timed the baseline final database at +20.2 ps setup (SS) and +7.3 ps hold
(FF), every slack item passing (run signoff-r12-base, 36 of 36 items).

The classes of setup ends within 35 ps of the worst, from
``reports/*_classes.rpt`` (edge of the pipeline table in doc/spec.rst,
section Pipeline; p marks the stitched pair's edges):

.. list-table:: Baseline classes at placement and after the routed repair
   :header-rows: 1

   * - Start
     - End
     - Edge
     - Placed worst (ps), ends
     - Routed worst (ps), ends
   * - coefficient register
     - partial products
     - 3
     - +28.1, 136
     - +13.4, 293
   * - partial products
     - product register
     - 4
     - beyond 35 ps
     - +15.5, 131
   * - level 2 sums
     - stage sum
     - 7
     - beyond 35 ps
     - +21.6, 13
   * - product register
     - level 1 sums
     - 5
     - +39.8, 41
     - +23.3, 152
   * - level 1 sums
     - level 2 sums
     - 6
     - +44.9, 9
     - +24.1, 25
   * - stage sum
     - merge register
     - 9p
     - beyond 35 ps
     - +27.9, 2
   * - shift register, stage sum
     - stage output register (post-processing)
     - 8
     - +35.9 (from the sum select), 20
     - +28.4, 15 and +28.9, 13
   * - window register
     - partial products
     - 3
     - +43.2, 5
     - +30.6, 6
   * - stage control (word, stitch valid)
     - stage control, SRAM inputs
     - none
     - +55.1 and later
     - +27.5 to +31.4

The SRAM read (macro output to the window registers) is not among the
classes. An SRAM input (the write enable behind ``stitch_valid_q``) is, at
+28.6 ps, with three ends.

Sign-off of the baseline failed ``frozen`` on pins and pin order: 80 output
pins stood elsewhere on the east edge, because the released pin placer puts
pins by the cells they connect to, and the grade's cells moved. The drop was
1.48 % on VDD and 1.80 % on VSS at 99.5 mW.

Pins and outline
----------------

``scripts/released_layout.py`` writes the die corners and every signal pin
(layer, centre, size and whether the pin placer placed it) of the release
1.1 final DEF into ``grade/flow/released_layout.tcl``, which the grade's
outline and pin scripts read. ``make grade-released`` writes the table
again from the rebuilt release 1.1 layout and fails on any difference, so
the grade's outline and pins cannot drift from the released ones. The first
floorplan with the table had every pin in place but three more M9 pieces
at the west edge: pins fixed by ``place_pin`` keep the grid generator's
stacks off them, and it cut the strap there. The pins that the released
placer placed now get back that status, and the M9 shapes of the floorplan
equal those of release 1.1.

Global-route overflow
---------------------

The overflowing gcells of the baseline and of the later runs hold mostly the
MAC arrays' nets (product, partial-product, window and coefficient
registers) at the foot of stage 3's first channel near the south edge and
in stage 1's channel, and the decoder's shadow registers with the stitch
and merge sums in the band under stage 1. Each is one track over its
derated capacity, and the router reports free tracks at all of them.

.. list-table:: Attempts at the overflow
   :header-rows: 1

   * - Run
     - Change (from the run above it, unless named)
     - Overflow
     - Setup after global route (ps)
     - Kept
   * - r12-base
     - 1.1 RTL at 625 ps, released flow
     - 15 / 13
     - +12.6
     - (baseline)
   * - r12-a1
     - pin table; the router given all 50 of its rounds
     - 24 / 16
     - +9.8
     - pin table only. The router stopped after six rounds with or
       without the option, so the rounds changed nothing, and the
       rise came from the moved pins
   * - r12-a3
     - a1 with one free site each side of the Booth selects (AO32x1) and
       full adders (FAx1)
     - 50 / 50
     - +7.5
     - no. The spread cells filled the bands
   * - r12-a2
     - a1 with the SRAM grid's M5 to M8 stacks at one in 16 M8 straps
       (8.64 um) instead of one in 8, opening M6 over the SRAMs
     - 22 / 12
     - +7.5 (routed +11.6)
     - yes, best figure
   * - r12-a4
     - a1 with routability-driven global placement
     - 34 / 22
     - +15.6 (routed)
     - no. It repeats release 1.0's flow-x7 (62 edges), which was known
   * - r12-a5
     - a2 with the adder tree's foot at the top of the band instead of the
       south edge
     - 32 / 33
     - +13.0 (routed)
     - no. Placed setup rose to +42.2 ps, but the clock tree lost it and
       the channels filled
   * - r12-c2
     - pin table and SRAM stacks at one in 16 (a2 without the router
       option), the grade's final configuration (commit de501b6)
     - 22 / 12
     - +11.6 (final)
     - final DEF byte for byte that of r12-c1, the same configuration

Three different attempts (a2 the SRAM grid, a3 the cells' spacing, a5 the
slice sites) did not reach zero, and a4 repeated a known one. The best is
12 edges after repair (r12-c2), against 10 in release 1.0. The global-route
overflow target of release 1.2 stays missed, and detailed routing was
started with those edges: the router ends with 0 violations. A change of the
stage 3 floorplan (the SRAM sandwich next to stage 2's east column, whose
band all east-bound routes share) was not tried.

.. image:: congestion_r12-base.png
   :alt: Overflowing gcell edges of r12-base after the repair at global route

.. image:: congestion_r12-c2.png
   :alt: Overflowing gcell edges of r12-c2 after the repair at global route

Functional-mode checks at 625 ps
--------------------------------

The grade's final stage times every clock-gate enable (20 ends) and every
scan output (12 ports) in functional mode, with scan_en held at 0, and
stops on a negative or untimed end. On r12-c2 the enables have +55.2 ps
setup (SS) and +138.5 ps hold (FF), the scan outputs +50.5 ps and +20.5 ps.
With a 700 ps output delay put on ``scan_out[3]`` in a copy of the session
the check failed (-583.1 ps), as it must.

Area budget
-----------

The project's floorplan check allows 62 +/- 2 % over the L at placement and
four points more at the final stage (cells and macros, taps left out). The
grade placed at 63.1 % and ended at 63.8 % (12,873.7 um2 of cells, 11.8 %
SLVT), which leaves 0.9 point (about 500 um2) at placement and 4.2 points
(about 2,330 um2) at the end. No upsizing pass was added. The released
repair uses LVT cells first and SLVT only for what is left, which sizes up
before it swaps to SLVT, the other way round from the grade's plan. The
grade met 625 ps with that order, so it was kept.

Sign-off of the de501b6 configuration
-------------------------------------

``signoff run signoff/stencil_array_r12.toml -D run=r12_c1 -j 2`` on the
final database of r12-c1 (the same DEF as r12-c2 and the clean rebuild
below) passed every check it reached before it was stopped to free the
machine for CI: lock, design, bench (15 of 15), coverage, gatesim (24 of
24), size, structure, crossings, equiv, rtl, frozen (ports, pins, pin order,
outline and the M9 layer, 0 changes), placement, macros, grid, routing,
power, ir, lvs, corners, parasitics, slack (36 of 36), clocks, electrical,
sdc, constrained and exceptions. Mutants and DRC did not run there; they run
in the clean rebuild's sign-off.

::

   func  SS  setup +17.3 ps   hold +20.9 ps
   func  FF             hold  +7.0 ps
   shift SS  setup +4,796 ps
   VDD.log: Percentage drop  : 1.74 %
   VSS.log: Percentage drop  : 1.83 %

The grade's goal on the worse rail (at most 1.83 %) holds, but VDD rose
from the baseline's 1.48 % to 1.74 %, over release 1.1's 1.59 %, so
``scripts/check_rail_drop.py`` fails on VDD. The worst VDD point is at
(215.5, 73.7) um, a clock-tree buffer (``clkbuf_4_1__f__017403_``) at the
east end of a row in stage 2's channel, 3.7 um short of the SRAM column.
The VDD strap over the halo at x 217.96 um has no row below it, so the rail
end is fed from the strap at 210.76 um alone, and the buffer's current
drops along it. The baseline had no such buffer there. This layout was
later changed for it: see Rail-end feeds below, which bring VDD to 1.11 %
and VSS to 1.62 %.

DRC was run on two more draws of windows of the final GDS with
``--seed 2`` and ``--seed 3`` (each with its own output folder, run
r12-drc-seed2 and r12-drc-seed3). Seed 2 passed 3 of 3 items, 108,514 markers
in the 18 rules that stock blocks break too and none in any other.

Clean rebuild of the three releases (flow-r3)
---------------------------------------------

A clean checkout of commit de501b6 with an empty build folder ran
``make signoff GRADE_SIGNOFF_FLAGS=--record`` on 8 threads from 02:01.

- Release 1.0: the final DEF passed its digest check (byte for byte
  flow-r1's), and ``signoff run --release`` printed SIGNOFF PASS, 29 checks
  (run signoff-r3-release). The own checks passed: floorplan, slices,
  scan shift through 12 chains, four-state reset_traffic, 65 of 65 random
  starts.
- To save time, a second make in the same checkout built the grade's flow,
  its equivalence and the release 1.1 ECO while the 1.0 sign-off ran
  (``make grade-final grade-equivalence eco-final``, 7 minutes); make
  signoff then found them up to date. The ECO's final DEF passed its digest
  check (eco-r1's), and the equivalence checker proved it EQUIVALENT to the
  patched RTL within make signoff. The grade's final DEF is bce78e69..., the
  same as r12-c1 and r12-c2, and the equivalence checker proved its netlist
  EQUIVALENT to the grade's RTL.
- Release 1.1's sign-off run (``--release``) passed frozen, lvs, bench,
  electrical, parasitics, slack, corners, rtl, exceptions, constrained,
  clocks, sdc, routing, macros, power, ir, gatesim and mutants, and was then
  stopped by the kernel for want of memory (``Killed``), while CI, the
  grade's sign-off and a DRC draw ran beside it. make signoff ended there.
  Its DRC (``--only drc``, 3 of 3 passed) and ``make eco-checks`` were
  then run on their own in the same checkout; the own checks passed (except
  list equal to the run's 1,494 removals, floorplan, slices, scan shift,
  reset_traffic, 65 of 65). Its goals and record were not judged in this
  run.
- The grade's sign-off (``--record``, the command that make signoff uses)
  and ``make grade-released`` and ``make grade-checks`` were run by hand in
  the same checkout. The sign-off printed SIGNOFF PASS with 29 checks (run
  signoff-r12-r3: mutants 29 of 30 and 20 of 20, coverage 100 % lines and
  99.6 % branches, DRC 3 of 3 with no judged marker, goals 4 of 4, power
  98.6 mW, the timing and drops of signoff-r12-c1) and wrote the grade's 18
  figures into ``runs/signoff.csv``; ``scripts/check_rail_drop.py`` on it
  fails on VDD (1.74 % against 1.59 %) and passes VSS (1.83 %). The release
  bars were not run on the grade. The pin and outline table equals the one written from
  the rebuilt release 1.1 layout, and every own check passed: floorplan
  (utilization 63.8 %, SLVT 11.8 %), slices 0 of 8,264 moved, scan shift
  through 12 chains of 1,279 to 1,280 flops, four-state reset_traffic on
  the final netlist, 65 of 65 random starts.

``make views views-check RELEASE=1.2`` in the same checkout wrote the
grade's views from the functional constraints at 625 ps and passed: the
abstract has its 107 signal pins and no fault, the four planted faults were
caught, the delivered constraints agree with the project's within 0.02 ps,
and the models with the flat block within 0.6 ps (SS) and 0.4 ps (FF). The
tree's mean arrival is 343.2 ps at SS and 202.4 ps at FF.

CI (``.ci/run`` with an empty home, on a clean clone of commit 6f54eca)
passed in 30.3 minutes while the machine also ran the rebuild's sign-off
runs: the function checks of the three configurations, release 1.0 through
the repair after detailed routing with its routed, final and release 1.1
digests, the grade through the same stages beside it (``make -j 2``), the
early, layout and slack checks, slices, scan shift and both equivalence
proofs. Release 1.1's digest in CI costs the 1.0 final stage and the ECO,
about 8 minutes of the release branch.

Rail-end feeds (drop per rail)
------------------------------

Cause. A rail takes its current from the M2 to M9 stacks under the M9
straps of its net, 7.2 um apart. Beside an SRAM the M9 strap beyond the row
end stands over the halo, with no rail below it, so the end of the rail
hangs from the last stack of its net, up to 6.4 um away. On the sign-off
voltage maps of r12-c1 every VDD point over 1.59 % and every VSS point over
1.75 % lies on such an end: VDD 1.74 % at stage 2's channel east end
(x 215.5 um, a clock-tree buffer), 1.61 % at stage 3's first channel west
end (x 256.1 um, a clock-tree buffer) and 1.60 % at stage 1's channel west
end (x 104.2 um, a clock-tree buffer); VSS 1.83 % at stage 0's channel east
end (x 63.3 um, a line-buffer register). A script run on the floorplan
listed, per net, how far each rail runs past its last stack: 19 ends of
row pieces lay more than 2 um out, the channel ends beside the SRAM columns
and the port strips.

.. list-table:: Attempts at the drop (sign-off ir, run with ``--only ir`` on each build)
   :header-rows: 1

   * - Run
     - Change (from r12-c2)
     - VDD / VSS drop
     - Overflow
     - Final setup / hold (flow)
     - Kept
   * - r12-c2
     - (de501b6)
     - 1.74 % / 1.83 % (run ir-c2, the same as signoff-r12-c1)
     - 22 / 12
     - +11.6 / +7.4 ps
     - (reference)
   * - r12-v1
     - an M7 strap (0.16 um) of the net just inside each such row end,
       stacked down to every rail of its net and up to every M8 strap of
       its net, cut back to the rows it crosses
     - 1.10 % / 1.63 %
     - 26 / 19
     - +10.5 / +6.3 ps
     - no. Power straps on M7 break the layer rule of the requirements (M1
       to M7 for signal, M8 and M9 for power): the project's floorplan check
       failed on the final DEF ("straps outside an SRAM on M7")
   * - r12-v3
     - at each such row end, on every rail of the net, a copy of the M2 to
       M8 part of a stack that pdngen drew under an M9 strap, with an M8
       piece from its top into the net's M8 strap beside the rail; the M9
       strap over the halo feeds that M8 strap (16 feed columns, 4,309
       stacks; 5 row ends left without one, 2.4 um or less out, or under
       an SRAM column)
     - 1.11 % / 1.62 %
     - 18 / 13
     - +8.0 / +6.6 ps
     - no (commit 615db57). A DRC draw with ``--seed 2`` failed 6 rules
       at the feeds, below
   * - r12-v4
     - r12-v3 with the copy taking vias from M2 upward only, and the M8
       piece at the width and near edge of the top cut's enclosure
       (0.054 um) instead of 0.4 um wide
     - 1.17 % / 1.68 % (flow-r4's sign-off)
     - 23 / 19
     - +16.8 / +6.7 ps
     - no (commit ba363e0). The sign-off DRC of the clean rebuild flow-r4
       failed M8.S.5 at the feeds, below
   * - r12-v5
     - r12-v4 with no new M8 shape: the stack's M7 landing runs on 0.2 um
       from the rail to the middle of the net's M8 strap, and the M7 to M8
       cut stands on the strap, where pdngen puts such cuts
     - 1.23 % / 2.02 % (signoff-r12-r6-release of the clean rebuild
       flow-r6)
     - 12 / 10
     - +13.4 / +5.3 ps
     - no (commit 4ef7864). VSS over the limit at a row end that the feed
       script left unfed, below (flow-r6)
   * - r12-v6
     - r12-v5 with a feed stack left out only where it would stand within
       1 um of an SRAM, so the rails below stage 3's first SRAM get a VSS
       feed column (x 240.59 um; 17 columns, 4,336 stacks)
     - 1.21 % / 1.58 % (signoff-r12-r8-release of the clean rebuild
       flow-r8)
     - 22 / 12
     - +12.0 / +7.8 ps
     - yes (commit 076365f)

On r12-v3 the worst points no longer sit at row ends: VDD 1.11 % in stage
2's channel at (193.0, 91.0) um and VSS 1.62 % in the south band at (40.4,
9.2) um. The floorplan check passes on its final DEF (supply on M1, M2, M8
and M9, SRAM straps on M5; utilization 64.0 %, SLVT 9.2 %). Sign-off items
run on r12-v3 alone (``--only lvs,routing,grid,frozen,slack``, run chk-v3):
frozen 5 of 5 (M9, outline and pins unchanged), grid 7 of 7, LVS 7 of 7,
routing 6 of 6 (0 router violations), slack 36 of 36 with setup +13.1 ps
(SS) and hold +6.7 ps (FF). Its sign-off with ``--record`` passed every
check it reached (lock to gatesim, 23 groups, ir among them) and was stopped
when the DRC draw below failed.

The DRC draw with ``--seed 2`` on r12-v3's GDS (run r12-v3-drc2) failed
M8.S.1 (2,051 markers) and M8.S.5 (1,027) at the feed columns, and V1.S.1,
V1.S.3, V1.M1.EN.1 and V1.M2.EN.2 (59,846 markers in all) near the VSS
feeds. Two faults of the feed script: the VSS template stack stood within
0.5 um of the middle of its rail, so the rail's own 36 um M1 to M2 cut
array was copied with it to each VSS feed (3,838 VSS cut arrays against
1,758 in r12-c2), and the 0.4 um wide M8 piece stood 35 nm from the other
net's M8 strap where the rules ask 40 nm (80 nm for a piece of its width).
r12-v4 copies vias from M2 upward and no shape wider than the stack, and
its M8 piece is as wide as the top cut's enclosure and no nearer the other
strap than that enclosure is (59 nm); it has 1,758 VSS M1 to M2 cut arrays,
as r12-c2. The overflow moved from 13 to 19 edges after repair with the
placement. One overflowing gcell (x 103.2 to 103.7 um, in the south band)
ends 0.1 um short of the VSS feed at the west end of stage 1's channel; the
others lie 2.5 um or more from any feed, most of them where r12-c2's did
(stage 1's channel at x 122.6 um and the band under stage 3's first channel
at x 266 to 274 um). Every overflowing edge is one track over, as before.

.. image:: congestion_r12-v4.png
   :alt: Overflowing gcell edges of r12-v4 after the repair at global route

Overflow attempt r12-v2
-----------------------

With the feeds of r12-v1, the band under each of stage 3's two channels
(below the notch) was held to 50 % density at placement, as the bands under
the SRAM columns are, since five of r12-c2's twelve overflowing edges lay
in the band under stage 3's first channel. The global routes overflowed on
33 edges, 29 after repair (against 26 / 19 of r12-v1), now at the west end
of that band (x 257 to 260 um) and under the SRAM pair (x 289 to 296 um),
with setup +10.0 ps after global route. Not kept. The change of stage 3's
floorplan (moving its SRAM sandwich) was still not tried, so the overflow
stays missed, now at 13 edges after repair, each one track over (r12-v3),
and detailed routing ends with 0 violations.


Where the remaining overflow lies
---------------------------------

The ten overflowing gcells that r12-v5 leaves after the repair were read
from its congestion report (``5_route_congestion_repaired.rpt`` of the
clean rebuild flow-r6, whose final DEF is r12-v5's) against the M9 straps
of the supply grid, read from the same database. Each M9 strap has under
it an M2 to M9 stack at every rail of its net, every 0.54 um (cuts V3 to
V8, with M4 and M6 landings and an M6 fill pad in the DEF), and the
landings on M4 and M6, horizontal signal layers, take horizontal tracks
in the gcell column that holds the strap's stacks (the ten gcells report
capacities of 11 to 18 tracks). Every one of the ten
gcells lies on such a column or within 0.85 um west of its centre: seven
beside the VSS straps at x 266.9, 274.1, 115.7 and 108.5 um and three
beside the VDD straps at x 268.4, 261.2 and 117.2 um, in the band under
stage 3's first channel (seven) and in stage 1's channel (three). Release
1.0's ten edges, read the same way from flow-r6's 1.0 build, all lie on or
within 0.6 um west of a column too (x 295.7, 297.2, 108.5, 110.0 and
117.2 um). ``scripts/overflow_columns.py`` makes both readings from the
congestion report and the final DEF: 10 of 10 gcells within 0.9 um west
and 0.3 um east of one of the 102 strap centres, in each release, where
those windows cover 33.6 % of the width, so twenty of twenty there is not
chance (it fails on a report entry without a bounding box and on a DEF
without M9 stripes, both tried). What limits
the overflow is the horizontal capacity that the strap stacks take where
the placement's demand peaks, not the density or the slice sites that the
earlier attempts changed. The fix that the cause points to, fewer stacks
per strap column (each rail fed at every other strap of its net, staggered),
lengthens every rail's run between stacks from 7.2 um to 14.4 um and so
raises the drop that the feeds above brought down to the limit; it was
not tried, and the overflow target stays missed: 10 edges in r12-v5, 12
in r12-v6, the configuration kept (below).

Clean rebuild of the three releases (flow-r4)
---------------------------------------------

A clean clone of commit ba363e0 with an empty build folder ran
``make -j 3 signoff`` on 8 threads from 08:26 (all three sign-off runs
with the release bars, ``--release``). The grade's final DEF is
93755903..., the same as r12-v4's.

- Release 1.0: its final DEF passed the digest check (flow-r1's, byte for
  byte). Its sign-off run was stopped by the kernel for want of memory at
  08:48, after the groups up to grid had passed, while two more sign-off
  runs on r12-v4 (a DRC draw and an ir run, started by hand to check the
  feeds) shared the machine with the three of make; they were stopped at
  08:51. ``make signoff-1.0`` was then run again in the same checkout from
  09:40, alone beside the two other sign-off runs. That run was ended,
  unfinished, when the machine was restarted, so release 1.0 has no
  finished sign-off in flow-r4.
- Release 1.1: the ECO's final DEF passed its digest check (eco-r1's), the
  equivalence checker proved it EQUIVALENT to the patched RTL, and
  ``signoff run --release`` printed SIGNOFF PASS with 30 checks (run
  signoff-eco-r4-release: goals 7 of 7, record 20 of 20). Its own checks
  passed in the same make: the removed-cell list (1,494 cells), floorplan,
  slices, scan shift through 12 chains, four-state reset_traffic, and 65 of
  65 random starts.
- Release 1.2: the pin and outline table equals the one written from the
  rebuilt 1.1 layout, the equivalence checker proved the grade's final
  netlist EQUIVALENT to its RTL, and ``signoff run --release`` (run
  signoff-r12-r4-release) passed 29 checks and failed one: DRC, M8.S.5
  with 1,239 markers at the feed columns in the default draw of windows.
  Its figures: setup +23.3 ps (SS), hold +22.5 ps (SS) and +6.8 ps (FF),
  shift +4,811 ps, drop 1.17 % on VDD and 1.68 % on VSS, power 98.8 mW,
  goals 4 of 4, record 20 of 20 against the rows of signoff-r12-r3, mutants
  96.7 % and 100 %. make stopped there, so the grade's own checks and the
  per-rail check did not run in flow-r4.
- ``make views views-check RELEASE=1.2`` in the same checkout passed on
  this layout (107 pins, 0 faults, 4 planted faults caught, constraints
  within 0.11 ps, models within 1.0 ps at SS and 0.6 ps at FF).

The M8.S.5 markers lie between the bottom edge of each feed's M8 piece
and the other net's M8 strap, 59 nm apart, where the deck asks 80 nm for a
shape of that size. r12-v5 (commit 4ef7864) leaves M8 as pdngen draws it:
the stack's M7 landing, vertical as M7 runs, goes on from the rail to the
middle of the net's M8 strap, and the M7 to M8 cut stands on the strap.

Clean rebuilds of r12-v5 (flow-r5)
----------------------------------

A clean clone of commit 4ef7864 with an empty build folder ran
``make -j 3 signoff`` on 8 threads from 10:46. The 1.0 and 1.1 final DEFs
passed their digest checks and the three flows were rebuilt in about ten
minutes, and the three sign-off runs then started side by side. At about
11:00 the kernel's out-of-memory killer stopped the grade's sign-off (its
main process held about 8.6 GB, with the two others and their timer
sessions beside it), after it had passed its crossings, grid, equiv and
coverage groups. The run was stopped. Commit 5a33988 lets at most two
sign-off runs share the machine under ``make signoff``: release 1.0's waits
for the grade's, which runs beside release 1.1's. A clean clone of 5a33988
started again at 11:11 and was ended, unfinished, when the machine was
restarted at about 11:35; none of its results were kept.

Clean rebuild of the three releases (flow-r6)
---------------------------------------------

A clean clone of commit 5a33988 with an empty build folder ran
``make -j 3 signoff`` on 8 threads from 13:54, all three sign-off runs with
the release bars. The three flows were rebuilt by 14:02. The grade's final
DEF is d3176c59..., the same as r12-v5's, so r12-v5's own figures (the
clock-gate and scan-output check, the views) are flow-r6's too. The
equivalence checker proved the grade's final netlist EQUIVALENT to its RTL
and the ECO's final netlist EQUIVALENT to the patched RTL, and release
1.1's final DEF passed its digest check. The sign-off runs of the grade and
of release 1.1 started at 14:02; release 1.0's waits for the grade's.

- Release 1.1: ``signoff run --release`` printed SIGNOFF PASS with 30
  checks (run signoff-eco-r6-release: goals 7 of 7, record 20 of 20, DRC
  on 141 windows, drop 1.59 % / 1.83 %), and its own checks passed in the
  same make: the removed-cell list (1,494 cells), floorplan (63.4 %, SLVT
  9.6 %), slices (0 of 8,264 moved), scan shift through 12 chains,
  four-state reset_traffic and 65 of 65 random starts.
- Release 1.2: ``signoff run --release`` (run signoff-r12-r6-release)
  passed 29 checks and failed one, goals: ``ir_drop_pct`` 2.016 % against
  at most 1.83 %. The drop is VSS's, 14.1 mV at a clock-tree buffer
  (clkbuf_4_1__f__017403_ at (239.49, 12.42) um); VDD drops 1.23 %. Its
  other figures: setup +19.2 ps (SS), hold +20.4 ps (SS) and +5.5 ps (FF),
  shift +4,809 ps, power 98.3 mW, DRC passed (141 windows, 115,277 markers
  in the 19 rules that stock blocks break too and none in any other), LVS
  passed, routing 0 violations, frozen 5 of 5, equiv 6 of 6, rtl 7 of 7
  (312 of 48,338 points on random cycles), coverage 100 % / 99.6 %, mutants
  96.7 % and 100 %, record 20 of 20. make stopped at that failure, so the
  grade's own checks and release 1.0's sign-off did not run in flow-r6.

Cause of the VSS miss. The worst point lies at the west end of row 46,
whose rails start at x 238.90 um, beside stage 2's last SRAM (x 219.15 to
235.87 um, from y 12.48 um), and run below stage 3's first SRAM (x 235.87
to 252.59 um, from y 15.36 um). The VSS strap at x 238.1 um stands west of
the row end, over the halo, so the rail hangs 6.4 um from the stack at
x 245.3 um. The floorplan log of r12-v5 lists that end (VSS 238.896) among
the five left without a feed: the feed script refused every column whose
x fell within an SRAM's width (1 um more each side) anywhere in the die,
and x 240.6 um lies within the width of stage 3's first SRAM, although the
rails that the column feeds lie below it. r12-v4 had the same end unfed
and dropped 1.68 % on VSS; r12-v5's clock tree put a buffer at that end.
r12-v6 (commit 076365f) leaves a feed stack out only where the stack
itself would stand within 1 um of an SRAM, in x and y.

r12-v6 and the clean rebuilds of commit 076365f (flow-r7, flow-r8)
-------------------------------------------------------------------

r12-v6 was built first in a worktree of 076365f from copies of flow-r6's
1.0 and 1.1 builds. The floorplan log lists 17 feed columns, VSS 240.592
among them, and 4 row ends without one (the three east ends of VSS at the
die edge, 2.4 um or less out, and VDD 179.658, left without one in
r12-v5 too and not examined further), and 4,336 stacks, none left out near an SRAM. The global
routes overflow on 22 edges, 12 after the repair (r12-v5: 12 / 10); 11 of
the 12 lie within the windows of ``scripts/overflow_columns.py`` at the
strap columns and the twelfth 0.34 um east of one. The final stage reads
setup +12.0 ps and hold +7.8 ps, 83,635 cells of 13,020.6 um2, 8.2 %
SLVT, utilization 64.5 %; clock-gate enables +30.3 ps setup and +133.2 ps
hold, scan outputs +46.9 ps and +20.2 ps; port registers within 10.3 ps
(SS) and 6.6 ps (FF) of the tree's mean arrival of 339.0 ps and 199.3 ps.
``make views views-check RELEASE=1.2`` passed on it: 107 pins, 0 faults,
4 planted faults caught, constraints within 0.07 ps, models within 0.8 ps
at SS and FF.

.. image:: congestion_r12-v6.png
   :alt: Overflowing gcell edges of r12-v6 (flow-r8) after the repair at global route

flow-r7, a clean clone of 076365f, ran ``make -j 3 signoff`` from 15:13.
Its grade's final DEF is 5675bccf..., the same as r12-v6's. While the
views above were built beside its two sign-off runs, the kernel's
out-of-memory killer stopped release 1.1's sign-off (12 GB) at about
15:55, so flow-r7 cannot stand as the clean run. Its grade sign-off had
read the drop as VDD 1.21 % and VSS 1.58 % (its ir logs) when it was
stopped. flow-r8, another clean clone of 076365f,
started at 15:58 with nothing else run beside it.

flow-r8 ran with nothing beside it until its first two sign-off runs had
ended; CI and a DRC draw then ran beside release 1.0's sign-off.

- Release 1.2: the 1.1 digest check and the pin and outline table passed,
  the equivalence checker proved the grade's final netlist EQUIVALENT to
  its RTL, and ``signoff run --release`` printed SIGNOFF PASS with 30
  checks (run signoff-r12-r8-release): setup +18.3 ps (SS), hold +21.9 ps
  (SS) and +7.5 ps (FF), shift +4,791 ps, drop 1.21 % on VDD (at an SRAM
  clock buffer at (190.35, 85.05) um) and 1.58 % on VSS (at a clock-tree
  leaf buffer at (305.37, 1.62) um), power 98.5 mW, goals 4 of 4
  (``ir_drop_pct`` 1.58), frozen 5 of 5, DRC on 141 windows with 114,232
  markers in the 18 rules that stock blocks break too and none in any
  other, LVS 7 of 7, routing 0 violations, equiv 6 of 6, rtl 7 of 7 (312 of
  48,338 points on random cycles), coverage 100 % / 99.6 %, mutants 96.7 %
  and 100 %, record 20 of 20, nothing pending. Its own checks passed in the
  same make: floorplan (64.0 % of the L, SLVT 8.2 %), slices (0 of 8,264
  moved), scan shift through 12 chains of 1,279 to 1,280 flops, four-state
  reset_traffic on the final netlist, 65 of 65 random starts, and the
  per-rail check (VDD 1.21 % against 1.59 %, VSS 1.58 % against 1.83 %).
- Release 1.1: the ECO's final DEF passed its digest check, the
  equivalence checker proved it EQUIVALENT to the patched RTL, and
  ``signoff run --release`` printed SIGNOFF PASS with 30 checks (run
  signoff-eco-r8-release, goals 7 of 7, record 20 of 20); its own checks
  passed (removed cells, floorplan, slices, scan shift, reset_traffic, 65
  of 65).
- Release 1.0: its final DEF passed its digest check (flow-r1's), and
  ``signoff run --release`` printed SIGNOFF PASS with 29 checks (run
  signoff-r8-release, record 20 of 20; setup +22.4 ps, hold +6.3 ps at FF,
  drop 1.73 %, power 89.7 mW, as signoff-r1). Its own checks passed:
  floorplan (63.2 %), slices (0 of 8,264 moved), scan shift through 12
  chains, four-state reset_traffic, 65 of 65 random starts. make ended
  without an error at 19:14 (3 hours 16 minutes).
- DRC draws on the grade's final GDS, each with its own output folder,
  beside release 1.0's sign-off: ``--seed 2`` (run r12-r8-drc-seed2)
  passed 3 of 3 items, 115,874 markers in the 18 rules that stock blocks
  break too and none in any other; with the default draw of
  signoff-r12-r8-release it covers 210 distinct windows of 703
  (``scripts/drc_windows.py``). ``--seed 3`` (run r12-r8-drc-seed3)
  passed 3 of 3 items, 112,095 markers in the 18 stock rules and none in
  any other; the three draws cover 251 distinct windows of 703, and 452
  windows stay unchecked.
- CI (``.ci/run`` with an empty home) on a clean clone of 076365f passed
  in 45.9 minutes, beside release 1.0's sign-off and the DRC draws: the
  function checks of the three configurations, the 1.0, 1.1 and routed
  digests, the grade through the repair after detailed routing with its
  early, layout and slice checks, scan shift and both equivalence proofs.

Grid revision: the stacks off the strap columns (r12-g1 to r12-g4)
--------------------------------------------------------------------

The cause found above acts through the stacks' landings, so the grade's own
grid script (``grade/flow/pdn.tcl``) was revised; releases 1.0 and 1.1 keep
theirs. Each candidate was built in a build folder of its own from flow-r8's
synthesized netlist (the synthesis stage reran on the same inputs) and judged
at global route; the counts below are the router's own statement (next
paragraph), before and after the repair at global route.

The overflow count. The route stage's counter read a missing congestion
report as zero. It now takes the count from the router's own statement
(``tools/hooks/route_overflow.tcl``): the Total row of the congestion table
after the full route and the router's message of overflowing edges, checked
against the congestion report, and it stops the stage where the statement
or a report it needs is missing or unreadable. Its first version compared
the report's entries with the edges and stopped r12-g1's route stage: the
router stated 18 edges over by 18 tracks, and the report held 17 entries,
one of them over by 2, since an entry stands for a gcell. The check now
compares tracks. Its test (``tools/tests/route_overflow_test.tcl``, in
``make ci``) gives the count on six recorded routes and stops on thirteen
planted bad ones (a Total row, a closing line or a report taken out, a
report of another route, an unreadable count); a copy that skipped the
report check failed four of them. A global route of r12-v6's placement
with the layers derated by 0.10 instead of 0.25 showed what the router
prints without overflow: the Total row reads 0, no overflow message, no
report file; an incremental route that ends clean prints no count at all.

What the script now does (its header gives the reasons in full):

- Every interior stack of a rail moves its M2-to-M7 part off the column
  under its M9 strap, VDD stacks east and VSS stacks west, by 0.98, 1.55 or
  2.12 um in turn from rail to rail, and its M7 landing runs on to the M8
  strap of its net beside the rail, with the cut to M8 on that strap, as
  at the rail-end feeds. The old stack's M8 piece and V8 cuts stay under
  the M9 strap, joined to it, so M9 and the cuts on it are release 1.1's.
  The stacks that end a rail (its first and last drawn stack, feeds
  included) stay in place (review R12-7).
- Every stack has single cuts from M2 to M4 instead of four-cut arrays,
  with M3 and M4 pieces at their minimum areas, the shapes pdngen itself
  draws where a strap only touches a rail.
- The die-edge VSS rail at the top of the core keeps its stacks under the
  M9 straps (R12-6). Its four row ends (x 4.968, 64.206, 103.680 and
  140.184 um) hung 2.9 to 6.1 um from their nearest stack in flow-r8's
  grade, where the feeds there found no VSS strap within 0.3 um and were
  left out without a message; they are now fed from the next VSS strap,
  0.345 um below the rail's edge, by an M7 landing past the VDD rail.
- Where no feed place meets the old clearances (0.98 um from every M9
  strap centre), a second pass lets a feed come to 0.45 um of a strap of
  the other net, whose stacks lie in other rows. This feeds the VDD row end
  at 179.658 um that the floorplan log of flow-r8 listed without a feed
  (at 179.984 um, 0.52 um west of the VSS strap at 180.5 um, which had
  blocked every place under the old rule) and the VSS ends at the east die
  edge (361.488 um). No stack stands within 0.5 um of the core's west and
  east edges, where the pins lie on M4.
- The script stops wherever a stack finds no M8 strap of its net and
  wherever a rail end lies more than 2 um from its nearest drawn stack,
  measured after the stacks are drawn. The first floorplan of r12-g1
  stopped on the second rule at the top rail's four ends above, before the
  feed join to the next strap was written; each rule was also seen to stop
  the floorplan on a planted case in a scratch copy: the die-edge reach cut
  to 0.3 um (4 stacks without a strap) and the feed columns emptied (4,435
  rail ends unfed). r12-g2's floorplan leaves no end more than 1.964 um
  from a stack.

The ``[frozen]`` check of the grade's sign-off configuration ran first, on
r12-g1's floorplan (``-D stage=2_floorplan --only frozen``): 5 of 5 items
passed (ports, pins, pin order, outline, M9 with its cuts).

.. list-table::
   :header-rows: 1
   :widths: 12 36 12 14 26

   * - Run
     - Grid
     - Overflow before / after repair
     - Setup / hold at global route (ps)
     - Notes
   * - r12-v6 (flow-r8)
     - stacks in the strap columns, four cuts
     - 22 / 12
     - +6.2 / +7.4
     - the configuration of flow-r8
   * - r12-g1
     - interior stacks moved, four cuts (a feed then allowed 0.3 um from
       the east edge)
     - 18 / 16
     - +8.1 / +7.5
     - detailed routing left 17 violations, all between the VSS feed at
       362.576 um and six M4 pins on the east edge; hence the 0.5 um edge
       clearance
   * - r12-g3
     - stacks in the columns, single cuts
     - 19 / 12
     - +6.9 / +6.4
     - as r12-v6 after the repair
   * - r12-g2
     - interior stacks moved, single cuts
     - 8 / 2
     - +8.0 / +6.6
     - kept (commit 6051719); final stage setup +13.3 ps, hold +6.8 ps
   * - r12-g4
     - r12-g2, with a feed column drawn only on the rails whose ends it
       serves (425 of 4,860 feed stacks fewer)
     - 18 / 10
     - +7.9 / +6.8
     - not kept

Reading the candidates. Moving the stacks alone (r12-g1) took the
overflow out of the strap columns but put it where the moved stacks and
the feed columns now stand (x 114.0 to 115.1 um, 0.98 to 1.55 um west of
the VSS strap at 115.7 um, and at the feed columns at 104.0 and 104.7 um),
and vertical overflow appeared beside them: the four-cut arrays' M3 pieces
(0.36 um wide on a vertical layer) take ten M3 tracks each. Single cuts
alone (r12-g3) left the horizontal landings in the one column. Together
(r12-g2) the router's M3 resource rose from 1,006,441 to 1,145,031 track
units (+13.8 %) and M4's by 1.4 %, and the count fell to 8 and 2. M6 is
unchanged: every stack keeps pdngen's M6 pad (54 by 108 nm, the V5 and V6
landing), and 5 of r12-g2's 8 edges before the repair are on M6. r12-g4
shows how much the count at this level moves with a small change: 425 of
4,860 feed stacks fewer, in the rail interiors only, gave 18 and 10, since
the drop estimate that the repair uses to move cells off sagging rails,
and so the placement and the routes, changed with them. No further
candidate was tried: r12-g2 is the best of four, and the two edges left
are recorded as the missed target.

The two edges left by r12-g2 after the repair (congestion map below): one
horizontal, x 269.61 to 270.18 um and y 2.28 to 2.85 um, in the south band
below stage 3's first channel, where every earlier grade layout also
overflowed, holding a VDD stack moved 1.55 um east of the strap at
268.36 um; and one vertical, x 31.35 to 31.92 um and y 119.70 to
120.27 um, in stage 0's channel, holding a VDD stack moved 0.98 um east of
the strap at 30.76 um. What limits the figure: the stacks' M6 pads and M7
landings, which every stack keeps, in the two places where the placement's
demand is highest. Fewer stacks per rail (every other strap) was not
tried, since r12-g2's drop leaves 0.02 points on VSS (below) and such a
grid doubles each rail's run between stacks.

.. image:: congestion_r12-g2.png
   :alt: Overflowing gcell edges of r12-g2 after the repair at global route

The drop map of r12-g2 (``signoff run --only ir``, run r12-g2-ir, and
``scripts/check_rail_drop.py``): VDD 1.45 % (limit 1.59 %), worst at
an SRAM clock buffer at (119.77, 87.75) um in stage 1's channel; VSS
1.81 % (limit 1.83 %), worst at a clock-tree leaf buffer
(clkbuf_leaf_78__017403_) at (311.36, 2.70) um in the south band, on a
rail whose stacks, moved 2.12 um west, now stand at about 307.98 and
315.18 um, so that the buffer sits near the middle of a 7.2 um run. Both
pass, VSS with 0.02 points to spare; flow-r8 had 1.21 % and 1.58 %. The
single cuts add at most about 0.5 mV a stack (0.07 points); the rest of
the rise comes from where the moves put the stacks against the
high-current cells. The ir of r12-g1 and r12-g3 was not run, so the two
parts of the rise were not measured apart.

r12-g2 was rebuilt in a second build folder from the committed script
(run r12-g2b): the same counts and a final DEF byte for byte the same
(ad4546c7...), now kept in ``signoff/released_layouts.md5`` and checked by
``make signoff`` (``released-check-1.2``) and in CI.

Clean rebuild of the three releases (flow-r9)
---------------------------------------------

A clean clone of commit 89ce445 with an empty build folder ran
``make -j 3 signoff`` on 8 threads from 21:15 (runs/signoff_r9.rst). The
three flows were rebuilt by 21:23. Release 1.0's route stage, now counting
with the router's statement, reported 10 edges before and after the repair,
as before; the grade's reported 8 and 2, as r12-g2. The rebuilt final DEFs
of releases 1.1 and 1.2 passed their digest checks before the grade's
sign-off (the grade's ad4546c7..., r12-g2's), the equivalence checker
proved the grade's final netlist EQUIVALENT to its RTL and the ECO's to
the patched RTL, and the grade's and release 1.1's sign-off runs ran side
by side.

- Release 1.2: ``signoff run --release`` printed SIGNOFF PASS with 30
  checks (run signoff-r12-r9-release): setup +17.7 ps (SS), hold +21.5 ps
  (SS) and +6.5 ps (FF), shift +4,811 ps, drop 1.45 % on VDD and 1.81 % on
  VSS (``ir_drop_pct`` 1.81 against the goal's 1.83), power 98.3 mW, goals
  4 of 4, frozen 5 of 5 (M9 with its cuts unchanged), grid 7 of 7, DRC on
  141 windows with 86,211 markers in the 17 rules that stock blocks break
  too and none in any other (flow-r8: 114,232 in 18), LVS 7 of 7, routing
  0 violations, equiv 6 of 6, rtl 7 of 7 (302 of 48,338 points on random
  cycles), coverage 100 % / 99.6 %, mutants 96.7 % and 100 %, record 20 of
  20, nothing pending. Its own checks passed in the same make: floorplan
  (63.9 % of the L, SLVT 10.3 %), slices (0 of 8,264 moved), scan shift
  through 12 chains of 1,279 to 1,280 flops, four-state reset_traffic on the
  final netlist, 65 of 65 random starts, and the per-rail check (VDD
  1.45 % against 1.59 %, VSS 1.81 % against 1.83 %). The final stage's own
  report: setup +13.3 ps, hold +6.8 ps, clock-gate enables +39.2 ps setup
  and +133.3 ps hold, scan outputs +44.5 ps and +24.9 ps, port registers
  within 11.9 ps (SS) and 6.9 ps (FF) of the tree's mean arrival of
  357.4 ps and 208.0 ps (flow-r8: 339.0 ps and 199.3 ps).
- Release 1.1: ``signoff run --release`` printed SIGNOFF PASS with 30
  checks (run signoff-eco-r9-release; goals 7 of 7, record 20 of 20;
  setup +19.9 ps, hold +7.1 ps at FF, drop 1.59 % / 1.83 %, power
  90.1 mW, as before), and its own checks passed (removed cells,
  floorplan, slices, scan shift, reset_traffic, 65 of 65). Its ECO route
  states 11 overflowing edges after its incremental route.
- Release 1.0: its final DEF passed its digest check (flow-r1's), and
  ``signoff run --release`` printed SIGNOFF PASS with 29 checks (run
  signoff-r9-release, goals 2 of 2, record 20 of 20; setup +22.4 ps, hold
  +6.3 ps at FF, drop 1.59 % / 1.73 %, power 89.7 mW, as signoff-r1). Its
  own checks passed: floorplan (63.2 %), slices, scan shift through 12
  chains, four-state reset_traffic, 65 of 65 random starts. make ended
  without an error at 23:47 (2 hours 32 minutes; exit 0).
- Views: ``make views views-check RELEASE=1.2`` ran on r12-g2b's build
  (final DEF ad4546c7..., flow-r9's) beside release 1.0's sign-off and
  passed: 107 pins, 0 faults, 4 planted faults caught, constraints within
  0.06 ps, models within 1.5 ps (SS) and 1.0 ps (FF) of the flat block.
- DRC draws on the grade's final GDS: two draws on r12-g2's GDS (``--seed
  2`` and ``--seed 3``), started beside the candidates, were stopped at
  21:31 to keep memory for flow-r9's two sign-off runs (5 GB were left
  free); they were run again on flow-r9's GDS beside release 1.0's
  sign-off. ``--seed 2`` (run r12-r9-drc-seed2) passed 3 of 3 items,
  87,412 markers in the 17 rules that stock blocks break too and none in
  any other; ``--seed 3`` (run r12-r9-drc-seed3) passed 3 of 3 items,
  84,538 markers in the same rules and none in any other. With the default
  draw of signoff-r12-r9-release the three cover 251 distinct windows of
  703 (``scripts/drc_windows.py``); 452 windows stay unchecked. The moved
  and narrowed stacks are in every window drawn, since they stand on every
  rail.
