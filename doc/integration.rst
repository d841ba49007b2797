Integration notes
=================

The stencil filter array is delivered as one hard partition. This page
lists what you need to place it in the vision subsystem and to time and
power it from the top.

Views
-----

``make views`` writes every view from the final database into
``build/stencil_array/views/``:

==========================  ===================================================
File                        Contents
==========================  ===================================================
stencil_array.gds           the merged layout, SRAMs as the kit's abstracts
stencil_array.lef           abstract with the L-shaped outline and pin shapes
stencil_array.v             final netlist, scan stitched
stencil_array.spef          extracted parasitics
stencil_array.views.sdc     constraints the Liberty views were written from
stencil_array_ss.lib        timing model at SS, 0.63 V, 100 C
stencil_array_ff.lib        timing model at FF
==========================  ===================================================

Each Liberty view is written in a session of its own, with one corner
loaded and from constraints without a driving cell, so that the fast view
carries the fast clock-to-output and the port driver's delay is not counted
twice.

Outline and pins
----------------

The die is a 362.880 x 181.440 um box with a 127.008 x 82.080 um notch at
its northeast corner, which the vision DSP's cache macros fill. The abstract
LEF's obstructions follow the L, so the notch stays free for the top. Pins
are on M4 (west and east edges) and M5 (south edge). The inputs are on the
west edge, the outputs on the east edge below the notch, and the clock,
reset and scan ports on the south edge, core_clk at its middle. No pin lies
on the notch's edges.

Timing at the boundary
----------------------

Port budgets count from the mean clock arrival at the registers inside the
block, so the top must treat core_clk's insertion delay as the block's
latency. Every input passes one buffer and a wire to its port register, and
every output leaves a port register through a wire and one buffer.

========================  ==========================  ==========================
Interface                 Budget outside the block    Inside the block
========================  ==========================  ==========================
s0, s1, rst_n             270 ps input delay           410 ps to the port register
m0, m1                    340 ps output delay          340 ps from the port register
scan_in, scan_out         40% and 50% of 10 ns         shift mode only
========================  ==========================  ==========================

The port registers lie within 30 ps of the mean arrival at both corners,
which is the sign-off rule for ASAP7. The streams need no synchronizer: they
are synchronous to core_clk, and the clock-domain crossings sit in the
neighbouring blocks.

Power
-----

VDD and VSS reach the block on its M9 straps, 0.96 um wide at a 7.2 um
pitch for each net. The top must feed them from bumps at a 50 um pitch for
each rail, each through a 16 um opening. The static drop inside the block is
given in the results table of the README, at the bench workload's activity,
with 1.0 mW added for each SRAM. The drop in the top's own grid and bumps
adds to it, so the 3% budget of each rail is shared between the levels.

Scan
----

The 12 chains run from ``scan_in[i]`` to ``scan_out[i]`` with ``scan_en``
high, at up to 100 MHz. The chains are balanced within one flop, and their
order is in ``build/stencil_array/scan_chains.txt``. The ASAP7 scan flops
have only an inverted output, so some chain links invert. The scan shift
simulation checks the chains as they are. In functional mode ``scan_en``
must be held low.
