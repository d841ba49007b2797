Release 1.4, arming and long lines: the RTL change, applied with patch -p1 after eco/1_rtl.patch and
eco/2_bench.patch to a copy of the frozen sources

diff --git a/rtl/config_decoder.sv b/rtl/config_decoder.sv
index 8d3bdb9..07011b4 100644
--- a/rtl/config_decoder.sv
+++ b/rtl/config_decoder.sv
@@ -203,6 +203,41 @@ module config_decoder #(
   assign stage_downstream = downstream;
   assign stage_upstream = upstream;
 
+  // Follow a source select to the inputs that its frames come from, one step per stage
+  function automatic logic [1:0] arm_inputs(input logic [SOURCES-1:0] select,
+                                            input logic [NUM_STAGES-1:0][1:0] stage_input);
+    arm_inputs = select[1:0];
+    for (int stage = 0; stage < NUM_STAGES; stage++) begin
+      if (select[2 + stage]) begin
+        arm_inputs = arm_inputs | stage_input[stage];
+      end
+    end
+  endfunction
+
+  // Trace the frames of each stage back to an input: a stage with its shadow join bit set takes
+  // them from the stage below, else from its shadow source, which equals the active one unless a
+  // packet waits. Each step follows one more stage of a chain, so a chain that ends at a code with
+  // no source or loops back through a stage reaches no input. The trace is registered from the
+  // next shadow values, which keeps the chain off the commit paths and still gives it in the
+  // first cycle after a packet.
+  logic [NUM_STAGES-1:0][SOURCES-1:0]         frame_source_next;
+  logic [NUM_STAGES-1:0][NUM_STAGES-1:0][1:0] frame_input_step;
+  logic [NUM_STAGES-1:0][1:0]                 frame_input;
+
+  generate
+    for (k = 0; k < NUM_STAGES; k++) begin : gen_frame_input
+      assign frame_input_step[0][k] = frame_source_next[k][1:0];
+
+      for (i = 1; i < NUM_STAGES; i++) begin : gen_step
+        assign frame_input_step[i][k] = arm_inputs(frame_source_next[k], frame_input_step[i-1]);
+      end
+    end
+  endgenerate
+
+  always_ff @(posedge clk) begin
+    frame_input <= frame_input_step[NUM_STAGES-1];
+  end
+
   // Stages
   generate
     for (k = 0; k < NUM_STAGES; k++) begin : gen_stage
@@ -218,9 +253,10 @@ module config_decoder #(
       logic [SOURCES-1:0] active_select_q;
       logic               active_enable_q;
       logic               arm_request_q;
-      logic               arm_input_q;
       logic               armed_q;
       logic               armed;
+      logic [1:0]         pending_input;
+      logic               arm_start;
       logic               partner_busy;
       logic               active_valid;
       logic               active_sof;
@@ -310,6 +346,7 @@ module config_decoder #(
         assign shadow_join = 1'b0;
         assign split = 1'b0;
         assign commit_join = 1'b0;
+        assign pending_input = arm_inputs(shadow_select_q, frame_input);
       end else begin : gen_join
         logic shadow_join_q;
         logic active_join_q;
@@ -343,6 +380,9 @@ module config_decoder #(
         // chain through the stages one step long.
         assign split = armed & ~shadow_join & downstream[k] & stage_idle[k] & start_basic[k-1];
         assign commit_join = armed & shadow_join & stage_idle[k] & start_full[k-1];
+
+        // A joined or joining stage changes at a frame start of the stage below
+        assign pending_input = (downstream[k] | shadow_join) ? frame_input[k-1] : arm_inputs(shadow_select_q, frame_input);
       end
 
       // Active route
@@ -356,24 +396,35 @@ module config_decoder #(
         end
       end
 
