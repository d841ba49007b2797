Closing the routed design by ECO
================================

With the core short of the notch edge (notch_rail.rst), the flow reached
global route at -48.9 ps. The detailed routes read 16 ps better once
extracted (-32.5 ps, hold -0.7 ps, 0 router violations), so the floor for
detailed routing was set at -60 ps and the ECO stage was made to repeat its
repair.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - After round 1
     - After round 3
     - SLVT
   * - flow-b2
     - three repair rounds
     - -8.2
     - -7.0
     - 21.1%
   * - flow-b2p
     - also an area price of 10 in the ECO
     - -9.9
     - -8.9
     - 18.9%
   * - flow-b3
     - three rounds, registers of missing paths swapped to SLVT first
     - -5.9
     - -5.9
     - 21.4%

The higher area price made repair buffer and size instead of changing
threshold voltage, which left slack and SLVT lower, so it was taken out.

After round 1 of flow-b2 the worst paths were level-1 row sums of the adder
tree and post-processing registers of stages 1 and 3. Most of their logic
was already SLVT, while the registers at both ends were LVT, which repair
did not change. Swapping those registers to their SLVT twins (245
registers, same footprint and pins) gained 1.1 ps over flow-b2. The paths
that still miss have SLVT registers and SLVT logic:

.. code-block:: text

   product_q[6] (SDFHx4 SLVT) -> 11 cells, 5 of them full adders ->
   gen_level1[3].sum_q[21]: arrival 1000.25, required 993.25, slack -7.00
   (flow-b2; the launch clock arrives 22 ps after the capture clock)

Hold stays at +2.2 ps at FF, and SLVT at 21.4% of the cells against the
limit of 28%.
