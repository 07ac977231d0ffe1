Fault filter on fault_n

Adds pwmc_glitch_filter behind the fault synchronizer in pwmc_core. The
filtered fault drives the edge path and the FAULT status event; FAULT_REQ in
the LIVE register keeps reading the synchronized pin through a new register
file input, fault_live. The filter reads as a fault for nine cycles after a
core reset, so the register file's status events now wait nine cycles
(core_settle grows from two to nine flops) instead of two.

diff -ruN a/rtl/pwmc_core.sv b/rtl/pwmc_core.sv
--- a/rtl/pwmc_core.sv	2026-12-22 00:04:22.442660160 +0000
+++ b/rtl/pwmc_core.sv	2026-12-22 00:04:22.627456443 +0000
@@ -89,8 +89,10 @@
   // Asynchronous pad inputs
   logic mute_req;
   logic fault_req;
+  logic fault_live;
   logic mute_n_sync;
   logic fault_n_sync;
+  logic fault_n_filtered;
 
   pwmc_sync #(.STAGES(2), .RESET_VALUE(1'b0)) u_mute_sync (
     .clk   (clk),
@@ -106,8 +108,17 @@
     .q     (fault_n_sync)
   );
 
-  assign mute_req  = ~mute_n_sync;
-  assign fault_req = ~fault_n_sync;
+  // Ignore fault pulses shorter than the filter's eight cycles
+  pwmc_glitch_filter #(.CYCLES(8), .RESET_VALUE(1'b0)) u_fault_filter (
+    .clk   (clk),
+    .rst_n (core_rst_n),
+    .d     (fault_n_sync),
+    .q     (fault_n_filtered)
+  );
+
+  assign mute_req   = ~mute_n_sync;
+  assign fault_req  = ~fault_n_filtered;
+  assign fault_live = ~fault_n_sync;
 
   // Carrier
   logic [8:0] carrier_count;
@@ -295,6 +306,7 @@
     .clamp_status    (clamp_status),
     .mute_req        (mute_req),
     .fault_req       (fault_req),
+    .fault_live      (fault_live),
     .irq_n           (irq_n)
   );
 
diff -ruN a/rtl/pwmc_glitch_filter.sv b/rtl/pwmc_glitch_filter.sv
--- a/rtl/pwmc_glitch_filter.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/pwmc_glitch_filter.sv	2026-12-22 00:04:22.451827004 +0000
@@ -0,0 +1,39 @@
+// Glitch filter
+
+module pwmc_glitch_filter #(
+  parameter int CYCLES = 8,
+  parameter bit RESET_VALUE = 1'b0
+) (
+  input  logic clk,
+  input  logic rst_n,
+  input  logic d,
+  output logic q
+);
+
+  localparam int COUNT_BITS = $clog2(CYCLES);
+
+  logic                  state;
+  logic [COUNT_BITS-1:0] count;
+  logic                  differs;
+  logic                  change;
+
+  // Follow the input in the last of CYCLES cycles that differ from the state
+  assign differs = d != state;
+  assign change  = differs && (count == COUNT_BITS'(CYCLES - 1));
+  assign q       = change ? d : state;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      state <= RESET_VALUE;
+      count <= '0;
+    end else begin
+      state <= q;
+      if (differs && !change) begin
+        count <= count + COUNT_BITS'(1);
+      end else begin
+        count <= '0;
+      end
+    end
+  end
+
+endmodule
diff -ruN a/rtl/reg_file.sv b/rtl/reg_file.sv
--- a/rtl/reg_file.sv	2026-12-22 00:04:22.442864322 +0000
+++ b/rtl/reg_file.sv	2026-12-22 00:04:22.627773745 +0000
@@ -32,6 +32,7 @@
   input  logic [7:0]  clamp_status,
   input  logic        mute_req,
   input  logic        fault_req,
+  input  logic        fault_live,
   output logic        irq_n
 );
 
@@ -217,7 +218,7 @@
   end
 
   // Status events
-  logic [1:0] core_settle;
+  logic [8:0] core_settle;
   logic       locked_last;
   logic       core_up;
   logic       coef_dropped_event;
@@ -227,18 +228,18 @@
   logic [3:0] status_flags;
   logic [7:0] clamp_seen;
 
-  // The fault and mute synchronizers read asserted for two cycles after a core reset
+  // The fault filter reads asserted for nine cycles after a core reset
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      core_settle <= 2'b00;
+      core_settle <= 9'd0;
       locked_last <= 1'b0;
     end else begin
-      core_settle <= {core_settle[0], core_rst_n};
+      core_settle <= {core_settle[7:0], core_rst_n};
       locked_last <= locked;
     end
   end
 
-  assign core_up = core_rst_n && core_settle[1];
+  assign core_up = core_rst_n && core_settle[8];
 
   assign coef_dropped_event = coef_drop_now || (coef_write_pending && !core_rst_n);
 
@@ -372,7 +373,7 @@
     end else if (hit_irq_enable) begin
       read_data = {irq_clamp_enable, 4'd0, irq_flag_enable};
     end else if (hit_live) begin
-      read_data = {10'd0, !core_rst_n, fault_req, mute_req, edge_live, history_ready, locked};
+      read_data = {10'd0, !core_rst_n, fault_live, mute_req, edge_live, history_ready, locked};
     end else if (hit_period) begin
       read_data = period_status;
     end else if (hit_coef_addr) begin
