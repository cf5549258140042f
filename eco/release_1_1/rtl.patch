diff -ru a/rtl/balsamroot.sv b/rtl/balsamroot.sv
--- a/rtl/balsamroot.sv
+++ b/rtl/balsamroot.sv
@@ -175,6 +175,7 @@
   logic [19:0] word_pop;
   logic [19:0] second_pop;
   logic [19:0] lane_overrun;
+  logic [1:0] drain_active;
   logic [19:0] lane_lap;
 
   assign lane_dq[0] = lane0_dq;
@@ -237,6 +238,7 @@
       .second_data  (second_data[32*lane +: 32]),
       .pop          (word_pop[lane]),
       .pop_second   (second_pop[lane]),
+      .draining     (drain_active[lane / 10]),
       .overrun      (lane_overrun[lane]),
       .lap          (lane_lap[lane])
     );
@@ -246,7 +248,6 @@
 
   logic [39:0] lane_offset;
   logic [15:0] drain_cycles;
-  logic [1:0] drain_active;
   logic [19:0] slip_set;
   logic [19:0] overflow_set;
   logic [1:0] flush_set;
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
diff -ru a/rtl/lane_receiver.sv b/rtl/lane_receiver.sv
--- a/rtl/lane_receiver.sv
+++ b/rtl/lane_receiver.sv
@@ -17,6 +17,7 @@
   output logic [31:0] second_data,
   input  logic        pop,
   input  logic        pop_second,
+  input  logic        draining,
   output logic        overrun,
   output logic        lap
 );
@@ -144,7 +145,9 @@
     assign buffer[entry] = entry_word;
   end
 
-  // lap alarm on the read pointer seen from the lane, compared a cycle late like the overrun test
+  // lap alarm on the read pointer seen from the lane, compared a cycle late like the overrun test.
+  // that pointer trails the core's, so inside the stall tolerance the lane sees a lead of up to
+  // D + 2 (7 at depth 4) without any lap
 
   logic [WIDTH-1:0] read_gray;
   logic [WIDTH-1:0] read_gray_lane;
@@ -168,7 +171,7 @@
   always_ff @(posedge rck) begin
     if (!lane_rst_n) begin
       lap_alarm <= 1'b0;
-    end else if (lead(write_pointer_late, read_pointer_lane) > WIDTH'(DEPTH)) begin
+    end else if ({1'b0, lead(write_pointer_late, read_pointer_lane)} > (WIDTH+1)'(DEPTH + 4)) begin
       lap_alarm <= 1'b1;
     end
   end
@@ -255,7 +258,8 @@
 
   // a word popped in the first cycle that shows it cannot have been rewritten, and the later lead
   // cannot tell a rewrite just before its pop from one just after it, so only words that waited
-  // are tested; the delayed pointer still lacks the word exactly in that first cycle
+  // are tested; the delayed pointer still lacks the word exactly in that first cycle. A drain pops
+  // one word a cycle and discards it, so its pops, which may wait without any rewrite, are not tested.
   logic [3:0] popped_waited;
   logic [WIDTH-1:0] read_history [4];
   logic read_overrun;
@@ -265,7 +269,7 @@
     if (!core_rst_n) begin
       popped_waited <= '0;
     end else begin
-      popped_waited <= {popped_waited[2:0], pop && write_pointer_core != read_pointer};
+      popped_waited <= {popped_waited[2:0], pop && !draining && write_pointer_core != read_pointer};
     end
   end
 
