diff --git a/rtl/config_decoder.sv b/rtl/config_decoder.sv
index 07011b4..77b2006 100644
--- a/rtl/config_decoder.sv
+++ b/rtl/config_decoder.sv
@@ -27,6 +27,7 @@ module config_decoder #(
   output logic [NUM_STAGES-1:0]                 sink_start,
 
   output logic [NUM_STAGES-1:0]                 stage_commit,
+  output logic [NUM_STAGES-1:0]                 stage_load,
   output logic [NUM_STAGES-1:0]                 stage_abort,
   output logic [NUM_STAGES-1:0]                 stage_downstream,
   output logic [NUM_STAGES-1:0]                 stage_upstream,
@@ -238,7 +239,100 @@ module config_decoder #(
     frame_input <= frame_input_step[NUM_STAGES-1];
   end
 
+  // Frame ages. Each input counts its frame starts, and every frame keeps, as its age, the number
+  // of starts that its input has had since its own. A stage takes the age of the frame it starts
+  // into a register one cycle later, beside the start in its input register, and gives it with
+  // that frame's start at its output. The downstream stage of a pair takes the upstream stage's.
+  // Ages saturate at 15, far beyond the frames that the stages can hold.
+  localparam int AGE_BITS = 4;
+  localparam logic [AGE_BITS-1:0] AGE_MAX = '1;
+
+  function automatic logic [AGE_BITS-1:0] age_step(input logic [AGE_BITS-1:0] age, input logic start);
+    age_step = (start & (age != AGE_MAX)) ? age + AGE_BITS'(1) : age;
+  endfunction
+
+  logic [1:0]                          input_start;
+  logic [SOURCES-1:0]                  source_input;
+  logic [SOURCES-1:0][AGE_BITS-1:0]    source_age;
+  logic [NUM_STAGES-1:0]               stage_commit_basic;
+  logic [NUM_STAGES-1:0]               stage_commit_single;
+  logic [NUM_STAGES-1:0][SOURCES-1:0]  stage_next_select;
+  logic [NUM_STAGES-1:0][SOURCES-1:0]  stage_active_select;
+  logic [NUM_STAGES-1:0]               take_input_q;
+  logic [NUM_STAGES-1:0][AGE_BITS-1:0] take_age_q;
+  logic [NUM_STAGES-1:0]               frame_input_q;
+  logic [NUM_STAGES-1:0][AGE_BITS-1:0] frame_age_q;
+
+  assign input_start = source_start[1:0];
+  assign source_input[1:0] = 2'b10;
+  assign source_age[1:0] = '0;
+
+  function automatic logic [AGE_BITS:0] source_frame(input logic [SOURCES-1:0] select,
+                                                     input logic [SOURCES-1:0] inputs,
+                                                     input logic [SOURCES-1:0][AGE_BITS-1:0] ages);
+    source_frame = '0;
+    for (int source = 0; source < SOURCES; source++) begin
+      if (select[source]) begin
+        source_frame = source_frame | {inputs[source], ages[source]};
+      end
+    end
+  endfunction
+
+  generate
+    for (k = 0; k < NUM_STAGES; k++) begin : gen_frame_age
+      logic [AGE_BITS:0] active_frame;
+      logic [AGE_BITS:0] next_frame;
+      logic [AGE_BITS:0] active_frame_q;
+      logic [AGE_BITS:0] next_frame_q;
+      logic              took_next_q;
+      logic              own_start;
+      logic              pair_start;
+
+      // Keep the frames at both selects, stepped to the next cycle, and which one a start took
+      assign active_frame = source_frame(stage_active_select[k], source_input, source_age);
+      assign next_frame = source_frame(stage_next_select[k], source_input, source_age);
+
+      always_ff @(posedge clk) begin
+        active_frame_q <= {active_frame[AGE_BITS], age_step(active_frame[AGE_BITS-1:0], input_start[active_frame[AGE_BITS]])};
+        next_frame_q <= {next_frame[AGE_BITS], age_step(next_frame[AGE_BITS-1:0], input_start[next_frame[AGE_BITS]])};
+        took_next_q <= stage_commit_single[k];
+      end
+
+      assign {take_input_q[k], take_age_q[k]} = took_next_q ? next_frame_q : active_frame_q;
+
+      // Load it with the start in the input register, of this stage or of the pair's upstream stage
+      assign own_start = stage_in_valid[k] & stage_in_sof[k];
+      if (k > 0) begin : gen_pair_start
+        assign pair_start = downstream[k] & stage_in_valid[k-1] & stage_in_sof[k-1];
+      end else begin : gen_no_pair_start
+        assign pair_start = 1'b0;
+      end
+
+      always_ff @(posedge clk) begin
+        if (rst) begin
+          frame_input_q[k] <= 1'b0;
+          frame_age_q[k] <= AGE_MAX;
+        end else if (own_start) begin
+          frame_input_q[k] <= take_input_q[k];
+          frame_age_q[k] <= age_step(take_age_q[k], input_start[take_input_q[k]]);
+        end else if (pair_start) begin
+          frame_input_q[k] <= take_input_q[k-1];
+          frame_age_q[k] <= age_step(take_age_q[k-1], input_start[take_input_q[k-1]]);
+        end else begin
+          frame_age_q[k] <= age_step(frame_age_q[k], input_start[frame_input_q[k]]);
+        end
+      end
+
+      assign source_input[2 + k] = frame_input_q[k];
+      assign source_age[2 + k] = frame_age_q[k];
+    end
+  endgenerate
+
   // Stages
