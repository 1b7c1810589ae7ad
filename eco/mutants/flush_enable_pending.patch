diff --git a/rtl/hist_bank.sv b/rtl/hist_bank.sv
index bccf062..f975011 100644
--- a/rtl/hist_bank.sv
+++ b/rtl/hist_bank.sv
@@ -132,7 +132,7 @@ module hist_bank #(
   end
 
   // Closed in capture, so the flush word keeps what the chain shifted in.
-  assign flush_enable = flush_pending & ~test_mode;
+  assign flush_enable = flush_pending;
 
   clock_gate u_flush_gate (
     .clk     (clk),
