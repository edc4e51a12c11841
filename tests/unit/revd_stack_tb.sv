// Gated emitter stack unit test
`timescale 1ps / 1ps
module revd_stack_tb;
  import bvhb_pkg::*;

  // One entry for each split level of the key, 31 in the block and 30 in bvhb_512
  localparam int STACK_DEPTH = KEY_BITS;
  localparam int LEVEL_BITS = 5;
  localparam logic [LEVEL_BITS-1:0] LEVEL_EMPTY = 5'd31;
  localparam int CHUNKS = 400;

  // Level sequences
  localparam int WALK_KEYS = 0;
  localparam int WALK_DEEP = 1;
  localparam int WALK_FULL = 2;
  localparam int WALK_BALANCED = 3;

  logic                       clk = 1'b0;
  logic                       reset = 1'b1;
  logic                       scan_en = 1'b0;
  logic                       start = 1'b0;
  logic                       skip = 1'b0;
  logic                       first_box_next = 1'b0;
  logic [INDEX_BITS-1:0]      head_index;
  logic [STORED_BOX_BITS-1:0] head_box;
  logic [LEVEL_BITS-1:0]      head_level;

  logic                       gated_consume;
  logic                       gated_node_valid;
  logic                       gated_node_last;
  logic [95:0]                gated_node_data;
  logic                       gated_done;
  logic                       ungated_consume;
  logic                       ungated_node_valid;
  logic                       ungated_node_last;
  logic [95:0]                ungated_node_data;
  logic                       ungated_done;

  bvhb_emitter_stack gated (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .start(start),
    .skip(skip),
    .first_box_next(first_box_next),
    .consume(gated_consume),
    .head_index(head_index),
    .head_box(head_box),
    .head_level(head_level),
    .node_valid(gated_node_valid),
    .node_last(gated_node_last),
    .node_data(gated_node_data),
    .done(gated_done)
  );

  bvhb_emitter_stack_ungated ungated (
    .clk(clk),
    .reset(reset),
`ifdef BVHB_512
    .scan_en(scan_en),