+  localparam int STAGE_SETS = 3;
+  localparam int STAGE_BITS = 200 + 4 + 13 + 12 + 1 + SOURCES + 2;
+  localparam int HEAD_SELECT = 2;
+
   generate
     for (k = 0; k < NUM_STAGES; k++) begin : gen_stage
       logic [1:0]         hit;
@@ -253,10 +347,12 @@ module config_decoder #(
       logic [SOURCES-1:0] active_select_q;
       logic               active_enable_q;
       logic               arm_request_q;
-      logic               armed_q;
-      logic               armed;
+      logic               live_q;
+      logic               live;
       logic [1:0]         pending_input;
       logic               arm_start;
+      logic               arm_live;
+      logic               arm_set;
       logic               partner_busy;
       logic               active_valid;
       logic               active_sof;
@@ -268,6 +364,47 @@ module config_decoder #(
       logic               commit_single;
       logic               commit_join;
       logic               commit;
+      logic               normal_start;
+
+      // Pending sets: queued copies of the shadow registers with the ages of their arming
+      logic [STAGE_BITS-1:0]                         shadow_values;
+      logic [STAGE_SETS-1:0][STAGE_BITS-1:0]         set_values_q;
+      logic [STAGE_SETS-1:0][1:0][AGE_BITS-1:0]      set_age_q;
+      logic [2:0]                                    set_count_q;
+      logic [3:0][STAGE_BITS-1:0]                         set_values;
+      logic [3:0][1:0][AGE_BITS-1:0]                 set_age;
+      logic [1:0]                                    chosen;
+      logic [1:0]                                    chosen_q;
+      logic                                          load_q;
+      logic [1:0]                                    load_index_q;
+      logic [STAGE_BITS-1:0]                         load_values;
+      logic [1:0]                                    chosen_index;
+      logic [1:0]                                    newest_index;
+      logic                                          full;
+      logic [AGE_BITS:0]                             head_frame;
+      logic [1:0]                                    head_q;
+      logic [2:0]                                    count_control_q;
+      logic [2:0]                                    count_kept;
+      logic [2:0]                                    count_popped;
+      logic [2:0]                                    count_next;
+      logic                                          queued;
+      logic [1:0]                                    tail_q;
+      logic                                          use_head;
+      logic                                          armed;
+      logic [STAGE_BITS-1:0]                         next_values;
+      logic [1:0][AGE_BITS-1:0]                      head_age;
+      logic [SOURCES-1:0]                            head_new;
+      logic [SOURCES-1:0]                            head_select;
+      logic                                          start_head;
+      logic                                          start_now;
+      logic                                          start_any;
+      logic                                          active_new;
+      logic [SOURCES-1:0]                            next_select;
+      logic                                          next_enable;
+      logic                                          next_join;
+      logic [SOURCES-1:0]                            new_frame;
+      logic                                          pop;
+      logic                                          push;
 
       assign hit[0] = finish[0] & (finish_target[0] == k);
       assign hit[1] = finish[1] & (finish_target[1] == k);
@@ -341,6 +478,84 @@ module config_decoder #(
         end
       end
 
