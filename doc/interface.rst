Stencil filter array interface
==============================

The stencil filter array (``stencil_array``) filters two AXI4-Stream pixel
inputs with ``NUM_STAGES`` 5x5 filter stages and returns two filtered
streams. Everything seen at the ports is synchronous to ``core_clk``. This
document specifies the ports, the beat and packet formats, the registers and
every rule that decides which beat goes where, fully enough to verify the
block from. Cycle numbers count rising edges of ``core_clk``. A beat that is
"presented in cycle n" is on the input pins before edge n and is sampled by
edge n. An output beat "in cycle n" is on the output pins after edge n-1 and
is sampled by the consumer at edge n.

Ports
-----

===================  ====  =====  ======  ==================================================
Port                 Dir   Width  Edge    Description
===================  ====  =====  ======  ==================================================
core_clk             in    1      south   clock, 680 ps
rst_n                in    1      south   synchronous reset, active low
s0_axis_tdata        in    16     west    pixel in bits 11:0, or a configuration word
s0_axis_tuser        in    2      west    bit 0 start of frame, bit 1 configuration beat
s0_axis_tlast        in    1      west    end of line, or end of packet
s0_axis_tvalid       in    1      west    beat valid
s1_axis_*            in           west    as s0
m0_axis_tdata        out   16     east    filtered pixel in bits 11:0, bits 15:12 zero
m0_axis_tuser        out   2      east    bit 0 start of frame, bit 1 always zero
m0_axis_tlast        out   1      east    end of line
m0_axis_tvalid       out   1      east    beat valid
m1_axis_*            out          east    as m0
scan_en              in    1      south   scan shift enable, 0 in functional operation
scan_in              in    12     south   scan chain inputs
scan_out             out   12     south   scan chain outputs
===================  ====  =====  ======  ==================================================

There is no TREADY. Every output beat is sampled by the consumer in the cycle
it is presented. Bits 15:12 of a pixel beat's TDATA are ignored.

Beats
-----

Every beat with TVALID high is one of the following, decided by TUSER.

=========  ====================  ======================================================
TUSER      Beat                  Meaning
=========  ====================  ======================================================
00         pixel                 pixel in TDATA[11:0], TLAST marks the end of a line
01         start-of-frame pixel  the first pixel of a frame (row 0, column 0)
11         configuration header  opens a packet, TLAST set if the packet has no data
10         configuration data    one register value, TLAST on the last beat of a packet
=========  ====================  ======================================================

Configuration beats are consumed by the configuration decoder and never reach
a stage or an output.

Reset
-----

``rst_n`` is registered once beside its pin and once more in each branch of
the reset tree, so it acts two cycles after it is sampled. If ``rst_n`` is
first sampled low at edge a, and first sampled high again at edge n, the
logic is in reset from edge a+2 through edge n+1:

- Input beats presented in cycles a+2 to n+1 are dropped. The first beat
  accepted after reset is the one presented in cycle n+2.
- Beats presented in cycles a and a+1 enter the block and are cut by the
  reset like every other beat in flight.
- Output beats may still appear in cycles a+1 and a+2. From cycle a+3 every
  output has TVALID low until a beat accepted after reset has passed a
  configured stage or output.

The reset returns every stage and output to its reset state: disabled, idle,
not armed, no packet open, every shadow and active register zero. A reset
therefore cuts every frame and packet in flight. The datapath registers are
not reset. They are only read when qualified by a valid bit, so their
content never reaches a port.

Frames and lines
----------------

A frame is a start-of-frame pixel followed by pixel beats. Lines end with
TLAST. A stage learns each line's length from TLAST and its frame height
from its ``height`` register. The block's limits and timing rules are:

=====================  ===============================================================
Item                   Rule
=====================  ===============================================================
line length L          1 to 2,560 pixels
frame height H         1 to 4,095 rows (``height`` register; 0 is taken as 1)
horizontal blanking    at least 8 cycles with no pixel beat between a TLAST and the next
                       line's first pixel, on the stream a stage or output receives
