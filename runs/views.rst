Hand-off views of run flow-base
===============================

The hand-off views were written by ``make views`` from the final database
of run flow-base, a rebuild of the flow at commit 2b476a3, and checked
against that database by ``make views-check`` (``scripts/check_views.py``).
The database was copied into the build folder and marked as up to date with
``make -o``, so the flow itself was not run again. This record will be
renewed from the signed-off run.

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

   views: func at ss: mean arrival 340.1 ps, reference gen_stage[1].u_filter_stage.u_line_buffer.capture_q[144]$_DFFE_PP_/CLK early 308.8 late 371.3 ps
   views: func at ff: mean arrival 199.4 ps, reference gen_stage[3].u_filter_stage.u_mac_array.gen_tap[3].coef_q[7]$_DFFE_PP_/CLK early 183.1 late 215.8 ps

In functional mode the delivered files give every port the slack of the
project constraints to within 0.6 ps. The shift-mode files could not be
judged this way. OpenROAD passes no clock edge through a clock gate whose
test enable is held at 1, so with ``scan_en`` at 1 it takes the mean over
the ungated registers only, picks another reference register and reads the
ports up to 38 ps apart from the delivered files. The router's timer, which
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

.. Generated by scripts/check_views.py from the views of run flow-base; rerun it to refresh.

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
     - +139.6
     - +140.2
     - +140.1
     - +0.5
     -
     -
   * - s0_axis_tdata[0]
     - hold
     - +83.6
     - +83.9
     - +84.0
     - +0.4
     -
     -
   * - s0_axis_tvalid
     - setup
     - +123.2
     - +123.8
     - +123.0
     - -0.2
     -
     -
   * - s0_axis_tvalid
     - hold
     - +106.6
     - +106.8
     - +107.2
     - +0.7
     -
     -
   * - s1_axis_tuser[0]
     - setup
     - +126.8
     - +127.4
     - +127.3
     - +0.4
     -
     -
   * - s1_axis_tuser[0]
     - hold
     - +99.2
     - +99.4
     - +99.4
     - +0.2
     -
     -
   * - rst_n
     - setup
     - +138.3
     - +138.9
     - +138.8
     - +0.5
     -
     -
   * - rst_n
     - hold
     - +73.8
     - +74.1
     - +74.1
     - +0.3
     -
     -
   * - m0_axis_tdata[0]
     - setup
     - +147.0
     - +146.4
     - +146.1
     - -0.8
     - 544.9
     - 545.2
   * - m0_axis_tdata[0]
     - hold
     - +144.4
     - +144.1
     - +143.7
     - -0.7
     - 461.0
     - 460.6
   * - m0_axis_tvalid
     - setup
     - +164.3
     - +163.8
     - +163.5
     - -0.8
     - 527.5
     - 527.8
   * - m0_axis_tvalid
     - hold
     - +131.0
     - +130.8
     - +130.4
     - -0.6
     - 447.6
     - 447.2
   * - m1_axis_tlast
     - setup
     - +161.6
     - +161.0
     - +160.7
     - -0.8
     - 530.3
     - 530.6
   * - m1_axis_tlast
     - hold
     - +132.3
     - +132.0
     - +131.6
     - -0.7
     - 448.8
     - 448.4
   * - m1_axis_tdata[11]
     - setup
     - +156.4
     - +155.8
     - +155.6
     - -0.9
     - 535.5
     - 535.7
   * - m1_axis_tdata[11]
     - hold
     - +136.1
     - +135.8
     - +135.4
     - -0.7
     - 452.7
     - 452.3

Over every stream port and rst_n at SS, the model's setup slack differs from the flat block's by at most -1.0 ps (m0_axis_tdata[9]) and its hold slack by at most +1.4 ps (s1_axis_tdata[1]). The model carries a clock tree delay of 249.1 ps (min) to 352.0 ps (max) for a rising clock with no transition at the core_clk pin.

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
     - +260.4
     - +260.3
     - +260.3
     - -0.1
     -
     -
   * - s0_axis_tdata[0]
     - hold
     - +35.7
     - +35.6
     - +35.5
     - -0.2
     -
     -
   * - s0_axis_tvalid
     - setup
     - +246.3
     - +246.2
     - +245.3
     - -1.0
     -
     -
   * - s0_axis_tvalid
     - hold
     - +50.1
     - +50.0
     - +50.7
     - +0.6
     -
     -
   * - s1_axis_tuser[0]
     - setup
     - +235.6
     - +235.6
     - +235.6
     - -0.0
     -
     -
   * - s1_axis_tuser[0]
     - hold
     - +59.7
     - +59.6
     - +59.5
     - -0.2
     -
     -
   * - rst_n
     - setup
     - +265.9
     - +265.9
     - +265.9
     - -0.1
     -
     -
   * - rst_n
     - hold
     - +30.1
     - +30.0
     - +29.9
     - -0.2
     -
     -
   * - m0_axis_tdata[0]
     - setup
     - +230.4
     - +230.5
     - +230.2
     - -0.2
     - 305.3
     - 305.7
   * - m0_axis_tdata[0]
     - hold
     - +75.9
     - +76.0
     - +75.9
     - +0.0
     - 267.1
     - 267.0
   * - m0_axis_tvalid
     - setup
     - +240.2
     - +240.3
     - +239.9
     - -0.3
     - 295.5
     - 295.9
   * - m0_axis_tvalid
     - hold
     - +67.8
     - +67.9
     - +67.8
     - +0.0
     - 259.0
     - 258.9
   * - m1_axis_tlast
     - setup
     - +237.4
     - +237.5
     - +237.2
     - -0.2
     - 298.3
     - 298.6
   * - m1_axis_tlast
     - hold
     - +69.9
     - +70.0
     - +69.9
     - +0.0
     - 261.0
     - 260.9
   * - m1_axis_tdata[11]
     - setup
     - +235.3
     - +235.3
     - +235.0
     - -0.3
     - 300.5
     - 300.8
   * - m1_axis_tdata[11]
     - hold
     - +71.3
     - +71.4
     - +71.3
     - -0.0
     - 262.5
     - 262.4

Over every stream port and rst_n at FF, the model's setup slack differs from the flat block's by at most -1.6 ps (s1_axis_tdata[1]) and its hold slack by at most +1.1 ps (s1_axis_tdata[1]). The model carries a clock tree delay of 144.2 ps (min) to 206.2 ps (max) for a rising clock with no transition at the core_clk pin.

.. code-block:: text

   func  ss: delivered against project constraints, largest slack difference over all ports 0.58 ps
   shift ss: delivered against project constraints, largest slack difference over all ports 38.15 ps, not judged
   func  ff: delivered against project constraints, largest slack difference over all ports 0.11 ps
   shift ff: delivered against project constraints, largest slack difference over all ports 17.20 ps, not judged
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
  extracts afresh, and its reading of the block (setup +78.3 ps at SS in
  signoff-b3) is better than the figures here.
- Figures through the SRAMs (the models' minimum period, the drop) rest on
  the SRAM's typical-only Liberty and are estimates.
- Hold inside the block was not timed flat under a parent here. The timing
  comparison covers the ports only.
- ``make views-check`` took 9 minutes on 4 threads, most of it in reading
  the SPEF in the eight flat sessions.
