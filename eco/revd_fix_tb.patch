diff -ruN a/tb/bvhb_tb.sv b/tb/bvhb_tb.sv
--- a/tb/bvhb_tb.sv
+++ b/tb/bvhb_tb.sv
@@ -29,6 +29,20 @@
   localparam int CLEAR_LEAD_CYCLES = 40;
   localparam realtime FAB_PERIOD_NS = 2.0;
   localparam realtime WATCHDOG_NS = 300000.0;
+  localparam realtime SHIFT_PERIOD_NS = 10.0;
+  localparam int SHIFT_CYCLES = 600;
+  localparam int FABRIC_FIRST_READ_CYCLES = 24;
+  localparam int CLEAR_SPACINGS = 40;
+  localparam real CLEAR_SPACING_FIRST = 1.5;
+  localparam real CLEAR_SPACING_STEP = 0.15;
+  localparam int CLEAR_READS_AFTER = 16;
+  localparam int CLEAR_STREAM_LIMIT = 80;
+  localparam int SHIFT_EXIT_DELAYS = 20;
+  localparam int SHIFT_EXIT_SIZE_MIN = 400;
+  localparam int SHIFT_EXIT_SIZE_MAX = 470;
+  localparam int SHIFT_EXIT_WAIT_MIN = 127;
+  localparam int SHIFT_EXIT_WAIT_MAX = 271;
+  localparam realtime SHIFT_EXIT_CASE_NS = 12000.0;
 
   // Register offsets
   localparam logic [11:0] ID_OFFSET = 12'h000;
@@ -60,6 +74,7 @@
   real core_period_ns = 0.909;
   string test_name = "workload";
   int unsigned seed = 1;
+  realtime watchdog_ns = WATCHDOG_NS;
 
   // Ports
   logic         core_clk = 1'b0;
@@ -161,13 +176,20 @@
   endfunction
 
   // Clocks
+  // Setting shift_clocks moves both clocks to the shift period from their next cycle or half cycle.
+  logic    shift_clocks = 1'b0;
+  realtime core_rise_time = 0.0;
+
   task automatic run_core_clock();
+    realtime period;
     realtime high_time;
     realtime low_time;
-    high_time = $floor(core_period_ns * 500.0) / 1000.0;
-    low_time = core_period_ns - high_time;
     forever begin
+      period = shift_clocks ? SHIFT_PERIOD_NS : core_period_ns;
+      high_time = $floor(period * 500.0) / 1000.0;
+      low_time = period - high_time;
       #(low_time) core_clk = 1'b1;
+      core_rise_time = $realtime;
       #(high_time) core_clk = 1'b0;
     end
   endtask
@@ -175,7 +197,7 @@
   task automatic run_fab_clock();
     #(0.313);
     forever begin
-      #(FAB_PERIOD_NS / 2.0) fab_clk = ~fab_clk;
+      #((shift_clocks ? SHIFT_PERIOD_NS : FAB_PERIOD_NS) / 2.0) fab_clk = ~fab_clk;
     end
   endtask
 
@@ -605,6 +627,9 @@
     end
   endtask
 
+  // Port checks stay off from shift mode until both resets have taken effect
+  logic ports_unchecked = 1'b0;
+
   // Core clock monitor and ingest driver
   always @(posedge core_clk) begin : core_monitor
     logic in_reset;
@@ -612,7 +637,7 @@
     core_cycle++;
     in_reset = !core_sync_second;
     accepted = 1'b0;
-    if (core_cycle > 3) begin
+    if (core_cycle > 3 && !ports_unchecked) begin
       if ($isunknown({ing_ready, node_valid, node_last, node_data})) begin
         fail($sformatf("unknown core output: ing_ready %b node_valid %b node_last %b", ing_ready, node_valid,
                        node_last));
@@ -816,7 +841,7 @@
     logic in_reset;
     fab_cycle++;
     in_reset = !fab_sync_second;
