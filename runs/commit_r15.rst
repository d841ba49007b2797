Release 1.5: commit on the arming frame
=======================================

Release 1.5 is release 1.4's RTL with ``eco/r15/1_rtl.patch``: frame ages
carried with every start of frame, pending sets in every stage and output,
and the coefficient registers loaded a cycle after the commit. It is
synthesized at 625 ps and laid out by release 1.4's flow with
``r15/flow/3_place.tcl`` and ``r15/flow/spare_cells.tcl`` over it, in
``build/stencil_array_r15``. All runs use 8 threads. Slack is the flow's
reading (SS setup, FF hold) unless a sign-off run is named. Overflow counts
the gcell edges over the derated global-route capacity, from the router's
statement, before and after the repair on the global routes.

Utilization and the spare stage
-------------------------------

The pending sets add 1,724 um2 to the configuration decoder at synthesis
(2,712 against 988 um2), about 3.5 points of the L, and the layouts place
at 68 to 69% where release 1.4 placed at 64%. The spare stage of the first
run (r15-a) stopped: registers had spread into
the 5 um strip between the west edge and the first SRAM column, up to
y = 137 um, where no spare group fits and none lies within reach::

   Error: 3_place.tcl, 43 spares: no place within reach of the register at 4.14 27.34

The placement script now blocks both strips above the stream ports during
global placement and holds the corners below them to half density. Two more
stops showed that the spare stage's search for a group near a far register
looked only 12 um up and down: an output register at (358.4, 27.6) um had a
free row 17 um below it in the south band. Where the least crowded place
near a far register's neighbours lies beyond its reach, the stage now takes
the nearest place to the register, searched over the whole reach.

The floorplan check's utilization bands (62% +- 2 placed, 4 more final)
come from the starting utilization of release 1.0. Release 1.5 misses them
by the pending sets, so ``make signoff`` and CI list that miss
(``--listed-miss utilization``), and the check fails if it ever passes.

The commit paths
----------------

.. list-table:: Release 1.5 layout runs
   :header-rows: 1

   * - Run
     - What changed
     - Setup / hold (ps)
     - Overflow before / after repair
   * - r15-a
     - first layout, two sets a stage and three an output
     - stopped at the spare stage
     - n/a
   * - r15-b
     - three and four sets, strips blocked, nearest place for far registers
     - -1.1 / +6.7 (11 ends fail)
     - 8 / 4
   * - r15-c
     - the newest set chosen in the commit cycle
     - stopped, -177.6 on the global routes
     - 27 / 22
   * - r15-d
     - the choice made a cycle ahead
     - stopped, -65.5 on the global routes
     - 10 / 7
   * - r15-e
     - synthesis at high effort
     - stopped, check_placement after the repair
     - 14 / n/a
   * - r15-f
     - coefficients loaded a cycle after the commit, high effort
     - +6.1 / +6.5
     - 4 / 3
   * - r15-g
     - as r15-f at the default effort (``R15_SYNTH_EFFORT=``, build
       folder ``build/stencil_array_r15_b``)
     - +16.7 / +6.6
     - 10 / 6
   * - r15-h
     - sets read through four entries (R15-6), high effort, build folder
       ``build/stencil_array_r15_h``
     - +24.9 / +6.5
     - 8 / 5
   * - r15-i
     - as r15-h at the default effort (``build/stencil_array_r15_i``)
     - +3.6 / +5.8
     - 11 / 7
   * - r15-k
     - as r15-i with the SRAM clock buffers kept off strong buffers' VDD
       rails (``r15/flow/4_cts.tcl``, ``build/stencil_array_r15_k``)
     - +4.5 / +6.9
     - 16 / 9
   * - r15-l
     - as r15-k, and no buffer moved onto a rail with a strong buffer
       within reach (``build/stencil_array_r15_l``)
     - +7.2 / +6.1
     - 9 / 4
   * - r15-m
     - as r15-l, the rail rule searching six rows and 80 sites each way
       (``build/stencil_array_r15_m``)
     - +5.2 / +5.8
     - 9 / 6

r15-b closed all but 11 ends, every one a load enable of stage 3's
coefficient, shift and offset registers, on a path from stage 1's queue
head through the joins of stages 2 and 3 to 217 enables::

   u_config_decoder.gen_stage[1].head_q[0]$_DFFE_PP_/CLK          349.35
   ...
   gen_stage[3].u_filter_stage.u_post_process.shift_q[0]$_DFFE_PP_/D   911.72
   slack (VIOLATED)                                                 -1.10

