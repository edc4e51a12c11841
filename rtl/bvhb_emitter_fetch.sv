// Emitter key and box prefetch
module bvhb_emitter_fetch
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

  input  logic                                 consume,
  output logic [INDEX_BITS-1:0]                head_index,
  output logic [STORED_BOX_BITS-1:0]           head_box,
  output logic [4:0]                           head_level
);

  // The element queue must cover the loop from a consume, through a new
  // credit, the box read and its return, to the next consume (six cycles).
  localparam int QUEUE_DEPTH = 8;
  localparam int POINTER_BITS = $clog2(QUEUE_DEPTH);
  localparam int WORD_BITS = BUFFER_ADDRESS_BITS + 1;
  localparam int LEVEL_BITS = 5;

  // The last key has no right neighbour, so its level is set above every real one
  localparam logic [LEVEL_BITS-1:0] LEVEL_END = 5'd31;

  // Highest differing bit of two keys
  // The lowest bit of each half only tells zero from one, which unique keys
  // never need, so the tree leaves it unread.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [LEVEL_BITS-1:0] highest_bit(input logic [KEY_BITS-1:0] value);
    logic [31:0] value32;
    logic [15:0] value16;
    logic [7:0]  value8;
    logic [3:0]  value4;
    value32 = {1'b0, value};
    highest_bit[4] = |value32[31:16];
    value16 = highest_bit[4] ? value32[31:16] : value32[15:0];
    highest_bit[3] = |value16[15:8];
    value8 = highest_bit[3] ? value16[15:8] : value16[7:0];
    highest_bit[2] = |value8[7:4];
    value4 = highest_bit[2] ? value8[7:4] : value8[3:0];
    highest_bit[1] = |value4[3:2];
    highest_bit[0] = highest_bit[1] ? value4[3] : value4[1];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // Key word registers
  logic [RUN_RECORDS-1:0][KEY_BITS-1:0] current_word;
  logic [RUN_RECORDS-1:0][KEY_BITS-1:0] next_word;
  logic                                 current_valid;
  logic                                 next_valid;
  logic [2:0]                           position;
  logic [WORD_BITS-1:0]                 words_left;
  logic [1:0]                           word_slots;
  logic [COUNT_BITS-1:0]                keys_left;

  // Element queue
  logic [INDEX_BITS-1:0]      queue_index [QUEUE_DEPTH];
  logic [LEVEL_BITS-1:0]      queue_level [QUEUE_DEPTH];
  logic [STORED_BOX_BITS-1:0] queue_box [QUEUE_DEPTH];
  logic [POINTER_BITS-1:0]    tag_pointer;
  logic [POINTER_BITS-1:0]    box_pointer;
  logic [POINTER_BITS-1:0]    read_pointer;
  logic [POINTER_BITS:0]      credit;

  // Pair of adjacent keys
  logic                  last_key;
  logic [KEY_BITS-1:0]   first_key;
  logic [KEY_BITS-1:0]   second_key;
  logic [LEVEL_BITS-1:0] pair_level;
  logic                  emit;
  logic                  vacate;
  logic                  issue;

  assign last_key = keys_left == COUNT_BITS'(1);
  assign first_key = current_word[position];
  assign second_key = (position == 3'd7) ? next_word[0] : current_word[position + 3'd1];
  assign pair_level = last_key ? LEVEL_END : highest_bit(first_key ^ second_key);

  // Emit one element a cycle while the queue has room
  assign emit = current_valid
              && credit != (POINTER_BITS + 1)'(QUEUE_DEPTH)
              && (position != 3'd7 || next_valid || last_key);
  assign vacate = emit && (position == 3'd7 || last_key);

  // Keep at most two words held or in flight
  assign issue = words_left != '0 && word_slots != 2'd2;

  // Key word reads
  always_ff @(posedge clk) begin
    if (reset) begin
      key_read_enable <= 1'b0;
      words_left <= '0;
      word_slots <= '0;
    end else if (start) begin
      key_read_enable <= 1'b1;
      words_left <= WORD_BITS'((chunk_size + COUNT_BITS'(RUN_RECORDS - 1)) >> 3) - WORD_BITS'(1);
      word_slots <= 2'd1;
    end else begin
      key_read_enable <= issue;
      words_left <= words_left - WORD_BITS'(issue);
      word_slots <= word_slots + 2'(issue) - 2'(vacate);
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      key_read_address <= '0;
    end else if (issue) begin
      key_read_address <= key_read_address + BUFFER_ADDRESS_BITS'(1);
    end
  end

  // Word slots
  always_ff @(posedge clk) begin
    if (reset || start) begin
      current_valid <= 1'b0;
      next_valid <= 1'b0;
    end else if (vacate) begin
      current_valid <= next_valid || key_read_valid;
      next_valid <= next_valid && key_read_valid;
    end else if (key_read_valid) begin
      current_valid <= 1'b1;
      next_valid <= current_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (vacate && next_valid) begin
      current_word <= next_word;
    end else if (key_read_valid && (vacate || !current_valid)) begin
      current_word <= key_read_data;
    end
  end

  always_ff @(posedge clk) begin
    if (key_read_valid && current_valid && (next_valid || !vacate)) begin
      next_word <= key_read_data;
    end
  end

  // Key position
  always_ff @(posedge clk) begin
    if (reset) begin
      position <= '0;
      keys_left <= '0;
    end else if (start) begin
      position <= '0;
      keys_left <= chunk_size;
    end else if (emit) begin
      position <= last_key ? 3'd0 : position + 3'd1;
      keys_left <= keys_left - COUNT_BITS'(1);
    end
  end

  // Box reads
  always_ff @(posedge clk) begin
    if (reset) begin
      box_read_valid <= 1'b0;
    end else begin
      box_read_valid <= emit;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      box_read_index <= first_key[INDEX_BITS-1:0];
    end
  end

  // Queue pointers and credit
  always_ff @(posedge clk) begin
    if (reset || start) begin
      tag_pointer <= '0;
      box_pointer <= '0;
      read_pointer <= '0;
      credit <= '0;
    end else begin
      tag_pointer <= tag_pointer + POINTER_BITS'(emit);
      box_pointer <= box_pointer + POINTER_BITS'(box_read_data_valid);
      read_pointer <= read_pointer + POINTER_BITS'(consume);
      credit <= credit + (POINTER_BITS + 1)'(emit) - (POINTER_BITS + 1)'(consume);
    end
  end

  // Write the index and level now, the box on its return
  always_ff @(posedge clk) begin
    if (emit) begin
      queue_index[tag_pointer] <= first_key[INDEX_BITS-1:0];
      queue_level[tag_pointer] <= pair_level;
    end
  end

  always_ff @(posedge clk) begin
    if (box_read_data_valid) begin
      queue_box[box_pointer] <= box_read_data;
    end
  end

  // Queue head
  assign head_index = queue_index[read_pointer];
  assign head_level = queue_level[read_pointer];
  assign head_box = queue_box[read_pointer];

endmodule
