Integration notes
=================

The stencil filter array is delivered as one hard partition with an
L-shaped outline. Its northeast corner is cut away for the vision DSP's
cache macros. Every port is synchronous to ``core_clk``, which enters at the
middle of the south edge. The input streams arrive on the west edge, the
output streams leave on the east edge below the notch, and reset and scan
use the south edge. The block is fed from the parent's bumps through its own
M9 straps.

The figures on this page come from run flow-r1, the rebuild of the flow
from a clean checkout of commit 5ed25c6 that was signed off, and from its
sign-off run signoff-r1, as the Source column of each table says. Figures
that rest on the SRAM's typical-only Liberty view are marked as estimates.

Release 1.1
-----------

Release 1.1 adds magnitude mode to the filter stages (Stencil filter array
interface, section Filter, and its Register page 1). It was made as an ECO on
the layout of release 1.0, so the outline, the pins, their order and their
shapes, the M9 supply straps and the place of every cell of release 1.0 are
unchanged, as the sign-off run of the ECO checked (run signoff-eco-r1, frozen
ports, pins, pin order, outline and placement). The ports keep their
function, and every configuration packet that is legal for release 1.0 has
the same effect in release 1.1. The latencies are unchanged. Release 1.1
is signed off: one ``make signoff`` from a clean checkout of commit 87a7712
rebuilt both releases and gave SIGNOFF PASS with the release bars for each
(runs signoff-r2-release and signoff-eco-r2-release, on databases identical
to those of the figures below).

Every view is renewed. ``make views`` now writes them from the ECO's final
database into ``build/stencil_array_eco/views/``, and ``make views
RELEASE=1.0`` still writes those of release 1.0. Replace the netlists, SPEF,
constraints, timing models and GDS together. The abstract LEF is the same in
outline, pins and straps.

.. list-table::
   :header-rows: 1

   * - Figure (release 1.1)
     - SS
     - FF
     - Source
   * - mean arrival at the registers
     - 335.9 ps
     - 198.0 ps
     - eco-r1
   * - port registers from the mean (limit 30 ps)
     - -24.6 to 12.8 ps
     - -10.5 to 7.8 ps
     - eco-r1
   * - timing model against the flat block, ports
     - within 1.8 ps
     - within 0.3 ps
     - eco-r1, views-check
   * - flops in each scan chain
     - 1,279 to 1,280
     - 1,279 to 1,280
     - eco-r1
   * - setup inside the block, functional mode
     - +19.9 ps
     - n/a
     - signoff-eco-r1
   * - hold inside the block, functional mode
     - +12.4 ps
     - +7.1 ps
     - signoff-eco-r1
   * - static drop in the block, VDD / VSS
     - 1.59% / 1.83% (estimate)
     - n/a
     - signoff-eco-r1
   * - share left to the parent, VDD / VSS
     - 1.41% / 1.17% (estimate)
     - n/a
     - 3% per rail less signoff-eco-r1
   * - power at the workload, TT
     - 90.1 mW (estimate)
     - n/a
     - signoff-eco-r1

What the section Timing margins at the parent says of release 1.0 holds for
release 1.1 with these figures. The VSS drop grew by 0.10 points, so the
share that the parent's own ground grid may drop falls to 1.17%.

The chain order and polarity of release 1.1 are in
``build/stencil_array_eco/scan_chains.txt``. The ECO inserted 26 flops into
the chains of release 1.0, so use that file, not the one of release 1.0.

Release 1.2
-----------

Release 1.2 is a faster grade of release 1.1 for the sensor pairs that need
more pixels per second. It has the function of release 1.1 and exactly its
cycle behaviour at the ports, and runs core_clk at 625 ps (1.6 GHz). It is a
new layout from synthesis in the outline of release 1.1, with the same pins,
pin order, pin shapes and M9 supply straps, so it takes the same hole in the
parent. The sign-off run of the grade compared it with the release 1.1
layout (run signoff-r12-r9-release: frozen ports, pins, pin order, outline
and the M9 layer with its cuts, 0 changes in each). Release 1.2 is signed
off (run flow-r9, SIGNOFF PASS with the release bars and the project's own
checks); one closure target beyond that stays open, as in releases 1.0 and
1.1: its global routes leave 2 gcell edges one track over their derated
capacity (the router then ends with 0 violations). The figures below are
those of its final layout, which the supply grid's revision (the rail
stacks moved off the columns under the M9 straps and given single cuts
from M2 to M4) changed from the grade of flow-r8.

What you change at the parent:

- the clock period of core_clk on the block's instance, 625 ps;
- the clock latency and the port constraints, from the views of release 1.2
  (``make views RELEASE=1.2`` writes them into
  ``build/stencil_array_r12/views/``): the tree reaches the registers
  357.4 ps (SS) and 208.0 ps (FF) after the core_clk pin on the mean, where
  the grade of flow-r8 had 339.0 ps and 199.3 ps and release 1.1 335.9 ps
  and 198.0 ps;
- the netlists, SPEF, timing models and GDS, replaced together.

