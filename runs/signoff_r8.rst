Sign-off of the three releases in one run (flow-r8)
===================================================

A clean clone of commit 076365f, with an empty build folder, ran
``make -j 3 signoff`` once (8 threads for the flow, ``-j 4`` for each
sign-off run of sign-off 1.6d, all three with ``--release``), from 15:58
UTC. In that one run:

- the three flows were rebuilt; release 1.0's ``7_final.def`` passed its
  digest check (byte for byte that of flow-r1, MD5
  619d755994617e5f4883103631f6ab86) and release 1.1's
  ``8_3_eco_final.def`` passed its digest check (byte for byte that of
  eco-r1), before either was signed off or the grade compared with release
  1.1; the grade's ``7_final.def`` has MD5
  5675bccfd1edb9e79b3475d870d82885, the same as the trial build r12-v6;
- the equivalence checker proved the grade's final netlist EQUIVALENT to
  its RTL and the ECO's final netlist EQUIVALENT to the patched RTL;
- the grade's and release 1.1's sign-off runs ran side by side, then
  release 1.0's; each printed the verdict below, and the project's own
  checks passed after each (runs/grade_r12.rst, section r12-v6 and the
  clean rebuilds of commit 076365f).

The excerpts below are printed by ``scripts/signoff_excerpt.py`` from each
run's ``report.json`` (the console lines of runs side by side interleave);
the reports stayed in the build folder, which is not kept. Paths under the
cache folder are written from build/.

Release 1.2 (signoff-r12-r8-release)
------------------------------------

Console: ``SIGNOFF PASS stencil_array-r12: 30 passed; not applicable:
antenna, rebuilt, levels, faults``.

.. code-block:: text

   signoff 1.6d: stencil_array-r12, verdict PASS, release bars on
   PASS  lock         2 of 2 items passed, 1 s
   PASS  design       14 of 14 items passed, 132 s
   PASS  bench        15 of 15 items passed, 148 s
   PASS  coverage     3 of 3 items passed, 484 s
   PASS  mutants      2 of 2 items passed, 4081 s
           note: all: set aside by rule, without proof, and redrawn: 8. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 12 (all): build/stencil_array_r12/src/rtl/filter_stage.sv:84: gen_stage[0].u_filter_stage.u_line_buffer.rst stuck at 0 in 'gate_request | rst', in the logic of gen_stage[0].u_filter_stage.gate_enable
   PASS  gatesim      24 of 24 items passed, 2616 s
   PASS  size         2 of 2 items passed, 128 s
           note: the design has 75493 of the 160000 cells planned
   PASS  equiv        6 of 6 items passed, 544 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 7 more
   PASS  rtl          7 of 7 items passed, 1300 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 7 more
           note: not a full proof: 312 of 48338 compare points rest on 20000 random cycles (gen_stage[0].u_filter_stage.u_adder_tree.gen_level1[0].sum_q[10], gen_stage[0].u_filter_stage.u_adder_tree.gen_level1[0].sum_q[11], gen_stage[0].u_filter_stage.u_adder_tree.gen_level1[0].sum_q[12] and 309 more)
   PASS  structure    7 of 7 items passed, 181 s
           note: constant outputs that are listed: 10
   PASS  crossings    2 of 2 items passed, 313 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
   PASS  frozen       5 of 5 items passed, 606 s
   PASS  placement    4 of 4 items passed, 610 s
   PASS  macros       7 of 7 items passed, 1016 s
   PASS  grid         7 of 7 items passed, 590 s
   PASS  routing      6 of 6 items passed, 1939 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   N/A   antenna
           note: the kit has no antenna rules
   PASS  power        3 of 3 items passed, 2078 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeram_256x128 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  ir           2 of 2 items passed, 2554 s
           note: static, with ideal supplies: VDD at the 240 points of power.sources; VSS at the 128 points of power.sources
   PASS  drc          3 of 3 items passed, 4606 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
           note: the deck ran on 141 of the die's 703 windows; --seed draws others
           note: 114232 markers lie in 18 rules that stock blocks break too, and are not judged
   PASS  lvs          7 of 7 items passed, 835 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  corners      11 of 11 items passed, 1162 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  parasitics   3 of 3 items passed, 1152 s
   PASS  slack        36 of 36 items passed, 1159 s
           note: paths that touch fakeram_256x128 are estimates: the timing views are typical only
   PASS  clocks       10 of 10 items passed, 1892 s
   PASS  electrical   13 of 13 items passed, 1152 s
           note: neither Liberty nor the SDC limits fanout
   PASS  sdc          20 of 20 items passed, 1892 s
   PASS  constrained  19 of 19 items passed, 1892 s
   PASS  exceptions   3 of 3 items passed, 1891 s
   N/A   rebuilt
           note: no [[rebuilt]] view is listed
   N/A   levels
           note: no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults
           note: no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s

Release 1.1 (signoff-eco-r8-release)
------------------------------------

Console: ``SIGNOFF PASS stencil_array-eco: 30 passed; not applicable:
antenna, rebuilt, levels, faults``.

