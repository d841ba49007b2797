Sign-off of the three releases in one run (flow-r9)
===================================================

A clean clone of commit 89ce445, with an empty build folder, ran
``make -j 3 signoff`` once (8 threads for the flow, ``-j 4`` for each
sign-off run of sign-off 1.6d, all three with ``--release``), from 21:15
UTC to 23:47 (exit 0). In that one run:

- the three flows were rebuilt; release 1.1's ``8_3_eco_final.def``
  (eco-r1's), release 1.2's ``7_final.def`` (MD5
  ad4546c7a0f09243bf247282ce9559cc, r12-g2's) and release 1.0's
  ``7_final.def`` (flow-r1's) passed their digest checks before each was
  signed off;
- the equivalence checker proved the grade's final netlist EQUIVALENT to
  its RTL and the ECO's final netlist EQUIVALENT to the patched RTL;
- the grade's and release 1.1's sign-off runs ran side by side, then
  release 1.0's; each printed the verdict below, and the project's own
  checks passed after each (runs/grade_r12.rst, section Clean rebuild of
  the three releases (flow-r9)).

The excerpts below are printed by ``scripts/signoff_excerpt.py`` from each
run's ``report.json`` (the console lines of runs side by side interleave);
the reports stayed in the build folder, which is not kept. Paths under the
cache folder are written from build/.

Release 1.2 (signoff-r12-r9-release)
------------------------------------

Console: ``SIGNOFF PASS stencil_array-r12: 30 passed; not applicable: antenna, rebuilt, levels, faults``.

.. code-block:: text

   signoff 1.6d: stencil_array-r12, verdict PASS, release bars on
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 116 s
   PASS  bench        15 of 15 items passed, 131 s
   PASS  coverage     3 of 3 items passed, 281 s
   PASS  mutants      2 of 2 items passed, 3861 s
           note: all: set aside by rule, without proof, and redrawn: 8. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 12 (all): build/stencil_array_r12/src/rtl/filter_stage.sv:84: gen_stage[0].u_filter_stage.u_line_buffer.rst stuck at 0 in 'gate_request | rst', in the logic of gen_stage[0].u_filter_stage.gate_enable
   PASS  gatesim      24 of 24 items passed, 2488 s
   PASS  size         2 of 2 items passed, 107 s
           note: the design has 75493 of the 160000 cells planned
   PASS  equiv        6 of 6 items passed, 682 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 7 more
   PASS  rtl          7 of 7 items passed, 1211 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 7 more
           note: not a full proof: 302 of 48338 compare points rest on 20000 random cycles (gen_stage[0].u_filter_stage.u_adder_tree.gen_level1[0].sum_q[10], gen_stage[0].u_filter_stage.u_adder_tree.gen_level1[0].sum_q[11], gen_stage[0].u_filter_stage.u_adder_tree.gen_level1[0].sum_q[12] and 299 more)
   PASS  structure    7 of 7 items passed, 150 s
           note: constant outputs that are listed: 10
   PASS  crossings    2 of 2 items passed, 291 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
   PASS  frozen       5 of 5 items passed, 524 s
   PASS  placement    4 of 4 items passed, 509 s
   PASS  macros       7 of 7 items passed, 1095 s
   PASS  grid         7 of 7 items passed, 389 s
   PASS  routing      6 of 6 items passed, 1806 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   N/A   antenna
           note: the kit has no antenna rules
   PASS  power        3 of 3 items passed, 1566 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeram_256x128 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  ir           2 of 2 items passed, 2066 s
           note: static, with ideal supplies: VDD at the 240 points of power.sources; VSS at the 128 points of power.sources
   PASS  drc          3 of 3 items passed, 4334 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
           note: the deck ran on 141 of the die's 703 windows; --seed draws others
           note: 86211 markers lie in 17 rules that stock blocks break too, and are not judged
   PASS  lvs          7 of 7 items passed, 780 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  corners      11 of 11 items passed, 1827 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  parasitics   3 of 3 items passed, 1823 s
   PASS  slack        36 of 36 items passed, 1827 s
           note: paths that touch fakeram_256x128 are estimates: the timing views are typical only
   PASS  clocks       10 of 10 items passed, 2407 s
   PASS  electrical   13 of 13 items passed, 1821 s
           note: neither Liberty nor the SDC limits fanout
   PASS  sdc          20 of 20 items passed, 2407 s
   PASS  constrained  19 of 19 items passed, 2407 s
   PASS  exceptions   3 of 3 items passed, 2406 s
   N/A   rebuilt
           note: no [[rebuilt]] view is listed
   N/A   levels
           note: no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults
           note: no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s

Release 1.1 (signoff-eco-r9-release)
------------------------------------

Console: ``SIGNOFF PASS stencil_array-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults``.

.. code-block:: text

   signoff 1.6d: stencil_array-eco, verdict PASS, release bars on
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 141 s
   PASS  bench        15 of 15 items passed, 115 s
   PASS  coverage     3 of 3 items passed, 358 s
   PASS  mutants      2 of 2 items passed, 3718 s
           note: all: set aside by rule, without proof, and redrawn: 8. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 12 (all): build/stencil_array_eco/src/rtl/filter_stage.sv:84: gen_stage[0].u_filter_stage.u_line_buffer.rst stuck at 0 in 'gate_request | rst', in the logic of gen_stage[0].u_filter_stage.gate_enable
   PASS  gatesim      24 of 24 items passed, 2348 s
   PASS  size         2 of 2 items passed, 95 s
           note: the design has 73993 of the 160000 cells planned
   PASS  equiv        6 of 6 items passed, 726 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 7 more
   PASS  rtl          7 of 7 items passed, 1455 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 7 more
           note: not a full proof: 288 of 48338 compare points rest on 20000 random cycles (gen_stage[0].u_filter_stage.u_adder_tree.gen_level1[0].sum_q[10], gen_stage[0].u_filter_stage.u_adder_tree.gen_level1[0].sum_q[11], gen_stage[0].u_filter_stage.u_adder_tree.gen_level1[0].sum_q[12] and 285 more)
   PASS  structure    7 of 7 items passed, 138 s
           note: constant outputs that are listed: 10
   PASS  crossings    2 of 2 items passed, 291 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
   PASS  frozen       6 of 6 items passed, 615 s
           note: placement: frozen.except allows 1494 changes
   PASS  placement    4 of 4 items passed, 500 s
   PASS  macros       7 of 7 items passed, 895 s
   PASS  grid         7 of 7 items passed, 607 s
   PASS  routing      6 of 6 items passed, 2076 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   N/A   antenna
           note: the kit has no antenna rules
   PASS  power        3 of 3 items passed, 1623 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeram_256x128 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  ir           2 of 2 items passed, 2252 s
           note: static, with ideal supplies: VDD at the 240 points of power.sources; VSS at the 128 points of power.sources
   PASS  drc          3 of 3 items passed, 4115 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
           note: the deck ran on 141 of the die's 703 windows; --seed draws others
           note: 105666 markers lie in 19 rules that stock blocks break too, and are not judged
   PASS  lvs          7 of 7 items passed, 800 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  corners      11 of 11 items passed, 881 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  parasitics   3 of 3 items passed, 876 s
   PASS  slack        36 of 36 items passed, 881 s
           note: paths that touch fakeram_256x128 are estimates: the timing views are typical only
   PASS  clocks       10 of 10 items passed, 1877 s
   PASS  electrical   13 of 13 items passed, 870 s
           note: neither Liberty nor the SDC limits fanout
   PASS  sdc          20 of 20 items passed, 1877 s
   PASS  constrained  19 of 19 items passed, 1877 s
   PASS  exceptions   3 of 3 items passed, 1876 s
   N/A   rebuilt
           note: no [[rebuilt]] view is listed
   N/A   levels
           note: no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults
           note: no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s

Release 1.0 (signoff-r9-release)
--------------------------------

Console: ``SIGNOFF PASS stencil_array: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``.

.. code-block:: text

   signoff 1.6d: stencil_array, verdict PASS, release bars on
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 77 s
   PASS  bench        15 of 15 items passed, 1056 s
   PASS  coverage     3 of 3 items passed, 1890 s
   PASS  mutants      2 of 2 items passed, 3797 s
           note: all: set aside by rule, without proof, and redrawn: 7. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 12 (all): rtl/filter_stage.sv:82: gen_stage[0].u_filter_stage.u_line_buffer.rst stuck at 0 in 'gate_request | rst', in the logic of gen_stage[0].u_filter_stage.gate_enable
   PASS  gatesim      24 of 24 items passed, 2342 s
   PASS  size         2 of 2 items passed, 77 s
           note: the design has 72317 of the 160000 cells planned
   PASS  equiv        6 of 6 items passed, 852 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 7 more
   PASS  rtl          7 of 7 items passed, 1040 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 7 more
           note: not a full proof: 287 of 48260 compare points rest on 20000 random cycles (gen_stage[0].u_filter_stage.u_adder_tree.gen_level1[0].sum_q[10], gen_stage[0].u_filter_stage.u_adder_tree.gen_level1[0].sum_q[11], gen_stage[0].u_filter_stage.u_adder_tree.gen_level1[0].sum_q[12] and 284 more)
   PASS  structure    7 of 7 items passed, 91 s
           note: constant outputs that are listed: 10
   PASS  crossings    2 of 2 items passed, 215 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
   N/A   frozen
           note: the configuration freezes nothing
   PASS  placement    4 of 4 items passed, 545 s
   PASS  macros       7 of 7 items passed, 2040 s
   PASS  grid         7 of 7 items passed, 1156 s
   PASS  routing      6 of 6 items passed, 2040 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   N/A   antenna
           note: the kit has no antenna rules
   PASS  power        3 of 3 items passed, 1490 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeram_256x128 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  ir           2 of 2 items passed, 1910 s
           note: static, with ideal supplies: VDD at the 240 points of power.sources; VSS at the 128 points of power.sources
   PASS  drc          3 of 3 items passed, 4146 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
           note: the deck ran on 141 of the die's 703 windows; --seed draws others
           note: 104497 markers lie in 19 rules that stock blocks break too, and are not judged
   PASS  lvs          7 of 7 items passed, 659 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  corners      11 of 11 items passed, 1032 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  parasitics   3 of 3 items passed, 1027 s
   PASS  slack        36 of 36 items passed, 1032 s
           note: paths that touch fakeram_256x128 are estimates: the timing views are typical only
   PASS  clocks       10 of 10 items passed, 1775 s
   PASS  electrical   13 of 13 items passed, 1024 s
           note: neither Liberty nor the SDC limits fanout
   PASS  sdc          20 of 20 items passed, 1775 s
   PASS  constrained  19 of 19 items passed, 1774 s
   PASS  exceptions   3 of 3 items passed, 1774 s
   N/A   rebuilt
           note: no [[rebuilt]] view is listed
   N/A   levels
           note: no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults
           note: no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s