What stays: the outline, the pins and their order, the M9 straps, the bump
lattice of the section Power, the port budgets in ps (270 ps in, 340 ps
out), the uncertainty and derates, the parent's shares of the supply drop,
and the scan chains' ports (their order and polarity are in
``build/stencil_array_r12/scan_chains.txt``).

.. list-table::
   :header-rows: 1

   * - Figure (release 1.2)
     - SS
     - FF
     - Source
   * - mean arrival at the registers
     - 357.4 ps
     - 208.0 ps
     - flow-r9, final stage
   * - port registers from the mean (limit 30 ps)
     - within 11.9 ps
     - within 6.9 ps
     - flow-r9, final stage
   * - setup inside the block, functional mode
     - +17.7 ps
     - n/a
     - signoff-r12-r9-release
   * - hold inside the block, functional mode
     - +21.5 ps
     - +6.5 ps
     - signoff-r12-r9-release
   * - clock-gate enables and scan outputs, functional mode
     - +39.2 and +44.5 ps setup
     - +133.3 and +24.9 ps hold
     - flow-r9, final stage check
   * - static drop in the block, VDD / VSS
     - 1.45% / 1.81% (estimate)
     - n/a
     - signoff-r12-r9-release
   * - share left to the parent, VDD / VSS
     - 1.41% / 1.17% (estimate), as for release 1.1
     - n/a
     - 3% per rail less release 1.1's 1.59% / 1.83%
   * - power at the workload, TT
     - 98.3 mW (estimate)
     - n/a
     - signoff-r12-r9-release

Both rails still drop less than in release 1.1 (1.59% on VDD, 1.83% on
VSS), so the parent's shares of release 1.1 stand: a parent grid built to
them needs no new reading for release 1.2. The margin is small on VSS: the
grade's 1.81% is 0.02 points under release 1.1's 1.83%, at a clock-tree
leaf buffer in the south band whose rail's stacks the revision moved 2.12 um
west (runs/grade_r12.rst, section Grid revision); the grade of flow-r8 had
1.21% and 1.58%. The grade's first layouts dropped 1.74% on VDD and 2.02% on
VSS at row ends beside the SRAM halos whose rails hung from one stack;
every rail end now lies within 2 um of a stack, and the grid script stops
otherwise. Hold at FF inside the block is +6.5 ps (flow-r8: +7.5 ps); what
the section Timing margins at the parent says of release 1.0 holds for
release 1.2 with these figures, so a parent that reads the block flat and
finds a hold miss inside it sends it back to the block owner.

Release 1.3
-----------

Release 1.3 is release 1.2 laid out again with 121 groups of spare cells
over the rows, so that the next functional fix can be made in the metal
and via layers alone. Its function, ports, cycle behaviour, clock period
(625 ps), outline, pins, pin order and M9 straps are those of release 1.2,
and it takes the same hole in the parent. Its sign-off compared it with the
release 1.1 layout (frozen ports, pins, pin order, outline and M9 with its
cuts, 0 changes in each). The figures below are those of its final layout
(run r13-v6, sign-off run r13-v6-record); see the README for the state of
its sign-off.

What you change at the parent, as for release 1.2: the netlists, SPEF,
timing models and GDS, replaced together (``make views RELEASE=1.3`` writes
them into ``build/stencil_array_r13/views/``), and the clock latency and
port constraints from those views. The tree reaches the registers
339.0 ps (SS) and 198.5 ps (FF) after the core_clk pin on the mean (release 1.2:
357.4 ps and 208.0 ps), and the port registers lie within 23.8 ps (SS) and
11.2 ps (FF) of it (limit 30 ps). A parent balanced to release 1.2's
latency must take the new figures from the views.

.. list-table::
   :header-rows: 1

   * - Figure (release 1.3)
     - SS
     - FF
     - Source
   * - mean arrival at the registers
     - 339.0 ps
     - 198.5 ps
     - r13-v6, final stage
   * - port registers from the mean (limit 30 ps)
     - within 23.8 ps
     - within 11.2 ps
     - r13-v6, final stage
   * - setup inside the block, functional mode
     - +12.5 ps
     - n/a
     - r13-v6-record
   * - hold inside the block, functional mode
     - +18.6 ps
     - +6.0 ps
     - r13-v6-record
   * - clock-gate enables and scan outputs, functional mode
     - +37.2 and +36.7 ps setup
     - +125.0 and +20.5 ps hold
     - r13-v6, final stage check
   * - static drop in the block, VDD / VSS
     - 1.32% / 1.60% (estimate)
     - n/a
     - r13-v6-record
   * - share left to the parent, VDD / VSS
     - 1.41% / 1.17% (estimate), as for release 1.1
     - n/a
     - 3% per rail less release 1.1's 1.59% / 1.83%
   * - power at the workload, TT
     - 100.0 mW (estimate), of it 16.7 mW in the clock
     - n/a
     - r13-v6-record

