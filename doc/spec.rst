Stencil filter array specification
==================================

The stencil filter array takes two pixel streams from the sensor interface,
filters them with ``NUM_STAGES`` (4) 5x5 windows, and returns two filtered
streams to the vision DMA. Each stage holds four previous rows in SRAM line
buffers, builds a 5x5 window with edge replication, multiplies it by signed
8-bit coefficients and normalizes the sum. Two neighbouring stages can be
joined into one 9x5 filter. A network of registered 14-bit links routes any
input or stage output to any stage input or output. The block runs on one
clock, ``core_clk``, at 680 ps (1.47 GHz) in ASAP7 at SS, 0.63 V, 100 C, and
is closed flat as one hard partition with an L-shaped outline.

What is seen at the ports and registers, with every rule that verification
needs, is in the interface specification (doc/interface.rst). This document
describes how the block implements it.

Three ideas come from published designs. The line buffers feeding window
register files follow the memory module of "CRISP: Coarse-Grain
Reconfigurable Image Signal Processor for Digital Still Cameras" (Section
III.B, Memory Module). The links that carry a valid signal from one unit to
the next, routed by configuration, follow its interconnection protocol
(Section III.A). Holding a second configuration that takes effect only at a
frame boundary of each stream follows "Heterogeneous Multi-processor for the
Management of Real-time Video & Graphics Streams" (its passage on
switching between two stored configurations at run time).

Units
-----

=================  =========  ============================================================
Module             Per        Contents
=================  =========  ============================================================
stencil_array      top        ports, reset tree, stages in a generate loop
stream_input       input      port registers, splits configuration beats from pixels
config_decoder     block      packet staging per input, shadow and active route registers,
                              arm flags, busy tracking and commit detection (ungated clock)
stream_network     block      one registered source select per sink
filter_stage       stage      the stage units below and the stage clock gate
stage_control      stage      column, slot and row counters, flush, tail, stitch control
line_buffer        stage      four sram_256x128 wrappers, packing, capture and unpack
window             stage      5x5 pixel registers with border replication
mac_array          stage      coefficient registers, 25 two-cycle multipliers, products
adder_tree         stage      three levels of partial sums, stitched-sum merge
post_process       stage      round, shift, offset, clamp
stream_output      output     output port registers
sram_256x128       wrapper    fakeram_256x128 and its clock gate
clock_gate         wrapper    ICGx2_ASAP7_75t_R with scan_en on its test input
=================  =========  ============================================================

Pixel link
----------

A pixel link carries 12 data bits, start of frame (``sof``) and end of line
(``eol``), qualified by ``valid``. Sources are the two stream_input port
registers and every stage output register. Sinks are every stage input
register and both output port registers. A hop is a source register, wire,
the sink's select multiplexer and the sink's register, so every hop costs
exactly one cycle, whatever the route.

Pipeline
--------

Cycle numbers below count from the edge at which a beat enters the input
port register (edge 0).

=====  ===========================================  =========================
Edge   Register                                     Unit
=====  ===========================================  =========================
0      input port register                          stream_input
1      stage input register (hop)                   stream_network
2      window column (border multiplexer)           window
3      partial products                             mac_array
4      product register                             mac_array
5      level 1 sums (five row sums)                 adder_tree
6      level 2 sums                                 adder_tree
7      stage sum                                    adder_tree
8      stage output register (post-processing)      post_process
9      output port register (hop)                   stream_output
=====  ===========================================  =========================

The output beat leaves the output port register in the cycle after edge 9,
so a pixel takes 10 cycles from the input pins to the output pins. With the
two columns of lookahead the single-stage latency is 12 cycles (limit 13).

A stitched pair adds two edges. The downstream stage loads its stage input
register at edge 2 from the upstream stage's oldest row, one edge later than
a stage fed by the network, so its sum is ready at edge 8. The upstream sum
is held one cycle in the stitch register (edge 8) and added to the
downstream sum in the merge register (edge 9). Post-processing then loads
the stage output register at edge 10 and the output port register at edge
11, which gives 14 cycles (limit 16). A single stage bypasses the merge
register.

Line buffers
------------

Line buffer b (0 to 3) of a stage holds row r-1-b while row r arrives. A
128-bit word holds 10 pixels of 12 bits. Column c is slot ``c mod 10`` of
word ``c / 10``, and bits 127:120 are written as zero. 256 words hold 2,560
pixels.

