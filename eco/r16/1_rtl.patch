diff --git a/rtl/config_decoder.sv b/rtl/config_decoder.sv
index 77b2006..0d1c01b 100644
--- a/rtl/config_decoder.sv
+++ b/rtl/config_decoder.sv
@@ -328,8 +328,89 @@ module config_decoder #(
     end
   endgenerate
 
+  // Frames held by the stages: a stage holds a frame's start from its input register until its
+  // output presents it. The downstream stage of a pair holds the pair's frame.
+  logic [NUM_STAGES-1:0]               held_q;
+  logic [NUM_STAGES-1:0]               held;
+  logic [NUM_STAGES-1:0]               held_input;
+  logic [NUM_STAGES-1:0][AGE_BITS-1:0] held_age;
+
+  generate
+    for (k = 0; k < NUM_STAGES; k++) begin : gen_held
+      logic own_take;
+      logic pair_take;
+
+      assign own_take = stage_in_valid[k] & stage_in_sof[k] & ~upstream[k];
+      if (k > 0) begin : gen_pair_take
+        assign pair_take = downstream[k] & stage_in_valid[k-1] & stage_in_sof[k-1];
+      end else begin : gen_no_pair_take
+        assign pair_take = 1'b0;
+      end
+
+      always_ff @(posedge clk) begin
+        if (rst | stage_abort[k]) begin
+          held_q[k] <= 1'b0;
+        end else if (own_take | pair_take) begin
+          held_q[k] <= 1'b1;
+        end else if (source_start[2 + k]) begin
+          held_q[k] <= 1'b0;
+        end
+      end
+
+      assign held[k] = held_q[k] | own_take | pair_take;
+      if (k > 0) begin : gen_held_pair
+        assign {held_input[k], held_age[k]} = own_take ? {take_input_q[k], take_age_q[k]} :
+                                              pair_take ? {take_input_q[k-1], take_age_q[k-1]} :
+                                              {frame_input_q[k], frame_age_q[k]};
+      end else begin : gen_held_single
+        assign {held_input[k], held_age[k]} = own_take ? {take_input_q[k], take_age_q[k]} :
+                                              {frame_input_q[k], frame_age_q[k]};
+      end
+    end
+  endgenerate
+
+  // Leading stages of each target: the stages whose frames can still reach it, through any
+  // route of the stages ahead and the target's own pending routes. Registered from the routes
+  // with the cycle's packets, so that they hold in the next cycle.
+  logic [NUM_STAGES-1:0][SOURCES-1:0]    stage_routes;
+  logic [NUM_STAGES+1:0][SOURCES-1:0]    target_routes;
+  logic [NUM_STAGES-1:0][NUM_STAGES-1:0] feeding_step [NUM_STAGES];
+  logic [NUM_STAGES+1:0][NUM_STAGES-1:0] leading_q;
+
+  always_comb begin
+    for (int stage = 0; stage < NUM_STAGES; stage++) begin
+      feeding_step[0][stage] = stage_routes[stage][SOURCES-1:2];
+    end
+    for (int step = 1; step < NUM_STAGES; step++) begin
+      for (int stage = 0; stage < NUM_STAGES; stage++) begin
+        feeding_step[step][stage] = feeding_step[step-1][stage];
+        for (int other = 0; other < NUM_STAGES; other++) begin
+          if (feeding_step[step-1][stage][other]) begin
+            feeding_step[step][stage] = feeding_step[step][stage] | feeding_step[step-1][other];
+          end
+        end
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    for (int target = 0; target < NUM_STAGES + 2; target++) begin
+      logic [NUM_STAGES-1:0] leading;
+      leading = target_routes[target][SOURCES-1:2];
+      for (int stage = 0; stage < NUM_STAGES; stage++) begin
+        if (target_routes[target][2 + stage]) begin
+          leading = leading | feeding_step[NUM_STAGES-1][stage];
+        end
+      end
+      if (target < NUM_STAGES) begin
+        leading[target] = 1'b0;
+      end
+      leading_q[target] <= rst ? '0 : leading;
+    end
+  end
+
   // Stages
-  localparam int STAGE_SETS = 3;
+  localparam int STAGE_SETS = NUM_STAGES;
   localparam int STAGE_BITS = 200 + 4 + 13 + 12 + 1 + SOURCES + 2;
   localparam int HEAD_SELECT = 2;
 
@@ -361,50 +442,37 @@ module config_decoder #(
       logic               take_active;
       logic               commit_basic;
       logic               split;
+      logic               split_commit;
       logic               commit_single;
       logic               commit_join;
       logic               commit;
       logic               normal_start;
