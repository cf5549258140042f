diff -ru a/rtl/deskew.sv b/rtl/deskew.sv
--- a/rtl/deskew.sv
+++ b/rtl/deskew.sv
@@ -65,19 +65,27 @@
 
   assign flushing = draining | {2{phy_reset_q}};
 
-  // alignment fifos, placed with their lanes
+  // alignment fifos, placed with their lanes. five entries hold the longest wait of 4 cycles that
+  // independent lane drift gives, and the sixth keeps the first stalled cycle out of the elastic buffer
+  localparam int ALIGN_DEPTH = 6;
+
+  function automatic logic [2:0] align_step(input logic [2:0] pointer, input logic [1:0] count);
+    logic [3:0] sum;
+    sum = {1'b0, pointer} + {2'b00, count};
+    return sum >= 4'(ALIGN_DEPTH) ? 3'(sum - 4'(ALIGN_DEPTH)) : sum[2:0];
+  endfunction
 
   for (genvar lane = 0; lane < 20; lane++) begin : g_lane
     localparam int SUB = lane / 10;
 
-    logic [31:0] entry_data [4];
-    logic [3:0] entry_wait [4];
-    logic [3:0] entry_ready;
+    logic [31:0] entry_data [ALIGN_DEPTH];
+    logic [3:0] entry_wait [ALIGN_DEPTH];
+    logic [ALIGN_DEPTH-1:0] entry_ready;
     logic [1:0] offset;
-    logic [1:0] write_pointer;
-    logic [1:0] second_pointer;
-    logic [1:0] head_pointer;
-    logic [1:0] after_head;
+    logic [2:0] write_pointer;
+    logic [2:0] second_pointer;
+    logic [2:0] head_pointer;
+    logic [2:0] after_head;
     logic [2:0] occupancy;
     logic full;
     logic push;
@@ -87,19 +95,20 @@
     logic step_eligible;
 
     assign offset = lane_offset[2*lane +: 2];
-    assign after_head = head_pointer + 2'd1;
-    assign second_pointer = write_pointer + 2'd1;
+    assign after_head = align_step(head_pointer, 2'd1);
+    assign second_pointer = align_step(write_pointer, 2'd1);
 
     // a full fifo takes a word in the cycle that releases its head
-    assign full = occupancy[2];
+    assign full = occupancy == 3'(ALIGN_DEPTH);
     assign push = word_valid[lane] & ~draining[SUB] & (~full | release_now[SUB]);
     assign pop[lane] = push | (word_valid[lane] & draining[SUB]);
 
     // a second visible word is taken as well when two entries are free after this cycle's release
-    assign push_second = push & second_valid[lane] & (occupancy < 3'd3 | (occupancy == 3'd3 & release_now[SUB]));
+    assign push_second = push & second_valid[lane]
+                       & (occupancy < 3'(ALIGN_DEPTH - 1) | (occupancy == 3'(ALIGN_DEPTH - 1) & release_now[SUB]));
     assign pop_second[lane] = push_second;
 
-    for (genvar entry = 0; entry < 4; entry++) begin : g_entry
+    for (genvar entry = 0; entry < ALIGN_DEPTH; entry++) begin : g_entry
       logic entry_write;
       logic entry_second;
       logic entry_clk;
@@ -107,8 +116,8 @@
       logic [1:0] entry_delay;
       logic [3:0] entry_cycles;
 
-      assign entry_second = push_second && second_pointer == 2'(entry);
-      assign entry_write = (push && write_pointer == 2'(entry)) || entry_second;
+      assign entry_second = push_second && second_pointer == 3'(entry);
+      assign entry_write = (push && write_pointer == 3'(entry)) || entry_second;
 
       clock_gate u_entry_gate (
         .clk         (ck_core),
@@ -157,8 +166,8 @@
           head_pointer <= '0;
           occupancy <= '0;
         end else begin
-          write_pointer <= write_pointer + {1'b0, push} + {1'b0, push_second};
-          head_pointer <= head_pointer + {1'b0, release_now[SUB]};
+          write_pointer <= align_step(write_pointer, {1'b0, push} + {1'b0, push_second});
+          head_pointer <= align_step(head_pointer, {1'b0, release_now[SUB]});
           occupancy <= occupancy + {2'b00, push} + {2'b00, push_second} - {2'b00, release_now[SUB]};
         end
         visible_q[lane] <= word_valid[lane];
@@ -210,8 +219,9 @@
       release_wait[40*sub +: 40] <= head_wait[40*sub +: 40];
     end
 
-    // drain until the lanes are quiet
-    assign drain_start[sub] = |overrun[10*sub +: 10];
+    // drain until the lanes are quiet; a drain discards every word, so an overrun found while
+    // draining is ignored, because a drained word may wait in its entry and meet the pop check
+    assign drain_start[sub] = |overrun[10*sub +: 10] & ~flushing[sub];
 
     // counts down the quiet cycles still needed, in two bytes to keep the borrow short; any
     // word shown restarts the count
@@ -295,7 +305,7 @@
   end
 
   assign drain_active = draining;
-  assign overflow_set = overrun;
+  assign overflow_set = overrun & ~{{10{flushing[1]}}, {10{flushing[0]}}};
 
   always_ff @(posedge ck_core) begin
     if (!rst_n) begin
diff -ru a/rtl/lane_receiver.sv b/rtl/lane_receiver.sv
--- a/rtl/lane_receiver.sv
+++ b/rtl/lane_receiver.sv
@@ -144,7 +144,9 @@
     assign buffer[entry] = entry_word;
   end
 
-  // lap alarm on the read pointer seen from the lane, compared a cycle late like the overrun test
+  // lap alarm on the read pointer seen from the lane, compared a cycle late like the overrun test.
+  // that pointer trails the core's, so inside the stall tolerance the lane sees a lead of up to
+  // D + 2 (7 at depth 4) without any lap
 
   logic [WIDTH-1:0] read_gray;
   logic [WIDTH-1:0] read_gray_lane;
@@ -168,7 +170,7 @@
   always_ff @(posedge rck) begin
     if (!lane_rst_n) begin
       lap_alarm <= 1'b0;
-    end else if (lead(write_pointer_late, read_pointer_lane) > WIDTH'(DEPTH)) begin
+    end else if ({1'b0, lead(write_pointer_late, read_pointer_lane)} > (WIDTH+1)'(DEPTH + 4)) begin
       lap_alarm <= 1'b1;
     end
   end