Each buffer is read and written in fixed slots of the pixel count, so the
single port never sees two accesses in one cycle:

.. list-table::
   :header-rows: 1

   * - Access
     - When
     - Data
   * - prefetch read
     - pixel with ``c mod 10`` = 2, all buffers, word ``c/10 + 1`` if that is at most 255
     - captured the next cycle
   * - buffer 0 write
     - pixel with ``c mod 10`` = 0 and c > 0, word ``c/10 - 1``, and tail cycle 0
     - packing register (the completed word)
   * - buffers 1-3 write
     - pixel with ``c mod 10`` = 5, word ``c/10``, and tail cycle 0 if the line ended with ``c mod 10`` below 5
     - unpack register of buffer b-1
   * - line-start read
     - tail cycle 1, word 0, all buffers
     - captured in tail cycle 2

The read data is valid only in the cycle after the read. A load-enabled
capture register beside each macro takes it, which gives the SRAM's 218 ps
read its own cycle. The unpack register loads from the capture register at
the last pixel of each group of ten (``c mod 10`` = 9) and in tail cycle 3,
and the window reads its pixel through a 10:1 multiplexer. A prefetched word
reaches the next buffer only through the unpack register, which is loaded
only when the next pixel shows that the line goes on, so no word past 255
is read and a 2,551 to 2,560 pixel line never overwrites word 0. The word
count is 9 bits wide.

In row 0 of a frame (rows 0 to 4 for a downstream stage) all four buffers
take buffer 0's packed word at buffer 0's write slot, so that the rows above
the frame read as copies of row 0 when they are needed. During flush rows
the newest row is taken from buffer 0's unpack register (row H-1), and the
cascade runs as usual, so the rows below the frame read as copies of row
H-1.

Each macro's clock passes through its own clock gate, enabled only in the
macro's access cycles, because the macro's Liberty charges 1.345 pJ on every
clock edge.

The kit's simulation model of the macro ORs each write into the stored word
and returns X on an idle clock. Every simulation of the project uses the
project's model (tb/models/fakeram_256x128.v), whose write replaces the word
and whose output holds the last read word. Results that rest on it are
results of a behavioural SRAM model.

Window and borders
------------------

The window holds five rows (ages 0 to 4, age 0 the newest row, age a in
coefficient row y = 4 - a) of five columns. A column enters at x = 4 and
moves toward x = 0 at every window shift. The window shifts at every pixel
beat of the stage and in two tail cycles after each line's last pixel.

- When column 0 of a line enters, the two older column positions (x = 3 and
  x = 2) are loaded with it as well, so the columns left of the line read
  as copies of column 0.
- In the two tail cycles the entering column is a copy of the newest column
  already in the window, so the columns right of the line read as copies of
  column L-1.

An output is produced at every shift from the one that brings column 2 in
(or the second tail cycle, for a line of one pixel), for every row once the
stage has received 2 rows (4 for a downstream stage). In a frame of equal
lines of up to 65,536 pixels the outputs of a line are exactly L pixels, and
the last carries TLAST. The stage keeps the last column of each line in 16
bits, held at 65,535, and counts columns in 17 bits, held at 65,538, one
past the last output column of any row, so that no count wraps. A flush
row ends when its column count equals the last column of the frame's last
line. Longer lines give the outcomes of the Stencil filter array interface
(section Frames and lines).

Stitching
---------

The stitch link from stage k-1 to stage k is registered at stage k and
carries, per shift of stage k-1: the oldest-row pixel as it enters stage
k-1's window (row r-4), ``valid``, ``sof``, ``eol``, a ``fill`` flag (row
index at most 4) and an ``emit`` flag (row index at least 4), and, one cycle
later, stage k-1's 26-bit stage sum. The downstream stage uses its own
column counter and tail logic on these beats. It writes all four buffers
while ``fill`` is set, produces output while ``emit`` is set, zeroes its
newest row's products, and adds the upstream sum in its merge register. The
upstream stage flushes four rows and produces no output of its own.

Busy, commit and clock gating
-----------------------------

A stage is busy from the start of frame it accepts until its last flush row
has been shifted through the window and its pipeline holds no valid beat of
the frame. This waits a few cycles longer than the plan's rule of loading
new values in pipeline order, and needs no second copy of the values: every
active value can change at the commit, because no beat of the previous
frame is left in the stage. The minimum vertical blanking in the interface
specification keeps that wait inside the blanking.

