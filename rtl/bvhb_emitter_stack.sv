// Emitter split stack and node output
module bvhb_emitter_stack
  import bvhb_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       start,
  input  logic                       skip,
  input  logic                       first_box_next,

  output logic                       consume,
  input  logic [INDEX_BITS-1:0]      head_index,
  input  logic [STORED_BOX_BITS-1:0] head_box,
  input  logic [4:0]                 head_level,

  output logic                       node_valid,
  output logic                       node_last,
  output logic [95:0]                node_data,
  output logic                       done
);

  localparam int STACK_DEPTH = 31;
  localparam int LEVEL_BITS = 5;
  localparam int CHILD_BITS = INDEX_BITS + 1;
  localparam int FIELD_BITS = 8;

  // Empty entries carry level 31, which no real split reaches, so they are
  // never popped and the stack needs no valid bits.
  localparam logic [LEVEL_BITS-1:0] LEVEL_EMPTY = 5'd31;

  // Union of two stored boxes, minimum fields first
  function automatic logic [STORED_BOX_BITS-1:0] box_union(
    input logic [STORED_BOX_BITS-1:0] left,
    input logic [STORED_BOX_BITS-1:0] right
  );
    logic [FIELD_BITS-1:0] left_field;
    logic [FIELD_BITS-1:0] right_field;
    for (int field = 0; field < 6; field++) begin
      left_field = left[field * FIELD_BITS +: FIELD_BITS];
      right_field = right[field * FIELD_BITS +: FIELD_BITS];
      if (field < 3) begin
        box_union[field * FIELD_BITS +: FIELD_BITS] = (right_field < left_field) ? right_field : left_field;
      end else begin
        box_union[field * FIELD_BITS +: FIELD_BITS] = (right_field > left_field) ? right_field : left_field;
      end
    end
  endfunction

  // Stack entries, top in entry 0
  logic [LEVEL_BITS-1:0]      stack_level [STACK_DEPTH];
  logic [INDEX_BITS-1:0]      stack_position [STACK_DEPTH];
  logic [CHILD_BITS-1:0]      stack_child [STACK_DEPTH];
  logic [STORED_BOX_BITS-1:0] stack_box [STACK_DEPTH];
  logic [COUNT_BITS-1:0]      stack_count [STACK_DEPTH];

  // Current subtree
  logic [CHILD_BITS-1:0]      current_child;
  logic [STORED_BOX_BITS-1:0] current_box;
  logic [COUNT_BITS-1:0]      current_count;
  logic [LEVEL_BITS-1:0]      current_level;
  logic [INDEX_BITS-1:0]      node_number;

  // Operation of this cycle
  logic                       waiting;
  logic                       running;
  logic                       push;
  logic                       pop;
  logic                       root;
  logic                       waiting_next;
  logic                       running_next;
  logic                       push_next;
  logic [STORED_BOX_BITS-1:0] merged_box;
  logic [COUNT_BITS-1:0]      merged_count;

  // The root is the pop that empties the stack after the last leaf
  assign consume = push;
  assign pop = running && !push;
  assign root = pop && stack_level[1] == LEVEL_EMPTY && current_level == LEVEL_EMPTY;
  assign merged_box = box_union(stack_box[0], current_box);
  assign merged_count = stack_count[0] + current_count;

  // Decide the next operation a cycle ahead
  always_comb begin
    waiting_next = waiting;
    running_next = running;
    push_next = push;
    if (start) begin
      waiting_next = 1'b1;
      running_next = 1'b0;
      push_next = 1'b0;
    end else if (waiting && first_box_next) begin
      waiting_next = 1'b0;
      running_next = 1'b1;
      push_next = 1'b1;
    end else if (root) begin
      running_next = 1'b0;
      push_next = 1'b0;
    end else if (push) begin
      push_next = !(current_level < head_level);
    end else if (running) begin
      push_next = !(stack_level[1] < current_level);
    end
  end

  // The decision selects about 2,700 stack and subtree bits, so it is held
  // in one copy per stack entry, one for the subtree and one for the node
  // register, and synthesis must keep the copies apart.
  logic [STACK_DEPTH-1:0] push_entry;
  logic                   push_current;
  logic                   pop_output;

  always_ff @(posedge clk) begin
    if (reset) begin
      waiting <= 1'b0;
      running <= 1'b0;
      push <= 1'b0;
      push_entry <= '0;
      push_current <= 1'b0;
      pop_output <= 1'b0;
    end else begin
      waiting <= waiting_next;
      running <= running_next;
      push <= push_next;
      push_entry <= {STACK_DEPTH{push_next}};
      push_current <= push_next;
      pop_output <= running_next && !push_next;
    end
  end

  // Shift the stack down on a push and up otherwise
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int entry = 0; entry < STACK_DEPTH; entry++) begin
        stack_level[entry] <= LEVEL_EMPTY;
      end
    end else begin
      stack_level[0] <= push_entry[0] ? current_level : stack_level[1];
      for (int entry = 1; entry < STACK_DEPTH - 1; entry++) begin
        stack_level[entry] <= push_entry[entry] ? stack_level[entry - 1] : stack_level[entry + 1];
      end
      stack_level[STACK_DEPTH - 1] <= push_entry[STACK_DEPTH - 1] ? stack_level[STACK_DEPTH - 2] : LEVEL_EMPTY;
    end
  end

  always_ff @(posedge clk) begin
    if (push_entry[0]) begin
      stack_position[0] <= node_number;
      stack_child[0] <= current_child;
      stack_box[0] <= current_box;
      stack_count[0] <= current_count;
    end else begin
      stack_position[0] <= stack_position[1];
      stack_child[0] <= stack_child[1];
      stack_box[0] <= stack_box[1];
      stack_count[0] <= stack_count[1];
    end
    for (int entry = 1; entry < STACK_DEPTH - 1; entry++) begin
      if (push_entry[entry]) begin
        stack_position[entry] <= stack_position[entry - 1];
        stack_child[entry] <= stack_child[entry - 1];
        stack_box[entry] <= stack_box[entry - 1];
        stack_count[entry] <= stack_count[entry - 1];
      end else begin
        stack_position[entry] <= stack_position[entry + 1];
        stack_child[entry] <= stack_child[entry + 1];
        stack_box[entry] <= stack_box[entry + 1];
        stack_count[entry] <= stack_count[entry + 1];
      end
    end
    if (push_entry[STACK_DEPTH - 1]) begin
      stack_position[STACK_DEPTH - 1] <= stack_position[STACK_DEPTH - 2];
      stack_child[STACK_DEPTH - 1] <= stack_child[STACK_DEPTH - 2];
      stack_box[STACK_DEPTH - 1] <= stack_box[STACK_DEPTH - 2];
      stack_count[STACK_DEPTH - 1] <= stack_count[STACK_DEPTH - 2];
    end
  end

  // Load the next leaf on a push, the popped node otherwise
  always_ff @(posedge clk) begin
    if (push_current) begin
      current_child <= {head_index, 1'b1};
      current_box <= head_box;
      current_count <= COUNT_BITS'(1);
    end else begin
      current_child <= {stack_position[0], 1'b0};
      current_box <= merged_box;
      current_count <= merged_count;
    end
  end

  // Start with an empty subtree level, so the first push loads leaf 0 and
  // pushes an empty entry, and node numbers wrap from 1023 to 0 there.
  always_ff @(posedge clk) begin
    if (start) begin
      current_level <= LEVEL_EMPTY;
      node_number <= '1;
    end else if (push) begin
      current_level <= head_level;
      node_number <= node_number + INDEX_BITS'(1);
    end
  end

  // Node output
  always_ff @(posedge clk) begin
    if (reset) begin
      node_valid <= 1'b0;
      node_last <= 1'b0;
      done <= 1'b0;
    end else begin
      node_valid <= pop;
      node_last <= root;
      done <= root || skip;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      node_data <= '0;
    end else if (pop_output) begin
      node_data <= {merged_count, stack_level[0], merged_box, current_child, stack_child[0], stack_position[0]};
    end
  end

endmodule