-      // Arm at the carrying input's start of frame. An abort arms the stage from
-      // the next cycle, and the beat that the stage would take in the abort cycle
-      // is dropped instead.
-      assign armed = armed_q | (arm_request_q & (arm_input_q ? source_start[1] : source_start[0]));
+      // Next frames of this stage, as its shadow route will hold them after this cycle
+      logic       route_write;
+      logic [3:0] route_value;
+      logic       join_next;
+
+      assign route_write = (hit[1] & write_slot[1][ROUTE_SLOT]) | (hit[0] & write_slot[0][ROUTE_SLOT]);
+      assign route_value = (hit[1] & write_slot[1][ROUTE_SLOT]) ? write_value[1][ROUTE_BASE +: 4] : write_value[0][ROUTE_BASE +: 4];
+      assign join_next = (k > 0) & (route_write ? route_value[3] : shadow_join);
+      assign frame_source_next[k] = rst ? source_bits(3'd0) :
+                                    join_next ? SOURCES'(1) << (k + 1) :
+                                    route_write ? source_bits(route_value[2:0]) : shadow_select_q;
+
+      // Arm at the start of frame of the input that the pending frames come from, or at once when
+      // no input leads to them. An abort arms the stage from the next cycle, and the beat that the
+      // stage would take in the abort cycle is dropped instead.
+      assign arm_start = (|pending_input) ? |(source_start[1:0] & pending_input) : 1'b1;
+      assign armed = armed_q | (arm_request_q & arm_start);
 
       always_ff @(posedge clk) begin
         if (rst) begin
           arm_request_q <= 1'b0;
-          arm_input_q <= 1'b0;
           armed_q <= 1'b0;
         end else begin
           if (|hit) begin
             arm_request_q <= 1'b1;
-            arm_input_q <= hit[1];
           end else if (armed | commit) begin
             arm_request_q <= 1'b0;
           end
-          armed_q <= abort_hit[k] | (armed & ~commit);
+          armed_q <= abort_hit[k] | (|hit & commit) | (armed & ~commit);
         end
       end
 
@@ -463,9 +514,10 @@ module config_decoder #(
       logic               active_enable_q;
       logic [11:0]        last_row_q;
       logic               arm_request_q;
-      logic               arm_input_q;
       logic               armed_q;
       logic               armed;
+      logic [1:0]         pending_input;
+      logic               arm_start;
       logic               busy_q;
       logic [11:0]        row_q;
       logic               active_valid;
@@ -518,22 +570,22 @@ module config_decoder #(
         end
       end
 
-      // Arm at the carrying input's start of frame, or at an abort
-      assign armed = armed_q | (arm_request_q & (arm_input_q ? source_start[1] : source_start[0]));
+      // Arm as a stage does, or at an abort
+      assign pending_input = arm_inputs(shadow_select_q, frame_input);
+      assign arm_start = (|pending_input) ? |(source_start[1:0] & pending_input) : 1'b1;
+      assign armed = armed_q | (arm_request_q & arm_start);
 
       always_ff @(posedge clk) begin
         if (rst) begin
           arm_request_q <= 1'b0;
-          arm_input_q <= 1'b0;
           armed_q <= 1'b0;
         end else begin
           if (|hit) begin
             arm_request_q <= 1'b1;
-            arm_input_q <= hit[1];
           end else if (armed | commit) begin
             arm_request_q <= 1'b0;
           end
-          armed_q <= abort | (armed & ~commit);
+          armed_q <= abort | (|hit & commit) | (armed & ~commit);
         end
       end
 
diff --git a/rtl/stage_control.sv b/rtl/stage_control.sv
index e1a8c4b..c21f1cf 100644
--- a/rtl/stage_control.sv
+++ b/rtl/stage_control.sv
@@ -100,14 +100,16 @@ module stage_control #(
   logic [TAGS-1:0] tag_sof_q;
   logic [TAGS-1:0] tag_eol_q;
 
-  logic [12:0]       column_q;
-  logic [3:0][12:0]  length_q;
-  logic [12:0]       tail_in_last_q;
-  logic [12:0]       tail_out_last_q;
+  logic [16:0]       column_q;
+  logic [15:0]       column_counted;
+  logic [3:0][15:0]  length_q;
+  logic [16:0]       tail_in_last_q;
+  logic [15:0]       tail_out_last_q;
   logic              tail_emit_q;
-  logic [12:0]       out_last;
+  logic [15:0]       out_last;
+  logic [16:0]       out_end;
   logic              beyond;
-  logic [13:0]       tail_column;
+  logic [17:0]       tail_column;
   logic              tail_fits;
   logic              window_eol;
 
@@ -158,7 +160,8 @@ module stage_control #(
   // SRAM controls leave the start of frame out of their path.
   assign memory_shift = run_accept | flush_pixel;
 
-  assign last_column = (slot_q == last_slot_q) & (word_q == last_word_q);
+  // End a flush row at the last column of the frame's last line, which the newest length holds
+  assign last_column = (column_q == {1'b0, length_q[0]});
   assign line_end = accept ? beat_eol : (flush_pixel & last_column);
 
   // Decode the tail cycles after each line
@@ -170,9 +173,10 @@ module stage_control #(
   // Columns that arrive past it enter the window as copies of it. Columns past the end of the
   // driving line come from tail shifts, so an output row can be at most six pixels longer.
   assign out_last = (upstream_q | downstream_q) ? length_q[3] : length_q[1];
-  assign beyond = column_q > out_last;
-  assign tail_column = {1'b0, tail_in_last_q} + {11'd0, tail_count_q} - 14'd1;
-  assign tail_fits = tail_active_q & ~tail_column[13] & (tail_column[12:0] <= tail_out_last_q);
+  assign out_end = {1'b0, out_last} + 17'd2;
+  assign beyond = column_q > {1'b0, out_last};
+  assign tail_column = {1'b0, tail_in_last_q} + {15'd0, tail_count_q} - 18'd1;
+  assign tail_fits = tail_active_q & ~tail_column[17] & (tail_column[16:0] <= {1'b0, tail_out_last_q});
   assign window_load = pixel_shift & ~beyond;
   assign tail_shift = tail_first | tail_second | (tail_fits & (tail_count_q >= 3'd2)) | (pixel_shift & beyond);
 
@@ -209,11 +213,11 @@ module stage_control #(
   // second tail shift.
   always_comb begin
     if (pixel_shift) begin
-      has_output = (column_q >= 13'd2) & (column_q <= out_last + 13'd2);
-      window_eol = (column_q == out_last + 13'd2);
+      has_output = (column_q >= 17'd2) & (column_q <= out_end);
+      window_eol = (column_q == out_end);
     end else begin
       has_output = tail_fits;
-      window_eol = tail_fits & (tail_column[12:0] == tail_out_last_q);
+      window_eol = tail_fits & (tail_column[16:0] == {1'b0, tail_out_last_q});
     end
   end
 
@@ -306,18 +310,27 @@ module stage_control #(
     end
   end
 
-  // Count columns, and keep the last column of the latest lines for the output rows
+  // Count columns, and keep the last column of the latest lines for the output rows. Kept
+  // lengths hold at 65,535, so a longer line counts as 65,536 pixels. The count itself holds at
+  // 65,538, past the last output column of any row, so that it never wraps and no column past
+  // a row's end matches it.
   always_ff @(posedge clk) begin
     if (rst | frame_abort) begin
-      column_q <= 13'd0;
+      column_q <= 17'd0;
     end else if (pixel_shift) begin
-      column_q <= line_end ? 13'd0 : column_q + 13'd1;
+      if (line_end) begin
+        column_q <= 17'd0;
+      end else if (column_q != 17'h10002) begin
+        column_q <= column_q + 17'd1;
+      end
     end
   end
 
+  assign column_counted = column_q[16] ? 16'hFFFF : column_q[15:0];
+
   always_ff @(posedge clk) begin
     if (pixel_shift & line_end) begin
-      length_q <= {length_q[2:0], column_q};
+      length_q <= {length_q[2:0], column_counted};
       tail_in_last_q <= column_q;
       tail_out_last_q <= out_last;
       tail_emit_q <= emit;