`endif
    .start(start),
    .skip(skip),
    .first_box_next(first_box_next),
    .consume(ungated_consume),
    .head_index(head_index),
    .head_box(head_box),
    .head_level(head_level),
    .node_valid(ungated_node_valid),
    .node_last(ungated_node_last),
    .node_data(ungated_node_data),
    .done(ungated_done)
  );

  always #500 clk = ~clk;

  // Elements of the chunk in sorted order, as the prefetch presents them
  logic [INDEX_BITS-1:0]      element_index [CHUNK_PRIMITIVES];
  logic [STORED_BOX_BITS-1:0] element_box [CHUNK_PRIMITIVES];
  logic [LEVEL_BITS-1:0]      element_level [CHUNK_PRIMITIVES];
  int                         element_count = 0;
  int                         head_pointer = 0;

  // Present the element at the head and take it on each consume of the ungated stack
  // Past the last element the head shows data that no push may take.
  always_comb begin
    if (head_pointer < element_count) begin
      head_index = element_index[head_pointer];
      head_box = element_box[head_pointer];
      head_level = element_level[head_pointer];
    end else begin
      head_index = INDEX_BITS'(10'h3a5);
      head_box = 48'hdead_beef_cafe;
      head_level = 5'(head_pointer);
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      head_pointer <= 0;
    end else if (start) begin
      head_pointer <= 0;
    end else if (ungated_consume) begin
      head_pointer <= head_pointer + 1;
    end
  end

  // Highest differing bit of two keys
  function automatic int split_level(input logic [KEY_BITS-1:0] left, input logic [KEY_BITS-1:0] right);
    for (int bit_index = KEY_BITS - 1; bit_index >= 0; bit_index--) begin
      if (left[bit_index] != right[bit_index]) begin
        return bit_index;
      end
    end
    return LEVEL_EMPTY;
  endfunction

  // Split levels of sorted unique random keys, with the top bit clear where the top level is kept free
  function automatic void key_levels(input int n, input logic below_top, ref int levels [$]);
    logic [KEY_BITS-1:0] keys [$];
    while (keys.size() < n) begin
      logic [KEY_BITS-1:0] key;
      key = KEY_BITS'($urandom());
      if (below_top) begin
        key[KEY_BITS-1] = 1'b0;
      end
      if (!(key inside {keys})) begin
        keys.push_back(key);
      end
    end
    keys.sort();
    levels.delete();
    for (int i = 0; i < n - 1; i++) begin
      levels.push_back(split_level(keys[i], keys[i + 1]));
    end
  endfunction

  // Make the elements of a chunk of about n leaves
  // The levels of sorted unique keys are exactly the sequences in which no level repeats while
  // every level between the two is lower. A walk therefore draws each level from those not on
  // the model's stack after the pops that the level causes, and ends the chunk early where a full
  // stack leaves no level to draw.
  function automatic void make_elements(input int n, input int walk);
    int stack_levels [$];
    int prefix [$];
    int choices [$];
    int level;
    logic [INDEX_BITS-1:0] order [CHUNK_PRIMITIVES];

    // Number the leaves in a random order
    for (int i = 0; i < n; i++) begin
      order[i] = INDEX_BITS'(i);
    end
    for (int i = n - 1; i > 0; i--) begin
      int j;
      logic [INDEX_BITS-1:0] swap;
      j = $urandom_range(0, i);
      swap = order[i];
      order[i] = order[j];
      order[j] = swap;
    end

    // Fill the stack at the end of a full walk, after levels of keys below the top level
    if (walk == WALK_KEYS) begin
      key_levels(n, 1'b0, prefix);
    end else if (walk == WALK_FULL) begin
      key_levels(n - STACK_DEPTH, 1'b1, prefix);
      for (int i = 0; i < STACK_DEPTH; i++) begin
        prefix.push_back(STACK_DEPTH - 1 - i);
      end
    end

    element_count = n;
    for (int i = 0; i < element_count; i++) begin
      choices.delete();
      for (int candidate = 0; candidate < STACK_DEPTH; candidate++) begin
        if (!(candidate inside {stack_levels})) begin
          choices.push_back(candidate);
        end
      end
      if (choices.size() == 0) begin
        element_count = i + 1;
      end
      if (i == element_count - 1) begin
        level = LEVEL_EMPTY;
      end else if (walk == WALK_KEYS || walk == WALK_FULL) begin
        level = prefix[i];
      end else if (walk == WALK_BALANCED) begin
        level = $clog2((i + 1) & ~i);
      end else if (stack_levels.size() > 0 && stack_levels.size() < STACK_DEPTH - 1 && stack_levels[$] > 0
                   && $urandom_range(0, 99) < 65) begin
        level = stack_levels[$] - 1;
      end else begin
        level = choices[$urandom_range(0, choices.size() - 1)];
      end
      while (stack_levels.size() > 0 && stack_levels[$] < level) begin
        void'(stack_levels.pop_back());
      end
      if (level != LEVEL_EMPTY) begin
        stack_levels.push_back(level);
      end
      element_index[i] = order[i];
      element_box[i] = {16'($urandom()), 32'($urandom())};
      element_level[i] = LEVEL_BITS'(level);
    end
  endfunction

  // Expected nodes of the chunk
  logic [95:0] expected [$];
  int          model_depth;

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
    top = 0;
    child = {element_index[0], 1'b1};
    box = element_box[0];
    count = 11'd1;
    for (int i = 0; i < n; i++) begin
      level = element_level[i];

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
        child = {element_index[i + 1], 1'b1};
        box = element_box[i + 1];
        count = 11'd1;
      end
    end
  endfunction

  // Compare both stacks on every cycle
  int cycle = 0;
  int errors = 0;
  int port_errors = 0;
  int compared_cycles = 0;
  int deepest = 0;

  function automatic void report(input string message);
    errors++;
    if (errors <= 10) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  always @(negedge clk) begin : compare_stacks
    int depth;
    cycle++;
    if (!reset) begin
      compared_cycles++;
      if ({gated_consume, gated_node_valid, gated_node_last, gated_node_data, gated_done}
          !== {ungated_consume, ungated_node_valid, ungated_node_last, ungated_node_data, ungated_done}) begin
        port_errors++;
        report($sformatf("gated consume %b node %b %b %h done %b, ungated consume %b node %b %b %h done %b",
                         gated_consume, gated_node_valid, gated_node_last, gated_node_data, gated_done,
                         ungated_consume, ungated_node_valid, ungated_node_last, ungated_node_data, ungated_done));
      end
    end

    // Compare the levels, and the fields of every live entry
    // Empty entries of a closed group keep old fields, which are never popped.
    depth = 0;
    for (int entry = 0; entry < STACK_DEPTH; entry++) begin
      if (gated.stack_level[entry] !== ungated.stack_level[entry]) begin
        report($sformatf("stack entry %0d level %0d, ungated %0d", entry, gated.stack_level[entry],
                         ungated.stack_level[entry]));
      end else if (ungated.stack_level[entry] != LEVEL_EMPTY) begin
        depth = entry + 1;
        if ({gated.stack_position[entry], gated.stack_child[entry], gated.stack_box[entry], gated.stack_count[entry]}
            !== {ungated.stack_position[entry], ungated.stack_child[entry], ungated.stack_box[entry],
                 ungated.stack_count[entry]}) begin
          report($sformatf("live stack entry %0d holds other fields than the ungated one", entry));
        end
      end
    end
    if (depth > deepest) begin
      deepest = depth;
    end
  end

  // Check the node stream of the ungated stack against the model
  // Both stacks could agree on a wrong stream if the elements were presented wrongly.
  int  nodes_seen = 0;
  int  nodes_total = 0;
  bit  checking = 1'b0;

  always @(posedge clk) begin
    if (!reset && checking && ungated_node_valid) begin
      if (nodes_seen >= expected.size()) begin
        report($sformatf("unexpected node %h", ungated_node_data));
      end else if (ungated_node_data !== expected[nodes_seen]
                   || ungated_node_last !== (nodes_seen == expected.size() - 1)) begin
        report($sformatf("node %0d is %h last %b, expected %h", nodes_seen, ungated_node_data, ungated_node_last,
                         expected[nodes_seen]));
      end
      nodes_seen++;
    end
  end

  // Check the subtree that the root leaves behind, which is the whole chunk
  // No port shows this count, and only a chunk of CHUNK_PRIMITIVES leaves sets its top bit, so a
  // count register whose top bit is lost is seen here alone, once per full chunk.
  int roots_checked = 0;
  int full_roots_checked = 0;

  always @(negedge clk) begin
    if (!reset && checking && gated_node_last === 1'b1) begin
      roots_checked++;
      if (element_count == CHUNK_PRIMITIVES) begin
        full_roots_checked++;
      end
      if (gated.current_count !== COUNT_BITS'(element_count)) begin
        report($sformatf("current subtree after the root counts %0d leaves, expected %0d", gated.current_count,
                         element_count));
      end
    end
  end

  // Start a chunk of about n leaves, with the first box a few cycles after the start
  task automatic start_chunk(input int n, input int walk);
    make_elements(n, walk);
    build_model(element_count);
    @(negedge clk);
    nodes_seen = 0;
    checking = 1'b1;
    if (element_count < 2) begin
      skip = 1'b1;
      @(negedge clk);
      skip = 1'b0;
      return;
    end
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    repeat ($urandom_range(0, 4)) @(negedge clk);
    first_box_next = 1'b1;
    @(negedge clk);
    first_box_next = 1'b0;
  endtask

  // Wait for done and check the node count
  task automatic finish_chunk(input string name);
    int n;
    int waited;
    n = element_count;
    waited = 0;
    while (ungated_done !== 1'b1 && waited < 2 * n + 20) begin
      @(negedge clk);
      waited++;
    end
    if (ungated_done !== 1'b1) begin
      report($sformatf("%s: no done within %0d cycles for N = %0d", name, waited, n));
    end

    // Let the node checker take the root, which leaves with done
    @(negedge clk);
    if (nodes_seen != n - 1 && n >= 2) begin
      report($sformatf("%s: %0d nodes for N = %0d", name, nodes_seen, n));
    end
    nodes_total += nodes_seen;
    checking = 1'b0;
  endtask

  task automatic run_chunk(input int n, input int walk, input string name);
    start_chunk(n, walk);
    finish_chunk(name);
    if (element_count == 1 || walk == WALK_FULL || element_count % 97 == 0) begin
      $display("revd_stack: %s, N = %0d, depth %0d, %0d cycles compared, %0d errors", name, element_count,
               model_depth, compared_cycles, errors);
    end
  endtask

  // Live depth of the ungated stack
  function automatic int live_depth();
    for (int entry = STACK_DEPTH - 1; entry >= 0; entry--) begin
      if (ungated.stack_level[entry] != LEVEL_EMPTY) begin
        return entry + 1;
      end
    end
    return 0;
  endfunction

  // Abandon a chunk by a reset once the stack is deep
  task automatic reset_in_walk(input int n, input int walk, input int target_depth);
    int waited;
    start_chunk(n, walk);
    waited = 0;
    while (nodes_seen < element_count - 1 && waited < 2 * element_count + 20
           && ungated.stack_level[target_depth - 1] == LEVEL_EMPTY) begin
      @(negedge clk);
      waited++;
    end
    repeat ($urandom_range(0, 3)) @(negedge clk);
    $display("revd_stack: reset in a walk of N = %0d at depth %0d after %0d nodes, %0d cycles compared",
             element_count, live_depth(), nodes_seen, compared_cycles);
    checking = 1'b0;
    reset = 1'b1;
    repeat ($urandom_range(1, 4)) @(negedge clk);
    reset = 1'b0;
    @(negedge clk);
  endtask

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    $display("revd_stack: %0d entries, chunks of up to %0d", STACK_DEPTH, CHUNK_PRIMITIVES);
    repeat (4) @(negedge clk);
    reset = 1'b0;
    repeat (2) @(negedge clk);

    // Edge sizes and the full stack
    run_chunk(1, WALK_KEYS, "single");
    run_chunk(2, WALK_KEYS, "two leaves");
    run_chunk(1, WALK_KEYS, "single");
    run_chunk(33, WALK_FULL, "full stack");
    run_chunk(CHUNK_PRIMITIVES, WALK_FULL, "full stack");
    if (deepest != STACK_DEPTH) begin
      report($sformatf("full stack walks reached depth %0d", deepest));
    end

    // Resets in mid-walk, deep and shallow
    reset_in_walk(CHUNK_PRIMITIVES, WALK_FULL, STACK_DEPTH);
    run_chunk(40, WALK_DEEP, "after reset");
    reset_in_walk(CHUNK_PRIMITIVES * 600 / 1024, WALK_DEEP, 13);
    run_chunk(CHUNK_PRIMITIVES, WALK_DEEP, "after reset");
    reset_in_walk(300, WALK_DEEP, 6);
    run_chunk(1, WALK_KEYS, "after reset");

    // Random chunks back to back
    for (int chunk = 0; chunk < CHUNKS; chunk++) begin
      int n;
      int walk;
      n = ($urandom_range(0, 3) == 0) ? $urandom_range(1, 8) : $urandom_range(2, CHUNK_PRIMITIVES);
      walk = $urandom_range(0, 3);
      if (chunk % 50 == 49) begin
        reset_in_walk(n < 64 ? 64 : n, WALK_DEEP, 1 + $urandom_range(0, 20));
      end else begin
        run_chunk(n, walk, "random");
      end
    end

    // Require a full chunk, whose root alone sets the top bit of the count
    // The message is printed past the limit of ten, so a broken copy with many errors shows it too.
    $display("revd_stack: %0d roots checked, %0d of them of full chunks", roots_checked, full_roots_checked);
    if (full_roots_checked == 0) begin
      errors++;
      $display("ERROR: no chunk of %0d leaves reached its root", CHUNK_PRIMITIVES);
    end

    if (errors == 0 && nodes_total > 0) begin
      $display("revd_stack: PASS (%0d cycles compared, %0d nodes checked, depth %0d reached)", compared_cycles,
               nodes_total, deepest);
    end else begin
      $display("revd_stack: FAIL (%0d errors, %0d cycles with other outputs)", errors, port_errors);
      $error("revd_stack: FAIL");
    end
    $finish;
  end

endmodule