vertical blanking      at least F x (L + 8) + 32 idle cycles between the last TLAST of a
                       frame and the next start of frame, where F is 2 for a single stage
                       and 4 for a stitched pair
gaps inside a line     allowed (TVALID low between two pixels of one line)
=====================  ===============================================================

Every line of a frame should have the same length. Where lengths differ, the
output frame has the input's lines and TLAST positions. Output row r ends at
the last column of its own line r, and its window replicates that column at
the right border in every window row, also where a neighbouring line is
longer. The pixels whose window reaches past a shorter neighbouring line are
undefined. This holds while no output line is more than 6 pixels longer than
its completing line, the line that completes its window (line r + 2, or
r + 4 for a pair). A longer output line is cut short without TLAST, and the
rest of the frame is undefined.

Violations have these outcomes:

- A pixel beat presented less than 9 cycles after the last TLAST that a
  stage took (inside the minimum horizontal blanking) is dropped by that
  stage. The rule does not apply to a start of frame that reaches an idle
  stage.
- Pixels in column 2,560 and beyond of a line are processed, but their
  line-buffer rows are not stored. Output pixels whose window reaches such a
  column are undefined, and no other pixel is affected. Every other rule of
  this section and the latency rule hold, and the next frame is unaffected.
- A stage counts a line of more than 65,536 pixels as 65,536 pixels wherever
  it uses a line's length. The output row of such a line has 65,536 pixels,
  the last with TLAST, and the further input pixels of the line give no
  output. A flush row after such a line has 65,536 pixels. The rule for
  uneven lines above applies with these counted lengths.
- A start-of-frame pixel that arrives while a stage is still receiving the
  rows of its frame is taken as an ordinary pixel of that frame. One that
  arrives after the stage has received its H rows, while it is still busy
  (see `Commit rules`_), is dropped, as is every other beat until the stage
  is idle.

Filter
------

Each stage filters one frame at a time. With ``P(r, c)`` the input pixel and
coordinates clamped to the frame (rows 0 to H-1, columns 0 to L-1), a single
stage with coefficients ``K[0..24]`` computes for every input pixel

.. code-block:: text

   sum(r, c) = SUM over y = 0..4, x = 0..4 of K[5y + x] * P(r + y - 2, c + x - 2)

``K[5y + x]`` is the coefficient for row offset y-2 and column offset x-2, so
``K[0]`` is the top left tap and ``K[24]`` the bottom right.

A stitched pair of an upstream stage U and its downstream stage D (the next
higher index) computes a 9x5 window

.. code-block:: text

   sum(r, c) = SUM over y = 0..3, x = 0..4 of D[5y + x] * P(r + y - 4, c + x - 2)
             + SUM over y = 0..4, x = 0..4 of U[5y + x] * P(r + y,     c + x - 2)

so D's first 20 coefficients are rows -4 to -1, U's 25 coefficients are rows
0 to +4, and D's last five coefficients (``D[20..24]``) are not used.

Post-processing takes the sum (signed, 26 bits wide, which holds every value
a pair can produce), the shift s (0 to 15) and the signed offset o (-4,096 to
4,095):

.. code-block:: text

   rounded = (sum + (s > 0 ? 2^(s-1) : 0)) >> s      arithmetic shift, round half up
   pixel   = clamp(rounded + o, 0, 4095)

For a pair, s and o are D's.

Release 1.1 adds a magnitude mode m to each stage (see `Register page 1`_).
With m = 0 a stage computes exactly the function above. With m = 1 it takes
the magnitude of the sum, rounded half up, so that sums of equal size and
opposite sign give the same pixel:

.. code-block:: text

   magnitude = (|sum| + (s > 0 ? 2^(s-1) : 0)) >> s
   pixel     = clamp(magnitude + o, 0, 4095)

