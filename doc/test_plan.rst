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
post-processing formulas with clamped coordinates. Where the specification
leaves a pixel's value undefined (a window that reaches past a shorter line,
or column 2,560 and beyond), the model gives no value, the expected-beat file
holds ``xxxx`` as its TDATA, and the testbench checks that beat's cycle,
TUSER and TLAST but not its data. It prints how many such beats it matched.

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

To run every case in Verilator and in four states, run::

   scripts/run_bench.sh

``latency`` starts with ``rst_n`` high, so the block runs from its power-up
state until the first reset. To run it from random power-up states, run::

   scripts/reset_from_unknown.sh

It runs the case once in four states and once for each of 32 seeds with
every register of the block at a random value, and once for each of 32 seeds
with only the filter stages random and the reset tree and configuration
decoder at zero. A random reset tree often resets every stage in the first
cycles, before the bench can act, which is why the second set is run.
``--rtl DIR`` takes the RTL from a copy of ``rtl/``. Every run must pass.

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
     - 1,569
     - Power-up start: ``rst_n`` high from cycle 0, a packet on s0 disables
       stage 0 and commits at an s0 start of frame, so its clock gate is shut
       when the first reset comes in cycle 80. Then reset, configuration and
       the first frames. Single-stage latency (12)
       on s0, stitched-pair latency (14) on s1. Pair frames of 12 distinct
       rows with a row-identifying kernel at shift 0, all taps 127 at shift
       0 (saturates to 4,095), and all taps 127 at shift 13 (exact 26-bit
       sums). Pauses inside the lines of the second s0 frame. Bits 15:12 of
       pixel beats set at random.
     - Latency and throughput, Filter, Frames and lines (gaps inside a
       line), Reset. DR-1, DR-14.
   * - ``short_lines``
     - 1,952
     - Lines of 1, 2, 3 and 11 pixels and frame heights 1, 2, 3, 5 and 8 on
       a single stage (s0) and on a stitched pair (s1), so the pair sees
       frames of fewer than 9 rows. One frame on each input has lines of
       different lengths (8 to 13 pixels on s0, 9 to 13 on s1), followed by
       frames of equal lines. Fails on the RTL (see `Results on the RTL`_).
     - Frames and lines (lines of different lengths), Filter, Contention
       outcomes (frames of fewer than 5 or 9 rows).
   * - ``long_lines``
     - 31,079
     - Lines of 2,560, 2,570 and 2,550 pixels on s0 and 2,559 and 2,551
       pixels on s1, each through a single stage. The frames have 2, 3 and 1
       rows on s0 and 2 and 1 on s1. In the 2,570-pixel frame the last 12
       pixels of each line are undefined and every other pixel is checked.
       The 2,550-pixel frame after it shows that the stage recovers, and the
       second s1 frame, which runs beside it, that the other stream is not
       affected.
     - Frames and lines (a line longer than 2,560 pixels). DR-3.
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
       stage 0's. In frame 3 stray pixels without TLAST are presented 1, 3
       and 8 cycles after a TLAST, and stage 0 must drop them.
     - Commit rules, Contention outcomes (packet while armed), Frames and
       lines (a pixel inside the minimum horizontal blanking). DR-11, DR-12,
       SR-4.
   * - ``enable_abort``
     - 3,258
     - Stage 0 disabled at the start of frame 2 and enabled again with new
       values at frame 4. An s1 frame that stops after 6 of its 12 rows,
       ended by header-only abort packets for stage 2 and m1, after which
       the next frames pass in full. Then stage 2 is armed with its own
       output as source, and then with code 6: it stays idle and armed
       through two s1 frames and commits when a third packet names s1. m0
       is armed with code 7, passes nothing of s0 frame 6 and commits at
       stage 0's next frame once a packet names stage 0 again.
     - Commit rules (own output, a code with no source), Configuration
       packets (abort). DR-1, SR-2.
   * - ``join_split``
     - 5,737
     - Stages 0 and 1 joined on s0. Split at s0 frame 2, after which stage 1
       starts at row 0 of the next s1 frame. Stage 2 joins stage 1 on s1.
       Stage 1 then joins stage 0 again, which it can only do two s0 frames
       later because its pair with stage 2 is still busy. Stage 2 keeps
       its join bit and stays idle. Stage 1 is then split again by a packet
       on s1, and an s1 start of frame falls after the pair's frame has
       ended but before the next s0 start of frame: stage 1 drops it, splits
       at the s0 start of frame and commits at the next s1 start of frame,
       as the upstream stage of the pair with stage 2.
     - Commit rules (stitching, split timing). DR-9, SR-5, SR-6.
   * - ``packet_rules``
     - 2,813
     - A packet still open on s1 at an s0 start of frame, a packet on s0 cut
       by the start of frame and its tail ignored, a packet cut by a
       header, a data beat past the last register, a packet for a target
       that does not exist, packets for stage 0 finishing on s0 and s1 in
       one cycle (s1's values kept, armed at the next s0 start of frame)
       and an s1 packet finishing in the cycle of an s0 start of frame,
       which it is too late for. Then a packet for stage 0 on s0 and one on
       s1 before the next s0 start of frame: both arm stage 0 at s0 frame
       7, which runs on the new values.
     - Packet collection, Commit rules (arm input), Contention outcomes.
       DR-10.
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
       beats carry other bits in 15:8. Then an m0 packet on s1 moves m0 to
       stage 3 (height 0). Its arm input is s1, the input of stages 3 and
       2, so m0 still passes two s0 frames, commits only after the next s1
       start of frame and passes row 0 of stage 3's frame beside m1.
     - Configuration packets, Packet collection, Commit rules (arm input
       of a target behind a chain), Outputs, Contention outcomes (two
       sinks select one source). DR-10, SR-4.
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
       of frame. Reset while an s1 packet for m1 waits to arm it, after
       which m1 is configured from s0 to pass s1 directly: it arms and
       commits at the next s1 start of frame, and both s1 frames pass.
     - Frames and lines (gaps inside a line), Filter, Commit rules,
       Reset. DR-1, DR-8, SR-1.

The cases take 73,896 cycles together. Every output beat of every case is
checked, so each case also checks the output format (start of frame on the
first pixel, TLAST on the last pixel of each line, bits 15:12 zero).

Release 1.1: magnitude mode
---------------------------

The bench of release 1.1 is the patch ``eco/2_bench.patch``, which ``make
eco-src`` applies with the RTL change to a copy of the frozen sources in
``build/stencil_array_eco/src``. It keeps the twelve runs. Each new check is
a segment that the generator appends after the release 1.0 part of a case,
so every line of the release 1.0 part, events and beats, is unchanged. The
seven other cases are identical to release 1.0. The testbench gains one
option, ``+cases=FOLDER``, so that the sign-off configuration of the ECO can
point it at the patched cases. Run the bench of the copy from its own folder
(``cd build/stencil_array_eco/src && scripts/run_bench.sh``).

.. list-table::
   :header-rows: 1
   :widths: 16 56 28

   * - Case
     - Segment checks
     - Specification
   * - ``short_lines``
     - Ties of both signs at s = 1, 2 and 15, s = 0, the offset and the
       clamp at both ends, all with pixels worked out by hand in the
       generator. m written during a frame takes effect at the next commit
       only, and m written back to 0.
     - Filter, Register page 1. R11-4.
   * - ``latency``
     - The most negative pair sum, -23,587,200, with the downstream stage's
       m set, at s = 0, 14 and 15 (hand-worked). A pair takes the downstream
       stage's m, with the two stages' m set both ways.
     - Filter, Stitching.
   * - ``enable_abort``
     - The sequence of R11-3: a pair fed from s0, a pending packet with m = 1
       for stage 1 on s1, an abort for stage 0 on s0. The abort loads
       nothing, and the packet arms stage 1 at the next s0 start of frame,
       where both stages commit, so the next frame runs with the new kernel
       and m = 1.
     - Commit rules. R11-3.
   * - ``packet_rules``
     - A release 1.0 packet that writes 0x1F to index 25 and data beats up to
       index 35, with its release 1.0 outcome. Page 1 beats past index 0,
       page 1 packets for outputs, for no target and at other indexes, which
       write nothing. Both inputs writing m in one cycle (s1 kept), a page 1
       packet cut by a start of frame, and a page 1 packet on s1 that arms
       stage 0 at the next s0 start of frame.
     - Configuration packets, Register page 1, Packet collection. R11-2.
   * - ``reset_traffic``
     - m is zero after a reset.
     - Reset.

Every frame of a segment is checked by the whole-frame filter of the model,
by every output cycle against the latency rule and by the frame count. A
frame whose pixels come from the model alone is first checked to differ
between m = 0 and m = 1. The cases take 81,050 cycles together.

Each segment was seen to fail on a faulty copy of the 1.1 RTL: negative
ties rounded toward zero (``short_lines``), the page bit ignored
(``packet_rules`` and four more), a shadow m not cleared by a reset
(``reset_traffic``), m taken from the last data beat, m written at any page
1 index, page 1 packets that arm nothing, stage k given the m of stage k-1,
the sign taken from bit 24 and the two inputs' priority swapped. The
model's new unit tests in ``tests/test_model.py`` were each seen to fail on
a wrong copy of the model.
The sign-off command's mutant check on the patched RTL gives the same result
as on release 1.0 (29 of 30 and 20 of 20, survivor 12 as described below).
``scripts/reset_from_unknown.sh`` in the patched copy catches survivor 12:
with the mutant planted, 18 of its 65 runs fail.

Two behaviours of the registers cannot be seen at the ports, so no case
covers them: a stage that loads m at an abort, its own or its partner's in
a pair (the stage's next start of frame is a commit, and the packet that
wrote m arms its stage for the same start of frame), and an active m left
set by a reset (every frame after a reset starts with a commit, which copies
the cleared shadow register). No page 1 packet is cut by a header or by a
reset. Those rules are shared with page 0 packets, which the release 1.0
cases cover.

Release 1.4: arming and long lines
----------------------------------

The bench of release 1.4 is the patch ``eco/r14/2_bench.patch``. You apply
it with ``patch -p1`` to a copy of the frozen sources after
``eco/1_rtl.patch``, ``eco/2_bench.patch`` and ``eco/r14/1_rtl.patch``. The
model follows the arming rules of release 1.4 (Commit rules): a packet that
finishes in its target's commit cycle arms the target again at once, and a
packet arms its target at a start of frame of the target's arm input, the
input that its pending source takes its frames from, whatever input carried
the packet. A target that has no arm input is armed in the cycle after its
packet finishes. A stage counts a line of more than 65,536 pixels as 65,536
(Frames and lines), and an output row has the counted length of its own
line, whatever the length of its completing line.

The bench keeps its twelve runs, the most that the sign-off command accepts.
Each new check is a segment that the generator appends to a case after its
earlier parts, as in release 1.1, so every stimulus line and expected beat
of those parts is unchanged. Segment ``NAME`` is built by ``send_NAME`` and
checked by ``check_NAME`` in ``tests/gen_cases.py``. Every release 1.4
segment starts with a reset of 6 cycles and one configuration: stage 0 on s0
with zero coefficients unless given, shift 0, offset 100 and height 1, mode
0, and m0 on stage 0. It draws its frames and kernels from a random
generator of its own, so its beats do not depend on the parts before it.
The Cycles column gives each segment's span in its case, and cycles inside a
segment below count from its reset.

.. list-table::
   :header-rows: 1
   :widths: 14 9 50 27

   * - Case and segment
     - Cycles
     - Segment checks
     - Rule or review row
   * - ``phase_switch``, segment ``commit_rearm``
     - 7,489 to 8,702
     - Stage 0 on s0 with zero coefficients and offset 100 to m0, then an
       offset of 2,000 on s1 that finishes in stage 0's commit cycle at a
       one-pixel s0 frame: the next s0 frame gives 2,000. An m1 height
       packet on s1 that finishes in m1's commit cycle takes effect at the
       next s0 frame. A route with no source that finishes in a commit cycle
       arms stage 0 again at once, so it drops the next two s0 frames until
       a route back to s0 commits.
     - Commit rules, Contention outcomes (a packet finishes in a commit
       cycle).
   * - ``phase_switch``, segment ``no_input``
     - 8,702 to 9,848
     - Stage 0 on s0 to m0, a one-pixel s0 frame every 100 cycles and no
       frame on s1. An offset of 300 commits at frame 2, and a route with no
       source (code 7) on s1 finishes in that commit cycle, so stage 0 is
       armed again at once. An offset of 500 commits at frame 6, and the
       same route finishes on s1 one cycle later, so stage 0 has no arm
       input and is armed in the next cycle. Both times stage 0 drops the
       next two s0 frames until a route back to s0 commits (offsets 400 and
       600).
     - Commit rules (no arm input, a packet finishes in a commit cycle).
       R14-3.
   * - ``cascade_commit``, segment ``arm_input``
     - 1,961 to 5,778
     - An offset for stage 0 on s1 while only s0 carries frames, and after
       a second reset an offset on s0 followed by a height on s1. Both arm
       at the next s0 start of frame. m0 moved to s0 and back to stage 0 by
       packets on s1. A chain from s0 through stages 0 and 1 to m0 takes
       new kernels and heights from packets inside one frame, once on s0
       and once on s1, and all three take effect at the next frame. m0
       given a code with no source by a packet on s1 has no arm input, so it
       is armed in the next cycle and drops chain frames 6 and 7 until a
       route back commits. The s1 start of frame between them plays no part.
       Stage 1 joins stage 0 by a packet on s1 and commits at the next s0
       start of frame.
     - Commit rules (arm input, no arm input), Stitching, Contention
       outcomes (packets for one target on different inputs). SR-4.
   * - ``cascade_commit``, segment ``chain_rearm``
     - 5,778 to 6,660
     - A chain from s0 through stages 0, 1 and 2 to m0 with one-pixel
       frames, some at the minimum vertical blanking, so that an s0 start of
       frame arrives before frame 2 reaches stage 2. An offset for stage 2,
       armed at the start of s0 frame 3, leaves frame 2 on the old offset
       (cycle 261) and commits on frame 3. A second offset for stage 2 and
       a route to stage 1 for m0 each finish on s1 in their target's commit
       cycle (cycles 261 and 641). Each arms a set at the next s0 start of
       frame and commits on the frame that started there (cycles 413 and
       817).
     - Commit rules (a packet finishes in a commit cycle, a target two
       stages behind its arm input).
   * - ``long_lines``, segment ``long_lines_wide``
     - 31,079 to 319,032
     - Lines of 5,121 pixels through stage 0 (s0) and of 8,202 pixels
       through stage 2 (s1), in frames of one row and of six rows, each
       followed by a short frame (one row of 10 pixels, or six of 20). The
       first output frame's cycles (10,318 to 15,438, then 15,507 to 15,516
       for the 10-pixel frame) are worked out by hand. The pair of stages 0
       and 1 takes one line of 8,202 pixels, then six rows of 20. One line
       of 65,600 pixels through stage 2 gives an output row of 65,536
       beats, as long as its flush rows, and the 10-pixel frame after it is
       unaffected. Every output cycle follows the latency rule. The data of
       the 126,071 beats whose window reaches column 2,560 is not compared.
     - Frames and lines (lines longer than 2,560 pixels), Latency and
       throughput.
   * - ``long_lines``, segment ``counted_lines``
     - 319,032 to 778,568
     - An s0 frame through stage 0 with lines of 65,534, 65,535, 65,600 and
       65,600 pixels gives rows of 65,534, 65,535, 65,536 and 65,536 beats,
       each with TLAST on its last beat, so the first two rows keep their
       length although their completing lines are longer. Beside it an s1
       frame through the pair of stages 2 and 3 has lines of 65,535, 16, 16,
       16, 65,540, 16, 16, 16 and 65,530 pixels. Its row 0 (completing line
       65,540) keeps its 65,535 beats, and its row 4 (completing line 65,530)
       has 65,536. A frame of 20-pixel lines follows each. Every output cycle
       follows the latency rule. The data of the 448,468 beats whose window
       reaches column 2,560 is not compared.
     - Frames and lines (lines of more than 65,536 pixels, lines of
       different lengths), Latency and throughput. R14-2, R14-4.