Commit detection is combinational in the sink's hop: an armed, idle target
whose next set's source presents the start of a frame that is new for the
set commits in that cycle, and its input register takes the beat through
that set's select. The stage's height register and the target's active
route load at the commit edge. The coefficient, shift, offset and mode
registers load one cycle later from the committed set's slot, with a load
enable from a register, because their 217 enables behind the commit did not
fit 625 ps; the stage reaches them rows after the frame's first beat.

The input that each stage's frames come from is traced through the chain of
stages, one step per stage, from the shadow route values that the registers
will hold after the cycle, and registered. A target's arm input is then one
AND-OR of its pending select with those registers, which keeps the chain
off the commit paths at 625 ps.

Each stage has one clock gate for its datapath and stage control. Its enable
is the OR of the stage's active enable, its arm request or armed flag, its
reset branch, and its busy flag. The gate is therefore open in the cycle
before the start of frame that commits, a synchronous reset always reaches
the stage, and no valid beat is frozen inside a stopped stage. The shadow
registers, arm flags, active route registers and commit detection run on
the ungated clock in config_decoder.

Reset
-----

``rst_n`` is sampled by one register beside its pin (``rst_pin_q``), and
fanned out by one register per branch (``rst_branch_q``): one branch for
each stage and one for the inputs, outputs, network and configuration
decoder. Only control state is reset: valid bits, counters, state, arm flags
and configuration registers. Datapath registers have no reset and are
qualified by valid bits.

Sizes
-----

The first synthesis of the whole block at NUM_STAGES = 4 gave 70,414 cells,
14,849 flops and 11,532 um2 of standard cells at the area of their scan
twins, against the plan's 79,000 cells and 12,500 flops. A stage is about
15,600 cells (mac_array 8,300, line_buffer 3,900, adder_tree 1,600, window
1,150, post_process and stage_control 900), and the configuration decoder
6,300, because it holds two staging copies and four sets of shadow
registers of 237 bits each. The placed design has 77,890 cells, taps not
counted, so NUM_STAGES stays at 4. Three stages would give about 60,000 and
five about 96,000.

Floorplan
---------

The outline follows from the synthesized area at 62% utilization over the
L: the SRAMs take 22,472 um2 and the standard cells 11,532 um2, so the L
covers 55,416 um2. The 2:1 bounding box is 362.880 x 181.440 um, rounded to
whole groups of eight rows, and the northeast notch is 127.008 x 82.080 um
(35% of the width by 45% of the height). The part below the notch is
99.360 um high, which holds one 84 um SRAM with rows to spare.

=========================  ===================================================================
Region                     Contents
=========================  ===================================================================
west strip, 8 um           input port registers, packet staging
full-height part           stages 0 to 2, each in a 42.5 um channel between a west column of
                           two SRAMs (MY, pins facing east) and an east column (R0, pins facing
                           west), columns flush with the north edge, neighbouring columns back
                           to back
part below the notch       stage 3 in two 26 um channels, each between an MY and an R0 SRAM,
                           flush with the notch's lower edge, then the output port registers
south band, 12.5 um        network repeaters, reset tree, clock and scan pins, held to half
                           density under the columns, where buses cross below the macros
=========================  ===================================================================

The two SRAMs of a column stand 0.96 um apart, because the lowest pin of
the upper macro lies too near the obstruction of the lower one for an M4
wire. Macros use R0 or MY only, so that their M4 pins stay on the
horizontal tracks.

The bit-slice script places every window, coefficient, product and
partial-sum register and fixes it before global placement. Bit k of a
register lies in row k of its slice, each tap's window, coefficient and
product registers share one slice, window rows lie next to the SRAM that
feeds them, tap columns follow the window's shift order, and partial-sum
registers follow the tree toward post-processing. Slices fill at most half
of their rows' sites. A check compares the routed DEF with the script's site
table and counts the registers that moved.

Pins
----

======================================  ==================================
Ports                                   Edge
======================================  ==================================
s0_axis_*, s1_axis_*                    west
m0_axis_*, m1_axis_*                    east, below the notch
core_clk (middle), rst_n, scan_*        south
======================================  ==================================

No pin lies on the notch's edges.

Power
-----

