Sign-off of release 1.0
=======================

The release database was rebuilt from a clean checkout of commit 5ed25c6
with an empty build folder by ``make signoff SIGNOFF_FLAGS=--record`` (run
flow-r1, 8 threads), which then ran the whole sign-off command on it (run
signoff-r1, sign-off 1.6d, ``-j 4``) and wrote runs/signoff.csv from that
run. The command printed SIGNOFF PASS with 28 checks passed. ``record`` was
not applicable in this run, because the run wrote the file that it would
compare with. The project's own checks then ran on the same database, and
all passed.

.. code-block:: text

   signoff run signoff/stencil_array.toml -j 4 --record --out build/signoff/stencil_array
   signoff 1.6d: stencil_array (block, asap7); logs in /var/cache/stencil_release/signoff/stencil_array
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 68 s
           note: the design has 72317 of the 160000 cells planned
   PASS  design       14 of 14 items passed, 85 s
   PASS  structure    7 of 7 items passed, 93 s
           note: constant outputs that are listed: 10
   PASS  placement    4 of 4 items passed, 100 s
   PASS  equiv        6 of 6 items passed, 439 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 7 more
   PASS  coverage     3 of 3 items passed, 593 s
   PASS  lvs          7 of 7 items passed, 631 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  crossings    2 of 2 items passed, 678 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
   PASS  grid         7 of 7 items passed, 761 s
   PASS  macros       7 of 7 items passed, 1345 s
   PASS  bench        15 of 15 items passed, 1357 s
   PASS  electrical   13 of 13 items passed, 1846 s
           note: neither Liberty nor the SDC limits fanout
   PASS  parasitics   3 of 3 items passed, 1848 s
   PASS  slack        36 of 36 items passed, 1852 s
           note: paths that touch fakeram_256x128 are estimates: the timing views are typical only
   PASS  corners      11 of 11 items passed, 1852 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  power        3 of 3 items passed, 1876 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeram_256x128 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  rtl          7 of 7 items passed, 1953 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 7 more
           note: not a full proof: 287 of 48260 compare points rest on 20000 random cycles (gen_stage[0].u_filter_stage.u_adder_tree.gen_level1[0].sum_q[10], gen_stage[0].u_filter_stage.u_adder_tree.gen_level1[0].sum_q[11], gen_stage[0].u_filter_stage.u_adder_tree.gen_level1[0].sum_q[12] and 284 more)
   PASS  routing      6 of 6 items passed, 1961 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  exceptions   3 of 3 items passed, 2613 s
   PASS  constrained  19 of 19 items passed, 2614 s
   PASS  clocks       10 of 10 items passed, 2614 s
   PASS  sdc          20 of 20 items passed, 2614 s
   PASS  ir           2 of 2 items passed, 2783 s
           note: static, with ideal supplies: VDD at the 240 points of power.sources; VSS at the 128 points of power.sources
   PASS  gatesim      24 of 24 items passed, 2826 s
   PASS  mutants      2 of 2 items passed, 4323 s
           note: all: set aside by rule, without proof, and redrawn: 7. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 12 (all): rtl/filter_stage.sv:82: gen_stage[0].u_filter_stage.u_line_buffer.rst stuck at 0 in 'gate_request | rst', in the logic of gen_stage[0].u_filter_stage.gate_enable
   PASS  drc          3 of 3 items passed, 4776 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
           note: the deck ran on 141 of the die's 703 windows; --seed draws others
           note: 104497 markers lie in 19 rules that stock blocks break too, and are not judged
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS stencil_array: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures line of the run:

.. code-block:: text

   figures: bench_latency_two_stages=22 bench_cycles=7024 
   bench_stage_macs_per_cycle=25 bench_latency_pair=14 bench_latency_single=12 
   bench_latency_direct=2 synth_cells=72657 die_area_um2=65841 
   core_area_um2=65841 cell_area_um2=12538 wire_length_um=6.7848e+05 
   power_mw=89.716 period_ns=0.68 setup_slack_ns=0.022374 
   hold_slack_ns=0.006333 timed_endpoints=65498 exceptions=2 
   excepted_endpoints=0

Release bars
------------