+      assign shadow_values = {shadow_coef_q, shadow_shift_q, shadow_offset_q, shadow_height_q,
+                              shadow_magnitude_q, shadow_select_q, shadow_enable_q, shadow_join};
+
+      // Next set: the oldest queued one, else the shadow registers, which are armed at once or
+      // are being armed in this cycle
+      // Read the sets through four entries, so that no index passes the end
+      always_comb begin
+        for (int set = 0; set < 4; set++) begin
+          set_values[set] = set_values_q[set % STAGE_SETS];
+          set_age[set] = set_age_q[set % STAGE_SETS];
+        end
+      end
+
+      assign use_head = set_count_q != 3'd0;
+      assign queued = count_control_q != 3'd0;
+      assign next_values = use_head ? set_values[chosen_index] : shadow_values;
+      assign next_select = next_values[2 +: SOURCES];
+      assign next_enable = next_values[1];
+      assign next_join = next_values[0];
+      assign armed = live | queued | arm_set;
+
+      // A frame is new for the next set when it started on its input at or after the set was
+      // armed. Sets armed at once take every frame, a set armed in this cycle only the input's
+      // own start.
+      // Compare with the head's ages and with the input's own start in parallel, and choose late
+      assign head_age = set_age[head_q];
+      assign head_select = set_values[head_q][HEAD_SELECT +: SOURCES];
+
+      // Take the newest set that the frame at the head's source is new for, among the sets after
+      // the head with the same source, so that a frame that comes late takes the latest values.
+      // The choice is made a cycle ahead from the frame that the source holds, which is the one it
+      // presents: a stage presents a frame's start 12 cycles or more after it took it, and an
+      // input's own start is new for every set. It is cleared after a commit, and leaves out the
+      // newest set where that is replaced.
+      // A joining set commits alone.
+      assign head_frame = source_frame(head_select, source_input, source_age);
+
+      always_comb begin
+        logic further;
+        chosen = 2'd0;
+        further = 1'b1;
+        for (int set = 1; set < STAGE_SETS; set++) begin
+          logic [1:0] index;
+          index = 2'((int'(head_q) + set) % STAGE_SETS);
+          further = further & (3'(set) < count_control_q) &
+                    (set_values[index][HEAD_SELECT +: SOURCES] == head_select) &
+                    ~set_values[index][0] & ~set_values[head_q][0] &
+                    (head_frame[AGE_BITS-1:0] <= set_age[index][head_frame[AGE_BITS]]);
+          if (further) begin
+            chosen = 2'(set);
+          end
+        end
+      end
+
+      always_ff @(posedge clk) begin
+        if (pop) begin
+          chosen_q <= 2'd0;
+        end else if (arm_set & full & (chosen == 2'(STAGE_SETS - 1))) begin
+          chosen_q <= 2'(STAGE_SETS - 2);
+        end else begin
+          chosen_q <= chosen;
+        end
+      end
+
+      assign chosen_index = 2'((int'(head_q) + int'(chosen_q)) % STAGE_SETS);
+
+      always_comb begin
+        for (int source = 0; source < SOURCES; source++) begin
+          head_new[source] = source_age[source] <= head_age[source_input[source]];
+        end
+      end
+
+      assign new_frame = live ? '1 : queued ? head_new : {{(SOURCES - 2){1'b0}}, 2'b11};
+      assign start_head = |(source_start & head_select & head_new);
+      assign start_now = |(source_start[1:0] & shadow_select_q[1:0]);
+      assign start_any = |(source_start & shadow_select_q);
+      assign active_new = live | (queued ? |(active_select_q & head_new) : |(active_select_q[1:0]));
+
       // Stage 0 has no stage below it to join
       if (k == 0) begin : gen_no_join
         assign shadow_join = 1'b0;
@@ -366,7 +581,7 @@ module config_decoder #(
           if (rst) begin
             active_join_q <= 1'b0;
           end else if (commit) begin
-            active_join_q <= shadow_join_q;
+            active_join_q <= next_join;
           end else if (split) begin
             active_join_q <= 1'b0;
           end
@@ -375,11 +590,18 @@ module config_decoder #(
         assign shadow_join = shadow_join_q;
         assign join_q[k] = active_join_q;
 
-        // Split or join when the stage below starts a frame. A split looks at the
-        // frame starts of a stage below that is not itself joined, which keeps the
-        // chain through the stages one step long.
-        assign split = armed & ~shadow_join & downstream[k] & stage_idle[k] & start_basic[k-1];
-        assign commit_join = armed & shadow_join & stage_idle[k] & start_full[k-1];
+        // Split or join when the stage below starts a frame that is new for the next set. A
+        // split looks at the frame starts of a stage below that is not itself joined, which
+        // keeps the chain through the stages one step long.
+        logic below_next_new;
+        logic below_active_new;
+
+        assign below_next_new = |(stage_next_select[k-1] & new_frame);
+        assign below_active_new = |(stage_active_select[k-1] & new_frame);
+        assign split = armed & ~next_join & downstream[k] & stage_idle[k] & start_basic[k-1] &
+                       (stage_commit_basic[k-1] ? below_next_new : below_active_new);
+        assign commit_join = armed & next_join & stage_idle[k] & start_full[k-1] &
+                             (stage_commit_single[k-1] ? below_next_new : below_active_new);
 
         // A joined or joining stage changes at a frame start of the stage below
         assign pending_input = (downstream[k] | shadow_join) ? frame_input[k-1] : arm_inputs(shadow_select_q, frame_input);
@@ -391,8 +613,8 @@ module config_decoder #(
           active_select_q <= source_bits(3'd0);
           active_enable_q <= 1'b0;
         end else if (commit) begin
-          active_select_q <= shadow_select_q;
-          active_enable_q <= shadow_enable_q;
+          active_select_q <= next_select;
+          active_enable_q <= next_enable;
         end
       end
 
@@ -408,23 +630,77 @@ module config_decoder #(
                                     join_next ? SOURCES'(1) << (k + 1) :
                                     route_write ? source_bits(route_value[2:0]) : shadow_select_q;
 
-      // Arm at the start of frame of the input that the pending frames come from, or at once when
-      // no input leads to them. An abort arms the stage from the next cycle, and the beat that the
-      // stage would take in the abort cycle is dropped instead.
-      assign arm_start = (|pending_input) ? |(source_start[1:0] & pending_input) : 1'b1;
-      assign armed = armed_q | (arm_request_q & arm_start);
+      // Arm a set at the start of frame of the input that the pending frames come from. With no
+      // input leading to them the shadow registers are armed at once, as after an abort, and
+      // waiting sets are dropped. With sets waiting that takes effect in the next cycle, which
+      // keeps the set multiplexers on registered selects.
+      assign arm_start = |(source_start[1:0] & pending_input);
+      assign arm_live = arm_request_q & ~live_q & ~(|pending_input);
+      assign arm_set = arm_request_q & ~live_q & (|pending_input) & arm_start &
+                       ~(full & (chosen_q == 2'(STAGE_SETS - 1)));
+      assign full = count_control_q == 3'(STAGE_SETS);
+      assign newest_index = (tail_q == 2'd0) ? 2'(STAGE_SETS - 1) : tail_q - 2'd1;
+      assign live = live_q | (arm_live & ~queued);
+
+      assign pop = commit & queued;
+      assign push = arm_set & ~full & ~(commit & ~queued);
+
+      // Work out the counts after the cycle first and choose by the commit last, which comes late
+      assign count_kept = count_control_q + {2'd0, arm_set & ~full};
+      assign count_popped = count_kept - {1'b0, chosen_q} - 3'd1;
+      assign count_next = ~queued ? {2'd0, arm_set & ~commit} : commit ? count_popped : count_kept;
 
       always_ff @(posedge clk) begin
         if (rst) begin
           arm_request_q <= 1'b0;
-          armed_q <= 1'b0;
+          live_q <= 1'b0;
         end else begin
-          if (|hit) begin
-            arm_request_q <= 1'b1;
-          end else if (armed | commit) begin
-            arm_request_q <= 1'b0;
+          arm_request_q <= |hit | (arm_request_q & ~((arm_set & ~(full & commit)) | arm_live | (live & commit)));
+          live_q <= abort_hit[k] | (arm_live & queued) | (live & (~commit | (|hit)));
+        end
+      end
+
+      // Queue: pop up to the chosen set at its commit, push the shadow registers at an arming.
+      // The count has a copy for the commit logic, apart from the set multiplexers.
+      always_ff @(posedge clk) begin
+        if (rst | abort_hit[k] | arm_live) begin
+          set_count_q <= 3'd0;
+          count_control_q <= 3'd0;
+          head_q <= 2'd0;
+          tail_q <= 2'd0;
+        end else begin
+          set_count_q <= count_next;
+          count_control_q <= count_next;
+          if (pop) begin
+            head_q <= (chosen_index == 2'(STAGE_SETS - 1)) ? 2'd0 : chosen_index + 2'd1;
+          end
+          if (push) begin
+            tail_q <= (tail_q == 2'(STAGE_SETS - 1)) ? 2'd0 : tail_q + 2'd1;
+          end
+        end
+      end
+
+      // Write the set at the tail at every arming, or over the newest set when every set waits,
+      // and the shadow registers at the tail in every cycle armed at once. A set that commits in
+      // its own cycle is written too but not counted, which keeps the commit off the write
+      // enables, and the stage loads its coefficients from that slot in the next cycle.
+      always_ff @(posedge clk) begin
+        for (int set = 0; set < STAGE_SETS; set++) begin
+          if ((arm_set | live) & ((full ? newest_index : tail_q) == 2'(set))) begin
+            set_values_q[set] <= shadow_values;
+          end
+        end
+      end
+
+      always_ff @(posedge clk) begin
+        for (int set = 0; set < STAGE_SETS; set++) begin
+          for (int input_index = 0; input_index < 2; input_index++) begin
+            if (arm_set & ((full ? newest_index : tail_q) == 2'(set))) begin
+              set_age_q[set][input_index] <= AGE_BITS'(source_start[input_index]);
+            end else begin
+              set_age_q[set][input_index] <= age_step(set_age_q[set][input_index], source_start[input_index]);
+            end
           end
-          armed_q <= abort_hit[k] | (|hit & commit) | (armed & ~commit);
         end
       end
 
@@ -438,42 +714,65 @@ module config_decoder #(
 
       assign stage_idle[k] = ~stage_busy[k] & ~(stage_in_valid[k] & stage_in_sof[k]) & ~partner_busy;
 
-      // Detect the commit in the hop
+      // Detect the commit in the hop. A frame that is not new for the next set still starts on
+      // the active values, unless the stage is armed at once.
+      logic old_start;
+
       assign active_valid = |(source_valid & active_select_q);
       assign active_sof = |(source_sof & active_select_q);
-      assign pending_start = |(source_start & shadow_select_q);
+      assign pending_start = live ? start_any : queued ? start_head : start_now;
       assign single = ~join_q[k];
-      assign commit_basic = armed & ~shadow_join & ~downstream[k] & stage_idle[k] & pending_start;
+      assign commit_basic = armed & ~next_join & ~downstream[k] & stage_idle[k] & pending_start;
       assign commit_single = commit_basic | (split & pending_start);
       assign commit = commit_single | commit_join;
+      // A stage that waits to join starts no frame of its own, and none while the next set's
+      // source, where it is another, presents a start.
+      assign old_start = ~armed | (~live & ~next_join & ~active_new &
+                                   ~(|(source_start & next_select & ~active_select_q)));
+      assign normal_start = single & active_enable_q & active_valid & active_sof & stage_idle[k] & old_start;
 
       // Report frame starts to the stage above
-      if (k < NUM_STAGES - 1) begin : gen_start
-        logic normal_start;
+      assign stage_commit_basic[k] = commit_basic;
+      assign stage_commit_single[k] = commit_single;
+      assign stage_next_select[k] = next_select;
+      assign stage_active_select[k] = active_select_q;
 
-        assign normal_start = single & active_enable_q & active_valid & active_sof & stage_idle[k] & ~armed;
-        assign start_basic[k] = (commit_basic & shadow_enable_q) | normal_start;
-        assign start_full[k] = (commit_single & shadow_enable_q) | normal_start;
+      if (k < NUM_STAGES - 1) begin : gen_start
+        assign start_basic[k] = (commit_basic & next_enable) | normal_start;
+        assign start_full[k] = (commit_single & next_enable) | normal_start;
       end
 
       // Take the pending source in the commit cycle, else the active source. An idle
-      // stage takes only a start of frame, and none while armed. A start of frame
-      // reaches a stage as such only while the stage is idle.
-      assign take_active = single & active_enable_q & active_valid & (~stage_idle[k] | (active_sof & ~armed));
+      // stage takes only a start of frame that may start.
+      assign take_active = single & active_enable_q & active_valid & (~stage_idle[k] | (active_sof & old_start));
       assign sink_active_select[k] = active_select_q;
-      assign sink_pending_select[k] = shadow_select_q;
+      assign sink_pending_select[k] = next_select;
       assign sink_commit[k] = commit_single;
-      assign sink_accept[k] = ~stage_abort[k] & (commit_single ? shadow_enable_q : take_active);
+      assign sink_accept[k] = ~stage_abort[k] & (commit_single ? next_enable : take_active);
       assign sink_start[k] = stage_idle[k];
 
+      // Load the coefficients, shift, offset and mode a cycle after the commit, from the slot of
+      // the committed set, so that their load enables come from a register. The frame's first
+      // pixel reaches them rows later.
+      always_ff @(posedge clk) begin
+        if (rst) begin
+          load_q <= 1'b0;
+        end else begin
+          load_q <= commit;
+        end
+        load_index_q <= queued ? chosen_index : tail_q;
+      end
+
+      assign load_values = set_values[load_index_q];
+
       // Stage controls
       assign stage_commit[k] = commit;
-      assign stage_gate_request[k] = active_enable_q | arm_request_q | armed_q | downstream[k] | upstream[k] | stage_abort[k];
-      assign shadow_coef[k] = shadow_coef_q;
-      assign shadow_shift[k] = shadow_shift_q;
-      assign shadow_offset[k] = shadow_offset_q;
-      assign shadow_height[k] = shadow_height_q;
-      assign shadow_magnitude[k] = shadow_magnitude_q;
+      assign stage_load[k] = load_q;
+      assign stage_gate_request[k] = active_enable_q | arm_request_q | live_q | (set_count_q != 3'd0) |
+                                     load_q | downstream[k] | upstream[k] | stage_abort[k];
+      assign shadow_height[k] = next_values[STAGE_BITS-218 -: 12];
+      assign {shadow_coef[k], shadow_shift[k], shadow_offset[k]} = load_values[STAGE_BITS-1 -: 217];
+      assign shadow_magnitude[k] = load_values[STAGE_BITS-230];
     end
   endgenerate
 
@@ -500,6 +799,10 @@ module config_decoder #(
   endgenerate
 
   // Outputs m0 and m1
+  localparam int OUTPUT_SETS = 4;
+  localparam int OUTPUT_BITS = SOURCES + 1 + 12;
+  localparam int OUTPUT_SELECT = 13;
+
   genvar o;
   generate
     for (o = 0; o < 2; o++) begin : gen_output
@@ -514,21 +817,61 @@ module config_decoder #(
       logic               active_enable_q;
       logic [11:0]        last_row_q;
       logic               arm_request_q;
-      logic               armed_q;
-      logic               armed;
+      logic               live_q;
+      logic               live;
       logic [1:0]         pending_input;
       logic               arm_start;
+      logic               arm_live;
+      logic               arm_set;
       logic               busy_q;
       logic [11:0]        row_q;
       logic               active_valid;
       logic               active_sof;
       logic               pending_start;
+      logic               old_start;
       logic               commit;
       logic               accept;
       logic               row_end;
       logic               single_row;
       logic               frame_end;
 
+      // Pending sets, as for a stage
+      logic [OUTPUT_BITS-1:0]                        shadow_values;
+      logic [OUTPUT_SETS-1:0][OUTPUT_BITS-1:0]       set_values_q;
+      logic [OUTPUT_SETS-1:0][1:0][AGE_BITS-1:0]     set_age_q;
+      logic [2:0]                                    set_count_q;
+      logic [3:0][OUTPUT_BITS-1:0]                         set_values;
+      logic [3:0][1:0][AGE_BITS-1:0]                 set_age;
+      logic [1:0]                                    chosen;
+      logic [1:0]                                    chosen_q;
+      logic [1:0]                                    chosen_index;
+      logic [1:0]                                    newest_index;
+      logic                                          full;
+      logic [AGE_BITS:0]                             head_frame;
+      logic [1:0]                                    head_q;
+      logic [2:0]                                    count_control_q;
+      logic [2:0]                                    count_kept;
+      logic [2:0]                                    count_popped;
+      logic [2:0]                                    count_next;
+      logic                                          queued;
+      logic [1:0]                                    tail_q;
+      logic                                          use_head;
+      logic                                          armed;
+      logic [OUTPUT_BITS-1:0]                        next_values;
+      logic [1:0][AGE_BITS-1:0]                      head_age;
+      logic [SOURCES-1:0]                            head_new;
+      logic [SOURCES-1:0]                            head_select;
+      logic                                          start_head;
+      logic                                          start_now;
+      logic                                          start_any;
+      logic                                          active_new;
+      logic [SOURCES-1:0]                            next_select;
+      logic                                          next_enable;
+      logic [11:0]                                   next_height;
+      logic [SOURCES-1:0]                            new_frame;
+      logic                                          pop;
+      logic                                          push;
+
       assign hit[0] = finish[0] & (finish_target[0] == TARGET);
       assign hit[1] = finish[1] & (finish_target[1] == TARGET);
       assign abort = |(hit & finish_abort);
@@ -557,6 +900,75 @@ module config_decoder #(
         end
       end
 
+      assign shadow_values = {shadow_select_q, shadow_enable_q, shadow_height_q};
+
+      // Next set and the frames that are new for it
+      // Read the sets through four entries, so that no index passes the end
+      always_comb begin
+        for (int set = 0; set < 4; set++) begin
+          set_values[set] = set_values_q[set % OUTPUT_SETS];
+          set_age[set] = set_age_q[set % OUTPUT_SETS];
+        end
+      end
+
+      assign use_head = set_count_q != 3'd0;
+      assign queued = count_control_q != 3'd0;
+      assign next_values = use_head ? set_values[chosen_index] : shadow_values;
+      assign {next_select, next_enable, next_height} = next_values;
+      assign armed = live | queued | arm_set;
+
+      // Compare with the head's ages and with the input's own start in parallel, and choose late
+      assign head_age = set_age[head_q];
+      assign head_select = set_values[head_q][OUTPUT_SELECT +: SOURCES];
+
+      // Take the newest set that the frame at the head's source is new for, among the sets after
+      // the head with the same source, so that a frame that comes late takes the latest values.
+      // The choice is made a cycle ahead from the frame that the source holds, which is the one it
+      // presents: a stage presents a frame's start 12 cycles or more after it took it, and an
+      // input's own start is new for every set. It is cleared after a commit, and leaves out the
+      // newest set where that is replaced.
+      assign head_frame = source_frame(head_select, source_input, source_age);
+
+      always_comb begin
+        logic further;
+        chosen = 2'd0;
+        further = 1'b1;
+        for (int set = 1; set < OUTPUT_SETS; set++) begin
+          logic [1:0] index;
+          index = 2'((int'(head_q) + set) % OUTPUT_SETS);
+          further = further & (3'(set) < count_control_q) &
+                    (set_values[index][OUTPUT_SELECT +: SOURCES] == head_select) &
+                    (head_frame[AGE_BITS-1:0] <= set_age[index][head_frame[AGE_BITS]]);
+          if (further) begin
+            chosen = 2'(set);
+          end
+        end
+      end
+
+      always_ff @(posedge clk) begin
+        if (pop) begin
+          chosen_q <= 2'd0;
+        end else if (arm_set & full & (chosen == 2'(OUTPUT_SETS - 1))) begin
+          chosen_q <= 2'(OUTPUT_SETS - 2);
+        end else begin
+          chosen_q <= chosen;
+        end
+      end
+
+      assign chosen_index = 2'((int'(head_q) + int'(chosen_q)) % OUTPUT_SETS);
+
+      always_comb begin
+        for (int source = 0; source < SOURCES; source++) begin
+          head_new[source] = source_age[source] <= head_age[source_input[source]];
+        end
+      end
+
+      assign new_frame = live ? '1 : queued ? head_new : {{(SOURCES - 2){1'b0}}, 2'b11};
+      assign start_head = |(source_start & head_select & head_new);
+      assign start_now = |(source_start[1:0] & shadow_select_q[1:0]);
+      assign start_any = |(source_start & shadow_select_q);
+      assign active_new = live | (queued ? |(active_select_q & head_new) : |(active_select_q[1:0]));
+
       // Active route, with the height kept as the last row index
       always_ff @(posedge clk) begin
         if (rst) begin
@@ -564,46 +976,99 @@ module config_decoder #(
           active_enable_q <= 1'b0;
           last_row_q <= 12'd0;
         end else if (commit) begin
-          active_select_q <= shadow_select_q;
-          active_enable_q <= shadow_enable_q;
-          last_row_q <= (shadow_height_q == 12'd0) ? 12'd0 : shadow_height_q - 12'd1;
+          active_select_q <= next_select;
+          active_enable_q <= next_enable;
+          last_row_q <= (next_height == 12'd0) ? 12'd0 : next_height - 12'd1;
         end
       end
 
       // Arm as a stage does, or at an abort
       assign pending_input = arm_inputs(shadow_select_q, frame_input);
-      assign arm_start = (|pending_input) ? |(source_start[1:0] & pending_input) : 1'b1;
-      assign armed = armed_q | (arm_request_q & arm_start);
+      assign arm_start = |(source_start[1:0] & pending_input);
+      assign arm_live = arm_request_q & ~live_q & ~(|pending_input);
+      assign arm_set = arm_request_q & ~live_q & (|pending_input) & arm_start &
+                       ~(full & (chosen_q == 2'(OUTPUT_SETS - 1)));
+      assign full = count_control_q == 3'(OUTPUT_SETS);
+      assign newest_index = (tail_q == 2'd0) ? 2'(OUTPUT_SETS - 1) : tail_q - 2'd1;
+      assign live = live_q | (arm_live & ~queued);
+
+      assign pop = commit & queued;
+      assign push = arm_set & ~full & ~(commit & ~queued);
+
+      // Work out the counts after the cycle first and choose by the commit last, which comes late
+      assign count_kept = count_control_q + {2'd0, arm_set & ~full};
+      assign count_popped = count_kept - {1'b0, chosen_q} - 3'd1;
+      assign count_next = ~queued ? {2'd0, arm_set & ~commit} : commit ? count_popped : count_kept;
 
       always_ff @(posedge clk) begin
         if (rst) begin
           arm_request_q <= 1'b0;
-          armed_q <= 1'b0;
+          live_q <= 1'b0;
+        end else begin
+          arm_request_q <= |hit | (arm_request_q & ~((arm_set & ~(full & commit)) | arm_live | (live & commit)));
+          live_q <= abort | (arm_live & queued) | (live & (~commit | (|hit)));
+        end
+      end
+
+      always_ff @(posedge clk) begin
+        if (rst | abort | arm_live) begin
+          set_count_q <= 3'd0;
+          count_control_q <= 3'd0;
+          head_q <= 2'd0;
+          tail_q <= 2'd0;
         end else begin
-          if (|hit) begin
-            arm_request_q <= 1'b1;
-          end else if (armed | commit) begin
-            arm_request_q <= 1'b0;
+          set_count_q <= count_next;
+          count_control_q <= count_next;
+          if (pop) begin
+            head_q <= (chosen_index == 2'(OUTPUT_SETS - 1)) ? 2'd0 : chosen_index + 2'd1;
+          end
+          if (push) begin
+            tail_q <= (tail_q == 2'(OUTPUT_SETS - 1)) ? 2'd0 : tail_q + 2'd1;
+          end
+        end
+      end
+
+      // Write the set at the tail at every arming, or over the newest set when every set waits. A
+      // set that commits in its own cycle is written too but not counted, which keeps the commit
+      // off the write enables.
+      always_ff @(posedge clk) begin
+        for (int set = 0; set < OUTPUT_SETS; set++) begin
+          if (arm_set & ((full ? newest_index : tail_q) == 2'(set))) begin
+            set_values_q[set] <= shadow_values;
+          end
+        end
+      end
+
+      always_ff @(posedge clk) begin
+        for (int set = 0; set < OUTPUT_SETS; set++) begin
+          for (int input_index = 0; input_index < 2; input_index++) begin
+            if (arm_set & ((full ? newest_index : tail_q) == 2'(set))) begin
+              set_age_q[set][input_index] <= AGE_BITS'(source_start[input_index]);
+            end else begin
+              set_age_q[set][input_index] <= age_step(set_age_q[set][input_index], source_start[input_index]);
+            end
           end
-          armed_q <= abort | (|hit & commit) | (armed & ~commit);
         end
       end
 
-      // Detect the commit in the hop, pass a frame from its start to its last line
+      // Detect the commit in the hop, pass a frame from its start to its last line. A frame
+      // that is not new for the next set still passes on the active values.
       assign active_valid = |(source_valid & active_select_q);
       assign active_sof = |(source_sof & active_select_q);
-      assign pending_start = |(source_start & shadow_select_q);
+      assign pending_start = live ? start_any : queued ? start_head : start_now;
       assign commit = armed & ~busy_q & pending_start;
-      assign accept = ~abort & (commit ? shadow_enable_q : busy_q ? active_valid : (active_enable_q & ~armed & active_valid & active_sof));
+      assign old_start = ~armed | (~live & ~active_new &
+                                   ~(|(source_start & next_select & ~active_select_q)));
+      assign accept = ~abort & (commit ? next_enable : busy_q ? active_valid : (active_enable_q & old_start & active_valid & active_sof));
 
       assign sink_active_select[NUM_STAGES+o] = active_select_q;
-      assign sink_pending_select[NUM_STAGES+o] = shadow_select_q;
+      assign sink_pending_select[NUM_STAGES+o] = next_select;
       assign sink_commit[NUM_STAGES+o] = commit;
       assign sink_accept[NUM_STAGES+o] = accept;
 
       // Count passed lines against the height
-      assign row_end = accept & (commit ? |(source_eol & shadow_select_q) : |(source_eol & active_select_q));
-      assign single_row = commit ? (shadow_height_q[11:1] == 11'd0) : (last_row_q == 12'd0);
+      assign row_end = accept & (commit ? |(source_eol & next_select) : |(source_eol & active_select_q));
+      assign single_row = commit ? (next_height[11:1] == 11'd0) : (last_row_q == 12'd0);
       assign frame_end = row_end & (busy_q ? (row_q == last_row_q) : single_row);
 
       always_ff @(posedge clk) begin
diff --git a/rtl/filter_stage.sv b/rtl/filter_stage.sv
index 08e8e90..288c5df 100644
--- a/rtl/filter_stage.sv
+++ b/rtl/filter_stage.sv
@@ -12,6 +12,7 @@ module filter_stage #(
   input  logic         in_eol,
   input  logic [11:0]  in_pixel,
   input  logic         commit,
+  input  logic         load,
   // The port name is fixed by the interface, and Verilator flags it as a C++ word.
   /* verilator lint_off SYMRSVDWORD */
   input  logic         abort,
@@ -183,7 +184,7 @@ module filter_stage #(
   mac_array u_mac_array (
     .clk         (stage_clk),
     .rst         (rst),
-    .commit      (commit),
+    .commit      (load),
     .shadow_coef (shadow_coef),
     .pixel       (pixel),
     .product     (product)
@@ -203,7 +204,7 @@ module filter_stage #(
     .clk           (stage_clk),
     .rst           (rst),
     .frame_abort   (abort),
-    .commit        (commit),
+    .commit        (load),
     .shadow_shift  (shadow_shift),
     .shadow_offset (shadow_offset),
     .shadow_magnitude (shadow_magnitude),
diff --git a/rtl/stencil_array.sv b/rtl/stencil_array.sv
index ee798f8..fd67149 100644
--- a/rtl/stencil_array.sv
+++ b/rtl/stencil_array.sv
@@ -103,6 +103,7 @@ module stencil_array #(
   logic [NUM_STAGES-1:0]         sink_start;
   logic [NUM_STAGES-1:0]         stage_busy;
   logic [NUM_STAGES-1:0]         stage_commit;
+  logic [NUM_STAGES-1:0]         stage_load;
   logic [NUM_STAGES-1:0]         stage_abort;
   logic [NUM_STAGES-1:0]         stage_downstream;
   logic [NUM_STAGES-1:0]         stage_upstream;
@@ -146,6 +147,7 @@ module stencil_array #(
     .sink_accept         (sink_accept),
     .sink_start          (sink_start),
     .stage_commit        (stage_commit),
+    .stage_load          (stage_load),
     .stage_abort         (stage_abort),
     .stage_downstream    (stage_downstream),
     .stage_upstream      (stage_upstream),
@@ -216,6 +218,7 @@ module stencil_array #(
         .in_eol           (stage_in_eol[k]),
         .in_pixel         (stage_in_pixel[k]),
         .commit           (stage_commit[k]),
+        .load             (stage_load[k]),
         .abort            (stage_abort[k]),
         .downstream       (stage_downstream[k]),
         .upstream         (stage_upstream[k]),
