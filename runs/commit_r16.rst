Release 1.6: sets that frames can use
=====================================

Release 1.6 is release 1.5's RTL with ``eco/r16/1_rtl.patch``: a held-frame
flag in every stage, the leading stages of every target, pending sets that
are dropped once no frame on its way can use them, and NUM_STAGES sets per
stage and NUM_STAGES + 1 per output in slots with an arming order. It is
synthesized at 625 ps and laid out by release 1.5's flow, with
``r15/flow/3_place.tcl`` and ``r15/flow/spare_cells.tcl`` changed as below,
in ``build/stencil_array_r15``. All runs use 8 threads. Slack is the flow's
reading (SS setup, FF hold) unless a sign-off run is named. Overflow counts
the gcell edges over the derated global-route capacity, from the router's
statement, before and after the repair on the global routes.

The commit paths
----------------

.. list-table:: Release 1.6 layout runs
   :header-rows: 1

   * - Run
     - What changed
     - Synthesis estimate
     - Setup / hold (ps)
     - Overflow before / after repair
   * - r16-a
     - first layout: the slot of a new set chosen among the sets that no
       held frame maps to, with the arming
     - worst slack -312.9 ps
     - stopped at the spare stage
     - n/a
   * - r16-b
     - the slot chosen without the arming
     - clock missed by 342 ps, out of reach
     - stopped, -98.8 on the global routes
     - n/a / 12
   * - r16-c
     - the sets after a commit chosen last
     - missed by 127 ps, out of reach
     - stopped after the floorplan (-136.0)
     - n/a
   * - r16-d
     - the slot from registers alone
     - missed by 125 ps, out of reach
     - stopped after synthesis
     - n/a
   * - r16-e
     - the kind of commit (single or joined) passed to the sets
     - missed by 140 ps, out of reach
     - stopped after synthesis
     - n/a
   * - r16-f
     - the join worked out for both sources of the stage below
     - missed by 77 ps
     - 0.0 / +6.7 (closed)
     - 8 / 8
   * - r16-g
     - leading stages with the routes that a cycle's packets write
     - missed by 80 ps
     - stopped at the spare stage
     - n/a
   * - r16-h
     - a register that no group reaches pulled towards the nearest group
     - as r16-g
     - +2.0 / +6.3
     - 10 / 5
   * - r16-i
     - the strips beside the outer SRAM columns blocked until the cells are
       legal
     - as r16-g
     - +2.0 / +6.2
     - 11 / 9
   * - r16-j
     - the clock tree stage's rail rule on the VSS rails too
     - as r16-g
     - +4.0 / +6.2
     - 12 / 1

The first RTL (r16-a) chose the slot of a new set among the slots that no
held frame maps to, which put the frame-age compares, the mapping and the
arming in front of the write enables of the 238-bit slots. The floorplan's
worst paths ended there::

   u_config_decoder.gen_stage[3].u_sets.values_q[719]$_DFFE_PP_/D  576.22  733.50 -157.28 (VIOLATED)

Taking the arming out of the choice (r16-b) left the compares in front of
the write enables, and the commit of a joining stage, which waits for the
stage below, reached the slot order through a two-level choice of the
dropped sets. Synthesis found the clock out of reach (missed by 342 ps by
its estimate), aimed at what it could reach and built the adder trees of
all four stages as ripple chains; the global routes read -98.8 ps, all in
those trees. r16-c computes the sets after the cycle with and without the
oldest one and chooses by the commit last, as release 1.5 did, but the
write enables still passed the mapping (-127 ps). From r16-d on, an arming
writes the first free slot, else the newest set's: where every slot is
taken, each other stage held a frame that maps to a set of its own in the
cycle before, so no stage took a new frame then and the newest set has no
frame (interface specification, Commit rules). The write enables now come
from registers. The commit ripple from stage 1 through the joins of stages
2 and 3 stayed at 125 and 140 ps until r16-f worked out the join for both
sources of the stage below first and chose by that stage's commit last;
synthesis then estimated 77 ps, within reach, and the flow closed r16-f.

A trial sign-off of r16-f (``signoff run`` without ``--record``, with the
release 1.5 bench) passed 28 checks; its mutant check caught 24 of 30 (at
least 85% needed), its survivors mostly in the new set logic, and its
record check failed on the new figures, as expected before a record run.
Its bench ran before the release 1.6 segments existed.

The model's review of the rule found that leading stages taken from the
registers of the cycle before miss a route written by a packet in the cycle
before the arming start, so r16-g takes the shadow routes with that
cycle's packets as well (the model and its unit tests followed).

The spare stage
---------------

