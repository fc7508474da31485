diff -ruN a/model/wfu_ref_pkg.sv b/model/wfu_ref_pkg.sv
--- a/model/wfu_ref_pkg.sv
+++ b/model/wfu_ref_pkg.sv
@@ -44,6 +44,10 @@
   localparam int COUNT_RETIRES_DROPPED = 6;
   localparam int COUNT_RESULTS_DROPPED = 7;
   localparam int COUNT_FLAGS           = 8;
+  localparam int COUNT_INTAKE_STALLS   = 9;
+  localparam int COUNT_WARP_STALLS     = 10;
+  localparam int COUNT_LAST            = 10;
+  localparam int COUNT_LIMIT           = 65535;
 
   // ------------------------------------------------------------------------
   // Port fields
@@ -343,6 +347,14 @@
     bit               flag_retire;
     bit               flag_result;
 
+    // stall cycles at the intake (0) and on the warp bus (1), never cleared,
+    // and their totals at the last clear or core reset
+    longint           stall_seen[2];
+    longint           stall_before[2];
+    longint           stall_base_low[2];
+    longint           stall_base_high[2];
+    int               stall_streak;
+
     // liveness
     longint           last_activity;
     int               flush_interval;
@@ -362,6 +374,11 @@
       quads_left = 0;
       last_accepted_id = 0;
       settled_activity = -1;
+      foreach (stall_seen[i]) begin
+        stall_seen[i] = 0;
+        stall_before[i] = 0;
+      end
+      stall_streak = 0;
       prediction = new();
       reset();
     endfunction
@@ -393,6 +410,19 @@
       late_accepted = 0;
       flag_retire = 0;
       flag_result = 0;
+      foreach (stall_seen[i]) begin
+        stall_base_low[i] = stall_seen[i];
+        stall_base_high[i] = stall_seen[i];
+      end
+    endfunction
+
+    // A clear that reached the core somewhere between two totals, with the
+    // stall counts still running
+    function void clear_stalls_between(longint low[2], longint high[2]);
+      foreach (stall_seen[i]) begin
+        stall_base_low[i] = low[i];
+        stall_base_high[i] = high[i];
+      end
     endfunction
 
     function bit tile_index_free(bit [11:0] index);
@@ -837,8 +867,41 @@
     // Event counters read back over the ring
     // ----------------------------------------------------------------------
 
+    // One core cycle at the ports, out of reset
+    function void stall(bit intake, bit warp);
+      stall_before = stall_seen;
+      if (intake) stall_seen[0]++;
+      if (warp) stall_seen[1]++;
+      if (intake && warp) stall_streak++;
+      else stall_streak = 0;
+    endfunction
+
+    function longint limited(longint value);
+      return (value > COUNT_LIMIT) ? COUNT_LIMIT : value;
+    endfunction
+
+    // A snapshot of a stall counter taken while the total moved from first to last.
+    // The counter may lag its stall by one cycle, so the low end is the total
+    // one cycle before the snapshot was asked for.
+    function void check_stall_window(int index, longint value, longint first, longint last);
+      int     side;
+      longint low;
+      longint high;
+      side = index - COUNT_INTAKE_STALLS;
+      low = limited(first - stall_base_high[side]);
+      high = limited(last - stall_base_low[side]);
+      if (value < low || value > high) begin
+        if (low == high) fail($sformatf("event counter %0d reads %0d, expected %0d", index, value, low));
+        else fail($sformatf("event counter %0d reads %0d, expected %0d to %0d", index, value, low, high));
+      end
+    endfunction
+
     function void check_counter(int index, longint value);
       longint expected;
