// Run merge unit
module bvhb_merge
  import bvhb_pkg::*;
#(
  parameter int MERGE_WIDTH = 8
) (
  input  logic                                 clk,
  input  logic                                 reset,
  input  logic                                 start,
  input  logic [COUNT_BITS-1:0]                chunk_size,

  output logic                                 a_read_enable,
  output logic [BUFFER_ADDRESS_BITS-1:0]       a_read_address,
  input  logic                                 a_read_valid,
  input  logic [RUN_RECORDS-1:0][KEY_BITS-1:0] a_read_data,
  output logic                                 a_write_enable,
  output logic [BUFFER_ADDRESS_BITS-1:0]       a_write_address,
  output logic [RUN_RECORDS-1:0][KEY_BITS-1:0] a_write_data,

  output logic                                 b_read_enable,
  output logic [BUFFER_ADDRESS_BITS-1:0]       b_read_address,
  input  logic                                 b_read_valid,
  input  logic [RUN_RECORDS-1:0][KEY_BITS-1:0] b_read_data,
  output logic                                 b_write_enable,
  output logic [BUFFER_ADDRESS_BITS-1:0]       b_write_address,
  output logic [RUN_RECORDS-1:0][KEY_BITS-1:0] b_write_data,

  output logic                                 done,
  output logic [2:0]                           pass
);

  localparam int WIDTH = MERGE_WIDTH;
  localparam int GROUPS_PER_WORD = RUN_RECORDS / WIDTH;
  localparam int PASS_GROUPS = CHUNK_PRIMITIVES / WIDTH;
  localparam int LAST_PASS = 7;

  // Size the queues and the prefill
  // A queue holds the read latency plus the head and next groups, so that a side taken every cycle
  // never runs dry. Selection starts once the prefill reads are issued, because every group taken
  // from then on issues a read of its own and the port has one read a cycle.
  localparam int QUEUE_DEPTH = READ_LATENCY + 2 + GROUPS_PER_WORD - 1;
  localparam int PREFILL_WORDS = QUEUE_DEPTH / GROUPS_PER_WORD;
  localparam int SELECT_START = 2 * PREFILL_WORDS;
  localparam int CYCLE_BITS = $clog2(SELECT_START + PASS_GROUPS + WIDTH + 2);

  // Sequence the seven passes
  logic                  running;
  logic                  last_write;
  logic                  pass_begin;
  logic [2:0]            pass_next;
  logic [CYCLE_BITS-1:0] cycle;

  assign pass_begin = (start && !running) || (last_write && pass != 3'(LAST_PASS));
  assign pass_next = running ? pass + 3'd1 : 3'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      running <= 1'b0;
      pass <= '0;
      done <= 1'b0;
      cycle <= '0;
    end else begin
      done <= last_write && pass == 3'(LAST_PASS);
      if (pass_begin) begin
        running <= 1'b1;
        pass <= pass_next;
        cycle <= '0;
      end else if (last_write) begin
        running <= 1'b0;
        pass <= '0;
      end else if (running) begin
        cycle <= cycle + 1'b1;
      end
    end
  end

  // Decode the prefill and selection windows of the pass
  logic prefill_next;
  logic prefill_b;
  logic init;
  logic continuing;
  logic active;

  assign prefill_next = running && !pass_begin && cycle <= CYCLE_BITS'(SELECT_START - 2);
  assign prefill_b = !cycle[0];

  always_ff @(posedge clk) begin
    if (reset) begin
      init <= 1'b0;
      continuing <= 1'b0;
      active <= 1'b0;
    end else begin
      init <= running && !pass_begin && cycle == CYCLE_BITS'(SELECT_START - 2);
      continuing <= running && !pass_begin && cycle >= CYCLE_BITS'(SELECT_START - 1)
                    && cycle <= CYCLE_BITS'(SELECT_START + PASS_GROUPS - 3);
      active <= running && !pass_begin && cycle >= CYCLE_BITS'(SELECT_START - 1)
                && cycle <= CYCLE_BITS'(SELECT_START + PASS_GROUPS - 2);
    end
  end

  // Read scheduler
  logic                                 take_b_next;
  logic                                 push_a;
  logic                                 push_b;
  logic [RUN_RECORDS-1:0][KEY_BITS-1:0] push_data;
  logic                                 push_run_last;
  logic [BUFFER_ADDRESS_BITS-1:0]       read_address;

  bvhb_merge_reader #(
    .WIDTH(WIDTH)
  ) u_reader (
    .clk(clk),
    .reset(reset),
    .pass_begin(pass_begin),
    .pass(pass),
    .pass_next(pass_next),
    .chunk_size(chunk_size),
    .prefill_next(prefill_next),
    .prefill_b(prefill_b),
    .take_next(init || continuing),
    .take_b_next(take_b_next),
    .a_read_enable(a_read_enable),
    .b_read_enable(b_read_enable),
    .read_address(read_address),
    .a_read_valid(a_read_valid),
    .a_read_data(a_read_data),
    .b_read_valid(b_read_valid),
    .b_read_data(b_read_data),
    .push_a(push_a),
    .push_b(push_b),
    .push_data(push_data),
    .push_run_last(push_run_last)
  );

  assign a_read_address = read_address;
  assign b_read_address = read_address;

  // Prefetch queues, side A for even runs and side B for odd runs
  logic                           pop_a;
  logic                           pop_b;
  logic [WIDTH-1:0][KEY_BITS-1:0] a_head;
  logic                           a_head_run_last;
  logic                           a_head_valid;
  logic [KEY_BITS-1:0]            a_next_key;
  logic                           a_next_valid;
  logic [WIDTH-1:0][KEY_BITS-1:0] b_head;
  logic                           b_head_run_last;
  logic                           b_head_valid;
  logic [KEY_BITS-1:0]            b_next_key;
  logic                           b_next_valid;

  bvhb_merge_queue #(
    .WIDTH(WIDTH),
    .DEPTH(QUEUE_DEPTH)
  ) u_queue_a (
    .clk(clk),
    .reset(reset),
    .clear(pass_begin),
    .push(push_a),
    .push_data(push_data),
    .push_run_last(push_run_last),
    .pop(pop_a),
    .head(a_head),
    .head_run_last(a_head_run_last),
    .head_valid(a_head_valid),
    .next_key(a_next_key),
    .next_valid(a_next_valid)
  );

  bvhb_merge_queue #(
    .WIDTH(WIDTH),
    .DEPTH(QUEUE_DEPTH)
  ) u_queue_b (
    .clk(clk),
    .reset(reset),
    .clear(pass_begin),
    .push(push_b),
    .push_data(push_data),
    .push_run_last(push_run_last),
    .pop(pop_b),
    .head(b_head),
    .head_run_last(b_head_run_last),
    .head_valid(b_head_valid),
    .next_key(b_next_key),
    .next_valid(b_next_valid)
  );

  // Head selector
  logic [WIDTH-1:0]                          stage_valid;
  logic [WIDTH-1:0]                          stage_first;
  logic [WIDTH-1:0]                          stage_last;
  logic [WIDTH-1:0][WIDTH-1:0][KEY_BITS-1:0] stage_data;

  bvhb_merge_selector #(
    .WIDTH(WIDTH)
  ) u_selector (
    .clk(clk),
    .reset(reset),
    .init(init),
    .continuing(continuing),
    .active(active),
    .a_head(a_head),
    .a_head_run_last(a_head_run_last),
    .a_head_valid(a_head_valid),
    .a_next_key(a_next_key),
    .a_next_valid(a_next_valid),
    .b_head(b_head),
    .b_head_run_last(b_head_run_last),
    .b_head_valid(b_head_valid),
    .b_next_key(b_next_key),
    .b_next_valid(b_next_valid),
    .take_b_next(take_b_next),
    .pop_a(pop_a),
    .pop_b(pop_b),
    .group_valid(stage_valid[0]),
    .group_first(stage_first[0]),
    .group_last(stage_last[0]),
    .group_data(stage_data[0])
  );

  // Insertion network, W - 1 stages
  logic [WIDTH-2:0][KEY_BITS-1:0] drain;

  for (genvar s = 1; s < WIDTH; s++) begin : g_stage
    bvhb_merge_stage #(
      .WIDTH(WIDTH),
      .DRAIN_DELAY(WIDTH - 1 - s)
    ) u_stage (
      .clk(clk),
      .reset(reset),
      .in_valid(stage_valid[s-1]),
      .in_first(stage_first[s-1]),
      .in_last(stage_last[s-1]),
      .in_data(stage_data[s-1]),
      .out_valid(stage_valid[s]),
      .out_first(stage_first[s]),
      .out_last(stage_last[s]),
      .out_data(stage_data[s]),
      .drain(drain[WIDTH-1-s])
    );
  end

  // Realign and write
  logic [BUFFER_ADDRESS_BITS-1:0]       write_address;
  logic [RUN_RECORDS-1:0][KEY_BITS-1:0] write_data;

  bvhb_merge_realign #(
    .WIDTH(WIDTH)
  ) u_realign (
    .clk(clk),
    .reset(reset),
    .write_to_b(pass[0]),
    .in_valid(stage_valid[WIDTH-1]),
    .in_first(stage_first[WIDTH-1]),
    .in_last(stage_last[WIDTH-1]),
    .in_data(stage_data[WIDTH-1]),
    .drain(drain),
    .a_write_enable(a_write_enable),
    .b_write_enable(b_write_enable),
    .write_address(write_address),
    .write_data(write_data),
    .last_write(last_write)
  );

  assign a_write_address = write_address;
  assign b_write_address = write_address;
  assign a_write_data = write_data;
  assign b_write_data = write_data;

  // Check the buffer port rules
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(a_read_enable && a_write_enable))
        else $error("merge read and wrote buffer A in one cycle");
      assert (!(b_read_enable && b_write_enable))
        else $error("merge read and wrote buffer B in one cycle");
      assert (!(start && running))
        else $error("merge started while running");
    end
  end

endmodule