Choosing the newest set in the commit cycle (r15-c) put a set compare and
the 238-bit set multiplexer behind the frame ages: synthesis estimated the
clock missed by 173 ps and relaxed the whole design, and the global routes
read -177.6 ps. Making the choice a cycle ahead (r15-d) brought synthesis to
-53 ps, but the global routes still read -65.5 ps, now in the adder trees
of stages 1 to 3 as well as at the load enables. r15-e (high effort)
stopped in the route stage's placement check after the repair (a leaf clock
buffer overlapping a register), with -72 ps on the global routes in the
same classes.

The load enables were the common cause: 217 registers per stage hung on the
late commit signal. From r15-f on, those registers and the mode bit load in
the cycle after the commit from the committed set's slot, with the enable
from a register. The stage takes the frame's first pixel into its input
register in the commit cycle and reaches the coefficients rows later, so no
beat changes (all twelve bench cases pass unchanged). r15-f and r15-g both
closed at the flow's timer.

The equivalence checker gave no verdict on r15-f's final netlist::

   Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found

Synthesis of the reference had warned that a stage's three sets were read
with a two-bit index (``this read of gen_stage[0].set_values_q can pass the
end of [2:0]``), which the reference takes as unknown and the netlist as any
value. The sets are now read through four entries, the fourth a copy of the
first, and the checker proved the synthesized netlist EQUIVALENT in 30 s.
r15-h and r15-i are r15-f and r15-g again on that RTL. r15-h, at high
effort, closes with +24.9 ps and leaves 5 overflowing edges after the
repair, but one register of stage 3's line buffer ended 20.33 um from the
nearest spare cell (reach 20 um); it moved after the spare stage. A build
reach of 15 or 16 um instead of 17 (run r15-j) left the zone groups unable
to even out the stage regions. r15-i, at the default effort, passes the
spare check (worst register 17.01 um) with +3.6 ps.

The drop of the sign-off run r15-i-record failed the release's goal (at most
1.83%, and 1.59% on VDD by ``scripts/check_rail_drop.py``)::

   fail ir_drop_pct: 1.854 (at most 1.83)
   drop/VDD: 1.854 % (at most 3), 13 mV at sram_clock_buffer14775 (194.184, 94.77)
   drop/VSS: 1.7441 % (at most 3), 12.2 mV at clkbuf_leaf_160_core_clk (321.3, 3.78)

Its 28 other checks passed (setup +8.6 ps SS, hold +19.7 / +5.7 ps SS / FF,
power 108.3 mW). The worst VDD points were four BUFx16f that the clock tree
stage puts beside stage 2's clock gate to clock its SRAMs early, all on the
rail at y = 94.77 um; the clock tree stage keeps strong buffers off each
other's rails, but placed them before the SRAM clock buffers existed. r15-k
applies the same rule again after the SRAM clock buffers are placed, which
moved 13 buffers by one to three rows, but its drop check (run r15-k-ir,
``signoff run --only ir,goals``) still read 1.78% on VDD, under a buffer
that the rule had moved next to another strong one. r15-l also keeps a
buffer from moving onto a rail with a strong buffer within reach; where no
such place lies within three rows, the buffer stays (its report lists 13
such cases). Its sign-off run r15-l-record reads 1.65% on VDD and 1.74% on
VSS: the goal of 1.83% holds, and VDD stays 0.06 points over release 1.1's
1.59%, which ``scripts/check_rail_drop.py`` lists as a miss
(``--listed-miss VDD``; on release 1.4's sign-off, where VDD passes, the
listed miss fails the check).

