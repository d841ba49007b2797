diff --git a/rtl/config_decoder.sv b/rtl/config_decoder.sv
index 0d1c01b..fb45b25 100644
--- a/rtl/config_decoder.sv
+++ b/rtl/config_decoder.sv
@@ -188,6 +188,7 @@ module config_decoder #(
   logic [NUM_STAGES-2:0] start_basic;
   logic [NUM_STAGES-2:0] start_full;
   logic [NUM_STAGES-1:0] abort_hit;
+  logic [NUM_STAGES-1:0][NUM_STAGES+1:0] pair_refuse;
 
   assign join_q[0] = 1'b0;
   assign downstream[0] = 1'b0;
@@ -369,13 +370,13 @@ module config_decoder #(
     end
   endgenerate
 
-  // Leading stages of each target: the stages whose frames can still reach it, through any
-  // route of the stages ahead and the target's own pending routes. Registered from the routes
-  // with the cycle's packets, so that they hold in the next cycle.
+  // Stages that can bring frames to each stage's output: the stage itself and every stage that feeds it through
+  // an active route, a shadow route, a pending set or a join bit. Registered from the routes with the cycle's
+  // packets, so that they hold in the next cycle.
   logic [NUM_STAGES-1:0][SOURCES-1:0]    stage_routes;
-  logic [NUM_STAGES+1:0][SOURCES-1:0]    target_routes;
   logic [NUM_STAGES-1:0][NUM_STAGES-1:0] feeding_step [NUM_STAGES];
-  logic [NUM_STAGES+1:0][NUM_STAGES-1:0] leading_q;
+  logic [NUM_STAGES-1:0][NUM_STAGES-1:0] reach_q;
+  logic [SOURCES-1:0][NUM_STAGES-1:0]    source_reach;
 
   always_comb begin
     for (int stage = 0; stage < NUM_STAGES; stage++) begin
@@ -394,21 +395,24 @@ module config_decoder #(
   end
 
   always_ff @(posedge clk) begin
-    for (int target = 0; target < NUM_STAGES + 2; target++) begin
-      logic [NUM_STAGES-1:0] leading;
-      leading = target_routes[target][SOURCES-1:2];
-      for (int stage = 0; stage < NUM_STAGES; stage++) begin
-        if (target_routes[target][2 + stage]) begin
-          leading = leading | feeding_step[NUM_STAGES-1][stage];
-        end
-      end
-      if (target < NUM_STAGES) begin
-        leading[target] = 1'b0;
-      end
-      leading_q[target] <= rst ? '0 : leading;
+    for (int stage = 0; stage < NUM_STAGES; stage++) begin
+      reach_q[stage] <= rst ? '0 : feeding_step[NUM_STAGES-1][stage] | (NUM_STAGES'(1) << stage);
     end
   end
 
+  assign source_reach[1:0] = '0;
+  assign source_reach[SOURCES-1:2] = reach_q;
+
+  function automatic logic [NUM_STAGES-1:0] select_reach(input logic [SOURCES-1:0] select,
+                                                         input logic [SOURCES-1:0][NUM_STAGES-1:0] reach);
+    select_reach = '0;
+    for (int source = 0; source < SOURCES; source++) begin
+      if (select[source]) begin
+        select_reach = select_reach | reach[source];
+      end
+    end
+  endfunction
+
   // Stages
   localparam int STAGE_SETS = NUM_STAGES;
   localparam int STAGE_BITS = 200 + 4 + 13 + 12 + 1 + SOURCES + 2;
@@ -456,6 +460,13 @@ module config_decoder #(
       logic [SOURCES-1:0]    head_select;
       logic                  head_join;
       logic [SOURCES-1:0]    head_new;
+      logic [SOURCES-1:0]    head_maps;
+      logic                  newer_queued;
+      logic [1:0][AGE_BITS-1:0] newer_age;
+      logic [NUM_STAGES-1:0] active_reach;
+      logic [NUM_STAGES-1:0] join_reach;
+      logic [1:0][AGE_BITS-1:0] active_age_q;
+      logic [SOURCES-1:0]    active_fresh;
       logic                  head_input;
       logic                  queued;
       logic                  armed;