``latency``, ``short_lines``, ``reset_traffic`` and ``join_split`` configure
a chain or a pair on s1 while the routes of its stages still hold older
values, so they also check that the arm input follows the pending routes.

The arming rule changes the expected beats of three cases, whose stimulus is
unchanged. In ``packet_rules`` s0 frames 4 and 7 run on the new values one
frame earlier, because the packets on s1 no longer hold them back, and in
its page 1 part the frame after the packet on s1 takes the new kernel and
m = 0 (288 beats). In ``enable_abort`` the pair frame after the abort takes
stage 1's new kernel and m = 1 (200 beats). In ``gaps_rearm`` m1 passes the
s1 frame between the reset and the next s0 start of frame (84 more beats).
In ``enable_abort`` stage 2 (its own output, then code 6) and m0 (code 7)
have no arm input, so they are armed in the cycle after their packets, which
gives the same beats. The three cases with new segments give the same beats
as before up to their first segment, and the other six cases are unchanged.
The cases take 835,597 cycles together.

In a copy of the patched sources, ``scripts/run_bench.sh`` passes all
twelve cases on the release 1.4 RTL in Verilator and in four states (24 of
24 runs). In that run the twelve Verilator runs took 6.7 s together, 6.3 s
of it for ``long_lines``, against the bench's limit of 40 s, and the
four-state runs 8.2 s. On the RTL without ``eco/r14/1_rtl.patch`` the six
cases below fail, and the other six pass. Each case with a new segment
matches every expected beat before it and first fails inside its first
segment, 182 cycles (``phase_switch``), 179 cycles (``cascade_commit``) and
10,308 cycles (``long_lines``) after the segment's reset.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Case
     - First mismatch on the RTL without the release 1.4 change
   * - ``phase_switch``
     - ``MISMATCH cycle 7671: m0 beat tuser 1 tlast 1 tdata 0064, expected tuser 1 tlast 1 tdata 07d0``
   * - ``cascade_commit``
     - ``MISMATCH cycle 2140: m0 beat tuser 1 tlast 1 tdata 0064, expected tuser 1 tlast 1 tdata 07d0``
   * - ``long_lines``
     - ``MISMATCH cycle 41387: m0 beat with no beat expected: tuser 1 tlast 0 tdata 0000``
   * - ``packet_rules``
     - ``MISMATCH cycle 1338: m0 beat tuser 1 tlast 0 tdata 01b2, expected tuser 1 tlast 0 tdata 02c1``
   * - ``enable_abort``
     - ``MISMATCH cycle 4236: m0 beat tuser 1 tlast 0 tdata 0747, expected tuser 1 tlast 0 tdata 080e``
   * - ``gaps_rearm``
     - ``MISMATCH cycle 2643: m1 expected beat missing: tuser 1 tlast 0 tdata 033c``

