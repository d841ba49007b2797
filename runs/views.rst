Hand-off views of run flow-r1
=============================

The hand-off views were written by ``make views`` from the final database
of run flow-r1 (the signed-off rebuild of commit 5ed25c6) and checked
against that database by ``scripts/check_views.py``, the script behind
``make views-check``. The sections before Results tell how the views came
to their present form, with figures from the first views of run flow-base,
a rebuild of commit 2b476a3. The Results section is generated from flow-r1.

Constraints
-----------

The project constraints source the sign-off command's SDC procedures and
count every port delay from a register chosen inside the block, so they
cannot be read without those procedures or without the routed netlist. The view writer now reads
them once for each mode and corner, finds the register nearest the mean
clock arrival, and writes the constraints with each port delay turned into
a plain delay from the clock edge at the ``core_clk`` pin: the budget plus
that register's late arrival for -max and its early arrival for -min. Four
files result, one for each mode and corner.

.. code-block:: text

   views: func at ss: mean arrival 335.3 ps, reference gen_stage[1].u_filter_stage.u_stage_control.tail_in_last_q[8]$_DFFE_PP_/CLK early 304.2 late 366.4 ps
   views: func at ff: mean arrival 197.6 ps, reference gen_stage[2].u_filter_stage.u_line_buffer.unpack_q[17]$_DFFE_PP_/CLK early 181.5 late 213.7 ps

In functional mode the delivered files give every port the slack of the
project constraints to within 0.5 ps (flow-r1). The shift-mode files could not be
judged this way. OpenROAD passes no clock edge through a clock gate whose
test enable is held at 1, so with ``scan_en`` at 1 it takes the mean over
the ungated registers only, picks another reference register and reads the
ports up to 32 ps apart from the delivered files (flow-r1). The router's timer, which
wrote them, passes the edge, and the sign-off command times those registers
too. The shift-mode files are therefore checked only by the timer that wrote
them, and the difference is left in the results below.

Timing models
-------------

The first models were written with the router's sign-off aim still on, as
the database of flow-base keeps it. Through the wrapper their port slack was
up to 119 ps (setup) and 72 ps (hold) below the flat block's at SS in
OpenROAD, because the aim adds the flow's closure margins on every data path
(runs/timer_correlation.rst). The view sessions now apply the flow's
constraints hook, which turns the aim off, and the models then follow the
flat block to within 1.6 ps. The constraints came out the same with the aim
on and off.

==============================================  =================  =================
Largest model minus flat slack, stream ports    Aim on             Aim off
==============================================  =================  =================
setup, SS                                       -119.0 ps          -1.0 ps
hold, SS                                        -72.2 ps           +1.4 ps
setup, FF                                       -46.5 ps           -1.6 ps
hold, FF                                        -50.3 ps           +1.1 ps
==============================================  =================  =================

The models' clock-to-output arcs are nominal. A wrapper session run by
hand at SS with the derates taken out of the delivered constraints read the
latest arrival at ``m0_axis_tdata[0]`` as 519.2 ps and the earliest as
484.8 ps, against 545.2 ps and 460.6 ps with them, which lie within 0.4 ps
of the flat block's 544.9 ps and 461.0 ps. The input slacks moved by under 1 ps, so the
setup and hold arcs already hold the block's derates. The integration notes
therefore ask the parent to keep the 5% cell derates on the block's
instance.

Abstract
--------

The abstract's supply pins also listed the ends of the M1 and M2 rails and
of the M5 and M8 straps along the die edge (3,195 shapes). None lay on the
notch's edges, but none is a place for the parent to connect, so the
abstract now keeps the M9 straps alone. The netlist had also carried the
494,925 fill and 8,304 tap instances, which a timer cannot link. The views
now hold one netlist without them and one with every cell and the supply
connections for LVS.

==========================  ==========================================  ==========================================
View                        Before                                      After
==========================  ==========================================  ==========================================
constraints                 one functional file that sources the        four files, two modes at two corners, with
                            sign-off command's SDC procedures           plain port delays
supply pins in the LEF      M1, M2, M5, M8 and M9 shapes                M9 straps alone
netlist                     fill and tap cells included                 without them, and a second one with every
                                                                        cell and the supplies
timing models               aim on, up to 119 ps below the flat block   within 1.6 ps of the flat block
checks                      none                                        read-back, notch in the GDS, faults put
                                                                        in, timing at both corners
==========================  ==========================================  ==========================================

Results
-------

.. begin generated check

.. Generated by scripts/check_views.py from the views of run flow-r1; rerun it to refresh.

Abstract read back
~~~~~~~~~~~~~~~~~~

The abstract was read by OpenROAD on the kit's technology LEF and held to the outline of the final DEF, a 362.880 x 181.440 um box with the notch from x 235.872 to 362.880 um and y 99.360 to 181.440 um.

