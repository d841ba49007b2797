Runs
====

Each row is one run of the flow or of sign-off that decided something.
Slack is at SS with extracted or global-route wires as the stage gives
them, hold at FF. Overflow counts the gcell edges over the derated capacity
of the global routes (the detailed router then decides). Area is the
standard-cell area without fill. Runs on a working tree name the commit
whose flow they match, and say what differed.

.. list-table::
   :header-rows: 1
   :widths: 10 14 10 8 10 7 8 6 16 11

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells, area, SLVT
     - Record
   * - synth-1
     - 8a43668 (RTL)
     - synthesis
     - -19 (estimate, output ports)
     - n/a
     - n/a
     - n/a
     - n/a
     - 70,414 cells, 11,532 um2 at scan area, 14,849 flops
     - trial_synthesis.rst
   * - route-stop
     - before f7e32d4
     - global route
     - -86.2
     - n/a
     - n/a
     - n/a
     - n/a
     - 8,030 sliced registers at the smallest size
     - route_sizing.rst
   * - flow-a
     - f7e32d4 with the core equal to the die
     - final
     - +18.1
     - 0
     - +2.3
     - 2,348
     - 0
     - 91,985 cells, 13,426 um2, 24.8%
     - notch_rail.rst
   * - signoff-a
     - an earlier database of flow-a (setup +3.6 ps in the flow)
     - sign-off
     - slack passed
     - n/a
     - passed
     - n/a
     - routing passed
     - grid, ir and lvs failed on VSS
     - notch_rail.rst
   * - flow-b1
     - f7e32d4
     - global route (stopped at the -34 ps floor)
     - -48.9
     - -17,714
     - +0.1
     - 1,695
     - n/a
     - 92,184 cells, 13,376 um2, 20.9%
     - notch_rail.rst
   * - flow-b2
     - 460385a
     - ECO, 3 rounds
     - -7.0
     - -64.3
     - +2.2
     - 1,695
     - 0
     - 92,454 cells, 13,403 um2, 21.1%
     - eco_closure.rst
   * - flow-b2p
     - 460385a with an area price of 10 in the ECO (not kept)
     - ECO, 3 rounds
     - -8.9
     - -436.6
     - +2.8
     - 1,695
     - 0
     - 94,329 cells, 13,698 um2, 18.9%
     - eco_closure.rst
   * - flow-b3
     - 2b476a3
     - final
     - -5.9
     - -62.8
     - +2.2
     - 1,695
     - 0
     - 92,483 cells, 13,401 um2, 21.4%
     - eco_closure.rst
   * - signoff-b3
     - 2b476a3 (database of flow-b3)
     - sign-off
     - +78.3
     - 0
     - +7.1 (FF)
     - n/a
     - 0 (routing), DRC passed
     - 13,401 um2, power 92.9 mW, drop 1.43% / 1.75%
     - signoff_b3.rst
   * - flow-base
     - 2b476a3, rebuilt with 8 threads
     - final
     - -5.9
     - -63.1
     - +2.2
     - 1,695
     - 0
     - 92,483 cells, 13,401 um2, 21.4%, 12,551 hold buffers
     - timer_correlation.rst
   * - signoff-base-slack
     - 2b476a3 (database of flow-base)
     - sign-off, slack only
     - +78.3
     - 0
     - +7.1 (FF)
     - n/a
     - n/a
     - n/a
     - timer_correlation.rst
   * - flow-c1
     - 4ee0910 (router's timer aim off), 6 threads
     - final
     - +14.0
     - 0
     - +8.3
     - 2,358
     - 0
     - 78,454 cells, 12,307 um2, 3.3%, 2,472 hold buffers
     - timer_correlation.rst
   * - flow-c2
     - flow-c1 with setup repair at placement (846a4ec), 6 threads
     - final
     - +9.8
     - 0
     - +6.9
     - 1,810
     - 0
     - 77,413 cells, 12,284 um2, 4.8%, 2,546 hold buffers
     - closure.rst
   * - flow-x1
     - flow-c2 with the lower SRAMs on the south edge and a channel across the middle (not kept), 4 threads
     - detailed route
     - n/a
     - n/a
     - n/a
     - 3,100
     - 8
     - 78,953 cells at global route
     - closure.rst
   * - flow-x2
     - flow-c2 with the decoder's registers in the south band (not kept), 4 threads
     - detailed route
     - n/a
     - n/a
     - n/a
     - 2,144
     - 0
     - 77,785 cells at global route
     - closure.rst
   * - flow-x6
     - f24525c (SRAM stacks thinned), 6 threads
     - final
     - +19.4
     - 0
     - +7.3
     - 48
     - 0
     - 77,706 cells, 12,407 um2, 3.5%, 2,341 hold buffers
     - closure.rst
   * - signoff-x6-partial
     - f24525c (database of flow-x6)
     - sign-off: slack, clocks, electrical, grid, ir, power, routing, placement, macros
     - passed
     - n/a
     - passed
     - n/a
     - 0 (routing)
     - power 75.7 mW in cells
     - closure.rst
   * - flow-x4
     - flow-x6 with the decoder's registers in the south band (not kept), 6 threads
     - final
     - +11.6
     - 0
     - +5.7
     - 577
     - 0
     - 77,260 cells, 1,649 hold buffers
     - closure.rst
   * - flow-x7
     - flow-x6 with routability-driven placement (not kept), 8 threads
     - final
     - +14.4
     - 0
     - +6.8
     - 62
     - 0
     - 77,902 cells, 8.9%, 2,808 hold buffers
     - closure.rst
   * - flow-d1
     - 4b3ae27 (RTL: output rows keep their own line's length), 8 threads
     - final
     - +24.5
     - 0
     - +6.4
     - 15
     - 0
     - 80,655 cells, 12,728 um2, 7.2%, 2,232 hold buffers
     - closure.rst
   * - flow-x8, flow-x9
     - flow-d1 with placement density 0.55 and 0.50 (not kept), 4 threads
     - detailed route
     - +12.4, +20.3
     - 0
     - +7.5, +7.1
     - 27, 40
     - 0
     - 2,721 and 3,037 hold buffers at route
     - closure.rst
   * - flow-x10
     - flow-d1 with half density under the SRAM columns (be16766), 6 threads
     - final
     - +20.5
     - 0
     - +6.2
     - 8
     - 0
     - 81,562 cells, 12,681 um2, 5.4%, 3,055 hold buffers
     - closure.rst
   * - flow-r1
     - 5ed25c6, clean checkout, empty build, 8 threads (make signoff)
     - final
     - +15.0
     - 0
     - +6.8
     - 10
     - 0
     - 80,278 cells, 12,538 um2, 8.0%, 2,613 hold buffers
     - closure.rst, signoff_r1.rst
   * - signoff-r1
     - 5ed25c6 (database of flow-r1)
     - sign-off, SIGNOFF PASS, recorded
     - +22.4
     - 0
     - +6.3 (FF)
     - n/a
     - 0 (routing), DRC and LVS passed
     - 12,538 um2, power 89.7 mW, drop 1.59% / 1.73%
     - signoff_r1.rst
   * - drc-seed2, drc-seed3
     - 5ed25c6 (GDS of flow-r1)
     - sign-off, drc only, --seed 2 and 3
     - n/a
     - n/a
     - n/a
     - n/a
     - DRC passed on 141 windows each, 251 of 703 with signoff-r1
     - n/a
     - drc_coverage.rst
   * - signoff-r1-release
     - 77d4956 (database of flow-r1), --release
     - sign-off, SIGNOFF PASS, release bars
     - +22.4
     - 0
     - +6.3 (FF)
     - n/a
     - 0 (routing), DRC and LVS passed, record 20 of 20
     - as signoff-r1
     - signoff_r1.rst
   * - eco-1 to eco-4
     - working trees after f40929b, ECO stages on flow-r1
     - ECO placement and repair
     - -38.9 to -116.8 (placed)
     - n/a
     - +6.9 (placed)
     - n/a
     - n/a
     - the join flag's fan-out, then new flops clocked from far leaves
     - eco_magnitude.rst
   * - eco-5
     - working tree of cb99726
     - ECO routed
     - +12.0
     - 0
     - +6.8 (FF)
     - 22 edges
     - 0 (router)
     - start inputs moved behind repair buffers (review E2)
     - eco_magnitude.rst
   * - eco-6 to eco-9
     - working trees after cb99726
     - ECO placement, route for eco-8 and eco-9
     - -98.3 to -6.5 (placed), -26.7 and -28.2 (routed), -19.8 and -23.4 (repaired)
     - -330 to -434 (routed)
     - +7.0 (FF)
     - n/a
     - 0 (router)
     - start nets held or given buffers of their own for the new pins
     - eco_magnitude.rst
   * - eco-r1
     - dc063a4, clean checkout (flow-r1 rebuilt byte for byte, then the ECO)
     - ECO final
     - +10.1
     - 0
     - +7.0 (FF)
     - n/a
     - 0 (router)
     - 81,504 cells, 12,660 um2, 9.6% SLVT; 2,720 added, 1,494 removed
     - eco_magnitude.rst
   * - signoff-eco-r1
     - dc063a4 (database of eco-r1), --record
     - sign-off of the ECO configuration, SIGNOFF PASS, 29 checks
     - +19.9
     - 0
     - +7.1 (FF)
     - n/a
     - 0 (routing), DRC and LVS passed
     - 12,660 um2, power 90.1 mW, drop 1.59% / 1.83%
     - eco_magnitude.rst
   * - signoff-eco-r1-release
     - af269c2 (database of eco-r1), --release
     - sign-off of the ECO configuration, SIGNOFF PASS, release bars
     - +19.9
     - 0
     - +7.1 (FF)
     - n/a
     - 0 (routing), DRC and LVS passed, record 20 of 20
     - as signoff-eco-r1
     - eco_magnitude.rst
   * - flow-r2
     - 87a7712, clean checkout, empty build, 8 threads (one ``make signoff`` for both releases)
     - 1.0 final, then ECO final
     - +15.0 (1.0), +10.1 (ECO)
     - 0
     - +6.8 / +7.0 (FF)
     - 10 (1.0)
     - 0 (router)
     - final DEFs byte for byte those of flow-r1 and eco-r1
     - signoff_r2.rst
   * - signoff-r2-release
     - 87a7712 (database of flow-r2), --release, inside ``make signoff``
     - sign-off of release 1.0, SIGNOFF PASS, 29 checks, release bars
     - +22.4
     - 0
     - +6.3 (FF)
     - n/a
     - 0 (routing), DRC and LVS passed, record 20 of 20
     - 12,538 um2, power 89.7 mW, drop 1.59% / 1.73%
     - signoff_r2.rst
   * - signoff-eco-r2-release
     - 87a7712 (ECO database of flow-r2), --release, inside the same ``make signoff``
     - sign-off of release 1.1, SIGNOFF PASS, 30 checks, release bars
     - +19.9
     - 0
     - +7.1 (FF)
     - n/a
     - 0 (routing), DRC and LVS passed, frozen 6 of 6, record 20 of 20
     - 12,660 um2, power 90.1 mW, drop 1.59% / 1.83%
     - signoff_r2.rst
   * - r12-base
     - 76fb393 before the pin table (release 1.2, 1.1 RTL unchanged at 625 ps)
     - final
     - +13.4 (placed +28.1, CTS +7.4)
     - 0
     - +7.5
     - 15 / 13
     - 0
     - 83,732 cells, 13,010 um2, 9.4%
     - grade_r12.rst
   * - signoff-r12-base
     - sign-off of r12-base (run on its database during the closure)
     - sign-off, frozen pins and pin order failed (80 output pins moved)
     - +20.2
     - 0
     - +7.3 (FF)
     - n/a
     - DRC and LVS passed, routing 0
     - drop 1.48% / 1.80%, power 99.5 mW
     - grade_r12.rst
   * - r12-a1
     - pin table, router given all its rounds (working tree after 76fb393)
     - final
     - +10.1
     - 0
     - +7.0
     - 24 / 16
     - 0
     - 83,448 cells, 13,049 um2, 8.8%
     - grade_r12.rst
   * - r12-a3
     - a1 with a free site each side of AO32x1 and FAx1
     - detailed route
     - +8.6
     - 0
     - +6.6
     - 50 / 50
     - 0
     - 84,782 cells, 13,096 um2, 9.7%
     - grade_r12.rst
   * - r12-a2
     - a1 with the SRAM stacks at one in 16 M8 straps
     - detailed route
     - +11.6
     - 0
     - +7.4
     - 22 / 12
     - 0
     - 82,853 cells, 12,874 um2, 11.8%
     - grade_r12.rst
   * - r12-a4
     - a1 with routability-driven global placement
     - detailed route
     - +15.6
     - 0
     - +5.7
     - 34 / 22
     - 0
     - 84,440 cells, 13,078 um2, 9.8%
     - grade_r12.rst
   * - r12-a5
     - a2 with the adder tree's foot above the south band
     - detailed route
     - +13.0
     - 0
     - +7.7
     - 32 / 33
     - 0
     - 84,395 cells, 13,092 um2, 6.8%
     - grade_r12.rst
   * - r12-c2
     - de501b6 (r12-c1 before it, same DEF): pin table, SRAM stacks at one in 16
     - final
     - +11.6
     - 0
     - +7.4
     - 22 / 12
     - 0
     - 82,853 cells, 12,874 um2, 11.8%
     - grade_r12.rst
   * - signoff-r12-c1
     - sign-off of r12-c1 (de501b6's configuration), -j 2, stopped before mutants and DRC
     - sign-off, every check it reached passed
     - +17.3
     - 0
     - +7.0 (FF)
     - n/a
     - routing 0, LVS passed, DRC not run
     - drop 1.74% / 1.83%
     - grade_r12.rst
   * - r12-drc-seed2
     - DRC of r12-c2's GDS with ``--seed 2``
     - sign-off, drc only
     - n/a
     - n/a
     - n/a
     - n/a
     - 3 of 3 passed
     - 141 more windows
     - grade_r12.rst
   * - flow-r3
     - clean checkout of de501b6, ``make signoff GRADE_SIGNOFF_FLAGS=--record``
     - final of 1.0, 1.1 and 1.2; 1.0 and 1.1 final DEFs equal to flow-r1 and eco-r1, the grade's to r12-c2
     - as r12-c2 for the grade
     - 0
     - as r12-c2
     - 22 / 12 (grade)
     - 0
     - 82,853 cells, 12,874 um2, 11.8% (grade)
     - grade_r12.rst
   * - signoff-r3-release
     - flow-r3, release 1.0, --release, inside make signoff
     - sign-off of release 1.0, SIGNOFF PASS, 29 checks
     - as signoff-r2-release
     - 0
     - as signoff-r2-release
     - n/a
     - DRC and LVS passed
     - own checks passed
     - grade_r12.rst
   * - signoff-eco-r3-release
     - flow-r3, release 1.1, --release, inside make signoff
     - stopped by the kernel for want of memory after the mutants; every check until then passed
     - passed
     - 0
     - passed
     - n/a
     - DRC run on its own afterwards, 3 of 3 passed
     - own checks passed on their own
     - grade_r12.rst
   * - signoff-r12-r3
     - flow-r3, release 1.2, --record, run by hand in the same checkout
     - sign-off of release 1.2, SIGNOFF PASS, 29 checks, goals 4 of 4
     - +17.3
     - 0
     - +7.0 (FF)
     - n/a
     - routing 0, DRC and LVS passed
     - power 98.6 mW, drop 1.74% / 1.83% (VDD over 1.59%)
     - grade_r12.rst
   * - ir-c2
     - sign-off ``--only ir`` on r12-c2, to read its drop map again
     - sign-off, ir only
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - drop 1.74% / 1.83% (as signoff-r12-c1)
     - grade_r12.rst
   * - r12-v1
     - 0b4369d with M7 rail-end feed straps (working tree)
     - final
     - +10.5
     - 0
     - +6.3
     - 26 / 19
     - 0
     - 83,160 cells, 12,944 um2, 9.1%; drop 1.10% / 1.63% (ir-v1); floorplan check fails (supply on M7)
     - grade_r12.rst
   * - r12-v2
     - r12-v1 with the bands under stage 3's channels at 50% density (working tree)
     - global route, repaired
     - +10.0
     - 0
     - +7.9
     - 33 / 29
     - n/a
     - 85,082 cells, 13,116 um2, 9.0%
     - grade_r12.rst
   * - r12-v3
     - 615db57's configuration: M2-to-M8 rail-end stacks joined to the M8 mesh (working tree, comments differ); DRC failed at the feeds (r12-v3-drc2)
     - final
     - +8.0
     - 0
     - +6.6
     - 18 / 13
     - 0
     - 83,543 cells, 13,011 um2, 9.2%; drop 1.11% / 1.62% (ir-v3)
     - grade_r12.rst
   * - chk-v3
     - sign-off ``--only lvs,routing,grid,frozen,slack`` on r12-v3
     - sign-off, five checks, all passed
     - +13.1
     - 0
     - +6.7 (FF)
     - n/a
     - routing 0, LVS passed
     - frozen 5 of 5
     - grade_r12.rst
   * - r12-v3-drc2
     - DRC of r12-v3's GDS with ``--seed 2``
     - sign-off, drc only
     - n/a
     - n/a
     - n/a
     - n/a
     - 3 of 9 passed: M8.S.1, M8.S.5, V1.S.1, V1.S.3, V1.M1.EN.1, V1.M2.EN.2 at the feeds
     - cause in grade_r12.rst
     - grade_r12.rst
   * - r12-v4
     - ba363e0's configuration (working tree): feeds copy vias from M2 up, M8 piece 0.054 um wide
     - final
     - +16.8
     - 0
     - +6.7
     - 23 / 19
     - 0
     - 82,884 cells, 12,926 um2, 12.0%; drop 1.17% / 1.68% (flow-r4); DRC failed M8.S.5 at the feeds (signoff-r12-r4-release)
     - grade_r12.rst
   * - flow-r4
     - clean clone of ba363e0, ``make -j 3 signoff`` (all three with ``--release``)
     - final of 1.0, 1.1 and 1.2; 1.0 and 1.1 final DEFs equal to flow-r1 and eco-r1, the grade's to r12-v4
     - as r12-v4 for the grade
     - 0
     - as r12-v4
     - 23 / 19 (grade)
     - 0
     - as r12-v4 (grade)
     - grade_r12.rst
   * - signoff-r4-release
     - flow-r4, release 1.0; first run stopped by the kernel for want of memory, run again by ``make signoff-1.0`` in the same checkout
     - not finished: the rerun was ended by a restart of the machine
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - no result
     - grade_r12.rst
   * - signoff-eco-r4-release
     - flow-r4, release 1.1, --release, inside make signoff
     - sign-off of release 1.1, SIGNOFF PASS, 30 checks, goals 7 of 7, record 20 of 20
     - passed
     - 0
     - passed
     - n/a
     - DRC and LVS passed
     - own checks passed (removed cells, floorplan, slices, scan shift, reset_traffic, 65 of 65)
     - grade_r12.rst
   * - signoff-r12-r4-release
     - flow-r4, release 1.2 (ba363e0), --release, inside make signoff
     - SIGNOFF FAIL: 29 passed, DRC failed (M8.S.5, 1,239 markers at the feeds)
     - +23.3
     - 0
     - +6.8 (FF)
     - n/a
     - DRC failed, LVS passed
     - drop 1.17% / 1.68%, power 98.8 mW, record 20 of 20
     - grade_r12.rst
   * - r12-v5
     - 4ef7864's configuration (working tree): the stack's M7 landing runs on to the M8 strap, no new M8 shape
     - final
     - +13.4
     - 0
     - +5.3
     - 12 / 10
     - 0
     - 83,375 cells, 12,906 um2, 11.4%
     - grade_r12.rst
   * - signoff-r12-v5-release
     - ``signoff run --release`` on r12-v5, by hand
     - not finished: ended by a restart of the machine
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - no result
     - grade_r12.rst
   * - flow-r5
     - clean clone of 4ef7864, ``make -j 3 signoff``; then of 5a33988
     - first: flows rebuilt, 1.0 and 1.1 digests equal; the grade's sign-off stopped by the kernel for want of memory (three sign-off runs side by side); second: ended by a restart of the machine
     - n/a
     - n/a
     - n/a
     - 12 / 10 (grade)
     - n/a
     - no result
     - grade_r12.rst
   * - flow-r6
     - clean clone of 5a33988, ``make -j 3 signoff`` (all three with ``--release``)
     - final of 1.0, 1.1 and 1.2; 1.1 final DEF equal to eco-r1's, the grade's to r12-v5's (d3176c59...)
     - as r12-v5 for the grade
     - 0
     - as r12-v5
     - 12 / 10 (grade)
     - 0
     - make stopped at the grade's failed goal, so release 1.0's sign-off did not run
     - grade_r12.rst
   * - signoff-eco-r6-release
     - flow-r6, release 1.1, --release, inside make signoff
     - SIGNOFF PASS, 30 checks, goals 7 of 7, record 20 of 20
     - passed
     - 0
     - passed
     - n/a
     - DRC and LVS passed
     - own checks passed (removed cells, floorplan, slices, scan shift, reset_traffic, 65 of 65)
     - grade_r12.rst
   * - signoff-r12-r6-release
     - flow-r6, release 1.2 (r12-v5), --release, inside make signoff
     - SIGNOFF FAIL: 29 passed, goals failed (ir_drop_pct 2.016, at most 1.83)
     - +19.2
     - 0
     - +5.5 (FF)
     - n/a
     - DRC and LVS passed
     - drop 1.23 % / 2.02 % (VSS at a row end left unfed), power 98.3 mW, record 20 of 20
     - grade_r12.rst
   * - r12-v6
     - 076365f's configuration (worktree, from copies of flow-r6's 1.0 and 1.1 builds): a feed stack left out only within 1 um of an SRAM
     - final
     - +12.0
     - 0
     - +7.8
     - 22 / 12
     - 0
     - 83,635 cells, 13,021 um2, 8.2%; views and views-check passed
     - grade_r12.rst
   * - flow-r7
     - clean clone of 076365f, ``make -j 3 signoff``
     - stopped: release 1.1's sign-off was killed by the kernel for want of memory while views were built beside it; the grade's sign-off then stopped by hand
     - n/a
     - n/a
     - n/a
     - 22 / 12 (grade)
     - n/a
     - grade DEF equal to r12-v6's; drop 1.21 % / 1.58 % in its ir logs
     - grade_r12.rst
   * - flow-r8
     - clean clone of 076365f, ``make -j 3 signoff`` (all three with ``--release``)
     - final of 1.0, 1.1 and 1.2; 1.0 and 1.1 final DEFs equal to flow-r1's and eco-r1's, the grade's to r12-v6's (5675bccf...)
     - as r12-v6 for the grade
     - 0
     - as r12-v6
     - 22 / 12 (grade)
     - 0
     - SIGNOFF PASS for the three (signoff-r12-r8-release, signoff-eco-r8-release, signoff-r8-release); own checks of the three passed
     - grade_r12.rst
   * - signoff-r12-r8-release
     - flow-r8, release 1.2 (076365f), --release, inside make signoff
     - SIGNOFF PASS, 30 checks, goals 4 of 4, record 20 of 20
     - +18.3
     - 0
     - +7.5 (FF)
     - n/a
     - DRC and LVS passed
     - drop 1.21 % / 1.58 %, power 98.5 mW; own checks and per-rail check passed
     - grade_r12.rst
   * - signoff-eco-r8-release
     - flow-r8, release 1.1, --release, inside make signoff
     - SIGNOFF PASS, 30 checks, goals 7 of 7, record 20 of 20
     - +19.9
     - 0
     - +7.1 (FF)
     - n/a
     - DRC and LVS passed
     - own checks passed (removed cells, floorplan, slices, scan shift, reset_traffic, 65 of 65)
     - grade_r12.rst
   * - r12-r8-drc-seed2
     - DRC of flow-r8's grade GDS with ``--seed 2``
     - sign-off, drc only
     - n/a
     - n/a
     - n/a
     - n/a
     - passed, 3 of 3; with signoff-r12-r8-release 210 of 703 windows
     - 115,874 markers in 18 stock rules, none in any other
     - grade_r12.rst
   * - r12-r8-drc-seed3
     - DRC of flow-r8's grade GDS with ``--seed 3``
     - sign-off, drc only
     - n/a
     - n/a
     - n/a
     - n/a
     - passed, 3 of 3; the three draws cover 251 of 703 windows
     - 112,095 markers in 18 stock rules, none in any other
     - grade_r12.rst
   * - signoff-r8-release
     - flow-r8, release 1.0, --release, inside make signoff
     - SIGNOFF PASS, 29 checks, record 20 of 20
     - +22.4
     - 0
     - +6.3 (FF)
     - n/a
     - DRC and LVS passed
     - figures equal to signoff-r1; own checks passed (floorplan, slices, scan shift, reset_traffic, 65 of 65)
     - signoff_r8.rst
   * - ci-quiet
     - b3f3278, clean clone, empty home and build folder
     - ``.ci/run``, alone on the machine
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - passed in 29.9 min; part costs in the README
     - README
   * - r12-g1
     - 6051719's grid with stacks moved and four cuts, a feed 0.3 um from the east edge (working tree)
     - final
     - +8.1 at global route
     - 0
     - +7.5 at global route
     - 18 / 16
     - 17 router violations (east-edge pins)
     - frozen check on its floorplan: 5 of 5
     - grade_r12.rst
   * - r12-g3
     - 6051719's grid with the stacks left in the columns, single cuts (working tree)
     - final
     - +6.9 at global route
     - 0
     - +6.4 at global route
     - 19 / 12
     - n/a
     - n/a
     - grade_r12.rst
   * - r12-g2
     - 6051719 (working tree, same code)
     - final
     - +13.3 (flow); +8.0 at global route
     - 0
     - +6.8 (flow); +6.6 at global route
     - 8 / 2
     - 0 router violations
     - 83,213 cells, 12,924.2 um2, 10.3 % SLVT, utilization 64.3 %; DEF ad4546c7...
     - grade_r12.rst
   * - r12-g2-ir
     - r12-g2's final database
     - sign-off, ir only
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - VDD 1.45 %, VSS 1.81 %; check_rail_drop passed
     - grade_r12.rst
   * - r12-g4
     - r12-g2 with feeds only on rails whose ends they serve (working tree)
     - final
     - +7.9 at global route
     - 0
     - +6.8 at global route
     - 18 / 10
     - n/a
     - 425 feed stacks fewer
     - grade_r12.rst
   * - r12-g2b
     - 6051719 (second build folder)
     - final
     - +13.3 (flow)
     - 0
     - +6.8 (flow)
     - 8 / 2
     - 0 router violations
     - final DEF equal to r12-g2's
     - grade_r12.rst
   * - r12-g2-drc-seed2, r12-g2-drc-seed3
     - r12-g2's and r12-g2b's GDS
     - sign-off, drc only
     - n/a
     - n/a
     - n/a
     - n/a
     - stopped at 21:31 to keep memory for flow-r9, no verdict
     - run again on flow-r9's GDS (below)
     - grade_r12.rst
   * - flow-r9
     - 89ce445, clean clone, empty build folder
     - ``make -j 3 signoff``, 8 threads, 21:15 to 23:47
     - +17.7 (1.2), +19.9 (1.1), +22.4 (1.0)
     - 0
     - +6.5 (1.2), +7.1 (1.1), +6.3 (1.0)
     - 8 / 2 (1.2), 11 (1.1), 10 / 10 (1.0)
     - DRC and LVS passed in each sign-off run
     - SIGNOFF PASS for the three with the release bars; own checks of the three pass; digests of 1.0, 1.1 and 1.2 match
     - signoff_r9.rst, grade_r12.rst
   * - signoff-r12-r9-release
     - flow-r9, release 1.2, --release, inside make signoff
     - SIGNOFF PASS, 30 checks, record 20 of 20
     - +17.7
     - 0
     - +6.5 (FF)
     - n/a
     - 3 of 3, 86,211 markers in 17 stock rules
     - drop 1.45 % / 1.81 %, power 98.3 mW, goals 4 of 4, frozen 5 of 5
     - signoff_r9.rst
   * - signoff-eco-r9-release
     - flow-r9, release 1.1, --release, inside make signoff
     - SIGNOFF PASS, 30 checks, record 20 of 20
     - +19.9
     - 0
     - +7.1 (FF)
     - n/a
     - 3 of 3
     - figures equal to signoff-eco-r1; own checks passed
     - signoff_r9.rst
   * - signoff-r9-release
     - flow-r9, release 1.0, --release, inside make signoff
     - SIGNOFF PASS, 29 checks, record 20 of 20
     - +22.4
     - 0
     - +6.3 (FF)
     - n/a
     - 3 of 3
     - figures equal to signoff-r1; own checks passed
     - signoff_r9.rst
   * - r12-r9-drc-seed2
     - DRC of flow-r9's grade GDS with ``--seed 2``
     - sign-off, drc only
     - n/a
     - n/a
     - n/a
     - n/a
     - passed, 3 of 3
     - 87,412 markers in 17 stock rules, none in any other
     - grade_r12.rst
   * - r12-r9-drc-seed3
     - DRC of flow-r9's grade GDS with ``--seed 3``
     - sign-off, drc only
     - n/a
     - n/a
     - n/a
     - n/a
     - passed, 3 of 3; the three draws cover 251 of 703 windows
     - 84,538 markers in 17 stock rules, none in any other
     - grade_r12.rst
   * - views-r12-g2b
     - r12-g2b's build (final DEF of flow-r9)
     - ``make views views-check RELEASE=1.2``
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - PASS: 107 pins, 0 faults, 4 planted faults caught, models within 1.5 ps (SS) and 1.0 ps (FF)
     - grade_r12.rst
   * - ci-final
     - 8fec109, clean clone, empty home and build folder
     - ``.ci/run``, alone on the machine
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - passed in 27.8 min; digests of 1.0 (routed and final), 1.1 and 1.2 OK
     - README
   * - r13-a
     - working tree before 04e01e1: full groups on the grid and for reach
     - final
     - +9.3
     - 0
     - +7.5
     - 10 / 5
     - 0
     - 85,669 cells, 13,328 um2, 7.2%; 129 groups, 172 spare flops; VSS drop 1.87% (over)
     - spares_r13.rst
   * - r13-b
     - working tree before 04e01e1: far grid points dropped, reach groups without flops
     - global route
     - +7.4
     - 0
     - +7.5
     - 20 / 8
     - n/a
     - 117 groups, 148 spare flops
     - spares_r13.rst
   * - r13-c
     - as r13-b, groups weighed toward empty room (crowding weight 8 um)
     - global route
     - +9.0
     - 0
     - +8.0
     - 13 / 9
     - n/a
     - 121 groups, 148 spare flops
     - spares_r13.rst
   * - r13-e
     - as r13-b, second global placement around the groups
     - global route
     - +11.4
     - 0
     - +5.8
     - 34 / 19
     - n/a
     - 117 groups
     - spares_r13.rst
   * - r13-x1
     - diagnostic, copied spare script edited: no group in the south band
     - global route
     - +9.3
     - 0
     - +7.5
     - 7 / 6
     - n/a
     - 104 groups; not rebuildable from committed files
     - spares_r13.rst
   * - r13-x2
     - diagnostic, copied spare script edited: only the 18 band groups
     - global route
     - +5.0
     - 0
     - +6.9
     - 9 / 7
     - n/a
     - 18 groups; not rebuildable from committed files
     - spares_r13.rst
   * - r13-x4
     - as r13-b, band groups without flops, feed clearance 0.5 um
     - global route
     - +10.1
     - 0
     - +6.4
     - 15 / 10
     - n/a
     - 121 groups, 112 spare flops
     - spares_r13.rst
   * - r13-x5
     - as r13-x4 with spare_band_channels_free 1
     - global route
     - +8.0
     - 0
     - +6.6
     - 10 / 9
     - n/a
     - 117 groups
     - spares_r13.rst
   * - r13-g1
     - as r13-x4, stacks' M5 and M6 reshaped (bars at the rails, not kept inside the die)
     - final
     - +11.9
     - 0
     - +7.4
     - 10 / 1
     - 79 outside the die (M5 bars)
     - 85,398 cells; VSS drop 1.92% (over)
     - spares_r13.rst
   * - r13-g2
     - as r13-g1 with the M6 bars on the tracks
     - global route
     - +9.1
     - 0
     - +8.3
     - 4 / 4
     - 63 outside the die (r13-g3: same route, final)
     - 121 groups
     - spares_r13.rst
   * - r13-g5
     - 04e01e1 (bars at the rails, kept inside the die)
     - final; sign-off --record stopped before goals
     - +11.9
     - 0
     - +7.4
     - 10 / 1
     - 0; kit deck: 30 M6.S.3 / S.4 markers in 72 windows
     - 85,398 cells, 13,157 um2, 8.9%
     - spares_r13.rst
   * - r13-v1
     - working tree of 4451218 with VSS stacks moved, four-cut
     - global route
     - +8.3
     - 0
     - +6.6
     - 13 / 11
     - n/a
     - 121 groups
     - spares_r13.rst
   * - r13-v4
     - working tree of 4451218 with the bars at the rails
     - final
     - +10.5
     - 0
     - +7.7
     - 6 / 1
     - 0
     - VSS drop 1.61%, VDD 1.28%
     - spares_r13.rst
   * - r13-v5
     - 4451218
     - final; sign-off --record stopped
     - +12.1
     - 0
     - +7.3
     - 2 / 2
     - 0
     - 85,303 cells, 13,055 um2, 10.6%
     - spares_r13.rst
   * - r13-v6
     - 1d50e82 (rebuilt byte for byte in build/stencil_array_r13)
     - final
     - +8.2
     - 0
     - +6.3
     - 5 / 3
     - 0
     - 87,016 cells, 13,300 um2, 7.9%; 121 groups, 112 spare flops; DEF 91cec9be...
     - spares_r13.rst
   * - r13-v6-record
     - 1d50e82 build of r13-v6 (same DEF as build/stencil_array_r13)
     - sign-off, --record
     - +12.5
     - 0
     - +6.0
     - n/a
     - passed, 3 of 3
     - SIGNOFF PASS, 29 checks; 92,897 markers in 18 stock rules; drop 1.32% / 1.60%; 100.0 mW
     - spares_r13.rst
   * - views-r13-v6
     - r13-v6's build
     - ``make views views-check RELEASE=1.3``
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - PASS: 107 pins, 0 faults, 4 planted faults caught, models within 0.8 ps (SS) and 0.7 ps (FF)
     - spares_r13.rst
   * - r13-v6-drc-seed2
     - r13-v6's GDS (1d50e82)
     - sign-off, drc only, ``--seed 2``
     - n/a
     - n/a
     - n/a
     - n/a
     - passed, 3 of 3; with the default draw 212 of 703 windows
     - 94,776 markers in 18 stock rules, none in any other
     - spares_r13.rst
   * - r13-v6-drc-seed3
     - r13-v6's GDS (1d50e82)
     - sign-off, drc only, ``--seed 3``; stopped after 18 of 141 windows
     - n/a
     - n/a
     - n/a
     - n/a
     - no verdict
     - stopped to leave memory and cores to flow-r10
     - spares_r13.rst
   * - flow-r10
     - f4ee09d, clean clone, empty build folder
     - ``make -j 4 signoff``, four releases, 04:21 to 07:08, exit 0
     - 1.3 +12.5; 1.2 +17.7; 1.1 +19.9; 1.0 +22.4
     - 0
     - 1.3 +6.0; 1.2 +6.5; 1.1 +7.1; 1.0 +6.3
     - n/a
     - passed in all four
     - SIGNOFF PASS with the release bars: signoff-r13-r10-release (30), signoff-r12-r10-release (30), signoff-eco-r10-release (30), signoff-r10-release (29); digests of 1.0 to 1.3 OK; own checks pass
     - signoff_r10.rst
   * - r14-a
     - a3e1f61
     - ``make r14-final``, first layout of release 1.4
     - +6.8
     - 0
     - +6.4
     - 15 / 2
     - n/a
     - 87,276 cells, 13,381.9 um2, SLVT 10.1%
     - arming_r14.rst
   * - r14-a1
     - r14-a's DEF (a3e1f61)
     - sign-off, all checks, before the bench change
     - +12.0
     - 0
     - +6.3
     - n/a
     - passed, 3 of 3
     - SIGNOFF FAIL (bench, coverage, mutants, gatesim: the old cases); VDD 1.66% over 1.59%
     - arming_r14.rst
   * - r14-b
     - a3e1f61 with root buffers moved to VDD stacks (working tree, not kept)
     - ``make r14-final``, then sign-off power and ir (r14-b-ir)
     - +7.0
     - 0
     - +6.6
     - 14 / 5
     - n/a
     - VDD 1.67%
     - arming_r14.rst
   * - r14-c
     - 9eb344b
     - ``make r14-final``, strong clock buffers off each other's VDD rail; rebuilt byte for byte in a second work tree
     - +15.4
     - 0
     - +6.5
     - 16 / 9
     - n/a
     - 87,296 cells, 13,318.3 um2, SLVT 17.5%; VDD 1.41%, VSS 1.61% (r14-c-ir)
     - arming_r14.rst
   * - ci-r14-c
     - c3bfe0b, clean clone, empty home and build
     - ``.ci/run``, beside a sign-off run
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - passed in 14.9 minutes; digest of r14-c OK
     - arming_r14.rst
   * - r14-d
     - 941c279
     - ``make r14-final``, the review's two RTL fixes
     - +12.1
     - 0
     - +7.1
     - 9 / 3
     - n/a
     - 86,933 cells, 13,284.2 um2, SLVT 9.4%
     - arming_r14.rst
   * - r14-d1
     - r14-d's DEF (941c279)
     - sign-off, all checks, before the bench covered the fixes
     - +14.8
     - 0
     - +7.0
     - n/a
     - passed, 3 of 3
     - SIGNOFF FAIL (bench, coverage, mutants, gatesim, record: the one older case whose expectation the fix changed); 25 passed
     - arming_r14.rst
   * - r14-d-record
     - r14-d's DEF (0828950)
     - sign-off, ``--record``, all checks
     - +14.8
     - 0
     - +7.0
     - n/a
     - passed, 3 of 3
     - SIGNOFF PASS, 29 checks; 92,440 markers in 17 stock rules; drop 1.18% / 1.64%; 99.5 mW
     - arming_r14.rst
   * - views-r14-d
     - r14-d's build
     - ``make views views-check``
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - PASS: 107 pins, 0 faults, 4 planted faults caught, models within 0.9 ps (SS) and 0.5 ps (FF)
     - arming_r14.rst
   * - ci-r14-e
     - 0828950, clean clone, empty home and build
     - ``.ci/run``, beside flow-r11
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - passed in 15.4 minutes; digest of r14-d OK
     - arming_r14.rst
   * - flow-r11
     - 0828950, clean clone, empty build
     - ``make signoff THREADS=8``: release 1.4's flow, release 1.0 and the 1.1 ECO for the frozen check, digests, equivalence, sign-off with the release bars, own checks
     - +14.8
     - 0
     - +7.0
     - 9 / 3
     - passed, 3 of 3
     - SIGNOFF PASS with the release bars (signoff-r14-r11-release, 30 checks); digests of r14-d and the 1.1 ECO OK; EQUIVALENT; own checks pass; 46.9 minutes
     - arming_r14.rst
   * - ci-r14-f
     - 26a2ca3, clean clone, empty home and build
     - ``.ci/run``, beside flow-r12
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - passed in 14.9 minutes; digest of r14-d OK
     - arming_r14.rst
   * - flow-r12
     - 26a2ca3, clean clone, empty build
     - ``make signoff THREADS=8``: release 1.4's flow, digest, equivalence, sign-off with the release bars and the frozen check from the committed release 1.1 start, own checks
     - +14.8
     - 0
     - +7.0
     - 9 / 3
     - passed, 3 of 3
     - SIGNOFF PASS with the release bars (signoff-r14-r12-release, 30 checks); digest of r14-d OK; EQUIVALENT; frozen 0 changes; own checks pass; 43.8 minutes
     - arming_r14.rst
   * - fs-check
     - 26a2ca3, in flow-r11's work tree
     - ``make frozen-start-check``
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - release 1.1 ECO digest OK; ``signoff/release_1_1_frozen_start.def`` written again byte for byte
     - arming_r14.rst
   * - r15-a
     - 172f329's flow with two sets a stage, working tree
     - ``make r15-final``, first layout of the pending sets
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - stopped at the spare stage: registers in the west strip beyond reach
     - commit_r15.rst
   * - r15-b
     - working tree before 172f329 (three and four sets, strips blocked)
     - ``make r15-final``
     - -1.1
     - -6.6
     - +6.7
     - 8 / 4
     - n/a
     - 104,976 cells, 16,025.0 um2, SLVT 10.2%; 69.9% final
     - commit_r15.rst
   * - r15-c
     - working tree, newest set chosen in the commit cycle
     - ``make r15-final``
     - -177.6 (global routes)
     - n/a
     - +7.0
     - 27 / 22
     - n/a
     - stopped by the route stage's floor of -60 ps; synthesis -173 ps
     - commit_r15.rst
   * - r15-d
     - working tree, choice a cycle ahead
     - ``make r15-final``
     - -65.5 (global routes)
     - -27,991.6
     - +7.0
     - 10 / 7
     - n/a
     - stopped by the route stage's floor
     - commit_r15.rst
   * - r15-e
     - working tree, synthesis at high effort
     - ``make r15-final``
     - -72.0 (repair start)
     - n/a
     - n/a
     - 14 / n/a
     - n/a
     - stopped in the route stage's placement check
     - commit_r15.rst
   * - r15-f
     - working tree, coefficients loaded a cycle late, high effort
     - ``make r15-final``
     - +6.1
     - 0
     - +6.5
     - 4 / 3
     - n/a
     - 100,029 cells, 15,544.7 um2, SLVT 13.9%; sign-off stopped after 23 checks passed
     - commit_r15.rst
   * - r15-g
     - as r15-f, default effort, ``build/stencil_array_r15_b``
     - ``make r15-final R15_SYNTH_EFFORT=``
     - +16.7
     - 0
     - +6.6
     - 10 / 6
     - n/a
     - 102,137 cells, 15,752.8 um2; spare check fails (20.9 um)
     - commit_r15.rst
   * - r15-h
     - fc11027's flow with the sets read through four entries, ``build/stencil_array_r15_h``
     - ``make r15-final``
     - +24.9
     - 0
     - +6.5
     - 8 / 5
     - n/a
     - 101,458 cells, 15,759.9 um2, SLVT 19.5%; EQUIVALENT; spare check fails (20.33 um)
     - commit_r15.rst
   * - r15-j
     - as r15-h with a spare build reach of 15 um, then 16 um, in a copied script, ``build/stencil_array_r15_j``
     - ``make r15-final``
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - stopped twice at the spare stage, where the zone groups could not even the regions out (stage 0 43 groups, short of 46; stage 3 35, short of 38)
     - commit_r15.rst
   * - r15-i
     - 63b0ba3's flow (sets read through four entries), default effort, ``build/stencil_array_r15_i``
     - ``make r15-final R15_SYNTH_EFFORT=``, rebuilt byte for byte in the same folder
     - +3.6
     - 0
     - +5.8
     - 11 / 7
     - n/a
     - 101,518 cells, 15,692.0 um2, SLVT 14.6%; EQUIVALENT; own checks pass
     - commit_r15.rst
   * - r15-i-record
     - r15-i's DEF (63b0ba3's RTL)
     - sign-off, ``--record``, all checks
     - +8.6
     - 0
     - +5.7
     - n/a
     - passed
     - SIGNOFF FAIL (goals: ir_drop_pct 1.854, at most 1.83; VDD 1.85% at four BUFx16f beside stage 2's clock gate); 28 passed; 108.3 mW
     - commit_r15.rst
   * - r15-k
     - as r15-i with the SRAM clock buffers kept off strong buffers' rails, ``build/stencil_array_r15_k``
     - ``make r15-final R15_SYNTH_EFFORT=``
     - +4.5
     - 0
     - +6.9
     - 16 / 9
     - n/a
     - EQUIVALENT; spare check passes; its record run was stopped after 11 checks had passed
     - commit_r15.rst
   * - r15-k-ir
     - r15-k's DEF
     - ``signoff run --only ir,goals``
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - drop VDD 1.78%, VSS 1.74% (goal 1.83% met, release 1.1's 1.59% on VDD not)
     - commit_r15.rst
   * - r15-l
     - b0d9a12
     - ``make r15-final``, no buffer moved next to another strong one
     - +7.2
     - 0
     - +6.1
     - 9 / 4
     - n/a
     - 102,156 cells, 15,749.7 um2, SLVT 17.0%; EQUIVALENT; own checks pass (utilization listed 69.0%)
     - commit_r15.rst
   * - r15-l-record
     - r15-l's DEF (b0d9a12)
     - sign-off, ``--record``, all checks
     - +9.0
     - 0
     - +6.0
     - n/a
     - passed, 3 of 3
     - SIGNOFF PASS, 29 checks; 92,075 markers in 18 stock rules; drop 1.65% / 1.74%; 108.6 mW
     - commit_r15.rst
   * - views-r15-l
     - r15-l's build (b0d9a12)
     - ``make views views-check``
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - PASS: 107 pins, 0 faults, 4 planted faults caught, models within 0.8 ps (SS) and 0.3 ps (FF)
     - commit_r15.rst
   * - ci-r15-a
     - b0d9a12, clean clone, empty home and build
     - ``.ci/run``
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - passed in 20.1 minutes; digest of r15-l OK
     - commit_r15.rst
   * - ci-r15-b
     - 788cb1f, clean clone, empty home and build
     - ``.ci/run``, beside flow-r13
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - passed in 21.3 minutes; digest of r15-l OK
     - commit_r15.rst
   * - flow-r13
     - 788cb1f, clean clone, empty build
     - ``make signoff THREADS=8``: release 1.5's flow, digest, equivalence, sign-off with the release bars, own checks
     - +9.0
     - 0
     - +6.0
     - 9 / 4
     - passed, 3 of 3
     - SIGNOFF PASS with the release bars (30 checks, record 20 of 20); digest of r15-l OK; EQUIVALENT; own checks pass with the listed misses of utilization (69.0%) and VDD drop (1.65%); 55.9 minutes
     - commit_r15.rst
   * - r15-m
     - 51f32ce
     - ``make r15-final``, the rail rule searching six rows and 80 sites each way
     - +5.2
     - 0
     - +5.8
     - 9 / 6
     - n/a
     - 101,727 cells, 15,700.1 um2, SLVT 14.1%; EQUIVALENT; scan shift 13 of 13, reset_traffic on the netlist in four states, spare, slice and floorplan checks pass (utilization listed 68.9%)
     - commit_r15.rst
   * - r15-m-ir
     - r15-m's DEF
     - ``signoff run --only ir,goals``
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - drop VDD 1.42%, VSS 1.73% (release 1.1's 1.59% and 1.83% met); ir passes, goals errs as the run measures no other figure
     - commit_r15.rst
   * - r15-m-record
     - r15-m's DEF (51f32ce)
     - sign-off, ``--record``, all checks
     - +9.2
     - 0
     - +5.7
     - n/a
     - passed, 3 of 3
     - SIGNOFF PASS, 29 checks; 92,178 markers in 19 stock rules; drop 1.42% / 1.73%; 108.3 mW; mutants 28 of 30 (survivors 3 and 12)
     - commit_r15.rst
   * - views-r15-m
     - r15-m's build (51f32ce)
     - ``make views views-check``
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - PASS: 107 pins, 0 faults, 4 planted faults caught, models within 0.9 ps (SS) and 0.3 ps (FF)
     - commit_r15.rst
   * - ci-r15-c
     - ff3926f, clean clone, empty home and build
     - ``.ci/run``, beside flow-r14
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - passed in 18.3 minutes; digest of r15-m OK
     - commit_r15.rst
   * - flow-r14
     - ff3926f, clean clone, empty build
     - ``make signoff THREADS=8``: release 1.5's flow, digest, equivalence, sign-off with the release bars, own checks
     - +9.2
     - 0
     - +5.7
     - 9 / 6
     - passed, 3 of 3
     - SIGNOFF PASS with the release bars (signoff-r15-r14-release, 30 checks, record 20 of 20); digest of r15-m OK; EQUIVALENT; mutants 29 of 30; own checks pass (utilization listed 68.9%, drop 1.42% / 1.73%); 47.9 minutes
     - commit_r15.rst
   * - r16-a
     - 56602ab (working tree: first release 1.6 RTL)
     - placement, stopped at the spare stage
     - -157.3 (floorplan)
     - n/a
     - n/a
     - n/a
     - n/a
     - 91,183 synthesized cells; no place within reach of a register at (362.0, 28.9) um
     - commit_r16.rst
   * - r16-b
     - 56602ab (working tree)
     - route, stopped on the global routes
     - -98.8
     - -223,561
     - +5.6
     - n/a / 12
     - n/a
     - 106,350 cells; synthesis out of reach by 342 ps, ripple adder trees
     - commit_r16.rst
   * - r16-c to r16-e
     - 56602ab (working tree)
     - synthesis or floorplan, stopped
     - -125 to -140 (synthesis estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - write enables and commit ripple in the set logic
     - commit_r16.rst
   * - r16-f
     - 56602ab (working tree)
     - final
     - 0.0
     - 0
     - +6.7
     - 8 / 8
     - n/a
     - 110,007 cells, 16,861 um2, 14.0% SLVT; trial sign-off with the release 1.5 bench: 28 checks pass, mutants 24 of 30
     - commit_r16.rst
   * - r16-g
     - 56602ab
     - placement, stopped at the spare stage
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - no place within reach of a register at (362.1, 28.7) um
     - commit_r16.rst
   * - r16-h
     - 033e8a1
     - final
     - +2.0
     - 0
     - +6.3
     - 10 / 5
     - n/a
     - 109,348 cells, 16,775 um2, 17.7% SLVT; spare check fails (21.95 um)
     - commit_r16.rst
   * - r16-i
     - 15c9e0f (working tree: strips blocked until legal)
     - final
     - +2.0
     - 0
     - +6.2
     - 11 / 9
     - n/a
     - 109,161 cells, 16,766 um2, 17.5% SLVT
     - commit_r16.rst
   * - r16-i-record
     - r16-i's DEF
     - sign-off, ``--record``, all checks
     - +6.3
     - 0
     - +5.9
     - n/a
     - passed, 3 of 3
     - SIGNOFF FAIL: drop VSS 1.96% (goal 1.83%), mutants 25 of 30
     - commit_r16.rst
   * - r16-j
     - 15c9e0f
     - final
     - +4.0
     - 0
     - +6.2
     - 12 / 1
     - n/a
     - 110,219 cells, 16,865 um2, 16.6% SLVT
     - commit_r16.rst
   * - r16-j-ir
     - r16-j's DEF
     - ``signoff run --only ir,goals``
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - drop 1.28% VDD, 1.80% VSS
     - commit_r16.rst
   * - r16-j-record
     - r16-j's DEF (15c9e0f, bench 6193f7b)
     - sign-off, ``--record``, all checks
     - +6.7
     - 0
     - +6.1
     - n/a
     - passed, 3 of 3
     - SIGNOFF PASS, 29 checks; 94,726 markers in 18 stock rules; drop 1.28% / 1.80%; 114.6 mW; mutants 27 of 30 (survivors 13, 24, 28)
     - commit_r16.rst
   * - views-r16-j
     - r16-j's build (15c9e0f)
     - ``make views views-check``
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - PASS: 107 pins, 0 faults, 4 planted faults caught, models within 1.4 ps (SS) and 0.5 ps (FF)
     - commit_r16.rst
   * - ci-r16-a
     - 6193f7b, clean clone, empty home and build
     - ``.ci/run``, beside r16-j-record
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - passed in 23.0 minutes; digest of r16-j OK; mutants 27 of 30
     - commit_r16.rst
   * - flow-r15
     - 47830a1, clean clone, empty build
     - ``make signoff THREADS=8``: release 1.6's flow, digest, equivalence, sign-off with the release bars, own checks
     - +6.7
     - 0
     - +6.1
     - 12 / 1
     - passed, 3 of 3
     - SIGNOFF PASS with the release bars (signoff-r16-r15-release, 29 checks, record 20 of 20); digest of r16-j OK; EQUIVALENT; mutants 27 of 30; own checks pass (utilization listed 71.0%, drop 1.28% / 1.80%); 55.3 minutes
     - commit_r16.rst
   * - r17-a
     - 71efce6 (working tree: first RTL, default synthesis effort)
     - route stage, stopped at check_placement
     - -57.6 (clock tree)
     - -18,648
     - +0.4
     - n/a
     - n/a
     - synthesis estimate -138 ps (out of reach); MAC arrays fail after the clock tree; a repaired register overlaps a FIRM clock buffer
     - commit_r17.rst
   * - r17-b
     - c199696 (working tree: no channel bands)
     - final
     - +1.1
     - 0
     - +5.8
     - 45 / 34
     - n/a
     - 112,333 cells, 17,195 um2, 23.3% SLVT
     - commit_r17.rst
   * - r17-c
     - c199696 (working tree: RTL of r17-b)
     - final
     - -3.6
     - -72.3
     - +6.4
     - 5 / 6
     - n/a
     - 113,489 cells, 17,265 um2, 20.4% SLVT; fails on the next set's ages
     - commit_r17.rst
   * - r17-d
     - c199696 (working tree: no FIRM release in the clock tree stage)
     - clock tree, stopped at check_placement
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - synthesis estimate -41 ps; a repaired register overlaps a FIRM clock buffer
     - commit_r17.rst
   * - r17-e
     - c199696
     - final
     - +0.6
     - 0
     - +5.0
     - 62 / 30
     - n/a
     - 113,031 cells, 17,205 um2, 20.0% SLVT
     - commit_r17.rst
   * - ci-r17-a
     - 001bf96, clean clone, empty home and build
     - ``.ci/run``
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - passed in 24.8 minutes; digest of r17-e OK; mutants 26 of 30 (survivors 1, 13, 24, 29)
     - commit_r17.rst
   * - views-r17-e
     - r17-e's build (001bf96)
     - ``make views views-check``
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - PASS: 107 pins, 0 faults, 4 planted faults caught, models within 0.7 ps (SS) and 0.5 ps (FF)
     - commit_r17.rst
   * - r17-e-record
     - r17-e's DEF (001bf96, bench 97b6635)
     - sign-off, ``--record``, all checks
     - +5.7
     - 0
     - +5.0
     - n/a
     - passed, 3 of 3
     - SIGNOFF PASS, 29 checks; 94,987 markers in 18 stock rules; drop 1.30% / 1.76%; 113.9 mW; mutants 28 of 30 (survivors 13, 24)
     - commit_r17.rst
   * - ci-r17-b
     - 646cf4b, clean clone, empty home and build
     - ``.ci/run``, beside flow-r16
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - passed in 24.1 minutes; digest of r17-e OK; mutants 28 of 30
     - commit_r17.rst
   * - flow-r16
     - 646cf4b, clean clone, empty build
     - ``make signoff THREADS=8``: release 1.7's flow, digest, equivalence, sign-off with the release bars, own checks
     - +5.7
     - 0
     - +5.0
     - 62 / 30
     - passed, 3 of 3
     - SIGNOFF PASS with the release bars (signoff-r17-r16-release, 29 checks, record 20 of 20); digest of r17-e OK; EQUIVALENT; mutants 28 of 30; own checks pass (utilization listed 71.6%, drop 1.30% / 1.76%); 58.8 minutes
     - commit_r17.rst
