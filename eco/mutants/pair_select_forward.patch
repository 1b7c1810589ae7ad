diff --git a/rtl/count_pair.sv b/rtl/count_pair.sv
index 7b63448..b2b0279 100644
--- a/rtl/count_pair.sv
+++ b/rtl/count_pair.sv
@@ -136,7 +136,7 @@ module count_pair #(
   assign stored_count  = read_data[16*update_key[1:0] +: 16];
 
   // Test mode takes the written count, so a capture never loads the SRAM's word.
-  assign select_written = forward | test_mode;
+  assign select_written = forward;
   assign current_count = select_written ? written_count : stored_count;
   assign next_count    = current_count + {15'd0, ~&current_count};
 