``signoff run signoff/stencil_array.toml --release -j 4`` ran on the same
database from a checkout of commit 77d4956, whose design, constraints, flow
and bench files equal those of 5ed25c6 and whose runs/signoff.csv is the one
that signoff-r1 wrote (run signoff-r1-release). It printed SIGNOFF PASS with
29 checks passed, ``record`` among them (20 of 20 figures within their
bounds of runs/signoff.csv), and the report marks the run as a release.
Nothing is open in signoff/pending or tb/pending, which do not exist.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 68 s
   PASS  size         2 of 2 items passed, 75 s
           note: the design has 72317 of the 160000 cells planned
   PASS  structure    7 of 7 items passed, 89 s
           note: constant outputs that are listed: 10
   N/A   antenna      the kit has no antenna rules
   PASS  crossings    2 of 2 items passed, 224 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
   PASS  equiv        6 of 6 items passed, 324 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 7 more
   PASS  lvs          7 of 7 items passed, 575 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  placement    4 of 4 items passed, 592 s
   PASS  rtl          7 of 7 items passed, 899 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 7 more
           note: not a full proof: 287 of 48260 compare points rest on 20000 random cycles (gen_stage[0].u_filter_stage.u_adder_tree.gen_level1[0].sum_q[10], gen_stage[0].u_filter_stage.u_adder_tree.gen_level1[0].sum_q[11], gen_stage[0].u_filter_stage.u_adder_tree.gen_level1[0].sum_q[12] and 284 more)
   PASS  parasitics   3 of 3 items passed, 931 s
   PASS  electrical   13 of 13 items passed, 931 s
           note: neither Liberty nor the SDC limits fanout
   PASS  slack        36 of 36 items passed, 934 s
           note: paths that touch fakeram_256x128 are estimates: the timing views are typical only
   PASS  corners      11 of 11 items passed, 934 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  grid         7 of 7 items passed, 1118 s
   PASS  coverage     3 of 3 items passed, 1420 s
   PASS  bench        15 of 15 items passed, 1643 s
   PASS  exceptions   3 of 3 items passed, 1732 s
   PASS  constrained  19 of 19 items passed, 1733 s
   PASS  clocks       10 of 10 items passed, 1733 s
   PASS  sdc          20 of 20 items passed, 1733 s
   PASS  macros       7 of 7 items passed, 1787 s
   PASS  routing      6 of 6 items passed, 1889 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  power        3 of 3 items passed, 1968 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeram_256x128 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  ir           2 of 2 items passed, 2374 s
           note: static, with ideal supplies: VDD at the 240 points of power.sources; VSS at the 128 points of power.sources
   PASS  gatesim      24 of 24 items passed, 2381 s
   PASS  mutants      2 of 2 items passed, 3767 s
           note: all: set aside by rule, without proof, and redrawn: 7. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 12 (all): rtl/filter_stage.sv:82: gen_stage[0].u_filter_stage.u_line_buffer.rst stuck at 0 in 'gate_request | rst', in the logic of gen_stage[0].u_filter_stage.gate_enable
   PASS  drc          3 of 3 items passed, 4104 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
           note: the deck ran on 141 of the die's 703 windows; --seed draws others
           note: 104497 markers lie in 19 rules that stock blocks break too, and are not judged
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS stencil_array: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The ``rtl`` check of this run noted that 287 of its 48,260 compare points
rest on 20,000 random cycles rather than on a proof. The check passed, and
the equivalence checker proves the final netlist of flow-r1 equivalent to the RTL
(``make equivalence``, EQUIVALENT).

Own checks on the same database
-------------------------------

.. code-block:: text

   check_floorplan: pass outline: 6 corners, 362.88 x 181.44 um box, 55416 um2
   check_floorplan: pass utilization: 63.2% of the L (cells and macros 35010 um2), allowed 60 to 68%
   check_floorplan: pass placed inside the L: 0 instances unplaced or outside
   check_floorplan: pass macro orientation: 16 macros, 0 not R0 or MY
   check_floorplan: pass macros fixed: 0 macros not fixed
   check_floorplan: pass macro keep-outs: 0 cells within 1.0 um of a macro
   check_floorplan: pass pin sides: 107 pins, 0 misplaced
   check_floorplan: pass clock pin: core_clk at x 181.5, south edge middle 181.4
   check_floorplan: pass signal layers: wires on M1, M2, M3, M4, M5, M6, M7, pins on M4, M5
   check_floorplan: pass supply layers: mesh and rails on M1, M2, M8, M9, SRAM straps on M5
   check_floorplan: pass routing layers in flow/settings.tcl: top layers M7, M7
   check_floorplan: pass scan chains: 12 chains of 1277 to 1278 flops, 0 scan flops outside them
   check_floorplan: pass scan enable: 15345 of 15345 SE pins under scan_en, 8 buffer levels
   check_floorplan: pass SLVT share: 8.0% of 80278 cells, limit 28%
   check_floorplan: PASS with 0 misses
   check_slices: moved registers: 0
   check_slices: PASS
   chain 11: 1278 flops, delay 1278 cycles, 1342 bits checked, 0 mismatches
   SCAN PASS
   13 passed, 0 failed
   PASS  reset_traffic            netlist    cycles 1616       3.30 s
   1 passed, 0 failed
   65 passed, 0 failed

``13 passed`` is the scan shift simulation (12 chains and the check that the
chain file agrees with the netlist), ``1 passed`` the four-state run of
``reset_traffic`` on the final netlist, and ``65 passed`` the power-up case
from random register states.

Notes and what was not checked
------------------------------

- The DRC deck ran on 141 of the die's 703 windows, as the command samples
  them. With two further draws the deck covered 251 of the 703 windows
  without a violation (runs/drc_coverage.rst).
- The SRAM has a typical-only timing view and no layout. Paths through it,
  power and IR drop are estimates, and LVS and DRC take it as a black box.
- The mutant survivor 12 is caught by ``scripts/reset_from_unknown.sh``,
  not by the sign-off bench, which starts every register at zero or one
  (doc/test_plan.rst).
- ASAP7 has no LVS deck. The command traced the GDS's metal and vias to the
  cells' pins and extracted no device.