Both rails drop less than in release 1.1 and 1.2, so the parent's shares
stand. The VSS margin is 0.23 points, against 0.02 in release 1.2: release
1.3 keeps its VSS rail stacks under the M9 straps with four-cut arrays, as
release 1.1 did, after the spares took the VSS drop of the first layouts
to 1.87% and 1.92%. Power rose 1.7 mW over release 1.2 (98.3 mW), 1.5 mW of
it in the clock (16.7 against 15.2 mW), which is more than the 0.35 mW
estimated for the 112 spare flops. The rest was not broken down; the layout
also has 2,841 hold buffers against release 1.2's 2,406. Setup inside
the block is +12.5 ps (release 1.2: +17.7 ps), and hold at FF +6.0 ps
(release 1.2: +6.5 ps); what the section Timing margins at the parent says
of release 1.0 holds with these figures.

Spares
~~~~~~

Every register and clock gate lies within 20 um (Manhattan, centre to
centre) of a spare cell. A full group holds two SDFHx1, two each of
NAND2xp33, NOR2xp33 and INVx1, one each of AND2x2, OR2x2, XOR2xp5,
AOI22xp33, OAI22xp33 and BUFx4, and its TIELOx1 and TIEHIx1; a group
without flops leaves out the SDFHx1. The groups stand in one row or in two
adjacent rows:

.. list-table::
   :header-rows: 1

   * - Region
     - Full groups
     - Groups without flops
     - Where
   * - stage 0 (x 8.0 to 84.0 um)
     - 16
     - 14
     - the channel on the grid, the band below it, the zone midpoints
   * - stage 1 (x 84.0 to 159.9 um)
     - 16
     - 14
     - as stage 0
   * - stage 2 (x 159.9 to 235.9 um)
     - 16
     - 14
     - as stage 0
   * - stage 3 (x 235.9 to 354.9 um)
     - 8
     - 22
     - its two channels, the band below them, the zone midpoints
   * - port strips
     - 0
     - 1
     - the east strip

``build/stencil_array_r13/spare_cells.txt`` lists every spare (instance,
group, cell, site and orientation in DBU) and ``spare_groups.txt`` every
group with its region; instances are named ``spare_gNNN_KIND`` (for example
``spare_g012_nand0``), and the tie nets ``spare_gNNN_low`` and
``spare_gNNN_high``. The inputs of NAND2, AND2, AOI22 and INV stand on the
group's TIEHI, every other input and the flops' D on its TIELO; the gate
outputs are open. The spare flops are clocked by the free-running core_clk
tree and sit on the scan chains (``scan_chains.txt``), with QN driving the
next flop's SI, in places through hold buffers.

To take spares into use in a metal-only change:

1. Clear dont_touch on each spare that you take (``set_dont_touch`` is set
   on every spare gate, tie and tie net; OpenROAD refuses to connect or
   disconnect a pin of a dont_touch instance).
2. Cut the tie wire of each input that you rewire, and connect it to its
   new net; connect the output. A spare flop keeps its clock and chain
   link: rewire only D, and QN where it feeds logic, with the chain link
   kept on QN.
3. Add every spare that you rewired to ``spares/in_use.txt``.
4. Route the changed nets only, with no cell moved, and run the spare check
   on the routed DEF (``python3 scripts/check_spares.py
   build/stencil_array_r13/spare_cells.txt FINAL.def --in-use
   spares/in_use.txt --lef ...``, as ``make signoff`` calls it). It stops
   on a spare away from its site, on a register beyond 20 um of a spare
   cell, and, among the spares not in use, on an incomplete group, an
   input off its ties or a loaded output.

The base layers stay: no cell moves, resizes or changes flavor, and the
change is judged by a ``[frozen]`` table that keeps them.

Release 1.4
-----------

Release 1.4 mends the arming of configuration packets and the handling of
over-long lines, and is laid out anew from synthesis at release 1.2's clock
(625 ps) in the same outline, with the same pins, pin order and M9 straps as
release 1.1, and with spare-cell groups as in release 1.3. Its sign-off
compared it with the release 1.1 layout (frozen ports, pins, pin order,
outline and M9 with its cuts, 0 changes in each). The figures below are
those of its final layout (run r14-d, sign-off run r14-d-record); see the README for
the state of its sign-off.

What changes for software, against releases 1.0 to 1.3 (the Stencil filter
array interface, sections Commit rules and Frames and lines, has the rules):

- A packet arms its target at a start of frame of the input that the
  target's frames come from, traced through the pending routes of the
  stages, whatever input carried it. A packet carried on the other input
  no longer waits for a start of frame there. A target whose trace reaches
  no input is armed at once.
- A packet that finishes in its target's commit cycle arms the target
  again at once, so its values commit at the next start of frame of the
  target's source.
- Lines longer than 2,560 pixels keep their TLAST and the next frame at
  any length. A line of more than 65,536 pixels counts as 65,536 pixels.

What you change at the parent, as for releases 1.2 and 1.3: the netlists,
SPEF, timing models and GDS, replaced together (``make views RELEASE=1.4``
writes them into ``build/stencil_array_r14/views/``), and the clock latency and port
constraints from those views. The tree reaches the registers 345.1 ps (SS)
and 201.7 ps (FF) after the core_clk pin on the mean, and the port
registers lie within 24.9 ps (SS) and 9.0 ps (FF) of it (limit 30 ps).