Standard-cell rails run on M1 and M2. The mesh runs on M8 (horizontal,
0.12 um straps at a 0.54 um pitch between the rails) and M9 (vertical, 0.96
um straps at a 7.2 um pitch for each net), joined to the rails through via
stacks with a 0.114 um cut pitch. Each SRAM is reached by M5 straps over the
macro, joined to every eighth M8 strap above (4.32 um apart), so that no
stack from M9 cuts the M8 straps over the macros. A stack at every M8 strap
would leave M6, the only horizontal signal layer over the SRAMs, under half
its tracks there, and the buses that cross the columns would overflow.
Signals stay on M1 to M7.

The SoC feeds the M9 straps from bumps at a 50 um pitch for each rail, each
through a 16 um opening. The sign-off configuration names the strap points
under each opening as the power sources. The plan's estimate of 92 mW over
the L (1.7 W/mm2) gives a static drop near 1.6%, against the limit of 3% per
rail.

Clocks and modes
----------------

=====  ========  =======  =================================
Mode   core_clk  scan_en  Purpose
=====  ========  =======  =================================
func   680 ps    0        functional operation
shift  10 ns     1        scan shift on 12 chains
=====  ========  =======  =================================

Every clock gate, the stage gates and the SRAM gates alike, has scan_en on
its test input, so every register and macro is clocked in shift mode.

Clock tree
----------

core_clk enters at the middle of the south edge. The tree is built with a
skew bound of 25 ps, and its wires are estimated on M5, whose resistance the
platform's default overstates. In run flow-r1 (runs/runs.rst) the mean
register arrival is 335.3 ps at SS and 197.6 ps at FF. The registers on
port paths are moved toward the mean arrival after the tree, and lie within
24.9 ps of it at SS and 10.8 ps at FF, against the sign-off rule for ASAP7
of 5% of the period or 30 ps.

The SRAM clock gates hang on tree buffers of their own so that the macros
are clocked ahead of the registers that drive their inputs, which meets
most of their 50 ps hold by arrival. In flow-r1 the macros lead the mean
register arrival by -1.6 to +84.8 ps at SS after the tree (aim 70 ps). The line buffers sit behind the stage
clock gate, which limits how early their gates can be fed, so hold repair
still adds buffers on the SRAM inputs.

Release 1.1: magnitude mode
---------------------------

Release 1.1 adds the magnitude mode of the Stencil filter array interface
(section Filter) as a functional ECO on the final layout of release 1.0. The
RTL change is ``eco/1_rtl.patch``. It touches three units, and the latencies
stay 12 and 14 cycles.

- post_process loads m into its active register with shift and offset at
  the commit. For a negative sum in magnitude mode it adds the complement of
  the shifted sum, ~halved, to the offset with a carry in of 1 - c, where c
  is 1 when the bits shifted out are more than one half. That equals the
  offset plus the rounded magnitude, so the negate costs one inversion after
  the shifter and a sticky bit beside it, inside the one cycle.
- config_decoder takes header bit 10 as the register page. A page 1 header
  loads 31 as the first page 0 index of its packet, past every page 0
  register, so that the packet writes none of them, and marks a packet whose
  index is 0. Such a packet writes bit 0 of its first data beat, which the
  slot 0 staging word holds, into the stage's shadow m.
- stage_control keeps four copies of the join flag, which select the pair's
  merged sum or the stage's own sum for post-processing, a quarter of the 26
  bits each. In release 1.0 one flag drove all 26 bits, and a placed estimate
  of the change showed that this fan-out, not the added logic, set the path
  (runs/eco_r1.rst).

The ECO rebuilds the fan-in cones of the registers whose next state the
patch changes (the 48 stage output pixel registers and the ten first-index
registers of the decoder, named in ``eco/changed_registers.txt``) and of the
26 new registers from the netlist of the patched RTL, removes the old cone
cells, and places the new cells in the freed and free sites beside the logic
they join, with every cell of release 1.0 locked. The new flops join the
scan chains and are clocked from the leaf of the nearest register behind the
same clock gate. Repair works only on the ECO's cells and nets.

Release 1.2: the 625 ps grade
-----------------------------

Release 1.2 has the function of release 1.1 and exactly its cycle behaviour
at the ports, laid out anew from synthesis for core_clk at 625 ps (1.6 GHz).
The latencies stay 12 and 14 cycles, and no register was added. It keeps the
released outline, pins, pin order and M9 straps, which the grade's flow reads
from the release 1.1 layout, so the parent places it in the same hole.

