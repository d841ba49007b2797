Release 1.1: magnitude mode by functional ECO
=============================================

Release 1.1 adds magnitude mode (doc/interface.rst, section Filter) to the
signed-off release 1.0 layout by a functional ECO. The RTL change is
``eco/1_rtl.patch``. ``scripts/eco_cones.py`` compares the netlists that
synthesis makes of the release 1.0 RTL and of the patched RTL, and plans the
netlist change: the fan-in cones of the 58 registers whose next state the
patch changes (``eco/changed_registers.txt``: the 48 stage output pixel
registers and the ten first-index registers of the decoder) and of the 26
registers that only the patch has. The plan holds 2,265 cone cells, 2,319 new
nets and 473 start nets where the cones meet registers of release 1.0, all at
register outputs.

The ECO stages then work on the release 1.0 final database (flow-r1, whose
DEF every rebuild in this record reproduced byte for byte):

- ``8_1_eco_place`` builds the cones and registers by query, moves the
  changed registers' data inputs onto the new cones and removes the 1,494
  old cone cells that then reach no load. It places the new cells by
  incremental global placement among the locked start cells, in the sites
  that the old cones left and in fill taken out around them, and legalizes
  them. New flops are clocked from the leaf of the nearest start register
  behind the same clock gate and inserted into the shortest scan chains.
  Repair then works on the new cells and on the nets that they drive or
  join, with every start cell locked and held. Incremental global routing
  follows.
- ``8_2_eco_route`` routes the changed nets in detail.
- ``8_3_eco_final`` repairs what the extracted wires still miss, on the same
  terms, and writes the final views.

Each step saves a database. Every stage checks that no start cell moved or
changed size, and that every input of a start cell is still on its start
net, apart from those the ECO rewires on purpose and those on released nets
(below).

Placed estimate and the latency decision
----------------------------------------

The review of the change plan (R11-1 in doc/design_review.rst) expected the
negate to cost 30 to 60 ps, beyond what the one post-processing cycle had
to spare. The RTL folds the negate into the existing adder instead: the
shifted sum is inverted and the carry in corrected by a sticky bit. The
decision between one cycle and an added register was taken from the placed
timing of the change, after repair on the ECO's cells alone. All runs below
are development runs of the ECO stages on the flow-r1 database, on working
trees between commits 5ed25c6 and dc063a4. Slack is at SS on placement
estimates after repair, or on extracted routes where the column says so.

.. list-table::
   :header-rows: 1
   :widths: 10 44 14 32

   * - Run
     - Change
     - Setup (ps)
     - Finding
   * - eco-1
     - the plan as first written, repair confined to the ECO
     - -38.9 placed
     - Every path under +11 ps starts at ``downstream_q``, the join flag,
       which selects the pair sum for all 26 bits (fan-out 34). Paths from
       the sum's data bits have over +30 ps.
   * - eco-2
     - repair at a higher area price
     - -36.9 placed
     - Same paths. The fan-out, not the added logic, sets the path.
   * - eco-3
     - one copy of the join flag for the sum select (RTL), cell moves on
     - -116.8 placed
     - The copy was clocked on the leaf of a register of its own scope 30 um
       away: clock slew 367 ps at the copy.
   * - eco-4
     - four copies of the join flag, a quarter of the bits each
     - -110.5 placed
     - Same clock fault.
   * - eco-5
     - new flops clocked from the nearest leaf behind the same gate
     - +1.5 placed, +12.0 routed
     - Closed. The review then showed that repair had moved start inputs
       behind its buffers (E2).
   * - eco-6
     - start nets with start inputs held during repair
     - -98.3 placed
     - The sum registers, which repair may not size, drive the new cones
       directly.
   * - eco-7
     - a buffer of its own for the new pins on each shared start net
     - -98.3 placed
     - A new flop's scan input, left on a start net, made that net long
       (slew 301 ps into a multiplier).
   * - eco-8
     - buffers for scan inputs too, each beside its start driver
     - -9.8 placed, -26.7 routed, -19.8 after repair
     - The buffer lies on every path from the sum registers.
   * - eco-9
     - also the nets of the start registers of missing paths released
     - -6.5 placed, -28.2 routed, -23.4 after repair
     - Releasing the few worst nets does not recover the buffers' cost.
   * - eco-10
     - every start net that new cells join released to repair (commit
       dc063a4)
     - +1.5 placed, +10.1 routed, +10.1 final
     - Closed. 239 start inputs on 490 released nets end up behind repair
       buffers, counted by the stage.

So the change closes in the one cycle, and the latencies stay 12 and 14
cycles. The start nets that the new cones join stay released to repair: the
ECO changed their loads, so they are counted as the ECO's nets, and holding
them cost 30 ps that repair of the new cells alone could not recover
(eco-8, eco-9).

