// Amritsar-BVHB top-level testbench
`timescale 1ns / 1ps

module bvhb_tb;

  // Limits and windows of the interface, for the merge width of the top's default
  localparam int MERGE_WIDTH = 8;
  localparam int CHUNK_PRIMITIVES = 1024;
  localparam int LATENCY_LIMIT = (MERGE_WIDTH == 8) ? 3200 : 4096;
  localparam int CHUNK_PERIOD_LIMIT = (MERGE_WIDTH == 8) ? 3700 : 4596;
  localparam int READY_RISE_LIMIT = 4;
  localparam int RESET_READY_LIMIT = 6;
  localparam int SINGLE_READY_LIMIT = 4000;
  localparam int ENABLE_SETTLE_CYCLES = 8;
  localparam int SNAPSHOT_FAB_CYCLES = 16;
  localparam int IN_RESET_FAB_CYCLES = 4;
  localparam int HOLD_WAIT_LIMIT = 3;
  localparam int CHUNK_TIMEOUT_CYCLES = 12000;
  localparam int CLEAR_TIMEOUT_READS = 40;
  localparam realtime FAB_PERIOD_NS = 2.0;
  localparam realtime WATCHDOG_NS = 300000.0;

  // Register offsets
  localparam logic [11:0] ID_OFFSET = 12'h000;
  localparam logic [11:0] CONTROL_OFFSET = 12'h004;
  localparam logic [11:0] STATUS_OFFSET = 12'h008;
  localparam logic [11:0] CHUNKS_OFFSET = 12'h00c;
  localparam logic [11:0] LATENCY_OFFSET = 12'h010;
  localparam logic [11:0] ERRORS_OFFSET = 12'h014;
  localparam logic [11:0] ERROR_CLEAR_OFFSET = 12'h018;
  localparam logic [31:0] ID_VALUE = 32'h4256_4842;

  // AHB transfer types
  localparam logic [1:0] TRANS_IDLE = 2'b00;
  localparam logic [1:0] TRANS_BUSY = 2'b01;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [1:0] TRANS_SEQ = 2'b11;

  // Box patterns
  localparam int BOXES_RANDOM = 0;
  localparam int BOXES_SORTED = 1;
  localparam int BOXES_REVERSE = 2;
  localparam int BOXES_EQUAL = 3;
  localparam int BOXES_CLUSTER = 4;
  localparam int BOXES_EXTREME = 5;
  localparam int BOXES_DEEP = 6;

  // Run settings
  real core_period_ns = 0.909;
  string test_name = "workload";
  int unsigned seed = 1;

  // Ports
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         fab_clk = 1'b0;
  logic         fab_rst_n = 1'b0;
  logic         ing_valid = 1'b0;
  logic         ing_ready;
  logic         ing_last = 1'b0;
  logic         ing_single = 1'b0;
  logic [191:0] ing_box = '0;
  logic         node_valid;
  logic         node_last;
  logic [95:0]  node_data;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = TRANS_IDLE;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  // Single slave on the bus
  // The interconnect drives HREADY high while the bus reset is asserted, as AHB interconnects do.
  // The slave's address-phase registers have no reset and load IDLE from it.
  assign ahb_hready = ~fab_rst_n | ahb_hreadyout;

  bvhb dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .fab_clk(fab_clk),
    .fab_rst_n(fab_rst_n),
    .ing_valid(ing_valid),
    .ing_ready(ing_ready),
    .ing_last(ing_last),
    .ing_single(ing_single),
    .ing_box(ing_box),
    .node_valid(node_valid),
    .node_last(node_last),
    .node_data(node_data),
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
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Failure reporting
  int error_count = 0;

  task automatic finish_run();
    report_figures();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in +test=%s", error_count, test_name);
      $error("bench failed");
    end
    $finish;
  endtask

  function automatic void fail(input string message);
    error_count++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  // Stop after the first few failures
  initial begin
    wait (error_count >= 20);
    finish_run();
  end

  // Random numbers
  logic [31:0] random_state = 32'h2545_f491;

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_word() % limit);
  endfunction

  // Clocks
  task automatic run_core_clock();
    realtime high_time;
    realtime low_time;
    high_time = $floor(core_period_ns * 500.0) / 1000.0;
    low_time = core_period_ns - high_time;
    forever begin
      #(low_time) core_clk = 1'b1;
      #(high_time) core_clk = 1'b0;
    end
  endtask

  task automatic run_fab_clock();
    #(0.313);
    forever begin
      #(FAB_PERIOD_NS / 2.0) fab_clk = ~fab_clk;
    end
  endtask

  // Key and box rules
  function automatic logic [20:0] morton_code(input logic [95:0] box);
    logic [16:0] sum_x;
    logic [16:0] sum_y;
    logic [16:0] sum_z;
    logic [20:0] code;
    sum_x = {1'b0, box[15:0]} + {1'b0, box[63:48]};
    sum_y = {1'b0, box[31:16]} + {1'b0, box[79:64]};
    sum_z = {1'b0, box[47:32]} + {1'b0, box[95:80]};
    for (int i = 0; i < 7; i++) begin
      code[3 * i] = sum_x[10 + i];
      code[3 * i + 1] = sum_y[10 + i];
      code[3 * i + 2] = sum_z[10 + i];
    end
    return code;
  endfunction

  function automatic logic [47:0] stored_box(input logic [95:0] box);
    return {box[95:88], box[79:72], box[63:56], box[47:40], box[31:24], box[15:8]};
  endfunction

  function automatic logic [47:0] box_union(input logic [47:0] left, input logic [47:0] right);
    logic [47:0] result;
    for (int field = 0; field < 6; field++) begin
      logic [7:0] a;
      logic [7:0] b;
      a = left[8 * field +: 8];
      b = right[8 * field +: 8];
      if (field < 3) begin
        result[8 * field +: 8] = (a < b) ? a : b;
      end else begin
        result[8 * field +: 8] = (a > b) ? a : b;
      end
    end
    return result;
  endfunction

  function automatic int split_level(input logic [30:0] left, input logic [30:0] right);
    logic [30:0] difference;
    difference = left ^ right;
    for (int bit_index = 30; bit_index >= 0; bit_index--) begin
      if (difference[bit_index]) begin
        return bit_index;
      end
    end
    return -1;
  endfunction

  // Expected node stream
  logic [95:0] chunk_boxes[$];
  logic [95:0] expected_nodes[$];
  int          full_stack_chunks = 0;

  function automatic void build_expected_nodes();
    logic [30:0] keys[$];
    int          count;
    int          depth;
    int          level;
    int          stack_number[32];
    int          stack_level[32];
    logic [10:0] stack_child[32];
    logic [47:0] stack_box[32];
    int          stack_count[32];
    logic [10:0] current_child;
    logic [47:0] current_box;
    int          current_count;
    logic [47:0] union_box;
    int          union_count;

    // Sort the keys
    count = chunk_boxes.size();
    expected_nodes.delete();
    for (int j = 0; j < count; j++) begin
      keys.push_back({morton_code(chunk_boxes[j]), 10'(j)});
    end
    keys.sort();

    // Walk the sorted leaves with a stack of open nodes
    depth = 0;
    current_child = {keys[0][9:0], 1'b1};
    current_box = stored_box(chunk_boxes[keys[0][9:0]]);
    current_count = 1;
    for (int i = 0; i < count; i++) begin
      level = (i < count - 1) ? split_level(keys[i], keys[i + 1]) : 31;
      while (depth > 0 && stack_level[depth - 1] < level) begin
        depth--;
        union_box = box_union(stack_box[depth], current_box);
        union_count = stack_count[depth] + current_count;
        expected_nodes.push_back({11'(union_count), 5'(stack_level[depth]), union_box,
                                  current_child, stack_child[depth], 10'(stack_number[depth])});
        current_child = {10'(stack_number[depth]), 1'b0};
        current_box = union_box;
        current_count = union_count;
      end
      if (i < count - 1) begin
        if (depth == 30) begin
          full_stack_chunks++;
          $display("core: chunk stack reaches 31 entries at leaf %0d", i);
        end
        stack_number[depth] = i;
        stack_level[depth] = level;
        stack_child[depth] = current_child;
        stack_box[depth] = current_box;
        stack_count[depth] = current_count;
        depth++;
        current_child = {keys[i + 1][9:0], 1'b1};
        current_box = stored_box(chunk_boxes[keys[i + 1][9:0]]);
        current_count = 1;
      end
    end
  endfunction

  // Core reset synchronizer model
  logic core_sync_first = 1'b0;
  logic core_sync_second = 1'b0;
  logic core_in_reset_model = 1'b1;
  realtime core_reset_change_time = 0.0;
  int   core_cycle = 0;

  // Ingest and chunk model
  typedef enum int {INGEST_IDLE, INGEST_CHUNK, INGEST_DROP} ingest_state_t;
  typedef enum int {WAIT_NONE, WAIT_NODES, WAIT_SINGLE, WAIT_DROP, WAIT_RESET} wait_kind_t;

  ingest_state_t ingest_state = INGEST_IDLE;
  wait_kind_t    wait_kind = WAIT_NONE;
  int            wait_count = 0;
  logic          wait_learnable = 1'b0;
  int            ready_delay[5] = '{-1, -1, -1, -1, -1};
  logic          chunk_busy = 1'b0;
  int            chunk_start_cycle = 0;
  int            chunk_close_cycle = 0;
  int            closed_size = 0;
  int            node_index = 0;
  int            closed_chunks = 0;
  int            completed_chunks = 0;
  int            dropped_beats = 0;
  int            accepted_beats = 0;
  int            latency_by_size[CHUNK_PRIMITIVES + 1];
  int            single_rise_delay = -1;
  int            merge_latency = -1;

  // Snapshot-visible core state
  int       model_chunks = 0;
  int       model_latency = 0;
  logic     model_latency_known = 1'b1;
  logic [1:0] model_errors = 2'b00;
  realtime  core_change_time = 0.0;

  // Figures
  int   full_latency_min = 0;
  int   full_latency_max = 0;
  int   full_chunks = 0;
  int   chunk_period_max = 0;
  int   chunk_periods = 0;
  int   previous_start_cycle = 0;
  logic previous_chunk_full = 1'b0;
  int   current_start_cycle = 0;

  // Ingest driver state
  typedef struct packed {
    logic [191:0] box;
    logic         last;
    logic         single;
  } beat_t;

  beat_t beat_queue[$];
  logic  offering = 1'b0;
  logic  abandon_request = 1'b0;
  logic  hold_ingest = 1'b0;
  int    gap_percent = 0;

  // Enable as seen by the core
  logic    control_model = 1'b0;
  realtime enable_settle_time = 0.0;

  function automatic logic enable_settled();
    return $realtime >= enable_settle_time;
  endfunction

  task automatic start_wait(input wait_kind_t kind);
    wait_kind = kind;
    wait_count = 0;
    wait_learnable = enable_settled() && control_model;
  endtask

  function automatic int wait_limit(input wait_kind_t kind);
    case (kind)
      WAIT_SINGLE: return SINGLE_READY_LIMIT;
      WAIT_RESET: return RESET_READY_LIMIT;
      default: return READY_RISE_LIMIT;
    endcase
  endfunction

  // Check ing_ready against the chunk rules
  task automatic check_ready(input logic in_reset);
    logic known;
    logic expected;
    known = 1'b1;
    expected = 1'b0;
    if (in_reset) begin
      expected = 1'b0;
    end else if (ingest_state != INGEST_IDLE) begin
      expected = 1'b1;
    end else if (chunk_busy) begin
      expected = 1'b0;
    end else if (wait_kind != WAIT_NONE) begin
      wait_count++;
      if (!enable_settled()) begin
        known = 1'b0;
        wait_learnable = 1'b0;
      end else if (!control_model) begin
        wait_learnable = 1'b0;
      end else begin
        known = 1'b0;
        if (ing_ready) begin
          if (wait_learnable) begin
            if (ready_delay[wait_kind] < 0) begin
              ready_delay[wait_kind] = wait_count;
              $display("core: ing_ready rises %0d cycles after %s", wait_count, wait_kind.name());
            end else if (ready_delay[wait_kind] != wait_count) begin
              fail($sformatf("ing_ready rose %0d cycles after %s, before %0d", wait_count,
                             wait_kind.name(), ready_delay[wait_kind]));
            end
          end
          if (wait_kind == WAIT_SINGLE) begin
            single_rise_delay = wait_count;
            core_change_time = $realtime;
          end
          wait_kind = WAIT_NONE;
        end else if (wait_learnable && wait_count >= wait_limit(wait_kind)) begin
          fail($sformatf("ing_ready still low %0d cycles after %s", wait_count, wait_kind.name()));
          wait_kind = WAIT_NONE;
        end else if (!wait_learnable && (wait_kind != WAIT_SINGLE || wait_count > SINGLE_READY_LIMIT)) begin
          wait_kind = WAIT_NONE;
          known = 1'b1;
          expected = 1'b1;
        end
      end
    end else if (!enable_settled()) begin
      known = 1'b0;
    end else begin
      expected = control_model;
    end
    if (known && ing_ready !== expected) begin
      fail($sformatf("ing_ready %b, expected %b (state %s, busy %b, reset %b, enable %b)", ing_ready,
                     expected, ingest_state.name(), chunk_busy, in_reset, control_model));
    end
  endtask

  // Record a finished chunk
  task automatic complete_chunk();
    int latency;
    latency = core_cycle - chunk_close_cycle;
    if (latency_by_size[closed_size] < 0) begin
      latency_by_size[closed_size] = latency;
    end else if (latency_by_size[closed_size] != latency) begin
      fail($sformatf("latency %0d for N = %0d, earlier %0d", latency, closed_size,
                     latency_by_size[closed_size]));
    end

    // Every pass handles all records and the emitter takes 2(N - 1) cycles
    if (merge_latency < 0) begin
      merge_latency = latency - 2 * (closed_size - 1);
    end else if (latency - 2 * (closed_size - 1) != merge_latency) begin
      fail($sformatf("latency %0d for N = %0d is not %0d + 2(N - 1)", latency, closed_size, merge_latency));
    end
    if (closed_size == CHUNK_PRIMITIVES) begin
      if (full_chunks == 0 || latency < full_latency_min) begin
        full_latency_min = latency;
      end
      if (full_chunks == 0 || latency > full_latency_max) begin
        full_latency_max = latency;
      end
      full_chunks++;
    end
    $display("core: chunk %0d of %0d primitives done, latency %0d cycles", completed_chunks, closed_size,
             latency);
    completed_chunks++;
    model_chunks++;
    model_latency = latency;
    model_latency_known = 1'b1;
    core_change_time = $realtime;
    chunk_busy = 1'b0;
    if (ingest_state == INGEST_IDLE) begin
      start_wait(WAIT_NODES);
    end
  endtask

  // Check one cycle of the node port
  task automatic check_node(input logic in_reset);
    logic [95:0] expected;
    if (!node_valid) begin
      if (node_last) begin
        fail("node_last high without node_valid");
      end
      return;
    end
    if (in_reset) begin
      fail("node_valid high while the core is in reset");
      return;
    end
    if (expected_nodes.size() == 0) begin
      fail($sformatf("unexpected node %h", node_data));
      return;
    end
    expected = expected_nodes.pop_front();
    if (node_data !== expected) begin
      fail($sformatf("node %0d of N = %0d: got %h, expected %h", node_index, closed_size, node_data, expected));
    end
    node_index++;
    if (node_last !== (expected_nodes.size() == 0)) begin
      fail($sformatf("node %0d of N = %0d: node_last %b", node_index - 1, closed_size, node_last));
    end
    if (expected_nodes.size() == 0) begin
      complete_chunk();
    end
  endtask

  // Close the chunk in ingest
  task automatic close_chunk(input logic [1:0] error_bits);
    closed_size = chunk_boxes.size();
    chunk_close_cycle = core_cycle;
    node_index = 0;
    closed_chunks++;
    build_expected_nodes();
    model_errors = model_errors | error_bits;
    core_change_time = $realtime;
    ingest_state = (error_bits != 2'b00) ? INGEST_DROP : INGEST_IDLE;

    // Track the period of back-to-back full chunks
    if (closed_size == CHUNK_PRIMITIVES) begin
      if (previous_chunk_full) begin
        if (chunk_periods == 0 || current_start_cycle - previous_start_cycle > chunk_period_max) begin
          chunk_period_max = current_start_cycle - previous_start_cycle;
        end
        chunk_periods++;
      end
    end
    previous_start_cycle = current_start_cycle;
    previous_chunk_full = closed_size == CHUNK_PRIMITIVES;

    if (closed_size >= 2) begin
      chunk_busy = 1'b1;
    end else begin
      completed_chunks++;
      model_chunks++;
      model_latency_known = 1'b0;
      if (ingest_state == INGEST_IDLE) begin
        start_wait(WAIT_SINGLE);
      end
    end
  endtask

  // Take one accepted beat
  task automatic take_beat();
    accepted_beats++;
    if (ingest_state == INGEST_DROP) begin
      dropped_beats++;
      if (ing_last) begin
        ingest_state = INGEST_IDLE;

        // Keep counting from the close while a chunk of one primitive is still in the core
        if (closed_size == 1 && core_cycle - chunk_close_cycle < SINGLE_READY_LIMIT) begin
          start_wait(WAIT_SINGLE);
          wait_count = core_cycle - chunk_close_cycle;
        end else if (!chunk_busy) begin
          start_wait(WAIT_DROP);
        end
      end
      return;
    end
    if (ingest_state == INGEST_IDLE) begin
      chunk_boxes.delete();
      current_start_cycle = core_cycle;
      ingest_state = INGEST_CHUNK;
      wait_kind = WAIT_NONE;
      core_change_time = $realtime;
    end
    chunk_boxes.push_back(ing_box[95:0]);
    if (!ing_single) begin
      chunk_boxes.push_back(ing_box[191:96]);
    end
    if (ing_last) begin
      close_chunk(2'b00);
    end else if (ing_single) begin
      close_chunk(2'b10);
    end else if (chunk_boxes.size() == CHUNK_PRIMITIVES) begin
      close_chunk(2'b01);
    end
  endtask

  // Drive the next ingest cycle
  task automatic drive_ingest(input logic accepted);
    if (accepted && offering) begin
      void'(beat_queue.pop_front());
      offering = 1'b0;
    end
    if (abandon_request) begin
      beat_queue.delete();
      offering = 1'b0;
      abandon_request = 1'b0;
    end
    if (gap_percent > 0 || !offering) begin
      offering = !hold_ingest && beat_queue.size() > 0 && random_below(100) >= gap_percent;
    end
    if (offering) begin
      ing_valid <= 1'b1;
      ing_box <= beat_queue[0].box;
      ing_last <= beat_queue[0].last;
      ing_single <= beat_queue[0].single;
    end else begin
      ing_valid <= 1'b0;
      ing_box <= {random_word(), random_word(), random_word(), random_word(), random_word(), random_word()};
      ing_last <= random_word() % 2 == 1;
      ing_single <= random_word() % 2 == 1;
    end
  endtask

  // Core clock monitor and ingest driver
  always @(posedge core_clk) begin : core_monitor
    logic in_reset;
    logic accepted;
    core_cycle++;
    in_reset = !core_sync_second;
    accepted = 1'b0;
    if (core_cycle > 3) begin
      if ($isunknown({ing_ready, node_valid, node_last, node_data})) begin
        fail($sformatf("unknown core output: ing_ready %b node_valid %b node_last %b", ing_ready, node_valid,
                       node_last));
      end
      accepted = ing_valid && ing_ready;
      check_ready(in_reset);
      check_node(in_reset);
      if (accepted && !in_reset) begin
        take_beat();
      end
    end

    // Lose the chunk while the core is in reset
    if (in_reset) begin
      ingest_state = INGEST_IDLE;
      chunk_busy = 1'b0;
      chunk_boxes.delete();
      expected_nodes.delete();
      model_errors = 2'b00;
      model_chunks = 0;
      model_latency = 0;
      model_latency_known = 1'b1;
      previous_chunk_full = 1'b0;
      core_change_time = $realtime;
      start_wait(WAIT_RESET);
    end
    if (in_reset != core_in_reset_model) begin
      core_in_reset_model = in_reset;
      core_reset_change_time = $realtime;
    end

    drive_ingest(accepted);
    core_sync_second = core_sync_first;
    core_sync_first = core_rst_n;
  end

  // Bus samples taken by the fabric monitor
  event        bus_sampled;
  logic        sampled_hready = 1'b1;
  logic        sampled_hreadyout = 1'b1;
  logic        sampled_hresp = 1'b0;
  logic [31:0] sampled_hrdata = '0;

  // Fabric reset synchronizer model
  logic fab_sync_first = 1'b0;
  logic fab_sync_second = 1'b0;
  int   fab_cycle = 0;
  int   fab_release_cycles = 0;

  // Data phase in progress
  logic        data_phase = 1'b0;
  logic        data_write = 1'b0;
  logic [11:0] data_address = '0;
  logic        data_legal = 1'b0;
  logic        data_held = 1'b0;
  int          data_cycles = 0;
  int          held_transfers = 0;

  // Clear handshake as seen on the bus
  logic    clear_pending_model = 1'b0;
  int      clears_completed = 0;
  logic    errors_uncertain = 1'b0;

  function automatic logic legal_access(input logic [11:0] address, input logic [2:0] size);
    return size == 3'd2 && address[1:0] == 2'b00 && address <= ERROR_CLEAR_OFFSET;
  endfunction

  // Check the read data that the model knows
  task automatic check_read_data();
    logic pending;
    case (data_address)
      ID_OFFSET: begin
        if (ahb_hrdata !== ID_VALUE) begin
          fail($sformatf("ID read %h", ahb_hrdata));
        end
      end
      CONTROL_OFFSET: begin
        if (ahb_hrdata !== {31'b0, control_model}) begin
          fail($sformatf("CONTROL read %h, expected %0d", ahb_hrdata, control_model));
        end
      end
      STATUS_OFFSET: begin
        if ((ahb_hrdata & ~32'h0001_010f) != 0 || ahb_hrdata[3:0] > 4'd9) begin
          fail($sformatf("STATUS read %h", ahb_hrdata));
        end
        if ($realtime - core_reset_change_time > (IN_RESET_FAB_CYCLES + 2) * FAB_PERIOD_NS
            && ahb_hrdata[8] !== core_in_reset_model) begin
          fail($sformatf("STATUS.core_in_reset %b, core reset %b", ahb_hrdata[8], core_in_reset_model));
        end
      end
      CHUNKS_OFFSET, LATENCY_OFFSET: begin
        if (ahb_hrdata[31:16] != 0) begin
          fail($sformatf("register %h read %h", data_address, ahb_hrdata));
        end
      end
      ERRORS_OFFSET: begin
        if (ahb_hrdata[31:2] != 0) begin
          fail($sformatf("ERRORS read %h", ahb_hrdata));
        end
      end
      ERROR_CLEAR_OFFSET: begin
        if (ahb_hrdata[31:1] != 0) begin
          fail($sformatf("ERROR_CLEAR read %h", ahb_hrdata));
        end
      end
      default: begin
      end
    endcase

    // Follow clear_pending
    if (data_address == STATUS_OFFSET || data_address == ERROR_CLEAR_OFFSET) begin
      pending = (data_address == STATUS_OFFSET) ? ahb_hrdata[16] : ahb_hrdata[0];
      if (pending && !clear_pending_model) begin
        fail("clear_pending reads 1 with no clear started");
      end else if (!pending && clear_pending_model) begin
        clear_pending_model = 1'b0;
        clears_completed++;
        model_errors = 2'b00;
        core_change_time = $realtime;
      end
    end
  endtask

  // Apply a completed write to the model
  task automatic apply_write();
    case (data_address)
      CONTROL_OFFSET: begin
        if (ahb_hwdata[0] != control_model) begin
          enable_settle_time = $realtime + ENABLE_SETTLE_CYCLES * core_period_ns + 0.01;
        end
        control_model = ahb_hwdata[0];
      end
      ERROR_CLEAR_OFFSET: begin
        if (ahb_hwdata[0] && !clear_pending_model) begin
          clear_pending_model = 1'b1;
        end
      end
      default: begin
      end
    endcase
  endtask

  // Check one cycle of a data phase
  task automatic check_data_phase(input logic in_reset);
    data_cycles++;
    if (!data_legal) begin
      if (data_cycles == 1) begin
        if (ahb_hreadyout !== 1'b0 || ahb_hresp !== 1'b1) begin
          fail($sformatf("ERROR response cycle 1 to %h: hreadyout %b hresp %b", data_address, ahb_hreadyout,
                         ahb_hresp));
        end
      end else begin
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b1) begin
          fail($sformatf("ERROR response cycle 2 to %h: hreadyout %b hresp %b", data_address, ahb_hreadyout,
                         ahb_hresp));
        end
        data_phase = 1'b0;
      end
      return;
    end
    if (ahb_hresp !== 1'b0) begin
      fail($sformatf("hresp high on a legal access to %h", data_address));
    end
    if (ahb_hreadyout !== 1'b1) begin
      if (!data_held) begin
        fail($sformatf("wait state on a legal access to %h", data_address));
        data_phase = 1'b0;
      end else if (data_cycles > HOLD_WAIT_LIMIT) begin
        fail($sformatf("%0d wait states after the fabric reset", data_cycles));
        data_phase = 1'b0;
      end
      return;
    end
    if (data_held) begin
      if (in_reset) begin
        fail("transfer held from the fabric reset completes while the reset is asserted");
      end
      held_transfers++;
      $display("fabric: transfer to %h held for %0d wait states after the fabric reset", data_address,
               data_cycles - 1);
    end
    if (data_write) begin
      apply_write();
    end else begin
      check_read_data();
    end
    data_phase = 1'b0;
  endtask

  // Fabric clock monitor
  always @(posedge fab_clk) begin : fabric_monitor
    logic in_reset;
    fab_cycle++;
    in_reset = !fab_sync_second;
    if (fab_cycle > 3) begin
      if ($isunknown({ahb_hreadyout, ahb_hresp, ahb_hrdata})) begin
        fail($sformatf("unknown AHB output: hreadyout %b hresp %b", ahb_hreadyout, ahb_hresp));
      end

      // Expect zero read data outside the data phase of a legal read
      if (!(data_phase && data_legal && !data_write) && ahb_hrdata !== 32'h0) begin
        fail($sformatf("hrdata %h outside a read data phase", ahb_hrdata));
      end
      if (data_phase) begin
        check_data_phase(in_reset);
      end else if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
        fail($sformatf("hreadyout %b hresp %b outside a data phase", ahb_hreadyout, ahb_hresp));
      end
    end

    // Return the registers to reset values
    if (in_reset) begin
      if (control_model) begin
        enable_settle_time = $realtime + ENABLE_SETTLE_CYCLES * core_period_ns + 0.01;
      end
      control_model = 1'b0;
      if (clear_pending_model) begin
        errors_uncertain = 1'b1;
      end
      clear_pending_model = 1'b0;
      fab_release_cycles = 0;
    end else begin
      fab_release_cycles++;
    end

    // Take an address phase
    if (fab_cycle > 3 && ahb_hready && ahb_hsel && ahb_htrans[1]) begin
      data_phase = 1'b1;
      data_write = ahb_hwrite;
      data_address = ahb_haddr;
      data_legal = legal_access(ahb_haddr, ahb_hsize);
      data_held = in_reset;
      data_cycles = 0;
    end

    fab_sync_second = fab_sync_first;
    fab_sync_first = fab_rst_n;
    sampled_hready = ahb_hready;
    sampled_hreadyout = ahb_hreadyout;
    sampled_hresp = ahb_hresp;
    sampled_hrdata = ahb_hrdata;
    -> bus_sampled;
  end

  // AHB master
  typedef struct packed {
    logic        select;
    logic [1:0]  trans;
    logic        write;
    logic [11:0] address;
    logic [2:0]  size;
    logic [31:0] write_data;
    logic [31:0] read_data;
    logic        response;
  } transfer_t;

  transfer_t transfers[$];

  task automatic add_transfer(input logic write, input logic [11:0] address, input logic [31:0] write_data = 0,
                              input logic [2:0] size = 3'd2, input logic [1:0] trans = TRANS_NONSEQ,
                              input logic select = 1'b1);
    transfer_t transfer;
    transfer.select = select;
    transfer.trans = trans;
    transfer.write = write;
    transfer.address = address;
    transfer.size = size;
    transfer.write_data = write_data;
    transfer.read_data = '0;
    transfer.response = 1'b0;
    transfers.push_back(transfer);
  endtask

  logic        ahb_request = 1'b0;
  logic        ahb_synchronize = 1'b1;

  // Run the listed transfers back to back, driving on the falling edge
  initial begin : ahb_master
    int count;
    forever begin
      wait (ahb_request);
      count = transfers.size();
      if (ahb_synchronize) begin
        @(negedge fab_clk);
      end
      for (int i = 0; i <= count; i++) begin
        if (i > 0) begin
          @(negedge fab_clk);
        end
        if (i < count) begin
          ahb_hsel = transfers[i].select;
          ahb_htrans = transfers[i].trans;
          ahb_hwrite = transfers[i].write;
          ahb_haddr = transfers[i].address;
          ahb_hsize = transfers[i].size;
        end else begin
          ahb_hsel = 1'b0;
          ahb_htrans = TRANS_IDLE;
          ahb_hwrite = random_word() % 2 == 1;
          ahb_haddr = 12'(random_word());
          ahb_hsize = 3'(random_word());
        end
        if (i > 0) begin
          ahb_hwdata = transfers[i - 1].write_data;
        end
        do begin
          @(bus_sampled);
        end while (sampled_hready !== 1'b1);
        if (i > 0) begin
          transfers[i - 1].read_data = sampled_hrdata;
          transfers[i - 1].response = sampled_hresp;
        end
      end
      @(negedge fab_clk);
      ahb_hwdata = random_word();
      ahb_request = 1'b0;
    end
  end

  task automatic run_transfers(input logic synchronize = 1'b1);
    ahb_synchronize = synchronize;
    ahb_request = 1'b1;
    wait (!ahb_request);
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    transfers.delete();
    add_transfer(1'b1, address, data);
    run_transfers();
    if (transfers[0].response !== 1'b0) begin
      fail($sformatf("write to %h answered ERROR", address));
    end
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    transfers.delete();
    add_transfer(1'b0, address);
    run_transfers();
    data = transfers[0].read_data;
    if (transfers[0].response !== 1'b0) begin
      fail($sformatf("read of %h answered ERROR", address));
    end
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    ahb_read(address, value);
    if (value !== expected) begin
      fail($sformatf("%s read %h, expected %h", name, value, expected));
    end
  endtask

  task automatic set_enable(input logic enable);
    ahb_write(CONTROL_OFFSET, {31'b0, enable});
  endtask

  // Waits
  task automatic core_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic fab_cycles(input int count);
    repeat (count) @(posedge fab_clk);
  endtask

  function automatic logic core_idle();
    return ingest_state == INGEST_IDLE && !chunk_busy && beat_queue.size() == 0 && wait_kind == WAIT_NONE;
  endfunction

  task automatic wait_idle();
    int cycles;
    cycles = 0;
    while (!core_idle()) begin
      @(negedge core_clk);
      cycles++;
      if (cycles > CHUNK_TIMEOUT_CYCLES * 6) begin
        fail($sformatf("core not idle after %0d cycles (state %s, busy %b, %0d beats queued, %0d nodes due)",
                       cycles, ingest_state.name(), chunk_busy, beat_queue.size(), expected_nodes.size()));
        finish_run();
      end
    end
  endtask

  task automatic wait_closed(input int count);
    int cycles;
    cycles = 0;
    while (closed_chunks < count) begin
      @(negedge core_clk);
      cycles++;
      if (cycles > CHUNK_TIMEOUT_CYCLES) begin
        fail($sformatf("chunk %0d not closed after %0d cycles", count, cycles));
        finish_run();
      end
    end
  endtask

  // Wait until a snapshot has been taken after the last core change
  task automatic wait_snapshot();
    while ($realtime - core_change_time < (SNAPSHOT_FAB_CYCLES + 1) * FAB_PERIOD_NS
           || fab_release_cycles <= SNAPSHOT_FAB_CYCLES) begin
      @(posedge fab_clk);
    end
  endtask

  // Compare the status registers with the model
  logic status_request = 1'b0;

  task automatic check_status();
    status_request = 1'b1;
    wait (!status_request);
  endtask

  initial begin : status_server
    logic [31:0] value;
    logic [31:0] expected_status;
    forever begin
      wait (status_request);
      wait_snapshot();
      if (ingest_state != INGEST_IDLE || chunk_busy) begin
        fail("status checked while the core is busy");
      end
      expected_status = {23'b0, core_in_reset_model, 8'b0};
      ahb_read(STATUS_OFFSET, value);
      if ((value & ~32'h0001_0000) !== expected_status) begin
        fail($sformatf("STATUS read %h, expected %h", value, expected_status));
      end
      expect_register(CHUNKS_OFFSET, 32'(model_chunks % 65536), "CHUNKS");
      if (!errors_uncertain) begin
        expect_register(ERRORS_OFFSET, {30'b0, model_errors}, "ERRORS");
      end
      ahb_read(LATENCY_OFFSET, value);
      if (model_latency_known) begin
        if (value !== 32'(model_latency)) begin
          fail($sformatf("LATENCY read %0d, expected %0d", value, model_latency));
        end
      end else if (single_rise_delay - int'(value) < 1 || single_rise_delay - int'(value) > READY_RISE_LIMIT) begin
        fail($sformatf("LATENCY read %0d for N = 1, ing_ready rose after %0d", value, single_rise_delay));
      end
      $display("fabric: status checked, %0d chunks, latency %0d, errors %b", model_chunks, value, model_errors);
      status_request = 1'b0;
    end
  end

  // Stimulus boxes
  logic [95:0] stimulus[$];
  logic [95:0] equal_box = '0;
  logic [95:0] cluster_boxes[4] = '{default: '0};

  function automatic logic [95:0] random_box();
    logic [95:0] box;
    for (int axis = 0; axis < 3; axis++) begin
      logic [15:0] a;
      logic [15:0] b;
      a = 16'(random_word());
      b = (random_below(4) == 0) ? a + 16'(random_below(512)) : 16'(random_word());
      if (random_below(10) != 0 && a > b) begin
        box[16 * axis +: 16] = b;
        box[48 + 16 * axis +: 16] = a;
      end else begin
        box[16 * axis +: 16] = a;
        box[48 + 16 * axis +: 16] = b;
      end
    end
    return box;
  endfunction

  // Build a box whose Morton code is the given one
  function automatic logic [95:0] box_with_code(input logic [20:0] code);
    logic [95:0] box;
    for (int axis = 0; axis < 3; axis++) begin
      logic [15:0] centre;
      logic [15:0] radius;
      for (int i = 0; i < 7; i++) begin
        centre[9 + i] = code[3 * i + axis];
      end
      centre[8:0] = 9'(random_word());
      radius = 16'(random_below(600));
      if (radius > centre) begin
        radius = centre;
      end
      if (radius > 16'hffff - centre) begin
        radius = 16'hffff - centre;
      end
      box[16 * axis +: 16] = centre - radius;
      box[48 + 16 * axis +: 16] = centre + radius;
    end
    return box;
  endfunction

  function automatic logic [15:0] extreme_value();
    case (random_below(8))
      0: return 16'h0000;
      1: return 16'h0001;
      2: return 16'h7fff;
      3: return 16'h8000;
      4: return 16'hfffe;
      5: return 16'hffff;
      6: return 16'h00ff;
      default: return 16'(random_word());
    endcase
  endfunction

  // Morton code of primitive index in a full chunk whose stack reaches 31 entries
  // Its 32 largest keys split at levels 30, 29, and so on down to 0, so the emitter pushes 31 nodes
  // in a row and then pops them all. Indices 1 to 21 carry the codes that set levels 30 to 10, the
  // indices whose upper bits are all ones set levels 9 to 0, and every other key lies below them.
  function automatic logic [20:0] deep_code(input int index);
    logic [9:0] upper_ones;
    for (int ones = 0; ones <= 10; ones++) begin
      upper_ones = 10'((1 << ones) - 1) << (10 - ones);
      if (index == int'(upper_ones)) begin
        return 21'h1f_ffff;
      end
    end
    if (index == 1) begin
      return 21'h0f_ffff;
    end
    if (index >= 2 && index <= 21) begin
      return 21'(((1 << (index - 1)) - 1) << (22 - index));
    end
    return 21'(random_below(21'h0f_ffff));
  endfunction

  function automatic logic [95:0] make_box(input int pattern, input int index, input int count);
    logic [95:0] box;
    case (pattern)
      BOXES_SORTED: return box_with_code(21'(index * 2048 + random_below(2048)));
      BOXES_REVERSE: return box_with_code(21'((count - 1 - index) * 2048 + random_below(2048)));
      BOXES_EQUAL: return equal_box;
      BOXES_DEEP: return box_with_code(deep_code(index));
      BOXES_CLUSTER: begin
        box = cluster_boxes[random_below(4)];
        for (int axis = 0; axis < 3; axis++) begin
          box[16 * axis +: 4] = 4'(random_word());
        end
        return box;
      end
      BOXES_EXTREME: begin
        for (int field = 0; field < 6; field++) begin
          box[16 * field +: 16] = extreme_value();
        end
        return box;
      end
      default: return random_box();
    endcase
  endfunction

  task automatic make_stimulus(input int pattern, input int count);
    stimulus.delete();
    equal_box = random_box();
    for (int i = 0; i < 4; i++) begin
      cluster_boxes[i] = random_box();
    end
    for (int j = 0; j < count; j++) begin
      stimulus.push_back(make_box(pattern, j, count));
    end
  endtask

  // Queue beats of the stimulus, with the final beat marked as given
  task automatic queue_beat(input logic [95:0] box0, input logic [95:0] box1, input logic last,
                            input logic single);
    beat_t beat;
    beat.box = {box1, box0};
    beat.last = last;
    beat.single = single;
    beat_queue.push_back(beat);
  endtask

  task automatic queue_stimulus(input logic last = 1'b1);
    int count;
    int beats;
    count = stimulus.size();
    beats = (count + 1) / 2;
    for (int k = 0; k < beats; k++) begin
      logic single;
      single = 2 * k + 1 >= count;
      queue_beat(stimulus[2 * k], single ? random_box() : stimulus[2 * k + 1], last && k == beats - 1, single);
    end
  endtask

  // Build stimulus in one process, so that call sites stay small
  int   stimulus_pattern = 0;
  int   stimulus_count = 0;
  logic stimulus_queue = 1'b0;
  logic stimulus_last = 1'b1;
  logic stimulus_request = 1'b0;

  initial begin : stimulus_server
    forever begin
      wait (stimulus_request);
      make_stimulus(stimulus_pattern, stimulus_count);
      if (stimulus_queue) begin
        queue_stimulus(stimulus_last);
      end
      stimulus_request = 1'b0;
    end
  end

  task automatic request_stimulus(input int pattern, input int count, input logic queue, input logic last);
    stimulus_pattern = pattern;
    stimulus_count = count;
    stimulus_queue = queue;
    stimulus_last = last;
    stimulus_request = 1'b1;
    wait (!stimulus_request);
  endtask

  task automatic queue_chunk(input int pattern, input int count, input logic last = 1'b1);
    request_stimulus(pattern, count, 1'b1, last);
  endtask

  task automatic run_chunk(input int pattern, input int count);
    queue_chunk(pattern, count);
    wait_idle();
  endtask

  // Reset both domains and optionally enable the core
  task automatic start_up(input logic enable);
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    fab_cycles(6);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge fab_clk);
    fab_rst_n = 1'b1;
    fab_cycles(4);
    expect_register(ID_OFFSET, ID_VALUE, "ID");
    if (enable) begin
      set_enable(1'b1);
      core_cycles(ENABLE_SETTLE_CYCLES + 2);
    end
  endtask

  task automatic assert_core_reset();
    @(negedge core_clk);
    core_rst_n = 1'b0;
    abandon_request = 1'b1;
  endtask

  task automatic release_core_reset();
    @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  // Read back clear_pending as both ERROR_CLEAR and STATUS
  task automatic start_clear(input logic expect_start);
    transfers.delete();
    add_transfer(1'b1, ERROR_CLEAR_OFFSET, 32'h0000_0001 | (random_word() & 32'hffff_fffe));
    add_transfer(1'b0, ERROR_CLEAR_OFFSET);
    add_transfer(1'b0, STATUS_OFFSET);
    run_transfers();
    if (transfers[1].read_data !== 32'h1 && expect_start) begin
      fail($sformatf("ERROR_CLEAR read %h right after the clear", transfers[1].read_data));
    end
    if (transfers[2].read_data[16] !== 1'b1 && expect_start) begin
      fail($sformatf("STATUS read %h right after the clear", transfers[2].read_data));
    end
  endtask

  task automatic wait_clear();
    logic [31:0] value;
    int reads;
    reads = 0;
    do begin
      ahb_read(ERROR_CLEAR_OFFSET, value);
      reads++;
      if (reads > CLEAR_TIMEOUT_READS) begin
        fail("clear_pending still set");
        finish_run();
      end
    end while (value[0]);
    $display("fabric: clear done after %0d reads", reads);
  endtask

  task automatic clear_errors();
    start_clear(1'b1);
    wait_clear();
  endtask

  // Print the figures of full chunks
  task automatic report_figures();
    if (full_chunks > 0) begin
      $display("FIGURE latency_cycles %0d", full_latency_max);
      $display("FIGURE latency_spread_cycles %0d", full_latency_max - full_latency_min);
    end
    if (test_name == "workload" && chunk_periods > 0) begin
      $display("FIGURE chunk_cycles %0d", chunk_period_max);
    end
  endtask

  task automatic check_figures();
    if (full_chunks > 0) begin
      if (full_latency_max > LATENCY_LIMIT) begin
        fail($sformatf("full-chunk latency %0d above %0d", full_latency_max, LATENCY_LIMIT));
      end
      if (full_latency_max != full_latency_min) begin
        fail($sformatf("full-chunk latency spread %0d", full_latency_max - full_latency_min));
      end
    end
  endtask

  // Back-to-back full chunks with the front end always valid
  task automatic test_workload();
    start_up(1'b1);
    for (int chunk = 0; chunk < 4; chunk++) begin
      queue_chunk(chunk == 2 ? BOXES_CLUSTER : BOXES_RANDOM, CHUNK_PRIMITIVES);
    end
    wait_idle();
    check_status();
    if (chunk_periods < 3) begin
      fail($sformatf("only %0d chunk periods measured", chunk_periods));
    end else if (chunk_period_max > CHUNK_PERIOD_LIMIT) begin
      fail($sformatf("chunk period %0d above %0d", chunk_period_max, CHUNK_PERIOD_LIMIT));
    end
  endtask

  // Partial chunks of every boundary size
  task automatic test_sizes();
    int sizes[12] = '{1, 2, 3, 7, 8, 9, 600, 1000, 1001, 1023, 1024, 1};
    start_up(1'b1);
    foreach (sizes[i]) begin
      queue_chunk(i % 3 == 2 ? BOXES_EXTREME : BOXES_RANDOM, sizes[i]);
      if (i == 5 || i == 9) begin
        wait_idle();
        check_status();
      end
    end
    wait_idle();
    check_status();
  endtask

  // Sorted, reverse-sorted and equal keys
  task automatic test_sorted();
    start_up(1'b1);
    run_chunk(BOXES_SORTED, CHUNK_PRIMITIVES);
    run_chunk(BOXES_REVERSE, CHUNK_PRIMITIVES);
    run_chunk(BOXES_EQUAL, CHUNK_PRIMITIVES);
    run_chunk(BOXES_EQUAL, 600);
    run_chunk(BOXES_SORTED, 1000);
    run_chunk(BOXES_REVERSE, 9);
    run_chunk(BOXES_EQUAL, 2);
    check_status();
  endtask

  // Random boxes, sizes and valid gaps with status reads on the side
  task automatic test_random();
    logic done;
    logic [31:0] value;
    int full_index;
    start_up(1'b1);
    full_index = random_below(5);
    done = 1'b0;
    fork
      begin
        for (int chunk = 0; chunk < 5; chunk++) begin
          int count;
          int pattern;
          case (random_below(3))
            0: count = 1 + random_below(16);
            1: count = 17 + random_below(1007);
            default: count = CHUNK_PRIMITIVES;
          endcase
          if (chunk == full_index) begin
            count = CHUNK_PRIMITIVES;
          end
          pattern = random_below(4) == 0 ? BOXES_CLUSTER : (random_below(4) == 0 ? BOXES_EXTREME : BOXES_RANDOM);
          gap_percent = random_below(60);
          $display("core: random chunk of %0d primitives, pattern %0d, gaps %0d%%", count, pattern, gap_percent);
          run_chunk(pattern, count);
        end
        done = 1'b1;
      end
      begin
        while (!done) begin
          ahb_read(12'(4 * random_below(7)), value);
          fab_cycles(random_below(20));
        end
      end
    join
    gap_percent = 0;
    check_status();
  endtask

  // Core reset alone in each phase
  task automatic test_core_reset();
    logic [31:0] value;
    start_up(1'b1);

    // Fill the whole stack right after the reset
    $display("core: chunk with a full stack after the reset");
    run_chunk(BOXES_DEEP, CHUNK_PRIMITIVES);

    // Reset in mid-ingest, with the next chunk offered during the reset
    $display("core: reset in mid-ingest");
    queue_chunk(BOXES_RANDOM, CHUNK_PRIMITIVES);
    while (chunk_boxes.size() < 400) begin
      @(negedge core_clk);
    end
    assert_core_reset();
    core_cycles(2);
    queue_chunk(BOXES_RANDOM, 37);
    core_cycles(5);
    release_core_reset();
    wait_idle();
    check_status();

    // Reset in mid-merge
    $display("core: reset in mid-merge");
    queue_chunk(BOXES_RANDOM, CHUNK_PRIMITIVES);
    wait_closed(closed_chunks + 1);
    core_cycles(300);
    assert_core_reset();
    core_cycles(4);
    queue_chunk(BOXES_CLUSTER, 64);
    release_core_reset();
    wait_idle();

    // Reset in mid-emit, held long enough to read it, with a clear written meanwhile
    $display("core: reset in mid-emit");
    queue_chunk(BOXES_RANDOM, CHUNK_PRIMITIVES);
    wait_closed(closed_chunks + 1);
    while (node_index < 200) begin
      @(negedge core_clk);
    end
    assert_core_reset();
    fab_cycles(IN_RESET_FAB_CYCLES + 4);
    ahb_read(STATUS_OFFSET, value);
    if (value[8] !== 1'b1) begin
      fail($sformatf("STATUS read %h during the core reset", value));
    end
    expect_register(CONTROL_OFFSET, 32'h1, "CONTROL during the core reset");
    start_clear(1'b1);
    fab_cycles(20);
    expect_register(ERROR_CLEAR_OFFSET, 32'h1, "ERROR_CLEAR during the core reset");
    queue_chunk(BOXES_RANDOM, 2);
    release_core_reset();
    wait_clear();
    wait_idle();
    check_status();

    // Reset in mid-emit with the stack deep, then fill it again
    // The last 31 nodes of the chunk leave after its 31 pushes in a row, so the reset falls among
    // those pops.
    $display("core: reset in mid-emit with the stack deep");
    queue_chunk(BOXES_DEEP, CHUNK_PRIMITIVES);
    wait_closed(closed_chunks + 1);
    while (node_index < CHUNK_PRIMITIVES - 28) begin
      @(negedge core_clk);
    end
    assert_core_reset();
    core_cycles(4);
    queue_chunk(BOXES_DEEP, CHUNK_PRIMITIVES);
    release_core_reset();
    wait_idle();
    if (full_stack_chunks != 3) begin
      fail($sformatf("%0d chunks filled the stack, expected 3", full_stack_chunks));
    end

    // Reset while the gated units are idle
    $display("core: reset while idle");
    assert_core_reset();
    core_cycles(4);
    queue_chunk(BOXES_RANDOM, CHUNK_PRIMITIVES);
    release_core_reset();
    wait_idle();
    check_status();
    expect_register(CONTROL_OFFSET, 32'h1, "CONTROL after the core resets");

    // Reset in the drop state
    $display("core: reset in the drop state");
    queue_chunk(BOXES_RANDOM, CHUNK_PRIMITIVES, 1'b0);
    wait_closed(closed_chunks + 1);
    core_cycles(20);
    assert_core_reset();
    core_cycles(5);
    queue_chunk(BOXES_RANDOM, 5);
    release_core_reset();
    wait_idle();
    check_status();
  endtask

  // Fabric reset in mid-chunk after one and after two clears
  task automatic fabric_reset_mid_chunk(input logic write_first);
    request_stimulus(BOXES_RANDOM, 5, 1'b0, 1'b0);
    queue_beat(stimulus[0], stimulus[1], 1'b0, 1'b0);
    queue_beat(stimulus[2], stimulus[3], 1'b0, 1'b0);
    queue_beat(stimulus[4], random_box(), 1'b0, 1'b1);
    queue_beat(random_box(), random_box(), 1'b1, 1'b0);
    wait_idle();
    check_status();

    // Reset the fabric while the chunk is in merge
    queue_chunk(BOXES_RANDOM, CHUNK_PRIMITIVES);
    wait_closed(closed_chunks + 1);
    core_cycles(200);
    @(negedge fab_clk);
    fab_rst_n = 1'b0;
    fab_cycles(5);
    @(negedge fab_clk);
    fab_rst_n = 1'b1;
    transfers.delete();
    if (write_first) begin
      add_transfer(1'b1, CONTROL_OFFSET, 32'h1);
      add_transfer(1'b0, CONTROL_OFFSET);
      add_transfer(1'b0, ID_OFFSET);
    end else begin
      add_transfer(1'b0, CONTROL_OFFSET);
      add_transfer(1'b0, ID_OFFSET);
    end
    run_transfers(1'b0);
    foreach (transfers[i]) begin
      if (transfers[i].response !== 1'b0) begin
        fail($sformatf("transfer %0d after the fabric reset answered ERROR", i));
      end
    end
    if (transfers[write_first ? 1 : 0].read_data !== {31'b0, write_first}) begin
      fail($sformatf("CONTROL read %h after the fabric reset", transfers[write_first ? 1 : 0].read_data));
    end
    if (held_transfers == 0) begin
      fail("first transfer after the fabric reset was not held");
    end
    held_transfers = 0;

    // Finish the chunk, then start a new one only when enabled
    queue_chunk(BOXES_RANDOM, 100);
    while (chunk_busy) begin
      @(negedge core_clk);
    end
    if (!write_first) begin
      core_cycles(200);
      if (ingest_state != INGEST_IDLE || chunk_busy || beat_queue.size() == 0) begin
        fail("a chunk started after the fabric reset without enable");
      end
      check_status();
      set_enable(1'b1);
    end
    wait_idle();
    check_status();
  endtask

  task automatic test_fabric_reset();
    start_up(1'b1);
    request_stimulus(BOXES_RANDOM, 9, 1'b0, 1'b0);
    queue_beat(stimulus[0], stimulus[1], 1'b0, 1'b0);
    queue_beat(stimulus[2], stimulus[3], 1'b0, 1'b1);
    queue_beat(random_box(), random_box(), 1'b1, 1'b0);
    wait_idle();
    check_status();
    clear_errors();
    check_status();
    $display("fabric: reset after one clear");
    fabric_reset_mid_chunk(1'b0);
    clear_errors();
    check_status();
    $display("fabric: reset after two clears");
    fabric_reset_mid_chunk(1'b1);

    // Both resets together leave the core idle with enable clear
    $display("fabric: both resets together");
    queue_chunk(BOXES_RANDOM, CHUNK_PRIMITIVES);
    while (node_index < 100) begin
      @(negedge core_clk);
    end
    @(negedge core_clk);
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    abandon_request = 1'b1;
    fab_cycles(6);
    queue_chunk(BOXES_RANDOM, 30);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge fab_clk);
    fab_rst_n = 1'b1;
    core_cycles(300);
    if (ingest_state != INGEST_IDLE || chunk_busy || beat_queue.size() == 0) begin
      fail("a chunk started after both resets without enable");
    end
    expect_register(CONTROL_OFFSET, 32'h0, "CONTROL after both resets");
    check_status();
    set_enable(1'b1);
    wait_idle();
    check_status();
  endtask

  // Register map, responses and the clear handshake
  task automatic test_ahb();
    logic [31:0] value;
    logic [3:0] phases[$];
    logic done;
    logic [11:0] bad_offsets[8] = '{12'h01c, 12'h020, 12'h100, 12'h800, 12'hffc, 12'h002, 12'h005, 12'h01b};
    start_up(1'b0);
    core_cycles(60);

    // Reset values
    $display("fabric: reset values");
    expect_register(ID_OFFSET, ID_VALUE, "ID");
    expect_register(CONTROL_OFFSET, 32'h0, "CONTROL");
    expect_register(STATUS_OFFSET, 32'h0, "STATUS");
    expect_register(CHUNKS_OFFSET, 32'h0, "CHUNKS");
    expect_register(LATENCY_OFFSET, 32'h0, "LATENCY");
    expect_register(ERRORS_OFFSET, 32'h0, "ERRORS");
    expect_register(ERROR_CLEAR_OFFSET, 32'h0, "ERROR_CLEAR");

    // Back-to-back transfers from the first cycle after a fabric reset
    $display("fabric: back-to-back transfers from the first cycle after a fabric reset");
    @(negedge fab_clk);
    fab_rst_n = 1'b0;
    fab_cycles(5);
    @(negedge fab_clk);
    fab_rst_n = 1'b1;
    transfers.delete();
    add_transfer(1'b1, CONTROL_OFFSET, 32'h1);
    add_transfer(1'b0, CONTROL_OFFSET);
    add_transfer(1'b1, CONTROL_OFFSET, 32'h0);
    add_transfer(1'b0, CONTROL_OFFSET);
    run_transfers(1'b0);
    foreach (transfers[i]) begin
      if (transfers[i].response !== 1'b0) begin
        fail($sformatf("transfer %0d after the fabric reset answered ERROR", i));
      end
    end
    if (transfers[1].read_data !== 32'h1 || transfers[3].read_data !== 32'h0) begin
      fail($sformatf("CONTROL read %h then %h after the fabric reset", transfers[1].read_data,
                     transfers[3].read_data));
    end
    if (held_transfers != 1) begin
      fail($sformatf("%0d transfers held after the fabric reset, expected 1", held_transfers));
    end
    held_transfers = 0;
    core_cycles(ENABLE_SETTLE_CYCLES + 2);

    // Wrong sizes and unmapped offsets
    $display("fabric: ERROR responses");
    transfers.delete();
    for (int offset = 0; offset <= 24; offset += 4) begin
      add_transfer(1'b1, 12'(offset), 32'hffff_ffff, 3'd0);
      add_transfer(1'b0, 12'(offset), 0, 3'd1);
      add_transfer(1'b1, 12'(offset), 32'hffff_ffff, 3'd3);
      add_transfer(1'b1, 12'(offset), 32'hffff_ffff, 3'd1);
      add_transfer(1'b0, 12'(offset), 0, 3'(4 + random_below(4)));
    end
    foreach (bad_offsets[i]) begin
      add_transfer(1'b1, bad_offsets[i], 32'hffff_ffff);
      add_transfer(1'b0, bad_offsets[i]);
    end
    run_transfers();
    foreach (transfers[i]) begin
      if (transfers[i].response !== 1'b1) begin
        fail($sformatf("access to %h size %0d answered OKAY", transfers[i].address, transfers[i].size));
      end
    end
    expect_register(CONTROL_OFFSET, 32'h0, "CONTROL after bad writes");
    expect_register(ERROR_CLEAR_OFFSET, 32'h0, "ERROR_CLEAR after bad writes");

    // IDLE, BUSY and unselected cycles change nothing
    $display("fabric: IDLE, BUSY and unselected transfers");
    transfers.delete();
    add_transfer(1'b1, CONTROL_OFFSET, 32'h1, 3'd2, TRANS_IDLE);
    add_transfer(1'b1, CONTROL_OFFSET, 32'h1, 3'd2, TRANS_BUSY);
    add_transfer(1'b1, CONTROL_OFFSET, 32'h1, 3'd2, TRANS_NONSEQ, 1'b0);
    add_transfer(1'b1, ERROR_CLEAR_OFFSET, 32'h1, 3'd2, TRANS_SEQ, 1'b0);
    add_transfer(1'b1, 12'h020, 32'h1, 3'd2, TRANS_IDLE);
    add_transfer(1'b0, CONTROL_OFFSET);
    add_transfer(1'b0, ERROR_CLEAR_OFFSET);
    run_transfers();
    foreach (transfers[i]) begin
      if (transfers[i].response !== 1'b0) begin
        fail($sformatf("transfer %0d of the IDLE group answered ERROR", i));
      end
    end

    // Back to back, with SEQ, read after write and errors in between
    $display("fabric: back-to-back transfers");
    transfers.delete();
    add_transfer(1'b1, CONTROL_OFFSET, 32'hffff_ffff);
    add_transfer(1'b0, CONTROL_OFFSET);
    add_transfer(1'b0, ID_OFFSET, 0, 3'd2, TRANS_SEQ);
    add_transfer(1'b1, CONTROL_OFFSET, 32'hffff_fffe, 3'd2, TRANS_SEQ);
    add_transfer(1'b0, CONTROL_OFFSET);
    add_transfer(1'b0, CONTROL_OFFSET, 0, 3'd0);
    add_transfer(1'b1, CONTROL_OFFSET, 32'h1);
    add_transfer(1'b1, 12'h024, 32'h0);
    add_transfer(1'b0, CONTROL_OFFSET);
    add_transfer(1'b1, CONTROL_OFFSET, 32'h0, 3'd2, TRANS_BUSY);
    add_transfer(1'b0, CONTROL_OFFSET, 0, 3'd2, TRANS_SEQ);
    run_transfers();
    if (transfers[1].read_data !== 32'h1 || transfers[4].read_data !== 32'h0 || transfers[8].read_data !== 32'h1
        || transfers[10].read_data !== 32'h1) begin
      fail("back-to-back CONTROL reads wrong");
    end
    if (transfers[5].response !== 1'b1 || transfers[7].response !== 1'b1) begin
      fail("back-to-back bad accesses answered OKAY");
    end
    core_cycles(ENABLE_SETTLE_CYCLES + 2);

    // Writes to read-only registers are ignored
    $display("fabric: read-only writes");
    transfers.delete();
    add_transfer(1'b1, ID_OFFSET, 32'h0);
    add_transfer(1'b1, STATUS_OFFSET, 32'hffff_ffff);
    add_transfer(1'b1, CHUNKS_OFFSET, 32'hffff_ffff);
    add_transfer(1'b1, LATENCY_OFFSET, 32'hffff_ffff);
    add_transfer(1'b1, ERRORS_OFFSET, 32'hffff_ffff);
    add_transfer(1'b0, ID_OFFSET);
    run_transfers();
    foreach (transfers[i]) begin
      if (transfers[i].response !== 1'b0) begin
        fail($sformatf("read-only write %0d answered ERROR", i));
      end
    end
    check_status();

    // Phases of a full chunk as seen in STATUS
    $display("fabric: STATUS phases of a full chunk");
    done = 1'b0;
    fork
      begin
        run_chunk(BOXES_RANDOM, CHUNK_PRIMITIVES);
        done = 1'b1;
      end
      begin
        while (!done) begin
          ahb_read(STATUS_OFFSET, value);
          if (phases.size() == 0 || phases[phases.size() - 1] != value[3:0]) begin
            phases.push_back(value[3:0]);
          end
        end
      end
    join
    fab_cycles(SNAPSHOT_FAB_CYCLES + 2);
    ahb_read(STATUS_OFFSET, value);
    if (phases[phases.size() - 1] != value[3:0]) begin
      phases.push_back(value[3:0]);
    end
    check_status();
    if (phases.size() != 11 || phases[0] != 0 || phases[10] != 0) begin
      fail($sformatf("STATUS phases %p", phases));
    end else begin
      for (int i = 1; i <= 9; i++) begin
        if (phases[i] != 4'(i)) begin
          fail($sformatf("STATUS phases %p", phases));
        end
      end
    end
    run_chunk(BOXES_RANDOM, 100);
    check_status();
    run_chunk(BOXES_RANDOM, 1);
    check_status();

    // Errors, the clear handshake and clear_pending
    $display("fabric: clear handshake");
    request_stimulus(BOXES_RANDOM, 4, 1'b0, 1'b0);
    queue_beat(stimulus[0], stimulus[1], 1'b0, 1'b0);
    queue_beat(stimulus[2], stimulus[3], 1'b0, 1'b1);
    queue_beat(random_box(), random_box(), 1'b0, 1'b0);
    queue_beat(random_box(), random_box(), 1'b1, 1'b1);
    wait_idle();
    check_status();
    transfers.delete();
    add_transfer(1'b1, ERROR_CLEAR_OFFSET, 32'hffff_fffe);
    add_transfer(1'b0, ERROR_CLEAR_OFFSET);
    run_transfers();
    if (transfers[1].read_data !== 32'h0) begin
      fail("ERROR_CLEAR pending after a write of bit 0 clear");
    end
    check_status();
    start_clear(1'b1);
    start_clear(1'b0);
    wait_clear();
    check_status();

    // Clear enable while a chunk is in ingest and the next one is offered
    $display("fabric: enable cleared during ingest");
    gap_percent = 70;
    queue_chunk(BOXES_RANDOM, 60);
    queue_chunk(BOXES_RANDOM, 40);
    wait (ingest_state == INGEST_CHUNK);
    set_enable(1'b0);
    wait_closed(closed_chunks + 1);
    while (chunk_busy || ingest_state != INGEST_IDLE) begin
      @(negedge core_clk);
    end
    core_cycles(300);
    if (ingest_state != INGEST_IDLE || beat_queue.size() == 0) begin
      fail("a chunk started with enable clear");
    end
    check_status();
    gap_percent = 0;
    set_enable(1'b1);
    wait_idle();
    check_status();

    // Clear enable while idle with beats offered
    $display("fabric: enable cleared while idle");
    queue_chunk(BOXES_RANDOM, 20);
    queue_chunk(BOXES_RANDOM, 20);
    set_enable(1'b0);
    core_cycles(ENABLE_SETTLE_CYCLES + 2);
    while (chunk_busy || ingest_state != INGEST_IDLE) begin
      @(negedge core_clk);
    end
    core_cycles(200);
    if (beat_queue.size() == 0) begin
      fail("both chunks started with enable clear");
    end
    set_enable(1'b1);
    wait_idle();
    check_status();
    set_enable(1'b0);
    core_cycles(ENABLE_SETTLE_CYCLES + 2);
  endtask

  // Too many primitives, a missing ing_last and a misused ing_single
  task automatic test_errors();
    start_up(1'b1);

    // 1,030 primitives
    $display("core: chunk of 1,030 primitives");
    queue_chunk(BOXES_RANDOM, 1030);
    wait_idle();
    check_status();
    if (dropped_beats != 3) begin
      fail($sformatf("%0d beats dropped, expected 3", dropped_beats));
    end

    // One beat too many, dropped in the cycle after the closing beat
    $display("core: chunk of 1,026 primitives");
    queue_chunk(BOXES_RANDOM, 1026);
    wait_idle();
    check_status();

    // ing_single without ing_last, then ing_last at once
    $display("core: ing_single without ing_last, ing_last next");
    request_stimulus(BOXES_RANDOM, 3, 1'b0, 1'b0);
    queue_beat(stimulus[0], stimulus[1], 1'b0, 1'b0);
    queue_beat(stimulus[2], random_box(), 1'b0, 1'b1);
    queue_beat(random_box(), random_box(), 1'b1, 1'b0);
    wait_idle();
    check_status();
    clear_errors();
    check_status();

    // ing_single without ing_last on the first beat, ing_last next
    $display("core: ing_single without ing_last on the first beat, ing_last next");
    queue_beat(random_box(), random_box(), 1'b0, 1'b1);
    queue_beat(random_box(), random_box(), 1'b1, 1'b0);
    queue_chunk(BOXES_RANDOM, 6);
    wait_idle();
    check_status();
    clear_errors();
    check_status();

    // A full chunk without ing_last, the rest sent after its nodes
    $display("core: full chunk without ing_last");
    queue_chunk(BOXES_RANDOM, CHUNK_PRIMITIVES, 1'b0);
    wait_closed(closed_chunks + 1);
    while (chunk_busy) begin
      @(negedge core_clk);
    end
    core_cycles(50);
    for (int k = 0; k < 6; k++) begin
      queue_beat(random_box(), random_box(), k == 5, random_below(2) == 1);
    end
    wait_idle();
    check_status();
    clear_errors();
    check_status();

    // ing_single without ing_last
    $display("core: ing_single without ing_last");
    request_stimulus(BOXES_RANDOM, 7, 1'b0, 1'b0);
    queue_beat(stimulus[0], stimulus[1], 1'b0, 1'b0);
    queue_beat(stimulus[2], stimulus[3], 1'b0, 1'b0);
    queue_beat(stimulus[4], stimulus[5], 1'b0, 1'b0);
    queue_beat(stimulus[6], random_box(), 1'b0, 1'b1);
    queue_beat(random_box(), random_box(), 1'b0, 1'b1);
    queue_beat(random_box(), random_box(), 1'b1, 1'b0);
    wait_idle();
    check_status();

    // A good chunk keeps the sticky error
    $display("core: good chunk after the errors");
    run_chunk(BOXES_RANDOM, 777);
    check_status();
    clear_errors();
    check_status();
  endtask

  // Run the selected test
  initial begin
    for (int size = 0; size <= CHUNK_PRIMITIVES; size++) begin
      latency_by_size[size] = -1;
    end
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    random_state = 32'h2545_f491 ^ (seed * 32'h9e37_79b9);
    void'(random_word());
    $display("bench: +test=%s +seed=%0d, core_clk %0.3f ns, fab_clk %0.3f ns", test_name, seed, core_period_ns,
             FAB_PERIOD_NS);
    fork
      run_core_clock();
      run_fab_clock();
    join_none

    case (test_name)
      "workload": test_workload();
      "sizes": test_sizes();
      "sorted": test_sorted();
      "random": test_random();
      "core_reset": test_core_reset();
      "fabric_reset": test_fabric_reset();
      "ahb": test_ahb();
      "errors": test_errors();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_idle();
    core_cycles(20);
    check_figures();
    finish_run();
  end

  // Stop a run that hangs
  initial begin
    #(WATCHDOG_NS);
    fail($sformatf("watchdog: run still going at %0.0f ns", WATCHDOG_NS));
    finish_run();
  end

endmodule