For a pair, m is D's, like s and o. A gradient kernel then yields both edge
polarities in one pass. Examples at o = 0: at s = 1 the sums +3 and -3 both
give 2, at s = 2 the sums +6 and -6 both give 2, and the most negative pair
sum, -23,587,200, gives 4095 at s = 0.

An output frame has the same number of rows and the same line lengths as the
input frame. Its first pixel carries start of frame and each line's last
pixel carries TLAST. A stage has no output while it is the upstream stage of
a pair.

Latency and throughput
----------------------

Each stage accepts one pixel per cycle and emits one output pixel per input
pixel. The latency is fixed. It is counted from the cycle in which the input
beat of pixel (r + 2, c) is presented at an input port to the cycle in which
output pixel (r, c) is presented at an output port, through one stage and two
network hops, with back-to-back pixels:

=========================  ===========  =====
Route                      Latency      Limit
=========================  ===========  =====
single stage               12 cycles    13
stitched pair (r + 4, c)   14 cycles    16
=========================  ===========  =====

In general an output pixel (r, c) of a single stage is presented 10 cycles
after the beat of pixel (r + 2, min(c + 2, L - 1)), plus ``c + 2 - (L - 1)``
cycles when c + 2 is past the last column of line r + 2, where L is the
length of line r + 2. Where lines r and r + 2 have the same length, the last
two output pixels of row r thus follow the TLAST beat of line r + 2 by 11
and 12 cycles. For a pair every figure grows by 2 and the row is r + 4.
Every hop costs one cycle, so a second stage in a chain adds 8 cycles of its
own and one hop, 10 in all (22 through two chained stages), and an input
routed straight to an output takes 2 cycles.

After the last line of a frame, a stage produces the rows that are still
owed (two for a single stage, four for the upstream stage of a pair) from its
line buffers. These flush rows behave exactly as if input rows had arrived at
the stage's source register with the last line's length, back-to-back pixels
and exactly 8 idle cycles after each previous TLAST. The first flush row
starts 8 idle cycles after the frame's last TLAST.

Configuration packets
---------------------

A packet is a header beat followed by zero or more data beats, the last beat
carrying TLAST. It can arrive on either input.

Header (TUSER = 11):

=======  ========  ==================================================================
Bits     Field     Meaning
=======  ========  ==================================================================
15:12    target    0 to NUM_STAGES-1: that stage, 8: output m0, 9: output m1, other: none
11       abort     1: end the target's frame at once and arm it immediately
10       page      register page, 0 for the registers below (release 1.1; reserved and
                   written as zero in release 1.0)
9:5      -         reserved, written as zero, ignored
4:0      index     register index in the page, written by the first data beat
=======  ========  ==================================================================

Each data beat (TUSER = 10) writes the next register, starting with
``index``. The value is taken from the low bits of TDATA as wide as the
register. Data beats past the target's last register are ignored. A packet
for no target writes nothing and arms nothing.

Stage registers:

=====  ============  =====  =========================================================
Index  Register      Bits   Description
=====  ============  =====  =========================================================
0-24   coefficient   7:0    K[index], signed
25     shift         3:0    right shift s
26     offset        12:0   signed offset o
27     height        11:0   frame height H (0 is taken as 1)
28     route         4:0    bits 2:0 source select, bit 3 join, bit 4 enable
=====  ============  =====  =========================================================

Output registers (m0, m1):

=====  ============  =====  =========================================================
Index  Register      Bits   Description
=====  ============  =====  =========================================================
0      route         3:0    bits 2:0 source select, bit 3 enable
1      height        11:0   frame height in rows (0 is taken as 1)
=====  ============  =====  =========================================================

Source select codes are the same for stages and outputs:

========================  ======================================
Code                      Source
========================  ======================================
0                         input s0
1                         input s1
2 to NUM_STAGES+1         output of stage (code - 2)
other                     none: the sink never receives a beat
========================  ======================================

All registers are write-only. After reset every register is zero, so every
stage and output is disabled and selects input s0.

Register page 1
~~~~~~~~~~~~~~~

