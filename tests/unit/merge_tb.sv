// Merge unit testbench
module merge_tb;
  import bvhb_pkg::*;

  parameter int MERGE_WIDTH = 8;
  parameter bit REAL_BUFFERS = 1'b0;

  typedef logic [RUN_RECORDS-1:0][KEY_BITS-1:0] word_t;
  typedef logic [KEY_BITS-1:0] record_t;

  // Passes and sizes follow the package, seven passes over 128 words or six over 64
  localparam int PASSES = $clog2(CHUNK_PRIMITIVES / RUN_RECORDS);
  localparam bit SORTED_IN_B = PASSES % 2 == 1;
  localparam int WATCHDOG = (MERGE_WIDTH == 8) ? 2000 : 3000;

  logic                  clk = 1'b0;
  logic                  reset = 1'b1;
  logic                  start = 1'b0;
  logic [COUNT_BITS-1:0] chunk_size = COUNT_BITS'(CHUNK_PRIMITIVES);

  logic                           a_read_enable;
  logic [BUFFER_ADDRESS_BITS-1:0] a_read_address;
  logic                           a_read_valid;
  word_t                          a_read_data;
  logic                           a_write_enable;
  logic [BUFFER_ADDRESS_BITS-1:0] a_write_address;
  word_t                          a_write_data;
  logic                           b_read_enable;
  logic [BUFFER_ADDRESS_BITS-1:0] b_read_address;
  logic                           b_read_valid;
  word_t                          b_read_data;
  logic                           b_write_enable;
  logic [BUFFER_ADDRESS_BITS-1:0] b_write_address;
  word_t                          b_write_data;
  logic                           done;
  logic [2:0]                     pass;

  always #1 clk = !clk;

  bvhb_merge #(
    .MERGE_WIDTH(MERGE_WIDTH)
  ) dut (
    .clk(clk),
    .reset(reset),
`ifdef REVISION_D
    .scan_en(1'b0),
`endif
    .start(start),
    .chunk_size(chunk_size),
    .a_read_enable(a_read_enable),
    .a_read_address(a_read_address),
    .a_read_valid(a_read_valid),
    .a_read_data(a_read_data),
    .a_write_enable(a_write_enable),
    .a_write_address(a_write_address),
    .a_write_data(a_write_data),
    .b_read_enable(b_read_enable),
    .b_read_address(b_read_address),
    .b_read_valid(b_read_valid),
    .b_read_data(b_read_data),
    .b_write_enable(b_write_enable),
    .b_write_address(b_write_address),
    .b_write_data(b_write_data),
    .done(done),
    .pass(pass)
  );

  // Key buffers: the unit's own, or models with the same timing
  word_t memory_a [BUFFER_WORDS];
  word_t memory_b [BUFFER_WORDS];
  event  preload;
  event  unload;

  if (REAL_BUFFERS) begin : g_buffers
    bvhb_key_buffer u_buffer_a (
      .clk(clk),
      .scan_en(1'b0),
      .write_enable(a_write_enable),
      .write_address(a_write_address),
      .write_data(a_write_data),
      .read_enable(a_read_enable),
      .read_address(a_read_address),
      .read_valid(a_read_valid),
      .read_data(a_read_data)
    );

    bvhb_key_buffer u_buffer_b (
      .clk(clk),
      .scan_en(1'b0),
      .write_enable(b_write_enable),
      .write_address(b_write_address),
      .write_data(b_write_data),
      .read_enable(b_read_enable),
      .read_address(b_read_address),
      .read_valid(b_read_valid),
      .read_data(b_read_data)
    );

`ifdef BVHB_512
    // Copy words into and out of the macro, one record a 32-bit lane
    always @(preload) begin
      for (int w = 0; w < BUFFER_WORDS; w++) begin
        for (int r = 0; r < RUN_RECORDS; r++) begin
          u_buffer_a.u_sram.u_macro.memory[w][32 * r +: 32] = 32'(memory_a[w][r]);
          u_buffer_b.u_sram.u_macro.memory[w][32 * r +: 32] = 32'(memory_b[w][r]);
        end
      end
    end

    // Take the sorted chunk from buffer A, and refuse a lane whose spare bits are set
    always @(unload) begin
      for (int w = 0; w < BUFFER_WORDS; w++) begin
        for (int r = 0; r < RUN_RECORDS; r++) begin
          memory_a[w][r] = u_buffer_a.u_sram.u_macro.memory[w][32 * r +: KEY_BITS];
          if (u_buffer_a.u_sram.u_macro.memory[w][32 * r + KEY_BITS +: 32 - KEY_BITS] !== '0) begin
            fail($sformatf("buffer A word %0d lane %0d has spare bits set", w, r));
          end
        end
      end
    end
`else
    // Copy words into and out of the banks
    always @(preload) begin
      for (int w = 0; w < BUFFER_WORDS; w++) begin
        u_buffer_a.u_bank0.u_macro.memory[w] = {1'b0, memory_a[w][1], 1'b0, memory_a[w][0]};
        u_buffer_a.u_bank1.u_macro.memory[w] = {1'b0, memory_a[w][3], 1'b0, memory_a[w][2]};
        u_buffer_a.u_bank2.u_macro.memory[w] = {1'b0, memory_a[w][5], 1'b0, memory_a[w][4]};
        u_buffer_a.u_bank3.u_macro.memory[w] = {1'b0, memory_a[w][7], 1'b0, memory_a[w][6]};
        u_buffer_b.u_bank0.u_macro.memory[w] = {1'b0, memory_b[w][1], 1'b0, memory_b[w][0]};
        u_buffer_b.u_bank1.u_macro.memory[w] = {1'b0, memory_b[w][3], 1'b0, memory_b[w][2]};
        u_buffer_b.u_bank2.u_macro.memory[w] = {1'b0, memory_b[w][5], 1'b0, memory_b[w][4]};
        u_buffer_b.u_bank3.u_macro.memory[w] = {1'b0, memory_b[w][7], 1'b0, memory_b[w][6]};
      end
    end

    always @(unload) begin
      for (int w = 0; w < BUFFER_WORDS; w++) begin
        memory_b[w] = {u_buffer_b.u_bank3.u_macro.memory[w][62:32], u_buffer_b.u_bank3.u_macro.memory[w][30:0],
                       u_buffer_b.u_bank2.u_macro.memory[w][62:32], u_buffer_b.u_bank2.u_macro.memory[w][30:0],
                       u_buffer_b.u_bank1.u_macro.memory[w][62:32], u_buffer_b.u_bank1.u_macro.memory[w][30:0],
                       u_buffer_b.u_bank0.u_macro.memory[w][62:32], u_buffer_b.u_bank0.u_macro.memory[w][30:0]};
      end
    end
`endif
  end else begin : g_buffers
    logic                           a_request;
    logic [BUFFER_ADDRESS_BITS-1:0] a_request_address;
    logic                           a_store;
    logic [BUFFER_ADDRESS_BITS-1:0] a_store_address;
    word_t                          a_store_data;
    logic                           a_array_valid;
    word_t                          a_array_data;
    logic                           b_request;
    logic [BUFFER_ADDRESS_BITS-1:0] b_request_address;
    logic                           b_store;
    logic [BUFFER_ADDRESS_BITS-1:0] b_store_address;
    word_t                          b_store_data;
    logic                           b_array_valid;
    word_t                          b_array_data;

    // Register the request, read the array, register the data
    always @(posedge clk) begin
      a_request <= a_read_enable;
      a_request_address <= a_read_address;
      a_store <= a_write_enable;
      a_store_address <= a_write_address;
      a_store_data <= a_write_data;
      a_array_valid <= a_request;
      a_array_data <= a_request ? memory_a[a_request_address] : 'x;
      if (a_store) begin
        memory_a[a_store_address] <= a_store_data;
      end
      a_read_valid <= a_array_valid;
      a_read_data <= a_array_data;

      b_request <= b_read_enable;
      b_request_address <= b_read_address;
      b_store <= b_write_enable;
      b_store_address <= b_write_address;
      b_store_data <= b_write_data;
      b_array_valid <= b_request;
      b_array_data <= b_request ? memory_b[b_request_address] : 'x;
      if (b_store) begin
        memory_b[b_store_address] <= b_store_data;
      end
      b_read_valid <= b_array_valid;
      b_read_data <= b_array_data;
    end
  end

  // Test state
  int      failures = 0;
  int      cases_passed = 0;
  int      cases_failed = 0;
  int      case_failures;
  int      cycle = 0;
  record_t expected [PASSES+1][CHUNK_PRIMITIVES];
  int      words_used;
  bit      checking = 1'b0;
  int      write_count;
  int      read_count;
  int      pass_seen;
  int      start_cycle;
  int      done_cycle;
  int      done_count;
  int      first_read [PASSES+1];
  int      last_write [PASSES+1];
  int      pass_reads [PASSES+1];
  int      pass_writes [PASSES+1];
  int      pass_errors [PASSES+1];
  int      cycles_per_pass [PASSES+1];
  int      start_to_done;
  int      pass_total = PASSES;
  int      seed = 1;
  int      expected_start_to_done = -1;
  logic [31:0] random_state;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Draw reproducible random numbers (xorshift)
  function automatic logic [31:0] draw();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  task automatic fail(input string message);
    failures++;
    case_failures++;
    if (case_failures <= 8) begin
      $display("  FAIL at cycle %0d: %s", cycle, message);
    end
  endtask

  // Check every buffer access against the pass schedule
  always @(posedge clk) begin
    if (!reset && $isunknown({a_read_enable, b_read_enable, a_write_enable, b_write_enable, done, pass})) begin
      fail("control output unknown after reset");
    end
    if (checking && !reset) begin
      if (a_read_enable && a_write_enable) begin
        fail("buffer A read and written in one cycle");
      end
      if (b_read_enable && b_write_enable) begin
        fail("buffer B read and written in one cycle");
      end
      if (a_read_enable || b_read_enable) begin
        if (pass < 1 || pass > PASSES) begin
          fail($sformatf("read outside a pass (pass %0d)", pass));
        end else begin
          if (a_read_enable && b_read_enable) begin
            fail("both buffers read in one cycle");
          end
          if (pass[0] ? b_read_enable : a_read_enable) begin
            fail($sformatf("pass %0d read its destination buffer", pass));
          end
          if (pass == 1 && a_read_enable && int'(a_read_address) >= words_used) begin
            fail($sformatf("pass 1 read padded word %0d", a_read_address));
          end
          if (pass_reads[pass] == 0) begin
            first_read[pass] = cycle;
          end
          pass_reads[pass]++;
        end
      end
      if (a_write_enable || b_write_enable) begin
        if (pass < 1 || pass > PASSES) begin
          fail($sformatf("write outside a pass (pass %0d)", pass));
        end else begin
          if (pass[0] ? a_write_enable : b_write_enable) begin
            fail($sformatf("pass %0d wrote its source buffer", pass));
          end
          check_write(pass, pass[0] ? b_write_address : a_write_address,
                      pass[0] ? b_write_data : a_write_data);
        end
      end
      if (done) begin
        done_count++;
        done_cycle = cycle;
        if (pass != 0) begin
          fail($sformatf("pass %0d while done", pass));
        end
      end
      if (pass != 0 && pass != pass_seen) begin
        if (int'(pass) != pass_seen + 1) begin
          fail($sformatf("pass went from %0d to %0d", pass_seen, pass));
        end
        pass_seen = pass;
      end
    end
  end

  task automatic check_write(input int p, input int address, input word_t data);
    if (address != pass_writes[p]) begin
      fail($sformatf("pass %0d wrote word %0d, expected word %0d", p, address, pass_writes[p]));
    end
    for (int r = 0; r < RUN_RECORDS; r++) begin
      if (data[r] !== expected[p][address * RUN_RECORDS + r]) begin
        pass_errors[p]++;
        if (pass_errors[p] <= 3) begin
          fail($sformatf("pass %0d word %0d record %0d is %h, expected %h", p, address, r,
                         data[r], expected[p][address * RUN_RECORDS + r]));
        end
      end
    end
    pass_writes[p]++;
    last_write[p] = cycle;
  endtask

  // Buffer reads by pass, with pass 0 for idle
  int a_reads [PASSES+1];
  int b_reads [PASSES+1];

  function automatic string buffer_name(input bit buffer_b);
    return buffer_b ? "B" : "A";
  endfunction

  // Reads of one buffer in one pass of a chunk
  function automatic int expected_reads(input bit buffer_b, input int p);
    if (p == 0 || p[0] == buffer_b) begin
      return 0;
    end
    return (p == 1) ? words_used : BUFFER_WORDS;
  endfunction

  task automatic read_error(input string message);
    failures++;
    case_failures++;
    $error("cycle %0d: %s", cycle, message);
  endtask

  task automatic clear_reads();
    for (int p = 0; p <= PASSES; p++) begin
      a_reads[p] = 0;
      b_reads[p] = 0;
    end
  endtask

  // Count one read and flag the first read beyond the pass's share
  task automatic count_read(input bit buffer_b, input int p);
    int reads;
    int limit;
    if (buffer_b) begin
      b_reads[p]++;
      reads = b_reads[p];
    end else begin
      a_reads[p]++;
      reads = a_reads[p];
    end
    limit = expected_reads(buffer_b, p);
    if (reads == limit + 1) begin
      if (p == 0) begin
        read_error($sformatf("buffer %s read while the unit is idle", buffer_name(buffer_b)));
      end else if (limit == 0) begin
        read_error($sformatf("buffer %s read in pass %0d, which reads only buffer %s", buffer_name(buffer_b), p,
                             buffer_name(!buffer_b)));
      end else begin
        read_error($sformatf("buffer %s read count in pass %0d exceeds %0d", buffer_name(buffer_b), p, limit));
      end
    end
  endtask

  // Count the reads of both ports at every edge, reset included, because the memory reads whatever
  // the enable holds and the sample in the first cycle of a reset still belongs to the pass before it.
  always @(posedge clk) begin
    if (a_read_enable === 1'b1) begin
      count_read(1'b0, int'(pass));
    end
    if (b_read_enable === 1'b1) begin
      count_read(1'b1, int'(pass));
    end
  end

  // Compare the reads of a finished chunk by pass and in total
  task automatic check_reads();
    int a_total = 0;
    int b_total = 0;
    int a_expected = 0;
    int b_expected = 0;
    for (int p = 0; p <= PASSES; p++) begin
      if (a_reads[p] != expected_reads(1'b0, p)) begin
        read_error($sformatf("buffer A read count in pass %0d is %0d, expected %0d", p, a_reads[p],
                             expected_reads(1'b0, p)));
      end
      if (b_reads[p] != expected_reads(1'b1, p)) begin
        read_error($sformatf("buffer B read count in pass %0d is %0d, expected %0d", p, b_reads[p],
                             expected_reads(1'b1, p)));
      end
      a_total += a_reads[p];
      b_total += b_reads[p];
      a_expected += expected_reads(1'b0, p);
      b_expected += expected_reads(1'b1, p);
    end
    if (a_total != a_expected) begin
      read_error($sformatf("buffer A read count in the chunk is %0d, expected %0d", a_total, a_expected));
    end
    if (b_total != b_expected) begin
      read_error($sformatf("buffer B read count in the chunk is %0d, expected %0d", b_total, b_expected));
    end
  endtask

  // Merge blocks of the previous pass in software
  task automatic build_expected();
    for (int p = 1; p <= pass_total; p++) begin
      int run = RUN_RECORDS << (p - 1);
      for (int base = 0; base < CHUNK_PRIMITIVES; base += 2 * run) begin
        int i = 0;
        int j = 0;
        for (int k = 0; k < 2 * run; k++) begin
          if (j >= run || (i < run && expected[p-1][base + i] <= expected[p-1][base + run + j])) begin
            expected[p][base + k] = expected[p-1][base + i];
            i++;
          end else begin
            expected[p][base + k] = expected[p-1][base + run + j];
            j++;
          end
        end
      end
    end
  endtask

  // Form runs of eight as the run former writes them
  task automatic load_chunk(input string kind, input int count);
    record_t keys [CHUNK_PRIMITIVES];
    record_t run [RUN_RECORDS];
    record_t swap;
    word_t   word;

    for (int i = 0; i < CHUNK_PRIMITIVES; i++) begin
      logic [MORTON_BITS-1:0] morton;
      case (kind)
        "sorted": morton = MORTON_BITS'(i * 1000);
        "reverse": morton = MORTON_BITS'((CHUNK_PRIMITIVES - i) * 1000);
        "equal": morton = 21'h0a5a5a;
        "extreme": morton = (i % 2 == 0) ? '1 : '0;
        "clustered": morton = MORTON_BITS'(draw() % 4);
        default: morton = MORTON_BITS'(draw());
      endcase
      keys[i] = {morton, INDEX_BITS'(i)};
      if (i >= count) begin
        keys[i] = PAD_KEY;
      end
    end

    words_used = (count + RUN_RECORDS - 1) / RUN_RECORDS;
    for (int w = 0; w < BUFFER_WORDS; w++) begin
      for (int r = 0; r < RUN_RECORDS; r++) begin
        run[r] = keys[w * RUN_RECORDS + r];
      end
      for (int x = 0; x < RUN_RECORDS; x++) begin
        for (int y = 0; y < RUN_RECORDS - 1 - x; y++) begin
          if (run[y] > run[y+1]) begin
            swap = run[y];
            run[y] = run[y+1];
            run[y+1] = swap;
          end
        end
      end
      for (int r = 0; r < RUN_RECORDS; r++) begin
        expected[0][w * RUN_RECORDS + r] = run[r];
        word[r] = run[r];
      end
      if (w >= words_used) begin
        for (int r = 0; r < RUN_RECORDS; r++) begin
          word[r] = KEY_BITS'(draw() % 64);
        end
      end
      memory_a[w] = word;
      for (int r = 0; r < RUN_RECORDS; r++) begin
        word[r] = KEY_BITS'(draw());
      end
      memory_b[w] = word;
    end
    build_expected();
    -> preload;
    #0;
  endtask

  // Run one chunk through all seven passes
  task automatic run_case(input string kind, input int count);
    int limit;

    case_failures = 0;
    load_chunk(kind, count);
    clear_reads();
    for (int p = 0; p <= PASSES; p++) begin
      first_read[p] = -1;
      last_write[p] = -1;
      pass_reads[p] = 0;
      pass_writes[p] = 0;
      pass_errors[p] = 0;
    end
    done_count = 0;
    done_cycle = -1;
    pass_seen = 0;
    checking = 1'b1;

    @(negedge clk);
    chunk_size = COUNT_BITS'(count);
    start = 1'b1;
    start_cycle = cycle;
    @(negedge clk);
    start = 1'b0;

    limit = cycle + WATCHDOG;
    while (done_count == 0 && cycle < limit) begin
      @(negedge clk);
    end
    repeat (4) @(negedge clk);
    checking = 1'b0;

    if (done_count != 1) begin
      fail($sformatf("done seen %0d times", done_count));
    end
    for (int p = 1; p <= PASSES; p++) begin
      int reads = (p == 1) ? words_used : BUFFER_WORDS;
      if (pass_writes[p] != BUFFER_WORDS) begin
        fail($sformatf("pass %0d wrote %0d words", p, pass_writes[p]));
      end
      if (pass_reads[p] != reads) begin
        fail($sformatf("pass %0d read %0d words, expected %0d", p, pass_reads[p], reads));
      end
    end
    if (done_cycle != last_write[PASSES] + 1) begin
      fail("done is not the cycle after the last write");
    end
    check_reads();

    // Compare the sorted chunk in the last pass's destination
    -> unload;
    #0;
    for (int w = 0; w < BUFFER_WORDS; w++) begin
      for (int r = 0; r < RUN_RECORDS; r++) begin
        record_t record;
        record = SORTED_IN_B ? memory_b[w][r] : memory_a[w][r];
        if (record !== expected[PASSES][w * RUN_RECORDS + r]) begin
          fail($sformatf("buffer %s word %0d record %0d is %h, expected %h", SORTED_IN_B ? "B" : "A", w, r,
                         record, expected[PASSES][w * RUN_RECORDS + r]));
        end
      end
    end

    // Record the pass lengths
    for (int p = 1; p <= PASSES; p++) begin
      int next_start = (p < PASSES) ? first_read[p+1] : done_cycle;
      cycles_per_pass[p] = next_start - first_read[p];
    end
    start_to_done = done_cycle - start_cycle;

    // Require the same cycle count for every pass and every chunk
    for (int p = 2; p <= PASSES; p++) begin
      if (cycles_per_pass[p] != cycles_per_pass[1]) begin
        fail($sformatf("pass %0d took %0d cycles, pass 1 took %0d", p, cycles_per_pass[p], cycles_per_pass[1]));
      end
    end
    if (expected_start_to_done < 0) begin
      expected_start_to_done = start_to_done;
    end else if (start_to_done != expected_start_to_done) begin
      fail($sformatf("%0d cycles from start to done, earlier chunks took %0d", start_to_done, expected_start_to_done));
    end

    if (case_failures == 0) begin
      cases_passed++;
      $display("merge_tb: %s N = %0d passed, %0d cycles start to done", kind, count, start_to_done);
    end else begin
      cases_failed++;
      $display("merge_tb: %s N = %0d FAILED with %0d errors", kind, count, case_failures);
    end
  endtask

  // Abandon a chunk by reset in the middle of pass 3
  task automatic run_reset_case();
    load_chunk("random", CHUNK_PRIMITIVES);
    clear_reads();
    @(negedge clk);
    chunk_size = COUNT_BITS'(CHUNK_PRIMITIVES);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    while (pass != 3) begin
      @(negedge clk);
    end
    repeat (40) @(negedge clk);
    reset = 1'b1;
    repeat (4) @(negedge clk);
    reset = 1'b0;
    if (pass != 0 || done || a_read_enable || b_read_enable || a_write_enable || b_write_enable) begin
      failures++;
      cases_failed++;
      $display("merge_tb: reset did not return the unit to idle");
    end else begin
      cases_passed++;
      $display("merge_tb: reset in pass 3 returned the unit to idle");
    end
  endtask

  // Cases: key order and chunk size
  localparam int FULL = CHUNK_PRIMITIVES;
  localparam int CASES = 19;
  string case_kind [CASES] = '{
    "random", "sorted", "reverse", "equal", "extreme", "clustered", "random", "random", "random",
    "random", "reverse", "random", "random", "random", "reverse", "random", "reset", "random", "random"
  };
  int case_count [CASES] = '{
    FULL, FULL, FULL, FULL, FULL, FULL, 1, 2, 8,
    9, 9, FULL - 424, FULL - 24, FULL - 23, FULL - 1, FULL - 1, FULL, FULL - 247, FULL
  };

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
      $display("merge_tb: seed %0d", seed);
    end
    random_state = 32'h1234_5678 ^ seed;
    $display("merge_tb: MERGE_WIDTH = %0d, %s, %0d passes over %0d words of %0d-bit keys", MERGE_WIDTH,
             REAL_BUFFERS ? "key buffer RTL" : "key buffer models", PASSES, BUFFER_WORDS, KEY_BITS);
    repeat (4) @(negedge clk);
    reset = 1'b0;
    repeat (2) @(negedge clk);

    for (int c = 0; c < CASES; c++) begin
      if (case_kind[c] == "reset") begin
        run_reset_case();
      end else begin
        run_case(case_kind[c], case_count[c]);
      end
      if (c == 0) begin
        string pass_cycles = "";
        string a_pass_reads = "";
        string b_pass_reads = "";
        for (int p = 1; p <= PASSES; p++) begin
          pass_cycles = {pass_cycles, $sformatf(" %0d", cycles_per_pass[p])};
          a_pass_reads = {a_pass_reads, $sformatf(" %0d", a_reads[p])};
          b_pass_reads = {b_pass_reads, $sformatf(" %0d", b_reads[p])};
        end
        $display("merge_tb: cycles per pass%s (last to done), start to done %0d", pass_cycles, start_to_done);
        $display("merge_tb: reads per pass, buffer A%s, buffer B%s", a_pass_reads, b_pass_reads);
      end
    end

    $display("merge_tb: %0d passed, %0d failed", cases_passed, cases_failed);
    if (failures != 0) begin
      $fatal(1, "merge_tb: %0d checks failed", failures);
    end
    $finish;
  end

endmodule