The 13 buffers that stayed were the SRAM clock buffers of stages 1 and 2:
a stage's four SRAM clock buffers are all inserted at its clock gate, so
the first two took the free rails next to it and the rest found none within
three rows and 10 sites left or right (0.54 um), while stage 2's gate kept
three BUFx16f and its root buffer on two neighbouring rails. r15-m searches
six rows up and down and out to 80 sites (4.3 um) each way, nearest place
first, and moves every buffer that shares a strong buffer's rail (20 in the
first pass, 10 after the SRAM clocks, none left), none by more than 2.7 um across and 1.35 um up or down.
Synthesis and placement are r15-l's byte for byte. Its drop check (run
r15-m-ir) reads 1.42% on VDD (9.9 mV, still at stage 2's root buffer
clkbuf_0__020812_) and 1.73% on VSS, so both rails drop less than in
release 1.1, and ``make signoff`` no longer lists the VDD miss. The flow
closes r15-m at +5.2 ps setup and +5.8 ps hold (r15-l: +7.2 and +6.1 ps),
with 14.1% SLVT cells (r15-l: 17.0%); its worst setup ends are product
registers of the multiplier arrays of stages 0 to 2 and adder tree sums of
stage 2, where r15-l's were partial products of stage 3. The global routes leave 6 gcell
edges one track over after the repair, all in the south band in the gcell
columns at 114.0 to 115.1 um, between the supply stack columns at about
111.5 and 115.7 um, the column that overflowed in every run of releases 1.2
and 1.3 (r15-l: 4, three of them there); no run of this release was made to
lower the count. r15-m is the released layout: its final DEF has the MD5
digest c2e8d8fff75fd27522ee428273ccce65, which ``make signoff`` checks on a
rebuild.

.. figure:: congestion_r15-m.png

   Overflowing gcell edges of run r15-m after the repair
   (scripts/congestion_map.py).

The spare stage is release 1.4's with the changes above (section
Utilization and the spare stage). On r15-l and r15-m, which share their
placement, it placed 125 groups, 56 of them with flops (112 spare flops),
31 in each stage region, 1,862 cells of 164.8 um2. The spare check passes
on r15-m's final DEF: every register and clock gate within 17.01 um of a
spare cell (limit 20 um), none moved, none in use.

.. figure:: spares_r15.png

   Spare groups of run r15-m (its final DEF): red with flops, blue without
   (scripts/spare_map.py).

Sign-off
--------

Run r15-l-record, ``signoff run --record -D run=stencil_array_r15_l`` on
r15-l's final DEF, printed SIGNOFF PASS with 29 checks (setup +9.0 ps, hold
+19.8 / +6.0 ps SS / FF, drop 1.65% VDD and 1.74% VSS, 108.6 mW), and run
flow-r13, one ``make signoff THREADS=8`` on a clean clone of commit 788cb1f
with an empty build folder, rebuilt r15-l byte for byte (digest 5f6c372f...),
proved it EQUIVALENT and printed SIGNOFF PASS with the release bars (30
checks, record 20 of 20) in 55.9 minutes, its own checks passing with the
VDD drop and the utilization as listed misses. CI run ci-r15-b on the same
commit passed in 21.3 minutes. r15-m then replaced r15-l for its VDD drop.