Release 1.1 adds a second register page, which a header with bit 10 set
selects. Stages have one register there. Outputs have none.

=====  ============  =====  =========================================================
Index  Register      Bits   Description
=====  ============  =====  =========================================================
0      magnitude     0      m, 1 selects magnitude mode
=====  ============  =====  =========================================================

A page 1 packet follows every rule of this section and of the commit rules
like any other packet, with these differences:

- It writes no page 0 register, whatever its index and data beats.
- Its data beats write page 1 from its index on. Beats past index 0, and a
  packet for an output, write nothing.
- It arms its target like any other packet. m is a shadow register, and its
  active value is loaded at the stage's commit with every other register,
  never at an abort, which only arms.

Release 1.0 software writes bit 10 as zero, so every packet that is legal
under release 1.0 has exactly its release 1.0 effect in release 1.1. Note that
the magnitude mode is not reachable through bits above a register's width or
through indexes past register 28: those stay ignored, as in release 1.0.

Packet collection
-----------------

Each input collects a packet in its own staging register and writes the
target's shadow registers in the cycle in which the packet's last beat (the
beat with TLAST) is in the input's port register, one cycle after it was
presented at the pins. "The cycle of a beat" below always means that
cycle. Only the registers that the packet names are written. The rules
that decide which beats form a packet are:

- A header opens a packet. A header that arrives while a packet is open
  discards the open packet and opens a new one.
- A data beat that arrives while no packet is open is ignored.
- A pixel beat (TUSER bit 1 clear) that arrives while a packet is open
  discards the packet. The pixel itself is processed as usual.
- A reset discards every open packet.

A discarded packet writes nothing and arms nothing.

When both inputs finish a packet for the same target in the same cycle, both
are written. Where both name the same register, the value from s1 is kept.

Commit rules
------------

Every stage and output has shadow registers, which packets write, and active
registers, which the datapath uses. Loaded values take effect at the next
start of frame: packets that finish inside frame N of the input that a
target's frames come from change the target with frame N+1, and every target
of a chain changes on the same frame. Frames up to N leave the chain wholly
under the old values and frames from N+1 on wholly under the new ones.

To do this, each input counts its starts of frame, and every frame carries
its age (the starts that its input has had since its own, counted up to 15)
through the stages to its start of frame at a stage output. Each target keeps
its new values as pending sets until the frame that they belong to reaches
it. A pending set is a copy of all of the target's shadow registers, taken
when the set is armed, with the age of its arming on each input (the starts
that the input has had since, also counted up to 15). A target keeps its
sets in the order in which it armed them. The source select of a set's route
register is the set's source.

A frame is new for a set when it started on its input in the cycle in which
the set was armed or later. A frame whose age and the set's age on its input
have both reached 15 is new for the set. A frame maps to the newest pending
set that it is new for. The frames that reach a target from its source are
new for its oldest set from frame N+1 on. The active values keep the ages of
the set that they were committed from, and a frame is new for them in the
same way. Values committed while the target is armed at once, and the values
after a reset, count as armed before every frame.

Except while a target is armed at once (see Arming below), every frame that
reaches it is therefore taken under the newest values armed at or before the
frame's own start, or dropped there where the route of those values does not
bring it:

- A target commits its oldest pending set only at a start of frame that maps
  to it, that is, one that is new for the set and for no newer pending set.
- A start of frame from the active source starts a frame (for an output,
  passes) under the active values only where the frame is new for no
  pending set and new for the active values.
- Any other start of frame is dropped at that target.

Frames on their way and the number of sets:

- A stage holds a frame's start from the cycle in which the start-of-frame
  beat is in the stage's input register until the cycle in which the stage's
  output presents that start of frame. A single stage holds the frames that
  it starts. For a stitched pair, the downstream stage holds the pair's
  frame and the upstream stage holds none. An abort of the stage ends the
  hold after the abort cycle.
