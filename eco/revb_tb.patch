diff -ruN a/tb/bvhb_tb.sv b/tb/bvhb_tb.sv
--- a/tb/bvhb_tb.sv
+++ b/tb/bvhb_tb.sv
@@ -29,6 +29,7 @@
   localparam logic [11:0] ERRORS_OFFSET = 12'h014;
   localparam logic [11:0] ERROR_CLEAR_OFFSET = 12'h018;
   localparam logic [31:0] ID_VALUE = 32'h4256_4842;
+  localparam logic [7:0]  REVISION = 8'd1;
 
   // AHB transfer types
   localparam logic [1:0] TRANS_IDLE = 2'b00;
@@ -676,7 +677,7 @@
         end
       end
       STATUS_OFFSET: begin
-        if ((ahb_hrdata & ~32'h0001_010f) != 0 || ahb_hrdata[3:0] > 4'd9) begin
+        if ((ahb_hrdata & ~32'hff01_010f) != 0 || ahb_hrdata[3:0] > 4'd9 || ahb_hrdata[31:24] !== REVISION) begin
           fail($sformatf("STATUS read %h", ahb_hrdata));
         end
         if ($realtime - core_reset_change_time > (IN_RESET_FAB_CYCLES + 2) * FAB_PERIOD_NS
@@ -684,7 +685,7 @@
           fail($sformatf("STATUS.core_in_reset %b, core reset %b", ahb_hrdata[8], core_in_reset_model));
         end
       end
-      CHUNKS_OFFSET, LATENCY_OFFSET: begin
+      LATENCY_OFFSET: begin
         if (ahb_hrdata[31:16] != 0) begin
           fail($sformatf("register %h read %h", data_address, ahb_hrdata));
         end
@@ -1015,12 +1016,12 @@
       if (ingest_state != INGEST_IDLE || chunk_busy) begin
         fail("status checked while the core is busy");
       end
-      expected_status = {23'b0, core_in_reset_model, 8'b0};
+      expected_status = {REVISION, 15'b0, core_in_reset_model, 8'b0};
       ahb_read(STATUS_OFFSET, value);
       if ((value & ~32'h0001_0000) !== expected_status) begin
         fail($sformatf("STATUS read %h, expected %h", value, expected_status));
       end
-      expect_register(CHUNKS_OFFSET, 32'(model_chunks % 65536), "CHUNKS");
+      expect_register(CHUNKS_OFFSET, 32'(model_chunks), "CHUNKS");
       if (!errors_uncertain) begin
         expect_register(ERRORS_OFFSET, {30'b0, model_errors}, "ERRORS");
       end
@@ -1591,7 +1592,7 @@
     $display("fabric: reset values");
     expect_register(ID_OFFSET, ID_VALUE, "ID");
     expect_register(CONTROL_OFFSET, 32'h0, "CONTROL");
-    expect_register(STATUS_OFFSET, 32'h0, "STATUS");
+    expect_register(STATUS_OFFSET, {REVISION, 24'h0}, "STATUS");
     expect_register(CHUNKS_OFFSET, 32'h0, "CHUNKS");
     expect_register(LATENCY_OFFSET, 32'h0, "LATENCY");
     expect_register(ERRORS_OFFSET, 32'h0, "ERRORS");