=====================================  =============  =============
Budget                                 Release 1.1    Release 1.2
=====================================  =============  =============
period, functional mode                680 ps         625 ps
setup uncertainty, OCV                 20 ps, 5%      20 ps, 5%
input delay (streams, reset)           270 ps         270 ps
left after an input                    410 ps         355 ps
output delay (streams)                 340 ps         340 ps
left before an output                  340 ps         285 ps
SRAM read, typical view + 10%          240 ps         240 ps
left after the SRAM read               420 ps         365 ps
static drop, VDD / VSS                 1.59 / 1.83%   at most 1.59 / 1.83%
SLVT share of cells                    at most 28%    at most 28%
=====================================  =============  =============

The port delays stay in ps because the neighbours' own delays do not shrink
with this block's clock. The register-to-register budget is 605 ps after the
setup uncertainty. The SRAM read budget is the period less the uncertainty
and the derated read, which the wire, the unpack multiplexers and the window
registers' setup share.

The grade starts at 62.6% utilization over the L (cells at their scan
twins' area and the macros), inside the floorplan check's 62 +/- 2%, and the
flow may add four points after placement. Every stage's position in the
outline is that of release 1.0. The SRAM grid joins the M5 straps over each
SRAM to every sixteenth M8 strap (8.64 um apart) instead of every eighth,
which gives M6 more tracks over the columns. An SRAM draws about 1 mW, so
its stacks carry little current.

The grade's rails reach the mesh through stacks of their own placing, not
only through the M2-to-M9 stacks that stand under each M9 strap. Each rail
keeps a stack every 7.2 um of its net, but the interior ones stand 0.98,
1.55 or 2.12 um beside the M9 strap (VDD east, VSS west, in turn from rail
to rail) and end on the M8 strap of their net beside the rail; the stacks
that end a rail, and those of the VSS rail on the core's top edge, which
has no VSS M8 strap within reach, stay under the M9 straps. Every stack has
single cuts from M2 to M4. Where a rail runs more than 2 um past its last
strap stack, a feed stack up to the M8 strap stands just inside the row
end, and no rail end lies more than 2 um from a stack (the grid script
stops otherwise). M9 and the cuts on it are those of release 1.1. This
keeps the stacks' landings out of the one gcell column under each strap,
where every overflowing gcell edge of the first grade layouts lay
(runs/grade_r12.rst, section Grid revision).

The clock tree is built as for release 1.0. In run flow-r9 the mean
register arrival is 357.4 ps at SS and 208.0 ps at FF, and the port
registers lie within 11.9 ps (SS) and 6.9 ps (FF) of it (run r12-c2, with
release 1.1's grid: 343.2 ps and 202.4 ps).

Release 1.3: spare cells
------------------------

Release 1.3 is release 1.2 laid out again from its synthesized netlist, with
groups of spare cells over the standard-cell rows, so that a functional fix
after it can be made in the metal and via layers alone. It changes no
function, RTL, constraint, pin or limit of release 1.2. Spares are the one
kind of cell that serves no function when it is placed: each is tied off,
its output is left open, and it waits for a later change to wire it in, so
that the change finds its gates already on the base layers.

A full group holds 16 LVT cells in one row or in two adjacent rows:

==================  ======  ====================================================
Cell                Count   Serves
==================  ======  ====================================================
SDFHx1              2       a state bit or a pipeline register, on a scan chain
NAND2xp33           2       any small function, with the inverters
NOR2xp33            2       any small function, with the inverters
INVx1               2       polarity, and the flops' QN
AND2x2, OR2x2       1 each  enables and decodes at full drive
XOR2xp5             1       compares and parity
AOI22xp33           1       a two-way select or a hold-value multiplexer
OAI22xp33           1       a two-way select or a hold-value multiplexer
BUFx4               1       a longer new wire
TIELOx1, TIEHIx1    1 each  every spare input of the group
==================  ======  ====================================================

A full group is 6.372 um of row and 1.72 um2. A group without flops leaves
out the two SDFHx1 and is 3.672 um of row and 0.99 um2. The inputs of NAND2,
AND2, AOI22 and INV stand on TIEHI, every other input and the flops' D on
TIELO, which splits the 27 tied inputs about evenly over the two ties. A
change cuts the tie wire of the input that it needs, so no cell moves.

The rows hold 27,735 um2 less the halos (the L of 55,416 um2 less 22,472 um2
of SRAM, the halos and the strips that no row reaches). Every point of a row
lies within 20 um (Manhattan) of a group when the groups stand on a 20 um
grid, which is one group per 400 um2 of rows, about 70 groups. The
placement of release 1.3 gives:

==============================================  ======  =====  ==========
Groups                                          Count   Flops  Area
==============================================  ======  =====  ==========
full, on the 20 um grid above the band          56      112    96.3 um2
without flops, on the grid in the band          18      0      17.8 um2
without flops, for registers beyond 17 um       24      0      23.8 um2
without flops, in the zones                     23      0      22.8 um2
total                                           121     112    160.8 um2
==============================================  ======  =====  ==========

The 1,806 spare cells take 0.29 points of utilization over the L. The grid
points in the 5 um row pieces of the west and east port strips have no
place, because feed stacks stand at both ends of those pieces; their
registers are reached from the groups in the channel and the band beside.

The zones are the parts where functional changes land: the configuration
decoder and the input port registers, the stream network, and each stage's
control and post-processing, where the cones of release 1.1's ECO lie.
There the pitch is halved along y: each stage region gets groups without
flops at the points midway between two grid lines with the most zone
registers near them, until every stage region holds four groups more than
the fullest one had from the grid and the reach pass. Each of the four
stage regions (the x span of its SRAMs) holds 30 groups, so that a fix made
in every stage finds its cells four times over. No group takes a slice
site, an SRAM halo, a feed stack of the grid, or the gcells of release 1.2's
two overflowing edges and their neighbours.

The groups in the south band, the rows below the lowest SRAM, carry no
flops. The band is 22 um and more below the nearest VSS bump opening, and
the worst VSS point of release 1.2 lies there at a clock-tree leaf buffer,
so clock sinks and chain links there would raise the VSS drop, which release
1.2 left 0.02 points (about 1.1 mW) under its 1.83% share. A flop on the
free-running clock costs about 3.1 uW at 625 ps (release 1.0's 36 mW of flop
clock pins and tree over 12,500 flops, scaled from 680 ps), so the 112
spare flops draw about 0.35 mW.

The groups are made after global placement and before the chains are
stitched, on legal sites, and LOCKED, which the placers treat as fixed and
the repair steps leave alone. The gates, ties and tie nets are dont_touch.
The two flops of a group stay free, because a dont_touch flop stops the tree
builder. They take the free-running core_clk as sinks of the tree, have D on
TIELO, and join the 12 scan chains by location like every other flop, so
the chains stay balanced within one flop (1,288 or 1,289 flops each). A
flop that a later change takes into use keeps its clock and its place on a
chain, and the change rewires only D, QN and logic. The flow writes the
table of spares (``spare_cells.txt``: instance, group, cell, site,
orientation) and of groups (``spare_groups.txt``) into the build folder.

A later change clears dont_touch on the spares that it takes into use
before it rewires them, because OpenROAD refuses to connect or disconnect
a pin of a dont_touch instance, and adds them to ``spares/in_use.txt``. The
spare check (``scripts/check_spares.py``) reads the routed DEF, the table
and that list. It stops on any spare away from its site or orientation or
with another master, on a register or clock gate farther than 20 um from a
spare cell, and, among the spares not in use, on a group that is
incomplete, an input off its group's ties, or a loaded output other than a
flop's chain link (buffers that hold repair puts on a chain link count as
the link). The list is empty for release 1.3.

The grid is release 1.2's with one change. pdngen joins M5 to M6 in each
rail stack with a generated via whose M6 enclosure is 46 x 54 nm, and pads
M6 to its minimum area with a 54 x 54 nm square, which closes two or three
of the 64 nm M6 tracks. Release 1.3's stacks take the kit's VIA56 (M6
enclosure 46 x 32 nm) and a 70 x 32 nm M6 bar along the track, which meets
the M6 minimum area of 0.0021875 um2, and a 24 x 84 nm M5 bar along the M5
tracks for the M5 minimum area of 0.002 um2. The cuts stay where they were,
one V5 cut a stack as before.

Release 1.4: arming and long lines
----------------------------------

Release 1.4 mends the configuration arming and the line counts in the RTL
(the rules are in the Stencil filter array interface, sections Commit rules
and Frames and lines, and the units' changes in the sections above) and is
laid out anew from synthesis at 625 ps by release 1.3's flow, spare groups
included, in the outline, pins and M9 straps of release 1.1. Its budgets
are release 1.2's, its drop limits per rail release 1.1's (1.59% VDD,
1.83% VSS).

One rule is added to the clock tree stage. A clock buffer of x8 or more that
shares a VDD rail within 2 um of a BUFx12f or BUFx16f is moved to the
nearest free place in a row on another VDD rail, and stays FIRM there. A
root buffer (about 37 uW at the workload) and a leaf buffer (about 21 uW)
on one rail draw their current along 0.018 um M1 and M2 rails to stacks
7.2 um apart, and such a pair, in the part of the die farthest from the VDD
bumps in y, set the worst VDD drop of the first layout (1.66%). The rule
moves about ten buffers by one or two rows.

Pending sets
------------

Since release 1.5, config_decoder keeps pending sets (the rules are in the
Stencil filter array interface, Commit rules). A set of a stage holds 238
bits (25 coefficients, shift, offset, height, mode, one-hot source, enable
and join), a set of an output 19, and each set two 4-bit ages, one per
input. Each stage carries the tag of the frame that it started (its input
and 4-bit age), and from release 1.6 a flag that it holds that frame's
start, set when the start is in its input register and cleared when its
output presents the start or when it is aborted. The downstream stage of
a pair takes the flag and tag of the pair's frame.

Release 1.6 sizes the sets by NUM_STAGES. A set that no held frame keeps is
dropped at the end of the cycle, unless it is the newest one and no set
arms, and a stage holds one frame's start at most.
So a stage target keeps at most NUM_STAGES - 1 sets for frames on their way
and one for the frames to come, and an output one more, however many frames
were lost ahead of it. The sets are NUM_STAGES per stage and NUM_STAGES + 1
per output (four and five in this block), which holds for every NUM_STAGES
from 2 to 5. Each target keeps its sets in slots with a valid bit and a
matrix of which slot was armed first, so that a set can be dropped from the
middle without moving any set. An arming writes the first free slot. Where
every slot is taken, each other stage (for an output, each stage) held a
frame that maps to a set of its own in the cycle before, so no stage took a
new frame then and the newest set has no frame. The arming then writes the
newest set's slot, which keeps the write enables of the 238-bit slots on
registers.

Release 1.7 judges every frame by the set that it maps to. A 4 x 4 matrix
holds, for each stage, the stages whose frames can reach its output (the
stage and its feeders in turn), registered a cycle behind the routes. A set
is kept by a held frame that maps to it where the stage that holds the
frame is in the matrix row of the set's source, of an older set's source or
of the active source. Each target registers which slot comes after the
oldest, and the ages of both, so that a start of frame maps to the oldest
set when it is new for that set and not for the next one (newer sets have
lower ages, so a frame new for any of them is new for the next). The next
slot is found as the one with exactly one earlier set, from pairs of
earlier sets, so that it comes no later than the oldest.
The active values keep two 4-bit ages, loaded a cycle after a commit from
the committed slot (whose ages go on stepping) so that the commit stays off
their inputs, and set to 15 after a commit while armed at once. The
downstream stage of a pair gives the upstream stage a refusal for each of
its two possible sources, which keeps a pair from starting a frame that the
downstream stage must drop.

A frame's start leaves a stage 12 cycles after the beat of its pixel (2,
0), or of the flush row that stands in for it, and that beat comes less
than one frame period after the frame's start for every frame that keeps
the blanking rules, because the minimum vertical blanking alone spans the
flush rows (four rows and 14 cycles for a pair, with the pair's blanking).
Frames that keep the blanking rules and are all taken therefore never need
more sets than the stages ahead of a target. The extra set serves the
frames lost at a busy or disabled stage.

The sets take 16 x 238 + 10 x 19 = 3,998 bits, with ages 4,206 flops, and
with the slot order and the held flags raise config_decoder at synthesis
from 2,799 um2 in release 1.5 (run r15-m) to 3,530 um2 (run r16-h), 1.3
points of the L. The placed utilization rises to 70%, above the starting
utilization's band, in the same outline. Release 1.7's keeping, mapping,
active ages and refusals, synthesized at high effort, raise config_decoder
to 3,997 um2 (run r17-e), and the placed utilization to 71.1%.