.. list-table::
   :header-rows: 1

   * - Figure (release 1.4)
     - SS
     - FF
     - Source
   * - mean arrival at the registers
     - 345.1 ps
     - 201.7 ps
     - r14-d, final stage
   * - port registers from the mean (limit 30 ps)
     - within 24.9 ps
     - within 9.0 ps
     - r14-d, final stage
   * - setup inside the block, functional mode
     - +14.8 ps
     - n/a
     - r14-d-record
   * - hold inside the block, functional mode
     - +17.0 ps
     - +7.0 ps
     - r14-d-record
   * - clock-gate enables and scan outputs, functional mode
     - +38.3 and +45.7 ps setup
     - +143.1 and +25.9 ps hold
     - r14-d, final stage check
   * - static drop in the block, VDD / VSS
     - 1.18% / 1.64% (estimate)
     - n/a
     - r14-d-record
   * - share left to the parent, VDD / VSS
     - 1.41% / 1.17% (estimate), as for release 1.1
     - n/a
     - 3% per rail less release 1.1's 1.59% / 1.83%
   * - power at the workload, TT
     - 99.5 mW (estimate), of it 16.2 mW in the clock
     - n/a
     - r14-d-record

Both rails drop less than in release 1.1, so the parent's shares stand. The
spares are placed as in release 1.3 (114 groups, 56 of them with flops, 28 in each stage region); the steps of the section Spares above
hold for release 1.4 with its own spare table,
``build/stencil_array_r14/spare_cells.txt``.

Release 1.5
-----------

Release 1.5 makes every target of a chain of stages change on the same
frame, and is laid out anew at 625 ps in the same outline, with the same
pins, pin order and M9 straps as release 1.1, and with spare-cell groups as
in release 1.3. Its sign-off compared it with the release 1.1 layout
(0 changes in ports, pins, pin order, outline and M9 with its cuts). The figures below are those of its final layout (run r15-m,
sign-off run r15-m-record); see the README for the state of its sign-off.

What changes for software, against release 1.4 (the Stencil filter array
interface, section Commit rules, has the rules):

- Packets that finish inside frame N of the input that a chain's frames
  come from change every target of the chain with frame N+1, however few
  rows the frames have. Frame N still leaves the chain on the old values.
  You no longer wait for a frame to pass a target's source before you send
  its packets.
- A packet that finishes after its target has armed a set, or in its commit
  cycle, arms a set of its own at the next start of frame of the arm input,
  so an update sent early in every frame changes every stage of a chain on
  the same frame. You no longer wait for a commit before the next packet.
- A stage keeps up to three and an output up to four pending sets. Behind
  a busy or disabled stage, the first frame after frames that were lost
  there could pass the targets of a chain under different updates, or under
  stale values, until release 1.6.
- Aborts and routes with no source behave as in release 1.4.

What you change at the parent, as for release 1.4: the netlists, SPEF,
timing models and GDS, replaced together (``make views``, whose default is
now release 1.5, writes them into ``build/stencil_array_r15/views/``), and
the clock latency and port constraints from those views. The tree reaches
the registers 334.8 ps (SS) and 198.0 ps (FF) after the core_clk pin on the
mean, and the port registers lie within 24.8 ps (SS) and 13.1 ps (FF) of it
(limit 30 ps).

.. list-table::
   :header-rows: 1

   * - Figure (release 1.5)
     - SS
     - FF
     - Source
   * - mean arrival at the registers
     - 334.8 ps
     - 198.0 ps
     - r15-m, final stage
   * - port registers from the mean (limit 30 ps)
     - within 24.8 ps
     - within 13.1 ps
     - r15-m, final stage
   * - setup inside the block, functional mode
     - +9.2 ps
     - n/a
     - r15-m-record
   * - hold inside the block, functional mode
     - +19.9 ps
     - +5.7 ps
     - r15-m-record
   * - clock-gate enables and scan outputs, functional mode
     - +22.8 and +38.5 ps setup
     - +142.9 and +20.3 ps hold
     - r15-m, final stage check
   * - static drop in the block, VDD / VSS
     - 1.42% / 1.73% (estimate)
     - n/a
     - r15-m-record
   * - share left to the parent, VDD / VSS
     - 1.41% / 1.17% (estimate), release 1.1's
     - n/a
     - 3% per rail less release 1.1's 1.59% VDD and 1.83% VSS
   * - power at the workload, TT
     - 108.3 mW (clock 17.6 mW) (estimate)
     - n/a
     - r15-m-record

Both rails drop less than in release 1.1, so the parent's shares stand. The spares are placed as in release 1.3 (125 groups, 56 of them
with flops, 31 in each stage region); the steps of the section Spares above
hold for release 1.5 with its own spare table,
``build/stencil_array_r15/spare_cells.txt``.

Release 1.6
-----------

