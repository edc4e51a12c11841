// Status snapshot crossing testbench
module handshake_tb;

  localparam int WIDTH = 38;
  localparam time SOURCE_PERIOD = 909;
  localparam time DESTINATION_PERIOD = 2000;
  localparam time HOLD_MARGIN = 1000;
  localparam int MAX_AGE = 40;

  logic             source_clk = 1'b0;
  logic             destination_clk = 1'b0;
  logic             source_reset = 1'b1;
  logic             destination_reset = 1'b1;
  logic [WIDTH-1:0] source_data;
  logic [WIDTH-1:0] destination_data;

  int failures = 0;

  always #(SOURCE_PERIOD / 2) source_clk = ~source_clk;

  // Start the destination clock at an offset phase
  initial begin
    #337;
    forever #(DESTINATION_PERIOD / 2) destination_clk = ~destination_clk;
  end

  bvhb_handshake #(
    .WIDTH(WIDTH)
  ) dut (
    .source_clk(source_clk),
    .source_reset(source_reset),
    .source_data(source_data),
    .destination_clk(destination_clk),
    .destination_reset(destination_reset),
    .destination_data(destination_data)
  );

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      failures++;
      $display("%0t: ERROR %s", $time, message);
    end
  endtask

  // Count source cycles as the snapshot data
  // The count restarts after a reset, as the status does in the core. In reset the data is all
  // ones, so that a snapshot taken in reset stands out.
  logic [WIDTH-1:0] source_count = '0;

  always @(posedge source_clk) begin
    if (source_reset) begin
      source_count <= '0;
    end else begin
      source_count <= source_count + 1'b1;
    end
  end

  assign source_data = source_reset ? '1 : source_count;

  // Record when the hold register last changed
  // A change is seen at the falling edge after the source edge that made it. A change within
  // HOLD_MARGIN of a copy, before or after it, fails.
  time              hold_changed = 0;
  time              copied = 0;
  logic [WIDTH-1:0] hold_before = '0;

  always @(negedge source_clk) begin
    if (dut.hold_data !== hold_before) begin
      hold_changed = $time - SOURCE_PERIOD / 2;
      check(hold_changed - copied >= HOLD_MARGIN || copied == 0,
            $sformatf("hold register changed %0t ps after a copy", hold_changed - copied));
    end
    hold_before = dut.hold_data;
  end

  // Check every copy and every new value
  // A value is accepted if the source held it within the last MAX_AGE source cycles, or if it
  // is the snapshot taken just before a source reset.
  int               updates = 0;
  logic [WIDTH-1:0] last_value = '0;
  logic [WIDTH-1:0] count_before_reset = '0;
  logic             source_reset_seen = 1'b0;
  logic             fresh_after_reset = 1'b1;
  logic             value_fresh;

  always @(posedge destination_clk) begin
    if (!destination_reset && dut.request && dut.acknowledge_seen) begin
      copied = $time;
      check($time - hold_changed >= HOLD_MARGIN,
            $sformatf("hold register changed %0t ps before a copy", $time - hold_changed));
    end
  end

  always @(destination_data) begin
    if (!destination_reset && $time > 0) begin
      updates++;
      check($time - hold_changed >= HOLD_MARGIN,
            $sformatf("destination changed %0t ps after the hold register", $time - hold_changed));
      value_fresh = destination_data <= source_count && source_count - destination_data <= WIDTH'(MAX_AGE);
      if (source_reset || !fresh_after_reset) begin
        check(value_fresh || destination_data <= count_before_reset,
              $sformatf("value %0d around a source reset was neither taken before it nor fresh", destination_data));
      end else begin
        check(value_fresh,
              $sformatf("value %0d is stale or unknown, source at %0d", destination_data, source_count));
        check(destination_data > last_value || source_reset_seen,
              $sformatf("value %0d does not follow %0d", destination_data, last_value));
        source_reset_seen = 1'b0;
      end
      last_value = destination_data;
    end
  end

  // Track source resets for the checks above
  always @(posedge source_clk) begin
    if (source_reset) begin
      source_reset_seen <= 1'b1;
      fresh_after_reset <= 1'b0;
    end else if (source_count == WIDTH'(MAX_AGE)) begin
      fresh_after_reset <= 1'b1;
    end
  end

  // Reset the source for some cycles
  task automatic reset_source(input int offset_steps, input int cycles);
    @(posedge destination_clk);
    repeat (offset_steps) #100;
    @(negedge source_clk);
    count_before_reset = source_count;
    source_reset = 1'b1;
    repeat (cycles) @(negedge source_clk);
    source_reset = 1'b0;
  endtask

  int updates_before;
  logic [WIDTH-1:0] value_in_reset;

  initial begin
    $display("handshake_tb: reset both sides");
    repeat (6) @(posedge destination_clk);
    @(negedge source_clk);
    source_reset = 1'b0;
    @(negedge destination_clk);
    destination_reset = 1'b0;
    check(destination_data == '0, "destination data not cleared by reset");

    $display("handshake_tb: continuous snapshots");
    updates_before = updates;
    repeat (200) @(posedge destination_clk);
    $display("  %0d snapshots in 200 destination cycles", updates - updates_before);
    check(updates - updates_before >= 20, "too few snapshots");

    $display("handshake_tb: source resets at swept phases");
    for (int step = 0; step < 20; step++) begin
      reset_source(step, 4 + step % 3);
      value_in_reset = destination_data;
      repeat (60) @(posedge destination_clk);
    end
    check(destination_data > 0 && fresh_after_reset, "snapshots did not resume after source reset");

    $display("handshake_tb: destination value held through a long source reset");
    @(negedge source_clk);
    count_before_reset = source_count;
    source_reset = 1'b1;
    repeat (10) @(posedge destination_clk);
    value_in_reset = destination_data;
    updates_before = updates;
    repeat (30) @(posedge destination_clk);
    check(updates == updates_before && destination_data == value_in_reset,
          "destination data changed late in a source reset");
    @(negedge source_clk);
    source_reset = 1'b0;
    repeat (40) @(posedge destination_clk);

    $display("handshake_tb: destination resets at swept phases");
    for (int step = 0; step < 10; step++) begin
      @(posedge source_clk);
      repeat (step) #90;
      @(negedge destination_clk);
      destination_reset = 1'b1;
      @(negedge destination_clk);
      check(destination_data == '0, "destination data not cleared in destination reset");
      repeat (3 + step % 3) @(negedge destination_clk);
      destination_reset = 1'b0;
      updates_before = updates;
      repeat (40) @(posedge destination_clk);
      check(updates - updates_before >= 3, "snapshots did not resume after destination reset");
    end

    if (failures == 0) begin
      $display("handshake_tb: PASS");
    end else begin
      $error("handshake_tb: FAIL, %0d errors", failures);
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #(DESTINATION_PERIOD * 20000);
    $error("handshake_tb: timeout");
    $finish;
  end

endmodule
