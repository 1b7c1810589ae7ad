diff --git a/rtl/config_regs.sv b/rtl/config_regs.sv
index e57b73d..1a03fec 100644
--- a/rtl/config_regs.sv
+++ b/rtl/config_regs.sv
@@ -10,6 +10,7 @@ module config_regs (
   output logic [11:0] bin_offset,
   output logic [1:0]  filter_shift,
   output logic        tracker_enable,
+  output logic        min_count,       // TRACKER_ENABLE bit 1, MIN_COUNT
 
   output logic        window_write,
   output logic [5:0]  window_spot,
@@ -66,6 +67,16 @@ module config_regs (
     end
   end
 
+  // MIN_COUNT has a register of its own, since release 1.4 adds it to the routed layout on a spare
+  // flop without a scan input: a plain flop with a synchronous reset.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      min_count <= 1'b0;
+    end else if (config_valid && tracker_enable_hit) begin
+      min_count <= config_data[1];
+    end
+  end
+
   // WINDOW TABLE WRITES
   logic [5:0]  address_q;
   logic [15:0] data_q;
diff --git a/rtl/saharsa_mpr.sv b/rtl/saharsa_mpr.sv
index fdd60d2..0847a85 100644
--- a/rtl/saharsa_mpr.sv
+++ b/rtl/saharsa_mpr.sv
@@ -115,6 +115,7 @@ module saharsa_mpr #(
   logic [11:0]       bin_offset;
   logic [1:0]        filter_shift;
   logic              tracker_enable;
+  logic              min_count;
   logic              config_valid;
   logic [11:0]       config_address;
   logic [15:0]       config_data;
@@ -320,6 +321,7 @@ module saharsa_mpr #(
     .bin_offset      (bin_offset),
     .filter_shift    (filter_shift),
     .tracker_enable  (tracker_enable),
+    .min_count       (min_count),
     .window_write    (window_write),
     .window_spot     (window_spot),
     .window_data     (window_data),
@@ -358,6 +360,8 @@ module saharsa_mpr #(
     .start                  (tracker_start),
     .done                   (tracker_done),
     .tracker_enable         (tracker_enable),
+    .min_count              (min_count),
+    .test_mode              (test_mode),
     .filter_shift           (filter_shift),
     .windows                (windows),
     .window_write           (tracker_window_write),
diff --git a/rtl/tracker.sv b/rtl/tracker.sv
index a978e1c..acbee97 100644
--- a/rtl/tracker.sv
+++ b/rtl/tracker.sv
@@ -6,6 +6,8 @@ module tracker (
   input  logic              start,
   output logic              done,
   input  logic              tracker_enable,
+  input  logic              min_count,
+  input  logic              test_mode,
   input  logic [1:0]        filter_shift,
 
   /* verilator lint_off UNUSEDSIGNAL */
@@ -39,6 +41,8 @@ module tracker (
   logic       last_slot;
   logic       run_enable;        // TRACKER_ENABLE at the start
   logic [1:0] run_filter_shift;  // FILTER_SHIFT at the start
+  logic       run_min_count;     // MIN_COUNT at the start
+  logic       run_min_count_used;
 
   logic       next_busy;
   logic [4:0] next_spot;
@@ -85,6 +89,16 @@ module tracker (
     end
   end
 
+  // The run copy of MIN_COUNT is a plain flop without a reset on no scan chain, so it reads 0 in
+  // test mode and carries no unknown into the engines in capture.
+  always_ff @(posedge clk) begin
+    if (start) begin
+      run_min_count <= min_count;
+    end
+  end
+
+  assign run_min_count_used = run_min_count & ~test_mode;
+
   // The last update is written at the edge that ends the run.
   always_ff @(posedge clk) begin
     if (rst)
@@ -202,6 +216,7 @@ module tracker (
         .post_stage     (post_stage),
         .post_spot      (post_spot),
         .tracker_enable (run_enable),
+        .min_count      (run_min_count_used),
         .filter_shift   (run_filter_shift),
         .centres        (centres),
         .config_write   (config_window_write),
diff --git a/rtl/tracker_engine.sv b/rtl/tracker_engine.sv
index 5b0dfe8..60d4f99 100644
--- a/rtl/tracker_engine.sv
+++ b/rtl/tracker_engine.sv
@@ -16,6 +16,7 @@ module tracker_engine #(
   input  logic [4:0]       post_stage,      // one-hot update stages of the spot
   input  logic [3:0]       post_spot,
   input  logic             tracker_enable,
+  input  logic             min_count,       // C >= 4 needed for an update
   input  logic [1:0]       filter_shift,
   input  logic [16*16-1:0] centres,         // {cy, cx} by local spot
 
@@ -130,7 +131,7 @@ module tracker_engine #(
   // The next spot reloads the dividers at the end of stage 0.
   always_ff @(posedge engine_clock) begin
     if (post_stage[0]) begin
-      update          <= tracker_enable & (divisor != 21'd0);
+      update          <= tracker_enable & (min_count ? divisor[20:2] != 19'd0 : divisor != 21'd0);
       y_quotient_held <= y_quotient;
       write_spot      <= post_spot;
     end
