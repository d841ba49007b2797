Release 1.7: the set that a frame maps to
=========================================

Release 1.7 is release 1.6's RTL with ``eco/r17/1_rtl.patch``: a commit of
the oldest set only at a start of frame that maps to it, pending sets kept
only for frames that a route of the set, of an older set or the active
route can bring, arming ages kept with the active values, and a refusal by
the downstream stage of a pair. It is synthesized at 625 ps at high effort
and laid out by release 1.6's flow, with ``r15/flow/3_place.tcl`` and
``r15/flow/4_cts.tcl`` changed and ``r15/flow/5_route.tcl`` added as
below, in ``build/stencil_array_r15``. All runs use 8 threads. Slack is the
flow's reading (SS setup, FF hold) unless a sign-off run is named. Overflow
counts the gcell edges over the derated global-route capacity, from the
router's statement, before and after the repair on the global routes.

The fault
---------

The input of the fault report, run on the release 1.6 model and RTL, gives
six m0 frames where five are due (cycles from the segment's reset)::

   release 1.6:  101-116, 197-212, 394-409 (F under A), 505-520, 601-616, 697-712
   release 1.7:  101-116, 197-212, 505-520, 601-616, 697-712

Frame G, an s0 frame held by stage 1 that started between the armings of A
(m0 on s1) and B (m0 on stage 1), kept A by its age, because stage 1 was a
leading stage of m0 through B's route. The s1 frame F, which started five
cycles after B was armed, then found A as m0's oldest set at A's source and
committed it. In release 1.7 G keeps no set (neither A's route, nor an
older one, nor m0's active route from s0 reaches stage 1), A is dropped in
the cycle in which B arms, and F, which maps to B, is dropped at m0.

The commit paths
----------------

.. list-table:: Release 1.7 layout runs
   :header-rows: 1

   * - Run
     - What changed
     - Synthesis estimate
     - Setup / hold (ps)
     - Overflow before / after repair
   * - r17-a
     - first layout of the mended RTL, default synthesis effort
     - clock missed by 138 ps, out of reach
     - stopped at the route stage (-57.6 after the clock tree)
     - n/a
   * - r17-b
     - ages of the oldest and the next set registered, the active ages
       compared before the load is chosen, the refusal per source; high
       synthesis effort; FIRM clock buffers released for legalization in
       the route stage
     - missed by 78 ps
     - +1.1 / +5.8 (closed)
     - 45 / 34
   * - r17-c
     - the bottoms of the channels between the SRAM columns held to half
       density during global placement
     - as r17-b
     - -3.6 / +6.4
     - 5 / 6
   * - r17-d
     - the set after the oldest found from pairs of earlier sets
     - missed by 41 ps
     - stopped at the clock tree stage
     - n/a
   * - r17-e
     - FIRM clock buffers released for legalization in the clock tree
       stage too
     - as r17-d
     - +0.6 / +5.0 (closed)
     - 62 / 30

The first RTL put the new compares in front of the commit chain: the ages of
the next set and of the active values were muxed from the slots before
their compares, and the refusal of a pair went through the upstream
stage's select. Synthesis at its default effort estimated the clock missed
by 116 to 155 ps over five trial netlists, found it out of reach and
relaxed the whole clock, so run r17-a failed after the clock
tree in the MAC arrays and adder trees, not in the set logic::

   u_mac_array.gen_tap[*].coef_q[*]  u_mac_array.gen_tap[*].partial_q[*]  3  -57.6  48

From r17-b the ages of the oldest and the next set are registers of their
own, written with the slot order, the active ages are loaded a cycle after
the commit from the committed slot and compared against both the kept and
the loaded ages before the load chooses, and the refusal is given for each
source and folded into the upstream stage's start terms. At high effort
synthesis estimated 78 ps, within reach, as release 1.6's netlist at the
default, and r17-b closed. Its global routes overflowed in the bottom
channels near x = 114 and 190 um, where the configuration decoder packs;
r17-c holds those channels to half density during global placement, like
the bands under the columns, and clears them (6 edges), but ends 3.6 ps
short on the next set's ages, whose inputs came through the oldest set.
r17-d finds the next set from pairs of earlier sets instead (41 ps at
synthesis).

Runs r17-a and r17-d stopped at check_placement: the repair had sized a
slice register in place into a clock buffer that the clock tree stage's
rail rule had made FIRM beside it, so neither could move::

   clkbuf_leaf_11__022160_ (BUFx12f_ASAP7_75t_L) overlaps gen_stage\[2\].u_filter_stage.u_adder_tree.gen_level1\[4\].sum_q\[15\]$_DFF_P_ (SDFHx2_ASAP7_75t_L)

After each repair the clock tree and route stages now release the FIRM
clock buffers, legalize, and make them FIRM again. r17-e closes at +0.6 ps
setup and +5.0 ps hold with 30 overflowing gcell edges after the repair,
none at the bottom, over and beside stage 1's SRAM pairs, where M6 is the
only free horizontal layer; the router finds room for every net and ends
with 0 violations.

.. figure:: congestion_r17-e.png

   Overflowing gcell edges of run r17-e after the repair
   (scripts/congestion_map.py).

Sign-off
--------

The mutant check of CI run ci-r17-a (on 001bf96) caught 26 of 30, with
survivors in stage 3's fourth set (a frame at stage 2 keeping every set
that it is new for) and stage 1's third set (never the newest), slots that
no case filled, besides the known survivors 13 and 24. Two segments were
added for them (test plan, section Release 1.7), which kill RTL copies with
each fault.

Run r17-e-record (``signoff run --record`` on r17-e's final DEF, with the
bench of commit 97b6635) printed SIGNOFF PASS with 29 checks and wrote
release 1.7's rows of ``runs/signoff.csv``::

   SIGNOFF PASS stencil_array-r15: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table:: Sign-off figures, release 1.6 and 1.7
   :header-rows: 1

   * - Figure
     - r16-j-record
     - r17-e-record
   * - setup, func, SS
     - +6.7 ps
     - +5.7 ps
   * - hold, func, SS / FF
     - +17.5 / +6.1 ps
     - +19.2 / +5.0 ps
   * - scan shift setup
     - +5,692 ps
     - +5,709 ps
   * - drop VDD / VSS
     - 1.28% / 1.80%
     - 1.30% / 1.76%
   * - power at the workload (clock)
     - 114.6 mW (21.3)
     - 113.9 mW (20.4)
   * - cells at synthesis / final cell area
     - 93,433 / 16,865 um2
     - 96,948 / 17,205 um2
   * - DRC markers in stock rules
     - 94,726
     - 94,987
   * - lines / branches covered
     - 99.7% / 99.7%
     - 99.7% / 99.7%
   * - mutants / control
     - 27 of 30 / 15 of 20
     - 28 of 30 / 17 of 20

The worst setup end is in stage 3's adder tree, the worst FF hold end in
stage 3's set logic (``newer_q`` to the slot order). The project's own
checks pass on r17-e: floorplan (utilization 71.6%, listed), slices (0 of
8,264 moved), spares (137 groups, worst register 16.90 um), the scan shift
simulation on all 12 chains, the four-state netlist case and 65 random
power-ups. Run views-r17-e (``make views views-check``) passed: 107 pins, 0
faults, 4 planted faults caught, models within 0.7 ps (SS) and 0.5 ps (FF).
CI run ci-r17-a on a clean clone of 001bf96 passed in 24.8 minutes and
rebuilt r17-e's final DEF byte for byte (digest
02874d40a0eff326be5e8b61e02c7be4).

.. figure:: spares_r17.png

   Spare groups of run r17-e (scripts/spare_map.py).

Run flow-r16, ``make signoff THREADS=8`` on a clean clone of commit 646cf4b
with an empty build folder, rebuilt r17-e's final DEF byte for byte (digest
OK), proved it EQUIVALENT, and printed SIGNOFF PASS with the release bars
(record 20 of 20, 29 checks, mutants 28 of 30, control 17 of 20); the
project's own checks passed in the same run (floorplan with the listed
utilization miss of 71.6%, slices, spares, scan shift, the four-state
netlist case, 65 random power-ups, drop 1.30% VDD and 1.76% VSS). It took
58.8 minutes. CI run ci-r17-b on a clean clone of 646cf4b passed in 24.1
minutes, its mutant check catching 28 of 30, with the digest matching.
Release 1.7 is signed off.
