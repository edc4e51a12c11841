diff -ruN a/tb/bvhb_tb.sv b/tb/bvhb_tb.sv
--- a/tb/bvhb_tb.sv
+++ b/tb/bvhb_tb.sv
@@ -1,6 +1,13 @@
 // Amritsar-BVHB top-level testbench
 `timescale 1ns / 1ps
 
+// Revision number that STATUS[31:24] must read
+// A run on revision C's RTL defines it as 2, so that the port traces of both revisions come from
+// the same bench.
+`ifndef BVHB_TB_REVISION
+`define BVHB_TB_REVISION 3
+`endif
+
 module bvhb_tb;
 
   // Limits and windows of the interface, for the merge width of the top's default
@@ -17,6 +24,9 @@
   localparam int HOLD_WAIT_LIMIT = 3;
   localparam int CHUNK_TIMEOUT_CYCLES = 12000;
   localparam int CLEAR_TIMEOUT_READS = 40;
+  localparam int FULL_CHUNK_LATENCY = 3101;
+  localparam int LONG_RUN_CHUNKS = 64;
+  localparam int CLEAR_LEAD_CYCLES = 40;
   localparam realtime FAB_PERIOD_NS = 2.0;
   localparam realtime WATCHDOG_NS = 300000.0;
 
@@ -29,7 +39,7 @@
   localparam logic [11:0] ERRORS_OFFSET = 12'h014;
   localparam logic [11:0] ERROR_CLEAR_OFFSET = 12'h018;
   localparam logic [31:0] ID_VALUE = 32'h4256_4842;
-  localparam logic [7:0]  REVISION = 8'd2;
+  localparam logic [7:0]  REVISION = 8'(`BVHB_TB_REVISION);
 
   // AHB transfer types
   localparam logic [1:0] TRANS_IDLE = 2'b00;
@@ -437,6 +447,12 @@
     end else if (latency - 2 * (closed_size - 1) != merge_latency) begin
       fail($sformatf("latency %0d for N = %0d is not %0d + 2(N - 1)", latency, closed_size, merge_latency));
     end
+
+    // Keep revision C's full-chunk latency, which the node writer's schedule assumes
+    if (closed_size == CHUNK_PRIMITIVES && latency != FULL_CHUNK_LATENCY) begin
+      fail($sformatf("full-chunk latency %0d, expected %0d", latency, FULL_CHUNK_LATENCY));
+    end
+
     if (closed_size == CHUNK_PRIMITIVES) begin
       if (full_chunks == 0 || latency < full_latency_min) begin
         full_latency_min = latency;
@@ -1012,6 +1028,7 @@
 
   // Compare the status registers with the model
   logic status_request = 1'b0;
+  int   uncertain_counted = -1;
 
   task automatic check_status();
     status_request = 1'b1;
@@ -1040,6 +1057,9 @@
           fail($sformatf("CHUNKS read %h, expected %h to %h", value, 32'(model_chunks - chunks_uncertain),
                          32'(model_chunks)));
         end
+        uncertain_counted = int'(value) - (model_chunks - chunks_uncertain);
+        $display("fabric: CHUNKS read %0d, so %0d of the %0d completions around the clear counted", value,
+                 uncertain_counted, chunks_uncertain);
       end
       if (!errors_uncertain) begin
         expect_register(ERRORS_OFFSET, {30'b0, model_errors}, "ERRORS");
@@ -1902,6 +1922,80 @@
     check_status();
   endtask
 
+  // Full chunks back to back without a reset, with register reads on the side
+  task automatic test_long_run();
+    int patterns[8] = '{BOXES_RANDOM, BOXES_CLUSTER, BOXES_DEEP, BOXES_SORTED, BOXES_RANDOM, BOXES_EXTREME,
+                        BOXES_REVERSE, BOXES_EQUAL};
+    logic done;
+    logic [31:0] value;
+    start_up(1'b1);
+    for (int chunk = 0; chunk < LONG_RUN_CHUNKS; chunk++) begin
+      queue_chunk(patterns[chunk % 8], CHUNK_PRIMITIVES);
+    end
+    done = 1'b0;
+    fork
+      begin
+        for (int chunk = 1; chunk <= LONG_RUN_CHUNKS; chunk++) begin
+          wait_closed(chunk);
+        end
+        wait_idle();
+        done = 1'b1;
+      end
+      begin
+        while (!done) begin
+          ahb_read(12'(4 * random_below(7)), value);
+          fab_cycles(random_below(200));
+        end
+      end
+    join
+    check_status();
+  endtask
+
+  // Clears written ever closer to a chunk completion
+  // The write moves one core cycle nearer to the completion each time, so the clear is applied
+  // first before the completion and then after it, and the completion falls inside the window in
+  // which either count is allowed. +clear_lead sets the first distance in core cycles.
+  task automatic test_clear_completion();
+    int first_lead;
+    int size;
+    int completion_cycle;
+    int counted;
+    int lost;
+    first_lead = CLEAR_LEAD_CYCLES;
+    void'($value$plusargs("clear_lead=%d", first_lead));
+    start_up(1'b1);
+    run_chunk(BOXES_RANDOM, CHUNK_PRIMITIVES);
+    check_status();
+    counted = 0;
+    lost = 0;
+    for (int lead = first_lead; lead >= 0; lead--) begin
+      size = 2 + random_below(60);
+      queue_chunk(BOXES_RANDOM, size);
+      wait_closed(closed_chunks + 1);
+      completion_cycle = chunk_close_cycle + merge_latency + 2 * (size - 1);
+      while (core_cycle < completion_cycle - lead) begin
+        @(negedge core_clk);
+      end
+      start_clear(1'b1);
+      wait_clear();
+      wait_idle();
+      uncertain_counted = -1;
+      check_status();
+      if (uncertain_counted < 0) begin
+        $display("fabric: clear written %0d cycles before the completion, which is outside its window", lead);
+      end else begin
+        $display("fabric: clear written %0d cycles before the completion, which is %s", lead,
+                 uncertain_counted > 0 ? "counted" : "lost");
+        counted += uncertain_counted;
+        lost += chunks_uncertain - uncertain_counted;
+      end
+    end
+    $display("fabric: completions inside the clear window, %0d counted and %0d lost", counted, lost);
+    if (counted == 0 || lost == 0) begin
+      fail($sformatf("clears met %0d counted and %0d lost completions, expected both outcomes", counted, lost));
+    end
+  endtask
+
   // Run the selected test
   initial begin
     for (int size = 0; size <= CHUNK_PRIMITIVES; size++) begin
@@ -1928,6 +2022,8 @@
       "fabric_reset": test_fabric_reset();
       "ahb": test_ahb();
       "errors": test_errors();
+      "long_run": test_long_run();
+      "clear_completion": test_clear_completion();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     wait_idle();