r16-a and r16-g stopped at the spare stage::

   Error: 3_place.tcl, 89 spares: no place within reach of the register at 362.125 28.745

Stage 3's line-buffer registers fill the corner between the east SRAM
column and the east edge below the strip, up to the edge itself, and the
register named lay just beyond 17 um of every free row. The spare stage now
pulls such a register towards the nearest spare cell, to 1 um inside the
build reach; r16-h pulled it by 0.94 um. The spare check of r16-h's final
layout then failed::

   check_spares: worst register distance 21.95 um (gen_stage[3].u_filter_stage.u_line_buffer.capture_q[431]$_DFFE_PP_) over 20061 registers and clock gates, reach 20 um

The register stood at (351.5, 35.8) um after global placement, within
reach, and legalization moved it to (358.0, 35.6) um, into the east strip,
which global placement had kept empty. The strips now stay blocked until
the cells are legal (``r15/flow/3_place.tcl``).

r16-i passed the spare check (worst register 18.04 um, a shadow register
of stage 3's coefficients).

The drop
--------

The sign-off run r16-i-record failed the drop goal (at most 1.83%) on VSS::

   fail ir_drop_pct: 1.957 (at most 1.83)
   check_rail_drop: FAIL VSS drops 1.96 %, limit 1.83 %

VDD read 1.28%. The worst VSS point, 13.7 mV at (32.3, 13.5) um, lay
between two BUFx12f leaf buffers of one clock net, clkbuf_leaf_50 in the
row below the VSS rail at y = 13.5 um and clkbuf_leaf_51 in the row above
it, which the clock tree stage had moved there off a VDD rail that it
shared with a strong buffer. The rule only looked at VDD rails. From r16-j
it treats both rails of a row alike: a buffer that shares either rail of a
strong buffer within 2 um moves to the nearest free place in a row that
shares neither, with no strong buffer within reach on its own rails. It
moved 41 buffers in its first pass and 11 after the SRAM clocks (none left
without a place), and r16-j closes at +4.0 ps setup and +6.2 ps hold with 1
overflowing gcell edge after the repair.

Sign-off
--------

Run r16-i-record (``signoff run --record`` on r16-i's final DEF) printed
SIGNOFF FAIL: besides the drop, its mutant check caught 25 of 30 (at least
85% needed), with survivors in the closure of leading stages (stage 3
counted as leading for a chain without it), in a stage-1 slot never taken
as the newest set and in an output slot never made the oldest after a
commit. Five segments were added for them (test plan, section Release 1.6),
which kill every reachable instance of the first and m1's slots 0 to 2 of
the third on RTL copies in Verilator.

Run r16-j-record (``signoff run --record`` on r16-j's final DEF, with the
bench of commit 6193f7b) printed SIGNOFF PASS with 29 checks and wrote
release 1.6's rows of ``runs/signoff.csv``::

   SIGNOFF PASS stencil_array-r15: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup +6.7 ps (SS), hold +17.5 / +6.1 ps (SS / FF), scan shift
+5,692 ps, drop 1.28% VDD and 1.80% VSS, 114.6 mW (clock 21.3
mW), DRC 94,726 markers in 18 stock rules, lines 99.7% and
branches 99.7%, mutants 27 of 30 (survivors 13, 24 and 28) and control 15
of 20. The project's own checks pass on r16-j: floorplan (utilization
71.0%, listed), slices (0 of 8,264 moved), spares (135 groups, worst
register 18.06 um) and ``scripts/check_rail_drop.py``. Run views-r16-j
(``make views views-check``) passed: 107 pins, 0 faults, 4 planted faults
caught, models within 1.4 ps (SS) and 0.5 ps (FF). CI run ci-r16-a on a
clean clone of 6193f7b passed in 23.0 minutes and rebuilt r16-j's final
DEF byte for byte (digest e7ce2dc2bd849cf770a2497feba5f181).

.. figure:: congestion_r16-j.png

   Overflowing gcell edge of run r16-j after the repair
   (scripts/congestion_map.py).

.. figure:: spares_r16.png

   Spare groups of run r16-j (scripts/spare_map.py).

Run flow-r15, ``make signoff THREADS=8`` on a clean clone of commit 47830a1
with an empty build folder, rebuilt r16-j's final DEF byte for byte (digest
OK), proved it EQUIVALENT, and printed SIGNOFF PASS with the release bars
(29 checks, record 20 of 20, mutants 27 of 30, control 16 of 20; lock N/A
without the lock folder); the project's own checks passed (floorplan with
utilization 71.0% listed, slices, spares, scan shift on 12 chains, the
four-state netlist case, 65 random power-ups, drop 1.28% / 1.80%). It took
55.3 minutes. Release 1.6 is signed off.
