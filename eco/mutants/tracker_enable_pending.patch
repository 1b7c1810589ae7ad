diff --git a/rtl/count_pair.sv b/rtl/count_pair.sv
index 7b63448..48baadb 100644
--- a/rtl/count_pair.sv
+++ b/rtl/count_pair.sv
@@ -162,7 +162,7 @@ module count_pair #(
   end
 
   // Closed in capture, so the tracker word keeps what the chain shifted in.
-  assign tracker_enable = tracker_pending & ~test_mode;
+  assign tracker_enable = tracker_pending;
 
   clock_gate u_tracker_gate (
     .clk     (clk),
