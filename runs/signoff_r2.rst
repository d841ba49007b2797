Sign-off of releases 1.0 and 1.1 in one run
===========================================

A clean checkout of commit 87a7712, with an empty build folder, ran
``make signoff`` once (8 threads for the flow, ``-j 4`` for sign-off 1.6d),
from 21:07 to 23:36 UTC (2 hours 29 minutes). In that one run:

- the 1.0 flow rebuilt the final database (run flow-r2); its
  ``7_final.def`` is byte for byte that of flow-r1 (MD5
  619d755994617e5f4883103631f6ab86);
- ``signoff run signoff/stencil_array.toml --release`` printed SIGNOFF PASS
  with 29 checks passed, ``record`` 20 of 20 among them, nothing pending
  (run signoff-r2-release);
- the project's own checks passed on the 1.0 database: floorplan (63.2% of
  the L), slice check (0 of 8,264 registers moved), scan shift through all
  12 chains of 1,277 to 1,278 flops, the four-state reset_traffic case on
  the final netlist, and 65 of 65 runs from unknown reset states;
- the ECO of release 1.1 was applied to that database (run flow-r2, ECO
  stages); its ``8_3_eco_final.def`` is byte for byte that of eco-r1 (MD5
  3952b1469a041c876f82a0072dfc61df), and the equivalence checker proved the
  ECO's final netlist EQUIVALENT to the patched RTL;
- ``signoff run signoff/stencil_array_eco.toml --release`` printed SIGNOFF
  PASS with 30 checks passed, ``frozen`` and ``record`` 20 of 20 among them,
  nothing pending (run signoff-eco-r2-release);
- the project's own checks passed on the ECO database: the except list is
  the run's 1,494 removals, floorplan (63.4%), slice check (0 of 8,264
  moved), scan shift through all 12 chains of 1,279 to 1,280 flops, the
  four-state reset_traffic case on the ECO netlist, and 65 of 65 runs from
  unknown reset states on the patched RTL.

The figures of both sign-off runs equal those of signoff-r1 and
signoff-eco-r1 (the same databases): setup +22.4 / +19.9 ps at SS, hold
+6.3 / +7.1 ps at FF, IR drop VSS 1.73% / 1.83%, power 89.7 / 90.1 mW
(1.0 / 1.1).

Excerpts of the console output follow; the logs stayed in the build folder,
which is not kept. Lines of random-start runs and chain lines are left out,
the equivalence line is shortened, and the path of one note under the cache
folder is written from build/.

Release 1.0 (signoff-r2-release)
--------------------------------

.. code-block:: text

   signoff run signoff/stencil_array.toml -j 4 --release --out build/signoff/stencil_array
   signoff 1.6d: stencil_array (block, asap7); logs in /var/cache/stencil_rel11c/signoff/stencil_array
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 62 s
           note: the design has 72317 of the 160000 cells planned
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 82 s
   PASS  structure    7 of 7 items passed, 86 s
           note: constant outputs that are listed: 10
   PASS  equiv        6 of 6 items passed, 211 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 7 more
   PASS  crossings    2 of 2 items passed, 215 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
   PASS  placement    4 of 4 items passed, 215 s
   PASS  coverage     3 of 3 items passed, 218 s
   PASS  grid         7 of 7 items passed, 404 s
   PASS  lvs          7 of 7 items passed, 490 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  bench        15 of 15 items passed, 1053 s
   PASS  macros       7 of 7 items passed, 1056 s
   PASS  parasitics   3 of 3 items passed, 1090 s
   PASS  electrical   13 of 13 items passed, 1091 s
           note: neither Liberty nor the SDC limits fanout
   PASS  slack        36 of 36 items passed, 1102 s
           note: paths that touch fakeram_256x128 are estimates: the timing views are typical only
   PASS  corners      11 of 11 items passed, 1103 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  power        3 of 3 items passed, 1105 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeram_256x128 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  rtl          7 of 7 items passed, 1191 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 7 more
           note: not a full proof: 287 of 48260 compare points rest on 20000 random cycles (gen_stage[0].u_filter_stage.u_adder_tree.gen_level1[0].sum_q[10], gen_stage[0].u_filter_stage.u_adder_tree.gen_level1[0].sum_q[11], gen_stage[0].u_filter_stage.u_adder_tree.gen_level1[0].sum_q[12] and 284 more)
   PASS  ir           2 of 2 items passed, 1467 s
           note: static, with ideal supplies: VDD at the 240 points of power.sources; VSS at the 128 points of power.sources
   PASS  exceptions   3 of 3 items passed, 1641 s
   PASS  constrained  19 of 19 items passed, 1642 s
   PASS  clocks       10 of 10 items passed, 1642 s
   PASS  sdc          20 of 20 items passed, 1642 s
   PASS  routing      6 of 6 items passed, 1953 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  gatesim      24 of 24 items passed, 2194 s
   PASS  mutants      2 of 2 items passed, 3276 s
           note: all: set aside by rule, without proof, and redrawn: 7. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 12 (all): rtl/filter_stage.sv:82: gen_stage[0].u_filter_stage.u_line_buffer.rst stuck at 0 in 'gate_request | rst', in the logic of gen_stage[0].u_filter_stage.gate_enable
   PASS  drc          3 of 3 items passed, 3552 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
           note: the deck ran on 141 of the die's 703 windows; --seed draws others
           note: 104497 markers lie in 19 rules that stock blocks break too, and are not judged
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS stencil_array: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   (own checks, in the order make runs them)
   check_floorplan: PASS with 0 misses
   check_slices: PASS
   SCAN PASS                                   (scan_shift_sim: 13 passed, 0 failed)
   PASS  reset_traffic            netlist    cycles 1616       2.51 s
   65 passed, 0 failed                         (reset_from_unknown)