Run r15-m-record is ``signoff run --record -D run=stencil_array_r15_m`` on
r15-m's final DEF, at commit 51f32ce's sources and bench. It printed SIGNOFF
PASS in 50 minutes and wrote release 1.5's 18 rows of ``runs/signoff.csv``
again. Excerpt of its summary (each check's verdict line)::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 60 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 71 s
   PASS  structure    7 of 7 items passed, 84 s
   PASS  design       14 of 14 items passed, 113 s
   PASS  grid         7 of 7 items passed, 116 s
   PASS  frozen       5 of 5 items passed, 223 s
   PASS  crossings    2 of 2 items passed, 351 s
   PASS  macros       7 of 7 items passed, 387 s
   PASS  equiv        6 of 6 items passed, 389 s
   PASS  lvs          7 of 7 items passed, 456 s
   PASS  electrical   13 of 13 items passed, 685 s
   PASS  parasitics   3 of 3 items passed, 687 s
   PASS  slack        36 of 36 items passed, 691 s
   PASS  corners      11 of 11 items passed, 691 s
   PASS  coverage     3 of 3 items passed, 697 s
   PASS  rtl          7 of 7 items passed, 734 s
   PASS  bench        15 of 15 items passed, 743 s
   PASS  exceptions   3 of 3 items passed, 1110 s
   PASS  constrained  19 of 19 items passed, 1112 s
   PASS  clocks       10 of 10 items passed, 1112 s
   PASS  sdc          20 of 20 items passed, 1112 s
   PASS  power        3 of 3 items passed, 1730 s
   PASS  ir           2 of 2 items passed, 1950 s
   PASS  routing      6 of 6 items passed, 2099 s
   PASS  gatesim      24 of 24 items passed, 2214 s
   PASS  mutants      2 of 2 items passed, 3005 s
   PASS  drc          3 of 3 items passed, 3022 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS stencil_array-r15: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its figures: setup +9.2 ps (SS), hold +19.9 / +5.7 ps (SS / FF), scan
shift +4,786 ps, power 108.3 mW at the workload (clock 17.6 mW), drop 1.42%
VDD (9.9 mV at clkbuf_0__020812_, (195.156, 95.31) um) and 1.73% VSS
(12.1 mV at clkbuf_leaf_160_core_clk, (321.3, 3.78) um). The DRC deck ran
258 rules on the default draw (141 of 703 windows) and left 92,178 markers
in 19 rules that stock blocks break too, none in any other (r15-l: 92,075
in 18; the new rule is GATE.S.1, 11 markers). The rtl check proved 18,586
of 18,867 registers' next states equal to the RTL and found 0 differences
on the other 281 in 64 random runs of 20,000 cycles; the equiv check proved
all 18,866 against the synthesized netlist. Coverage reached 617 of 621
lines and 336 of 338 branches. The mutants check caught 28 of 30 (one set
aside) and 20 of 20 control mutants; its survivors were 12, which
``scripts/reset_from_unknown.sh`` catches (test plan), and 3, stage 3
counting a frame it takes at a commit from stage 1's output as an s0 frame,
which the bench's ``chain_stage_source`` segment (commit 4fc941b) now
catches on a mutated copy.

Run views-r15-m, ``make views views-check`` on r15-m's build, passed: 107
pins, 0 faults, the 4 planted faults of its self-test caught, and the
timing models within 0.9 ps (SS) and 0.3 ps (FF) of the block at every
port. The project's own checks on r15-m's final database passed: the
floorplan check (utilization 68.9% listed, SLVT 14.1%), slices (0 of 8,264
moved), spares (worst register 17.01 um), the scan shift simulation (12
chains, 13 of 13 runs) and reset_traffic on the netlist in four states;
the equivalence checker proved its final netlist EQUIVALENT to the RTL.

Run flow-r14 is one ``make signoff THREADS=8`` on a clean clone of commit
ff3926f with an empty build folder, beside CI run ci-r15-c for its first 18
minutes. It took 47.9 minutes. The rebuilt final DEF matched r15-m's digest
(c2e8d8ff...), the equivalence checker proved the final netlist EQUIVALENT
to the RTL, and ``signoff run --release`` (signoff-r15-r14-release) printed
SIGNOFF PASS with 30 checks, the record check comparing 20 figures with
``runs/signoff.csv`` (record 20 of 20). Its figures are r15-m-record's
except the mutants check, which now runs the bench with
``chain_stage_source`` and catches 29 of 30 (only survivor 12 left) and 20
of 20 control mutants. The project's own checks passed in the same run:
floorplan (utilization 68.9% listed, SLVT 14.1%), slices, spares (worst
17.01 um), scan shift (13 of 13), reset_traffic on the netlist in four
states, 65 of 65 random power-up starts, and the drop per rail (VDD 1.42%,
VSS 1.73% against 1.59% and 1.83%). Excerpt of its summary::

   PASS  mutants      2 of 2 items passed, 2475 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS stencil_array-r15: 30 passed; not applicable: antenna, rebuilt, levels, faults
   check_rail_drop: pass VDD drops 1.42 %, limit 1.59 %

CI run ci-r15-c, ``.ci/run`` on a clean clone of ff3926f with an empty home
and build folder, passed in 18.3 minutes, r15-m's final DEF matching its
digest.

Run ci-r15-a, ``.ci/run`` on a clean clone of commit b0d9a12 with an empty
home and build folder, passed in 20.1 minutes, r15-l's final DEF matching
its digest.

Not run or not checked
----------------------

- r15-a to r15-e were stopped or failed at the stage named; their databases
  are not kept.
- r15-f's sign-off run was stopped after 27 minutes, when r15-h replaced
  it; 23 checks had passed (slack, LVS, bench, rtl and equiv among them)
  and none had failed. Its equiv check passed where the equivalence checker
  gave no verdict. r15-g and r15-i were not
  signed off.
