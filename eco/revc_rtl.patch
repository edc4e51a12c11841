diff -ruN a/rtl/bvhb_control.sv b/rtl/bvhb_control.sv
--- a/rtl/bvhb_control.sv
+++ b/rtl/bvhb_control.sv
@@ -46,6 +46,7 @@
   logic        closed;
   logic [15:0] latency_count;
   logic        clear_now;
+  logic        chunk_done;
   logic [3:0]  merge_phase;
   logic [3:0]  next_phase;
 
@@ -145,20 +146,33 @@
     end
   end
 
+  assign chunk_done = (state == STATE_EMIT) & emit_done;
+
   always_ff @(posedge clk) begin
     if (reset) begin
       closed <= 1'b0;
-      chunks_done <= '0;
       last_latency <= '0;
-    end else if ((state == STATE_EMIT) & emit_done) begin
+    end else if (chunk_done) begin
       closed <= 1'b0;
-      chunks_done <= chunks_done + 32'd1;
       last_latency <= latency_count;
     end else if (chunk_close) begin
       closed <= 1'b1;
     end
   end
 
+  // Count chunks
+  // The error clear also restarts the count. A chunk that completes on the clear edge is
+  // counted, so the count reads 1 after it.
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      chunks_done <= '0;
+    end else if (clear_now) begin
+      chunks_done <= {31'd0, chunk_done};
+    end else if (chunk_done) begin
+      chunks_done <= chunks_done + 32'd1;
+    end
+  end
+
   // Hold sticky errors
   // A clear is applied on the edge at which the acknowledge rises. An error pulse on that edge
   // is kept, so that no event is lost to a clear.
diff -ruN a/rtl/bvhb_pkg.sv b/rtl/bvhb_pkg.sv
--- a/rtl/bvhb_pkg.sv
+++ b/rtl/bvhb_pkg.sv
@@ -32,6 +32,6 @@
   localparam logic [31:0] ID_VALUE = 32'h4256_4842;
 
   // Revision number in STATUS[31:24]
-  localparam logic [7:0] REVISION = 8'd1;
+  localparam logic [7:0] REVISION = 8'd2;
 
 endpackage