Release 1.6 makes the first frame after frames lost ahead of a target (at a
busy or disabled stage) pass every target of its chain under the newest
values armed at or before its own start, and is laid out anew at 625 ps in
the same outline, with the same pins, pin order and M9 straps as release
1.1, and with spare-cell groups as in release 1.3. Its sign-off compared it
with the release 1.1 layout (0 changes in ports, pins, pin order, outline
and M9 with its cuts). The figures below are those of its final layout (run
r16-j, sign-off run r16-j-record); see the README for the state of its
sign-off.

What changes for software, against release 1.5 (the Stencil filter array
interface, section Commit rules, has the rules):

- A target keeps only the pending sets that a frame on its way can still
  use. After frames were lost at a busy or disabled stage, the next frame
  that reaches each target of the chain takes the newest set armed at or
  before its own start, at every target alike, however many frames were
  lost and however many updates were sent meanwhile.
- A start of frame at an input commits the set that it arms, where that
  input is the set's source, even while older sets wait.
- A stage keeps up to NUM_STAGES and an output up to NUM_STAGES + 1 pending
  sets (four and five), which every arming finds room in.
- Everything else, aborts and routes with no source among it, behaves as in
  release 1.5.

What you change at the parent, as for release 1.5: the netlists, SPEF,
timing models and GDS, replaced together (``make views``, whose default is
now release 1.6, writes them into ``build/stencil_array_r15/views/``), and
the clock latency and port constraints from those views. The tree reaches
the registers 345.6 ps (SS) and 203.3 ps (FF) after the core_clk pin on the
mean, and the port registers lie within 24.6 ps (SS) and 11.5 ps (FF) of it
(limit 30 ps).

Both rails drop less than in release 1.1, so the parent's shares stand. The
spares are placed as in release 1.3 (135 groups, 56 of them with flops, 33
in each stage region); the steps of the section Spares above hold for
release 1.6 with its own spare table, ``build/stencil_array_r15/spare_cells.txt``.

.. list-table::
   :header-rows: 1

   * - Figure (release 1.6)
     - SS
     - FF
     - Source
   * - mean arrival at the registers
     - 345.6 ps
     - 203.3 ps
     - r16-j, final stage
   * - port registers from the mean (limit 30 ps)
     - within 24.6 ps
     - within 11.5 ps
     - r16-j, final stage
   * - setup inside the block, functional mode
     - +6.7 ps
     - n/a
     - r16-j-record
   * - hold inside the block, functional mode
     - +17.5 ps
     - +6.1 ps
     - r16-j-record
   * - clock-gate enables and scan outputs, functional mode
     - +27.9 and +60.1 ps setup
     - +152.0 and +21.7 ps hold
     - r16-j, final stage check
   * - static drop in the block, VDD / VSS
     - 1.28% / 1.80% (estimate)
     - n/a
     - r16-j-record
   * - share left to the parent, VDD / VSS
     - 1.41% / 1.17% (estimate), release 1.1's
     - n/a
     - 3% per rail less release 1.1's 1.59% VDD and 1.83% VSS
   * - power at the workload, TT
     - 114.6 mW (clock 21.3 mW) (estimate)
     - n/a
     - r16-j-record

Views
-----

``make views`` writes every view from the final database of release 1.6 into
``build/stencil_array_r15/views/`` (``RELEASE=1.0`` to ``1.4`` for the
earlier releases, into their own build folders; release 1.5's views are
written at commit 2676482):

===============================  ===================================================
File                             Contents
===============================  ===================================================
stencil_array.gds                merged layout (see the note on the SRAM cell below)
stencil_array.lef                abstract with the L-shaped blockages, pins and M9 supply straps
stencil_array.v                  final netlist without fill and tap cells, scan stitched
stencil_array_pg.v               final netlist with every cell and the supply connections, for LVS
stencil_array.spef               parasitics extracted from the routed wires
stencil_array.func.ss.sdc        functional constraints at SS, port delays resolved
stencil_array.func.ff.sdc        functional constraints at FF, port delays resolved
stencil_array.shift.ss.sdc       scan shift constraints at SS, port delays resolved
stencil_array.shift.ff.sdc       scan shift constraints at FF, port delays resolved
stencil_array_ss.lib             timing model at SS (0.63 V, 100 C), functional mode
stencil_array_ff.lib             timing model at FF (0.77 V, 0 C), functional mode
===============================  ===================================================

The kit ships ``fakeram_256x128`` as an abstract only, with no layout. The
GDS therefore places the 16 SRAMs as instances of an empty cell of that
name, and you must bind that cell to the memory's layout when you stream out
the chip.

Each timing model is written in a session that has only its own corner
loaded, from the functional constraints of that corner without their port
drivers. A driver on the clock port would otherwise be counted into every
arc and make hold at the parent look better than it is. The models have no
arcs for ``scan_en``, which they take as held at 0, and none for the ten
outputs that are held at zero. Time the scan shift mode at the parent on the
netlist and SPEF with the shift constraints.

Outline
-------

The origin is the southwest corner of the block. The abstract LEF gives the
bounding box as its size and blocks M1 to M9 over the L alone, so you can
place the cache macros in the notch and route over it.