- A route of a target reaches the stage that its source select names, for a
  stage k of 1 or more also stage k-1 where the route has the join bit set,
  and, in turn, every stage that feeds one of these through its active
  route, its shadow route, a pending set or a join bit. The stages that feed
  each stage are found in the cycle before, from its routes and sets and
  from the routes that its packets write.
- A frame held by a stage keeps the set that it maps to where the route of
  that set, of an older pending set or the target's active route reaches the
  stage. These are the routes that could bring the frame under older values
  if the set were gone. A target never keeps a set for a frame that it holds
  itself.
- At the end of every cycle, a target drops each pending set that no held
  frame keeps, unless it is the newest set and the target arms no set in
  that cycle. A set that no frame can still use thus holds no slot. A frame
  that reaches a target after frames of its chain were lost ahead of it (at
  a busy or disabled stage, say) finds the set that it maps to as the oldest
  one, unless a frame that started before it is still on its way to the
  target.
- A stage holds at most one frame's start. A stage target, with at most
  NUM_STAGES - 1 other stages, therefore keeps at most NUM_STAGES - 1 sets
  for frames on their way and one for the frames to come, and an output,
  with at most NUM_STAGES stages ahead, one more. A stage holds up to
  NUM_STAGES pending sets and an output up to NUM_STAGES + 1 (four and five
  for four stages), so every arming finds a slot that is free or that is
  dropped in the same cycle, for NUM_STAGES from 2 to 5.

Arming:

- A packet without abort sets the target's arm request. While the arm
  request is set, the target arms a set in the cycle in which a start-of-frame pixel beat from its arm input (below)
  is in that input's port register. The set holds the shadow registers as
  they were before that cycle. The arm request is then cleared, unless a
  packet for the target finishes in the same cycle, which sets it again.
  A packet that finishes after its target has armed a set therefore waits
  for the next start of frame of the arm input, and never changes a set
  that is already armed.
- A target that has no arm input is armed at once, in the first cycle in
  which its arm request is set, and drops its pending sets. With sets
  waiting, the drop and the arming take effect in the next cycle (the oldest
  set can still commit in that cycle). It then commits
  at the first start of frame that its source presents, with its shadow
  registers as they are before the commit cycle. Packets that finish while
  it is armed this way join that commit. A packet that finishes in the
  commit cycle arms it at once again.
- A packet with abort, in the cycle of its last beat, ends the target's
  current frame at once, drops its pending sets and arms the target at once
  in the same way. A start-of-frame beat that the target would take in the
  abort cycle is dropped, and the target is left armed. For a stage, every
  valid beat inside the stage is dropped, its counters return to their idle
  values, and no further output beat of that frame appears. A beat that is
  already in the stage output register in the abort cycle still leaves. If
  the stage is part of a stitched pair by the join bits at the start of the
  abort cycle, both stages of the pair are ended. An abort of the upstream
  stage in the cycle of a split thus ends the downstream stage's new frame
  as well, and an abort of a stage in the cycle in which it joins leaves the
  new pair's frame running and only arms the stage. For an output, the
  current frame ends and the row count is cleared. A beat that is already in
  the output register still appears.
- A target commits its oldest pending set at a start of frame that maps to
  it, and the commit drops that set. In a cycle in which the target arms a
  set, every start of frame at an input is new for that set and maps to it,
  so no older set commits at it.
  The target then commits the arming set where its source is an input that
  presents a start of frame in that cycle, or, for stage k of 1 or more,
  where stage k-1 starts a frame from an input (by the rules for joining and
  splitting below), and that commit drops every other set. A start of frame
  at an input that is not the arming set's source is dropped in that cycle.
  With no set waiting, a target commits the set that it arms in the same
  cycle by the same rules. In the rules for stages, stitching and outputs
  below, the set that waits is the one that may commit in the cycle: the
  arming set where a start of frame at an input belongs to it as just
  stated, else the oldest pending set.

The arm input is the input that the target's frames come from. It is found
in every cycle from the registers as they are at the start of the cycle:

1. Start at the source of the target's shadow route. For a stage k of 1 or
   more that is the downstream stage of a pair (see Stitching below), or
   that has the join bit set in its shadow route, start at the output of
   stage k-1 instead, since such a stage splits or joins at a frame start
   of stage k-1.
2. Where this is input s0 or s1, that input is the arm input.
3. The output of stage j leads to the output of stage j-1 if j is 1 or more
   and the join bit of stage j's shadow route is set, and otherwise to the
   source of stage j's shadow route. Continue at step 2.
4. A code with no source, or a path that reaches the output of one stage
   twice, leads to no input, and the target has no arm input. The input
   that carried a packet plays no part in arming.

For example, in a chain from s0 through stages 0 and 1 to m0, packets for
all three targets that finish inside frame N of s0, on either input, arm all
three at the start of frame N+1 of s0. Stage 0 commits on that beat, stage
1 when stage 0 presents frame N+1's start, rows later, and m0 when stage 1
presents it. Frame N still passes stage 1 and m0 under their old values
after the packets have armed them, however few rows the frames have.

Busy and idle:

- A stage is busy from the cycle it accepts a start of frame until its
  frame's last output beat has left the stage. In exact terms, a start of
  frame presented to the stage from its source register in cycle n is
  accepted only if the stage's output register held no beat of the old frame
  in cycle n and the stage has finished its rows and flush rows. For a
  stitched pair, the upstream stage is busy while either stage of the pair
  is.
- An output is busy from the cycle it passes a start of frame until it has
  passed H TLAST beats (its own height register), and idle otherwise.

Frame start and commit for a stage that is not joined (join bit clear in its
active route, or stage 0):

- Enabled and idle, with no set waiting: a start-of-frame pixel from the
  active source of a frame that is new for the active values starts a frame.
  The beat is row 0, column 0.
- With a set waiting whose join bit is clear: a start-of-frame pixel from
  the active source of a frame that is not new for the set still starts a
  frame under the active values, as above. The stage commits the set in the
  first cycle in which it is idle and the set's source presents the start of
  frame of a frame that maps to it. In that cycle the stage's source
  select and valid qualification come from the set, so the start-of-frame
  beat is taken as row 0 of the new frame if the set's enable is set. A
  commit with the enable clear leaves the stage disabled and idle. A start
  of frame that is new for the set but comes from another source is
  dropped, and so is one from the active source in a cycle in which the
  set's source, where it is another, presents a start of frame, and one
  that is new for a newer set.
- Armed at once (after an abort, or without an arm input): no frame under
  the old values starts any more. The stage commits in the first cycle in
  which it is idle and the source of its shadow route presents a
  start-of-frame pixel.
- A stage that selects its own output, or a code with no source, never sees
  a start of frame. It stays idle, and, if armed, it stays armed until a new
  packet names another source.

Stitching:

- Stage k (k at least 1) is the downstream stage of the pair (k-1, k) when
  the join bit of its active route is set and that of stage k-1 is clear.
  Stage k-1 is then its upstream stage. Stage 0 is never joined. Its join
  bit, pending or active, is ignored and does not make stage 1's join bit
  ignored.
- Where the join bits of stages k-1 and k (k at least 2) are both set, the
  join bit of stage k is ignored, so no stage is ever upstream and
  downstream at once. A stage whose join bit is ignored is idle. With a set
  waiting whose join bit is clear, it commits by the rule for a stage that
  is not joined. The join bits at the start of a cycle decide
  which stages form pairs and which join bits are ignored in that cycle.
- The downstream stage takes its rows from the upstream stage only. Its
  source select, height and enable are not used while it is joined. The
  upstream stage's height and source are the pair's. The upstream stage must
  be enabled for the pair to run.
- Joining, or changing the values of a joined stage: stage k with a set
  waiting whose join bit is set commits in the first cycle in which stage
  k-1 starts a frame that maps to the set, as a single or upstream
  stage, while stage k is idle. The pair's frame then starts with both
  stages on their new values. Such a stage commits only by this rule, never
  at a start of frame of its own source, and starts no frame of its own
  while it waits. While stage k-1 is itself a downstream stage, stage k
  stays armed and idle. A frame of stage k-1 that is not new for the set
  starts under the active roles and values.