``packet_rules``, ``enable_abort`` and ``gaps_rearm`` fail in their earlier
parts and reach the bench's limit of 50 mismatches there, which is why none
of them takes a segment.

On the RTL of ``eco/r14/1_rtl.patch`` as of commit 342b3f9, which arms a
target that has no arm input at a start of frame of the input that carried
its packet, and which breaks an output row of 65,534 or 65,535 pixels whose
completing line is longer, the three cases below fail and the other nine
pass. Each matches every expected beat before the segment named and first
fails inside it.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Case, segment
     - First mismatch on the RTL of commit 342b3f9
   * - ``phase_switch``, ``no_input``
     - ``MISMATCH cycle 9484: m0 beat with no beat expected: tuser 1 tlast 1 tdata 01f4``
   * - ``long_lines``, ``counted_lines``
     - ``MISMATCH cycle 450309: m1 beat tuser 0 tlast 0 tdata 0f1c, expected tuser 0 tlast 1 tdata xxxx``
   * - ``cascade_commit``, ``arm_input``
     - ``MISMATCH cycle 4635: m0 beat with no beat expected: tuser 1 tlast 0 tdata 0800``

In ``no_input`` the route that finishes in the commit cycle passes there,
because that RTL re-arms the target, and the route one cycle later fails:
stage 0 takes frames 7 and 8 (782 and 882 cycles after the reset). In
``counted_lines`` the pair's row 0 has four more beats and no TLAST on its
65,535th (131,277 cycles after the reset). The bench stops at 50 mismatches
before the stage 0 frame ends its first row. In a copy of the testbench with
its report and stop limits raised, that frame fails too, from cycle 515,756
(196,724 cycles after the reset): row 0 has its 65,534 beats followed by
three one-beat rows with TLAST, and m0, whose height is 4, passes nothing of
rows 1 to 3. The pair's row 4, whose own line of 65,540 pixels completes
with one of 65,530, passes on that RTL. In ``arm_input`` m0 passes chain
frame 6, and the bench stops before ``chain_rearm``, which checks the re-arm
that this RTL already has. On two copies of the release 1.4 RTL with the
re-arm taken out of ``config_decoder``, for stages or for outputs,
``cascade_commit`` fails in ``chain_rearm``, 342 or 666 cycles after its
reset, and every other case and segment passes.