============================  =============================================  ===========
Item                          Value                                          Source
============================  =============================================  ===========
bounding box                  (0, 0) to (362.880, 181.440) um                flow-r1
notch                         x 235.872 to 362.880 um, y 99.360 to 181.440   flow-r1
notch size                    127.008 x 82.080 um                            flow-r1
outline, counterclockwise     (0, 0) (362.880, 0) (362.880, 99.360)          flow-r1
                              (235.872, 99.360) (235.872, 181.440)
                              (0, 181.440)
L area                        55,416.1 um2                                   flow-r1
============================  =============================================  ===========

No pin and no supply shape lies on the notch's edges or inside it. The
check that shows this, on the LEF and on the merged GDS, is recorded in the
run record Hand-off views of run flow-r1.

Pins
----

Signal pins are 0.084 um deep at the block edge. The west and east pins are
on M4, the south pins on M5, on the kit's tracks. The table below is
generated from the abstract LEF by ``scripts/check_views.py``. Each bus is
one group of adjacent pins, and positions are the pin centres along the
edge (y for west and east, x for south).

.. begin generated pin table

.. Generated by scripts/check_views.py from the abstract of run flow-r1; rerun it to refresh.

.. list-table:: Pins by edge and layer
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Direction
     - Position along the edge (um)
     - Bit order
   * - west
     - M4
     - ``s0_axis_tlast``
     - input
     - 20.844
     -
   * - west
     - M4
     - ``s0_axis_tvalid``
     - input
     - 20.940
     -
   * - west
     - M4
     - ``s0_axis_tdata[15:0]``
     - input
     - 21.036 to 22.476
     - bit 0 last, 0.096 um apart
   * - west
     - M4
     - ``s0_axis_tuser[1:0]``
     - input
     - 22.572 to 22.668
     - bit 0 last, 0.096 um apart
   * - west
     - M4
     - ``s1_axis_tlast``
     - input
     - 22.764
     -
   * - west
     - M4
     - ``s1_axis_tvalid``
     - input
     - 22.860
     -
   * - west
     - M4
     - ``s1_axis_tdata[15:0]``
     - input
     - 22.956 to 24.396
     - bit 0 last, 0.096 um apart
   * - west
     - M4
     - ``s1_axis_tuser[1:0]``
     - input
     - 24.492 to 24.588
     - bit 0 last, 0.096 um apart
   * - south
     - M5
     - ``scan_in[11:0]``
     - input
     - 14.652 to 347.292
     - bit 0 first, 30.240 um apart
   * - south
     - M5
     - ``scan_out[11:0]``
     - output
     - 15.612 to 348.252
     - bit 0 first, 30.240 um apart
   * - south
     - M5
     - ``rst_n``
     - input
     - 161.484
     -
   * - south
     - M5
     - ``scan_en``
     - input
     - 161.580
     -
   * - south
     - M5
     - ``core_clk``
     - input
     - 181.452
     -
   * - east
     - M4
     - ``m1_axis_tlast``
     - output
     - 22.860
     -
   * - east
     - M4
     - ``m1_axis_tvalid``
     - output
     - 22.956
     -
   * - east
     - M4
     - ``m1_axis_tdata[15:0]``
     - output
     - 23.052 to 24.492
     - bit 0 last, 0.096 um apart
   * - east
     - M4
     - ``m1_axis_tuser[1:0]``
     - output
     - 24.588 to 24.684
     - bit 0 last, 0.096 um apart
   * - east
     - M4
     - ``m0_axis_tuser[1:0]``
     - output
     - 24.780 to 24.876
     - bit 0 first, 0.096 um apart
   * - east
     - M4
     - ``m0_axis_tdata[15:0]``
     - output
     - 24.972 to 26.412
     - bit 0 first, 0.096 um apart
   * - east
     - M4
     - ``m0_axis_tvalid``
     - output
     - 26.508
     -
   * - east
     - M4
     - ``m0_axis_tlast``
     - output
     - 26.604
     -

.. end generated pin table

Clock
-----

``core_clk`` has a single pin at x 181.452 um on the south edge. The tree
inside the block is built and propagated, so the insertion delay from the
pin to the registers is part of the block. The port budgets count from the
mean arrival at the registers, so you must clock the parent's registers on
the stream and reset paths at that mean arrival. In practice the parent's
clock must reach the ``core_clk`` pin one insertion delay ahead of those
registers.

============================================  =============  =============  =========
Figure                                        SS             FF             Source
============================================  =============  =============  =========
mean arrival at the registers                 335.3 ps       197.6 ps       flow-r1
port registers from the mean (limit 30 ps)    -24.9 to 12.1  -10.8 to 7.5   flow-r1
clock tree path in the model, min             229.1 ps       135.6 ps       flow-r1
clock tree path in the model, max             349.4 ps       205.4 ps       flow-r1
============================================  =============  =============  =========

The mean arrivals are those of the delivered constraints, which drive
``core_clk`` through a BUFx2 cell. The models' clock tree paths are given for
a clock with no transition at the pin and grow with the transition you
present. The minimum is set by the SRAM clock pins, which are clocked ahead
of the registers to meet their hold.

Port timing
-----------

