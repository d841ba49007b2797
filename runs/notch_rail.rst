Supply rail on the notch edge
=============================

The first sign-off run (signoff-a, on an earlier database of the flow that
became flow-a) failed three checks on one cause:

.. code-block:: text

   FAIL  grid   fail connected/VSS: 411 pins and shapes are cut off:
                PHY_EDGE_ROW_367_8_Left_5764/VSS, FILLER_367_4736/VSS, ...
   FAIL  lvs    fail opens: VSS (FILLER_367_5838/VSS on M1 at 315.306 99.360 um
                does not reach port VSS)
   ERROR ir     error drop/VSS: VSS is not in one piece; see the check grid

The top row of the part below the notch ends on the notch's lower edge
(y = 99.360 um). Its VSS rail lies on that edge with half its width outside
the die, and pdngen left it without a via stack, so the taps, fill and one
clock buffer in that row floated. Every other check of that run passed,
setup and hold slack among them, with 36 of 36 items.

The core now stops two rows (0.54 um) short of the notch's lower edge, so
the top rail lies inside the die. This changed the placement more than its
size suggests: at the clock tree the slack went from -31.2 ps (flow-a) to
-135.1 ps (flow-b1), and at global route from +0.2 ps to -48.9 ps, below
the flow's floor of -34 ps. Both runs repeat exactly from their commits, so
the difference is the placement's response to the new rows, not noise. The
worst paths of flow-b1 were the level-1 row sums and the first multiplier
cycle in every stage, and the SRAM address of stage 3.

.. list-table::
   :header-rows: 1

   * - Run
     - Core
     - CTS WNS
     - Global route WNS
     - Final WNS
     - VSS
   * - flow-a
     - equal to the die
     - -31.2
     - +0.2
     - +18.1
     - 411 pins cut off
   * - flow-b1
     - 0.54 um short of the notch edge
     - -135.1
     - -48.9
     - not routed
     - not checked
