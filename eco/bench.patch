diff --git a/tb/runs.txt b/tb/runs.txt
index 9983920..578a6d1 100644
--- a/tb/runs.txt
+++ b/tb/runs.txt
@@ -8,3 +8,4 @@
 +test=join +seed=4
 +test=tracker
 +test=resets +seed=5
++test=capture
diff --git a/tb/saharsa_mpr_tb.sv b/tb/saharsa_mpr_tb.sv
index 57f025e..226cb21 100644
--- a/tb/saharsa_mpr_tb.sv
+++ b/tb/saharsa_mpr_tb.sv
@@ -23,6 +23,7 @@ module saharsa_mpr_tb;
   localparam logic [7:0] OP_TIMEOUT = 8'h1A;
   localparam logic [7:0] OP_STEP = 8'h1B;
   localparam logic [7:0] OP_FIFO_DEPTH = 8'h1C;
+  localparam logic [7:0] OP_MODE = 8'h1D;
   localparam logic [7:0] OP_END = 8'hFF;
 
   // EXPECTATION RECORDS
@@ -48,6 +49,7 @@ module saharsa_mpr_tb;
   logic [63:0] hist_data;
   logic hist_valid;
   logic hist_ready = 1'b0;
+  logic test_mode = 1'b0;
   logic [7:0] scan_out;
 
   saharsa_mpr dut (
@@ -91,7 +93,7 @@ module saharsa_mpr_tb;
     .hist_valid(hist_valid),
     .hist_ready(hist_ready),
     .scan_clk(scan_clk),
-    .test_mode(1'b0),
+    .test_mode(test_mode),
     .scan_en(1'b0),
     .scan_in(8'h00),
     .scan_out(scan_out)
@@ -122,6 +124,18 @@ module saharsa_mpr_tb;
   int lane_period_ps [8];
   int lane_phase_ps [8];
 
+  // CLOCK MODES
+  // In capture test_mode is 1, scan_en stays 0, and every domain runs on scan_clk while the functional clocks stay low.
+  localparam int FUNCTIONAL = 0;
+  localparam int HELD = 1;
+  localparam int CAPTURE = 2;
+  localparam real SCAN_PERIOD_NS = 10.0;
+
+  int clock_mode = FUNCTIONAL;
+  bit core_parked = 1'b0;
+  bit dsp_parked = 1'b0;
+  bit [7:0] lane_parked = '0;
+
   task automatic fail(input string text);
     errors++;
     if (errors <= 40)
@@ -152,6 +166,11 @@ module saharsa_mpr_tb;
     period_ps = $rtoi(core_period_ns * 1000.0 + 0.5);
     high_ps = period_ps / 2;
     forever begin
+      if (clock_mode != FUNCTIONAL) begin
+        core_parked = 1'b1;
+        wait (clock_mode == FUNCTIONAL);
+        core_parked = 1'b0;
+      end
       core_clk = 1'b1;
       #(high_ps / 1000.0);
       core_clk = 1'b0;
@@ -163,6 +182,12 @@ module saharsa_mpr_tb;
     wait (clocks_ready);
     #0.3;
     forever begin
+      if (clock_mode != FUNCTIONAL) begin
+        dsp_parked = 1'b1;
+        wait (clock_mode == FUNCTIONAL);
+        dsp_parked = 1'b0;
+        #0.3;
+      end
       dsp_clk = 1'b1;
       #0.625;
       dsp_clk = 1'b0;
@@ -170,6 +195,17 @@ module saharsa_mpr_tb;
     end
   end
 
+  // SCAN CLOCK
+  initial begin
+    forever begin
+      wait (clock_mode == CAPTURE);
+      scan_clk = 1'b1;
+      #(SCAN_PERIOD_NS / 2);
+      scan_clk = 1'b0;
+      #(SCAN_PERIOD_NS / 2);
+    end
+  end
+
   // LANE DRIVERS
   // Each lane item takes whole lane clocks; a slot is set up a quarter period before its rising edge.
   logic [95:0] lane_queue [8][$];
@@ -316,6 +352,29 @@ module saharsa_mpr_tb;
       low_ps = period_ps - high_ps;
       #(lane_phase_ps[lane] / 1000.0);
       forever begin
+        // In capture scan_clk clocks the lane. An idle lane waits for words and then keeps step with
+        // scan_clk, with each half-word set up a quarter period ahead of its edge.
+        if (clock_mode != FUNCTIONAL) begin
+          lane_parked[lane] = 1'b1;
+          wait (clock_mode == FUNCTIONAL || lane_busy[lane]);
+          if (clock_mode == FUNCTIONAL) begin
+            lane_parked[lane] = 1'b0;
+            #(lane_phase_ps[lane] / 1000.0);
+            continue;
+          end
+          @(negedge scan_clk);
+          #(SCAN_PERIOD_NS / 4);
+          valid = next_slot(word);
+          lane_valid[lane] = valid;
+          lane_data[lane] = valid ? word[15:0] : 16'h0000;
+          if (valid) begin
+            @(posedge scan_clk);
+            #(SCAN_PERIOD_NS / 4);
+            lane_data[lane] = word[31:16];
+          end
+          continue;
+        end
+
         lane_clk[lane] = 1'b1;
         if (measuring && lane_valid[lane])
           measured_words++;
@@ -477,7 +536,7 @@ module saharsa_mpr_tb;
 
   bit dsp_released = 1'b0;
 
-  always @(posedge dsp_clk) begin
+  always @(posedge dsp_clk or posedge scan_clk) begin
     if (!dsp_rst_n) begin
       dsp_reset_edges++;
       if (dsp_released && dsp_reset_edges >= 3 && hist_valid !== 1'b0)
@@ -524,7 +583,7 @@ module saharsa_mpr_tb;
   logic [31:0] ready_state = 32'h1234_5678;
   int ready_phase = 0;
 
-  always @(negedge dsp_clk)
+  always @(negedge dsp_clk or negedge scan_clk)
     case (ready_mode)
       0: hist_ready <= 1'b1;
       1: hist_ready <= 1'b0;
@@ -551,6 +610,28 @@ module saharsa_mpr_tb;
   end
 
   // SEQUENCER
+  // Every clock is stopped low before test_mode changes, so that no clock mux switches on a high input.
+  task automatic set_mode(input bit capture);
+    if (capture && clock_mode == FUNCTIONAL) begin
+      clock_mode = HELD;
+      wait (core_parked && dsp_parked && lane_parked == 8'hFF);
+      #(SCAN_PERIOD_NS / 2);
+      test_mode = 1'b1;
+      #(SCAN_PERIOD_NS / 2);
+      clock_mode = CAPTURE;
+    end
+    if (!capture && clock_mode == CAPTURE) begin
+      @(negedge scan_clk);
+      #(SCAN_PERIOD_NS / 4);
+      clock_mode = HELD;
+      #SCAN_PERIOD_NS;
+      test_mode = 1'b0;
+      #(SCAN_PERIOD_NS / 2);
+      clock_mode = FUNCTIONAL;
+    end
+    $display("%s mode at %0t", capture ? "capture" : "functional", $time);
+  endtask
+
   task automatic apply_reset(input int domain, input int cycles);
     case (domain)
       8: begin
@@ -675,6 +756,10 @@ module saharsa_mpr_tb;
           step_number = int'(entry[31:0]);
           $display("step %0d at %0t", step_number, $time);
         end
+        OP_MODE: begin
+          wait (lane_busy == 8'h00);
+          set_mode(entry[80]);
+        end
         OP_FIFO_DEPTH: begin
           if (int'(entry[31:0]) != FIFO_DEPTH) begin
             fail($sformatf("run %s is written for a lane FIFO depth of %0d, the design is built at %0d", test_name, int'(entry[31:0]), FIFO_DEPTH));
