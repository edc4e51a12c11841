// Revision B chunk count path testbench
`timescale 1ps / 1ps
module revb_status_tb;
  import bvhb_pkg::*;

  localparam time CORE_PERIOD = 909;
  localparam time FAB_PERIOD = 2000;
  localparam int STATUS_BITS = 4 + 16 + 16 + 2 + 16;
  localparam int SNAPSHOT_FAB_CYCLES = 16;
  localparam int STREAM_CHUNKS = 40;
  localparam logic [1:0] TRANS_IDLE = 2'b00;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [31:0] STATUS_IDLE = {8'd1, 24'h0};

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

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  // Start the fabric clock at an offset phase
  initial begin
    #337;
    forever #(FAB_PERIOD / 2) fab_clk = ~fab_clk;
  end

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

  // Record every count that the core holds
  // A read must return one of them, so a read that mixes the halves of two snapshots fails.
  logic [31:0] counts_held [$];

  always @(posedge core_clk) begin
    if (counts_held.size() == 0 || counts_held[counts_held.size() - 1] !== chunks_done) begin
      counts_held.push_back(chunks_done);
    end
  end

  function automatic bit count_was_held(input logic [31:0] value);
    foreach (counts_held[i]) begin
      if (counts_held[i] === value) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Read one register over AHB-Lite
  // The address phase is driven on a falling edge, and the read data is taken on the falling
  // edge inside the data phase.
  task automatic read_register(input logic [11:0] address, output logic [31:0] value);
    @(negedge fab_clk);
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
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    read_register(address, value);
    check(value === expected, $sformatf("%s read %h, expected %h", name, value, expected));
  endtask

  task automatic wait_snapshot();
    repeat (SNAPSHOT_FAB_CYCLES + 2) @(negedge fab_clk);
  endtask

  // Run one chunk of five cycles
  // Each event is held for one core cycle, one edge after the phase that takes it begins.
  task automatic run_chunk();
    @(negedge core_clk);
    chunk_start = 1'b1;
    @(negedge core_clk);
    chunk_start = 1'b0;
    chunk_close = 1'b1;
    @(negedge core_clk);
    chunk_close = 1'b0;
    bitonic_done = 1'b1;
    @(negedge core_clk);
    bitonic_done = 1'b0;
    merge_done = 1'b1;
    @(negedge core_clk);
    merge_done = 1'b0;
    emit_done = 1'b1;
    @(negedge core_clk);
    emit_done = 1'b0;
  endtask

  // Load the count while the core is idle, then read it back
  task automatic load_count(input logic [31:0] value);
    @(negedge core_clk);
    check(phase == PHASE_IDLE, "count loaded outside idle");
    u_control.chunks_done = value;
    wait_snapshot();
    expect_register(REG_CHUNKS, value, "CHUNKS after the load");
  endtask

  // Run chunks one at a time and read CHUNKS after each
  task automatic count_chunks(input int chunks, input string name);
    logic [31:0] expected;
    logic [31:0] value;
    expected = chunks_done;
    for (int chunk = 0; chunk < chunks; chunk++) begin
      run_chunk();
      expected = expected + 32'd1;
      check(chunks_done === expected, $sformatf("%s: counter %h, expected %h", name, chunks_done, expected));
      wait_snapshot();
      read_register(REG_CHUNKS, value);
      check(value === expected, $sformatf("%s: CHUNKS read %h, expected %h", name, value, expected));
      $display("revb_status_tb: %s, CHUNKS %h", name, value);
    end
  endtask

  // Pulse one reset alone
  task automatic pulse_core_reset();
    @(negedge core_clk);
    core_reset = 1'b1;
    repeat (8) @(negedge core_clk);
    core_reset = 1'b0;
  endtask

  task automatic pulse_fab_reset();
    @(negedge fab_clk);
    fab_reset = 1'b1;
    repeat (6) @(negedge fab_clk);
    fab_reset = 1'b0;
  endtask

  logic [31:0] value;
  logic [31:0] previous;
  int          reads;
  bit          stream_done;

  initial begin
    $display("revb_status_tb: reset values");
    repeat (8) @(negedge fab_clk);
    @(negedge core_clk);
    core_reset = 1'b0;
    @(negedge fab_clk);
    fab_reset = 1'b0;
    wait_snapshot();
    check(!$isunknown(chunks_done), "counter unknown after reset");
    check(!$isunknown(u_status_handshake.hold_data), "hold register unknown after reset");
    check(!$isunknown(status_fab), "fabric snapshot unknown after reset");
    expect_register(REG_STATUS, STATUS_IDLE, "STATUS");
    expect_register(REG_CHUNKS, 32'd0, "CHUNKS");
    expect_register(REG_ID, ID_VALUE, "ID");

    $display("revb_status_tb: first chunks");
    count_chunks(3, "from reset");

    $display("revb_status_tb: carry into bit 16");
    load_count(32'h0000_fffd);
    count_chunks(4, "carry");

    $display("revb_status_tb: wrap from the top");
    load_count(32'hffff_fffd);
    count_chunks(4, "wrap");

    $display("revb_status_tb: reads during back-to-back chunks across bit 16");
    load_count(32'h0000_fff0);
    counts_held.delete();
    stream_done = 1'b0;
    previous = 32'h0000_fff0;
    reads = 0;
    fork
      begin
        for (int chunk = 0; chunk < STREAM_CHUNKS; chunk++) begin
          run_chunk();
        end
        repeat (SNAPSHOT_FAB_CYCLES + 2) @(negedge fab_clk);
        stream_done = 1'b1;
      end
      begin
        while (!stream_done) begin
          read_register(REG_CHUNKS, value);
          reads++;
          check(count_was_held(value), $sformatf("CHUNKS read %h, a value the counter never held", value));
          check(value >= previous, $sformatf("CHUNKS read %h after %h", value, previous));
          previous = value;
        end
      end
    join
    check(value === 32'h0000_fff0 + STREAM_CHUNKS,
          $sformatf("CHUNKS read %h at the end, expected %h", value, 32'h0000_fff0 + STREAM_CHUNKS));
    $display("revb_status_tb: %0d reads, last CHUNKS %h", reads, value);

    $display("revb_status_tb: fabric reset alone keeps the count");
    load_count(32'h0001_0005);
    pulse_fab_reset();
    expect_register(REG_CHUNKS, 32'd0, "CHUNKS right after the fabric reset");
    wait_snapshot();
    expect_register(REG_CHUNKS, 32'h0001_0005, "CHUNKS after the fabric reset");
    expect_register(REG_STATUS, STATUS_IDLE, "STATUS after the fabric reset");

    $display("revb_status_tb: core reset alone clears the count");
    pulse_core_reset();
    wait_snapshot();
    expect_register(REG_CHUNKS, 32'd0, "CHUNKS after the core reset");
    expect_register(REG_STATUS, STATUS_IDLE, "STATUS after the core reset");
    count_chunks(1, "after the core reset");

    if (failures == 0) begin
      $display("revb_status_tb: PASS");
    end else begin
      $error("revb_status_tb: FAIL, %0d errors", failures);
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #(FAB_PERIOD * 20000);
    $error("revb_status_tb: timeout");
    $finish;
  end

endmodule