The 19 new and changed tests in ``tests/test_model.py`` (48 in all) each
fail on the release 1.1 model, five of them because a function they call is
missing there. Four fail on the model of commit 342b3f9: a stage and an
output given no source (``test_no_source_after_the_commit_cycle`` and
``test_output_with_no_source``), and the row lengths of an own line of
65,537 pixels with a completing line of 65,530 (``test_output_length`` and
``test_own_line_past_the_count``). Each rule was also changed in turn in a
copy of the model, and every case was generated on its own. Without the
re-arm, ``cascade_commit`` (in ``chain_rearm``) and one test fail. With a
target that arms on the input that carried its latest packet,
``cascade_commit``, ``phase_switch``, ``join_split``, ``packet_rules``,
``enable_abort``, ``gaps_rearm`` and 13 tests fail. With a target that has
no arm input armed at a start of frame of the input that carried its packet,
``cascade_commit`` and ``phase_switch`` (in ``arm_input`` and ``no_input``)
and two tests fail. Without the line count, and with an output row as long
as its completing line where both count as 65,536, ``long_lines`` (in
``counted_lines``) fails, with three and two tests.

A frame of lines of 65,537, 65,537 and 65,530 pixels through a single stage
is checked in ``tests/test_model.py`` only. In the bench only the pair's row
4 in ``counted_lines`` has an own line past 65,536 pixels and a shorter
completing line. That frame, generated outside the bench and run through
stage 0, gave rows of 65,536, 65,536 and 65,530 beats on the RTL of commit
342b3f9 and on the release 1.4 RTL.
``scripts/reset_from_unknown.sh`` and the sign-off command's coverage and
mutant checks were not run on the release 1.4 bench.

Release 1.5: commit on the arming frame
---------------------------------------

The bench of release 1.5 is the patch ``eco/r15/2_bench.patch``, applied
after the patches of release 1.4 and ``eco/r15/1_rtl.patch``. Its model
followed the Commit rules of release 1.5 (release 1.6 changes them, see
below): each input counts its starts of
frame, every start of frame at a stage output carries the tag of the frame
that the stage or pair took, and every target keeps a queue of pending sets
(three for a stage, four for an output) with their arming points, besides
the armed-at-once state of an abort or a target without an arm input. It
makes the choice of the newest set a cycle ahead, as the RTL does, and logs
an event for each older frame taken or passed, each full queue and each
commit.

The release 1.5 segments below use the same conventions as those of release
1.4. Each drives a chain from s0 to m0 configured by packets on s0, checks
every m0 frame against the whole-frame filter with the kernel set that the
rule gives it, counts m0's frames and rows, checks that the kernel sets it
tells apart give different pixels on that frame, that each packet's last
beat lies inside its frame and at least 20 cycles before the next start of
frame, and the arm and commit events. Legal frames queue up to two sets at
a stage and three at an output in these cases (``gaps_rearm``).

.. list-table::
   :header-rows: 1
   :widths: 14 9 50 27

   * - Case and segment
     - Cycles
     - Segment checks
     - Rule or review row
   * - ``phase_switch``, segment ``chain_height``
     - 9,848 to 10,746
     - Stages 0 and 1 to m0, one-row frames of 16 pixels at the minimum
       vertical blanking. New kernels and height 2 for both stages and m0
       are carried on s1 inside frame 2. m0 gives frames 0 to 2 as one row
       each through both old stages, frames 3 to 5 as two rows each
       through both new stages, and passes frame 2 from stage 1 after the
       start of frame 3 has armed it.
     - Commit rules (older frames while sets wait). R14-1.
   * - ``packet_slots``, segment ``chain_three``
     - 6,322 to 7,236
     - Stages 0, 1 and 2 to m0, one-row frames of 16 pixels at the minimum
       vertical blanking. New kernel rows 0 to 3 for all three stages on s1
       inside frame 2: frame 2 leaves the chain on the old kernels of all
       three, with stage 2 taking it as an older frame, and frame 3 on the
       new ones.
     - Commit rules. R14-1.
   * - ``join_split``, segment ``chain_sets``
     - 5,737 to 7,259
     - Stages 0 and 1 to m0, frames of 6 rows of 12 pixels. Kernels P1 for
       both stages on s0 after row 0 of frame 1, P2 after row 0 of frame 2,
       which ends 54 cycles before stage 1 commits P1. Frames 0 and 1 run on
       the old kernels, frame 2 on P1 and frames 3 and 4 on P2, in both
       stages.
     - Commit rules (a packet after its target armed a set). SR-4.
   * - ``gaps_rearm``, segment ``chain_every_frame``
     - 3,076 to 4,750
     - Stages 0 to 3 to m0, one-row frames of 24 pixels at the minimum
       vertical blanking, new kernels for every stage and a route for m0
       inside every frame (m0 disabled for frames 4 and 7). Every frame
       leaves m0 on its own kernel set, and m0 drops the two disabled
       frames. Stages 2 and 3 hold two sets at once and m0 three.
     - Commit rules (pending sets). R15-2.
   * - ``reset_traffic``, segment ``chain_every_frame``
     - 2,245 to 4,313
     - As above through stage 0, the pair of stages 1 and 2 and stage 3 to
       m1, at the pair's minimum vertical blanking, with m0 disabled. m1's
       routes disable it for frames 2, 4, 7 and 9, so that each of its four
       set slots holds a disabling set after an enabling one. Stage 3
       holds two sets.
     - Commit rules, Stitching.
   * - ``short_lines``, segment ``chain_other_input``
     - 3,048 to 3,756
     - Stage 3 from s1 and stage 2 behind it to m1, one-row frames of 16
       pixels at the minimum vertical blanking with s0 idle. New kernels
       for both stages on s0 inside frame 2 and a route that disables m1
       inside frame 3. m1 gives frames 0 to 2 on the old kernels and frame
       3 on the new ones, passing frame 3 after the start of frame 4 has
       armed it, and drops frames 4 and 5. Stage 3 takes frame 3 from s1 at
       its commit, so m1 keeps it only if the frame keeps s1's count.
     - Commit rules (frame ages per input). R14-1.
   * - ``short_lines``, segment ``chain_stage_source``
     - 3,756 to 4,991
     - Stages 0 and 1 both from s1, stage 3 from s1 and stage 2 behind it
       to m1, one-row frames of 16 pixels at the minimum vertical blanking,
       m0 disabled. Packets on s0 inside frame 2 move stage 3 to stage 1's
       output and give stage 2 a new kernel, and inside frame 5 move stage
       3 to stage 0's output with a third kernel, disabling the feed that
       stage 3 leaves. m1 gives frames 0 to 2 through stage 3 alone, 3 to 5
       through stage 1 and 6 to 8 through stage 0, each on its own stage 2
       kernel. Stage 3 takes frames 3 and 6 from a stage at its commit, and
       stage 2, armed by the same s1 start, commits on them only if the
       frame keeps s1's count. One-pixel s0 frames start in stage 3's commit
       cycles and before stage 2's, none between the arming and stage 3's
       commit, and the generator checks the commit cycles and that window.
     - Commit rules (frame ages per input, a stage as the new source).
   * - ``latency``, segment ``chain_every_frame``
     - 3,762 to 5,436
     - As the ``gaps_rearm`` segment through stages 0, 3, 2 and 1 in that
       order, so that stage 1 is three stages behind s0 and holds two sets,
       and m0 three. Every frame leaves m0 on its own kernel set.
     - Commit rules (the newest set a frame is new for).
   * - ``enable_abort``, segment ``disabled_upstream``
     - 5,087 to 6,419
     - Stages 0 and 1 to m0, frames of two rows of 16 pixels. Stage 0 is
       disabled, and stage 1 gets a new kernel inside each of frames 1 to
       5, and m0 heights of 1, 3, 1, 3 and 2 rows. Stage 0 is enabled
       inside frame 6. No frame reaches stage 1 or m0 meanwhile, so each
       arming drops the set before it. m0 gives frames 7 and 8 only, whole,
       through stage 1's fifth new kernel, and stage 1 and m0 commit first
       at frame 7.
     - Commit rules (full queue, newest set). R15-1.