-
-      // Pending sets: queued copies of the shadow registers with the ages of their arming
-      logic [STAGE_BITS-1:0]                         shadow_values;
-      logic [STAGE_SETS-1:0][STAGE_BITS-1:0]         set_values_q;
-      logic [STAGE_SETS-1:0][1:0][AGE_BITS-1:0]      set_age_q;
-      logic [2:0]                                    set_count_q;
-      logic [3:0][STAGE_BITS-1:0]                         set_values;
-      logic [3:0][1:0][AGE_BITS-1:0]                 set_age;
-      logic [1:0]                                    chosen;
-      logic [1:0]                                    chosen_q;
-      logic                                          load_q;
-      logic [1:0]                                    load_index_q;
-      logic [STAGE_BITS-1:0]                         load_values;
-      logic [1:0]                                    chosen_index;
-      logic [1:0]                                    newest_index;
-      logic                                          full;
-      logic [AGE_BITS:0]                             head_frame;
-      logic [1:0]                                    head_q;
-      logic [2:0]                                    count_control_q;
-      logic [2:0]                                    count_kept;
-      logic [2:0]                                    count_popped;
-      logic [2:0]                                    count_next;
-      logic                                          queued;
-      logic [1:0]                                    tail_q;
-      logic                                          use_head;
-      logic                                          armed;
-      logic [STAGE_BITS-1:0]                         next_values;
-      logic [1:0][AGE_BITS-1:0]                      head_age;
-      logic [SOURCES-1:0]                            head_new;
-      logic [SOURCES-1:0]                            head_select;
-      logic                                          start_head;
-      logic                                          start_now;
-      logic                                          start_any;
-      logic                                          active_new;
-      logic [SOURCES-1:0]                            next_select;
-      logic                                          next_enable;
-      logic                                          next_join;
-      logic [SOURCES-1:0]                            new_frame;
-      logic                                          pop;
-      logic                                          push;
+      logic               load_q;
+
+      logic [STAGE_BITS-1:0] shadow_values;
+      logic [STAGE_BITS-1:0] head_values;
+      logic [STAGE_BITS-1:0] load_values;
+      logic [1:0][AGE_BITS-1:0] head_age;
+      logic [SOURCES-1:0]    head_select;
+      logic                  head_join;
+      logic [SOURCES-1:0]    head_new;
+      logic                  head_input;
+      logic                  queued;
+      logic                  armed;
+      logic                  now_arming;
+      logic                  use_shadow;
+      logic [STAGE_BITS-1:0] next_values;
+      logic [SOURCES-1:0]    next_select;
+      logic                  next_enable;
+      logic                  next_join;
+      logic                  start_head;
+      logic                  start_now;
+      logic                  start_any;
+      logic                  active_new;
+      logic                  single_written;
+      logic                  join_written;
+      logic [SOURCES-1:0]    set_routes;
+      logic [STAGE_BITS-1:0] waiting_values;
 
       assign hit[0] = finish[0] & (finish_target[0] == k);
       assign hit[1] = finish[1] & (finish_target[1] == k);
@@ -481,90 +549,79 @@ module config_decoder #(
       assign shadow_values = {shadow_coef_q, shadow_shift_q, shadow_offset_q, shadow_height_q,
                               shadow_magnitude_q, shadow_select_q, shadow_enable_q, shadow_join};
 
-      // Next set: the oldest queued one, else the shadow registers, which are armed at once or
-      // are being armed in this cycle
-      // Read the sets through four entries, so that no index passes the end
-      always_comb begin
-        for (int set = 0; set < 4; set++) begin
-          set_values[set] = set_values_q[set % STAGE_SETS];
-          set_age[set] = set_age_q[set % STAGE_SETS];
-        end
-      end
-
-      assign use_head = set_count_q != 3'd0;
-      assign queued = count_control_q != 3'd0;
-      assign next_values = use_head ? set_values[chosen_index] : shadow_values;
-      assign next_select = next_values[2 +: SOURCES];
-      assign next_enable = next_values[1];
-      assign next_join = next_values[0];
+      // Pending sets in arming order
+      pending_sets #(
+        .SETS     (STAGE_SETS),
+        .WIDTH    (STAGE_BITS),
+        .HELD     (NUM_STAGES),
+        .AGE_BITS (AGE_BITS)
+      ) u_sets (
+        .clk           (clk),
+        .rst           (rst),
+        .clear         (abort_hit[k] | arm_live),
+        .shadow_values (shadow_values),
+        .arm           (arm_set),
+        .write         (arm_set | live),
+        .input_start   (input_start),
+        .commit_join   (commit_join),
+        .commit_single (commit_single),
+        .join_written  (join_written),
+        .single_written (single_written),
+        .held          (held & leading_q[k]),
+        .held_input    (held_input),
+        .held_age      (held_age),
+        .queued        (queued),
+        .head_values   (head_values),
+        .head_age      (head_age),
+        .load_values   (load_values),
+        .waiting_values (waiting_values)
+      );
+
+      assign head_select = head_values[HEAD_SELECT +: SOURCES];
+      assign head_join = head_values[0];
+      assign head_input = |head_select[1:0];
       assign armed = live | queued | arm_set;
 
