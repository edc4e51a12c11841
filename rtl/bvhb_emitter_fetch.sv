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
  output logic [4:0]                           head_level,
  output logic                                 first_box_next
);

  // The credit counts box reads not yet consumed. The queue must cover the
  // loop from a consume, through the freed credit, the box read and its
  // return, to the next consume (five cycles).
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

  // Two word slots, filled alternately as words return
  localparam int SLOT_KEYS = 2 * RUN_RECORDS;

  logic [SLOT_KEYS-1:0][KEY_BITS-1:0] slot_keys;
  logic [1:0]                         slot_valid;
  logic                               write_slot;
  logic [SLOT_KEYS-1:0]               key_select;
  logic [WORD_BITS-1:0]               words_left;
  logic [1:0]                         word_slots;
  logic [COUNT_BITS-1:0]              keys_left;
  logic                               last_key;

  // Element queue
  logic [INDEX_BITS-1:0]      queue_index [QUEUE_DEPTH];
  logic [LEVEL_BITS-1:0]      queue_level [QUEUE_DEPTH];
  logic [STORED_BOX_BITS-1:0] queue_box [QUEUE_DEPTH];
  logic [POINTER_BITS-1:0]    tag_pointer;
  logic [POINTER_BITS:0]      box_pointer;
  logic [POINTER_BITS:0]      read_pointer;
  logic [POINTER_BITS:0]      credit;

  // Pair of adjacent keys
  logic                    read_slot;
  logic                    word_end;
  logic [KEY_BITS-1:0]     first_key;
  logic [KEY_BITS-1:0]     second_key;
  logic                    pair_valid;
  logic [INDEX_BITS-1:0]   pair_index;
  logic [KEY_BITS-1:0]     pair_difference;
  logic                    pair_last;
  logic                    first_word;
  logic                    first_box;
  logic [READ_LATENCY-1:0] first_box_pending;
  logic                    emit;
  logic                    box_issue;
  logic                    vacate;
  logic                    issue;

  assign read_slot = |key_select[SLOT_KEYS-1:RUN_RECORDS];
  assign word_end = key_select[RUN_RECORDS-1] || key_select[SLOT_KEYS-1];

  // Select the key and its right neighbour with the one-hot position
  always_comb begin
    first_key = '0;
    second_key = '0;
    for (int slot_key = 0; slot_key < SLOT_KEYS; slot_key++) begin
      first_key = first_key | (slot_keys[slot_key] & {KEY_BITS{key_select[slot_key]}});
      second_key = second_key | (slot_keys[(slot_key + 1) % SLOT_KEYS] & {KEY_BITS{key_select[slot_key]}});
    end
  end

  // Emit one element a cycle while the queue has room
  assign emit = slot_valid[read_slot]
              && credit != (POINTER_BITS + 1)'(QUEUE_DEPTH)
              && (!word_end || slot_valid[!read_slot] || last_key);
  assign vacate = emit && (word_end || last_key);

  // Read each box one key ahead of its pair, the first one straight from the
  // returning word, to save a cycle at the start.
  assign first_box = first_word && key_read_valid;
  assign box_issue = first_box || (emit && !last_key);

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
  // A returning word never lands in the slot being vacated, because at most
  // two words are held or in flight.
  always_ff @(posedge clk) begin
    if (reset || start) begin
      slot_valid <= '0;
      write_slot <= 1'b0;
    end else begin
      for (int slot = 0; slot < 2; slot++) begin
        if (key_read_valid && write_slot == slot[0]) begin
          slot_valid[slot] <= 1'b1;
        end else if (vacate && read_slot == slot[0]) begin
          slot_valid[slot] <= 1'b0;
        end
      end
      write_slot <= write_slot ^ key_read_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      if (key_read_valid && write_slot == slot[0]) begin
        slot_keys[slot * RUN_RECORDS +: RUN_RECORDS] <= key_read_data;
      end
    end
  end

  // Key position and count
  always_ff @(posedge clk) begin
    if (reset) begin
      key_select <= '0;
      keys_left <= '0;
      last_key <= 1'b0;
    end else if (start) begin
      key_select <= SLOT_KEYS'(1);
      keys_left <= chunk_size;
      last_key <= 1'b0;
    end else if (emit) begin
      key_select <= {key_select[SLOT_KEYS-2:0], key_select[SLOT_KEYS-1]};
      keys_left <= keys_left - COUNT_BITS'(1);
      last_key <= keys_left == COUNT_BITS'(2);
    end
  end

  // Box reads
  always_ff @(posedge clk) begin
    if (reset) begin
      first_word <= 1'b0;
      box_read_valid <= 1'b0;
    end else begin
      first_word <= start || (first_word && !key_read_valid);
      box_read_valid <= box_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (first_box) begin
      box_read_index <= key_read_data[0][INDEX_BITS-1:0];
    end else if (emit) begin
      box_read_index <= second_key[INDEX_BITS-1:0];
    end
  end

  // Tell the stack a cycle ahead that the first box returns
  always_ff @(posedge clk) begin
    if (reset) begin
      first_box_pending <= '0;
    end else begin
      first_box_pending <= {first_box_pending[READ_LATENCY-2:0], first_box};
    end
  end

  assign first_box_next = first_box_pending[READ_LATENCY-1];

  // Register the pair
  always_ff @(posedge clk) begin
    if (reset) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= emit;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      pair_index <= first_key[INDEX_BITS-1:0];
      pair_difference <= first_key ^ second_key;
      pair_last <= last_key;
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
      tag_pointer <= tag_pointer + POINTER_BITS'(pair_valid);
      box_pointer <= box_pointer + (POINTER_BITS + 1)'(box_read_data_valid);
      read_pointer <= read_pointer + (POINTER_BITS + 1)'(consume);
      credit <= credit + (POINTER_BITS + 1)'(box_issue) - (POINTER_BITS + 1)'(consume);
    end
  end

  // Write the index and level a cycle after the pair, the box on its return
  always_ff @(posedge clk) begin
    if (pair_valid) begin
      queue_index[tag_pointer] <= pair_index;
      queue_level[tag_pointer] <= pair_last ? LEVEL_END : highest_bit(pair_difference);
    end
  end

  always_ff @(posedge clk) begin
    if (box_read_data_valid) begin
      queue_box[box_pointer[POINTER_BITS-1:0]] <= box_read_data;
    end
  end

  // Take the head box from the memory port while it returns
  assign head_index = queue_index[read_pointer[POINTER_BITS-1:0]];
  assign head_level = queue_level[read_pointer[POINTER_BITS-1:0]];
  assign head_box = (box_pointer == read_pointer) ? box_read_data : queue_box[read_pointer[POINTER_BITS-1:0]];

endmodule
