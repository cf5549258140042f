diff -ru a/tb/balsamroot_tb.sv b/tb/balsamroot_tb.sv
--- a/tb/balsamroot_tb.sv	2026-12-24 16:46:29.759117675 +0000
+++ b/tb/balsamroot_tb.sv	2026-12-24 16:46:37.671588985 +0000
@@ -1154,8 +1154,8 @@
                    u_reads.max_latency_ps));
   endtask
 
-  // lanes whose lap alarm must show, and alarms seen, both until the next reset
-  bit [19:0] lap_due = '0;
+  // lanes that overran, and alarms seen, both until the next reset
+  bit [19:0] overran = '0;
   bit [19:0] lap_seen = '0;
   logic [19:0] episode_overflow;
 
@@ -1208,14 +1208,12 @@
         fail($sformatf("stall of %0d cycles: LANE_OVERFLOW in subchannel %0d without FLUSH", low, sub));
       end
     end
-    // with the stream still running, an overrun means that the writer led the read pointer by more
-    // than D, and the lane's copy of the read pointer is older still, so its sticky alarm must show
-    if (gap_at < 0) begin
-      lap_due |= overflow[19:0];
-    end
-    if ((lap[19:0] & lap_due) != lap_due) begin
-      fail($sformatf("stall of %0d cycles: LANE_LAP %h lacks lanes %h that overran", low, lap[19:0],
-                     lap_due & ~lap[19:0]));
+    // the lap alarm trips only at a lead of more than D + 4, so an overrun need not set it, but a lane
+    // that never overran must not show it
+    overran |= overflow[19:0];
+    if ((lap[19:0] & ~overran) != '0) begin
+      fail($sformatf("stall of %0d cycles: LANE_LAP %h on lanes %h that did not overrun", low, lap[19:0],
+                     lap[19:0] & ~overran));
     end
     if ((lap[19:0] & lap_seen) != lap_seen) begin
       fail($sformatf("stall of %0d cycles: LANE_LAP %h cleared lanes %h without a reset", low, lap[19:0],
@@ -1268,8 +1266,45 @@
     expect_clean(what);
   endtask
 
+  // from empty buffers with ready low throughout, each lane pops its first six words into its alignment FIFO
+  // as in a stream without a stall, so it sees a lead of at most D + 2 until it sees the sixth pop and of at
+  // most N - 6 after it, and a burst of N = D + 10 words must therefore leave LANE_LAP clear
+  task automatic burst_episode(int words);
+    logic [63:0] overflow;
+    logic [63:0] flush;
+    logic [63:0] lap;
+    clear_status_counts();
+    u_resets.drain_expected = 1'b1;
+    u_controller.ready_plan.delete();
+    repeat (words + 100) begin
+      u_controller.ready_plan.push_back(1'b0);
+    end
+    u_controller.ready_mode = u_controller.READY_PLAN;
+    stream(words);
+    quiesce(600, $sformatf("burst of %0d words with ready low", words));
+    u_controller.ready_mode = u_controller.READY_HIGH;
+    u_resets.drain_expected = 1'b0;
+
+    reg_read(REG_LANE_OVERFLOW, overflow);
+    reg_read(REG_FLUSH, flush);
+    reg_read(REG_LANE_LAP, lap);
+    note($sformatf("burst of %0d words with ready low: FLUSH %b, LANE_OVERFLOW %h, LANE_LAP %h", words,
+                   flush[1:0], overflow[19:0], lap[19:0]));
+    if (lap[19:0] != '0) begin
+      fail($sformatf("burst of %0d words with ready low: LANE_LAP %h, but no lane can lead by more than D + 4",
+                     words, lap[19:0]));
+    end
+    reg_write(REG_LANE_OVERFLOW, 64'hf_ffff);
+    reg_write(REG_FLUSH, 64'h3);
+
+    clear_status_counts();
+    stream(60);
+    quiesce(300, "stream after the burst");
+    expect_clean("stream after the burst");
+  endtask
+
   // lanes 1 and 19 are moved two cycles ahead of the rest of their subchannels, 1 ps a cycle, so
-  // that they alone wait two cycles. A stall of D - 1 cycles then stops their pops for D - 2 cycles
+  // that they alone wait two cycles. A stall of D + 1 cycles then stops their pops for D - 2 cycles
   // and leaves one word in their buffers beyond D cycles, while the other lanes stay well inside.
   // Only the check after the pop can see an overrun of one word.
   task automatic lone_overrun();
@@ -1284,10 +1319,10 @@
     end
     u_phy.shift_from = core_cycle();
     cycles(most + 20);
-    overrun_episode(depth - 1, -1, flushed);
+    overrun_episode(depth + 1, -1, flushed);
     if (flushed != 2'b11 || !episode_overflow[1] || !episode_overflow[19]) begin
       fail($sformatf("stall of %0d cycles with lanes 1 and 19 alone two cycles early: FLUSH %b, LANE_OVERFLOW %h, expected both to overrun",
-                     depth - 1, flushed, episode_overflow));
+                     depth + 1, flushed, episode_overflow));
     end
   endtask
 
@@ -1393,16 +1428,17 @@
     end
     reg_write(REG_LANE_OFFSET, 64'h0);
 
-    // beyond the tolerance: the pops of lane 0, which waits two cycles, stop for low - 1 cycles
+    // beyond the tolerance: the pops of lane 0, which waits two cycles and has three spare alignment
+    // entries, stop for low - 3 cycles, and those of subchannel B, with five spare, for low - 5
     for (int low = allowance + 1; low <= depth + 6; low++) begin
       overrun_episode(low, -1, flushed);
-      if (low >= depth - 1 && !flushed[0]) begin
+      if (low >= depth + 1 && !flushed[0]) begin
         fail($sformatf("stall of %0d cycles stops lane 0's pops for %0d cycles at depth %0d, but no flush of A",
-                       low, low - 1, depth));
+                       low, low - 3, depth));
       end
-      if (low >= depth + 1 && !flushed[1]) begin
+      if (low >= depth + 3 && !flushed[1]) begin
         fail($sformatf("stall of %0d cycles stops subchannel B's pops for %0d cycles at depth %0d, but no flush of B",
-                       low, low - 3, depth));
+                       low, low - 5, depth));
       end
     end
 
@@ -1424,15 +1460,16 @@
     wait_ready(400, "rst_phy_n after the stalls");
     cycles(4);
     reg_expect(REG_LANE_LAP, 64'h0, 64'hffff_ffff_ffff_ffff, "LANE_LAP after rst_phy_n");
-    lap_due = '0;
+    overran = '0;
     lap_seen = '0;
     overrun_episode(depth + 6, -1, flushed);
     pulse_reset(1'b1, 1'b0, 8 * period_ps + 291);
     wait_ready(400, "rst_core_n after the stalls");
     cycles(4);
     reg_expect(REG_LANE_LAP, 64'h0, 64'hffff_ffff_ffff_ffff, "LANE_LAP after rst_core_n");
-    lap_due = '0;
+    overran = '0;
     lap_seen = '0;
+    burst_episode(depth + 10);
 
     // stalls of exactly the tolerance with every lane at each phase step
     tolerance_sweep();
@@ -1692,7 +1729,7 @@
   endtask
 
   // lanes l and l + 10 are two cycles ahead of the rest, so that they alone wait two cycles, and a
-  // stall of D - 1 cycles keeps their words D - 2 cycles past the first pop. Their entries are then
+  // stall of D + 1 cycles keeps their words D - 2 cycles past the first pop. Their entries are then
   // rewritten before the pop, but the lead test sees the rewrite only from D cycles on, so the check
   // after the pop must flag it. +lone_lag=N puts the rck edges N ps after ck_core.
   task automatic lone_overruns(int lag_ps);
@@ -1704,11 +1741,11 @@
         target_ps[lane] = lag_ps + ((lane % 10 == lone) ? 0 : 2 * int'(period_ps)) - lane_bias_ps[lane];
       end
       move_lanes(target_ps, 3);
-      overrun_episode(depth - 1, -1, flushed);
+      overrun_episode(depth + 1, -1, flushed);
       expected = (20'h1 << lone) | (20'h1 << (lone + 10));
       if (flushed != 2'b11 || episode_overflow != expected) begin
         fail($sformatf("stall of %0d cycles with lanes %0d and %0d alone two cycles early, rck %0d ps after ck_core: FLUSH %b, LANE_OVERFLOW %h, expected %h",
-                       depth - 1, lone, lone + 10, lag_ps, flushed, episode_overflow, expected));
+                       depth + 1, lone, lone + 10, lag_ps, flushed, episode_overflow, expected));
       end
     end
   endtask
