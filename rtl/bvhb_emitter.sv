// Split emitter
module bvhb_emitter
  import bvhb_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 reset,
  input  logic                                 start,
  input  logic [COUNT_BITS-1:0]                chunk_size,

  output logic                                 key_read_enable,
  output logic [BUFFER_ADDRESS_BITS-1:0]       key_read_address,
  input  logic                                 key_read_valid,
  input  logic [RUN_RECORDS-1:0][KEY_BITS-1:0] key_read_data,

  output logic                                 box_read_valid,
  output logic [INDEX_BITS-1:0]                box_read_index,
  input  logic                                 box_read_data_valid,
  input  logic [STORED_BOX_BITS-1:0]           box_read_data,

  output logic                                 node_valid,
  output logic                                 node_last,
  output logic [95:0]                          node_data,
  output logic                                 done
);

  // A chunk of one primitive has no node, so it reads nothing
  logic single;
  logic tree_start;
  logic single_start;

  assign single = chunk_size < COUNT_BITS'(2);
  assign tree_start = start && !single;
  assign single_start = start && single;

  // Queue between prefetch and stack
  logic                       consume;
  logic [INDEX_BITS-1:0]      head_index;
  logic [STORED_BOX_BITS-1:0] head_box;
  logic [4:0]                 head_level;
  logic                       first_box_next;

  bvhb_emitter_fetch u_fetch (
    .clk(clk),
    .reset(reset),
    .start(tree_start),
    .chunk_size(chunk_size),
    .key_read_enable(key_read_enable),
    .key_read_address(key_read_address),
    .key_read_valid(key_read_valid),
    .key_read_data(key_read_data),
    .box_read_valid(box_read_valid),
    .box_read_index(box_read_index),
    .box_read_data_valid(box_read_data_valid),
    .box_read_data(box_read_data),
    .consume(consume),
    .head_index(head_index),
    .head_box(head_box),
    .head_level(head_level),
    .first_box_next(first_box_next)
  );

  bvhb_emitter_stack u_stack (
    .clk(clk),
    .reset(reset),
    .start(tree_start),
    .skip(single_start),
    .first_box_next(first_box_next),
    .consume(consume),
    .head_index(head_index),
    .head_box(head_box),
    .head_level(head_level),
    .node_valid(node_valid),
    .node_last(node_last),
    .node_data(node_data),
    .done(done)
  );

endmodule