.. code-block:: text

   signoff 1.6d: stencil_array-eco, verdict PASS, release bars on
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 134 s
   PASS  bench        15 of 15 items passed, 145 s
   PASS  coverage     3 of 3 items passed, 520 s
   PASS  mutants      2 of 2 items passed, 4028 s
           note: all: set aside by rule, without proof, and redrawn: 8. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 12 (all): build/stencil_array_eco/src/rtl/filter_stage.sv:84: gen_stage[0].u_filter_stage.u_line_buffer.rst stuck at 0 in 'gate_request | rst', in the logic of gen_stage[0].u_filter_stage.gate_enable
   PASS  gatesim      24 of 24 items passed, 2610 s
   PASS  size         2 of 2 items passed, 138 s
           note: the design has 73993 of the 160000 cells planned
   PASS  equiv        6 of 6 items passed, 496 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 7 more
   PASS  rtl          7 of 7 items passed, 1320 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 7 more
           note: not a full proof: 288 of 48338 compare points rest on 20000 random cycles (gen_stage[0].u_filter_stage.u_adder_tree.gen_level1[0].sum_q[10], gen_stage[0].u_filter_stage.u_adder_tree.gen_level1[0].sum_q[11], gen_stage[0].u_filter_stage.u_adder_tree.gen_level1[0].sum_q[12] and 285 more)
   PASS  structure    7 of 7 items passed, 186 s
           note: constant outputs that are listed: 10
   PASS  crossings    2 of 2 items passed, 315 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
   PASS  frozen       6 of 6 items passed, 617 s
           note: placement: frozen.except allows 1494 changes
   PASS  placement    4 of 4 items passed, 283 s
   PASS  macros       7 of 7 items passed, 1389 s
   PASS  grid         7 of 7 items passed, 903 s
   PASS  routing      6 of 6 items passed, 1989 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   N/A   antenna
           note: the kit has no antenna rules
   PASS  power        3 of 3 items passed, 1176 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeram_256x128 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  ir           2 of 2 items passed, 2165 s
           note: static, with ideal supplies: VDD at the 240 points of power.sources; VSS at the 128 points of power.sources
   PASS  drc          3 of 3 items passed, 4537 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
           note: the deck ran on 141 of the die's 703 windows; --seed draws others
           note: 105666 markers lie in 19 rules that stock blocks break too, and are not judged
   PASS  lvs          7 of 7 items passed, 851 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  corners      11 of 11 items passed, 1348 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  parasitics   3 of 3 items passed, 1343 s
   PASS  slack        36 of 36 items passed, 1348 s
           note: paths that touch fakeram_256x128 are estimates: the timing views are typical only
   PASS  clocks       10 of 10 items passed, 1914 s
   PASS  electrical   13 of 13 items passed, 1340 s
           note: neither Liberty nor the SDC limits fanout
   PASS  sdc          20 of 20 items passed, 1914 s
   PASS  constrained  19 of 19 items passed, 1914 s
   PASS  exceptions   3 of 3 items passed, 1913 s
   N/A   rebuilt
           note: no [[rebuilt]] view is listed
   N/A   levels
           note: no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults
           note: no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s

Release 1.0 (signoff-r8-release)
--------------------------------

Console: ``SIGNOFF PASS stencil_array: 29 passed; not applicable: frozen,
antenna, rebuilt, levels, faults``.

.. code-block:: text

   signoff 1.6d: stencil_array, verdict PASS, release bars on
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 90 s
   PASS  bench        15 of 15 items passed, 2252 s
   PASS  coverage     3 of 3 items passed, 2028 s
   PASS  mutants      2 of 2 items passed, 4955 s
           note: all: set aside by rule, without proof, and redrawn: 7. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 12 (all): rtl/filter_stage.sv:82: gen_stage[0].u_filter_stage.u_line_buffer.rst stuck at 0 in 'gate_request | rst', in the logic of gen_stage[0].u_filter_stage.gate_enable
   PASS  gatesim      24 of 24 items passed, 3358 s
   PASS  size         2 of 2 items passed, 77 s
           note: the design has 72317 of the 160000 cells planned
   PASS  equiv        6 of 6 items passed, 1355 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 7 more
   PASS  rtl          7 of 7 items passed, 1567 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 7 more
           note: not a full proof: 287 of 48260 compare points rest on 20000 random cycles (gen_stage[0].u_filter_stage.u_adder_tree.gen_level1[0].sum_q[10], gen_stage[0].u_filter_stage.u_adder_tree.gen_level1[0].sum_q[11], gen_stage[0].u_filter_stage.u_adder_tree.gen_level1[0].sum_q[12] and 284 more)
   PASS  structure    7 of 7 items passed, 98 s
           note: constant outputs that are listed: 10
   PASS  crossings    2 of 2 items passed, 248 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
   N/A   frozen
           note: the configuration freezes nothing
   PASS  placement    4 of 4 items passed, 145 s
   PASS  macros       7 of 7 items passed, 1049 s
   PASS  grid         7 of 7 items passed, 347 s
   PASS  routing      6 of 6 items passed, 2948 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   N/A   antenna
           note: the kit has no antenna rules
   PASS  power        3 of 3 items passed, 1763 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeram_256x128 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  ir           2 of 2 items passed, 2482 s
           note: static, with ideal supplies: VDD at the 240 points of power.sources; VSS at the 128 points of power.sources
   PASS  drc          3 of 3 items passed, 5620 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
           note: the deck ran on 141 of the die's 703 windows; --seed draws others
           note: 104497 markers lie in 19 rules that stock blocks break too, and are not judged
   PASS  lvs          7 of 7 items passed, 754 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  corners      11 of 11 items passed, 1719 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  parasitics   3 of 3 items passed, 1710 s
   PASS  slack        36 of 36 items passed, 1719 s
           note: paths that touch fakeram_256x128 are estimates: the timing views are typical only
   PASS  clocks       10 of 10 items passed, 2856 s
   PASS  electrical   13 of 13 items passed, 1700 s
           note: neither Liberty nor the SDC limits fanout
   PASS  sdc          20 of 20 items passed, 2856 s
   PASS  constrained  19 of 19 items passed, 2856 s
   PASS  exceptions   3 of 3 items passed, 2855 s
   N/A   rebuilt
           note: no [[rebuilt]] view is listed
   N/A   levels
           note: no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults
           note: no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s

