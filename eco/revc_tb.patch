diff -ruN a/tb/bvhb_tb.sv b/tb/bvhb_tb.sv
--- a/tb/bvhb_tb.sv
+++ b/tb/bvhb_tb.sv
@@ -29,7 +29,7 @@
   localparam logic [11:0] ERRORS_OFFSET = 12'h014;
   localparam logic [11:0] ERROR_CLEAR_OFFSET = 12'h018;
   localparam logic [31:0] ID_VALUE = 32'h4256_4842;
-  localparam logic [7:0]  REVISION = 8'd1;
+  localparam logic [7:0]  REVISION = 8'd2;
 
   // AHB transfer types
   localparam logic [1:0] TRANS_IDLE = 2'b00;
@@ -312,6 +312,8 @@
 
   // Snapshot-visible core state
   int       model_chunks = 0;
+  int       chunks_uncertain = 0;
+  int       clear_start_chunks = 0;
   int       model_latency = 0;
   logic     model_latency_known = 1'b1;
   logic [1:0] model_errors = 2'b00;
@@ -615,6 +617,8 @@
       expected_nodes.delete();
       model_errors = 2'b00;
       model_chunks = 0;
+      chunks_uncertain = 0;
+      clear_start_chunks = completed_chunks;
       model_latency = 0;
       model_latency_known = 1'b1;
       previous_chunk_full = 1'b0;
@@ -713,6 +717,12 @@
         clear_pending_model = 1'b0;
         clears_completed++;
         model_errors = 2'b00;
+
+        // Restart the chunk count
+        // A chunk that completed since the write may have fallen before the clear or on it, so
+        // each such chunk may or may not be counted.
+        chunks_uncertain = completed_chunks - clear_start_chunks;
+        model_chunks = chunks_uncertain;
         core_change_time = $realtime;
       end
     end
@@ -730,6 +740,7 @@
       ERROR_CLEAR_OFFSET: begin
         if (ahb_hwdata[0] && !clear_pending_model) begin
           clear_pending_model = 1'b1;
+          clear_start_chunks = completed_chunks;
         end
       end
       default: begin
@@ -1021,7 +1032,15 @@
       if ((value & ~32'h0001_0000) !== expected_status) begin
         fail($sformatf("STATUS read %h, expected %h", value, expected_status));
       end
-      expect_register(CHUNKS_OFFSET, 32'(model_chunks), "CHUNKS");
+      if (chunks_uncertain == 0) begin
+        expect_register(CHUNKS_OFFSET, 32'(model_chunks), "CHUNKS");
+      end else begin
+        ahb_read(CHUNKS_OFFSET, value);
+        if (value > 32'(model_chunks) || value < 32'(model_chunks - chunks_uncertain)) begin
+          fail($sformatf("CHUNKS read %h, expected %h to %h", value, 32'(model_chunks - chunks_uncertain),
+                         32'(model_chunks)));
+        end
+      end
       if (!errors_uncertain) begin
         expect_register(ERRORS_OFFSET, {30'b0, model_errors}, "ERRORS");
       end