.. code-block:: text

   signal pins 107, blockage rectangles 40
   blockage cover of the L: M1 100.0%, M2 100.0%, M3 100.0%, M4 100.0%, M5 100.0%, M6 100.0%, M7 100.0%, M8 100.0%, M9 100.0%
   VDD: 51 M9 straps, 0.96 um wide, 7.200 um apart, x 1.96 to 361.96
   VSS: 51 M9 straps, 0.96 um wide, 7.200 um apart, x 0.5 to 360.5
   faults: 0
   merged GDS, top cell stencil_array: no shape inside the notch; a 10 um probe box inside the L holds shapes on 28 layers
   merged GDS, SRAM cell fakeram_256x128: 16 placements, 0 shapes of its own (the kit has no layout for it)

Checker on bad abstracts
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Fault put in
     - Checker's first fault line
     - Caught
   * - pin in notch
     - ``pin m0_axis_tvalid on M4 (299.376, 140.4, 299.46, 140.424) lies in the notch (235.872, 99.36, 362.88, 181.44)``
     - yes
   * - blockage in notch
     - ``blockage on M5 (0.0, -0.04, 362.88, 104.36) reaches 635.0400 um2 into the notch (235.872, 99.36, 362.88, 181.44)``
     - yes
   * - pin on notch edge
     - ``pin m1_axis_tlast (235.788, 109.36, 235.872, 109.384) lies on the notch edge, planned east``
     - yes
   * - pin wrong layer
     - ``pin s0_axis_tvalid on M5, planned M4``
     - yes

Constraints and models against the flat block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each column comes from its own OpenROAD session with one corner loaded. Project is the flat routed netlist with the delivered SPEF and constraints/stencil_array.func.sdc. Views is the same block with the delivered constraints of that corner, and model the wrapper around the timing model with the delivered constraints. Clock to output is the latest (setup row) or earliest (hold row) arrival at the output port from the clock edge at the core_clk pin, with the constraints' 10 fF load.

.. list-table:: Functional mode at SS, slack and clock to output in ps
   :header-rows: 1

   * - Port
     - Check
     - Project
     - Views
     - Model
     - Model minus project
     - Clock to output, project
     - Clock to output, model
   * - s0_axis_tdata[0]
     - setup
     - +95.7
     - +95.5
     - +95.4
     - -0.3
     -
     -
   * - s0_axis_tdata[0]
     - hold
     - +116.7
     - +116.2
     - +116.2
     - -0.5
     -
     -
   * - s0_axis_tvalid
     - setup
     - +135.5
     - +135.3
     - +135.3
     - -0.3
     -
     -
   * - s0_axis_tvalid
     - hold
     - +98.3
     - +97.8
     - +97.8
     - -0.4
     -
     -
   * - s1_axis_tuser[0]
     - setup
     - +154.2
     - +154.0
     - +153.9
     - -0.3
     -
     -
   * - s1_axis_tuser[0]
     - hold
     - +72.9
     - +72.4
     - +72.6
     - -0.2
     -
     -
   * - rst_n
     - setup
     - +130.0
     - +129.8
     - +129.7
     - -0.3
     -
     -
   * - rst_n
     - hold
     - +87.2
     - +86.8
     - +86.8
     - -0.4
     -
     -
   * - m0_axis_tdata[0]
     - setup
     - +152.5
     - +152.7
     - +152.4
     - -0.1
     - 533.8
     - 534.1
   * - m0_axis_tdata[0]
     - hold
     - +140.4
     - +140.8
     - +140.4
     - +0.1
     - 453.0
     - 452.6
   * - m0_axis_tvalid
     - setup
     - +221.7
     - +221.9
     - +221.7
     - +0.0
     - 464.6
     - 464.7
   * - m0_axis_tvalid
     - hold
     - +88.2
     - +88.7
     - +88.1
     - -0.2
     - 400.9
     - 400.3
   * - m1_axis_tlast
     - setup
     - +222.3
     - +222.5
     - +222.2
     - -0.2
     - 463.9
     - 464.3
   * - m1_axis_tlast
     - hold
     - +87.4
     - +87.8
     - +87.4
     - +0.0
     - 400.0
     - 399.6
   * - m1_axis_tdata[11]
     - setup
     - +224.3
     - +224.5
     - +224.1
     - -0.2
     - 461.9
     - 462.3
   * - m1_axis_tdata[11]
     - hold
     - +85.7
     - +86.1
     - +85.7
     - +0.0
     - 398.3
     - 397.9

Over every stream port and rst_n at SS, the model's setup slack differs from the flat block's by at most -0.5 ps (s1_axis_tdata[7]) and its hold slack by at most -0.5 ps (s1_axis_tdata[10]). The model carries a clock tree delay of 229.1 ps (min) to 349.4 ps (max) for a rising clock with no transition at the core_clk pin.

