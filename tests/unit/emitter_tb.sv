// Emitter unit test
`timescale 1ps / 1ps
module emitter_tb;
  import bvhb_pkg::*;

  localparam int STACK_DEPTH = 31;

  logic                                 clk = 1'b0;
  logic                                 reset = 1'b1;
  logic                                 start = 1'b0;
  logic [COUNT_BITS-1:0]                chunk_size = '0;
  logic                                 key_read_enable;
  logic [BUFFER_ADDRESS_BITS-1:0]       key_read_address;
  logic                                 key_read_valid;
  logic [RUN_RECORDS-1:0][KEY_BITS-1:0] key_read_data;
  logic                                 box_read_valid;
  logic [INDEX_BITS-1:0]                box_read_index;
  logic                                 box_read_data_valid;
  logic [STORED_BOX_BITS-1:0]           box_read_data;
  logic                                 node_valid;
  logic                                 node_last;
  logic [95:0]                          node_data;
  logic                                 done;

  bvhb_emitter dut (
    .clk(clk),
    .reset(reset),
    .start(start),
    .chunk_size(chunk_size),
    .key_read_enable(key_read_enable),
    .key_read_address(key_read_address),
    .key_read_valid(key_read_valid),
    .key_read_data(key_read_data),
    .box_read_valid(box_read_valid),
    .box_read_index(box_read_index),
    .box_read_data_valid(box_read_data_valid),
    .box_read_data(box_read_data),
    .node_valid(node_valid),
    .node_last(node_last),
    .node_data(node_data),
    .done(done)
  );

  always #500 clk = ~clk;

  // Buffer B holds the sorted keys, the box store holds a box per primitive
  logic [KEY_BITS-1:0]        keys [CHUNK_PRIMITIVES];
  logic [STORED_BOX_BITS-1:0] boxes [CHUNK_PRIMITIVES];

  // Memories answer three cycles after the request
  logic [READ_LATENCY-1:0]        key_pipe_valid = '0;
  logic [BUFFER_ADDRESS_BITS-1:0] key_pipe_address [READ_LATENCY];
  logic [READ_LATENCY-1:0]        box_pipe_valid = '0;
  logic [INDEX_BITS-1:0]          box_pipe_index [READ_LATENCY];

  always_ff @(posedge clk) begin
    key_pipe_valid <= {key_pipe_valid[READ_LATENCY-2:0], key_read_enable === 1'b1};
    key_pipe_address[0] <= key_read_address;
    box_pipe_valid <= {box_pipe_valid[READ_LATENCY-2:0], box_read_valid === 1'b1};
    box_pipe_index[0] <= box_read_index;
    for (int stage = 1; stage < READ_LATENCY; stage++) begin
      key_pipe_address[stage] <= key_pipe_address[stage - 1];
      box_pipe_index[stage] <= box_pipe_index[stage - 1];
    end
  end

  assign key_read_valid = key_pipe_valid[READ_LATENCY-1];
  assign box_read_data_valid = box_pipe_valid[READ_LATENCY-1];

  always_comb begin
    for (int record = 0; record < RUN_RECORDS; record++) begin
      key_read_data[record] = key_read_valid
                            ? keys[RUN_RECORDS * key_pipe_address[READ_LATENCY-1] + record]
                            : 'x;
    end
    box_read_data = box_read_data_valid ? boxes[box_pipe_index[READ_LATENCY-1]] : 'x;
  end

  // Model of the split stack
  logic [95:0] expected [$];
  int          model_depth;

  function automatic logic [4:0] split_level(input logic [KEY_BITS-1:0] left, input logic [KEY_BITS-1:0] right);
    logic [KEY_BITS-1:0] difference;
    difference = left ^ right;
    for (int bit_index = KEY_BITS - 1; bit_index >= 0; bit_index--) begin
      if (difference[bit_index]) begin
        return 5'(bit_index);
      end
    end
    return 5'd31;
  endfunction

  function automatic logic [STORED_BOX_BITS-1:0] merge_boxes(input logic [STORED_BOX_BITS-1:0] a,
                                                             input logic [STORED_BOX_BITS-1:0] b);
    logic [STORED_BOX_BITS-1:0] result;
    for (int field = 0; field < 6; field++) begin
      logic [7:0] x;
      logic [7:0] y;
      x = a[8 * field +: 8];
      y = b[8 * field +: 8];
      if (field < 3) begin
        result[8 * field +: 8] = (x < y) ? x : y;
      end else begin
        result[8 * field +: 8] = (x > y) ? x : y;
      end
    end
    return result;
  endfunction

  function automatic void build_model(input int n);
    int                         top;
    logic [9:0]                 entry_number [STACK_DEPTH + 1];
    logic [4:0]                 entry_level [STACK_DEPTH + 1];
    logic [10:0]                entry_child [STACK_DEPTH + 1];
    logic [STORED_BOX_BITS-1:0] entry_box [STACK_DEPTH + 1];
    logic [10:0]                entry_count [STACK_DEPTH + 1];
    logic [10:0]                child;
    logic [STORED_BOX_BITS-1:0] box;
    logic [10:0]                count;
    logic [4:0]                 level;
    expected.delete();
    model_depth = 0;
    if (n < 2) begin
      return;
    end
    top = 0;
    child = {keys[0][9:0], 1'b1};
    box = boxes[keys[0][9:0]];
    count = 11'd1;
    for (int i = 0; i <= n - 1; i++) begin
      level = (i == n - 1) ? 5'd31 : split_level(keys[i], keys[i + 1]);

      // Pop every entry below the next split
      while (top > 0 && entry_level[top - 1] < level) begin
        logic [STORED_BOX_BITS-1:0] union_box;
        logic [10:0]                union_count;
        top--;
        union_box = merge_boxes(entry_box[top], box);
        union_count = entry_count[top] + count;
        expected.push_back({union_count, entry_level[top], union_box, child, entry_child[top], entry_number[top]});
        child = {entry_number[top], 1'b0};
        box = union_box;
        count = union_count;
      end

      // Push the split, then take the next leaf
      if (i < n - 1) begin
        entry_number[top] = 10'(i);
        entry_level[top] = level;
        entry_child[top] = child;
        entry_box[top] = box;
        entry_count[top] = count;
        top++;
        if (top > model_depth) begin
          model_depth = top;
        end
        child = {keys[i + 1][9:0], 1'b1};
        box = boxes[keys[i + 1][9:0]];
        count = 11'd1;
      end
    end
  endfunction

  // Key sets
  function automatic void shuffle_indices(input int n, ref logic [9:0] index [CHUNK_PRIMITIVES]);
    for (int i = 0; i < n; i++) begin
      index[i] = 10'(i);
    end
    for (int i = n - 1; i > 0; i--) begin
      int j;
      logic [9:0] swap;
      j = $urandom_range(0, i);
      swap = index[i];
      index[i] = index[j];
      index[j] = swap;
    end
  endfunction

  function automatic void load_keys(input int n, input int kind);
    logic [9:0]          index [CHUNK_PRIMITIVES];
    logic [KEY_BITS-1:0] sorted [$];
    logic [20:0]         base;
    shuffle_indices(n, index);
    base = 21'($urandom());
    for (int i = 0; i < n; i++) begin
      logic [20:0] morton;
      case (kind)
        0: morton = 21'($urandom());
        1: morton = base;
        default: morton = base ^ 21'($urandom_range(0, 2) << 19);
      endcase
      sorted.push_back({morton, index[i]});
    end
    sorted.sort();
    for (int k = 0; k < CHUNK_PRIMITIVES; k++) begin
      keys[k] = (k < n) ? sorted[k] : PAD_KEY;
    end
  endfunction

  // The last 32 keys split at levels 30 down to 0, which fills the stack
  function automatic void load_deep_keys();
    logic [9:0]          index [CHUNK_PRIMITIVES];
    logic [KEY_BITS-1:0] sorted [$];
    logic [KEY_BITS-1:0] tail [32];
    bit                  taken [CHUNK_PRIMITIVES];
    int                  free;
    for (int j = 0; j < 32; j++) begin
      logic [KEY_BITS-1:0] high;
      high = (j == 0) ? '0 : ~((31'd1 << (31 - j)) - 31'd1);
      tail[j] = (j == 31) ? PAD_KEY : (high | ((31'd1 << (30 - j)) - 31'd1));
      if (j == 0) begin
        tail[j] = 31'h3fff_fc00;
      end
    end
    for (int j = 0; j < 32; j++) begin
      if (j >= 21) begin
        taken[tail[j][9:0]] = 1'b1;
      end
    end
    free = 0;
    for (int j = 0; j < 21; j++) begin
      while (taken[free]) begin
        free++;
      end
      tail[j][9:0] = 10'(free);
      taken[free] = 1'b1;
    end
    shuffle_indices(CHUNK_PRIMITIVES, index);
    for (int i = 0; i < CHUNK_PRIMITIVES; i++) begin
      if (!taken[index[i]]) begin
        sorted.push_back({21'($urandom_range(0, 21'h0f_fffe)), index[i]});
      end
    end
    sorted.sort();
    for (int j = 0; j < 32; j++) begin
      sorted.push_back(tail[j]);
    end
    for (int k = 0; k < CHUNK_PRIMITIVES; k++) begin
      keys[k] = sorted[k];
    end
  endfunction

  function automatic void load_boxes();
    for (int i = 0; i < CHUNK_PRIMITIVES; i++) begin
      boxes[i] = {16'($urandom()), 32'($urandom())};
    end
  endfunction

  // Monitor
  int  cycle = 0;
  int  errors = 0;
  int  active_size = 0;
  bit  active = 1'b0;
  int  start_cycle;
  int  done_cycle;
  int  done_count;
  int  nodes_seen;
  int  key_reads;
  int  box_reads;
  int  boxes_returned;
  int  elements_taken;
  int  levels_written;
  int  nodes_total = 0;

  always @(posedge clk) begin
    cycle++;
    if (reset) begin
      // Outputs are masked at the top while the unit is in reset
    end else begin
      if ($isunknown({key_read_enable, box_read_valid, node_valid, node_last, node_data, done})) begin
        $display("ERROR cycle %0d: unknown control output or node word after reset", cycle);
        errors++;
      end
      if (key_read_enable) begin
        if (!active || int'(key_read_address) >= (active_size + 7) / 8) begin
          $display("ERROR cycle %0d: key read of word %0d, chunk of %0d", cycle, key_read_address, active_size);
          errors++;
        end
        key_reads++;
      end
      if (box_read_valid) begin
        if (!active || box_reads >= active_size || box_read_index !== keys[box_reads][9:0]) begin
          $display("ERROR cycle %0d: box read %0d of index %0d", cycle, box_reads, box_read_index);
          errors++;
        end
        box_reads++;
      end
      if (dut.consume) begin
        if (elements_taken >= boxes_returned + int'(box_read_data_valid) || elements_taken >= levels_written) begin
          $display("ERROR cycle %0d: element %0d taken before its box and level", cycle, elements_taken);
          errors++;
        end
        elements_taken++;
      end
      if (box_read_data_valid) begin
        boxes_returned++;
      end
      if (dut.u_fetch.pair_valid) begin
        levels_written++;
      end
      if (node_valid) begin
        if (!active || nodes_seen >= expected.size()) begin
          $display("ERROR cycle %0d: unexpected node %h", cycle, node_data);
          errors++;
        end else begin
          if (node_data !== expected[nodes_seen]) begin
            $display("ERROR cycle %0d: node %0d is %h, expected %h", cycle, nodes_seen, node_data, expected[nodes_seen]);
            errors++;
          end
          if (node_last !== (nodes_seen == expected.size() - 1)) begin
            $display("ERROR cycle %0d: node_last %b on node %0d of %0d", cycle, node_last, nodes_seen, expected.size());
            errors++;
          end
        end
        nodes_seen++;
      end else if (node_last !== 1'b0) begin
        $display("ERROR cycle %0d: node_last without node_valid", cycle);
        errors++;
      end
      if (done !== 1'b0) begin
        if (done !== 1'b1 || !active) begin
          $display("ERROR cycle %0d: done %b outside a chunk", cycle, done);
          errors++;
        end
        if (active_size >= 2 && !(node_valid && node_last)) begin
          $display("ERROR cycle %0d: done without the root", cycle);
          errors++;
        end
        done_count++;
        done_cycle = cycle;
      end
    end
  end

  // Pulse start with a fresh model and counters
  task automatic start_chunk(input int n);
    build_model(n);
    @(negedge clk);
    active = 1'b1;
    active_size = n;
    nodes_seen = 0;
    done_count = 0;
    key_reads = 0;
    box_reads = 0;
    boxes_returned = 0;
    elements_taken = 0;
    levels_written = 0;
    start = 1'b1;
    chunk_size = COUNT_BITS'(n);
    start_cycle = cycle + 1;
    @(negedge clk);
    start = 1'b0;
  endtask

  // Run one chunk and check its counts and latency
  task automatic run_chunk(input int n, input string name);
    int expected_cycles;
    int timeout;
    expected_cycles = (n < 2) ? 1 : 2 * n + 7;
    start_chunk(n);
    timeout = 0;
    while (done_count == 0 && timeout < 2 * n + 100) begin
      @(negedge clk);
      timeout++;
    end
    repeat (4) @(negedge clk);
    if (done_count != 1) begin
      $display("ERROR %s: %0d done pulses", name, done_count);
      errors++;
    end
    if (nodes_seen != n - 1 || key_reads != ((n < 2) ? 0 : (n + 7) / 8) || box_reads != ((n < 2) ? 0 : n)) begin
      $display("ERROR %s: %0d nodes, %0d key reads, %0d box reads", name, nodes_seen, key_reads, box_reads);
      errors++;
    end
    if (done_cycle - start_cycle != expected_cycles) begin
      $display("ERROR %s: %0d cycles from start to done, expected %0d", name, done_cycle - start_cycle, expected_cycles);
      errors++;
    end
    $display("emitter: %-22s N = %4d, %4d nodes, stack depth %2d, %4d cycles start to done",
             name, n, nodes_seen, model_depth, done_cycle - start_cycle);
    nodes_total += nodes_seen;
    active = 1'b0;
    active_size = 0;
  endtask

  // Check the stack levels after a reset
  // This reads the stack's internal levels because no port shows them. A wrong reset level is
  // hidden at the ports, because every idle cycle shifts the stack up and feeds the empty level
  // in at its bottom, and a tree start pushes an empty entry. So the check runs one cycle after
  // the reset ends, before the empty level has risen through the stack.
  task automatic check_reset_levels(input string name);
    int wrong;
    wrong = 0;
    for (int entry = 0; entry < STACK_DEPTH; entry++) begin
      if (dut.u_stack.stack_level[entry] !== 5'd31) begin
        if (wrong == 0) begin
          $display("ERROR %s: stack entry %0d holds level %0d after reset, expected 31", name, entry,
                   dut.u_stack.stack_level[entry]);
        end
        wrong++;
      end
    end
    if (wrong != 0) begin
      $display("ERROR %s: %0d of %0d stack entries not empty after reset", name, wrong, STACK_DEPTH);
      errors++;
    end
  endtask

  initial begin
    load_boxes();
    repeat (6) @(negedge clk);
    reset = 1'b0;
    @(negedge clk);
    check_reset_levels("first reset");
    @(negedge clk);

    // Sizes around word boundaries
    for (int size_index = 0; size_index < 9; size_index++) begin
      int sizes [9] = '{1, 2, 3, 7, 8, 9, 1001, 1023, 1024};
      load_keys(sizes[size_index], 0);
      run_chunk(sizes[size_index], "random keys");
    end

    // Full stack
    load_deep_keys();
    run_chunk(CHUNK_PRIMITIVES, "31-deep stack");
    if (model_depth != STACK_DEPTH) begin
      $display("ERROR deep case reached depth %0d", model_depth);
      errors++;
    end

    // Equal and clustered Morton codes
    load_keys(CHUNK_PRIMITIVES, 1);
    run_chunk(CHUNK_PRIMITIVES, "equal Morton codes");
    load_keys(300, 1);
    run_chunk(300, "equal Morton codes");
    load_keys(CHUNK_PRIMITIVES, 2);
    run_chunk(CHUNK_PRIMITIVES, "three Morton codes");

    // Abandon a chunk by reset, then run the next one
    load_boxes();
    load_keys(700, 0);
    start_chunk(700);
    repeat (400) @(negedge clk);
    reset = 1'b1;
    repeat (4) @(negedge clk);
    reset = 1'b0;
    @(negedge clk);
    check_reset_levels("reset during a chunk");
    $display("emitter: reset during a chunk of 700 after %0d nodes", nodes_seen);
    nodes_total += nodes_seen;
    active = 1'b0;
    active_size = 0;
    load_keys(517, 0);
    run_chunk(517, "after reset");

    // Random sizes back to back
    for (int trial = 0; trial < 12; trial++) begin
      int size;
      size = $urandom_range(1, CHUNK_PRIMITIVES);
      load_boxes();
      load_keys(size, trial % 3);
      run_chunk(size, "random size");
    end

    if (errors == 0 && nodes_total > 0) begin
      $display("emitter: PASS (%0d nodes checked)", nodes_total);
    end else begin
      $error("emitter: FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
