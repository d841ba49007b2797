Release 1.3: spare cells
========================

Release 1.3 is release 1.2 laid out again from the grade's synthesized
netlist with 121 groups of spare cells over the rows, so that the next
functional fix can be made in the metal and via layers alone. Its flow is
the grade's with the scripts of ``spares/flow`` put over it (the spare stage
``spare_cells.tcl``, the placement script that calls it before the chains
are stitched, and a grid script over the grade's), in the build folder
``build/stencil_array_r13``. All runs below use 8 threads, except where a
diagnostic run says otherwise. Slack is the flow's reading at global route
(SS setup, FF hold). Overflow counts the gcell edges over the derated
global-route capacity, from the router's statement, after global routing
and after the repair on the global routes.

Spare placement
---------------

The spare stage runs after the first global placement. It reads the rows,
the fixed cells, the slice-site table, the SRAMs, the grid's feed cuts
near the row ends and the two gcells of release 1.2's overflowing edges,
and places groups on legal sites around grid points 20 um apart. Grid
points with no place within 10 um are dropped (12, all in the 5 um port
strips, whose row pieces end in feed stacks on both sides). A reach pass
adds groups without flops wherever a register or clock gate is farther
than 17 um from a spare cell (3 um of the 20 um rule are kept for the
legalizer), and the zone pass adds groups without flops at half the pitch
until each stage region holds 30.

.. figure:: spares_r13.png

   Spare groups of run r13-v6, the released layout (its final DEF): red with
   flops, blue without, green the three gcells that the router listed over
   their derated capacity after the repair (scripts/spare_map.py).

.. list-table:: Spares of the released layout (run r13-v6)
   :header-rows: 1

   * - Figure
     - Value
   * - groups (full / without flops)
     - 121 (56 / 65)
   * - by stage region (stage 0 / 1 / 2 / 3 / shared)
     - 30 / 30 / 30 / 30 / 1
   * - spare cells, area
     - 1,806 cells, 160.8 um2 (0.29 points over the L)
   * - spare flops
     - 112, on the 12 chains of 1,288 or 1,289 flops (15,463 in all)
   * - worst register distance to a spare cell (limit 20 um)
     - 16.9 um, a clock gate of stage 0 (scripts/check_spares.py on the final DEF)

Trials
------

.. list-table:: Release 1.3 trials at global route (overflowing edges before / after the repair)
   :header-rows: 1

   * - Run
     - What changed
     - Groups (flops)
     - Overflow
     - Setup / hold (ps)
   * - r13-a
     - first spare stage: full groups on the grid, full groups for reach
     - 129 (172)
     - 10 / 5
     - final +9.3 / +7.5
   * - r13-b
     - grid points without a place within 10 um dropped, reach groups without flops
     - 117 (148)
     - 20 / 8
     - +7.4 / +7.5
   * - r13-c
     - r13-b, groups weighed toward the emptiest room within 4 um
     - 121 (148)
     - 13 / 9
     - +9.0 / +8.0
   * - r13-e
     - r13-b, a second global placement around the fixed groups
     - 117 (148)
     - 34 / 19
     - +11.4 / +5.8
   * - r13-x1
     - diagnostic: no group in the south band
     - 104 (136)
     - 7 / 6
     - +9.3 / +7.5
   * - r13-x2
     - diagnostic: only the 18 band groups
     - 18 (36)
     - 9 / 7
     - +5.0 / +6.9
   * - r13-x4
     - r13-b, band groups without flops, feed clearance 0.5 um
     - 121 (112)
     - 15 / 10
     - +10.1 / +6.4
   * - r13-x5
     - r13-x4, no group in the band below the channels
     - 117 (114)
     - 10 / 9
     - +8.0 / +6.6
   * - r13-g1
     - r13-x4 spares, M5 and M6 of every stack reshaped (bars at the rails)
     - 121 (112)
     - 10 / 1
     - +7.6 / +7.5
   * - r13-g2
     - r13-g1 with the M6 bars on the M6 tracks
     - 121 (112)
     - 4 / 4
     - +9.1 / +8.3
   * - r13-g5
     - r13-g1 with the bars kept inside the die (release candidate one)
     - 121 (112)
     - 10 / 1
     - +7.6 / +7.5
   * - r13-v1
     - r13-g5, VSS stacks moved with four-cut arrays
     - 121 (112)
     - 13 / 11
     - +8.3 / +6.6
   * - r13-v4
     - r13-g5, VSS stacks under the M9 straps with four-cut arrays
     - 121 (112)
     - 6 / 1
     - +8.3 / +7.4
   * - r13-v5
     - r13-v4 with the M6 bars on the tracks
     - 121 (112)
     - 2 / 2
     - +9.4 / +7.2
   * - r13-v6
     - r13-v5 with the VSS feed arrays kept clear of the groups (released)
     - 121 (112)
     - 5 / 3
     - +6.8 / +6.3