The corrected expectation of ``cascade_commit`` (its first part) runs frame
2 on the kernels of frame 1's packets in both stages and frame 3 on those of
frame 2's, and its ``chain_rearm`` segment is described above. Only the
nine cases named change: their stimulus and expected beats before the new
segment are those of release 1.4, except in ``cascade_commit``, whose frames
2 and 3 and ``chain_rearm`` change. The Verilator runs of the twelve cases
took 9.7 s together, 8.7 s of it for ``long_lines``, beside two sign-off
runs, before the ``latency`` segment was added (1,674 more cycles). With the
``chain_stage_source`` segment (1,235 more cycles in ``short_lines``) they
took 7.4 s together, 6.6 s of it for ``long_lines``.

On the release 1.4 RTL the eight cases below fail and the other four pass,
``enable_abort`` among them: release 1.4 adds every packet to its single
armed set, which gives the latest values in ``disabled_upstream``. That
segment fails on a copy of the release 1.5 RTL that commits only the oldest
set (first mismatch in cycle 6196, the first m0 frame). The
``chain_other_input`` segment fails on each of five copies in which stage 3
gives the frames that it takes at a commit from one of its sources the
count of s0, ``reset_traffic`` on each of four copies in which m1 writes the
ages of one of its set slots when another slot is armed, and ``latency`` on
a copy in which stage 1 reads the ages of the wrong set when it chooses a
newer one. The ``chain_stage_source`` segment fails on two copies in which
stage 3 takes the frame at a commit from stage 1's or stage 0's output as
an s0 frame (first mismatches in cycles 4,432 and 4,720, both m1 frames on
stage 2's previous kernel); before it, all twelve cases passed on both.
These are the mutants that survived the sign-off command's mutant check
before those segments were written (the one from stage 1's output in run
r15-l-record, as survivor 3). An s0 start between stage 3's arming and its
commit hides that fault, because it steps the set's s0 age as well, so the
segment keeps s0 idle in that window. Every case passes on the release 1.5
RTL.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Case
     - First mismatch on the release 1.4 RTL
   * - ``cascade_commit``
     - ``MISMATCH cycle 1178: m0 beat tuser 1 tlast 0 tdata 03af, expected tuser 1 tlast 0 tdata 07db``
   * - ``phase_switch``
     - ``MISMATCH cycle 10427: m0 expected beat missing: tuser 0 tlast 0 tdata 0591``
   * - ``packet_slots``
     - ``MISMATCH cycle 6869: m0 beat tuser 1 tlast 0 tdata 0a6c, expected tuser 1 tlast 0 tdata 0a83``
   * - ``join_split``
     - ``MISMATCH cycle 6572: m0 beat tuser 1 tlast 0 tdata 0644, expected tuser 1 tlast 0 tdata 0692``
   * - ``gaps_rearm``
     - ``MISMATCH cycle 3583: m0 beat tuser 1 tlast 0 tdata 05e3, expected tuser 1 tlast 0 tdata 04f5``
   * - ``reset_traffic``
     - ``MISMATCH cycle 2754: m1 expected beat missing: tuser 1 tlast 0 tdata 085e``
   * - ``short_lines``
     - ``MISMATCH cycle 3603: m1 expected beat missing: tuser 1 tlast 0 tdata 071e``
   * - ``latency``
     - ``MISMATCH cycle 4269: m0 beat tuser 1 tlast 0 tdata 097c, expected tuser 1 tlast 0 tdata 0990``

Release 1.5 had 58 tests in ``tests/test_model.py``. The class ``PendingSets`` (frame tags,
a pair's tag, saturated ages, two sets at a stage, a set that keeps its
values, three sets at an output, a newer frame from the old source dropped,
an abort and a route with no input that empty the queue, a full queue) and
the corrected ``test_packet_behind_two_stages`` fail on the release 1.4
model, 11 tests in all, six of them because a function or attribute they use
is missing there.

Release 1.6: sets that frames can use
-------------------------------------

The bench of release 1.6 is the patch ``eco/r16/2_bench.patch``, applied
after ``eco/r16/1_rtl.patch`` and the patches of releases 1.4 and 1.5.
Release 1.7 replaces the leading stages of this section by the reach of
each stage and the keeping rule (section Release 1.7 below), and every
segment of this section passes on release 1.7 unchanged. The
model of release 1.6 follows its Commit rules. Each stage records the frame
whose start it holds, the leading stages of each target are worked out in
the cycle before from the routes, the sets and that cycle's packets, and at
the end of each cycle every set that no held frame maps to is dropped
(logged as a drop). A target commits its oldest set, or the set that it
arms at an input's start of frame, and the choice a cycle ahead, the full
queue and the replacement are gone. The generator refuses a case in which
an arming finds no room (logged by the model).

Three segments, one for each way in which release 1.5 filtered the first
frame after lost frames wrongly, are appended to existing cases with the
conventions of release 1.5. Each begins with a reset pulse and follows the
cycle numbers of its scenario from that reset.

.. list-table::
   :header-rows: 1
   :widths: 18 12 48 22

   * - Case, segment
     - Cycles
     - What it drives and checks
     - Covers
   * - ``phase_switch``, segment ``busy_move``
     - 10,746 to 12,474
     - Stage 0 on s1 with stage 1 behind it to m0, all at height 2.
       Packets A on s0, inside s0 frame 0, move stage 0 to s0 and give new
       kernels and height 1 to all three targets. The start of s0 frame 1
       arms A while a second s1 frame keeps stage 0 busy, so that frame is
       lost. Packets B with new kernels for both stages come inside s0
       frame 1. m0 gives both s1 frames on the old values and s0 frames 2
       to 4 on B in both stages. The segment checks that B gives other
       pixels than A in both stages and than stage 0 on A with stage 1 on
       B, that stage 0 commits B at frame 2's start, and that stages 0 and
       1 drop A in that cycle.
     - Commit rules (a commit at an input's start takes the arming set).
       R16-1.
   * - ``join_split``, segment ``pair_lost_frame``
     - 7,259 to 8,453
     - Stage 0 on s0 feeds the pair of stages 1 and 2, which feeds m0, with
       frames of 3 rows of 16 pixels at the pair's minimum vertical
       blanking. Packets on s1 inside frame 0 disable stage 0 and give the
       pair values A, and inside frame 1 enable stage 0 again and give the
       pair values B. Frame 1 is lost at stage 0. m0 gives frame 0 on the
       old values and frames 2 to 4 on B in both stages of the pair. The
       segment checks that B gives other pixels than stage 2 on A and than
       A in both, that both stages drop A when B arms, and that the pair
       commits B together at frame 2.
     - Commit rules (dropping sets), Stitching. R16-2.
   * - ``enable_abort``, segment ``stale_sets``
     - 6,419 to 7,765
     - Stages 0, 1 and 2 to m0, one-row frames at the minimum vertical
       blanking. Stage 0 is disabled inside frame 1 and enabled again
       inside frame 6, and stage 2 gets a new kernel, P2 to P8, inside each
       of frames 2 to 8. m0 gives frames 0 and 1 on the first kernels,
       frame 7 on P6, frame 8 on P7 and frames 9 and 10 on P8, and frames 2
       to 6 are lost. Stage 2 keeps only its newest set while no frame
       comes, holds P6 and P7 when frame 8 starts, and commits P6, P7 and
       P8 as frames 7 to 9 reach it.
     - Commit rules (dropping sets, the number of sets). R16-3.

Five more segments target the mutants that the sign-off command's mutant
check left alive in run r16-i-record, in the leading stages and in the
sets' order:

.. list-table::
   :header-rows: 1
   :widths: 18 12 48 22

   * - Case, segment
     - Cycles
     - What it drives and checks
     - Covers
   * - ``packet_rules``, four segments ``unrelated_hold``
     - 4,220 to 12,484
     - Each begins with a reset and builds a chain from s0 through stages
       (0, 1, 2), (2, 1, 0), (0, 2, 1) or (2, 0, 1) to m0, with frames of 2
       rows of 16 pixels, and s1 through stage 3 to m1, with the chain's
       first stage disabled. Packets on s0 inside s0 frames 0 to 3 give the
       last stage a new kernel and m0 heights of 1, 3, 1 and 2. An s1 frame
       of three 300-pixel lines starts between the armings at frames 2 and
       3, and stage 3 holds its start until after m0's commit (the
       generator checks the order). The first stage is enabled inside frame
       4. m0 passes exactly frames 5 and 6, two rows each, on the kernel and
       height sent inside frame 3 (the set of frame 1 would give 3 rows, and
       every pixel differs), m1 passes the s1 frame, and the last stage and
       m0 drop a set at each arming from frame 1 on.
     - Commit rules (keeping a set: a frame held by a stage that does not
       lead to the target keeps no set)
   * - ``reset_traffic``, segment ``back_to_back``
     - 4,313 to 5,907
     - After a reset, stage 2 on s0, stage 3 on s1, and stages 0 and 1 in a
       chain on s0. In three rounds m1 gets a set X (stage 3, disabled)
       armed by s1 and then a set Y (stage 2, enabled) armed by s0, with s1
       lines of 26 or 51 pixels so that stage 3 presents its frame one cycle
       before stage 2. Round A has no other set, in round B a set W on stage
       2 commits before Y arms, and in round C a set W on stage 1 behind
       stage 0 still waits when Y arms. m1 passes exactly 7 frames, 1, 1
       and 2 sets wait when Y arms, and X and Y commit in consecutive
       cycles. The generator fails if the line lengths no longer give that
       timing.
     - Commit rules (an output's next oldest set after a commit)

Copies of the RTL with each instance of those mutants put in (in
Verilator) show what these segments reach. The stage-3 leading-stage fault
of the closure is killed for all 18 instances in which a stage other than
stage 3 feeds another (first mismatches between cycles 5,175 and 11,373);
the 21 instances that name stage 3 are equivalent, and the 9 on a stage's
own route are reached by no segment. The fault that keeps m1's slots 0, 1
and 2 from becoming the oldest set after a commit is killed (cycles 5,225,
4,814 and 5,732); slots 3 and 4 are reached by no segment. A stage-1 slot
that is never the newest is killed for slots 0 and 1 by earlier cases
(``enable_abort`` and ``join_split``); slots 2 and 3 need three or four
stage-1 sets at once, which one input at the minimum vertical blanking does
not give. Release 1.7's segment ``third_set_waits`` reaches slot 2; slot 3
is reached by no segment.

Every earlier part of every case keeps its stimulus and expected beats
byte for byte. On the release 1.5 RTL the three segments of the first
table failed and the nine other cases passed, before the five segments for
the mutants were added; every case passes on the release 1.6 RTL, in
Verilator and in four states.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Case
     - First mismatch on the release 1.5 RTL
   * - ``phase_switch``
     - cycle 11,795 (1,049 after the segment's reset), m0 tdata 03c4, expected 0239 (s0 frame 2)
   * - ``join_split``
     - cycle 7,942 (683 after), m0 tdata 07fb, expected 0709 (frame 2)
   * - ``enable_abort``
     - cycle 7,494 (1,075 after), m0 tdata 0749, expected 04e6 (frame 8)

``tests/test_model.py`` had 76 tests in release 1.6, all passing. Of those added or
changed for release 1.6, 17 fail on the release 1.5 model (8 of them because
a function or attribute that they use is missing there), and the three on
leading stages with a route written by a packet fail on a copy of the model
that takes the leading stages from the registers alone. Each of nine copies
of the model with one point of the rule done wrong fails at least one. Five of
those points (the leading stages one cycle behind, the time a stage holds a
frame, a waiting set at an input's start in an arming cycle, a target's own
active route left out, a join judged at an input's start) are caught by the
unit tests alone, not by the twelve cases. Two unit tests pin the leading
stages with a route that a packet writes in the cycle before the arming,
for the target and for a stage ahead of it; the same scenarios as port
stimuli fail on an RTL that takes the leading stages from the registers
alone and pass on release 1.6.

Readings of the specification
-----------------------------

Where the Stencil filter array interface leaves a choice, the model takes
the reading below. Cases keep away from these points unless stated.

- A packet finishes when its last beat is in the input port register, the
  same cycle in which a start of frame presented at the pins in the same
  cycle commits. ``packet_rules`` and the ``commit_rearm`` segment of
  ``phase_switch`` depend on this: their packets end on s1 in the cycle in
  which a start of frame is presented on s0.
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
- The model drops a pixel beat presented fewer than 9 cycles after any
  TLAST from the same source. The Stencil filter array interface counts
  from the last TLAST that the stage took (Frames and lines). The two
  differ only after a TLAST of a frame that the stage did not take, and no
  case presents a pixel beat there, so the difference is not covered. The
  stray pixels in ``cascade_commit`` carry no TLAST.
- Where line lengths differ, output row r has exactly the length of input
  line r, with TLAST on its last pixel, and its window columns are clamped
  to that line. Its pixels follow the latency rule of the line that drives
  them (r + 2, or r + 4 for a pair), so columns past that line's end follow
  its TLAST by one cycle each. A pixel whose clamped window reaches past a
  shorter line is undefined whatever its coefficients. ``short_lines``
  depends on this reading and keeps every output row within 5 pixels of
  its driving line.
- In a line of more than 2,560 pixels every pixel up to column 65,535 is
  still an output beat, and the pixels whose window reaches column 2,560
  (columns 2,558 and beyond) are undefined. Lines of other rows keep their
  values.

Not covered
-----------

- No stray beat inside the minimum horizontal blanking carries TLAST, so
  the reading that a dropped TLAST restarts the blanking is not tested.
- No output row is more than 6 pixels longer than the line that drives it,
  with lines of more than 65,536 pixels counted as 65,536, so no row is cut
  short, and the generator refuses a frame with such a row. At the minimum
  horizontal blanking the latency rule lets an output row be at most 8
  pixels longer before two beats would fall in one cycle. Output rows more
  than 5 pixels shorter than the line that drives them appear only in
  ``counted_lines``.
- A source code with no source is tested with codes 6 and 7 for a stage
  and code 7 for an output. An output never selects its own output, because outputs
  are not sources.
- The Verilator runs start the block with every register at zero (at one
  in sign-off's mutant runs), and the four-state runs with every register
  unknown. Only ``scripts/reset_from_unknown.sh`` runs from random power-up
  states, and only ``latency``.

Results on the RTL
------------------

With ``scripts/run_bench.sh`` all twelve cases pass on the RTL in Verilator
and in four states. The twelve Verilator runs take 1.5 s together, against
the bench's limit of 40 s for all runs. ``scripts/reset_from_unknown.sh``
passes all 65 runs in 30 s.

``short_lines`` failed on the RTL as it stood at the test's introduction
(commit 0f32e26). The frames whose lines differ in length (s0 frame 7
through stage 0 and s1 frame 7 through stages 2 and 3) ended output row r
at the end of the line that drives it (input row r + 2, or r + 4 in a pair),
so row r took the length of row r + 2::

   MISMATCH cycle 1203: m0 beat tuser 0 tlast 1 tdata 02f4, expected tuser 0 tlast 0 tdata xxxx
   MISMATCH cycle 1204: m0 expected beat missing: tuser 0 tlast 0 tdata xxxx

``stage_control`` now keeps the last column of the latest four lines, ends
each output row at its own line's last column, loads no column past it into
the window, and adds tail shifts for an output row that is longer than the
line that drives it, up to six pixels. Frames of equal lines give the same
beats in the same cycles as before.

Sign-off checks
~~~~~~~~~~~~~~~

The figures below come from the sign-off run signoff-r1 of release 1.0
(commit 5ed25c6, sign-off 1.6d), beside the earlier run on the RTL of commit
e7913bf with ``--only coverage,mutants``:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Check
     - Twelve cases, e7913bf
     - Release 1.0, signoff-r1
     - Required
   * - Lines reached
     - 448 of 448
     - 460 of 460
     - 90%
   * - Branches reached
     - 226 of 227
     - 234 of 235
     - 90%
   * - Mutants caught, all modules
     - 29 of 30
     - 29 of 30
     - 26 of 30
   * - Mutants caught, control logic
     - 20 of 20
     - 20 of 20 (one more proved equivalent)
     - 14 of 20

The branch not reached is the word count held at 511, which only a line of
more than 5,120 pixels takes.
``packet_slots`` catches the index range of a packet's written registers,
the input that an m0 packet arms on and stage 3 coefficients written from
s0. ``gaps_rearm`` catches a stage 1 window tap that changes during a pause
inside a line, a lost +2 digit in a stage 1 multiplier, and an m1 arm
request tied to s1 when the packet came on s0.

Survivor: reset term of stage 0's clock gate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Mutant 12 holds the reset term of stage 0's clock-gate enable at 0, and it
survives in sign-off. It is reachable. At power-up every register holds any
value, and a stage 0 whose decoder terms, busy flag and input valid are all
low at the first reset edge has its gate shut for the whole reset, so its
column, word, row and tail counters keep their power-up values. That is the
case of DR-1 in the Design review. The next frame through the stage then
starts with its counters away from their idle values and is filtered
wrongly.

Sign-off's bench check starts every register at zero, where the block is
already in its reset state, and its mutant runs start every register at one,
where stage 0 is busy and its gate is open on the first reset edge. From
either start no input sequence reaches the failing state, because in
operation a stage with a shut gate always has its counters at their idle
values. The start state could be changed only through Verilator's own
plusargs in ``design.json``, which would also override the all-ones start of
sign-off's gate-level runs, so this is not done, and the mutant stays a
survivor there.

``scripts/reset_from_unknown.sh`` catches it. ``latency`` starts with
``rst_n`` high and a packet that disables stage 0, so stage 0 waits with its
gate shut unless its power-up state keeps it busy. On a copy of ``rtl/``
with the mutant, 10 of the 65 runs fail (random starts 1 and 4 of the whole
block, and 1, 4, 5, 13, 19, 24, 27 and 28 of the filter stages alone), and
the four-state run passes, because an unknown gate enable still clocks the
stage in simulation. The same ten runs fail with the mutant on a copy of the
RTL of release 1.0 (commit 5ed25c6), and all 65 runs pass on that RTL (run
flow-r1, make signoff).

Release 1.7: the set that a frame maps to
-----------------------------------------

The bench of release 1.7 is the patch ``eco/r17/2_bench.patch``, applied
after ``eco/r17/1_rtl.patch`` and the patches of releases 1.4 to 1.6. The
model follows the Commit rules of release 1.7. A target commits its oldest
set only at a start of frame that maps to it, takes a frame under its active
values only where the frame started at or after their arming, and keeps a
set for a held frame only where the set's route, an older set's route or
the active route reaches the stage that holds it (the reach of each stage is
worked out in the cycle before from every route, set and join bit of the
stages, with that cycle's packets). While a stage is the downstream stage of
a pair, the upstream stage neither starts nor commits at a frame that the
downstream stage must drop.

The segment below is the fault's own input, appended to ``phase_switch``
after a reset pulse, with the cycle numbers of the scenario counted from
that reset (the reset occupies segment cycles 0 to 5).

.. list-table::
   :header-rows: 1
   :widths: 18 12 48 22

   * - Case, segment
     - Cycles
     - What it drives and checks
     - Covers
   * - ``phase_switch``, segment ``superseded_set``
     - 12,474 to 13,250
     - Stage 0 on s0 and stage 1 behind it, each with its page 1 packet,
       and m0 straight from s0, all of height 1. s0 frames of one line of
       16 pixels start in segment cycles 99, 195, 291, 387, 483 and 579.
       Packet A (m0 on s1) arms at the s1 frame of cycle 200 while m0
       passes the frame of cycle 195, packet B (m0 on stage 1) ends inside
       the frame of cycle 291 and arms at the frame K of cycle 387, and the
       s1 frame F starts in cycle 392. The check names every m0 frame by
       its pixels and cycles: m0 gives exactly the s0 frames of cycles 99
       and 195 straight, then K and the frames of cycles 483 and 579
       through stages 0 and 1. m0 arms A in cycle 201 and B in cycle 388,
       drops A in cycle 388 and commits B only when K arrives from stage 1.
       The s1 frame of cycle 200 arrives 11 cycles before m0 is idle, under
       the case rule's 20, and that one decision is waived by name.
     - Commit rules (a frame maps to the newest set; keeping a set). R17-1.

On the release 1.6 RTL the segment fails with 16 mismatches, F's beats in
cycles 12,868 to 12,883 (m0 passes F under A, segment cycles 394 to 409);
on the release 1.7 RTL it passes in Verilator and in four states. No other
case changes, and every beat of ``phase_switch`` before cycle 12,474 is
unchanged.

The class ``NewestSet`` in ``tests/test_model.py`` checks the three parts
of the rule in the model: the fault's input at four and at two stages, an
older set kept by a frame on the active route while a frame that maps to the
newer set is dropped (at four and two stages), a frame that started before
the active values were armed and is dropped with no set waiting (built with
an abort, since ordinary commits keep the frames of one source in order), a
set dropped in the cycle in which the newer set arms, and a set kept for a
frame on the active route. All six fail on the release 1.6 model. The class
``KeepStages`` replaces ``LeadingStages``: a target's own active route now
keeps its sets, so ``test_own_active_route_counts`` expects stage 3 among
stage 2's stages where release 1.6 left it out, and
``test_newer_set_route_left_out`` checks that a newer set's route keeps no
older set. The model has 83 tests.

Seven more segments drive the other parts of the rule through the RTL, each
from a reset pulse and with the arming and frame cycles of the model
self-check that it is built from. Their checks name every m0 frame by the
sent frame, the stages and the values it went through, and check its pixels,
its cycles by the latency rule and the set events (arms, commits, drops and
stage starts). A refusal by a pair leaves no event of its own in the model,
so the pair segments check for the missing commit and start.

.. list-table::
   :header-rows: 1
   :widths: 18 12 48 22

   * - Case, segment
     - Cycles
     - What it drives and checks
     - Covers
   * - ``reset_traffic``, segment ``kept_set``
     - 5,907 to 6,341
     - Stage 0 on s0 to m0. A (m0 on s1) arms at an s1 frame while m0
       passes W, X starts on s0, and B (m0 back on stage 0) arms at K,
       which the busy stage 0 drops. A waits for X, which stage 0 holds and
       which is dropped at m0, the s1 frame F that starts after B is armed
       is dropped too, and the next s0 frame commits B. K reaches stage 0
       19 cycles before it is idle, under the case rule's 20, and that one
       decision is waived by name.
     - Commit rules (a frame that maps to a newer set never commits the
       oldest). R17-1, R17-2.
   * - ``packet_rules``, segment ``active_route_keep``
     - 12,484 to 12,858
     - Stage 3 on s0 to m0 and stage 1 on s1. A (m0 on s1) arms while m0
       passes W, X starts on s0, and B (m0 on stage 1) arms at the s1 frame
       E. Stage 3 holds X, which maps to A and reaches m0 only by m0's
       active route, so A is kept until X has left stage 3. X is dropped
       at m0 and E commits B.
     - Commit rules (the active route keeps a set). R17-2.
   * - ``packet_rules``, segment ``older_route_keep``
     - 12,858 to 13,452
     - Stages 0 and 1 chained on s0, stage 3 on s1 and m0 on s1. A (m0 on
       stage 1) arms at the s0 frame Wa, B (m0 on stage 3) at an s1 frame
       and C (m0 on stage 3) at another while stage 0 holds the s0 frame X.
       A's route keeps B for X, X is dropped at m0 after Wa commits A, and
       the next s1 frame commits C.
     - Commit rules (an older set's route keeps a set). R17-2.
   * - ``gaps_rearm``, segment ``older_frame``
     - 4,750 to 5,105
     - Stage 0 on s1 with stage 1 behind it, stage 2 on s0 and m0 on s0.
       S (m0 on stage 2) arms at an s0 frame Y four cycles after the s1
       frame Z, Y overtakes Z and commits S, and an abort moves stage 2 to
       stage 1, armed at once, so that stage 2 takes Z. Z reaches m0 from
       its active source with no set waiting and is dropped, since it
       started before S was armed.
     - Commit rules (the ages of the active values), Outputs. R17-2.
   * - ``gaps_rearm``, segment ``stage_older_frame``
     - 5,105 to 5,511
     - As ``older_frame``, with stage 3 (on s0, m0 behind it) moved to
       stage 2 by S: Z reaches stage 3 from its active source with no set
       waiting and is dropped there.
     - Commit rules (the ages of the active values) at a stage. R17-2.
   * - ``join_split``, segment ``pair_refusal``
     - 8,453 to 9,402
     - Stage 0 on s0 ahead of the pair of stages 1 and 2 to m0. A (stage
       2) arms at X, which stage 0 holds for its 60 pixels, and P (stage 1
       on s1 with new taps) and B (stage 2) arm at an s1 frame that the
       busy pair drops. The s1 frame F reaches stage 1 while stage 0 still
       holds X. F maps to B, so the pair refuses it (stage 1 neither
       commits P nor starts F), X leaves the pair on A, and the next s1
       frame leaves it on P and B.
     - Stitching (the downstream stage's refusal of a frame that maps to a
       newer set). R17-3.
   * - ``join_split``, segment ``pair_older_frame``
     - 9,402 to 10,149
     - Stage 0 on s1 and the pair of stages 1 (on s0) and 2 to m0. S
       (stage 2) arms at Y, four cycles after the s1 frame Z, and commits
       as stage 1 starts Y. An abort moves stage 1 to stage 0, armed at
       once, so that Z reaches the pair's source. The pair refuses Z, which
       started before S was armed, and the next s1 frame leaves the pair on
       S.
     - Stitching (the downstream stage's refusal of a frame older than its
       active values). R17-3.

Copies of the RTL with one fault each show what these segments reach (in
Verilator and in four states, the host cases only). With the active values'
freshness ignored at stages and outputs, ``older_frame`` fails in cycle
5,086, ``stage_older_frame`` in cycle 5,499 and ``pair_older_frame`` in
cycle 10,014. With a set kept only for frames on its own route,
``kept_set`` fails in cycle 6,207 and ``active_route_keep`` in cycle
12,784, and without the older sets' routes ``older_route_keep`` fails in
cycle 13,256. With the pair's refusal forced off, ``pair_refusal`` fails in
cycle 8,893, where F leaves the pair on P with stage 2's old offset, and
without its term for frames older than the active values
``pair_older_frame`` fails in cycle 10,014. The model has 92 tests: besides
``NewestSet``, the self-checks of an older set's route, of a stage that
drops a frame older than its active values and of the two pair refusals,
and one that runs the pair refusal's input on a model that never refuses and
sees F leave the pair on mixed values, and the class ``SetsAtOnce`` for the
two segments below. Each fails on a copy of the model without the part of
the rule that it checks.

Two segments target the mutants that the sign-off command's mutant check
left alive in the CI run on commit 001bf96 (26 of 30 caught). Each fault
sits on one slot: stage 3's fourth set kept by every frame held at stage 2
that is new for it, not only by the frames that map to it (survivor 1), and
stage 1's third set never counted as the newest (survivor 29). No earlier
case puts a stage-3 set in its fourth slot or a stage-1 set in its third,
since sets take the first free slot.

.. list-table::
   :header-rows: 1
   :widths: 18 12 48 22

   * - Case, segment
     - Cycles
     - What it drives and checks
     - Covers
   * - ``enable_abort``, segment ``fourth_set_dropped``
     - 7,765 to 10,212
     - A chain from s0 through stages 0, 2 and 3 to m0. Stage 3 arms three
       sets and then a fourth, A, while the first three still wait. Stage 2
       later moves to s0 and a newer set B arms at the frame Y. Y, held at
       stage 2, maps to B, so A is dropped, and Y leaves m0 on B.
     - Commit rules (a frame keeps only the set that it maps to). R17-1.
   * - ``reset_traffic``, segment ``third_set_waits``
     - 6,341 to 7,518
     - A chain from s0 through stages 0 and 1 to m0. Stage 1 arms three
       sets; the third lands in slot 2 and waits as the newest set with no
       frame ahead of it, and the next frame commits it.
     - Commit rules (the newest set is kept while no set arms).

With either fault put into a copy of the RTL alone, its segment fails
(``fourth_set_dropped`` in cycle 9,809, where Y on B is missing, and
``third_set_waits`` in cycle 7,319, where the frame passes stage 1 on the
first set). Every case passes on the release 1.7 RTL in Verilator and in
four states, and no case file changes before its new segments.
