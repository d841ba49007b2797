Release 1.4: arming and long lines
==================================

Release 1.4 is the grade's RTL with the arming rules and the long-line
counts mended by ``eco/r14/1_rtl.patch``, synthesized at 625 ps and laid out
anew by release 1.3's flow, spare stage included, with one script of its own
over it (``r14/flow/4_cts.tcl``), in ``build/stencil_array_r14``. All runs use
8 threads. Slack is the flow's reading at the final stage (SS setup, FF
hold) unless a sign-off run is named. Overflow counts the gcell edges over
the derated global-route capacity, from the router's statement, before and
after the repair on the global routes.

The arm input trace
-------------------

The first version traced each target's arm input through the stages'
routes combinationally in the cycle of the start of frame. Synthesis
estimated the clock missed by 60 ps, on a path from a stage's arm request
through the trace, the commit and the load enables of stage 3's
post-processing registers::

   Path from u_config_decoder.gen_stage[1].arm_request_q$_DFFE_PP_/QN to
   gen_stage[3].u_filter_stage.u_post_process.offset_q[4]$_DFFE_PP_/D:
   starts at 0.000, arrives at 677.164, is needed at 616.804, slack -60.360

A stage's pending route equals its active route while no packet waits for
it, so the trace needs only the shadow route registers. It is now computed
from the values that those registers will hold after the cycle and
registered, which gives the same arm input in every cycle and keeps the
chain off the commit paths. Synthesis then estimated a miss of 44 ps at a
stage clock gate's enable from an input's TUSER register, a path class that
layout closes (run r14-a below, +6.8 ps after routing).

The first rule followed the stages' active routes. On the existing bench it
lost the first m1 frame of ``latency``, ``short_lines`` and
``reset_traffic`` (after a reset every route selects s0, so a chain being
set up on s1 armed on s0) and split a pair in ``join_split`` one frame late
(a downstream stage moved to s1 armed on s1, not at a frame start of the
pair's input). The rule therefore follows the pending routes and starts a
downstream or joining stage at stage k-1.

Layout runs
-----------

.. list-table:: Release 1.4 layout runs
   :header-rows: 1

   * - Run
     - What changed
     - Setup / hold (ps)
     - Overflow before / after repair
     - VDD / VSS drop
   * - r14-a
     - first layout of the mended RTL with release 1.3's flow
     - +6.8 / +6.4 (sign-off r14-a1: +12.0 SS, +6.3 FF)
     - 15 / 2
     - 1.66% / 1.61% (r14-a1)
   * - r14-b
     - root buffers of the clock tree moved within 1 um of a VDD stack where
       they stood more than 2 um from one (2 moved; stage 0's root could not
       move, slice registers hold the sites at its stacks)
     - +7.0 / +6.6
     - 14 / 5
     - 1.67% / n/a (r14-b-ir)
   * - r14-c
     - strong clock buffers kept off each other's VDD rail
       (``r14/flow/4_cts.tcl``, 10 buffers moved by one or two rows)
     - +15.4 / +6.5
     - 16 / 9
     - 1.41% / 1.61% (r14-c-ir)
   * - r14-d
     - the review's two RTL fixes (17-bit column count, armed at once
       without an arm input), same flow as r14-c
     - +12.1 / +7.1
     - 9 / 3
     - see below

The VDD drop of r14-a, 1.66% against release 1.1's 1.59%, was at the root
buffer of stage 0's gated clock (``clkbuf_0__017492_``, BUFx16f, 37 uW) and a
leaf buffer of the same tree beside it (``clkbuf_leaf_108__017492_``, BUFx8,
21 uW), both on the VDD rail at y 94.77 um, 2.3 um from the nearest stack,
in the part of the die farthest from the VDD bumps in y. Along that rail the
drop rose from 6.9 mV at the west stack to 11.4 mV at the buffers. The root
buffer already stood within 1 um of a stack, so moving roots to the stacks
(r14-b) did not reach the cause; separating the two buffers' rails (r14-c)
took the worst VDD point to 1.41%.

The overflowing edges of r14-a to r14-c lie in the south band in the gcell
columns at 114.0 to 115.1 um, the column that overflowed in every run of
releases 1.2 and 1.3. The count moved from 2 to 9 with the 10 buffer moves
of r14-c. The three edges of r14-d, after the RTL change, lie elsewhere,
one gcell each at (108.3, 14.8), (104.3, 68.4) and (137.9, 100.9) um. The
count follows small changes of the netlist or the tree, and no run of this
release was made to lower it.