The stream inputs and ``rst_n`` have 270 ps of input delay, and the stream
outputs 340 ps of output delay, both counted from the mean arrival. The
delivered constraints resolve these budgets into plain delays from the clock
edge at the ``core_clk`` pin, one file for each mode and corner. A -max
delay adds the late arrival and a -min delay the early arrival of the
register nearest the mean, as the sign-off timer counts them under the 5%
derates. An output delay subtracts that arrival. The header of each file
gives the figures it used.

Through the timing models, a small wrapper around the block reads the
slack of every stream port and ``rst_n`` within 0.8 ps of the flat routed
block at both corners in run flow-r1 (run record Hand-off views, section
Results). That holds only if the block's instance keeps the project's 5%
early and late cell derates at the parent. The models' clock-to-output arcs
are nominal and take those derates. With them, the model reads the latest
arrival at ``m0_axis_tdata[0]`` at SS as 534.1 ps and the earliest as
452.6 ps (533.8 ps and 453.0 ps on the flat block, flow-r1). The reading
without the derates was taken only on the views of the earlier run
flow-base and was not repeated on flow-r1. There the latest arrival fell
from 545.2 ps to 519.2 ps and the earliest rose from 460.6 ps to 484.8 ps,
while the setup and hold arcs of the inputs moved by under 1 ps, because
they already include the block's derates.

Reset
-----

``rst_n`` is a synchronous, active-low reset with the same 270 ps budget as
the stream inputs, so drive it from a register on ``core_clk`` in the
parent. The block samples it once beside its pin and again in each branch of
its reset tree. If ``rst_n`` is first sampled low at edge a and first
sampled high again at edge n, the logic is in reset from edge a+2 through
edge n+1. The first beat accepted is the one presented in cycle n+2. Output
TVALID may still be high in cycles a+1 and a+2 and is low from cycle a+3
until a beat accepted after the reset has passed a configured stage. The
full rules are in the interface specification, section Reset.

Scan
----

The 12 chains run from ``scan_in[i]`` to ``scan_out[i]`` while ``scan_en``
is high, at up to 100 MHz. Each chain has 1,277 or 1,278 flops (run flow-r1).
``scan_en`` also opens every clock gate, so each register and SRAM is
clocked in shift mode. Hold ``scan_en`` at 0 in functional operation.

The chain ends are paired along the south edge, ``scan_in[i]`` 0.468 um west
and ``scan_out[i]`` 0.492 um east of the centre of the i-th twelfth of the
width (flow-r1), so that each chain starts and ends next to its own part of the block.
Connect them to the parent's test controller in that order. The ASAP7 scan
flops have only an inverted output, so some links of a chain invert. The
chain order and polarity are in ``build/stencil_array/scan_chains.txt``.

Power
-----

VDD and VSS reach the block only on its M9 straps, which the LEF gives as
the supply pins. The straps run north to south over the whole height of
each part of the L. The rail and strap ends that meet the die edge below M9
are not pins, and you must not connect to them.

=====================================  ==========================  ===========================
Item                                   Value                       Source
=====================================  ==========================  ===========================
M9 strap width                         0.96 um                     flow-r1
strap pitch, each net                  7.2 um                      flow-r1
VDD straps, first and last centre x    1.96 to 361.96 um           flow-r1
VSS straps, first and last centre x    0.50 to 360.50 um           flow-r1
bump pitch, each rail                  50 um, 16 um openings       specification, Power
power at the workload, TT              89.7 mW (estimate)          signoff-r1
static drop in the block, VDD / VSS    1.59% / 1.73% (estimate)    signoff-r1
share left to the parent, VDD / VSS    1.41% / 1.27% (estimate)    3% per rail less signoff-r1
=====================================  ==========================  ===========================

The drop was read with the bumps on a 50 um lattice for each rail, power
bumps centred at (31.44, 15.72) um and ground bumps offset by 25 um in x and
y, each feeding the straps under its 16 um opening. Place the parent's bumps
or straps on that lattice, or read the block's drop again with the lattice
you use. Drops of the two levels add, so the parent's own grid and bumps may
drop no more than the share in the table. At the 0.7 V supply of the
analysis the block drops 11.1 mV (VDD) and 12.1 mV (VSS) of the 21 mV limit,
which leaves 9.9 mV and 8.9 mV to the parent. The block's figures rest on the
SRAM's typical-only Liberty with 1.0 mW added for each SRAM, so they are
estimates.

Timing margins at the parent
----------------------------

Time the block at the parent both through its models and flat, with the
netlist and SPEF placed under the block's instance. Keep on the instance
what the block was signed off with: the 5% early and late derates on cells
and wires (10% on the SRAMs), the delivered SPEF, and the clock latency,
uncertainty and port delays that the delivered views give. The margins below
are those of sign-off on the paths inside the block, after the 20 ps setup
and 8 ps hold uncertainty.

===================================  ==========  ==========
Path inside the block                Slack       Source
===================================  ==========  ==========
setup, functional mode, SS           +22.4 ps    signoff-r1
hold, functional mode, SS            +21.3 ps    signoff-r1
hold, functional mode, FF            +6.3 ps     signoff-r1
===================================  ==========  ==========