Release 1.1 (signoff-eco-r2-release)
------------------------------------

.. code-block:: text

   (equivalence checker, ECO final netlist against the patched RTL) Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers free (not paired one to one), assuming inputs held

   signoff run signoff/stencil_array_eco.toml -j 4 --release --out build/signoff/stencil_array_eco
   signoff 1.6d: stencil_array-eco (block, asap7); logs in /var/cache/stencil_rel11c/signoff/stencil_array_eco
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 66 s
           note: the design has 73993 of the 160000 cells planned
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 99 s
           note: constant outputs that are listed: 10
   PASS  placement    4 of 4 items passed, 110 s
   PASS  design       14 of 14 items passed, 140 s
   PASS  crossings    2 of 2 items passed, 194 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
   PASS  coverage     3 of 3 items passed, 430 s
   PASS  frozen       6 of 6 items passed, 460 s
           note: placement: frozen.except allows 1494 changes
   PASS  equiv        6 of 6 items passed, 465 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 7 more
   PASS  grid         7 of 7 items passed, 546 s
   PASS  lvs          7 of 7 items passed, 695 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  parasitics   3 of 3 items passed, 846 s
   PASS  electrical   13 of 13 items passed, 846 s
           note: neither Liberty nor the SDC limits fanout
   PASS  slack        36 of 36 items passed, 850 s
           note: paths that touch fakeram_256x128 are estimates: the timing views are typical only
   PASS  corners      11 of 11 items passed, 850 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  macros       7 of 7 items passed, 974 s
   PASS  power        3 of 3 items passed, 1151 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeram_256x128 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  exceptions   3 of 3 items passed, 1604 s
   PASS  constrained  19 of 19 items passed, 1605 s
   PASS  clocks       10 of 10 items passed, 1605 s
   PASS  sdc          20 of 20 items passed, 1605 s
   PASS  bench        15 of 15 items passed, 1741 s
   PASS  rtl          7 of 7 items passed, 2007 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 7 more
           note: not a full proof: 288 of 48338 compare points rest on 20000 random cycles (gen_stage[0].u_filter_stage.u_adder_tree.gen_level1[0].sum_q[10], gen_stage[0].u_filter_stage.u_adder_tree.gen_level1[0].sum_q[11], gen_stage[0].u_filter_stage.u_adder_tree.gen_level1[0].sum_q[12] and 285 more)
   PASS  ir           2 of 2 items passed, 2070 s
           note: static, with ideal supplies: VDD at the 240 points of power.sources; VSS at the 128 points of power.sources
   PASS  routing      6 of 6 items passed, 2204 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  gatesim      24 of 24 items passed, 2838 s
   PASS  mutants      2 of 2 items passed, 4305 s
           note: all: set aside by rule, without proof, and redrawn: 8. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 12 (all): build/stencil_array_eco/src/rtl/filter_stage.sv:84: gen_stage[0].u_filter_stage.u_line_buffer.rst stuck at 0 in 'gate_request | rst', in the logic of gen_stage[0].u_filter_stage.gate_enable
   PASS  drc          3 of 3 items passed, 4831 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
           note: the deck ran on 141 of the die's 703 windows; --seed draws others
           note: 105666 markers lie in 19 rules that stock blocks break too, and are not judged
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS stencil_array-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

   (own checks, in the order make runs them)
   eco_except: the configuration lists the 1494 cells that the run removed
   check_floorplan: PASS with 0 misses
   check_slices: PASS
   SCAN PASS                                   (scan_shift_sim: 13 passed, 0 failed)
   PASS  reset_traffic            netlist    cycles 2245       3.50 s
   65 passed, 0 failed                         (reset_from_unknown)