.. figure:: congestion_r14-d.png

   Overflowing gcell edges of run r14-d after the repair
   (scripts/congestion_map.py).

Spares
------

The spare stage is release 1.3's. On r14-d it placed 114 groups (74 on the
20 um grid, 56 of them with flops, 21 for reach and 19 in the zones), 28 in
each stage region and 2 in the shared strip, 1,708 cells of 153.8 um2 with
112 spare flops (release 1.3: 121 groups, 30 per region). The zone pass fills
every region to four more than the fullest region held before it, which
held 24 groups here. The spare check passes on the
final DEF: every register and clock gate within 18.39 um of a spare cell
(limit 20 um), none moved, none in use.

.. figure:: spares_r14.png

   Spare groups of run r14-d (its final DEF): red with flops, blue without
   (scripts/spare_map.py).

Bench
-----

The sign-off command allows a bench twelve runs, so the new checks are
segments of older cases: ``long_lines`` takes the long-line segments (778,568
cycles in all), ``cascade_commit`` the arm input and chain re-arm segments
and ``phase_switch`` the re-arm and no-input segments. Each new segment
fails on the RTL before its fix (test plan, section Release 1.4). The first
record run on r14-d failed ``long_lines``: the bench's watchdog counts time at
the stated period, the sign-off command ran the clock at 0.626 ns, and the
1,000-cycle margin ran out at cycle 778,322. The margin now adds 1% of the
run.

Sign-off
--------

Run r14-d-record (``signoff run --record`` on r14-d's final DEF, MD5
f6a97efe651ccd5c2588f4aaa6d3983b) printed SIGNOFF PASS with 29 checks and
wrote release 1.4's rows of ``runs/signoff.csv``::

   PASS  frozen       5 of 5 items passed
   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  slack        36 of 36 items passed
   PASS  bench        15 of 15 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS stencil_array-r14: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table:: Release 1.4 against release 1.3 at sign-off
   :header-rows: 1

   * - Figure
     - Release 1.3 (r13-v6-record)
     - Release 1.4 (r14-d-record)
   * - setup, SS
     - +12.5 ps
     - +14.8 ps
   * - hold, SS / FF
     - +18.6 / +6.0 ps
     - +17.0 / +7.0 ps
   * - drop, VDD / VSS (limits 1.59% / 1.83%)
     - 1.32% / 1.60%
     - 1.18% / 1.64%
   * - power at the workload, TT (clock)
     - 100.0 mW (16.7 mW)
     - 99.5 mW (16.2 mW)
   * - synthesized cells
     - 75,815
     - 77,272
   * - DRC markers in stock rules (141 windows)
     - 92,897 in 18 rules
     - 92,440 in 17 rules
   * - rtl check, points on random cycles
     - 308 of 48,413
     - 299 of 48,694
   * - coverage, lines / branches
     - 100% / 99.6%
     - 100% / 100%

The mutant check's survivor is the one of every release (stage 0's clock
gate with its reset term stuck at 0), which ``scripts/reset_from_unknown.sh``
catches. ``scripts/check_rail_drop.py`` passes on r14-d-record, and the project's
own checks pass on r14-d (floorplan, slices 0 of 8,264 moved, spares, scan
shift through 12 chains of 1,296 to 1,297 flops, four-state reset_traffic,
65 of 65 random starts). The hand-off views of r14-d (``make views
views-check``, run views-r14-d) pass: 107 pins, 0 faults, 4 planted faults
caught, models within 0.9 ps (SS) and 0.5 ps (FF).

Not run: DRC draws beyond the default 141 of 703 windows.

Clean sign-off
--------------

Run flow-r12 is one ``make signoff THREADS=8`` on a clean clone of commit
26a2ca3 with an empty build folder, beside CI run ci-r14-f for its first 15
minutes. It took 43.8 minutes: about 3 minutes for release 1.4's layout and
the equivalence proof, 40 minutes for the sign-off run and one for the
project's own checks. Its steps and what they gave:

- release 1.4's final DEF matched its digest (MD5
  f6a97efe651ccd5c2588f4aaa6d3983b), so the rebuilt layout is run r14-d's
  byte for byte;
- the equivalence checker proved the final netlist EQUIVALENT to the RTL
  (scan_en held at 0);
- ``signoff run --release`` (signoff-r14-r12-release) printed SIGNOFF PASS
  with 30 checks; the frozen check found 0 changes in ports, pins, pin
  order, outline and M9 against ``signoff/release_1_1_frozen_start.def``,
  and the record check compared the run's 20 recorded figures with release
  1.4's rows of ``runs/signoff.csv`` and passed;
