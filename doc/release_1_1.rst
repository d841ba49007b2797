Release 1.1
===========

Release 1.1 adds a magnitude mode to each stage, so that a gradient kernel
yields both edge polarities in one pass. The mode rounds the sum's
magnitude half up, bit 10 of the packet header selects it, and every
packet of release 1.0 keeps its meaning (`Stencil filter array interface
<interface.rst>`__, section Filter). The latencies and the throughput are
those of release 1.0.

Release 1.1 was made as a functional ECO on the signed-off layout of
release 1.0. The RTL and bench changes are patches in ``eco/``, and the
ECO's scripts change the 1.0 final database with no cell of release 1.0
moved or resized, apart from the 1,494 cells of the old post-processing and
decoder cones that the new ones replace (run signoff-eco-r1, frozen). Its
own sign-off configuration (``signoff/stencil_array_eco.toml``) holds the
locked limits, a ``[frozen]`` table on the 1.0 layout and the ECO's goals.
You rebuild it with ``make eco-final``, which builds release 1.0 first and
applies the ECO to it, and ``make views`` writes its hand-off views. The
ECO is described in `Release 1.1: magnitude mode by functional ECO
<../runs/eco_magnitude.rst>`__.

Sign-off
--------

Release 1.1 is signed off. Run eco-r1, a clean checkout of commit dc063a4,
built the ECO on release 1.0, and its sign-off run signoff-eco-r1 gives the
figures below. ``signoff run --release`` from commit af269c2 on the
database of eco-r1 printed SIGNOFF PASS with 30 checks, ``record`` 20 of 20
and nothing pending (run signoff-eco-r1-release).

