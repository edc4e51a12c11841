// Revision C count clear testbench
`timescale 1ps / 1ps
module revc_clear_tb;
  import bvhb_pkg::*;

  localparam time CORE_PERIOD = 909;
  localparam time FAB_PERIOD = 2000;
  localparam int STATUS_BITS = 4 + 16 + 16 + 2 + 16;
  localparam int SNAPSHOT_FAB_CYCLES = 16;
  localparam int CLEAR_TIMEOUT_READS = 40;
  localparam logic [1:0] TRANS_IDLE = 2'b00;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;

  // Revision D reads 3 in STATUS[31:24], and its control and handshake take scan_en for their
  // clock gates. Define REVISION_D to run the bench on it.
`ifdef REVISION_D
  localparam logic [7:0] REVISION_NUMBER = 8'd3;
`else
  localparam logic [7:0] REVISION_NUMBER = 8'd2;
`endif
  localparam logic [31:0] STATUS_IDLE = {REVISION_NUMBER, 24'h0};
  localparam logic [31:0] STATUS_RESET_PENDING = {REVISION_NUMBER, 24'h01_0100};

  logic                   core_clk = 1'b0;
  logic                   fab_clk = 1'b0;
  logic                   core_reset = 1'b1;
  logic                   fab_reset = 1'b1;
  logic                   chunk_start = 1'b0;
  logic                   chunk_close = 1'b0;
  logic                   bitonic_done = 1'b0;
  logic                   merge_done = 1'b0;
  logic                   emit_done = 1'b0;
  logic                   ahb_hsel = 1'b0;
  logic [11:0]            ahb_haddr = '0;
  logic [1:0]             ahb_htrans = TRANS_IDLE;
  logic                   ahb_hwrite = 1'b0;
  logic [2:0]             ahb_hsize = 3'd2;
  logic [31:0]            ahb_hwdata = '0;
  logic                   ahb_hready;
  logic                   ahb_hreadyout;
  logic                   ahb_hresp;
  logic [31:0]            ahb_hrdata;
  logic                   enable_fab;
  logic                   clear_request_fab;
  logic                   enable_core;
  logic                   clear_request_core;
  logic                   clear_acknowledge_core;
  logic                   clear_acknowledge_fab;
  logic                   core_in_reset_fab;
  logic                   accept_chunk;
  logic                   merge_start;
  logic                   emit_start;
  logic [COUNT_BITS-1:0]  chunk_size;
  logic                   bitonic_clock_enable;
  logic                   merge_clock_enable;
  logic                   emit_clock_enable;
  logic [3:0]             phase;
  logic [31:0]            chunks_done;
  logic [15:0]            last_latency;
  logic [1:0]             errors;
  logic [STATUS_BITS-1:0] status_core;
  logic [STATUS_BITS-1:0] status_fab;

  int failures = 0;
  int core_cycle = 0;
  int fab_cycle = 0;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  // Start the fabric clock at an offset phase
  initial begin
    #337;
    forever #(FAB_PERIOD / 2) fab_clk = ~fab_clk;
  end

  // Count edges
  always @(posedge core_clk) core_cycle++;
  always @(posedge fab_clk) fab_cycle++;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      failures++;
      $display("%0t: ERROR %s", $time, message);
    end
  endtask

  // Core side
  bvhb_control u_control (
    .clk(core_clk),
    .reset(core_reset),
`ifdef REVISION_D
    .scan_en(1'b0),
`endif
    .enable(enable_core),
    .clear_request(clear_request_core),
    .clear_acknowledge(clear_acknowledge_core),
    .chunk_start(chunk_start),
    .chunk_close(chunk_close),
    .primitive_count(COUNT_BITS'(2)),
    .error_too_many(1'b0),
    .error_single(1'b0),
    .bitonic_done(bitonic_done),
    .merge_done(merge_done),
    .merge_pass(3'd0),
    .emit_done(emit_done),
    .accept_chunk(accept_chunk),
    .merge_start(merge_start),
    .emit_start(emit_start),
    .chunk_size(chunk_size),
    .bitonic_clock_enable(bitonic_clock_enable),
    .merge_clock_enable(merge_clock_enable),
    .emit_clock_enable(emit_clock_enable),
    .phase(phase),
    .chunks_done(chunks_done),
    .last_latency(last_latency),
    .errors(errors)
  );

  // Crossings, wired as in the top
  bvhb_sync #(
    .WIDTH(2)
  ) u_config_sync (
    .clk(core_clk),
    .d({clear_request_fab, enable_fab}),
    .q({clear_request_core, enable_core})
  );

  bvhb_sync u_clear_acknowledge_sync (
    .clk(fab_clk),
    .d(clear_acknowledge_core),
    .q(clear_acknowledge_fab)
  );

  bvhb_sync u_core_reset_status_sync (
    .clk(fab_clk),
    .d(core_reset),
    .q(core_in_reset_fab)
  );

  assign status_core = {chunks_done[31:16], errors, last_latency, chunks_done[15:0], phase};

  bvhb_handshake #(
    .WIDTH(STATUS_BITS)
  ) u_status_handshake (
`ifdef REVISION_D
    .scan_en(1'b0),
`endif
    .source_clk(core_clk),
    .source_reset(core_reset),
    .source_data(status_core),
    .destination_clk(fab_clk),
    .destination_reset(fab_reset),
    .destination_data(status_fab)
  );

  // Fabric side
  assign ahb_hready = fab_reset | ahb_hreadyout;

  bvhb_regs u_regs (
    .clk(fab_clk),
    .reset(fab_reset),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .status_phase(status_fab[3:0]),
    .status_chunks({status_fab[53:38], status_fab[19:4]}),
    .status_latency(status_fab[35:20]),
    .status_errors(status_fab[37:36]),
    .core_in_reset(core_in_reset_fab),
    .clear_acknowledge(clear_acknowledge_fab),
    .enable(enable_fab),
    .clear_request(clear_request_fab)
  );

  // Read one register over AHB-Lite
  // The address phase is driven on a falling edge, and the read data is taken on the falling
  // edge inside the data phase, whose fabric cycle is returned. A timed read drives its address
  // on the current falling edge instead of the next one.
  task automatic read_register(input logic [11:0] address, output logic [31:0] value, output int data_cycle,
                               input bit timed = 1'b0);
    if (!timed) begin
      @(negedge fab_clk);
    end
    ahb_hsel = 1'b1;
    ahb_htrans = TRANS_NONSEQ;
    ahb_hwrite = 1'b0;
    ahb_haddr = address;
    @(negedge fab_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = TRANS_IDLE;
    check(ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0,
          $sformatf("read of %h: hreadyout %b hresp %b", address, ahb_hreadyout, ahb_hresp));
    value = ahb_hrdata;
    data_cycle = fab_cycle;
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    int          data_cycle;
    read_register(address, value, data_cycle);
    check(value === expected, $sformatf("%s read %h, expected %h", name, value, expected));
  endtask

  // Write one register over AHB-Lite
  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    @(negedge fab_clk);
    ahb_hsel = 1'b1;
    ahb_htrans = TRANS_NONSEQ;
    ahb_hwrite = 1'b1;
    ahb_haddr = address;
    @(negedge fab_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = TRANS_IDLE;
    ahb_hwrite = 1'b0;
    ahb_hwdata = data;
    check(ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0,
          $sformatf("write of %h: hreadyout %b hresp %b", address, ahb_hreadyout, ahb_hresp));
  endtask

  task automatic wait_snapshot();
    repeat (SNAPSHOT_FAB_CYCLES + 2) @(negedge fab_clk);
  endtask

  // Poll ERROR_CLEAR until clear_pending reads 0, and return the fabric cycle of that read
  task automatic wait_clear(input string name, output int pending_cycle);
    logic [31:0] value;
    int          reads;
    reads = 0;
    do begin
      read_register(REG_ERROR_CLEAR, value, pending_cycle);
      reads++;
      check(value[31:1] === '0, $sformatf("%s: ERROR_CLEAR read %h", name, value));
    end while (value[0] === 1'b1 && reads < CLEAR_TIMEOUT_READS);
    check(value[0] === 1'b0, $sformatf("%s: clear_pending still set after %0d reads", name, reads));
  endtask

  // Read CHUNKS with its data phase exactly SNAPSHOT_FAB_CYCLES after clear_pending read 0
  task automatic expect_cleared_count(input int pending_cycle, input logic [31:0] expected, input string name);
    logic [31:0] value;
    int          data_cycle;
    while (fab_cycle < pending_cycle + SNAPSHOT_FAB_CYCLES - 1) begin
      @(negedge fab_clk);
    end
    read_register(REG_CHUNKS, value, data_cycle, 1'b1);
    check(data_cycle == pending_cycle + SNAPSHOT_FAB_CYCLES,
          $sformatf("%s: CHUNKS read %0d cycles after clear_pending read 0", name, data_cycle - pending_cycle));
    check(value === expected, $sformatf("%s: CHUNKS read %h, expected %h", name, value, expected));
  endtask

  // Expected LATENCY of a chunk
  // The key unit registers chunk_close one edge after the edge that accepts the closing beat, so
  // LATENCY holds one edge more than the control sees from close to completion.
  int close_cycle = 0;
  int done_cycle = 0;

  function automatic logic [31:0] chunk_latency();
    return 32'(done_cycle - close_cycle + 1);
  endfunction

  // Take a chunk through ingest and merge into emit
  // Each event is held for one core cycle, one edge after the phase that takes it begins.
  task automatic start_emit();
    @(negedge core_clk);
    chunk_start = 1'b1;
    @(negedge core_clk);
    chunk_start = 1'b0;
    chunk_close = 1'b1;
    close_cycle = core_cycle;
    @(negedge core_clk);
    chunk_close = 1'b0;
    bitonic_done = 1'b1;
    @(negedge core_clk);
    bitonic_done = 1'b0;
    merge_done = 1'b1;
    @(negedge core_clk);
    merge_done = 1'b0;
  endtask

  // Complete the chunk on the next core edge
  task automatic finish_emit();
    emit_done = 1'b1;
    done_cycle = core_cycle;
    @(negedge core_clk);
    emit_done = 1'b0;
  endtask

  // Run one chunk with the given number of extra cycles in emit
  task automatic run_chunk(input int emit_cycles);
    start_emit();
    repeat (emit_cycles) @(negedge core_clk);
    finish_emit();
  endtask

  // Load the count while the core is idle, then read it back
  task automatic load_count(input logic [31:0] value);
    @(negedge core_clk);
    check(phase == PHASE_IDLE, "count loaded outside idle");
    u_control.chunks_done = value;
    wait_snapshot();
    expect_register(REG_CHUNKS, value, "CHUNKS after the load");
  endtask

  // Run a chunk and read CHUNKS and LATENCY after it
  task automatic count_chunk(input int emit_cycles, input logic [31:0] expected, input string name);
    run_chunk(emit_cycles);
    wait_snapshot();
    expect_register(REG_CHUNKS, expected, {name, ": CHUNKS"});
    expect_register(REG_LATENCY, chunk_latency(), {name, ": LATENCY"});
  endtask

  // Clear an idle core from a loaded count
  // LATENCY comes from a chunk of its own length first, so that a clear that loads it is seen.
  task automatic clear_from(input logic [31:0] count, input int emit_cycles);
    string       name;
    logic [31:0] latency;
    int          pending_cycle;
    name = $sformatf("clear from %h", count);
    run_chunk(emit_cycles);
    latency = chunk_latency();
    load_count(count);
    expect_register(REG_LATENCY, latency, {name, ": LATENCY before"});
    write_register(REG_ERROR_CLEAR, 32'h1);
    wait_clear(name, pending_cycle);
    expect_cleared_count(pending_cycle, 32'd0, name);
    expect_register(REG_LATENCY, latency, {name, ": LATENCY"});
    count_chunk(0, 32'd1, {name, ", next chunk"});
    $display("revc_clear_tb: %s, CHUNKS 0, LATENCY %0d kept", name, latency);
  endtask

  // Complete a chunk at an offset in core cycles from the clear edge
  // The clear edge is the one at which the acknowledge rises, while the synchronized request is
  // high and the acknowledge still low. An offset of -1 completes the chunk while the request is
  // still in the synchronizer's first stage.
  task automatic complete_near_clear(input int offset, input logic [31:0] count, input logic [31:0] expected,
                                     input string name);
    int pending_cycle;
    load_count(count);
    start_emit();
    fork
      begin
        write_register(REG_ERROR_CLEAR, 32'h1);
        wait_clear(name, pending_cycle);
      end
      begin
        if (offset < 0) begin
          while (!(u_config_sync.first_stage[1] === 1'b1 && clear_request_core === 1'b0)) begin
            @(negedge core_clk);
          end
        end else begin
          while (!(clear_request_core === 1'b1 && clear_acknowledge_core === 1'b0)) begin
            @(negedge core_clk);
          end
          repeat (offset) @(negedge core_clk);
        end
        check(u_control.clear_now === (offset == 0),
              $sformatf("%s: clear_now %b on the completion edge", name, u_control.clear_now));
        finish_emit();
        check(u_control.clear_now === (offset == -1),
              $sformatf("%s: clear_now %b on the edge after the completion", name, u_control.clear_now));
      end
    join
    expect_cleared_count(pending_cycle, expected, name);
    expect_register(REG_LATENCY, chunk_latency(), {name, ": LATENCY"});
    $display("revc_clear_tb: %s, CHUNKS %h, LATENCY %0d", name, expected, chunk_latency());
  endtask

  logic [31:0] value;
  int          pending_cycle;
  int          data_cycle;

  initial begin
    $display("revc_clear_tb: reset values");
    repeat (8) @(negedge fab_clk);
    @(negedge core_clk);
    core_reset = 1'b0;
    @(negedge fab_clk);
    fab_reset = 1'b0;
    wait_snapshot();
    check(!$isunknown(chunks_done), "counter unknown after reset");
    check(!$isunknown(last_latency), "LATENCY register unknown after reset");
    check(!$isunknown(clear_acknowledge_core), "clear acknowledge unknown after reset");
    check(!$isunknown(status_fab), "fabric snapshot unknown after reset");
    expect_register(REG_STATUS, STATUS_IDLE, "STATUS");
    expect_register(REG_CHUNKS, 32'd0, "CHUNKS");
    expect_register(REG_LATENCY, 32'd0, "LATENCY");
    expect_register(REG_ERROR_CLEAR, 32'd0, "ERROR_CLEAR");

    $display("revc_clear_tb: first chunks");
    count_chunk(0, 32'd1, "first chunk");
    count_chunk(3, 32'd2, "second chunk");

    // Clear from counts whose bits reach the counter through different terms
    $display("revc_clear_tb: clears from loaded counts");
    clear_from(32'h0000_0008, 1);
    clear_from(32'h0000_2000, 2);
    clear_from(32'h8000_0000, 3);
    clear_from(32'h8000_2008, 4);
    clear_from(32'h0000_ffff, 5);
    clear_from(32'h7fff_ffff, 6);
    clear_from(32'hffff_ffff, 7);
    clear_from(32'h5a3c_96e1, 8);

    // Carry into bit 31 and clear from there
    // Every other count with bit 31 set is loaded by the bench, so only this step needs the
    // counter to set the bit itself.
    $display("revc_clear_tb: carry into bit 31");
    load_count(32'h7fff_ffff);
    count_chunk(3, 32'h8000_0000, "carry into bit 31");
    write_register(REG_ERROR_CLEAR, 32'h1);
    wait_clear("clear after the carry", pending_cycle);
    expect_cleared_count(pending_cycle, 32'd0, "clear after the carry");
    count_chunk(0, 32'd1, "chunk after the carry and clear");
    $display("revc_clear_tb: CHUNKS 80000000 after the carry, 0 after the clear");

    $display("revc_clear_tb: completions around the clear edge");
    complete_near_clear(-1, 32'h0000_ffff, 32'd0, "completion a cycle before the clear edge");
    complete_near_clear(0, 32'h0000_0007, 32'd1, "completion on the clear edge");
    complete_near_clear(1, 32'hffff_ffff, 32'd1, "completion a cycle after the clear edge");
    count_chunk(2, 32'd2, "chunk after the edge cases");

    // Hold the core in reset across the whole clear
    $display("revc_clear_tb: clear pending across a core reset");
    load_count(32'h8000_2008);
    @(negedge core_clk);
    core_reset = 1'b1;
    repeat (4) @(negedge fab_clk);
    write_register(REG_ERROR_CLEAR, 32'h1);
    repeat (20) @(negedge fab_clk);
    expect_register(REG_ERROR_CLEAR, 32'h1, "ERROR_CLEAR during the core reset");
    read_register(REG_STATUS, value, data_cycle);
    check(value === STATUS_RESET_PENDING,
          $sformatf("STATUS read %h during the core reset, expected %h", value, STATUS_RESET_PENDING));
    @(negedge core_clk);
    core_reset = 1'b0;
    wait_clear("clear across the core reset", pending_cycle);
    expect_cleared_count(pending_cycle, 32'd0, "clear across the core reset");
    expect_register(REG_STATUS, STATUS_IDLE, "STATUS after the core reset");
    count_chunk(1, 32'd1, "chunk after the core reset");
    clear_from(32'h0000_2008, 2);

    if (failures == 0) begin
      $display("revc_clear_tb: PASS");
    end else begin
      $error("revc_clear_tb: FAIL, %0d errors", failures);
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #(FAB_PERIOD * 20000);
    $error("revc_clear_tb: timeout");
    $finish;
  end

endmodule