- the project's own checks passed: floorplan (64.5%, SLVT 9.4%), slices (0
  of 8,264 moved), spares (114 groups, worst register 18.39 um), scan shift
  (12 chains, 0 mismatches), reset_traffic on the netlist in four states,
  65 of 65 random power-up starts, and the drop per rail (VDD 1.18%, VSS
  1.64%).

The frozen check's start is a file of the release 1.1 final layout's
outline, rows, pins, 16 SRAM macros and the wires and vias of its M9 straps,
written by ``scripts/frozen_start.py``; the sign-off command wants a start
that holds cells, so the macros stay in it. Its frozen figures therefore
count every other cell as added (86,933 added, 0 removed, 0 moved), where a
start of the whole release 1.1 layout gave 18,944 added and 13,515 removed.
Run fs-check, ``make frozen-start-check`` in flow-r11's work tree at commit
26a2ca3, checked the rebuilt release 1.1 ECO's digest and wrote the file
again byte for byte. The same script run on release 1.4's final DEF wrote
the same pins, macros and M9 special nets byte for byte, and ``cmp`` told
that file from the committed one (the clock's non-default spacing on M6
differs between the two layouts).

Run flow-r11, the same command on a clean clone of commit 0828950 beside CI
run ci-r14-e, took 46.9 minutes. Its ``make signoff`` still built release
1.0 and the release 1.1 ECO as the frozen check's start, checked that
layout's digest (OK) and printed SIGNOFF PASS with 30 checks
(signoff-r14-r11-release) with the same figures, its own checks passing.

Excerpt of flow-r12's sign-off summary (the lines of each check's verdict;
its notes are as in r14-d-record)::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 42 s
   PASS  coverage     3 of 3 items passed, 56 s
   PASS  structure    7 of 7 items passed, 71 s
   PASS  design       14 of 14 items passed, 94 s
   PASS  frozen       5 of 5 items passed, 186 s
   PASS  equiv        6 of 6 items passed, 232 s
   PASS  crossings    2 of 2 items passed, 334 s
   PASS  placement    4 of 4 items passed, 340 s
   PASS  lvs          7 of 7 items passed, 377 s
   PASS  grid         7 of 7 items passed, 557 s
   PASS  parasitics   3 of 3 items passed, 636 s
   PASS  electrical   13 of 13 items passed, 636 s
   PASS  slack        36 of 36 items passed, 638 s
   PASS  corners      11 of 11 items passed, 638 s
   PASS  bench        15 of 15 items passed, 693 s
   PASS  power        3 of 3 items passed, 784 s
   PASS  rtl          7 of 7 items passed, 977 s
   PASS  routing      6 of 6 items passed, 1158 s
   PASS  macros       7 of 7 items passed, 1230 s
   PASS  exceptions   3 of 3 items passed, 1242 s
   PASS  constrained  19 of 19 items passed, 1243 s
   PASS  clocks       10 of 10 items passed, 1243 s
   PASS  sdc          20 of 20 items passed, 1243 s
   PASS  ir           2 of 2 items passed, 1324 s
   PASS  gatesim      24 of 24 items passed, 1533 s
   PASS  mutants      2 of 2 items passed, 2224 s
   PASS  drc          3 of 3 items passed, 2401 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS stencil_array-r14: 30 passed; not applicable: antenna, rebuilt, levels, faults

The figures of both runs equal r14-d-record's: setup +14.8 ps (SS), hold +17.0 / +7.0
ps (SS / FF), shift +4,797 ps, drop 1.18% VDD / 1.64% VSS, 99.5 mW, clock
arrival 347.4 ps (SS) and 203.9 ps (FF) on the sign-off command's reading,
port skew 26.0 ps, 92,440 markers in 17 stock rules. The slack check's
worst ends: setup from a coefficient register to a partial sum in stage 3's
multiplier array; hold at SS from a shadow coefficient to stage 3's
coefficient register, at FF into the scan input (SI) of a slot word register
of the configuration decoder.

CI
--

Run ci-r14-f is ``.ci/run`` on a clean clone of commit 26a2ca3 with an empty
home (``env -i`` with PATH, FLOW_HOME and PDK_ROOT only) and an empty build
folder, beside flow-r12. It passed in 14.9 minutes, the release 1.4 final
DEF matching its digest. Run ci-r14-e, the same on commit 0828950 beside
flow-r11, passed in 15.4 minutes.
