Sign-off of the four releases in one run (flow-r10)
===================================================

A clean clone of commit f4ee09d, with an empty build folder, ran
``make -j 4 signoff`` once (8 threads for the flow, ``-j 4`` for each
sign-off run of sign-off 1.6d, all four with ``--release``), from 04:21 UTC
to 07:08 (2 hours 47 minutes, exit 0). In that one run:

- the four flows were rebuilt; release 1.1's ``8_3_eco_final.def``
  (eco-r1's), release 1.2's ``7_final.def`` (r12-g2's), release 1.3's
  ``7_final.def`` (MD5 91cec9be0df738e62179b13741da7cc1, r13-v6's) and
  release 1.0's ``7_final.def`` (flow-r1's) passed their digest checks
  before each was signed off;
- the equivalence checker proved the final netlists of releases 1.2 and
  1.3 EQUIVALENT to the grade's RTL and the ECO's final netlist EQUIVALENT
  to the patched RTL;
- the sign-off runs of releases 1.2 and 1.3 ran side by side, then those of
  1.0 and 1.1; each printed the verdict below, and the project's own
  checks passed after each (for release 1.1 the removed-cell list equals
  the run's 1,494 removals).

The excerpts below are printed by ``scripts/signoff_excerpt.py`` from each
run's ``report.json``; the reports stayed in the build folder, which is not
kept. Paths under the cache folder are written from build/.

Release 1.3 (signoff-r13-r10-release)
-------------------------------------

Console: ``SIGNOFF PASS stencil_array-r13: 30 passed; not applicable: antenna, rebuilt, levels, faults``.

.. code-block:: text

   signoff 1.6d: stencil_array-r13, verdict PASS, release bars on
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 184 s
   PASS  bench        15 of 15 items passed, 2195 s
   PASS  coverage     3 of 3 items passed, 1504 s
   PASS  mutants      2 of 2 items passed, 3574 s
           note: all: set aside by rule, without proof, and redrawn: 8. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 12 (all): ../..build/stencil_array_r13/src/rtl/filter_stage.sv:84: gen_stage[0].u_filter_stage.u_line_buffer.rst stuck at 0 in 'gate_request | rst', in the logic of gen_stage[0].u_filter_stage.gate_enable
   PASS  gatesim      24 of 24 items passed, 2374 s
   PASS  size         2 of 2 items passed, 115 s
           note: the design has 75493 of the 160000 cells planned
   PASS  equiv        6 of 6 items passed, 542 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 7 more
   PASS  rtl          7 of 7 items passed, 1742 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 7 more
           note: not a full proof: 308 of 48413 compare points rest on 20000 random cycles (gen_stage[0].u_filter_stage.u_adder_tree.gen_level1[0].sum_q[10], gen_stage[0].u_filter_stage.u_adder_tree.gen_level1[0].sum_q[11], gen_stage[0].u_filter_stage.u_adder_tree.gen_level1[0].sum_q[12] and 305 more)
   PASS  structure    7 of 7 items passed, 161 s
           note: constant outputs that are listed: 10
   PASS  crossings    2 of 2 items passed, 871 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
   PASS  frozen       5 of 5 items passed, 508 s
   PASS  placement    4 of 4 items passed, 421 s
   PASS  macros       7 of 7 items passed, 2024 s
   PASS  grid         7 of 7 items passed, 882 s
   PASS  routing      6 of 6 items passed, 2185 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   N/A   antenna
           note: the kit has no antenna rules
   PASS  power        3 of 3 items passed, 1428 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeram_256x128 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  ir           2 of 2 items passed, 2177 s
           note: static, with ideal supplies: VDD at the 240 points of power.sources; VSS at the 128 points of power.sources
   PASS  drc          3 of 3 items passed, 4439 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
           note: the deck ran on 141 of the die's 703 windows; --seed draws others
           note: 92897 markers lie in 18 rules that stock blocks break too, and are not judged
   PASS  lvs          7 of 7 items passed, 757 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  corners      11 of 11 items passed, 862 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  parasitics   3 of 3 items passed, 858 s
   PASS  slack        36 of 36 items passed, 862 s
           note: paths that touch fakeram_256x128 are estimates: the timing views are typical only
   PASS  clocks       10 of 10 items passed, 1831 s
   PASS  electrical   13 of 13 items passed, 858 s
           note: neither Liberty nor the SDC limits fanout
   PASS  sdc          20 of 20 items passed, 1831 s
   PASS  constrained  19 of 19 items passed, 1831 s
   PASS  exceptions   3 of 3 items passed, 1830 s
   N/A   rebuilt
           note: no [[rebuilt]] view is listed
   N/A   levels
           note: no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults
           note: no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s

Own checks after it: ``scripts/check_floorplan.py`` PASS with 0 misses,
``scripts/check_slices.py`` PASS, ``scripts/check_spares.py`` PASS (121
groups, 1,806 spares, 0 in use, worst register 16.90 um), the scan shift
simulation 13 passed, four-state reset_traffic 1 passed, random starts 65
passed, ``scripts/check_rail_drop.py`` PASS (VDD 1.32%, VSS 1.60%).

Release 1.2 (signoff-r12-r10-release)
-------------------------------------

Console: ``SIGNOFF PASS stencil_array-r12: 30 passed; not applicable: antenna, rebuilt, levels, faults``.

.. code-block:: text

   signoff 1.6d: stencil_array-r12, verdict PASS, release bars on
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 153 s
   PASS  bench        15 of 15 items passed, 749 s
   PASS  coverage     3 of 3 items passed, 553 s
   PASS  mutants      2 of 2 items passed, 3935 s
           note: all: set aside by rule, without proof, and redrawn: 8. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 12 (all): ../..build/stencil_array_r12/src/rtl/filter_stage.sv:84: gen_stage[0].u_filter_stage.u_line_buffer.rst stuck at 0 in 'gate_request | rst', in the logic of gen_stage[0].u_filter_stage.gate_enable
   PASS  gatesim      24 of 24 items passed, 2578 s
   PASS  size         2 of 2 items passed, 94 s
           note: the design has 75493 of the 160000 cells planned
   PASS  equiv        6 of 6 items passed, 510 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 7 more
   PASS  rtl          7 of 7 items passed, 1554 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 7 more
           note: not a full proof: 302 of 48338 compare points rest on 20000 random cycles (gen_stage[0].u_filter_stage.u_adder_tree.gen_level1[0].sum_q[10], gen_stage[0].u_filter_stage.u_adder_tree.gen_level1[0].sum_q[11], gen_stage[0].u_filter_stage.u_adder_tree.gen_level1[0].sum_q[12] and 299 more)
   PASS  structure    7 of 7 items passed, 128 s
           note: constant outputs that are listed: 10
   PASS  crossings    2 of 2 items passed, 247 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
   PASS  frozen       5 of 5 items passed, 457 s
   PASS  placement    4 of 4 items passed, 223 s
   PASS  macros       7 of 7 items passed, 890 s
   PASS  grid         7 of 7 items passed, 608 s
   PASS  routing      6 of 6 items passed, 2422 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   N/A   antenna
           note: the kit has no antenna rules
   PASS  power        3 of 3 items passed, 1456 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeram_256x128 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  ir           2 of 2 items passed, 2029 s
           note: static, with ideal supplies: VDD at the 240 points of power.sources; VSS at the 128 points of power.sources
   PASS  drc          3 of 3 items passed, 4386 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
           note: the deck ran on 141 of the die's 703 windows; --seed draws others
           note: 86211 markers lie in 17 rules that stock blocks break too, and are not judged
   PASS  lvs          7 of 7 items passed, 701 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  corners      11 of 11 items passed, 980 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  parasitics   3 of 3 items passed, 974 s
   PASS  slack        36 of 36 items passed, 980 s
           note: paths that touch fakeram_256x128 are estimates: the timing views are typical only
   PASS  clocks       10 of 10 items passed, 1779 s
   PASS  electrical   13 of 13 items passed, 969 s
           note: neither Liberty nor the SDC limits fanout
   PASS  sdc          20 of 20 items passed, 1780 s
   PASS  constrained  19 of 19 items passed, 1779 s
   PASS  exceptions   3 of 3 items passed, 1778 s
   N/A   rebuilt
           note: no [[rebuilt]] view is listed
   N/A   levels
           note: no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults
           note: no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s

Own checks after it passed as in flow-r9 (``scripts/check_rail_drop.py``:
VDD 1.45%, VSS 1.81%).

Release 1.0 (signoff-r10-release)
---------------------------------

Console: ``SIGNOFF PASS stencil_array: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``.

.. code-block:: text

   signoff 1.6d: stencil_array, verdict PASS, release bars on
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 72 s
   PASS  bench        15 of 15 items passed, 774 s
   PASS  coverage     3 of 3 items passed, 1034 s
   PASS  mutants      2 of 2 items passed, 4192 s
           note: all: set aside by rule, without proof, and redrawn: 7. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 12 (all): rtl/filter_stage.sv:82: gen_stage[0].u_filter_stage.u_line_buffer.rst stuck at 0 in 'gate_request | rst', in the logic of gen_stage[0].u_filter_stage.gate_enable
   PASS  gatesim      24 of 24 items passed, 2664 s
   PASS  size         2 of 2 items passed, 79 s
           note: the design has 72317 of the 160000 cells planned
   PASS  equiv        6 of 6 items passed, 642 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 7 more
   PASS  rtl          7 of 7 items passed, 1754 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 7 more
           note: not a full proof: 287 of 48260 compare points rest on 20000 random cycles (gen_stage[0].u_filter_stage.u_adder_tree.gen_level1[0].sum_q[10], gen_stage[0].u_filter_stage.u_adder_tree.gen_level1[0].sum_q[11], gen_stage[0].u_filter_stage.u_adder_tree.gen_level1[0].sum_q[12] and 284 more)
   PASS  structure    7 of 7 items passed, 97 s
           note: constant outputs that are listed: 10
   PASS  crossings    2 of 2 items passed, 280 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
   N/A   frozen
           note: the configuration freezes nothing
   PASS  placement    4 of 4 items passed, 262 s
   PASS  macros       7 of 7 items passed, 1623 s
   PASS  grid         7 of 7 items passed, 638 s
   PASS  routing      6 of 6 items passed, 2098 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   N/A   antenna
           note: the kit has no antenna rules
   PASS  power        3 of 3 items passed, 2249 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeram_256x128 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  ir           2 of 2 items passed, 2675 s
           note: static, with ideal supplies: VDD at the 240 points of power.sources; VSS at the 128 points of power.sources
   PASS  drc          3 of 3 items passed, 4594 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
           note: the deck ran on 141 of the die's 703 windows; --seed draws others
           note: 104497 markers lie in 19 rules that stock blocks break too, and are not judged
   PASS  lvs          7 of 7 items passed, 754 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  corners      11 of 11 items passed, 1252 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  parasitics   3 of 3 items passed, 1248 s
   PASS  slack        36 of 36 items passed, 1252 s
           note: paths that touch fakeram_256x128 are estimates: the timing views are typical only
   PASS  clocks       10 of 10 items passed, 1906 s
   PASS  electrical   13 of 13 items passed, 1248 s
           note: neither Liberty nor the SDC limits fanout
   PASS  sdc          20 of 20 items passed, 1906 s
   PASS  constrained  19 of 19 items passed, 1905 s
   PASS  exceptions   3 of 3 items passed, 1904 s
   N/A   rebuilt
           note: no [[rebuilt]] view is listed
   N/A   levels
           note: no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults
           note: no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s

Release 1.1 (signoff-eco-r10-release)
-------------------------------------

Console: ``SIGNOFF PASS stencil_array-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults``.

.. code-block:: text

   signoff 1.6d: stencil_array-eco, verdict PASS, release bars on
   PASS  lock         2 of 2 items passed, 1 s
   PASS  design       14 of 14 items passed, 126 s
   PASS  bench        15 of 15 items passed, 134 s
   PASS  coverage     3 of 3 items passed, 487 s
   PASS  mutants      2 of 2 items passed, 4078 s
           note: all: set aside by rule, without proof, and redrawn: 8. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 12 (all): ../..build/stencil_array_eco/src/rtl/filter_stage.sv:84: gen_stage[0].u_filter_stage.u_line_buffer.rst stuck at 0 in 'gate_request | rst', in the logic of gen_stage[0].u_filter_stage.gate_enable
   PASS  gatesim      24 of 24 items passed, 2748 s
   PASS  size         2 of 2 items passed, 114 s
           note: the design has 73993 of the 160000 cells planned
   PASS  equiv        6 of 6 items passed, 648 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 7 more
   PASS  rtl          7 of 7 items passed, 1489 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 7 more
           note: not a full proof: 288 of 48338 compare points rest on 20000 random cycles (gen_stage[0].u_filter_stage.u_adder_tree.gen_level1[0].sum_q[10], gen_stage[0].u_filter_stage.u_adder_tree.gen_level1[0].sum_q[11], gen_stage[0].u_filter_stage.u_adder_tree.gen_level1[0].sum_q[12] and 285 more)
   PASS  structure    7 of 7 items passed, 161 s
           note: constant outputs that are listed: 10
   PASS  crossings    2 of 2 items passed, 315 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
   PASS  frozen       6 of 6 items passed, 730 s
           note: placement: frozen.except allows 1494 changes
   PASS  placement    4 of 4 items passed, 187 s
   PASS  macros       7 of 7 items passed, 841 s
   PASS  grid         7 of 7 items passed, 334 s
   PASS  routing      6 of 6 items passed, 2183 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   N/A   antenna
           note: the kit has no antenna rules
   PASS  power        3 of 3 items passed, 1941 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeram_256x128 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  ir           2 of 2 items passed, 2596 s
           note: static, with ideal supplies: VDD at the 240 points of power.sources; VSS at the 128 points of power.sources
   PASS  drc          3 of 3 items passed, 4686 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
           note: the deck ran on 141 of the die's 703 windows; --seed draws others
           note: 105666 markers lie in 19 rules that stock blocks break too, and are not judged
   PASS  lvs          7 of 7 items passed, 1000 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  corners      11 of 11 items passed, 1182 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  parasitics   3 of 3 items passed, 1174 s
   PASS  slack        36 of 36 items passed, 1182 s
           note: paths that touch fakeram_256x128 are estimates: the timing views are typical only
   PASS  clocks       10 of 10 items passed, 1921 s
   PASS  electrical   13 of 13 items passed, 1174 s
           note: neither Liberty nor the SDC limits fanout
   PASS  sdc          20 of 20 items passed, 1921 s
   PASS  constrained  19 of 19 items passed, 1920 s
   PASS  exceptions   3 of 3 items passed, 1919 s
   N/A   rebuilt
           note: no [[rebuilt]] view is listed
   N/A   levels
           note: no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults
           note: no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s

The own checks of releases 1.0 and 1.1 passed after their runs as in
flow-r9, and their figures equal flow-r9's (1.0: setup +22.4 ps, hold
+6.3 ps FF; 1.1: +19.9 ps, +7.1 ps).

