Test plan
=========

The testbench drives the block from case files and compares every output
beat, cycle by cycle, with the beats that the reference model predicts. The
model is a cycle model at the ports, written from the Stencil filter array
interface specification alone. It holds the input port registers, the
packet staging of each input, the shadow and active registers with their arm
flags, the busy state of every stage and output, the frames of single stages
and stitched pairs with their flush rows, and the reset tree. Output cycles
follow from the latency rules, and pixel values from the filter and
post-processing formulas with clamped coordinates.

Each case is a scenario in ``tests/gen_cases.py``. The generator runs the
model over the scenario and writes ``tests/cases/<case>.stim`` and
``tests/cases/<case>.exp``. Before it writes a case, it checks the model's
result a second way: every output frame is compared with a whole-frame
filter of the frame that was sent, the output cycles of direct single-stage
and pair routes are compared with the latency rule (flush rows included),
the commits and splits that the scenario is about are found in the model's
event log at the expected cycles, and every acceptance decision (a start of
frame against the end of busy, an output's end of frame) is at least 20
cycles from its borderline. A case that fails any of these is not written.

To regenerate every case, or only some, run::

   python3 tests/gen_cases.py
   python3 tests/gen_cases.py latency packet_rules

To run the self-checks of the model's arithmetic and timing against values
worked out by hand from the specification, run::

   python3 tests/test_model.py

Cases
-----

Section names refer to the Stencil filter array interface. DR and SR rows
are those of the Design review.

.. list-table::
   :header-rows: 1
   :widths: 14 7 52 27

   * - Case
     - Cycles
     - What it covers
     - Rule or review row
   * - ``workload``
     - 7,024
     - s0 through stages 0 and 1 to m0 and s1 through stages 2 and 3 to m1,
       both inputs presenting pixels in the same cycles, five frames of 16
       rows of 64 pixels. Gives the throughput figure (``stages_m0`` and
       ``stages_m1`` are 2) and the activity for power. Latency of two
       chained stages (22 cycles).
     - Latency and throughput. DR-1 (reset, packets, frames), DR-7.
   * - ``latency``
     - 1,489
     - Reset, configuration and the first frames. Single-stage latency (12)
       on s0, stitched-pair latency (14) on s1. Pair frames of 12 distinct
       rows with a row-identifying kernel at shift 0, all taps 127 at shift
       0 (saturates to 4,095), and all taps 127 at shift 13 (exact 26-bit
       sums). Pauses inside the lines of the second s0 frame. Bits 15:12 of
       pixel beats set at random.
     - Latency and throughput, Filter, Frames and lines (gaps inside a
       line). DR-1, DR-14.
   * - ``short_lines``
     - 1,631
     - Lines of 1, 2, 3 and 11 pixels and frame heights 1, 2, 3, 5 and 8 on
       a single stage (s0) and on a stitched pair (s1), so the pair sees
       frames of fewer than 9 rows.
     - Frames and lines, Filter, Contention outcomes (frames of fewer than 5
       or 9 rows).
   * - ``long_lines``
     - 18,132
     - Lines of 2,560 and 2,550 pixels on s0 and 2,559 and 2,551 pixels on
       s1, each through a single stage. The first frame of each input has 2
       rows, the second 1 row.
     - Frames and lines. DR-3.
   * - ``phase_switch``
     - 7,489
     - s0 and s1 at a fixed phase, s1 starting 10 of 22 line times after s0
       (about half a frame). Stage 0 moves from s0 to s1 while it runs an s0
       frame, finishes it, waits idle and commits at the next s1 start of
       frame, then moves back. m1, fed directly by s1, moves to stage 2 and
       commits only after its own 18 TLAST beats. Direct route latency (2).
     - Commit rules. DR-2, DR-8, SR-1, SR-3.
   * - ``cascade_commit``
     - 1,961
     - s0 through stages 0 and 1 to m0 at the minimum horizontal and
       vertical blanking. New coefficients, shift and offset for both
       stages are sent after row 0 of frames 1 and 2, and the last rows of
       every frame are checked. The frame 1 packets change both stages with
       frame 2. The frame 2 packet for stage 1 reaches it while it is still
       armed, so it joins the pending set and takes effect one frame before
       stage 0's.
     - Commit rules, Contention outcomes (packet while armed). DR-11,
       DR-12, SR-4.
   * - ``enable_abort``
     - 2,274
     - Stage 0 disabled at the start of frame 2 and enabled again with new
       values at frame 4. An s1 frame that stops after 6 of its 12 rows,
       ended by header-only abort packets for stage 2 and m1, after which
       the next frames pass in full.
     - Commit rules, Configuration packets (abort). DR-1, SR-2.
   * - ``join_split``
     - 4,467
     - Stages 0 and 1 joined on s0. Split at s0 frame 2, after which stage 1
       starts at row 0 of the next s1 frame. Stage 2 joins stage 1 on s1.
       Stage 1 then joins stage 0 again, which it can only do two s0 frames
       later because its pair with stage 2 is still busy. Stage 2 keeps
       its join bit and stays idle.
     - Commit rules (stitching). DR-9, SR-5, SR-6.
   * - ``packet_rules``
     - 2,205
     - A packet still open on s1 at an s0 start of frame, a packet on s0 cut
       by the start of frame and its tail ignored, a packet cut by a
       header, a data beat past the last register, a packet for a target
       that does not exist, packets for stage 0 finishing on s0 and s1 in
       one cycle (s1's values kept, arm request tied to s1) and a packet
       finishing in a commit cycle.
     - Packet collection, Commit rules, Contention outcomes. DR-10.
   * - ``reset_traffic``
     - 1,616
     - Reset asserted in mid-frame on s0 and in mid-packet on s1. New
       packets on both inputs in the first accepted cycle. The tail of the
       cut packet would read as a packet for m0 if a data beat were taken
       as a header. An s1 frame sent before stage 2 is configured again
       produces no output.
     - Reset, Packet collection. DR-6.

The cases take 48,288 cycles together. Every output beat of every case is
checked, so each case also checks the output format (start of frame on the
first pixel, TLAST on the last pixel of each line, bits 15:12 zero).

Readings of the specification
-----------------------------

Where the Stencil filter array interface leaves a choice, the model takes
the reading below. Cases keep away from these points unless stated.

- A packet finishes when its last beat is in the input port register, the
  same cycle in which a start of frame presented at the pins in the same
  cycle commits. ``packet_rules`` depends on this: its commit-cycle packet
  ends on s1 in the cycle in which the start of frame is presented on s0.
- A frame at the minimum vertical blanking starts F x (L + 8) + 33 cycles
  after the last TLAST, so that F x (L + 8) + 32 idle cycles lie between
  them, as for horizontal blanking.
- A stage is idle from the cycle after the one in which its output
  register holds the frame's last output beat. For lines of one pixel the
  output register is empty for some cycles after the flush rows end, and
  the model still counts the stage as busy then.
- Output beats in cycles a+1 and a+2 of a reset follow normal operation.
  ``reset_traffic`` asserts reset so that no output beat falls in those
  cycles.
- An abort drops every beat that would enter the stage output register
  from its own cycle on. The aborts in ``enable_abort`` arrive with no beat
  in flight.
- A stage output register is a source register like an input port
  register, so every further stage adds 10 cycles (22 from input row r+4
  to output row r through two chained stages), and an input routed
  directly to an output takes 2 cycles.
- The horizontal blanking rule drops a pixel beat presented fewer than 9
  cycles after a TLAST from the same source, whether or not the stage took
  that TLAST.

Not covered
-----------

- No case presents a pixel inside the minimum horizontal blanking, a line
  longer than 2,560 pixels or lines of different lengths in one frame.
- No case has a stage select its own output or a source code with no
  source.
- In ``join_split`` no start of frame of the split stage's new source falls
  between the end of the pair's frame and the upstream stage's next start
  of frame, so the cases do not tell a split at the upstream start of frame
  from a split as soon as the pair is idle.
- A second packet from the other input while an arm request is pending but
  not yet armed is not exercised.
- The cases were checked against the model and the whole-frame filter. They
  were not run here on the RTL or a netlist.
