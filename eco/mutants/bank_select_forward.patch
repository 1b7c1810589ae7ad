diff --git a/rtl/hist_bank.sv b/rtl/hist_bank.sv
index bccf062..db547bf 100644
--- a/rtl/hist_bank.sv
+++ b/rtl/hist_bank.sv
@@ -106,7 +106,7 @@ module hist_bank #(
   assign stored_count  = read_data[16*update_key[1:0] +: 16];
 
   // Test mode takes the written count, so a capture never loads the SRAM's word.
-  assign select_written = forward | test_mode;
+  assign select_written = forward;
   assign current_count = select_written ? written_count : stored_count;
   assign next_count    = current_count + {15'd0, ~&current_count};
 