-    if (fab_cycle > 3) begin
+    if (fab_cycle > 3 && !ports_unchecked) begin
       if ($isunknown({ahb_hreadyout, ahb_hresp, ahb_hrdata})) begin
         fail($sformatf("unknown AHB output: hreadyout %b hresp %b", ahb_hreadyout, ahb_hresp));
       end
@@ -1996,6 +2021,525 @@
     end
   endtask
 
+  // Drive one bus cycle from the test while the master is idle
+  // The address phase goes out on the falling edge together with the write data of the transfer
+  // before it, and the read data of that transfer is returned after the rising edge. A decision on
+  // read data therefore reaches the bus one transfer later.
+  logic [31:0] stream_write_data = '0;
+
+  task automatic stream_cycle(input logic select, input logic write, input logic [11:0] address,
+                              input logic [31:0] write_data, output logic [31:0] read_data);
+    @(negedge fab_clk);
+    ahb_hwdata = stream_write_data;
+    ahb_hsel = select;
+    ahb_htrans = select ? TRANS_NONSEQ : TRANS_IDLE;
+    ahb_hwrite = write;
+    ahb_haddr = address;
+    ahb_hsize = 3'd2;
+    stream_write_data = write_data;
+    @(bus_sampled);
+    if (sampled_hready !== 1'b1) begin
+      fail("wait state in a stream of register accesses");
+    end
+    read_data = sampled_hrdata;
+  endtask
+
+  // Close a chunk of 3 with ing_single and without ing_last, and end the drop state
+  task automatic queue_single_error();
+    request_stimulus(BOXES_RANDOM, 3, 1'b0, 1'b0);
+    queue_beat(stimulus[0], stimulus[1], 1'b0, 1'b0);
+    queue_beat(stimulus[2], random_box(), 1'b0, 1'b1);
+    queue_beat(random_box(), random_box(), 1'b1, 1'b0);
+  endtask
+
+  // Tell whether core_in_reset has had time to follow both resets
+  function automatic logic core_in_reset_settled();
+    return $realtime - core_reset_change_time > (IN_RESET_FAB_CYCLES + 2) * FAB_PERIOD_NS
+           && fab_release_cycles > IN_RESET_FAB_CYCLES + 2;
+  endfunction
+
+  // Read the snapshot registers back to back and expect a core with nothing counted
+  // STATUS.core_in_reset is compared only once it has had time to follow both resets.
+  task automatic expect_empty_snapshot(input string label);
+    logic [31:0] expected;
+    logic [31:0] mask;
+    string       names[4] = '{"STATUS", "CHUNKS", "LATENCY", "ERRORS"};
+    transfers.delete();
+    add_transfer(1'b0, STATUS_OFFSET);
+    add_transfer(1'b0, CHUNKS_OFFSET);
+    add_transfer(1'b0, LATENCY_OFFSET);
+    add_transfer(1'b0, ERRORS_OFFSET);
+    run_transfers();
+    foreach (transfers[i]) begin
+      if (transfers[i].response !== 1'b0) begin
+        fail($sformatf("%s: read of %s answered ERROR", label, names[i]));
+      end
+      if (i == 0) begin
+        expected = {REVISION, 15'b0, core_in_reset_model, 8'b0};
+        mask = core_in_reset_settled() ? 32'hffff_ffff : 32'hffff_feff;
+      end else begin
+        expected = 32'h0;
+        mask = 32'hffff_ffff;
+      end
+      if ((transfers[i].read_data & mask) !== (expected & mask)) begin
+        fail($sformatf("%s: %s read %h, expected %h", label, names[i], transfers[i].read_data, expected));
+      end
+    end
+  endtask
+
+  // Release the fabric while the core stays in reset, then release the core
+  // Both reset pins must be low on entry. No snapshot can be taken until the core leaves reset,
+  // so the snapshot registers read 0 throughout.
+  task automatic release_fabric_first(input string label);
+    realtime fabric_release_time;
+    int      reads;
+    @(negedge fab_clk);
+    fab_rst_n = 1'b1;
+    fabric_release_time = $realtime;
+
+    // Read in the first cycle after the fabric reset, with wait states until it ends
+    transfers.delete();
+    add_transfer(1'b0, CHUNKS_OFFSET);
+    add_transfer(1'b0, LATENCY_OFFSET);
+    add_transfer(1'b0, ERRORS_OFFSET);
+    run_transfers(1'b0);
+    foreach (transfers[i]) begin
+      if (transfers[i].response !== 1'b0 || transfers[i].read_data !== 32'h0) begin
+        fail($sformatf("%s: read %0d in the first cycles after the fabric reset gave %h, response %b", label, i,
+                       transfers[i].read_data, transfers[i].response));
+      end
+    end
+    if (held_transfers == 0) begin
+      fail($sformatf("%s: first read after the fabric reset was not held", label));
+    end
+    held_transfers = 0;
+
+    // Read while the core is held in reset
+    while ($realtime - fabric_release_time < FABRIC_FIRST_READ_CYCLES * FAB_PERIOD_NS) begin
+      @(posedge fab_clk);
+    end
+    for (int burst = 0; burst < 6; burst++) begin
+      expect_empty_snapshot($sformatf("%s, core in reset", label));
+      fab_cycles(4);
+    end
+    $display("fabric: %s, snapshot registers read 0 with the core in reset", label);
+
+    // Release the core and read until a snapshot taken after the reset has arrived
+    release_core_reset();
+    reads = 0;
+    while (core_in_reset_model
+           || $realtime - core_reset_change_time <= (SNAPSHOT_FAB_CYCLES + 2) * FAB_PERIOD_NS) begin
+      expect_empty_snapshot($sformatf("%s, core leaving reset", label));
+      reads++;
+    end
+    expect_empty_snapshot($sformatf("%s, core out of reset", label));
+    $display("fabric: %s, %0d groups of reads while the core left reset", label, reads + 1);
+  endtask
+
+  // Power-up with the fabric released first
+  task automatic reset_edges_power_up();
+    $display("fabric: power-up with the fabric released first");
+    wait (core_cycle >= 8 && fab_cycle >= 6);
+    release_fabric_first("power-up");
+    expect_register(ID_OFFSET, ID_VALUE, "ID");
+    set_enable(1'b1);
+    core_cycles(ENABLE_SETTLE_CYCLES + 2);
+  endtask
+
+  // Core reset in mid-merge after counted chunks, and a fabric reset inside it
+  task automatic reset_edges_overlap();
+    int         chunks;
+    int         latency;
+    logic [1:0] errors;
+    logic [31:0] status;
+    $display("core: chunks and an error before the overlapping resets");
+    queue_single_error();
+    wait_idle();
+    run_chunk(BOXES_RANDOM, 40);
+    check_status();
+    chunks = model_chunks;
+    latency = model_latency;
+    errors = model_errors;
+
+    $display("core: reset in mid-merge");
+    queue_chunk(BOXES_RANDOM, 200);
+    wait_closed(closed_chunks + 1);
+    core_cycles(300);
+    assert_core_reset();
+    fab_cycles(IN_RESET_FAB_CYCLES + 4);
+
+    // Expect the last snapshot while the core reset is alone
+    transfers.delete();
+    add_transfer(1'b0, STATUS_OFFSET);
+    add_transfer(1'b0, CHUNKS_OFFSET);
+    add_transfer(1'b0, LATENCY_OFFSET);
+    add_transfer(1'b0, ERRORS_OFFSET);
+    run_transfers();
+    status = transfers[0].read_data;
+    if (status[8] !== 1'b1 || status[3:0] < 4'd2 || status[3:0] > 4'd8) begin
+      fail($sformatf("STATUS read %h in a core reset during merge, expected a merge phase and core_in_reset",
+                     status));
+    end
+    if (transfers[1].read_data !== 32'(chunks) || transfers[2].read_data !== 32'(latency)
+        || transfers[3].read_data !== {30'b0, errors}) begin
+      fail($sformatf("CHUNKS, LATENCY and ERRORS read %h, %h and %h in the core reset, expected %h, %h and %h",
+                     transfers[1].read_data, transfers[2].read_data, transfers[3].read_data, chunks, latency,
+                     errors));
+    end
+    $display("fabric: core in reset, STATUS %h, CHUNKS %0d, LATENCY %0d, ERRORS %b", status,
+             transfers[1].read_data, transfers[2].read_data, transfers[3].read_data[1:0]);
+
+    // Reset the fabric and release it while the core is still in reset
+    $display("fabric: reset inside the core reset");
+    @(negedge fab_clk);
+    fab_rst_n = 1'b0;
+    fab_cycles(5);
+    release_fabric_first("fabric reset inside a core reset");
+    set_enable(1'b1);
+    core_cycles(ENABLE_SETTLE_CYCLES + 2);
+    run_chunk(BOXES_RANDOM, 20);
+    check_status();
+  endtask
+
+  // Pulse the core reset a given number of core cycles from now, for hold cycles
+  task automatic pulse_core_reset(input real spacing, input int hold);
+    #(spacing * core_period_ns);
+
+    // Keep the pin change clear of a core clock edge, where the synchronizer may take either value
+    if ($realtime - core_rise_time < 0.02 || core_rise_time + core_period_ns - $realtime < 0.02) begin
+      #(0.04);
+    end
+    core_rst_n = 1'b0;
+    abandon_request = 1'b1;
+    repeat (hold) @(posedge core_clk);
+    @(negedge core_clk);
+    core_rst_n = 1'b1;
+  endtask
+
+  // Write ERROR_CLEAR, pulse the core reset at the given spacing and read clear_pending in every cycle
+  // The spacing counts core cycles from the rising edge that ends the write's data phase. With
+  // write_again, ERROR_CLEAR is written once more right after the first read of 0, with an error set
+  // in between, and second_checked tells whether that error came before the write.
+  task automatic clear_against_reset(input real spacing, input int hold, input logic write_again,
+                                     output logic second_checked);
+    logic [31:0] value;
+    logic        reset_done;
+    realtime     reset_end_time;
+    string       pattern;
+    int          reads;
+    int          zeros;
+    logic        second_written;
+    logic        issued_write;
+    logic        issued_first;
+    logic        next_write;
+    logic        next_idle;
+    int          chunks_before;
+    logic        saved_uncertain;
+
+    // Set ERRORS bit 1 and let the chunk finish
+    queue_single_error();
+    wait_idle();
+
+    // Write the clear, then read ERROR_CLEAR in every cycle
+    stream_cycle(1'b1, 1'b1, ERROR_CLEAR_OFFSET, 32'h0000_0001 | (random_word() & 32'hffff_fffe), value);
+    stream_cycle(1'b1, 1'b0, ERROR_CLEAR_OFFSET, 32'h0, value);
+    reset_done = 1'b0;
+    reset_end_time = 0.0;
+    second_checked = 1'b0;
+    fork
+      begin
+        pulse_core_reset(spacing, hold);
+        reset_done = 1'b1;
+        reset_end_time = $realtime;
+      end
+      begin
+        pattern = "";
+        reads = 0;
+        zeros = 0;
+        second_written = 1'b0;
+        issued_write = 1'b0;
+        issued_first = 1'b1;
+        chunks_before = closed_chunks;
+        forever begin
+          next_write = write_again && !second_written && zeros > 0;
+          next_idle = !next_write
+                      && (reads >= CLEAR_STREAM_LIMIT
+                          || (zeros > CLEAR_READS_AFTER && (second_written || !write_again) && reset_done
+                              && $realtime - reset_end_time > SNAPSHOT_FAB_CYCLES * FAB_PERIOD_NS));
+          if (next_write) begin
+            second_written = 1'b1;
+            stream_cycle(1'b1, 1'b1, ERROR_CLEAR_OFFSET, 32'h0000_0001 | (random_word() & 32'hffff_fffe), value);
+          end else begin
+            stream_cycle(!next_idle, 1'b0, ERROR_CLEAR_OFFSET, 32'h0, value);
+          end
+
+          // Take the result of the transfer before
+          if (issued_write) begin
+            pattern = {pattern, "w"};
+            second_checked = closed_chunks > chunks_before;
+            zeros = 0;
+          end else begin
+            reads++;
+            pattern = {pattern, value[0] === 1'b1 ? "1" : (value[0] === 1'b0 ? "0" : "x")};
+            if (issued_first && value[0] !== 1'b1) begin
+              fail($sformatf("clear_pending read %b in the cycle after the write of ERROR_CLEAR", value[0]));
+            end
+            if (zeros > 0 && value[0] !== 1'b0) begin
+              fail($sformatf("clear_pending read %b after it had read 0, core reset %0.2f cycles after the write",
+                             value[0], spacing));
+            end
+            if (value[0] === 1'b0) begin
+              if (zeros == 0 && write_again && !second_written) begin
+                chunks_before = closed_chunks;
+                queue_single_error();
+              end
+              zeros++;
+            end
+          end
+          issued_first = issued_write;
+          issued_write = next_write;
+          if (next_idle) begin
+            break;
+          end
+        end
+      end
+    join
+    $display("fabric: core reset %0.2f cycles after the clear for %0d cycles, clear_pending %s", spacing, hold,
+             pattern);
+    if (zeros == 0) begin
+      fail($sformatf("clear_pending still 1 after %0d reads", reads));
+    end
+
+    // Check the registers once the core is idle
+    // An error set after the second write may meet its clear in either order.
+    wait_idle();
+    saved_uncertain = errors_uncertain;
+    if (write_again && !second_checked) begin
+      errors_uncertain = 1'b1;
+      $display("fabric: error set after the second write, so ERRORS is not compared");
+    end
+    check_status();
+    errors_uncertain = saved_uncertain;
+  endtask
+
+  // Core reset against the acknowledge of a clear, in two series of spacings
+  // The spacings run from 1.5 to 7.35 core cycles after the write, in steps of 0.15 so that the pin
+  // falls at every phase of the core clock, with the reset held for 4, 5 and 6 cycles in turn. They
+  // cover the cycles in which the core applies the clear and raises its acknowledge.
+  task automatic reset_edges_clear();
+    logic second_checked;
+    int   checked;
+    for (int series = 0; series < 2; series++) begin
+      $display("fabric: core reset against the clear's acknowledge, %0d spacings%s", CLEAR_SPACINGS,
+               series == 1 ? ", with a second write after the first read of 0" : "");
+      checked = 0;
+      for (int step = 0; step < CLEAR_SPACINGS; step++) begin
+        clear_against_reset(CLEAR_SPACING_FIRST + CLEAR_SPACING_STEP * step, 4 + step % 3, series == 1,
+                            second_checked);
+        if (second_checked) begin
+          checked++;
+        end
+      end
+      if (series == 1) begin
+        $display("fabric: the second clear met an error set before its write in %0d of %0d spacings", checked,
+                 CLEAR_SPACINGS);
+        if (checked == 0) begin
+          fail("no spacing set an error before the second write of ERROR_CLEAR");
+        end
+      end
+    end
+  endtask
+
+  // Check one clock's period in shift mode
+  function automatic void check_shift_period(input string clock, input realtime period);
+    if (period < 0.99 * SHIFT_PERIOD_NS || period > 1.01 * SHIFT_PERIOD_NS) begin
+      fail($sformatf("%s period %0.3f ns in shift mode, expected %0.1f", clock, period, SHIFT_PERIOD_NS));
+    end
+  endfunction
+
+  // Shift random data into chains 0 to 14
+  task automatic shift_core_chains();
+    realtime previous_rise;
+    previous_rise = 0.0;
+    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
+      @(posedge core_clk);
+      if (cycle >= 2) begin
+        check_shift_period("core_clk", $realtime - previous_rise);
+      end
+      previous_rise = $realtime;
+      @(negedge core_clk);
+      scan_in[14:0] = 15'(random_word());
+    end
+  endtask
+
+  // Shift random data into chain 15
+  task automatic shift_fabric_chain();
+    realtime previous_rise;
+    previous_rise = 0.0;
+    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
+      @(posedge fab_clk);
+      if (cycle >= 2) begin
+        check_shift_period("fab_clk", $realtime - previous_rise);
+      end
+      previous_rise = $realtime;
+      @(negedge fab_clk);
+      scan_in[15] = random_word() % 2 == 1;
+    end
+  endtask
+
+  // Shift mode during a merge, then both resets and a checked chunk
+  task automatic reset_edges_shift();
+    $display("core: chunk of 200 primitives in merge before shift mode");
+    queue_chunk(BOXES_RANDOM, 200);
+    wait_closed(closed_chunks + 1);
+    core_cycles(300);
+
+    $display("scan: shift mode, %0d cycles of both clocks at %0.1f ns with random scan_in", SHIFT_CYCLES,
+             SHIFT_PERIOD_NS);
+    ports_unchecked = 1'b1;
+    scan_en = 1'b1;
+    shift_clocks = 1'b1;
+    fork
+      shift_core_chains();
+      shift_fabric_chain();
+    join
+
+    // Leave shift mode with both resets asserted
+    core_rst_n = 1'b0;
+    fab_rst_n = 1'b0;
+    abandon_request = 1'b1;
+    @(negedge core_clk);
+    scan_en = 1'b0;
+    shift_clocks = 1'b0;
+    scan_in = '0;
+    fab_cycles(6);
+    ports_unchecked = 1'b0;
+    $display("scan: functional mode at the rated clocks with both resets asserted");
+    release_fabric_first("after shift mode");
+    set_enable(1'b1);
+    core_cycles(ENABLE_SETTLE_CYCLES + 2);
+    $display("core: chunk of 50 primitives after shift mode");
+    run_chunk(BOXES_RANDOM, 50);
+    check_status();
+  endtask
+
+  // Draw the chunk sizes and waits of the shift exit cases
+  // They come from a state of their own, seeded from +seed, so that the case list is the same
+  // with +part and at every merge width.
+  logic [31:0] case_random_state = 32'h1;
+
+  function automatic int case_random_below(input int limit);
+    case_random_state = case_random_state ^ (case_random_state << 13);
+    case_random_state = case_random_state ^ (case_random_state >> 17);
+    case_random_state = case_random_state ^ (case_random_state << 5);
+    return int'(case_random_state % limit);
+  endfunction
+
+  // Leave shift mode during a merge with both resets high, and assert them together delay cycles later
+  // The logic runs from the state that shift mode left until both resets act, so the ports are
+  // checked again only from the resets on.
+  task automatic shift_exit_case(input int number, input int delay, input logic shift_period,
+                                 input logic fabric_first);
+    int size;
+    int wait_cycles;
+    size = SHIFT_EXIT_SIZE_MIN + case_random_below(SHIFT_EXIT_SIZE_MAX - SHIFT_EXIT_SIZE_MIN + 1);
+    wait_cycles = SHIFT_EXIT_WAIT_MIN + case_random_below(SHIFT_EXIT_WAIT_MAX - SHIFT_EXIT_WAIT_MIN + 1);
+    $display("scan: shift exit case %0d of %0d, chunk of %0d primitives, shift mode %0d cycles after its close,",
+             number, 2 * SHIFT_EXIT_DELAYS, size, wait_cycles);
+    $display("scan: both resets %0d core cycles after scan_en falls, at %s, %s released first", delay,
+             shift_period ? "the shift period" : "the rated clocks", fabric_first ? "fabric" : "core");
+
+    // Enter shift mode during the chunk's merge
+    queue_chunk(BOXES_RANDOM, size);
+    wait_closed(closed_chunks + 1);
+    core_cycles(wait_cycles);
+    ports_unchecked = 1'b1;
+    scan_en = 1'b1;
+    shift_clocks = 1'b1;
+    fork
+      shift_core_chains();
+      shift_fabric_chain();
+    join
+
+    // Leave shift mode with both resets high
+    @(negedge core_clk);
+    scan_en = 1'b0;
+    scan_in = '0;
+    if (!shift_period) begin
+      shift_clocks = 1'b0;
+    end
+    core_cycles(delay);
+
+    // Assert both resets together at the rated clocks
+    core_rst_n = 1'b0;
+    fab_rst_n = 1'b0;
+    abandon_request = 1'b1;
+    shift_clocks = 1'b0;
+    fork
+      core_cycles(8);
+      fab_cycles(6);
+    join
+    ports_unchecked = 1'b0;
+
+    // Release both resets
+    if (fabric_first) begin
+      release_fabric_first("after shift exit");
+    end else begin
+      release_core_reset();
+      @(negedge fab_clk);
+      fab_rst_n = 1'b1;
+      fab_cycles(4);
+    end
+    set_enable(1'b1);
+    core_cycles(ENABLE_SETTLE_CYCLES + 2);
+    run_chunk(BOXES_RANDOM, 50);
+    check_status();
+  endtask
+
+  // Shift mode left with both resets high, for 1 to 20 cycles at each clock setting
+  // The core is released first when the delay is odd, the fabric when it is even.
+  task automatic reset_edges_shift_exit();
+    case_random_state = (32'h6a09_e667 ^ (seed * 32'h9e37_79b9)) | 32'h1;
+    for (int index = 0; index < 2 * SHIFT_EXIT_DELAYS; index++) begin
+      shift_exit_case(index + 1, index / 2 + 1, index % 2 == 1, (index / 2) % 2 == 1);
+    end
+    $display("scan: %0d shift exit cases done", 2 * SHIFT_EXIT_DELAYS);
+  endtask
+
+  // Fabric released first at power-up, overlapping resets, core resets against the clear's
+  // acknowledge, both resets after shift mode, and shift mode left before both resets
+  // +part=power_up, overlap, clear, shift or shift_exit runs that part alone, after the usual start.
+  task automatic test_reset_edges();
+    string part;
+    part = "all";
+    void'($value$plusargs("part=%s", part));
+    if (part != "all" && part != "power_up" && part != "overlap" && part != "clear" && part != "shift"
+        && part != "shift_exit") begin
+      fail($sformatf("unknown part %s", part));
+      finish_run();
+    end
+    if (part == "all" || part == "shift_exit") begin
+      watchdog_ns = WATCHDOG_NS + 2 * SHIFT_EXIT_DELAYS * SHIFT_EXIT_CASE_NS;
+    end
+    if (part == "all" || part == "power_up") begin
+      reset_edges_power_up();
+    end else begin
+      start_up(1'b1);
+    end
+    if (part == "all" || part == "overlap") begin
+      reset_edges_overlap();
+    end
+    if (part == "all" || part == "clear") begin
+      reset_edges_clear();
+    end
+    if (part == "all" || part == "shift") begin
+      reset_edges_shift();
+    end
+    if (part == "all" || part == "shift_exit") begin
+      reset_edges_shift_exit();
+    end
+  endtask
+
   // Run the selected test
   initial begin
     for (int size = 0; size <= CHUNK_PRIMITIVES; size++) begin
@@ -2024,6 +2568,7 @@
       "errors": test_errors();
       "long_run": test_long_run();
       "clear_completion": test_clear_completion();
+      "reset_edges": test_reset_edges();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     wait_idle();
@@ -2033,9 +2578,13 @@
   end
 
   // Stop a run that hangs
+  // A test that needs longer moves watchdog_ns out before WATCHDOG_NS has passed.
   initial begin
     #(WATCHDOG_NS);
-    fail($sformatf("watchdog: run still going at %0.0f ns", WATCHDOG_NS));
+    while ($realtime < watchdog_ns) begin
+      #(watchdog_ns - $realtime);
+    end
+    fail($sformatf("watchdog: run still going at %0.0f ns", $realtime));
     finish_run();
   end
 
