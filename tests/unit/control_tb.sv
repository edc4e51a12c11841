// Control unit testbench
module control_tb;
  import bvhb_pkg::*;

  localparam time PERIOD = 1000;
  localparam time HALF = PERIOD / 2;
  localparam int BITONIC_DELAY = 5;
  localparam int PASS_CYCLES = 6;
  localparam int EMIT_CYCLES = 11;

  logic                  clk = 1'b0;
  logic                  reset = 1'b1;
  logic                  enable = 1'b0;
  logic                  clear_request = 1'b0;
  logic                  clear_acknowledge;
  logic                  chunk_start = 1'b0;
  logic                  chunk_close = 1'b0;
  logic [COUNT_BITS-1:0] primitive_count = '0;
  logic                  error_too_many = 1'b0;
  logic                  error_single = 1'b0;
  logic                  bitonic_done;
  logic                  merge_done;
  logic [2:0]            merge_pass;
  logic                  emit_done;
  logic                  accept_chunk;
  logic                  merge_start;
  logic                  emit_start;
  logic [COUNT_BITS-1:0] chunk_size;
  logic                  bitonic_clock_enable;
  logic                  merge_clock_enable;
  logic                  emit_clock_enable;
  logic [3:0]            phase;
  logic [15:0]           chunks_done;
  logic [15:0]           last_latency;
  logic [1:0]            errors;

  int failures = 0;

  always #HALF clk = ~clk;

  bvhb_control dut (
    .clk(clk),
    .reset(reset),
    .enable(enable),
    .clear_request(clear_request),
    .clear_acknowledge(clear_acknowledge),
    .chunk_start(chunk_start),
    .chunk_close(chunk_close),
    .primitive_count(primitive_count),
    .error_too_many(error_too_many),
    .error_single(error_single),
    .bitonic_done(bitonic_done),
    .merge_done(merge_done),
    .merge_pass(merge_pass),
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

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      failures++;
      $display("%0t: ERROR %s", $time, message);
    end
  endtask

  // Model the clock gates
  logic bitonic_latch;
  logic merge_latch;
  logic emit_latch;
  logic bitonic_clk;
  logic merge_clk;
  logic emit_clk;

  always_latch begin
    if (!clk) begin
      bitonic_latch = bitonic_clock_enable;
      merge_latch = merge_clock_enable;
      emit_latch = emit_clock_enable;
    end
  end

  assign bitonic_clk = clk & bitonic_latch;
  assign merge_clk = clk & merge_latch;
  assign emit_clk = clk & emit_latch;

  // Model the bitonic unit
  // It counts the keys that it sees on its own clock and pulses done a fixed number of its
  // edges after the last key.
  logic key_valid = 1'b0;
  logic key_last = 1'b0;
  int   keys_seen;
  int   bitonic_count;
  int   bitonic_reset_edges = 0;
  logic bitonic_busy;

  always_ff @(posedge bitonic_clk) begin
    if (reset) begin
      bitonic_done <= 1'b0;
      bitonic_busy <= 1'b0;
      bitonic_count <= 0;
      keys_seen <= 0;
      bitonic_reset_edges <= bitonic_reset_edges + 1;
    end else begin
      bitonic_done <= 1'b0;
      if (key_valid) begin
        keys_seen <= keys_seen + 1;
      end
      if (key_valid & key_last) begin
        bitonic_busy <= 1'b1;
        bitonic_count <= 0;
      end else if (bitonic_busy) begin
        if (bitonic_count == BITONIC_DELAY - 1) begin
          bitonic_busy <= 1'b0;
          bitonic_done <= 1'b1;
        end else begin
          bitonic_count <= bitonic_count + 1;
        end
      end
    end
  end

  // Model the merge unit
  int merge_count;
  int merge_reset_edges = 0;

  always_ff @(posedge merge_clk) begin
    if (reset) begin
      merge_done <= 1'b0;
      merge_pass <= 3'd0;
      merge_count <= 0;
      merge_reset_edges <= merge_reset_edges + 1;
    end else begin
      merge_done <= 1'b0;
      if (merge_start) begin
        merge_pass <= 3'd1;
        merge_count <= 0;
      end else if (merge_pass != 3'd0) begin
        if (merge_count == PASS_CYCLES - 1) begin
          merge_count <= 0;
          if (merge_pass == 3'd7) begin
            merge_pass <= 3'd0;
            merge_done <= 1'b1;
          end else begin
            merge_pass <= merge_pass + 3'd1;
          end
        end else begin
          merge_count <= merge_count + 1;
        end
      end
    end
  end

  // Model the emitter
  int   emit_count;
  int   emit_reset_edges = 0;
  int   emit_length = EMIT_CYCLES;
  logic emit_busy;

  always_ff @(posedge emit_clk) begin
    if (reset) begin
      emit_done <= 1'b0;
      emit_busy <= 1'b0;
      emit_count <= 0;
      emit_reset_edges <= emit_reset_edges + 1;
    end else begin
      emit_done <= 1'b0;
      if (emit_start) begin
        emit_busy <= 1'b1;
        emit_count <= 0;
      end else if (emit_busy) begin
        if (emit_count >= emit_length - 1) begin
          emit_busy <= 1'b0;
          emit_done <= 1'b1;
        end else begin
          emit_count <= emit_count + 1;
        end
      end
    end
  end

  // Record node_last edges
  time done_time;
  int  done_count = 0;

  always @(posedge clk) begin
    if (!reset && emit_done) begin
      done_time = $time;
      done_count++;
    end
  end

  // Check enables against phase
  logic reset_before = 1'b1;

  always @(posedge clk) begin
    if (!reset && !reset_before) begin
      check(merge_clock_enable == (phase >= 4'd2 && phase <= 4'd8), "merge clock enable does not follow the merge phase");
      check(emit_clock_enable == (phase == PHASE_EMIT), "emit clock enable does not follow the emit phase");
      if (phase == PHASE_INGEST) begin
        check(bitonic_clock_enable, "bitonic clock off in ingest");
      end
      if (phase >= 4'd2) begin
        check(!bitonic_clock_enable, "bitonic clock on after ingest");
        check(!accept_chunk, "accept_chunk high outside idle");
      end
      check(phase <= PHASE_EMIT, "phase code out of range");
      check(!(merge_start && emit_start), "merge_start and emit_start together");

      // Check the chunk-closed flag while idle
      // This reads the unit's internal chunk-closed flag because no port shows it. The flag lets
      // the latency counter run from the closing beat to the end of the emit phase. The counter
      // restarts at every closing beat, so a flag left set after a chunk changes no LATENCY value
      // and only keeps the counter running between chunks.
      if (phase == PHASE_IDLE) begin
        check(!dut.closed, "chunk-closed flag set while idle");
      end
    end
    reset_before = reset;
  end

  // Count start pulses
  int merge_starts = 0;
  int emit_starts = 0;

  always @(posedge clk) begin
    if (!reset && merge_start) begin
      merge_starts++;
    end
    if (!reset && emit_start) begin
      emit_starts++;
    end
  end

  // Apply a reset of the given length
  task automatic apply_reset(input int cycles);
    @(negedge clk);
    reset = 1'b1;
    @(negedge clk);
    check(bitonic_clock_enable && merge_clock_enable && emit_clock_enable, "clock enables not forced on in reset");
    repeat (cycles - 1) @(negedge clk);
    reset = 1'b0;
    @(negedge clk);
  endtask

  // Send a chunk as the key unit would
  // The beat is accepted at an edge; chunk_start and chunk_close follow in the next cycle, and
  // the keys one cycle later. Returns the edge time of the closing beat.
  task automatic send_chunk(input int primitives, input int gap, output time close_time);
    int beats;
    beats = (primitives + 1) / 2;
    @(negedge clk);
    while (!accept_chunk) @(negedge clk);
    for (int beat = 0; beat < beats; beat++) begin
      @(negedge clk);
      if (beat == beats - 1) begin
        close_time = $time - HALF;
      end
      chunk_start = beat == 0;
      chunk_close = beat == beats - 1;
      primitive_count = COUNT_BITS'(primitives);
      key_valid = 1'b0;
      key_last = 1'b0;
      @(negedge clk);
      chunk_start = 1'b0;
      chunk_close = 1'b0;
      key_valid = 1'b1;
      key_last = beat == beats - 1;
      if (beat == 0) begin
        @(negedge clk);
        check(phase == PHASE_INGEST, "phase is not ingest after chunk_start");
        check(!accept_chunk, "accept_chunk still high after chunk_start");
        key_valid = 1'b0;
        key_last = 1'b0;
      end
      repeat (gap) begin
        @(negedge clk);
        key_valid = 1'b0;
        key_last = 1'b0;
      end
    end
    @(negedge clk);
    key_valid = 1'b0;
    key_last = 1'b0;
  endtask

  // Wait for the chunk to finish
  task automatic finish_chunk(input int expected_done_count, input time close_time, input int primitives);
    int   timeout;
    int   expected;
    logic saw_pass [1:7];
    bit   saw_emit;
    timeout = 0;
    saw_emit = 1'b0;
    for (int pass = 1; pass <= 7; pass++) begin
      saw_pass[pass] = 1'b0;
    end
    while (done_count < expected_done_count && timeout < 2000) begin
      @(negedge clk);
      timeout++;
      if (phase >= 4'd2 && phase <= 4'd8) begin
        saw_pass[phase - 1] = 1'b1;
      end
      if (phase == PHASE_EMIT) begin
        saw_emit = 1'b1;
      end
    end
    check(timeout < 2000, "chunk did not finish");
    for (int pass = 1; pass <= 7; pass++) begin
      check(saw_pass[pass] == 1'b1, $sformatf("merge pass %0d never shown in phase", pass));
    end
    check(saw_emit, "emit phase never shown");
    @(negedge clk);
    expected = int'((done_time - close_time) / PERIOD);
    $display("  latency %0d cycles, expected %0d", last_latency, expected);
    check(last_latency == 16'(expected), "latency does not count edges from closing beat to node_last");
    check(chunk_size == COUNT_BITS'(primitives), "chunk size not latched");
    check(phase == PHASE_IDLE, "phase not idle after emit_done");
    check(!bitonic_clock_enable || enable, "bitonic clock on while idle and disabled");
  endtask

  time close_time;
  int  first_latency;

  initial begin
    $display("control_tb: reset");
    repeat (2) @(negedge clk);
    apply_reset(6);
    @(negedge clk);
    check(phase == PHASE_IDLE && chunks_done == 0 && last_latency == 0 && errors == 0, "status not cleared by reset");
    check(!accept_chunk && !clear_acknowledge, "handshake outputs not cleared by reset");
    check(bitonic_reset_edges >= 3 && merge_reset_edges >= 3 && emit_reset_edges >= 3, "gated units saw too few reset edges");
    check(!bitonic_clock_enable && !merge_clock_enable && !emit_clock_enable, "clock enables on while idle and disabled");

    $display("control_tb: enable");
    enable = 1'b1;
    repeat (2) @(negedge clk);
    @(negedge clk);
    check(accept_chunk, "accept_chunk low while idle and enabled");
    check(bitonic_clock_enable, "bitonic clock off while a chunk can start");

    $display("control_tb: chunk of 8 primitives");
    send_chunk(8, 0, close_time);
    finish_chunk(1, close_time, 8);
    check(keys_seen == 4, $sformatf("bitonic model saw %0d of 4 key beats", keys_seen));
    check(chunks_done == 1, "chunks_done did not count");
    check(merge_starts == 1 && emit_starts == 1, "start pulses not single");
    @(negedge clk);
    check(accept_chunk, "accept_chunk not raised after the chunk");

    $display("control_tb: full chunk with gaps, twice");
    send_chunk(1024, 1, close_time);
    finish_chunk(2, close_time, 1024);
    first_latency = int'(last_latency);
    send_chunk(1024, 0, close_time);
    finish_chunk(3, close_time, 1024);
    check(int'(last_latency) == first_latency, "full-chunk latency differs between chunks");
    check(chunks_done == 3, "chunks_done did not count to 3");

    $display("control_tb: single primitive chunk");
    emit_length = 1;
    send_chunk(1, 0, close_time);
    finish_chunk(4, close_time, 1);
    emit_length = EMIT_CYCLES;

    $display("control_tb: sticky errors and clear with an error in the clearing cycle");
    @(negedge clk);
    error_too_many = 1'b1;
    @(negedge clk);
    error_too_many = 1'b0;
    error_single = 1'b1;
    @(negedge clk);
    error_single = 1'b0;
    repeat (3) @(negedge clk);
    @(negedge clk);
    check(errors == 2'b11, "errors not sticky");
    @(negedge clk);
    clear_request = 1'b1;
    error_too_many = 1'b1;
    @(negedge clk);
    error_too_many = 1'b0;
    @(negedge clk);
    check(clear_acknowledge, "acknowledge not raised");
    check(errors == 2'b01, "error pulse in the clearing cycle was lost or the clear failed");
    repeat (3) @(negedge clk);
    @(negedge clk);
    check(errors == 2'b01 && clear_acknowledge, "acknowledge or errors changed while request held");
    @(negedge clk);
    clear_request = 1'b0;
    @(negedge clk);
    @(negedge clk);
    check(!clear_acknowledge, "acknowledge not dropped");
    @(negedge clk);
    clear_request = 1'b1;
    @(negedge clk);
    @(negedge clk);
    check(errors == 2'b00, "second clear failed");
    @(negedge clk);
    clear_request = 1'b0;
    repeat (2) @(negedge clk);

    $display("control_tb: core reset in mid-merge");
    send_chunk(64, 0, close_time);
    @(negedge clk);
    while (phase != 4'd4) @(negedge clk);
    apply_reset(4);
    @(negedge clk);
    check(phase == PHASE_IDLE && chunks_done == 0 && last_latency == 0, "status not cleared by reset in merge");
    check(merge_pass == 3'd0 && !merge_done, "merge unit not reset through its gate");
    check(chunk_size == 0, "chunk size not cleared by reset");
    send_chunk(16, 0, close_time);
    finish_chunk(done_count + 1, close_time, 16);
    check(chunks_done == 1, "chunk after reset not counted");

    $display("control_tb: core reset in mid-ingest with a clear pending");
    @(negedge clk);
    error_single = 1'b1;
    @(negedge clk);
    error_single = 1'b0;
    @(negedge clk);
    while (!accept_chunk) @(negedge clk);
    @(negedge clk);
    chunk_start = 1'b1;
    @(negedge clk);
    chunk_start = 1'b0;
    key_valid = 1'b1;
    @(negedge clk);
    key_valid = 1'b0;
    clear_request = 1'b1;
    apply_reset(4);
    @(negedge clk);
    check(phase == PHASE_IDLE, "not idle after reset in ingest");
    check(!bitonic_busy && bitonic_done == 1'b0, "bitonic unit not reset");
    check(clear_acknowledge, "pending clear not completed after core reset");
    @(negedge clk);
    clear_request = 1'b0;
    repeat (2) @(negedge clk);

    $display("control_tb: core reset in mid-emit");
    send_chunk(32, 0, close_time);
    @(negedge clk);
    while (phase != PHASE_EMIT) @(negedge clk);
    @(negedge clk);
    apply_reset(5);
    @(negedge clk);
    check(!emit_busy && !emit_done, "emitter not reset through its gate");
    check(phase == PHASE_IDLE && !emit_clock_enable, "emit phase survived reset");
    send_chunk(4, 0, close_time);
    finish_chunk(done_count + 1, close_time, 4);

    $display("control_tb: enable cleared during a chunk");
    send_chunk(6, 0, close_time);
    enable = 1'b0;
    finish_chunk(done_count + 1, close_time, 6);
    repeat (3) @(negedge clk);
    @(negedge clk);
    check(!accept_chunk, "accept_chunk high with enable cleared");
    check(!bitonic_clock_enable, "bitonic clock on while disabled and idle");

    if (failures == 0) begin
      $display("control_tb: PASS");
    end else begin
      $error("control_tb: FAIL, %0d errors", failures);
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #(PERIOD * 20000);
    $error("control_tb: timeout");
    $finish;
  end

endmodule