-      // A frame is new for the next set when it started on its input at or after the set was
-      // armed. Sets armed at once take every frame, a set armed in this cycle only the input's
-      // own start.
-      // Compare with the head's ages and with the input's own start in parallel, and choose late
-      assign head_age = set_age[head_q];
-      assign head_select = set_values[head_q][HEAD_SELECT +: SOURCES];
-
-      // Take the newest set that the frame at the head's source is new for, among the sets after
-      // the head with the same source, so that a frame that comes late takes the latest values.
-      // The choice is made a cycle ahead from the frame that the source holds, which is the one it
-      // presents: a stage presents a frame's start 12 cycles or more after it took it, and an
-      // input's own start is new for every set. It is cleared after a commit, and leaves out the
-      // newest set where that is replaced.
-      // A joining set commits alone.
-      assign head_frame = source_frame(head_select, source_input, source_age);
-
-      always_comb begin
-        logic further;
-        chosen = 2'd0;
-        further = 1'b1;
-        for (int set = 1; set < STAGE_SETS; set++) begin
-          logic [1:0] index;
-          index = 2'((int'(head_q) + set) % STAGE_SETS);
-          further = further & (3'(set) < count_control_q) &
-                    (set_values[index][HEAD_SELECT +: SOURCES] == head_select) &
-                    ~set_values[index][0] & ~set_values[head_q][0] &
-                    (head_frame[AGE_BITS-1:0] <= set_age[index][head_frame[AGE_BITS]]);
-          if (further) begin
-            chosen = 2'(set);
-          end
-        end
-      end
-
-      always_ff @(posedge clk) begin
-        if (pop) begin
-          chosen_q <= 2'd0;
-        end else if (arm_set & full & (chosen == 2'(STAGE_SETS - 1))) begin
-          chosen_q <= 2'(STAGE_SETS - 2);
-        end else begin
-          chosen_q <= chosen;
-        end
-      end
-
-      assign chosen_index = 2'((int'(head_q) + int'(chosen_q)) % STAGE_SETS);
-
+      // A frame is new for the oldest set when it started on its input at or after the set was
+      // armed. In a cycle in which a set arms, an input's start belongs to that set.
       always_comb begin
         for (int source = 0; source < SOURCES; source++) begin
           head_new[source] = source_age[source] <= head_age[source_input[source]];
         end
       end
 
-      assign new_frame = live ? '1 : queued ? head_new : {{(SOURCES - 2){1'b0}}, 2'b11};
-      assign start_head = |(source_start & head_select & head_new);
+      assign start_head = |(source_start & head_select & head_new) & ~(arm_set & head_input);
       assign start_now = |(source_start[1:0] & shadow_select_q[1:0]);
       assign start_any = |(source_start & shadow_select_q);
+      assign now_arming = arm_set & start_now;
       assign active_new = live | (queued ? |(active_select_q & head_new) : |(active_select_q[1:0]));
 
+      // The set that may commit at the stage's own source: the one arming at an input's start, else
+      // the oldest, else the shadow registers
+      assign use_shadow = live | ~queued | now_arming;
+      assign next_values = use_shadow ? shadow_values : head_values;
+      assign next_select = next_values[2 +: SOURCES];
+      assign next_enable = next_values[1];
+      assign next_join = next_values[0];
+      assign pending_start = live ? start_any : use_shadow ? start_now : start_head;
+
       // Stage 0 has no stage below it to join
       if (k == 0) begin : gen_no_join
         assign shadow_join = 1'b0;
         assign split = 1'b0;
+        assign split_commit = 1'b0;
         assign commit_join = 1'b0;
+        assign join_written = 1'b0;
         assign pending_input = arm_inputs(shadow_select_q, frame_input);
       end else begin : gen_join
         logic shadow_join_q;
         logic active_join_q;
+        logic [SOURCES-1:0] below_basic_select;
+        logic below_basic_input;
+        logic split_arming;
+        logic split_head;
+        logic split_live;
+        logic join_live;
 
         always_ff @(posedge clk) begin
           if (rst) begin
@@ -581,7 +638,7 @@ module config_decoder #(
           if (rst) begin
             active_join_q <= 1'b0;
           end else if (commit) begin
-            active_join_q <= next_join;
+            active_join_q <= (commit_join & join_written) ? shadow_join_q : next_join;
           end else if (split) begin
             active_join_q <= 1'b0;
           end
@@ -590,31 +647,61 @@ module config_decoder #(
         assign shadow_join = shadow_join_q;
         assign join_q[k] = active_join_q;
 
-        // Split or join when the stage below starts a frame that is new for the next set. A
-        // split looks at the frame starts of a stage below that is not itself joined, which
-        // keeps the chain through the stages one step long.
-        logic below_next_new;
-        logic below_active_new;
-
-        assign below_next_new = |(stage_next_select[k-1] & new_frame);
-        assign below_active_new = |(stage_active_select[k-1] & new_frame);
-        assign split = armed & ~next_join & downstream[k] & stage_idle[k] & start_basic[k-1] &
-                       (stage_commit_basic[k-1] ? below_next_new : below_active_new);
-        assign commit_join = armed & next_join & stage_idle[k] & start_full[k-1] &
-                             (stage_commit_single[k-1] ? below_next_new : below_active_new);
+        // Split or join when the stage below starts a frame that is new for the set. A frame that
+        // the stage below starts from an input in an arming cycle belongs to the arming set. A
+        // split looks at the frame starts of a stage below that is not itself joined, which keeps
+        // the chain through the stages one step long.
+        assign below_basic_select = stage_commit_basic[k-1] ? stage_next_select[k-1] : stage_active_select[k-1];
+        assign below_basic_input = |below_basic_select[1:0];
+
+        assign split_live = live & ~shadow_join_q;
+        assign split_arming = ~live & arm_set & ~shadow_join_q & below_basic_input;
+        assign split_head = ~live & queued & ~head_join & ~now_arming &
+                            |(below_basic_select & head_new) & ~(arm_set & below_basic_input);
+        assign split = (split_live | split_arming | split_head) & downstream[k] & stage_idle[k] & start_basic[k-1];
+        assign split_commit = split & ((split_live & start_any) | (split_arming & start_now) |
+                                       (split_head & start_head));
+
+        // Work out the join for both sources of the stage below first, and choose by its commit,
+        // which comes late
+        logic next_below_input;
+        logic active_below_input;
+        logic join_on_next;
+        logic join_on_active;
+
+        assign next_below_input = |stage_next_select[k-1][1:0];
+        assign active_below_input = |stage_active_select[k-1][1:0];
+        assign join_live = live & shadow_join_q;
+        assign join_on_next = join_live |
+                           (~live & arm_set & shadow_join_q & next_below_input) |
+                           (~live & queued & head_join & ~now_arming & |(stage_next_select[k-1] & head_new) &
+                            ~(arm_set & next_below_input));
+        assign join_on_active = join_live |
+                             (~live & arm_set & shadow_join_q & active_below_input) |
+                             (~live & queued & head_join & ~now_arming & |(stage_active_select[k-1] & head_new) &
+                              ~(arm_set & active_below_input));
+        assign commit_join = (stage_commit_single[k-1] ? join_on_next : join_on_active) & stage_idle[k] &
+                             start_full[k-1] & ~commit_basic;
+
+        assign join_written = live | ~queued |
+                              (arm_set & (stage_commit_single[k-1] ? next_below_input : active_below_input));
 
         // A joined or joining stage changes at a frame start of the stage below
         assign pending_input = (downstream[k] | shadow_join) ? frame_input[k-1] : arm_inputs(shadow_select_q, frame_input);
       end
 
+      // A commit takes the set written in its cycle where it is armed at once, has no set waiting
+      // or commits the arming set
+      assign single_written = live | ~queued | now_arming;
+
       // Active route
       always_ff @(posedge clk) begin
         if (rst) begin
           active_select_q <= source_bits(3'd0);
           active_enable_q <= 1'b0;
         end else if (commit) begin
-          active_select_q <= next_select;
-          active_enable_q <= next_enable;
+          active_select_q <= (commit_join & join_written) ? shadow_select_q : next_select;
+          active_enable_q <= (commit_join & join_written) ? shadow_enable_q : next_enable;
         end
       end
 
@@ -630,80 +717,36 @@ module config_decoder #(
                                     join_next ? SOURCES'(1) << (k + 1) :
                                     route_write ? source_bits(route_value[2:0]) : shadow_select_q;
 
+      // Routes that lead frames here, for the leading stages, with this cycle's packets
+      if (k > 0) begin : gen_routes_join
+        assign set_routes = shadow_select_q | frame_source_next[k] | waiting_values[HEAD_SELECT +: SOURCES] |
+                            (SOURCES'(shadow_join | waiting_values[0]) << (k + 1));
+        assign stage_routes[k] = set_routes | active_select_q | (SOURCES'(join_q[k]) << (k + 1));
+      end else begin : gen_routes
+        assign set_routes = shadow_select_q | frame_source_next[k] | waiting_values[HEAD_SELECT +: SOURCES];
+        assign stage_routes[k] = set_routes | active_select_q;
+      end
+      assign target_routes[k] = set_routes;
+
       // Arm a set at the start of frame of the input that the pending frames come from. With no
       // input leading to them the shadow registers are armed at once, as after an abort, and
       // waiting sets are dropped. With sets waiting that takes effect in the next cycle, which
       // keeps the set multiplexers on registered selects.
       assign arm_start = |(source_start[1:0] & pending_input);
       assign arm_live = arm_request_q & ~live_q & ~(|pending_input);
-      assign arm_set = arm_request_q & ~live_q & (|pending_input) & arm_start &
-                       ~(full & (chosen_q == 2'(STAGE_SETS - 1)));
-      assign full = count_control_q == 3'(STAGE_SETS);
-      assign newest_index = (tail_q == 2'd0) ? 2'(STAGE_SETS - 1) : tail_q - 2'd1;
+      assign arm_set = arm_request_q & ~live_q & (|pending_input) & arm_start;
       assign live = live_q | (arm_live & ~queued);
 
-      assign pop = commit & queued;
-      assign push = arm_set & ~full & ~(commit & ~queued);
-
-      // Work out the counts after the cycle first and choose by the commit last, which comes late
-      assign count_kept = count_control_q + {2'd0, arm_set & ~full};
-      assign count_popped = count_kept - {1'b0, chosen_q} - 3'd1;
-      assign count_next = ~queued ? {2'd0, arm_set & ~commit} : commit ? count_popped : count_kept;
-
       always_ff @(posedge clk) begin
         if (rst) begin
           arm_request_q <= 1'b0;
           live_q <= 1'b0;
         end else begin
-          arm_request_q <= |hit | (arm_request_q & ~((arm_set & ~(full & commit)) | arm_live | (live & commit)));
+          arm_request_q <= |hit | (arm_request_q & ~(arm_set | arm_live | (live & commit)));
           live_q <= abort_hit[k] | (arm_live & queued) | (live & (~commit | (|hit)));
         end
       end
 
-      // Queue: pop up to the chosen set at its commit, push the shadow registers at an arming.
-      // The count has a copy for the commit logic, apart from the set multiplexers.
-      always_ff @(posedge clk) begin
-        if (rst | abort_hit[k] | arm_live) begin
-          set_count_q <= 3'd0;
-          count_control_q <= 3'd0;
-          head_q <= 2'd0;
-          tail_q <= 2'd0;
-        end else begin
-          set_count_q <= count_next;
-          count_control_q <= count_next;
-          if (pop) begin
-            head_q <= (chosen_index == 2'(STAGE_SETS - 1)) ? 2'd0 : chosen_index + 2'd1;
-          end
-          if (push) begin
-            tail_q <= (tail_q == 2'(STAGE_SETS - 1)) ? 2'd0 : tail_q + 2'd1;
-          end
-        end
-      end
-
-      // Write the set at the tail at every arming, or over the newest set when every set waits,
-      // and the shadow registers at the tail in every cycle armed at once. A set that commits in
-      // its own cycle is written too but not counted, which keeps the commit off the write
-      // enables, and the stage loads its coefficients from that slot in the next cycle.
-      always_ff @(posedge clk) begin
-        for (int set = 0; set < STAGE_SETS; set++) begin
-          if ((arm_set | live) & ((full ? newest_index : tail_q) == 2'(set))) begin
-            set_values_q[set] <= shadow_values;
-          end
-        end
-      end
-
-      always_ff @(posedge clk) begin
-        for (int set = 0; set < STAGE_SETS; set++) begin
-          for (int input_index = 0; input_index < 2; input_index++) begin
-            if (arm_set & ((full ? newest_index : tail_q) == 2'(set))) begin
-              set_age_q[set][input_index] <= AGE_BITS'(source_start[input_index]);
-            end else begin
-              set_age_q[set][input_index] <= age_step(set_age_q[set][input_index], source_start[input_index]);
-            end
-          end
-        end
-      end
-
       // Idle: no frame, no frame start waiting in the input register, and for the
       // upstream stage of a pair, the downstream stage idle too
       if (k < NUM_STAGES - 1) begin : gen_partner
@@ -714,16 +757,15 @@ module config_decoder #(
 
       assign stage_idle[k] = ~stage_busy[k] & ~(stage_in_valid[k] & stage_in_sof[k]) & ~partner_busy;
 
-      // Detect the commit in the hop. A frame that is not new for the next set still starts on
+      // Detect the commit in the hop. A frame that is not new for the oldest set still starts on
       // the active values, unless the stage is armed at once.
       logic old_start;
 
       assign active_valid = |(source_valid & active_select_q);
       assign active_sof = |(source_sof & active_select_q);
-      assign pending_start = live ? start_any : queued ? start_head : start_now;
       assign single = ~join_q[k];
       assign commit_basic = armed & ~next_join & ~downstream[k] & stage_idle[k] & pending_start;
-      assign commit_single = commit_basic | (split & pending_start);
+      assign commit_single = commit_basic | split_commit;
       assign commit = commit_single | commit_join;
       // A stage that waits to join starts no frame of its own, and none while the next set's
       // source, where it is another, presents a start.
@@ -760,15 +802,12 @@ module config_decoder #(
         end else begin
           load_q <= commit;
         end
-        load_index_q <= queued ? chosen_index : tail_q;
       end
 
-      assign load_values = set_values[load_index_q];
-
       // Stage controls
       assign stage_commit[k] = commit;
       assign stage_load[k] = load_q;
-      assign stage_gate_request[k] = active_enable_q | arm_request_q | live_q | (set_count_q != 3'd0) |
+      assign stage_gate_request[k] = active_enable_q | arm_request_q | live_q | queued |
                                      load_q | downstream[k] | upstream[k] | stage_abort[k];
       assign shadow_height[k] = next_values[STAGE_BITS-218 -: 12];
       assign {shadow_coef[k], shadow_shift[k], shadow_offset[k]} = load_values[STAGE_BITS-1 -: 217];
@@ -776,6 +815,7 @@ module config_decoder #(
     end
   endgenerate
 
+
   // Abort both stages of a pair
   generate
     for (k = 0; k < NUM_STAGES; k++) begin : gen_abort
@@ -799,7 +839,7 @@ module config_decoder #(
   endgenerate
 
   // Outputs m0 and m1
-  localparam int OUTPUT_SETS = 4;
+  localparam int OUTPUT_SETS = NUM_STAGES + 1;
   localparam int OUTPUT_BITS = SOURCES + 1 + 12;
   localparam int OUTPUT_SELECT = 13;
 
@@ -835,42 +875,25 @@ module config_decoder #(
       logic               single_row;
       logic               frame_end;
 
-      // Pending sets, as for a stage
-      logic [OUTPUT_BITS-1:0]                        shadow_values;
-      logic [OUTPUT_SETS-1:0][OUTPUT_BITS-1:0]       set_values_q;
-      logic [OUTPUT_SETS-1:0][1:0][AGE_BITS-1:0]     set_age_q;
-      logic [2:0]                                    set_count_q;
-      logic [3:0][OUTPUT_BITS-1:0]                         set_values;
-      logic [3:0][1:0][AGE_BITS-1:0]                 set_age;
-      logic [1:0]                                    chosen;
-      logic [1:0]                                    chosen_q;
-      logic [1:0]                                    chosen_index;
-      logic [1:0]                                    newest_index;
-      logic                                          full;
-      logic [AGE_BITS:0]                             head_frame;
-      logic [1:0]                                    head_q;
-      logic [2:0]                                    count_control_q;
-      logic [2:0]                                    count_kept;
-      logic [2:0]                                    count_popped;
-      logic [2:0]                                    count_next;
-      logic                                          queued;
-      logic [1:0]                                    tail_q;
-      logic                                          use_head;
-      logic                                          armed;
-      logic [OUTPUT_BITS-1:0]                        next_values;
-      logic [1:0][AGE_BITS-1:0]                      head_age;
-      logic [SOURCES-1:0]                            head_new;
-      logic [SOURCES-1:0]                            head_select;
-      logic                                          start_head;
-      logic                                          start_now;
-      logic                                          start_any;
-      logic                                          active_new;
-      logic [SOURCES-1:0]                            next_select;
-      logic                                          next_enable;
-      logic [11:0]                                   next_height;
-      logic [SOURCES-1:0]                            new_frame;
-      logic                                          pop;
-      logic                                          push;
+      logic [OUTPUT_BITS-1:0]   shadow_values;
+      logic [OUTPUT_BITS-1:0]   head_values;
+      logic [OUTPUT_BITS-1:0]   waiting_values;
+      logic [1:0][AGE_BITS-1:0] head_age;
+      logic [SOURCES-1:0]       head_select;
+      logic [SOURCES-1:0]       head_new;
+      logic                     head_input;
+      logic                     queued;
+      logic                     armed;
+      logic                     now_arming;
+      logic                     use_shadow;
+      logic [OUTPUT_BITS-1:0]   next_values;
+      logic [SOURCES-1:0]       next_select;
+      logic                     next_enable;
+      logic [11:0]              next_height;
+      logic                     start_head;
+      logic                     start_now;
+      logic                     start_any;
+      logic                     active_new;
 
       assign hit[0] = finish[0] & (finish_target[0] == TARGET);
       assign hit[1] = finish[1] & (finish_target[1] == TARGET);
@@ -902,73 +925,64 @@ module config_decoder #(
 
       assign shadow_values = {shadow_select_q, shadow_enable_q, shadow_height_q};
 
-      // Next set and the frames that are new for it
-      // Read the sets through four entries, so that no index passes the end
-      always_comb begin
-        for (int set = 0; set < 4; set++) begin
-          set_values[set] = set_values_q[set % OUTPUT_SETS];
-          set_age[set] = set_age_q[set % OUTPUT_SETS];
-        end
-      end
-
-      assign use_head = set_count_q != 3'd0;
-      assign queued = count_control_q != 3'd0;
-      assign next_values = use_head ? set_values[chosen_index] : shadow_values;
-      assign {next_select, next_enable, next_height} = next_values;
+      // Pending sets in arming order
+      pending_sets #(
+        .SETS     (OUTPUT_SETS),
+        .WIDTH    (OUTPUT_BITS),
+        .HELD     (NUM_STAGES),
+        .AGE_BITS (AGE_BITS)
+      ) u_sets (
+        .clk            (clk),
+        .rst            (rst),
+        .clear          (abort | arm_live),
+        .shadow_values  (shadow_values),
+        .arm            (arm_set),
+        .write          (arm_set),
+        .input_start    (input_start),
+        .commit_join    (1'b0),
+        .commit_single  (commit),
+        .join_written   (1'b0),
+        .single_written (live | ~queued | now_arming),
+        .held           (held & leading_q[NUM_STAGES + o]),
+        .held_input     (held_input),
+        .held_age       (held_age),
+        .queued         (queued),
+        .head_values    (head_values),
+        .head_age       (head_age),
+        .load_values    (),
+        .waiting_values (waiting_values)
+      );
+
+      assign head_select = head_values[OUTPUT_SELECT +: SOURCES];
+      assign head_input = |head_select[1:0];
       assign armed = live | queued | arm_set;
 
-      // Compare with the head's ages and with the input's own start in parallel, and choose late
-      assign head_age = set_age[head_q];
-      assign head_select = set_values[head_q][OUTPUT_SELECT +: SOURCES];
-
-      // Take the newest set that the frame at the head's source is new for, among the sets after
-      // the head with the same source, so that a frame that comes late takes the latest values.
-      // The choice is made a cycle ahead from the frame that the source holds, which is the one it
-      // presents: a stage presents a frame's start 12 cycles or more after it took it, and an
-      // input's own start is new for every set. It is cleared after a commit, and leaves out the
-      // newest set where that is replaced.
-      assign head_frame = source_frame(head_select, source_input, source_age);
-
-      always_comb begin
-        logic further;
-        chosen = 2'd0;
-        further = 1'b1;
-        for (int set = 1; set < OUTPUT_SETS; set++) begin
-          logic [1:0] index;
-          index = 2'((int'(head_q) + set) % OUTPUT_SETS);
-          further = further & (3'(set) < count_control_q) &
-                    (set_values[index][OUTPUT_SELECT +: SOURCES] == head_select) &
-                    (head_frame[AGE_BITS-1:0] <= set_age[index][head_frame[AGE_BITS]]);
-          if (further) begin
-            chosen = 2'(set);
-          end
-        end
-      end
-
-      always_ff @(posedge clk) begin
-        if (pop) begin
-          chosen_q <= 2'd0;
-        end else if (arm_set & full & (chosen == 2'(OUTPUT_SETS - 1))) begin
-          chosen_q <= 2'(OUTPUT_SETS - 2);
-        end else begin
-          chosen_q <= chosen;
-        end
-      end
-
-      assign chosen_index = 2'((int'(head_q) + int'(chosen_q)) % OUTPUT_SETS);
-
+      // Frames new for the oldest set, and an input's start in an arming cycle for the arming set
       always_comb begin
         for (int source = 0; source < SOURCES; source++) begin
           head_new[source] = source_age[source] <= head_age[source_input[source]];
         end
       end
 
-      assign new_frame = live ? '1 : queued ? head_new : {{(SOURCES - 2){1'b0}}, 2'b11};
-      assign start_head = |(source_start & head_select & head_new);
+      assign start_head = |(source_start & head_select & head_new) & ~(arm_set & head_input);
       assign start_now = |(source_start[1:0] & shadow_select_q[1:0]);
       assign start_any = |(source_start & shadow_select_q);
+      assign now_arming = arm_set & start_now;
       assign active_new = live | (queued ? |(active_select_q & head_new) : |(active_select_q[1:0]));
 
+      assign use_shadow = live | ~queued | now_arming;
+      assign next_values = use_shadow ? shadow_values : head_values;
+      assign {next_select, next_enable, next_height} = next_values;
+      assign pending_start = live ? start_any : use_shadow ? start_now : start_head;
+
+      // Routes that lead frames here, for the leading stages, with this cycle's packets
+      logic [SOURCES-1:0] select_next;
+
+      assign select_next = (hit[1] & write_slot[1][0]) ? source_bits(write_value[1][2:0]) :
+                           (hit[0] & write_slot[0][0]) ? source_bits(write_value[0][2:0]) : shadow_select_q;
+      assign target_routes[NUM_STAGES + o] = shadow_select_q | select_next |
+                                             waiting_values[OUTPUT_SELECT +: SOURCES];
+
       // Active route, with the height kept as the last row index
       always_ff @(posedge clk) begin
         if (rst) begin
@@ -986,76 +1000,23 @@ module config_decoder #(
       assign pending_input = arm_inputs(shadow_select_q, frame_input);
       assign arm_start = |(source_start[1:0] & pending_input);
       assign arm_live = arm_request_q & ~live_q & ~(|pending_input);
-      assign arm_set = arm_request_q & ~live_q & (|pending_input) & arm_start &
-                       ~(full & (chosen_q == 2'(OUTPUT_SETS - 1)));
-      assign full = count_control_q == 3'(OUTPUT_SETS);
-      assign newest_index = (tail_q == 2'd0) ? 2'(OUTPUT_SETS - 1) : tail_q - 2'd1;
+      assign arm_set = arm_request_q & ~live_q & (|pending_input) & arm_start;
       assign live = live_q | (arm_live & ~queued);
 
-      assign pop = commit & queued;
-      assign push = arm_set & ~full & ~(commit & ~queued);
-
-      // Work out the counts after the cycle first and choose by the commit last, which comes late
-      assign count_kept = count_control_q + {2'd0, arm_set & ~full};
-      assign count_popped = count_kept - {1'b0, chosen_q} - 3'd1;
-      assign count_next = ~queued ? {2'd0, arm_set & ~commit} : commit ? count_popped : count_kept;
-
       always_ff @(posedge clk) begin
         if (rst) begin
           arm_request_q <= 1'b0;
           live_q <= 1'b0;
         end else begin
-          arm_request_q <= |hit | (arm_request_q & ~((arm_set & ~(full & commit)) | arm_live | (live & commit)));
+          arm_request_q <= |hit | (arm_request_q & ~(arm_set | arm_live | (live & commit)));
           live_q <= abort | (arm_live & queued) | (live & (~commit | (|hit)));
         end
       end
 
-      always_ff @(posedge clk) begin
-        if (rst | abort | arm_live) begin
-          set_count_q <= 3'd0;
-          count_control_q <= 3'd0;
-          head_q <= 2'd0;
-          tail_q <= 2'd0;
-        end else begin
-          set_count_q <= count_next;
-          count_control_q <= count_next;
-          if (pop) begin
-            head_q <= (chosen_index == 2'(OUTPUT_SETS - 1)) ? 2'd0 : chosen_index + 2'd1;
-          end
-          if (push) begin
-            tail_q <= (tail_q == 2'(OUTPUT_SETS - 1)) ? 2'd0 : tail_q + 2'd1;
-          end
-        end
-      end
-
-      // Write the set at the tail at every arming, or over the newest set when every set waits. A
-      // set that commits in its own cycle is written too but not counted, which keeps the commit
-      // off the write enables.
-      always_ff @(posedge clk) begin
-        for (int set = 0; set < OUTPUT_SETS; set++) begin
-          if (arm_set & ((full ? newest_index : tail_q) == 2'(set))) begin
-            set_values_q[set] <= shadow_values;
-          end
-        end
-      end
-
-      always_ff @(posedge clk) begin
-        for (int set = 0; set < OUTPUT_SETS; set++) begin
-          for (int input_index = 0; input_index < 2; input_index++) begin
-            if (arm_set & ((full ? newest_index : tail_q) == 2'(set))) begin
-              set_age_q[set][input_index] <= AGE_BITS'(source_start[input_index]);
-            end else begin
-              set_age_q[set][input_index] <= age_step(set_age_q[set][input_index], source_start[input_index]);
-            end
-          end
-        end
-      end
-
       // Detect the commit in the hop, pass a frame from its start to its last line. A frame
-      // that is not new for the next set still passes on the active values.
+      // that is not new for the oldest set still passes on the active values.
       assign active_valid = |(source_valid & active_select_q);
       assign active_sof = |(source_sof & active_select_q);
-      assign pending_start = live ? start_any : queued ? start_head : start_now;
       assign commit = armed & ~busy_q & pending_start;
       assign old_start = ~armed | (~live & ~active_new &
                                    ~(|(source_start & next_select & ~active_select_q)));
@@ -1091,3 +1052,186 @@ module config_decoder #(
   endgenerate
 
 endmodule
+
+// Pending sets of one target
+
+module pending_sets #(
+  parameter int SETS = 4,
+  parameter int WIDTH = 8,
+  parameter int HELD = 4,
+  parameter int AGE_BITS = 4
+) (
+  input  logic                          clk,
+  input  logic                          rst,
+  input  logic                          clear,
+
+  input  logic [WIDTH-1:0]              shadow_values,
+  input  logic                          arm,
+  input  logic                          write,
+  input  logic [1:0]                    input_start,
+  input  logic                          commit_join,
+  input  logic                          commit_single,
+  input  logic                          join_written,
+  input  logic                          single_written,
+
+  input  logic [HELD-1:0]               held,
+  input  logic [HELD-1:0]               held_input,
+  input  logic [HELD-1:0][AGE_BITS-1:0] held_age,
+
+  output logic                          queued,
+  output logic [WIDTH-1:0]              head_values,
+  output logic [1:0][AGE_BITS-1:0]      head_age,
+  output logic [WIDTH-1:0]              load_values,
+  output logic [WIDTH-1:0]              waiting_values
+);
+
+  localparam logic [AGE_BITS-1:0] AGE_MAX = '1;
+
+  logic [SETS-1:0]                     valid_q;
+  logic [SETS-1:0][SETS-1:0]           older_q;
+  logic [SETS-1:0]                     head_q;
+  logic [SETS-1:0]                     load_slot_q;
+  logic [SETS-1:0][WIDTH-1:0]          values_q;
+  logic [SETS-1:0][1:0][AGE_BITS-1:0]  age_q;
+
+  logic [SETS-1:0]                     newest;
+  logic [HELD-1:0][SETS-1:0]           fresh;
+  logic [SETS-1:0]                     mapped;
+  logic [SETS-1:0]                     dead;
+  logic [SETS-1:0]                     open;
+  logic [SETS-1:0]                     slot;
+  logic [SETS-1:0]                     valid_next;
+  logic [SETS-1:0][SETS-1:0]           older_next;
+  logic [SETS-1:0]                     head_next;
+
+  // Newest set, and the frames held ahead that are new for each set
+  always_comb begin
+    for (int set = 0; set < SETS; set++) begin
+      newest[set] = valid_q[set] & ~(|(valid_q & older_q[set]));
+      for (int stage = 0; stage < HELD; stage++) begin
+        fresh[stage][set] = held_age[stage] <= age_q[set][held_input[stage]];
+      end
+    end
+  end
+
+  // A held frame maps to the newest set that it is new for. A set that no held frame maps to is
+  // dropped, and so is the newest one once a set arms behind it.
+  always_comb begin
+    for (int set = 0; set < SETS; set++) begin
+      mapped[set] = 1'b0;
+      for (int stage = 0; stage < HELD; stage++) begin
+        mapped[set] = mapped[set] | (held[stage] & fresh[stage][set] &
+                                     ~(|(valid_q & older_q[set] & fresh[stage])));
+      end
+      dead[set] = valid_q[set] & ~mapped[set] & (~newest[set] | arm);
+    end
+  end
+
+  // Take the first free slot, else the newest set's. Every slot is taken only where each other
+  // stage held a frame that maps to a set of its own in the cycle before, so no stage took a new
+  // frame then and the newest set has no frame now. This keeps the write enables on registers.
+  assign open = ~valid_q;
+
+  always_comb begin
+    logic taken;
+    taken = 1'b0;
+    for (int set = 0; set < SETS; set++) begin
+      slot[set] = open[set] & ~taken;
+      taken = taken | open[set];
+    end
+    if (~taken) begin
+      slot = newest;
+    end
+  end
+
+  // Keep the arming order. Work out the sets after the cycle with and without the oldest one
+  // first, and choose by the commit last, which comes late.
+  logic [SETS-1:0] valid_kept;
+  logic [SETS-1:0] valid_popped;
+  logic [SETS-1:0] head_kept;
+  logic [SETS-1:0] head_popped;
+
+  always_comb begin
+    for (int set = 0; set < SETS; set++) begin
+      valid_kept[set] = (valid_q[set] & ~dead[set]) | (arm & slot[set]);
+      valid_popped[set] = valid_kept[set] & ~(head_q[set] & ~(arm & slot[set]));
+      for (int other = 0; other < SETS; other++) begin
+        if (arm & slot[other]) begin
+          older_next[set][other] = (set != other);
+        end else if (arm & slot[set]) begin
+          older_next[set][other] = 1'b0;
+        end else begin
+          older_next[set][other] = older_q[set][other];
+        end
+      end
+    end
+
+    for (int set = 0; set < SETS; set++) begin
+      logic kept_earlier;
+      logic popped_earlier;
+      kept_earlier = 1'b0;
+      popped_earlier = 1'b0;
+      for (int other = 0; other < SETS; other++) begin
+        kept_earlier = kept_earlier | (valid_kept[other] & older_next[other][set]);
+        popped_earlier = popped_earlier | (valid_popped[other] & older_next[other][set]);
+      end
+      head_kept[set] = valid_kept[set] & ~kept_earlier;
+      head_popped[set] = valid_popped[set] & ~popped_earlier;
+    end
+  end
+
+  // A commit of the set written in this cycle drops every set, else the oldest
+  assign valid_next = commit_join ? (join_written ? '0 : valid_popped) :
+                      commit_single ? (single_written ? '0 : valid_popped) : valid_kept;
+  assign head_next = commit_join ? (join_written ? '0 : head_popped) :
+                     commit_single ? (single_written ? '0 : head_popped) : head_kept;
+
+  always_ff @(posedge clk) begin
+    if (rst | clear) begin
+      valid_q <= '0;
+      older_q <= '0;
+      head_q <= '0;
+    end else begin
+      valid_q <= valid_next;
+      older_q <= older_next;
+      head_q <= head_next;
+    end
+  end
+
+  // Write the shadow registers and the arming ages into the slot taken
+  always_ff @(posedge clk) begin
+    for (int set = 0; set < SETS; set++) begin
+      if (write & slot[set]) begin
+        values_q[set] <= shadow_values;
+      end
+      for (int index = 0; index < 2; index++) begin
+        if (arm & slot[set]) begin
+          age_q[set][index] <= AGE_BITS'(input_start[index]);
+        end else if (input_start[index] & (age_q[set][index] != AGE_MAX)) begin
+          age_q[set][index] <= age_q[set][index] + AGE_BITS'(1);
+        end
+      end
+    end
+  end
+
+  // Load from the committed slot a cycle later
+  always_ff @(posedge clk) begin
+    load_slot_q <= (commit_join ? join_written : single_written) ? slot : head_q;
+  end
+
+  assign queued = |valid_q;
+
+  always_comb begin
+    head_values = '0;
+    head_age = '0;
+    load_values = '0;
+    waiting_values = '0;
+    for (int set = 0; set < SETS; set++) begin
+      waiting_values = waiting_values | ({WIDTH{valid_q[set]}} & values_q[set]);
+      head_values = head_values | ({WIDTH{head_q[set]}} & values_q[set]);
+      head_age = head_age | ({(2 * AGE_BITS){head_q[set]}} & age_q[set]);
+      load_values = load_values | ({WIDTH{load_slot_q[set]}} & values_q[set]);
+    end
+  end
+
+endmodule