.. list-table:: Functional mode at FF, slack and clock to output in ps
   :header-rows: 1

   * - Port
     - Check
     - Project
     - Views
     - Model
     - Model minus project
     - Clock to output, project
     - Clock to output, model
   * - s0_axis_tdata[0]
     - setup
     - +244.3
     - +244.8
     - +244.9
     - +0.6
     -
     -
   * - s0_axis_tdata[0]
     - hold
     - +50.2
     - +50.7
     - +50.6
     - +0.3
     -
     -
   * - s0_axis_tvalid
     - setup
     - +254.9
     - +255.4
     - +255.4
     - +0.5
     -
     -
   * - s0_axis_tvalid
     - hold
     - +43.9
     - +44.4
     - +44.4
     - +0.4
     -
     -
   * - s1_axis_tuser[0]
     - setup
     - +266.7
     - +267.2
     - +267.2
     - +0.5
     -
     -
   * - s1_axis_tuser[0]
     - hold
     - +30.4
     - +30.9
     - +30.8
     - +0.4
     -
     -
   * - rst_n
     - setup
     - +259.3
     - +259.8
     - +259.8
     - +0.5
     -
     -
   * - rst_n
     - hold
     - +35.1
     - +35.6
     - +35.5
     - +0.4
     -
     -
   * - m0_axis_tdata[0]
     - setup
     - +236.2
     - +235.7
     - +235.3
     - -0.8
     - 298.1
     - 298.4
   * - m0_axis_tdata[0]
     - hold
     - +72.0
     - +71.5
     - +71.4
     - -0.6
     - 261.0
     - 260.9
   * - m0_axis_tvalid
     - setup
     - +268.9
     - +268.4
     - +268.3
     - -0.6
     - 265.3
     - 265.4
   * - m0_axis_tvalid
     - hold
     - +44.0
     - +43.5
     - +43.2
     - -0.8
     - 233.0
     - 232.7
   * - m1_axis_tlast
     - setup
     - +269.0
     - +268.5
     - +268.2
     - -0.8
     - 265.2
     - 265.5
   * - m1_axis_tlast
     - hold
     - +43.8
     - +43.3
     - +43.1
     - -0.6
     - 232.8
     - 232.6
   * - m1_axis_tdata[11]
     - setup
     - +269.6
     - +269.1
     - +268.8
     - -0.8
     - 264.6
     - 264.9
   * - m1_axis_tdata[11]
     - hold
     - +43.3
     - +42.8
     - +42.7
     - -0.6
     - 232.3
     - 232.2

Over every stream port and rst_n at FF, the model's setup slack differs from the flat block's by at most -0.8 ps (m1_axis_tdata[2]) and its hold slack by at most -0.8 ps (m0_axis_tdata[1]). The model carries a clock tree delay of 135.6 ps (min) to 205.4 ps (max) for a rising clock with no transition at the core_clk pin.

.. code-block:: text

   func  ss: delivered against project constraints, largest slack difference over all ports 0.44 ps
   shift ss: delivered against project constraints, largest slack difference over all ports 31.58 ps, not judged
   func  ff: delivered against project constraints, largest slack difference over all ports 0.50 ps
   shift ff: delivered against project constraints, largest slack difference over all ports 14.12 ps, not judged
   faults: 0


.. end generated check

The self-test above runs inside the checker on every ``make views-check``.
Run on its own against the abstract with ``m0_axis_tvalid`` moved into the
notch (the self-test's first copy, put in a views folder of its own), the
checker printed the lines below and exited with 1.

.. code-block:: text

   check_views: FAULT pin m0_axis_tvalid on M4 (299.376, 140.4, 299.46, 140.424) lies in the notch (235.872, 99.36, 362.88, 181.44)
   check_views: FAULT pin m0_axis_tvalid (299.376, 140.4, 299.46, 140.424) touches no edge of the outline, planned east
   check_views: abstract: 107 signal pins, 2 faults
   check_views: FAIL

What failed or was not checked
------------------------------

- The kit has no layout for ``fakeram_256x128``, so the 16 SRAM instances in
  the merged GDS refer to an empty cell. The GDS cannot carry the SRAM
  layouts that the hand-off asks for. The check records the empty cell and
  would fail if the kit had a layout that the merge left out.
- The shift-mode constraints were not judged against OpenROAD, for the
  reason above.
- The models cover functional mode only. Scan shift is timed at the parent
  on the netlist and SPEF.
- The abstract was read back by OpenROAD alone, not by KLayout. The merged
  GDS was read by KLayout for shapes in the notch.
- The delivered SPEF is the router's own extraction. The sign-off command
  extracts afresh, and at the 20 worst setup ends of flow-base its reading
  was 4.2 ps better on average than the router's extraction gives
  (runs/timer_correlation.rst).
- Figures through the SRAMs (the models' minimum period, the drop) rest on
  the SRAM's typical-only Liberty and are estimates.
- Hold inside the block was not timed flat under a parent here. The timing
  comparison covers the ports only.
- ``make views-check`` took 9 minutes on 4 threads, most of it in reading
  the SPEF in the eight flat sessions.
