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
relaxed the whole clock (FLOW-042), so run r17-a failed after the clock
tree in the MAC arrays and adder trees, not in the set logic::

   u_mac_array.gen_tap[*].coef_q[*]  u_mac_array.gen_tap[*].partial_q[*]  3  -57.6  48

From r17-b the ages of the oldest and the next set are registers of their
own, written with the slot order, the active ages are loaded a cycle after
the commit from the committed slot and compared against both the kept and
the loaded ages before the load chooses, and the refusal is given for each
source and folded into the upstream stage's start terms. At high effort
synthesis estimated 78 ps (FLOW-044), as release 1.6's netlist at the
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