Runs r13-x1 and r13-x2 were made by editing the copied spare script in
their build folders (r13-x1: rows below 12 um blocked, registers below
18 um or east of 355 um left out of the reach pass; r13-x2: only the grid
line in the band, no reach or zone pass). They are diagnostics only and do
not rebuild from committed files. Two more trials stopped in the spare
stage: r13-x3 (band below the channels and strips blocked) and r13-g4
(band below the channels held to half density at placement) left output
port registers or band registers beyond reach.

Where the overflow came from
----------------------------

Every spare arrangement left 5 to 19 edges after the repair, against 2 for
release 1.2, and the diagnostics showed the same with groups only in the
band (7) and with none there (6). The edges moved from run to run but lay
on gcells that hold moved supply stacks, and the router's table put most of
them on M6 (r13-a: 7 of 10 before the repair, r12 flow-r9: 5 of 8). So the
cause was in the grid, and the spares only moved the cells that found it.
pdngen joins M5 to M6 with a generated via whose M6 enclosure is 46 x 54 nm
and pads M6 with a 54 x 54 nm square, which closes two or three of the
64 nm M6 tracks at every stack. Release 1.3's grid script gives each stack
the kit's VIA56 (M6 enclosure 46 x 32 nm), a 70 x 32 nm M6 bar along the
track for the minimum area and a 24 x 84 nm M5 bar. That took the M6 edges
before the repair from 5 to 9 down to 0 or 1 (r13-g1, r13-g2).

With the bars at the rails (r13-g5) the kit's deck flagged a new class,
M6.S.3 and M6.S.4 (tip-to-tip spacing of 40 nm between M6 on adjacent
tracks, read with the shapes grown 48 nm across): 30 markers in the 72
windows that its sign-off draw reached before it was stopped. A bar at the
rail lies 46 nm from the next track's wires, outside the router's
end-of-line reach of 40 nm, so the router let a wire's tip end 34 nm from
the bar's tip. On the track (r13-v5) that gap is 32 nm, inside the router's
reach, and its end-to-end rule of 40 nm applies.

Run r13-v5 left 2 edges, both on M2. Its spare stage found the feed cuts
by the name of the single cut, and so missed the VSS feeds, whose stacks
now keep their four-cut arrays. Run r13-v6 finds every cut from M2 to M3
(7,491 feed cuts blocked, against 3,623), which puts 17 of the 121 groups
elsewhere (those near VSS feeds and the later groups placed around them),
and leaves 3 edges after the repair. It is the released layout:

.. list-table:: Overflowing gcell edges of r13-v6 after the repair
   :header-rows: 1

   * - Gcell (um)
     - Capacity / usage
     - Where
   * - 114.57-115.14, 5.70-6.27
     - 17 / 18
     - south band below stage 1's channel, 7.8 um from the nearest spare cell, no stack in the gcell
   * - 114.57-115.14, 7.98-8.55
     - 16 / 17
     - the same gcell column, 5.5 um from the nearest spare cell
   * - 266.19-266.76, 3.42-3.99
     - 16 / 17
     - south band below stage 3's first channel, at the edge of a VSS stack column, 4.8 um from the nearest spare cell

.. figure:: congestion_r13-v6.png

   Overflowing gcell edges of run r13-v6 after the repair
   (scripts/congestion_map.py).

Before the repair r13-v6 had 5 edges: 3 on M2, 1 on M4, 1 on M6. The gcell
column at 114.57 um held an overflowing edge before the repair in release
1.2 (flow-r9) and in every release 1.3 trial; with the M6 edges gone it is
the last, on M2, where the cells' pins take the tracks. The no-overflow
target stays open for release 1.3.

Drop
----

The sign-off ir runs only on a routed database: on the first placed
database that held the spares it stopped with "extraction found no routed
net" (324 s), so the drop was read on each candidate's final layout with
``signoff run --only ir`` and ``scripts/check_rail_drop.py``:

.. list-table:: Static drop per rail (limits 1.59% VDD, 1.83% VSS)
   :header-rows: 1

   * - Run
     - VDD
     - VSS
     - Power
     - Worst VSS point
   * - flow-r9 (release 1.2)
     - 1.45%
     - 1.81%
     - 98.3 mW
     - clock leaf buffer in the band, 311.4 / 2.7 um
   * - r13-a
     - 1.35%
     - 1.87% (over)
     - 101 mW
     - clock leaf buffer in the band, 312.3 / 2.2 um
   * - r13-g1
     - 1.44%
     - 1.92% (over)
     - 99.8 mW
     - clock buffers in the band, 311.7 / 5.9 um, and mid-span on the rail at 18.9 um
   * - r13-v4
     - 1.28%
     - 1.61%
     - 101 mW
     - band below stage 3's columns, 300 to 310 um

The spares raised the VSS drop past its share (R13-1) at clock buffers in
the south band and mid-span on rails between stacks, which moved from run
to run with the tree. Release 1.2's grid revision had raised VSS from
1.58% to 1.81% by moving the stacks and narrowing their cuts from M2 to
M4. Keeping the VSS stacks under the M9 straps with their four-cut arrays,
as in release 1.1, took VSS to 1.61% (r13-v4); moving them with four-cut
arrays overflowed 11 edges (r13-v1). VDD keeps release 1.2's moved,
single-cut stacks.

Sign-off
--------

Run r13-v6-record: ``signoff run signoff/stencil_array_r13.toml --record
-j 6`` on r13-v6's final layout (``-D run=stencil_array_r13v6``, the build
folder of the trial; the same DEF, MD5 91cec9be0df738e62179b13741da7cc1,
was rebuilt byte for byte in ``build/stencil_array_r13`` from commit
1d50e82). It printed SIGNOFF PASS with 29 checks passed and wrote the 18
record figures of ``stencil_array-r13`` to ``runs/signoff.csv``:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 452 s
   PASS  rtl          7 of 7 items passed, 1213 s
           note: not a full proof: 308 of 48413 compare points rest on 20000 random cycles
   PASS  frozen       5 of 5 items passed, 578 s
   PASS  ir           2 of 2 items passed, 2029 s
   PASS  drc          3 of 3 items passed, 3149 s
           note: the deck ran on 141 of the die's 703 windows; --seed draws others
           note: 92897 markers lie in 18 rules that stock blocks break too, and are not judged
   PASS  slack        36 of 36 items passed, 764 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS stencil_array-r13: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The equivalence and rtl checks passed with no entry for the spares: with
scan_en at 0 the spare flops drive nothing that is compared, and the
spare gates drive nothing at all. Setup is +12.5 ps at SS, hold +18.6 ps
at SS and +6.0 ps at FF, shift setup +4,802 ps, power 100.0 mW (clock
16.7 mW), drop 1.32% VDD and 1.60% VSS (``scripts/check_rail_drop.py``),
mutants 96.7% and 100%. The tip-to-tip class M6.S.3 / M6.S.4 of r13-g5 did
not appear. The project's own checks on the same DEF passed (``make
spare-checks``: floorplan 64.6% over the L and SLVT 7.9%, slices 0 moved,
spare check, scan shift through 12 chains, four-state reset_traffic, 65 of
65 random starts). The views of release 1.3 were built and checked on it
(``make views views-check RELEASE=1.3``, run views-r13-v6: 107 pins, 0
faults, 4 planted faults caught, models within 0.8 ps at SS and 0.7 ps at
FF).

What failed or went unchecked
-----------------------------

- The no-overflow target: 3 edges after the repair remain (above).
- The sign-off run of r13-g5 was stopped before its DRC finished, when the
  drop had already failed its goal; its 30 tip-to-tip markers come from
  the 72 windows that it had drawn.
- r13-v5's sign-off run was stopped once r13-v6 replaced it.
- DRC: the default draw (141 windows) and ``--seed 2`` (run
  r13-v6-drc-seed2, 3 of 3, 94,776 markers in the 18 stock rules) passed,
  212 of 703 windows together; the ``--seed 3`` draw was stopped after 18
  windows and gives no verdict.
- The ECO that takes spares into use has not been made.
- The rtl check rests 308 of 48,413 compare points on random cycles; the
  equivalence checker's proof of the final netlist stands beside it in
  ``make signoff``.
