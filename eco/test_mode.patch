diff --git a/rtl/count_pair.sv b/rtl/count_pair.sv
index e33fb2c..7b63448 100644
--- a/rtl/count_pair.sv
+++ b/rtl/count_pair.sv
@@ -7,6 +7,7 @@ module count_pair #(
   input  logic         clk,
   input  logic         rst,
   input  logic         scan_en,
+  input  logic         test_mode,
 
   input  logic [1:0]   count_valid,
   input  logic [2*7-1:0] count_address,
@@ -114,6 +115,7 @@ module count_pair #(
   logic [15:0] stored_count;
   logic [15:0] current_count;
   logic [15:0] next_count;
+  logic        select_written;
 
   always_ff @(posedge clk) begin
     if (rst)
@@ -132,7 +134,10 @@ module count_pair #(
   // The previous write changed only its own field, so forwarding that field
   // alone is the bit-wise merge under its mask.
   assign stored_count  = read_data[16*update_key[1:0] +: 16];
-  assign current_count = forward ? written_count : stored_count;
+
+  // Test mode takes the written count, so a capture never loads the SRAM's word.
+  assign select_written = forward | test_mode;
+  assign current_count = select_written ? written_count : stored_count;
   assign next_count    = current_count + {15'd0, ~&current_count};
 
   assign write         = update_valid | clear;
@@ -146,6 +151,7 @@ module count_pair #(
 
   // TRACKER WORD
   logic tracker_pending;
+  logic tracker_enable;
   logic tracker_clock;
 
   always_ff @(posedge clk) begin
@@ -155,9 +161,12 @@ module count_pair #(
       tracker_pending <= tracker_read;
   end
 
+  // Closed in capture, so the tracker word keeps what the chain shifted in.
+  assign tracker_enable = tracker_pending & ~test_mode;
+
   clock_gate u_tracker_gate (
     .clk     (clk),
-    .enable  (tracker_pending),
+    .enable  (tracker_enable),
     .scan_en (scan_en),
     .gclk    (tracker_clock)
   );
diff --git a/rtl/hist_bank.sv b/rtl/hist_bank.sv
index 5e94b64..bccf062 100644
--- a/rtl/hist_bank.sv
+++ b/rtl/hist_bank.sv
@@ -5,6 +5,7 @@ module hist_bank #(
   input  logic        clk,
   input  logic        rst,
   input  logic        scan_en,
+  input  logic        test_mode,
 
   input  logic        hit_valid,
   input  logic [2:0]  hit_band,
@@ -84,6 +85,7 @@ module hist_bank #(
   logic [15:0] stored_count;
   logic [15:0] current_count;
   logic [15:0] next_count;
+  logic        select_written;
 
   always_ff @(posedge clk) begin
     if (rst)
@@ -102,7 +104,10 @@ module hist_bank #(
   // The previous write changed only its own field, so forwarding that field
   // alone is the bit-wise merge under its mask.
   assign stored_count  = read_data[16*update_key[1:0] +: 16];
-  assign current_count = forward ? written_count : stored_count;
+
+  // Test mode takes the written count, so a capture never loads the SRAM's word.
+  assign select_written = forward | test_mode;
+  assign current_count = select_written ? written_count : stored_count;
   assign next_count    = current_count + {15'd0, ~&current_count};
 
   assign write         = update_valid | clear;
@@ -116,6 +121,7 @@ module hist_bank #(
 
   // FLUSH WORD
   logic flush_pending;
+  logic flush_enable;
   logic flush_clock;
 
   always_ff @(posedge clk) begin
@@ -125,9 +131,12 @@ module hist_bank #(
       flush_pending <= flush_read;
   end
 
+  // Closed in capture, so the flush word keeps what the chain shifted in.
+  assign flush_enable = flush_pending & ~test_mode;
+
   clock_gate u_flush_gate (
     .clk     (clk),
-    .enable  (flush_pending),
+    .enable  (flush_enable),
     .scan_en (scan_en),
     .gclk    (flush_clock)
   );
diff --git a/rtl/saharsa_mpr.sv b/rtl/saharsa_mpr.sv
index 890d2f3..fdd60d2 100644
--- a/rtl/saharsa_mpr.sv
+++ b/rtl/saharsa_mpr.sv
@@ -259,6 +259,7 @@ module saharsa_mpr #(
         .clk            (core_clock),
         .rst            (core_rst),
         .scan_en        (scan_en),
+        .test_mode      (test_mode),
         .hit_valid      (bank_hit_valid[bank]),
         .hit_band       (bank_hit_band[3*bank +: 3]),
         .hit_bin        (bank_hit_bin[6*bank +: 6]),
@@ -293,6 +294,7 @@ module saharsa_mpr #(
         .clk              (core_clock),
         .rst              (core_rst),
         .scan_en          (scan_en),
+        .test_mode        (test_mode),
         .count_valid      (count_valid[2*pair +: 2]),
         .count_address    (count_address[14*pair +: 14]),
         .count_field      (count_field[4*pair +: 4]),
