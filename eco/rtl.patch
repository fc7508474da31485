diff -ruN a/rtl/event_counters.sv b/rtl/event_counters.sv
--- a/rtl/event_counters.sv
+++ b/rtl/event_counters.sv
@@ -6,6 +6,7 @@
   input  logic        clk,
   input  logic        rst_n,
   input  logic [15:0] event_counts,
+  input  logic [1:0]  stall_events,
   input  logic        clear,
   input  logic [3:0]  read_index,
   output logic [15:0] read_value,
@@ -13,8 +14,10 @@
 );
 
   localparam int Counters = 8;
+  localparam int StallCounters = 2;
 
   logic [Counters-1:0][15:0] counter_values;
+  logic [StallCounters-1:0][15:0] stall_values;
   logic [1:0]                error_flags;
 
   // counters
@@ -53,6 +56,38 @@
     assign counter_values[index] = value;
   end
 
+  // stall counters, read at indices 9 and 10
+  for (genvar index = 0; index < StallCounters; index++) begin : stall_counter
+    logic [16:0] sum;
+    logic        update;
+    logic        counter_clock;
+    logic [15:0] value;
+
+    assign sum = {1'b0, value} + {16'd0, stall_events[index]};
+
+    assign update = clear | stall_events[index];
+
+    clock_gate gate (
+      .clk         (clk),
+      .enable      (update),
+      .test_enable (test_enable),
+      .rst_n       (rst_n),
+      .gclk        (counter_clock)
+    );
+
+    always_ff @(posedge counter_clock) begin
+      if (!rst_n) begin
+        value <= '0;
+      end else if (clear) begin
+        value <= '0;
+      end else begin
+        value <= sum[15:0] | {16{sum[16]}};
+      end
+    end
+
+    assign stall_values[index] = value;
+  end
+
   // sticky error flags
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -71,6 +106,10 @@
       read_value = counter_values[read_index[2:0]];
     end else if (read_index[2:0] == 3'd0) begin
       read_value = {14'd0, error_flags};
+    end else if (read_index[2:0] == 3'd1) begin
+      read_value = stall_values[0];
+    end else if (read_index[2:0] == 3'd2) begin
+      read_value = stall_values[1];
     end else begin
       read_value = '0;
     end
diff -ruN a/rtl/wfu.sv b/rtl/wfu.sv
--- a/rtl/wfu.sv
+++ b/rtl/wfu.sv
@@ -363,10 +363,24 @@
     end
   end
 
+  // Stall cycles at the intake and on the warp bus. The ready outputs are
+  // low during the core reset, which clears these flops in any case.
+  logic [1:0] stall_events;
+
+  always_ff @(posedge clk) begin
+    if (!core_rst_n) begin
+      stall_events <= '0;
+    end else begin
+      stall_events[0] <= rast_valid & ~rast_ready;
+      stall_events[1] <= warp_valid & ~warp_ready;
+    end
+  end
+
   event_counters counters (
     .clk          (clk),
     .rst_n        (core_rst_n),
     .event_counts (event_counts),
+    .stall_events (stall_events),
     .clear        (counter_clear),
     .read_index   (read_index),
     .read_value   (read_value),