- While stage k is the downstream stage of a pair, the pair's frames are
  judged by stage k's sets and active values as well. A frame that the
  upstream stage would start (or commit at) and that is new for stage k's
  oldest set but maps to a newer one, or that started before stage k's
  active values were armed, is dropped by both stages, because the upstream
  stage neither starts nor commits at it. This does not apply while stage k is
  armed at once, or to a start at an input in a cycle in which stage k arms
  a set.
- Splitting: a joined stage with a set waiting whose join bit is clear
  clears its active join bit (and nothing else) in the first cycle in which
  the upstream stage starts a frame that maps to the set while the joined
  stage is idle. It then commits by the rule for a stage that is not
  joined, at the first start of frame of the set's source. That can be the
  same beat when that source presents a start of frame in that cycle.
- A stage's role for a frame (single, upstream or downstream) is fixed when
  the frame starts.

Outputs:

- Enabled and idle, with no set waiting: a start-of-frame pixel from the
  active source of a frame that is new for the active values starts a frame,
  and the output passes that beat and every later beat of the source until
  it has passed H TLAST beats. Beats that arrive while the output is idle
  are dropped.
- With a set waiting: a frame from the active source that is not new for the
  set still passes under the active values, as above. After the current
  frame has ended, the output commits in the first cycle in which the set's
  source presents the start of frame of a frame that maps to the set, and
  passes that beat if the set's enable is set. Starts of frame are dropped
  as for a stage.
- Armed at once: after the current frame has ended, the output commits in
  the first cycle in which the source of its shadow route presents a
  start-of-frame pixel, and passes that beat if the shadow enable is set.

Contention outcomes
-------------------

=================================================  ============================================================
Case                                               Outcome
=================================================  ============================================================
Both inputs finish a packet for one target         Both written, s1's value kept where both name a register
in one cycle
Packets for one target arrive on different         The target arms at the start of frame of its arm input,
inputs                                             whatever input carried them
A packet finishes in a commit cycle                The commit takes the set as it was armed. The packet's
                                                   values are written and arm a new set at the next start of
                                                   frame of the arm input (a target armed at once is armed
                                                   again from the next cycle)
A packet finishes after its target armed a set     The values go to a new set, armed at the next start of
                                                   frame of the arm input, and commit one frame later
Frames are lost ahead of a target with sets        The sets that no frame on its way can use are dropped, and
waiting                                            the next frame that arrives takes the newest set armed at
                                                   or before its own start
A frame that started after a newer set was armed   Dropped there, never taken under the older set or the
reaches a target at its oldest set's source        active values
Frames reach a target out of the order of their    Each is taken under the newest values armed at or before
starts                                             its start, or dropped. While an older set waits for a frame
                                                   still on its way, a frame that maps to a newer set is
                                                   dropped
An abort finishes in a cycle in which its target   The start-of-frame beat is dropped, and the target is left
would take a start of frame                        armed at once
A stage is configured as upstream and downstream   Impossible: the lower pair wins and the stage above it is
(join bits of stages k and k+1 both set, k >= 1)   idle
A stage is fed by its own output                   It never sees a start of frame and stays idle
A start of frame reaches a busy stage              Dropped, with no effect on the current frame
Two sinks select one source                        Both receive every beat (broadcast)
A frame of fewer than 5 rows (9 for a pair)        Edge rows are replicated as for any frame, H output rows
=================================================  ============================================================

Scan
----

In functional operation ``scan_en`` must be 0. With ``scan_en`` at 1 every
flip-flop shifts on its chain from ``scan_in[i]`` to ``scan_out[i]`` and every
clock gate is open. The chains are balanced within one flop. The chain
order is written by the flow and used by the scan shift simulation.
