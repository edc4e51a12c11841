// Ingest and key unit test
`timescale 1ps / 1ps
module key_tb;
  import bvhb_pkg::*;

  logic                            clk = 1'b0;
  logic                            reset = 1'b1;
  logic                            accept_chunk;
  logic                            ing_valid = 1'b0;
  logic                            ing_ready;
  logic                            ing_last = 1'b0;
  logic                            ing_single = 1'b0;
  logic [2*BOX_BITS-1:0]           ing_box = '0;
  logic                            chunk_start;
  logic                            chunk_close;
  logic [COUNT_BITS-1:0]           primitive_count;
  logic                            error_too_many;
  logic                            error_single;
  logic                            key_valid;
  logic [1:0][KEY_BITS-1:0]        key_data;
  logic                            key_single;
  logic                            key_last;
  logic                            box_write_valid;
  logic [INDEX_BITS-1:0]           box_write_index;
  logic [1:0][STORED_BOX_BITS-1:0] box_write_data;
  logic [1:0]                      box_write_mask;

  bvhb_key dut (
    .clk(clk),
    .reset(reset),
    .accept_chunk(accept_chunk),
    .ing_valid(ing_valid),
    .ing_ready(ing_ready),
    .ing_last(ing_last),
    .ing_single(ing_single),
    .ing_box(ing_box),
    .chunk_start(chunk_start),
    .chunk_close(chunk_close),
    .primitive_count(primitive_count),
    .error_too_many(error_too_many),
    .error_single(error_single),
    .key_valid(key_valid),
    .key_data(key_data),
    .key_single(key_single),
    .key_last(key_last),
    .box_write_valid(box_write_valid),
    .box_write_index(box_write_index),
    .box_write_data(box_write_data),
    .box_write_mask(box_write_mask)
  );

  always #500 clk = ~clk;

  // Model the control's accept_chunk
  logic enable = 1'b1;
  logic busy = 1'b0;
  int   busy_countdown = 0;
  int   process_cycles = 20;

  always @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      busy_countdown <= 0;
    end else begin
      if (chunk_start) begin
        busy <= 1'b1;
      end
      if (chunk_close) begin
        busy_countdown <= process_cycles;
      end else if (busy_countdown > 1) begin
        busy_countdown <= busy_countdown - 1;
      end else if (busy_countdown == 1) begin
        busy_countdown <= 0;
        busy <= 1'b0;
      end
    end
  end

  assign accept_chunk = ~reset & ~busy & enable;

  // Hold expected outputs by cycle
  typedef struct {
    logic                            key_valid;
    logic [1:0][KEY_BITS-1:0]        key_data;
    logic                            key_single;
    logic                            key_last;
    logic                            box_write_valid;
    logic [INDEX_BITS-1:0]           box_write_index;
    logic [1:0][STORED_BOX_BITS-1:0] box_write_data;
    logic [1:0]                      box_write_mask;
    logic                            chunk_start;
    logic                            chunk_close;
    logic [COUNT_BITS-1:0]           primitive_count;
    logic                            error_too_many;
    logic                            error_single;
  } expected_t;

  expected_t expected [int];
  int cycle = 0;
  int errors = 0;
  int keys_checked = 0;
  int closes_checked = 0;
  int too_many_seen = 0;
  int single_seen = 0;

  always @(posedge clk) begin
    too_many_seen += (error_too_many === 1'b1);
    single_seen += (error_single === 1'b1);
  end

  // Model the chunk rules
  typedef enum {MODEL_IDLE, MODEL_OPEN, MODEL_DROP, MODEL_CLOSED} model_state_t;
  model_state_t model_state = MODEL_IDLE;
  int model_count = 0;
  logic accept_fell = 1'b0;

  function automatic logic [KEY_BITS-1:0] reference_key(input logic [BOX_BITS-1:0] box, input int index);
    logic [15:0] centroid [3];
    logic [MORTON_BITS-1:0] code;
    for (int axis = 0; axis < 3; axis++) begin
      centroid[axis] = 16'((17'(box[16*axis +: 16]) + 17'(box[48 + 16*axis +: 16])) >> 1);
    end
    for (int i = 0; i < 7; i++) begin
      code[3*i] = centroid[0][9+i];
      code[3*i+1] = centroid[1][9+i];
      code[3*i+2] = centroid[2][9+i];
    end
    return {code, INDEX_BITS'(index)};
  endfunction

  function automatic logic [STORED_BOX_BITS-1:0] reference_stored_box(input logic [BOX_BITS-1:0] box);
    logic [STORED_BOX_BITS-1:0] stored;
    for (int field = 0; field < 6; field++) begin
      stored[8*field +: 8] = box[16*field + 8 +: 8];
    end
    return stored;
  endfunction

  function automatic logic [BOX_BITS-1:0] random_box(input int style);
    logic [BOX_BITS-1:0] box;
    for (int axis = 0; axis < 3; axis++) begin
      logic [15:0] low;
      logic [15:0] high;
      case (style)
        0: begin
          low = 16'h0000;
          high = 16'h0000;
        end
        1: begin
          low = 16'hffff;
          high = 16'hffff;
        end
        2: begin
          low = 16'h0000;
          high = 16'hffff;
        end
        default: begin
          low = 16'($urandom());
          high = 16'($urandom());
          if (high < low) begin
            {low, high} = {high, low};
          end
        end
      endcase
      box[16*axis +: 16] = low;
      box[48 + 16*axis +: 16] = high;
    end
    return box;
  endfunction

  function automatic expected_t quiet();
    expected_t value;
    value.key_valid = 1'b0;
    value.box_write_valid = 1'b0;
    value.chunk_start = 1'b0;
    value.chunk_close = 1'b0;
    value.error_too_many = 1'b0;
    value.error_single = 1'b0;
    return value;
  endfunction

  function automatic void schedule(input int at);
    if (!expected.exists(at)) begin
      expected[at] = quiet();
    end
  endfunction

  // Compare the outputs of this cycle
  task automatic check_outputs();
    expected_t want;
    if (cycle == 0) begin
      // Outputs are unknown until the first edge in reset
      return;
    end
    schedule(cycle);
    want = expected[cycle];
    if (key_valid !== want.key_valid || box_write_valid !== want.box_write_valid ||
        chunk_start !== want.chunk_start || chunk_close !== want.chunk_close ||
        error_too_many !== want.error_too_many || error_single !== want.error_single) begin
      $display("ERROR cycle %0d: valids key %b box %b start %b close %b errors %b%b, expected %b %b %b %b %b%b",
               cycle, key_valid, box_write_valid, chunk_start, chunk_close, error_single, error_too_many,
               want.key_valid, want.box_write_valid, want.chunk_start, want.chunk_close,
               want.error_single, want.error_too_many);
      errors++;
      return;
    end
    if (want.key_valid) begin
      if (key_data[0] !== want.key_data[0] || key_single !== want.key_single || key_last !== want.key_last ||
          (!want.key_single && key_data[1] !== want.key_data[1])) begin
        $display("ERROR cycle %0d: keys %h %h single %b last %b, expected %h %h %b %b", cycle,
                 key_data[0], key_data[1], key_single, key_last,
                 want.key_data[0], want.key_data[1], want.key_single, want.key_last);
        errors++;
      end else begin
        keys_checked += want.key_single ? 1 : 2;
      end
    end
    if (want.box_write_valid) begin
      if (box_write_index !== want.box_write_index || box_write_mask !== want.box_write_mask ||
          box_write_data[0] !== want.box_write_data[0] ||
          (want.box_write_mask[1] && box_write_data[1] !== want.box_write_data[1])) begin
        $display("ERROR cycle %0d: box write %0d %b %h %h, expected %0d %b %h %h", cycle,
                 box_write_index, box_write_mask, box_write_data[0], box_write_data[1],
                 want.box_write_index, want.box_write_mask, want.box_write_data[0], want.box_write_data[1]);
        errors++;
      end
    end
    if (want.chunk_close) begin
      if (primitive_count !== want.primitive_count) begin
        $display("ERROR cycle %0d: primitive_count %0d, expected %0d", cycle, primitive_count, want.primitive_count);
        errors++;
      end else begin
        closes_checked++;
      end
    end
  endtask

  // Check ing_ready against the chunk rules and take the beat
  task automatic check_ready_and_accept();
    logic want_ready;
    logic accepted;
    logic closes;
    case (model_state)
      MODEL_OPEN,
      MODEL_DROP: want_ready = 1'b1;
      MODEL_CLOSED: want_ready = 1'b0;
      default: want_ready = accept_chunk;
    endcase
    if (reset) begin
      want_ready = 1'b0;
    end
    if (ing_ready !== want_ready) begin
      $display("ERROR cycle %0d: ing_ready %b, expected %b (state %s)", cycle, ing_ready, want_ready, model_state.name());
      errors++;
    end
    accepted = ing_valid & ing_ready;
    if (reset) begin
      model_state = MODEL_IDLE;
      model_count = 0;
      accept_fell = 1'b0;
      expected.delete(cycle + 1);
      expected.delete(cycle + 2);
      return;
    end
    if (!accept_chunk) begin
      accept_fell = 1'b1;
    end
    if (model_state == MODEL_CLOSED && accept_fell) begin
      model_state = MODEL_IDLE;
      want_ready = accept_chunk;
    end
    if (!accepted) begin
      return;
    end
    if (model_state == MODEL_DROP) begin
      if (ing_last) begin
        model_state = accept_fell ? MODEL_IDLE : MODEL_CLOSED;
      end
      return;
    end

    // Keep the beat
    schedule(cycle + 1);
    schedule(cycle + 2);
    if (model_state == MODEL_IDLE) begin
      model_count = 0;
      expected[cycle + 1].chunk_start = 1'b1;
    end
    closes = ing_last || ing_single || model_count + 2 == CHUNK_PRIMITIVES;
    expected[cycle + 1].box_write_valid = 1'b1;
    expected[cycle + 1].box_write_index = INDEX_BITS'(model_count);
    expected[cycle + 1].box_write_mask = {~ing_single, 1'b1};
    expected[cycle + 2].key_valid = 1'b1;
    expected[cycle + 2].key_single = ing_single;
    expected[cycle + 2].key_last = closes;
    for (int half = 0; half < 2; half++) begin
      expected[cycle + 1].box_write_data[half] = reference_stored_box(ing_box[BOX_BITS*half +: BOX_BITS]);
      expected[cycle + 2].key_data[half] = reference_key(ing_box[BOX_BITS*half +: BOX_BITS], model_count + half);
    end
    model_count += ing_single ? 1 : 2;
    model_state = MODEL_OPEN;
    if (closes) begin
      expected[cycle + 1].chunk_close = 1'b1;
      expected[cycle + 1].primitive_count = COUNT_BITS'(model_count);
      expected[cycle + 1].error_single = ing_single && !ing_last;
      expected[cycle + 1].error_too_many = !ing_single && !ing_last;
      model_state = ing_last ? MODEL_CLOSED : MODEL_DROP;
      accept_fell = 1'b0;
    end
  endtask

  // Run one cycle: sample before the edge, then drive after it
  task automatic tick();
    #400;
    check_outputs();
    check_ready_and_accept();
    @(posedge clk);
    #100;
    cycle++;
  endtask

  // Send one beat and wait until it is taken
  task automatic send_beat(input logic last, input logic single, input int style, input int gap_percent);
    while ($urandom_range(0, 99) < gap_percent) begin
      ing_valid = 1'b0;
      ing_box = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
      tick();
    end
    ing_valid = 1'b1;
    ing_last = last;
    ing_single = single;
    ing_box = {random_box(style), random_box(style)};
    if (single) begin
      ing_box[2*BOX_BITS-1:BOX_BITS] = {$urandom(), $urandom(), $urandom()};
    end
    for (int wait_cycles = 0; ; wait_cycles++) begin
      logic taken;
      if (wait_cycles == 1000) begin
        $error("key: FAIL, beat not taken after %0d cycles (%0d errors)", wait_cycles, errors);
        $finish;
      end
      taken = ing_ready;
      tick();
      if (taken) begin
        break;
      end
    end
    ing_valid = 1'b0;
    ing_last = 1'bx;
    ing_single = 1'bx;
  endtask

  // Send a chunk of primitives, with ing_last on the final beat unless told otherwise
  task automatic send_chunk(input int primitives, input logic with_last, input int gap_percent);
    int beats;
    beats = (primitives + 1) / 2;
    for (int beat = 0; beat < beats; beat++) begin
      logic final_beat;
      final_beat = beat == beats - 1;
      send_beat(final_beat && with_last, final_beat && primitives % 2 == 1, beat < 3 ? beat % 3 : 3, gap_percent);
    end
  endtask

  task automatic idle(input int cycles);
    ing_valid = 1'b0;
    for (int i = 0; i < cycles; i++) begin
      tick();
    end
  endtask

  int small_sizes [9] = '{1, 2, 3, 4, 7, 8, 9, 16, 17};

  initial begin
    // Hold the reset
    $display("key: reset");
    #100;
    repeat (5) tick();
    reset = 1'b0;
    idle(3);

    // Send small chunks and corner boxes
    foreach (small_sizes[i]) begin
      $display("key: chunk of %0d", small_sizes[i]);
      send_chunk(small_sizes[i], 1'b1, 30);
      idle($urandom_range(0, 30));
    end

    // Send a full chunk closed by ing_last
    $display("key: chunk of 1024 with ing_last");
    send_chunk(1024, 1'b1, 0);
    idle(30);

    // Send a full chunk with gaps
    $display("key: chunk of 1024 with gaps");
    send_chunk(1024, 1'b1, 20);
    idle(30);

    // Send 1,030 primitives
    $display("key: chunk of 1030 primitives");
    send_chunk(1030, 1'b1, 0);
    idle(30);

    // Drop beats beyond the processing time
    $display("key: chunk of 1100 primitives with short processing");
    process_cycles = 3;
    send_chunk(1100, 1'b1, 10);
    idle(10);
    process_cycles = 20;

    // Misuse ing_single in mid-chunk
    $display("key: ing_single without ing_last");
    send_chunk(5, 1'b0, 0);
    send_chunk(6, 1'b1, 0);
    idle(30);

    // Misuse ing_single on the first beat
    $display("key: ing_single without ing_last on the first beat");
    send_beat(1'b0, 1'b1, 3, 0);
    send_beat(1'b1, 1'b0, 3, 0);
    idle(30);

    // Reset in mid-chunk
    $display("key: reset in mid-chunk");
    for (int beat = 0; beat < 40; beat++) begin
      send_beat(1'b0, 1'b0, 3, 10);
    end
    ing_valid = 1'b1;
    ing_box = {random_box(3), random_box(3)};
    ing_last = 1'b0;
    ing_single = 1'b0;
    reset = 1'b1;
    repeat (5) tick();
    reset = 1'b0;
    idle(2);
    $display("key: chunk of 11 after the reset");
    send_chunk(11, 1'b1, 0);
    idle(30);

    // Offer beats to a disabled block
    $display("key: disabled block");
    enable = 1'b0;
    ing_valid = 1'b1;
    ing_last = 1'b1;
    ing_single = 1'b0;
    repeat (10) tick();
    ing_valid = 1'b0;
    enable = 1'b1;
    send_chunk(64, 1'b1, 50);
    idle(30);

    // Expect two chunks over the limit and two misused ing_single beats
    if (too_many_seen != 2 || single_seen != 2) begin
      $display("ERROR error pulses: too many %0d, single %0d, expected 2 and 2", too_many_seen, single_seen);
      errors++;
    end

    if (errors == 0 && keys_checked > 0) begin
      $display("key: PASS (%0d keys, %0d chunk closes checked)", keys_checked, closes_checked);
    end else begin
      $error("key: FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