.. code-block:: text

   eco-1, worst path after repair (placement estimate)
   downstream_q (SDFHx4 SLVT) QN -> INVx6 -> INVx6 -> INVx6 -> BUFx12f (fanout 34)
     -> 20 cells of select, shifter, adder and clamp -> pixel_q[9]/D
   arrival 1028.4, required 989.5, slack -38.9

   eco-5, the same paths after the four copies, clocked from the nearest leaf
   8_1_eco_repaired: setup WNS 1.5 ps TNS 0.0 ps (slow), hold WNS 6.9 ps TNS 0.0 ps (fast)
   8_2_eco_route: setup WNS 12.0 ps TNS 0.0 ps (slow), hold WNS 6.8 ps TNS 0.0 ps (fast)

Sign-off
--------

Run eco-r1 is a clean checkout of commit dc063a4 with an empty build folder:
``make eco-final eco-equivalence`` rebuilt release 1.0 (its final DEF equal
byte for byte to that of flow-r1) and the ECO on it in 7 minutes on 8
threads, and the equivalence checker proved the ECO's final netlist equal to
the patched RTL (EQUIVALENT, exit 0). Sign-off with the ECO's configuration
then printed SIGNOFF PASS (run signoff-eco-r1, with --record):

.. code-block:: text

   PASS  frozen       6 of 6 items passed
           note: placement: frozen.except allows 1494 changes
   PASS  slack        36 of 36 items passed
   PASS  rtl          7 of 7 items passed
           note: not a full proof: 288 of 48338 compare points rest on 20000 random cycles
   PASS  mutants      2 of 2 items passed
           note: survivor 12 (all): ... filter_stage.sv:84: ... rst stuck at 0 in 'gate_request | rst'
   PASS  drc          3 of 3 items passed
           note: the deck ran on 141 of the die's 703 windows; --seed draws others
   PASS  goals        7 of 7 items passed
   SIGNOFF PASS stencil_array-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.0 (signoff-r1)
     - Release 1.1 (signoff-eco-r1)
     - Flow's timer, 1.1 (eco-r1)
   * - setup, func, SS
     - +22.4 ps
     - +19.9 ps
     - +10.1 ps
   * - hold, func, SS / FF
     - +21.3 / +6.3 ps
     - +12.4 / +7.1 ps
     - +7.0 ps (FF)
   * - setup, shift, SS
     - +4,794 ps
     - +4,795 ps
     - n/a
   * - cells added / removed / moved / resized
     - n/a
     - 2,720 / 1,494 / 0 / 0
     - 0 start inputs moved off their nets but 239 on the 490 released nets
   * - nets rerouted
     - n/a
     - 5,074 (goal at most 5,600)
     - 0 router violations
   * - cell area
     - 12,538 um2
     - 12,660 um2
     - SLVT 9.6% of cells
   * - static drop, VDD / VSS
     - 1.59% / 1.73%
     - 1.59% / 1.83%
     - estimate (typical-only SRAM view)
   * - power at the workload (TT)
     - 89.7 mW
     - 90.1 mW
     - estimate
   * - registers, scan chains
     - 15,325, 1,277 to 1,278 flops
     - 15,351, 1,279 to 1,280 flops
     - shift simulation passes on all 12

``signoff run --release`` of the same configuration, from commit af269c2
(the same design files with the rows that signoff-eco-r1 wrote to
runs/signoff.csv), printed ``SIGNOFF PASS stencil_array-eco: 30 passed``,
with ``record 20 of 20 items passed`` and nothing pending (run
signoff-eco-r1-release).

The project's own checks passed on the database of eco-r1 (run by hand in
the same order as ``make eco-checks``): the except list equals the run's 1,494
removed cells, the floorplan check (63.4% of the L), the slice check (0 of
8,264 registers moved), the scan shift simulation through all 12 chains, the
four-state ``reset_traffic`` on the ECO's final netlist with the patched
bench, and 65 of 65 runs from random power-up states. ``make views`` and the
timing part of ``make views-check`` passed on the views of the same database
(models within 1.8 ps of the flat block at SS and 0.3 ps at FF), after the
constraint comparison was made to allow for the two timers' choice of
reference register (commit dd44200).

Both releases in one run
------------------------

One ``make signoff`` on a clean checkout of commit 87a7712 rebuilt release
1.0 and this ECO (run flow-r2, final DEFs byte for byte those of flow-r1 and
eco-r1), and printed SIGNOFF PASS with the release bars for both
configurations: 29 checks (signoff-r2-release) and 30 checks
(signoff-eco-r2-release), nothing pending. The own checks of both levels and
the equivalence proof passed in the same run (runs/signoff_r2.rst).

Left open or unchecked
----------------------

- 239 inputs of release 1.0 cells sit behind repair buffers on the 490 start
  nets that the new cones join (review finding E2, partly adopted).
- Sign-off's own mutant check still lists survivor 12, as in release 1.0.
  The project's random-start check catches it on the patched sources too:
  with the mutant planted in a copy of ``build/stencil_array_eco/src``, 18 of
  the 65 runs fail (3 of the whole block, 15 of the filter stages alone),
  and all 65 pass without it.
- The rtl check rests 288 of 48,338 compare points on random cycles; the
  equivalence checker's proof of the final netlist against the patched RTL
  stands beside it.
- ECO cells that join registers far apart (the decoder's magnitude registers
  and the commit logic) sit between them, up to about 100 um from the
  post-processing cones (runs/eco_map.png: added cells red, removed cells
  blue).