@@ -551,10 +562,12 @@ module config_decoder #(
 
       // Pending sets in arming order
       pending_sets #(
-        .SETS     (STAGE_SETS),
-        .WIDTH    (STAGE_BITS),
-        .HELD     (NUM_STAGES),
-        .AGE_BITS (AGE_BITS)
+        .SETS        (STAGE_SETS),
+        .WIDTH       (STAGE_BITS),
+        .HELD        (NUM_STAGES),
+        .AGE_BITS    (AGE_BITS),
+        .SOURCES     (SOURCES),
+        .SELECT_BASE (HEAD_SELECT)
       ) u_sets (
         .clk           (clk),
         .rst           (rst),
@@ -567,13 +580,19 @@ module config_decoder #(
         .commit_single (commit_single),
         .join_written  (join_written),
         .single_written (single_written),
-        .held          (held & leading_q[k]),
+        .held          (held & ~(NUM_STAGES'(1) << k)),
         .held_input    (held_input),
         .held_age      (held_age),
+        .source_reach  (source_reach),
+        .join_reach    (join_reach),
+        .active_reach  (active_reach),
         .queued        (queued),
         .head_values   (head_values),
         .head_age      (head_age),
+        .newer_queued  (newer_queued),
+        .newer_age     (newer_age),
         .load_values   (load_values),
+        .load_age      (load_age),
         .waiting_values (waiting_values)
       );
 
@@ -583,14 +602,16 @@ module config_decoder #(
       assign armed = live | queued | arm_set;
 
       // A frame is new for the oldest set when it started on its input at or after the set was
-      // armed. In a cycle in which a set arms, an input's start belongs to that set.
+      // armed, and maps to it when it is new for no newer set. In a cycle in which a set arms, an
+      // input's start belongs to that set.
       always_comb begin
         for (int source = 0; source < SOURCES; source++) begin
           head_new[source] = source_age[source] <= head_age[source_input[source]];
+          head_maps[source] = head_new[source] & ~(newer_queued & (source_age[source] <= newer_age[source_input[source]]));
         end
       end
 
-      assign start_head = |(source_start & head_select & head_new) & ~(arm_set & head_input);
+      assign start_head = |(source_start & head_select & head_maps) & ~(arm_set & head_input);
       assign start_now = |(source_start[1:0] & shadow_select_q[1:0]);
       assign start_any = |(source_start & shadow_select_q);
       assign now_arming = arm_set & start_now;
@@ -603,7 +624,19 @@ module config_decoder #(
       assign next_select = next_values[2 +: SOURCES];
       assign next_enable = next_values[1];
       assign next_join = next_values[0];
-      assign pending_start = live ? start_any : use_shadow ? start_now : start_head;
+
+      // Commit at a start that the stage above, as the pair's downstream stage, does not refuse
+      logic [SOURCES-1:0] refuse_above;
+
+      if (k < NUM_STAGES - 1) begin : gen_refuse
+        assign refuse_above = pair_refuse[k+1];
+      end else begin : gen_no_refuse
+        assign refuse_above = '0;
+      end
+
+      assign pending_start = live ? |(source_start & shadow_select_q & ~refuse_above) :
+                             use_shadow ? |(source_start[1:0] & shadow_select_q[1:0] & ~refuse_above[1:0]) :
+                             |(source_start & head_select & head_maps & ~refuse_above) & ~(arm_set & head_input);
 
       // Stage 0 has no stage below it to join
       if (k == 0) begin : gen_no_join
@@ -612,6 +645,9 @@ module config_decoder #(
         assign split_commit = 1'b0;
         assign commit_join = 1'b0;
         assign join_written = 1'b0;
+        assign join_reach = '0;
+        assign active_reach = select_reach(active_select_q, source_reach);
+        assign pair_refuse[k] = '0;
         assign pending_input = arm_inputs(shadow_select_q, frame_input);
       end else begin : gen_join
         logic shadow_join_q;
@@ -646,8 +682,10 @@ module config_decoder #(
 
         assign shadow_join = shadow_join_q;
         assign join_q[k] = active_join_q;
+        assign join_reach = reach_q[k-1];
+        assign active_reach = select_reach(active_select_q, source_reach) | (active_join_q ? reach_q[k-1] : '0);
 
-        // Split or join when the stage below starts a frame that is new for the set. A frame that
+        // Split or join when the stage below starts a frame that maps to the set. A frame that
         // the stage below starts from an input in an arming cycle belongs to the arming set. A
         // split looks at the frame starts of a stage below that is not itself joined, which keeps
         // the chain through the stages one step long.
@@ -657,7 +695,7 @@ module config_decoder #(
         assign split_live = live & ~shadow_join_q;
         assign split_arming = ~live & arm_set & ~shadow_join_q & below_basic_input;
         assign split_head = ~live & queued & ~head_join & ~now_arming &
-                            |(below_basic_select & head_new) & ~(arm_set & below_basic_input);
+                            |(below_basic_select & head_maps) & ~(arm_set & below_basic_input);
         assign split = (split_live | split_arming | split_head) & downstream[k] & stage_idle[k] & start_basic[k-1];
         assign split_commit = split & ((split_live & start_any) | (split_arming & start_now) |
                                        (split_head & start_head));
@@ -674,11 +712,11 @@ module config_decoder #(
         assign join_live = live & shadow_join_q;
         assign join_on_next = join_live |
                            (~live & arm_set & shadow_join_q & next_below_input) |
-                           (~live & queued & head_join & ~now_arming & |(stage_next_select[k-1] & head_new) &
+                           (~live & queued & head_join & ~now_arming & |(stage_next_select[k-1] & head_maps) &
                             ~(arm_set & next_below_input));
         assign join_on_active = join_live |
                              (~live & arm_set & shadow_join_q & active_below_input) |
-                             (~live & queued & head_join & ~now_arming & |(stage_active_select[k-1] & head_new) &
+                             (~live & queued & head_join & ~now_arming & |(stage_active_select[k-1] & head_maps) &
                               ~(arm_set & active_below_input));
         assign commit_join = (stage_commit_single[k-1] ? join_on_next : join_on_active) & stage_idle[k] &
                              start_full[k-1] & ~commit_basic;
@@ -686,6 +724,13 @@ module config_decoder #(
         assign join_written = live | ~queued |
                               (arm_set & (stage_commit_single[k-1] ? next_below_input : active_below_input));
 
+        // Refuse a pair frame that maps to a newer set than the oldest, or that started before the
+        // active values were armed, at each source. The upstream stage then neither starts nor commits
+        // at it, so the frame is dropped as a whole.
+        assign pair_refuse[k] = {SOURCES{downstream[k] & ~live}} &
+                                (({SOURCES{queued}} & head_new & ~head_maps & ~{{NUM_STAGES{1'b0}}, {2{arm_set}}}) |
+                                 ~active_fresh);
+
         // A joined or joining stage changes at a frame start of the stage below
         assign pending_input = (downstream[k] | shadow_join) ? frame_input[k-1] : arm_inputs(shadow_select_q, frame_input);
       end
@@ -705,6 +750,38 @@ module config_decoder #(
         end
       end
 
+      // Arming ages of the active values, taken a cycle after the commit from the committed slot, whose
+      // ages still step, so that the commit stays off their inputs. Values committed while armed at
+      // once count as armed before every frame.
+      logic                     live_commit_q;
+      logic [1:0][AGE_BITS-1:0] load_age;
+      logic [1:0][AGE_BITS-1:0] active_age;
+
+      always_ff @(posedge clk) begin
+        live_commit_q <= commit & live;
+      end
+
+      assign active_age = ~load_q ? active_age_q : live_commit_q ? {2{AGE_MAX}} : load_age;
+
+      always_ff @(posedge clk) begin
+        for (int index = 0; index < 2; index++) begin
+          active_age_q[index] <= rst ? AGE_MAX : age_step(active_age[index], input_start[index]);
+        end
+      end
+
+      // Compare against both ages first, and choose by the load last
+      logic [SOURCES-1:0] kept_fresh;
+      logic [SOURCES-1:0] load_fresh;
+
+      always_comb begin
+        for (int source = 0; source < SOURCES; source++) begin
+          kept_fresh[source] = source_age[source] <= active_age_q[source_input[source]];
+          load_fresh[source] = live_commit_q | (source_age[source] <= load_age[source_input[source]]);
+        end
+      end
+
+      assign active_fresh = load_q ? load_fresh : kept_fresh;
+
       // Next frames of this stage, as its shadow route will hold them after this cycle
       logic       route_write;
       logic [3:0] route_value;
@@ -717,7 +794,7 @@ module config_decoder #(
                                     join_next ? SOURCES'(1) << (k + 1) :
                                     route_write ? source_bits(route_value[2:0]) : shadow_select_q;
 
-      // Routes that lead frames here, for the leading stages, with this cycle's packets
+      // Routes that lead frames here, with this cycle's packets
       if (k > 0) begin : gen_routes_join
         assign set_routes = shadow_select_q | frame_source_next[k] | waiting_values[HEAD_SELECT +: SOURCES] |
                             (SOURCES'(shadow_join | waiting_values[0]) << (k + 1));
@@ -726,7 +803,6 @@ module config_decoder #(
         assign set_routes = shadow_select_q | frame_source_next[k] | waiting_values[HEAD_SELECT +: SOURCES];
         assign stage_routes[k] = set_routes | active_select_q;
       end
-      assign target_routes[k] = set_routes;
 
       // Arm a set at the start of frame of the input that the pending frames come from. With no
       // input leading to them the shadow registers are armed at once, as after an abort, and
@@ -758,7 +834,8 @@ module config_decoder #(
       assign stage_idle[k] = ~stage_busy[k] & ~(stage_in_valid[k] & stage_in_sof[k]) & ~partner_busy;
 
       // Detect the commit in the hop. A frame that is not new for the oldest set still starts on
-      // the active values, unless the stage is armed at once.
+      // the active values, unless the stage is armed at once or the frame started before they were
+      // armed.
       logic old_start;
 
       assign active_valid = |(source_valid & active_select_q);
@@ -769,8 +846,9 @@ module config_decoder #(
       assign commit = commit_single | commit_join;
       // A stage that waits to join starts no frame of its own, and none while the next set's
       // source, where it is another, presents a start.
-      assign old_start = ~armed | (~live & ~next_join & ~active_new &
-                                   ~(|(source_start & next_select & ~active_select_q)));
+      assign old_start = (~armed | (~live & ~next_join & ~active_new &
+                                    ~(|(source_start & next_select & ~active_select_q)))) &
+                         |(active_select_q & active_fresh & ~refuse_above);
       assign normal_start = single & active_enable_q & active_valid & active_sof & stage_idle[k] & old_start;
 
       // Report frame starts to the stage above
@@ -877,10 +955,14 @@ module config_decoder #(
 
       logic [OUTPUT_BITS-1:0]   shadow_values;
       logic [OUTPUT_BITS-1:0]   head_values;
-      logic [OUTPUT_BITS-1:0]   waiting_values;
       logic [1:0][AGE_BITS-1:0] head_age;
       logic [SOURCES-1:0]       head_select;
       logic [SOURCES-1:0]       head_new;
+      logic [SOURCES-1:0]       head_maps;
+      logic [1:0][AGE_BITS-1:0] load_age;
+      logic                     newer_queued;
+      logic [1:0][AGE_BITS-1:0] newer_age;
+      logic [NUM_STAGES-1:0]    active_reach;
       logic                     head_input;
       logic                     queued;
       logic                     armed;
@@ -927,10 +1009,12 @@ module config_decoder #(
 
       // Pending sets in arming order
       pending_sets #(
-        .SETS     (OUTPUT_SETS),
-        .WIDTH    (OUTPUT_BITS),
-        .HELD     (NUM_STAGES),
-        .AGE_BITS (AGE_BITS)
+        .SETS        (OUTPUT_SETS),
+        .WIDTH       (OUTPUT_BITS),
+        .HELD        (NUM_STAGES),
+        .AGE_BITS    (AGE_BITS),
+        .SOURCES     (SOURCES),
+        .SELECT_BASE (OUTPUT_SELECT)
       ) u_sets (
         .clk            (clk),
         .rst            (rst),
@@ -943,28 +1027,36 @@ module config_decoder #(
         .commit_single  (commit),
         .join_written   (1'b0),
         .single_written (live | ~queued | now_arming),
-        .held           (held & leading_q[NUM_STAGES + o]),
+        .held           (held),
         .held_input     (held_input),
         .held_age       (held_age),
+        .source_reach   (source_reach),
+        .join_reach     ('0),
+        .active_reach   (active_reach),
         .queued         (queued),
         .head_values    (head_values),
         .head_age       (head_age),
+        .newer_queued   (newer_queued),
+        .newer_age      (newer_age),
         .load_values    (),
-        .waiting_values (waiting_values)
+        .load_age       (load_age),
+        .waiting_values ()
       );
 
       assign head_select = head_values[OUTPUT_SELECT +: SOURCES];
       assign head_input = |head_select[1:0];
       assign armed = live | queued | arm_set;
 
-      // Frames new for the oldest set, and an input's start in an arming cycle for the arming set
+      // Frames new for the oldest set and mapping to it, and an input's start in an arming cycle for
+      // the arming set
       always_comb begin
         for (int source = 0; source < SOURCES; source++) begin
           head_new[source] = source_age[source] <= head_age[source_input[source]];
+          head_maps[source] = head_new[source] & ~(newer_queued & (source_age[source] <= newer_age[source_input[source]]));
         end
       end
 
-      assign start_head = |(source_start & head_select & head_new) & ~(arm_set & head_input);
+      assign start_head = |(source_start & head_select & head_maps) & ~(arm_set & head_input);
       assign start_now = |(source_start[1:0] & shadow_select_q[1:0]);
       assign start_any = |(source_start & shadow_select_q);
       assign now_arming = arm_set & start_now;
@@ -975,14 +1067,6 @@ module config_decoder #(
       assign {next_select, next_enable, next_height} = next_values;
       assign pending_start = live ? start_any : use_shadow ? start_now : start_head;
 
-      // Routes that lead frames here, for the leading stages, with this cycle's packets
-      logic [SOURCES-1:0] select_next;
-
-      assign select_next = (hit[1] & write_slot[1][0]) ? source_bits(write_value[1][2:0]) :
-                           (hit[0] & write_slot[0][0]) ? source_bits(write_value[0][2:0]) : shadow_select_q;
-      assign target_routes[NUM_STAGES + o] = shadow_select_q | select_next |
-                                             waiting_values[OUTPUT_SELECT +: SOURCES];
-
       // Active route, with the height kept as the last row index
       always_ff @(posedge clk) begin
         if (rst) begin
@@ -996,6 +1080,41 @@ module config_decoder #(
         end
       end
 
+      // Arming ages of the active values, as for a stage
+      logic [1:0][AGE_BITS-1:0] active_age_q;
+      logic [1:0][AGE_BITS-1:0] active_age;
+      logic [SOURCES-1:0]       active_fresh;
+      logic                     load_q;
+      logic                     live_commit_q;
+
+      always_ff @(posedge clk) begin
+        load_q <= ~rst & commit;
+        live_commit_q <= commit & live;
+      end
+
+      assign active_age = ~load_q ? active_age_q : live_commit_q ? {2{AGE_MAX}} : load_age;
+
+      always_ff @(posedge clk) begin
+        for (int index = 0; index < 2; index++) begin
+          active_age_q[index] <= rst ? AGE_MAX : age_step(active_age[index], input_start[index]);
+        end
+      end
+
+      // Compare against both ages first, and choose by the load last
+      logic [SOURCES-1:0] kept_fresh;
+      logic [SOURCES-1:0] load_fresh;
+
+      always_comb begin
+        for (int source = 0; source < SOURCES; source++) begin
+          kept_fresh[source] = source_age[source] <= active_age_q[source_input[source]];
+          load_fresh[source] = live_commit_q | (source_age[source] <= load_age[source_input[source]]);
+        end
+      end
+
+      assign active_fresh = load_q ? load_fresh : kept_fresh;
+
+      assign active_reach = select_reach(active_select_q, source_reach);
+
       // Arm as a stage does, or at an abort
       assign pending_input = arm_inputs(shadow_select_q, frame_input);
       assign arm_start = |(source_start[1:0] & pending_input);
@@ -1014,12 +1133,14 @@ module config_decoder #(
       end
 
       // Detect the commit in the hop, pass a frame from its start to its last line. A frame
-      // that is not new for the oldest set still passes on the active values.
+      // that is not new for the oldest set still passes on the active values, unless it started
+      // before they were armed.
       assign active_valid = |(source_valid & active_select_q);
       assign active_sof = |(source_sof & active_select_q);
       assign commit = armed & ~busy_q & pending_start;
-      assign old_start = ~armed | (~live & ~active_new &
-                                   ~(|(source_start & next_select & ~active_select_q)));
+      assign old_start = (~armed | (~live & ~active_new &
+                                    ~(|(source_start & next_select & ~active_select_q)))) &
+                         |(active_select_q & active_fresh);
       assign accept = ~abort & (commit ? next_enable : busy_q ? active_valid : (active_enable_q & old_start & active_valid & active_sof));
 
       assign sink_active_select[NUM_STAGES+o] = active_select_q;
@@ -1059,7 +1180,9 @@ module pending_sets #(
   parameter int SETS = 4,
   parameter int WIDTH = 8,
   parameter int HELD = 4,
-  parameter int AGE_BITS = 4
+  parameter int AGE_BITS = 4,
+  parameter int SOURCES = 6,
+  parameter int SELECT_BASE = 2
 ) (
   input  logic                          clk,
   input  logic                          rst,
@@ -1077,11 +1200,17 @@ module pending_sets #(
   input  logic [HELD-1:0]               held,
   input  logic [HELD-1:0]               held_input,
   input  logic [HELD-1:0][AGE_BITS-1:0] held_age,
+  input  logic [SOURCES-1:0][HELD-1:0]  source_reach,
+  input  logic [HELD-1:0]               join_reach,
+  input  logic [HELD-1:0]               active_reach,
 
   output logic                          queued,
   output logic [WIDTH-1:0]              head_values,
   output logic [1:0][AGE_BITS-1:0]      head_age,
+  output logic                          newer_queued,
+  output logic [1:0][AGE_BITS-1:0]      newer_age,
   output logic [WIDTH-1:0]              load_values,
+  output logic [1:0][AGE_BITS-1:0]      load_age,
   output logic [WIDTH-1:0]              waiting_values
 );
 
@@ -1090,6 +1219,9 @@ module pending_sets #(
   logic [SETS-1:0]                     valid_q;
   logic [SETS-1:0][SETS-1:0]           older_q;
   logic [SETS-1:0]                     head_q;
+  logic [SETS-1:0]                     newer_q;
+  logic [1:0][AGE_BITS-1:0]            head_age_q;
+  logic [1:0][AGE_BITS-1:0]            newer_age_q;
   logic [SETS-1:0]                     load_slot_q;
   logic [SETS-1:0][WIDTH-1:0]          values_q;
   logic [SETS-1:0][1:0][AGE_BITS-1:0]  age_q;
@@ -1103,6 +1235,7 @@ module pending_sets #(
   logic [SETS-1:0]                     valid_next;
   logic [SETS-1:0][SETS-1:0]           older_next;
   logic [SETS-1:0]                     head_next;
+  logic [SETS-1:0]                     newer_next;
 
   // Newest set, and the frames held ahead that are new for each set
   always_comb begin
@@ -1114,13 +1247,38 @@ module pending_sets #(
     end
   end
 
-  // A held frame maps to the newest set that it is new for. A set that no held frame maps to is
-  // dropped, and so is the newest one once a set arms behind it.
+  // Stages that can bring a frame here under each set's route, the route of an older set or the
+  // active route
+  logic [SETS-1:0][HELD-1:0] route_reach;
+  logic [SETS-1:0][HELD-1:0] keep_reach;
+
+  always_comb begin
+    for (int set = 0; set < SETS; set++) begin
+      route_reach[set] = values_q[set][0] ? join_reach : '0;
+      for (int source = 0; source < SOURCES; source++) begin
+        if (values_q[set][SELECT_BASE + source]) begin
+          route_reach[set] = route_reach[set] | source_reach[source];
+        end
+      end
+    end
+    for (int set = 0; set < SETS; set++) begin
+      keep_reach[set] = active_reach | route_reach[set];
+      for (int other = 0; other < SETS; other++) begin
+        if (valid_q[other] & older_q[other][set]) begin
+          keep_reach[set] = keep_reach[set] | route_reach[other];
+        end
+      end
+    end
+  end
+
+  // A held frame maps to the newest set that it is new for, and keeps it where it can still come
+  // here. A set that no held frame keeps is dropped, and so is the newest one once a set arms
+  // behind it.
   always_comb begin
     for (int set = 0; set < SETS; set++) begin
       mapped[set] = 1'b0;
       for (int stage = 0; stage < HELD; stage++) begin
-        mapped[set] = mapped[set] | (held[stage] & fresh[stage][set] &
+        mapped[set] = mapped[set] | (held[stage] & keep_reach[set][stage] & fresh[stage][set] &
                                      ~(|(valid_q & older_q[set] & fresh[stage])));
       end
       dead[set] = valid_q[set] & ~mapped[set] & (~newest[set] | arm);
@@ -1150,6 +1308,13 @@ module pending_sets #(
   logic [SETS-1:0] valid_popped;
   logic [SETS-1:0] head_kept;
   logic [SETS-1:0] head_popped;
+  logic [SETS-1:0] newer_kept;
+  logic [SETS-1:0] newer_popped;
+  logic [SETS-1:0][1:0][AGE_BITS-1:0] age_next;
+  logic [1:0][AGE_BITS-1:0] head_age_kept;
+  logic [1:0][AGE_BITS-1:0] head_age_popped;
+  logic [1:0][AGE_BITS-1:0] newer_age_kept;
+  logic [1:0][AGE_BITS-1:0] newer_age_popped;
 
   always_comb begin
     for (int set = 0; set < SETS; set++) begin
@@ -1178,6 +1343,49 @@ module pending_sets #(
       head_kept[set] = valid_kept[set] & ~kept_earlier;
       head_popped[set] = valid_popped[set] & ~popped_earlier;
     end
+
+    // The set after the oldest, whose ages tell the frames that map to the oldest set: the one with
+    // exactly one set before it, found from pairs of earlier sets rather than through the oldest
+    // so that it comes no later than the oldest
+    for (int set = 0; set < SETS; set++) begin
+      logic kept_earlier;
+      logic popped_earlier;
+      logic kept_two;
+      logic popped_two;
+      kept_earlier = 1'b0;
+      popped_earlier = 1'b0;
+      kept_two = 1'b0;
+      popped_two = 1'b0;
+      for (int other = 0; other < SETS; other++) begin
+        kept_earlier = kept_earlier | (valid_kept[other] & older_next[other][set]);
+        popped_earlier = popped_earlier | (valid_popped[other] & older_next[other][set]);
+        for (int third = other + 1; third < SETS; third++) begin
+          kept_two = kept_two | (valid_kept[other] & older_next[other][set] & valid_kept[third] & older_next[third][set]);
+          popped_two = popped_two | (valid_popped[other] & older_next[other][set] &
+                                     valid_popped[third] & older_next[third][set]);
+        end
+      end
+      newer_kept[set] = valid_kept[set] & kept_earlier & ~kept_two;
+      newer_popped[set] = valid_popped[set] & popped_earlier & ~popped_two;
+    end
+
+    // Ages of the oldest and the next set after the cycle, kept in registers of their own so that
+    // the frame compares start from registers
+    head_age_kept = '0;
+    head_age_popped = '0;
+    newer_age_kept = '0;
+    newer_age_popped = '0;
+    for (int set = 0; set < SETS; set++) begin
+      for (int index = 0; index < 2; index++) begin
+        age_next[set][index] = (arm & slot[set]) ? AGE_BITS'(input_start[index]) :
+                               (input_start[index] & (age_q[set][index] != AGE_MAX)) ? age_q[set][index] + AGE_BITS'(1) :
+                               age_q[set][index];
+      end
+      head_age_kept = head_age_kept | ({(2 * AGE_BITS){head_kept[set]}} & age_next[set]);
+      head_age_popped = head_age_popped | ({(2 * AGE_BITS){head_popped[set]}} & age_next[set]);
+      newer_age_kept = newer_age_kept | ({(2 * AGE_BITS){newer_kept[set]}} & age_next[set]);
+      newer_age_popped = newer_age_popped | ({(2 * AGE_BITS){newer_popped[set]}} & age_next[set]);
+    end
   end
 
   // A commit of the set written in this cycle drops every set, else the oldest
@@ -1185,16 +1393,26 @@ module pending_sets #(
                       commit_single ? (single_written ? '0 : valid_popped) : valid_kept;
   assign head_next = commit_join ? (join_written ? '0 : head_popped) :
                      commit_single ? (single_written ? '0 : head_popped) : head_kept;
+  assign newer_next = commit_join ? (join_written ? '0 : newer_popped) :
+                      commit_single ? (single_written ? '0 : newer_popped) : newer_kept;
 
   always_ff @(posedge clk) begin
     if (rst | clear) begin
       valid_q <= '0;
       older_q <= '0;
       head_q <= '0;
+      newer_q <= '0;
+      head_age_q <= '0;
+      newer_age_q <= '0;
     end else begin
       valid_q <= valid_next;
       older_q <= older_next;
       head_q <= head_next;
+      newer_q <= newer_next;
+      head_age_q <= commit_join ? (join_written ? '0 : head_age_popped) :
+                    commit_single ? (single_written ? '0 : head_age_popped) : head_age_kept;
+      newer_age_q <= commit_join ? (join_written ? '0 : newer_age_popped) :
+                     commit_single ? (single_written ? '0 : newer_age_popped) : newer_age_kept;
     end
   end
 
@@ -1204,13 +1422,7 @@ module pending_sets #(
       if (write & slot[set]) begin
         values_q[set] <= shadow_values;
       end
-      for (int index = 0; index < 2; index++) begin
-        if (arm & slot[set]) begin
-          age_q[set][index] <= AGE_BITS'(input_start[index]);
-        end else if (input_start[index] & (age_q[set][index] != AGE_MAX)) begin
-          age_q[set][index] <= age_q[set][index] + AGE_BITS'(1);
-        end
-      end
+      age_q[set] <= age_next[set];
     end
   end
 
@@ -1220,17 +1432,20 @@ module pending_sets #(
   end
 
   assign queued = |valid_q;
+  assign newer_queued = |newer_q;
+  assign head_age = head_age_q;
+  assign newer_age = newer_age_q;
 
   always_comb begin
     head_values = '0;
-    head_age = '0;
     load_values = '0;
+    load_age = '0;
     waiting_values = '0;
     for (int set = 0; set < SETS; set++) begin
       waiting_values = waiting_values | ({WIDTH{valid_q[set]}} & values_q[set]);
       head_values = head_values | ({WIDTH{head_q[set]}} & values_q[set]);
-      head_age = head_age | ({(2 * AGE_BITS){head_q[set]}} & age_q[set]);
       load_values = load_values | ({WIDTH{load_slot_q[set]}} & values_q[set]);
+      load_age = load_age | ({(2 * AGE_BITS){load_slot_q[set]}} & age_q[set]);
     end
   end
 
