Trial synthesis
===============

The whole RTL at NUM_STAGES = 4 was synthesized flat at SS with LVT cells
(run synth-1, RTL of commit 8a43668). It gave 70,414 cells, 14,849 flops and
11,532 um2 of standard cells at the area of their scan twins, beside
22,472 um2 of SRAM.

.. list-table::
   :header-rows: 1

   * - Unit (all four stages)
     - Cells
   * - mac_array
     - 33,202
   * - line_buffer
     - 15,442
   * - adder_tree
     - 6,404
   * - config_decoder
     - 6,318
   * - window
     - 4,687
   * - stage_control
     - 1,907
   * - post_process
     - 1,651
   * - stream_network, inputs, outputs, clock gates
     - 727

A stage is about 15,600 cells, against the plan's 19,000, and the shared
logic 7,100, against 3,000, because the configuration decoder holds two
staging copies and four sets of shadow registers. The placed design has
77,890 cells (taps not counted), nearest the planned 80,000 of the stage
counts allowed (three stages would give about 60,000 and five about
96,000), so NUM_STAGES stays at 4. The clock tree and its hold buffers bring
the routed design to about 92,000. The outline that follows from
this area at 62% is a 362.880 x 181.440 um box with a 127.008 x 82.080 um
notch, an L of 55,416 um2 (floorplan report of the same run).

Flat synthesis was chosen over keeping the hierarchy. Kept and optimized
across borders, the netlist had 74,146 cells and an estimated miss of 47 ps;
kept and built in place, 73,026 cells and 39 ps; flat, 70,414 cells and
19 ps, all of it on the output-port paths, which synthesis times from the
clock source rather than from the mean arrival.

The synthesis estimate's worst internal path ran through a level-1 row sum
of the adder tree (slack +4 ps), and the stage-level runs showed the first
multiplier cycle 20 to 40 ps short until the coefficient was recoded into
radix-4 digits with the sum and carry words kept.