Releases 1.0 and 1.1 were first signed off together by one
``make signoff`` on a clean checkout of commit 87a7712, with an empty build
folder. It rebuilt release 1.0 and the ECO on it (run flow-r2, 2 hours
29 minutes in all) and printed SIGNOFF PASS with the release bars for both
configurations, 30 checks for release 1.1 (run signoff-eco-r2-release),
``record`` 20 of 20 and nothing pending. The project's own checks passed on
both databases in the same run, and the equivalence checker proved the
ECO's netlist EQUIVALENT to the patched RTL (`Sign-off of releases 1.0 and
1.1 in one run <../runs/signoff_r2.rst>`__). The final DEFs of that run are
byte for byte those of flow-r1 and eco-r1, so the figures below, from the
earlier runs on the same databases, are its figures too.

Run flow-r9, one ``make -j 3 signoff`` on a clean clone of commit 89ce445,
signed it off again beside releases 1.0 and 1.2. It printed SIGNOFF PASS
with 30 checks for release 1.1 (run signoff-eco-r9-release), its own checks
passed, and the ECO's final DEF matched its digest in
``signoff/released_layouts.md5`` (`Sign-off of the three releases in one
run (flow-r9) <../runs/signoff_r9.rst>`__).

Run flow-r10 (``make -j 4 signoff`` on a clean clone of commit f4ee09d with
an empty build folder, which also signed off release 1.3) rebuilt
release 1.1 to its digest and signed it off again: SIGNOFF PASS with the release
bars (run signoff-eco-r10-release) and the project's own checks, with the figures below
unchanged (`Sign-off of the four releases in one run (flow-r10)
<../runs/signoff_r10.rst>`__).

Targets and results
-------------------

Figures are from the sign-off run signoff-eco-r1 on the ECO's final
database of run eco-r1, a clean checkout of commit dc063a4, unless the row
names another source. The targets are those of release 1.0, with the ECO's
own.

.. list-table::
   :header-rows: 1
   :widths: 22 14 30 20 14

   * - Target
     - Specification
     - Measured
     - Source
     - State
   * - magnitude mode: round half up of the sum's magnitude, header bit 10 selects it, 1.0 packets unchanged
     - doc/interface.rst
     - 12 bench runs pass with every 1.0 expectation and the new segments; 24 of 24 gate-level runs
     - signoff-eco-r1, bench and gatesim
     - closed
   * - core_clk setup, func, SS with 5% OCV and 20 ps
     - 680 ps
     - +19.9 ps slack (flow's own timer +10.1 ps)
     - signoff-eco-r1, slack
     - closed
   * - hold, func, SS / FF with 8 ps
     - >= 0
     - +12.4 / +7.1 ps
     - signoff-eco-r1, slack
     - closed
   * - scan shift, 10 ns, setup
     - >= 0
     - +4,795 ps
     - signoff-eco-r1, slack
     - closed
   * - latency: single stage / stitched pair
     - 13 / 16 cycles
     - 12 / 14 cycles (unchanged)
     - bench, signoff-eco-r1
     - closed
   * - throughput per stage
     - 25 MACs per cycle
     - 25.00
     - bench workload, signoff-eco-r1
     - closed
   * - start layout kept: ports, pins, pin order, outline, placement
     - no change but the listed removals
     - 0 changes; 1,494 old cone cells removed, as listed
     - signoff-eco-r1, frozen
     - closed
   * - cells moved / resized
     - 0 / 0
     - 0 / 0
     - signoff-eco-r1, goals
     - closed
   * - cells added, nets rerouted (the ECO plan's budget)
     - at most 2,900 and 5,600
     - 2,720 and 5,074
     - signoff-eco-r1, goals
     - closed
   * - repair only on the ECO's cells and nets
     - as stated
     - 0 start cells touched; 239 start inputs behind repair buffers on the 490 start nets the new cones join
     - eco-r1, 8_3_eco_final log
     - closed, with the released nets counted (`Release 1.1: magnitude mode by functional ECO <../runs/eco_magnitude.rst>`__)
   * - equivalence: ECO netlist against the patched RTL
     - proved
     - EQUIVALENT (equivalence checker); equiv 6 of 6, rtl 7 of 7
     - eco-r1, signoff-eco-r1
     - closed
   * - slice check: moved registers
     - 0
     - 0 of 8,264
     - eco-r1, ``scripts/check_slices.py``
     - closed
   * - scan: 12 chains balanced within one flop
     - as stated
     - 1,279 to 1,280 flops, shift simulation passes on all 12
     - eco-r1, ``scripts/scan_shift_sim.py``
     - closed
   * - four-state run after reset, reset from unknown states
     - as for 1.0
     - reset_traffic passes on the ECO netlist; 65 of 65 runs
     - eco-r1, patched copy's scripts
     - closed
   * - coverage, mutants on the patched RTL
     - 90%, 26 of 30
     - lines 100%, branches 99.6%; mutants 29 of 30 and 20 of 20
     - signoff-eco-r1
     - closed
   * - static IR drop per rail
     - 3%
     - VDD 1.59%, VSS 1.83%
     - signoff-eco-r1, ir
     - closed (estimate)
   * - DRC and LVS
     - as for 1.0
     - DRC 3 of 3 (141 of 703 windows), LVS 7 of 7
     - signoff-eco-r1
     - closed
   * - global routes within derated capacity before detailed routing
     - no overflow
     - 11 gcell edges one track over after the ECO's incremental route (the router's statement)
     - flow-r9, 8_2_eco_route log
     - open: not placed against the grid (the ECO route writes no congestion report)
   * - power at the workload (TT)
     - estimate 92 mW
     - 90.1 mW
     - signoff-eco-r1, power
     - measured (estimate)
   * - release bars of the ECO configuration
     - SIGNOFF PASS, nothing pending
     - SIGNOFF PASS, 30 checks, record 20 of 20, nothing pending
     - signoff-eco-r1-release (``--release`` from af269c2 on the database of eco-r1), and again signoff-eco-r2-release
     - closed
   * - one clean ``make signoff`` signs off both releases
     - SIGNOFF PASS for both, own checks pass
     - SIGNOFF PASS with the release bars: 29 checks (1.0) and 30 checks (1.1); own checks of both pass; final DEFs equal to flow-r1's and eco-r1's
     - flow-r2, signoff-r2-release, signoff-eco-r2-release (commit 87a7712, `Sign-off of releases 1.0 and 1.1 in one run <../runs/signoff_r2.rst>`__)
     - closed
   * - views of 1.1
     - built and checked
     - ``make views`` and ``make views-check`` pass: abstract 0 faults, 4 planted faults caught, constraints within 0.06 ps, models within 1.8 ps (SS) and 0.3 ps (FF) of the flat block
     - commit cf34354 on the database of eco-r1 (the same DEF rebuilt in place)
     - closed

Open items
----------

One closure target stays open, the same in kind as in release 1.0. The
global routes that detailed routing starts from must have no overflow, and
after the ECO's incremental route they overflow their derated capacity on
11 gcell edges, one track each (flow-r9, ``8_2_eco_route`` log, the
router's statement). The edges were not placed against the supply grid,
since the ECO route writes no congestion report. The router then ends with
0 violations.

The ECO's record lists what stays open or unchecked (`Release 1.1:
magnitude mode by functional ECO <../runs/eco_magnitude.rst>`__, section
Left open or unchecked):

- 239 inputs of release 1.0 cells sit behind repair buffers on the 490 start
  nets that the new cones join.
- Sign-off's mutant check still lists survivor 12, as in release 1.0. The
  project's random-start check catches it on the patched sources too.
- The rtl check rests 288 of 48,338 compare points on random cycles. The
  equivalence checker's proof of the final netlist against the patched RTL
  stands beside it.
- ECO cells that join registers far apart (the decoder's magnitude
  registers and the commit logic) sit between them, up to about 100 um from
  the post-processing cones.

IR drop and power rest on the SRAM's typical-only view and are estimates,
as in release 1.0.