+      if (index == COUNT_INTAKE_STALLS || index == COUNT_WARP_STALLS) begin
+        check_stall_window(index, value, stall_seen[index - COUNT_INTAKE_STALLS], stall_seen[index - COUNT_INTAKE_STALLS]);
+        return;
+      end
       if (index == COUNT_HELD) begin
         if (value < count[COUNT_REQUESTS] || value > count[COUNT_REQUESTS] + late_accepted)
           fail($sformatf("event counter 1 (held) reads %0d, expected %0d to %0d", value, count[COUNT_REQUESTS],
diff -ruN a/tb/wfu_runs_pkg.sv b/tb/wfu_runs_pkg.sv
--- a/tb/wfu_runs_pkg.sv
+++ b/tb/wfu_runs_pkg.sv
@@ -202,7 +202,7 @@
     // Every counter against the model, with the block quiet
     task check_counters();
       bit [15:0] value;
-      for (int index = 0; index <= COUNT_FLAGS + 1; index++) begin
+      for (int index = 0; index <= COUNT_LAST + 1; index++) begin
         read_counter(index, value);
         model.check_counter(index, value);
       end
@@ -215,6 +215,14 @@
       model.clear_counts();
     endtask
 
+    // A stall counter read while its port may still be stalling
+    task check_stall_counter(int index, output bit [15:0] value);
+      longint first;
+      first = model.stall_before[index - COUNT_INTAKE_STALLS];
+      read_counter(index, value);
+      model.check_stall_window(index, value, first, model.stall_seen[index - COUNT_INTAKE_STALLS]);
+    endtask
+
     // --------------------------------------------------------------------------
     // Resets from the scenario
     // --------------------------------------------------------------------------
@@ -1476,6 +1484,107 @@
     endtask
 
     // --------------------------------------------------------------------------
+    // Stall counters
+    // --------------------------------------------------------------------------
+
+    // Warps held back until the intake stalls too, with direct quads alone so
+    // that no other counter moves while both ports stay stalled
+    task stall_both(int quads);
+      tile_record tile;
+      calm();
+      warp_ready_percent = 0;
+      warp_ready_follows = 0;
+      depth.single_percent = 0;
+      depth.empty_percent = 0;
+      depth.transit_target = 32;
+      depth.stamp_per_cycle = 2;
+      tile = new_tile();
+      for (int k = 0; k < quads; k++) void'(send(tile, fresh_position(tile), 0, DEPTH_PASS, k == quads - 1));
+      `WAIT_UNTIL(model.stall_streak >= 64, 4000, "both ports to stall")
+    endtask
+
+    // A clear meets stall cycles on both ports. Both counters lose the same
+    // cycles to it, so their difference afterwards is exact.
+    task stall_clear();
+      longint    low[2];
+      longint    high[2];
+      longint    counts[COUNTERS];
+      longint    start;
+      bit [15:0] intake;
+      bit [15:0] warp;
+      longint    difference;
+      phase("clear during a stall");
+      settle();
+      check_counters();
+      stall_both(160);
+      start = cycle;
+      low = model.stall_before;
+      foreach (counts[i]) counts[i] = model.count[i];
+      ring_write(ADDRESS_CLEAR, 16'h0001);
+      ring_wait(20);
+      high = model.stall_seen;
+      if (model.stall_streak < cycle - start + 1) model.fail("bench lost the stall on a port while the clear crossed");
+      foreach (counts[i]) begin
+        if (model.count[i] != counts[i]) model.fail($sformatf("bench saw event %0d while both ports were stalled", i));
+      end
+      model.clear_counts();
+      model.clear_stalls_between(low, high);
+
+      // snapshots while both counters still count
+      check_stall_counter(COUNT_INTAKE_STALLS, intake);
+      check_stall_counter(COUNT_WARP_STALLS, warp);
+      $display("clear during a stall: stall counters read %0d and %0d while counting", intake, warp);
+      wait_cycles(100);
+
+      // the warp bus frees first, the intake some cycles later
+      drain();
+      read_counter(COUNT_INTAKE_STALLS, intake);
+      model.check_counter(COUNT_INTAKE_STALLS, intake);
+      read_counter(COUNT_WARP_STALLS, warp);
+      model.check_counter(COUNT_WARP_STALLS, warp);
+      difference = (model.stall_seen[1] - low[1]) - (model.stall_seen[0] - low[0]);
+      if (longint'(warp) - longint'(intake) != difference)
+        model.fail($sformatf("stall counters read %0d and %0d after a clear during a stall, %0d apart, expected %0d apart",
+                             intake, warp, longint'(warp) - longint'(intake), difference));
+      $display("clear during a stall: stall counters read %0d and %0d once free", intake, warp);
+      clear_counters();
+      check_counters();
+    endtask
+
+    // Stall cycles counted on each port since the last clear, the smaller of the two
+    function longint stalls_since_clear();
+      longint intake;
+      longint warp;
+      intake = model.stall_seen[0] - model.stall_base_low[0];
+      warp = model.stall_seen[1] - model.stall_base_low[1];
+      return (intake < warp) ? intake : warp;
+    endfunction
+
+    // Both stall counters run to their limit and stay there
+    task stall_limit();
+      bit [15:0] value;
+      phase("stall counters to their limit");
+      clear_counters();
+      stall_both(160);
+      `WAIT_UNTIL(stalls_since_clear() >= COUNT_LIMIT / 2, COUNT_LIMIT, "half the counter range")
+      check_stall_counter(COUNT_INTAKE_STALLS, value);
+      $display("stall counters at half range: intake reads %0d", value);
+      check_stall_counter(COUNT_WARP_STALLS, value);
+      $display("stall counters at half range: warp bus reads %0d", value);
+      `WAIT_UNTIL(stalls_since_clear() >= COUNT_LIMIT + 40, COUNT_LIMIT, "the counter limit")
+      for (int round = 0; round < 2; round++) begin
+        check_stall_counter(COUNT_INTAKE_STALLS, value);
+        check_stall_counter(COUNT_WARP_STALLS, value);
+        wait_cycles(300);
+      end
+      drain();
+      for (int index = COUNT_LAST + 1; index < 16; index++) begin
+        read_counter(index, value);
+        model.check_counter(index, value);
+      end
+    endtask
+
+    // --------------------------------------------------------------------------
     // Neighbours changing habits while traffic runs
     // --------------------------------------------------------------------------
 
@@ -1978,6 +2087,8 @@
       drain();
       traffic_with_chaos(400, 8, 1);
       drain();
+      stall_clear();
+      stall_limit();
     endtask
 
     task test_random();
diff -ruN a/tb/wfu_tb.sv b/tb/wfu_tb.sv
--- a/tb/wfu_tb.sv
+++ b/tb/wfu_tb.sv
@@ -261,6 +261,7 @@
     end
 
     drive_inputs();
+    bench.model.stall(bench.offering && ready === 1'b0, warp_offer === 1'b1 && !warp_ready_now);
     if (accepted) bench.offering = 0;
     bench.model.settle(bench.depth.idle() && warp_willing);
   endtask
@@ -440,6 +441,7 @@
     $display("test %s seed %0d: %0d cycles, %0d quads, %0d re-tests, %0d warps, %0d core resets",
              test_name, seed, bench.cycle, bench.quads_accepted, bench.requests_issued, bench.warps_taken,
              bench.core_resets);
+    $display("stall cycles: %0d at the intake, %0d on the warp bus", bench.model.stall_seen[0], bench.model.stall_seen[1]);
     if (bench.model.errors == 0) $display("BENCH PASS");
     else $display("BENCH FAIL: %0d errors", bench.model.errors);
     $finish;
