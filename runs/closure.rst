Closure of the frozen RTL
=========================

This record covers the closure work after the RTL freeze: the hold buffers,
the global-route overflow and the placement reading, each fixed at its
cause, up to the signed-off run flow-r1. The timer correlation that came
first is in runs/timer_correlation.rst. Runs are listed in runs/runs.rst.

Hold buffers
------------

The routed database of flow-base carried 12,551 hold buffers (918 um2,
0.79 mW of the cells' 76.9 mW at the workload in sign-off's power check).
``report_hold_buffers`` (flow/settings.tcl) walks each chain of buffers to
its loads and counts the buffers by the end of the worst early path through
each load, and by where the launch and capture clocks hang in the tree. A
chain that serves several loads counts once for each, so the classes add up
to more than the total.

.. list-table:: Hold buffers by class, final databases
   :header-rows: 1

   * - Class
     - flow-base
     - flow-r1
   * - into SRAM inputs, across the SRAM clock gate
     - 6,840
     - 525
   * - shift (scan flop to scan flop)
     - 3,450
     - 1,537
   * - functional register to register
     - 4,285
     - 595
   * - of which launch and capture behind different clock gates
     - 2,037 (functional), 1,132 (shift)
     - 537 (functional), 907 (shift)
   * - total buffers (area)
     - 12,551 (918.2 um2)
     - 2,613 (179.4 um2)
   * - power of the hold buffers (sign-off power check)
     - 0.787 mW of 92.9 mW
     - 0.127 mW of 89.7 mW

The largest cause was the timer, not the tree. Under the router's default
sign-off aim, early data were hastened by a crosstalk model that sign-off
does not use. At the tree stage this read the SRAM write-data paths about
30 ps shorter than sign-off does, and repair padded every SRAM input with two
or three buffers. On the final database of flow-base the worst hold slack
into stage 0's second line-buffer SRAM was +44.6 ps, almost all of it buffer
delay. With the aim off (flow-c1) the count fell to 2,472 with nothing else
changed. The classes that remain are the ones the plan expects: shift paths,
where a chain link crosses from one clock leaf or gate to another, and the
SRAM inputs, whose 50 ps hold the SRAM clock lead covers only in part.

Two further causes were looked at and left. The scan chains take about 0.1
buffer per flop, under the quarter per flop that chains usually need, so
ordering them by clock leaf would gain little. The SRAM clock gates already
hang near the top of their stage's gated branch (the tree stage of flow-r1
moved 14 of them two levels up and 2 three levels up), and the stage clock gate in front of them
limits how early they can be clocked: in flow-r1 the SRAMs lead the mean
register arrival by -1.6 to +84.8 ps at SS against the aim of 70 ps. A hold
margin was not added: with the flow's timer reading as sign-off's, the last
repairs leave the worst hold end at +6.8 ps at FF, and the integration notes
state the margin that the parent keeps.

Global-route overflow
---------------------

flow-base left 1,695 derated gcell edges over capacity after the repair at
global route, almost all of them horizontal, over the middle pair of
back-to-back SRAM columns (x 143 to 177 um) and over stage 3's sandwich pair
(x 279 to 312 um). Over an SRAM only M6 runs horizontally, and the global
router gave it 3 derated tracks a gcell edge there instead of about 6.7. The
cause was the SRAM power grid, which joined every M5 strap to every M8 strap
above it, 0.54 um apart: the M6 enclosures of those stacks closed most of
the M6 tracks. Deleting those stacks from a copy of a tree-stage database took
the same route from 1,534 to 525 overflowing edges.

The nets across the middle pair were traced to their registers: 369 of the
581 came from the configuration decoder's staging copies of both inputs to
the shadow coefficient sets of all four stages, a broadcast that must cross
the columns whichever side its ends stand on. Three floorplan changes were
tried and dropped. A channel across the middle of every column (the lower
SRAMs on the south edge) gave 3,100 edges and 8 router violations (flow-x1);
the decoder's registers held in the south band gave 2,144 (flow-x2) and,
with the stacks thinned, 577 (flow-x4); routability-driven placement gave 62
(flow-x7).

.. list-table:: Overflowing gcell edges after the repair at global route
   :header-rows: 1

   * - Run
     - Change
     - Edges
   * - flow-base
     - aim on, stacks at every M8 strap
     - 1,695
   * - flow-c2
     - aim off, setup repair at placement
     - 1,810
   * - flow-x6
     - SRAM stacks kept at every eighth M8 strap (4.32 um)
     - 48
   * - flow-d1
     - the RTL change for output line lengths
     - 15
   * - flow-x10
     - cells under each SRAM column held to half density at placement
     - 8
   * - flow-r1
     - the same, blockages removed after global placement
     - 10

The SRAM grid now keeps one stack in eight (flow/pdn.tcl). Sign-off's grid,
IR and routing checks passed on flow-x6. The edges left in flow-d1 were all in
the bands below the columns, the only place below the macros with every
horizontal layer free, where the stage outputs run east to the output
registers and stage 3's own buses pass under its pair. Soft blockages at 50 %
density over those bands during global placement left 8 edges in flow-x10
and 10 in flow-r1, each one track over its derated capacity: six at the
south edge under stage 3's pair and four in stage 1's channel just above
its band. The
router finds free tracks at each of them, and detailed routing ends with no
violation. Placement densities of 0.55 and 0.50 everywhere gave 27 and 40
edges, and the whole band at half density gave 25, so these were not kept.
The 10 edges of flow-r1 are left open, and detailed routing was started
with them.

.. image:: congestion_flow-base.png
   :alt: Overflowing gcell edges of flow-base over the die and the SRAMs

.. image:: congestion_flow-r1.png
   :alt: Overflowing gcell edges of flow-r1

Placement reading
-----------------

Placement now repairs setup on the placed wires with ideal clocks, as the
later stages do. The slack at each stage of flow-r1, at SS on the wires that
the stage has, beside sign-off's final figure:

.. list-table:: Setup slack through flow-r1 (ps)
   :header-rows: 1

   * - Stage
     - Setup, SS
     - Hold, FF
     - SLVT
   * - placement (ideal clocks)
     - +32.0
     - -0.9
     - 9.8 %
   * - clock tree
     - +11.2
     - +5.0
     - 8.1 %
   * - global route, after repair
     - +11.0
     - +7.6
     - 8.0 %
   * - detailed route, extracted
     - +15.1
     - +6.8
     - 8.0 %
   * - ECO and final
     - +15.0
     - +6.8
     - 8.0 %
   * - sign-off, signoff-r1
     - +22.4
     - +6.3
     -

The worst placed paths of flow-r1 run into the first level of the adder
tree (stage 2's ``gen_level1[1].sum_q[15]``, from a product register, +32.0
ps), and from a tap's coefficient register through its radix-4 digit select
and the full-adder chain of its partial product (stage 1's ``gen_tap[23]``,
``partial_q[7]``, +32.1 ps). No class of path reads
worse than -34 ps after the repair. Before it, flow-c1 read -36.9 ps at
placement with the same timer, and flow-base -269.8 ps with the old aim, on
the configuration decoder's commit paths into stage 3's coefficient registers.
