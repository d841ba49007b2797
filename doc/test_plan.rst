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
   * - ``packet_slots``
     - 6,322
     - s0 through stages 0 and 1 to m0 and s1 through stages 2 and 3 to
       m1, ten frames of 5 rows of 12 pixels on both inputs in the same
       cycles. Between frames every stage takes new coefficients in runs
       of 1 to 7 registers at varied start indexes, highest run first,
       each run after a packet for a target that does not exist. Each
       stage is written from s0 and from s1 in turn. Over the case an s0
       run ends at every coefficient index with an odd value, and data
       beats carry other bits in 15:8. Then an m0 packet carried on s1
       (stage 3, height 0): m0 still passes two s0 frames, commits only
       after the next s1 start of frame and passes row 0 of stage 3's
       frame beside m1.
     - Configuration packets, Packet collection, Commit rules (arm
       request tied to the carrying input), Outputs, Contention outcomes
       (two sinks select one source). DR-10, SR-4.
   * - ``gaps_rearm``
     - 3,076
     - s0 through stage 1 to m0 and s1 through stages 2 and 3 to m1,
       frames of 6 rows of 14 pixels with pauses of 1, 2, 3, 5 and 7
       cycles inside lines. Stage 1 takes a new kernel for each of eight
       frames, so that each of its taps sees all eight patterns of the
       upper three radix-4 digits of its coefficient. Stage 3 is written
       from s0. Stage 2 is moved to s0 by a packet on s0 whose arming
       start of frame falls inside an s1 frame that stage 2 is still
       taking. It finishes that frame, drops the next s1 frame, waits idle
       through the rest of the s0 frame and commits at the next s0 start
       of frame. Reset while m1 is armed by an s1 packet, after which m1
       is configured from s0 to pass s1 directly: the s1 frame before the
       next s0 start of frame is dropped and the one after it passes.
     - Frames and lines (gaps inside a line), Filter, Commit rules,
       Reset. DR-1, DR-8, SR-1.

The cases take 57,686 cycles together. Every output beat of every case is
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
- No case has a line of more than 5,120 pixels, so the branch that holds a
  stage's word count at 511 is never taken. Such a line is twice the line
  length limit, and its output is undefined.

Results on the RTL
------------------

All twelve cases pass on the RTL in Verilator with
``scripts/run_bench.sh``, in under 1 s together. ``packet_slots`` and
``gaps_rearm`` were also run in four states in the simulator and pass. The
sign-off coverage and mutant checks were run on the RTL of commit e7913bf
with ``signoff run signoff/stencil_array.toml --only coverage,mutants -j 3``
(sign-off 1.6d), once with the first ten cases and once with all twelve:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Check
     - Ten cases
     - Twelve cases
     - Required
   * - Lines reached
     - 448 of 448
     - 448 of 448
     - 90%
   * - Branches reached
     - 225 of 227
     - 226 of 227
     - 90%
   * - Mutants caught, all modules
     - 25 of 30
     - 29 of 30
     - 26 of 30
   * - Mutants caught, control logic
     - 18 of 20
     - 20 of 20
     - 14 of 20

``packet_slots`` catches the index range of a packet's written registers,
the input that an m0 packet arms on and stage 3 coefficients written from
s0. ``gaps_rearm`` catches a stage 1 window tap that changes during a pause
inside a line, a lost +2 digit in a stage 1 multiplier, and an m1 arm
request tied to s1 when the packet came on s0.

One mutant survives: the reset term of stage 0's clock-gate enable held at
0. The stage's reset branch and the decoder's reset act on the same edge, so
a stage 0 that holds a frame, a request or a beat has its gate open through
those terms on that edge and is reset as usual. A stage 0 whose gate is shut
is idle and disabled. Its line and row counters are then back at their idle
values, and every other register that the reset would change is loaded
again before it is used (height, shift, offset and coefficients at the
commit, the role at the start of frame, the flush count at the first flush
row). The mutant therefore shows only from a start state that no reset
reaches, with every busy and request term low and a counter away from its
idle value. The sign-off mutant runs start every register at one, where
stage 0 is busy, and sign-off's equivalence proof left the mutant
undecided.