A path inside the block is launched and captured by clocks that share the
``core_clk`` pin. Moving the arrival at that pin moves both ends together,
so your clock tree cannot change the slack of such a path. If a flat reading
of a path inside the block falls below 0, return it with its report to the
block's owner, to be repaired inside the block. No run has timed the block
flat under a parent, so how far a parent's reading can differ from the
figures above is not known.

What you can change are the paths that cross the block's ports. The port
delays fix the block's side of them. You close the rest with your own clock
tree to the registers that drive the input ports or capture the output
ports, and with your own logic between those registers and the ports.

Outputs held at zero
--------------------

``m0_axis_tdata[15:12]``, ``m0_axis_tuser[1]``, ``m1_axis_tdata[15:12]`` and
``m1_axis_tuser[1]`` are driven low by buffers from tie cells on every beat,
as the interface specification states. They never switch, so the models
carry no arcs for them.

Rebuilding the views
--------------------

``make views`` rebuilds every view from ``build/stencil_array_r14/7_final.odb``
(``build/stencil_array/7_final.odb`` with ``RELEASE=1.0``) and the committed
scripts and constraints. ``VIEWS_DB`` names another
database. To write the views from a database that was copied in, rather
than rebuilt, mark the database and its GDS as up to date:

.. code-block:: sh

   make -o $PWD/build/stencil_array_r14/7_final.odb -o $PWD/build/stencil_array_r14/7_final.gds views

``make views-check`` then reads the abstract back, checks the checker on
abstracts with faults put in, and times the flat block, the delivered
constraints and the models at each corner (9 minutes on 4 threads in run
flow-r1). To renew the generated pin table above and the generated part of
the run record, run:

.. code-block:: sh

   python3 scripts/check_views.py all --run RUN --record runs/views.rst --integration doc/integration.rst

Release 1.7
-----------

Release 1.7 takes every frame that reaches a stage or an output under the
newest values armed at or before its own start, or drops it there, and is
laid out anew at 625 ps in the same outline, with the same pins, pin order
and M9 straps as release 1.1, and with spare-cell groups as in release 1.3.
Its sign-off compared it with the release 1.1 layout (0 changes in ports,
pins, pin order, outline and M9 with its cuts). The figures below are those
of its final layout (run r17-e, sign-off run r17-e-record); see the README
for the state of its sign-off.

What changes for software, against release 1.6 (the Stencil filter array
interface, section Commit rules, has the rules):

- A frame that started after a newer update was armed is never taken under
  an older one, at any target. Where its newest update routes the target
  elsewhere, the frame is dropped at that target, even if an older update
  that waits would route it there. Frames that reach a target out of the
  order of their starts (over routes of different length, or from both
  inputs) are therefore each taken under the values of their own start or
  dropped, never taken under older values.
- A target takes a frame under its current values only where the frame
  started at or after those values were armed.
- A pending update is kept only while a frame that maps to it can still
  reach the target under its route, an older update's route or the
  target's current route, so it no longer waits for frames that its route
  never brings.
- The upstream stage of a stitched pair drops a frame that the downstream
  stage must drop, so a pair never mixes the values of two updates.
- Everything else, aborts and targets armed at once among it, behaves as in
  release 1.6.

What you change at the parent, as for release 1.6: the netlists, SPEF,
timing models and GDS, replaced together (``make views``, whose default is
now release 1.7, writes them into ``build/stencil_array_r15/views/``), and
the clock latency and port constraints from those views. The tree reaches
the registers 338.2 ps (SS) and 200.6 ps (FF) after the core_clk pin on the
mean, and the port registers lie within 24.8 ps (SS) and 12.0 ps (FF) of it
(limit 30 ps).

The spares are placed as in release 1.3 (137 groups, 56 of them with
flops); the steps of the section Spares above hold for release 1.7 with its
own spare table, ``build/stencil_array_r15/spare_cells.txt``.

.. list-table::
   :header-rows: 1

   * - Figure (release 1.7)
     - SS
     - FF
     - Source
   * - mean arrival at the registers
     - 338.2 ps
     - 200.6 ps
     - r17-e, final stage
   * - port registers from the mean (limit 30 ps)
     - within 24.8 ps
     - within 12.0 ps
     - r17-e, final stage
   * - setup inside the block, functional mode
     - +5.7 ps
     - n/a
     - r17-e-record
   * - hold inside the block, functional mode
     - +19.2 ps
     - +5.0 ps
     - r17-e-record
   * - clock-gate enables and scan outputs, functional mode
     - +16.5 and +50.0 ps setup
     - +151.6 and +19.1 ps hold
     - r17-e, final stage check
   * - static drop in the block, VDD / VSS
     - 1.30% / 1.76% (estimate)
     - n/a
     - r17-e-record
   * - share left to the parent, VDD / VSS
     - 1.41% / 1.17% (estimate), release 1.1's
     - n/a
     - 3% per rail less release 1.1's 1.59% VDD and 1.83% VSS
   * - power at the workload, TT
     - 113.9 mW (clock 20.4 mW) (estimate)
     - n/a
     - r17-e-record
