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
