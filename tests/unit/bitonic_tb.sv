// Bitonic run former unit test
`timescale 1ps / 1ps
module bitonic_tb;
  import bvhb_pkg::*;

  localparam int RUN_LATENCY = 4;

  logic                                 clk = 1'b0;
  logic                                 reset = 1'b1;
  logic                                 key_valid = 1'b0;
  logic [1:0][KEY_BITS-1:0]             key_data = '0;
  logic                                 key_single = 1'b0;
  logic                                 key_last = 1'b0;
  logic                                 run_write_valid;
  logic [BUFFER_ADDRESS_BITS-1:0]       run_write_word;
  logic [RUN_RECORDS-1:0][KEY_BITS-1:0] run_write_data;
  logic                                 done;

  bvhb_bitonic dut (
    .clk(clk),
    .reset(reset),
    .key_valid(key_valid),
    .key_data(key_data),
    .key_single(key_single),
    .key_last(key_last),
    .run_write_valid(run_write_valid),
    .run_write_word(run_write_word),
    .run_write_data(run_write_data),
    .done(done)
  );

  always #500 clk = ~clk;

  // Hold expected outputs by cycle
  logic                                 expected_valid [int];
  logic [BUFFER_ADDRESS_BITS-1:0]       expected_word [int];
  logic [RUN_RECORDS-1:0][KEY_BITS-1:0] expected_data [int];
  logic                                 expected_done [int];
  int cycle = 0;
  int errors = 0;
  int words_checked = 0;
  int dones_checked = 0;

  function automatic logic lookup(input logic flags [int], input int at);
    return flags.exists(at) ? flags[at] : 1'b0;
  endfunction

  // Compare this cycle, then step to the next
  task automatic tick();
    logic want_valid;
    logic want_done;
    #400;
    want_valid = lookup(expected_valid, cycle);
    want_done = lookup(expected_done, cycle);
    if (cycle > 0) begin
      if (run_write_valid !== want_valid || done !== want_done) begin
        $display("ERROR cycle %0d: run_write_valid %b done %b, expected %b %b", cycle, run_write_valid, done,
                 want_valid, want_done);
        errors++;
      end else if (want_valid && (run_write_word !== expected_word[cycle] ||
                                  run_write_data !== expected_data[cycle])) begin
        $display("ERROR cycle %0d: word %0d %h, expected %0d %h", cycle, run_write_word, run_write_data,
                 expected_word[cycle], expected_data[cycle]);
        errors++;
      end else begin
        words_checked += want_valid;
        dones_checked += want_done;
      end
    end
    @(posedge clk);
    #100;
    cycle++;
  endtask

  // Stream the keys of one chunk and expect its sorted runs
  task automatic send_chunk(input logic [KEY_BITS-1:0] keys [$], input int gap_percent);
    int count;
    int word;
    logic [KEY_BITS-1:0] run [$];
    count = keys.size();
    word = 0;
    for (int first = 0; first < count; first += 2) begin
      logic last;
      logic single;
      last = first + 2 >= count;
      single = first + 1 == count;
      while ($urandom_range(0, 99) < gap_percent) begin
        key_valid = 1'b0;
        key_data = {KEY_BITS'($urandom()), KEY_BITS'($urandom())};
        key_last = 1'bx;
        key_single = 1'bx;
        tick();
      end
      key_valid = 1'b1;
      key_data[0] = keys[first];
      key_data[1] = single ? KEY_BITS'($urandom()) : keys[first + 1];
      key_single = single;
      key_last = last;
      run.push_back(keys[first]);
      if (!single) begin
        run.push_back(keys[first + 1]);
      end
      if (last || run.size() == RUN_RECORDS) begin
        while (run.size() < RUN_RECORDS) begin
          run.push_back(PAD_KEY);
        end
        run.sort();
        expected_valid[cycle + RUN_LATENCY] = 1'b1;
        expected_word[cycle + RUN_LATENCY] = BUFFER_ADDRESS_BITS'(word);
        for (int i = 0; i < RUN_RECORDS; i++) begin
          expected_data[cycle + RUN_LATENCY][i] = run[i];
        end
        if (last) begin
          expected_done[cycle + RUN_LATENCY + 1] = 1'b1;
        end
        run.delete();
        word++;
      end
      tick();
    end
    key_valid = 1'b0;
  endtask

  task automatic idle(input int cycles);
    key_valid = 1'b0;
    for (int i = 0; i < cycles; i++) begin
      tick();
    end
  endtask

  // Make key sets
  function automatic void make_keys(output logic [KEY_BITS-1:0] keys [$], input int count, input int order);
    keys.delete();
    for (int index = 0; index < count; index++) begin
      logic [MORTON_BITS-1:0] code;
      case (order)
        0: code = MORTON_BITS'($urandom());
        1: code = MORTON_BITS'(index * 2000);
        2: code = MORTON_BITS'((count - index) * 2000);
        default: code = 21'h0a5a5a;
      endcase
      keys.push_back({code, INDEX_BITS'(index)});
    end
  endfunction

  logic [KEY_BITS-1:0] keys [$];
  int sizes [13] = '{1, 2, 3, 5, 7, 8, 9, 15, 16, 17, 1001, 1023, 1024};
  string order_names [4] = '{"random", "sorted", "reverse", "equal Morton"};

  initial begin
    // Hold the reset
    $display("bitonic: reset");
    #100;
    repeat (5) tick();
    reset = 1'b0;
    idle(3);

    // Sort every order at every size
    for (int order = 0; order < 4; order++) begin
      foreach (sizes[i]) begin
        $display("bitonic: %s keys, chunk of %0d", order_names[order], sizes[i]);
        make_keys(keys, sizes[i], order);
        send_chunk(keys, order == 0 ? 25 : 0);
        idle($urandom_range(2, 8));
      end
    end

    // Sort keys next to the pad key
    $display("bitonic: keys next to the pad key");
    keys.delete();
    for (int index = 0; index < 13; index++) begin
      keys.push_back(index % 2 == 0 ? {21'h1fffff, INDEX_BITS'(index)} : {21'h000000, INDEX_BITS'(index)});
    end
    send_chunk(keys, 0);
    idle(8);

    // Reset in mid-chunk, then send a whole chunk
    $display("bitonic: reset in mid-chunk");
    make_keys(keys, 1024, 0);
    key_valid = 1'b1;
    for (int beat = 0; beat < 5; beat++) begin
      key_data = {keys[2*beat+1], keys[2*beat]};
      key_single = 1'b0;
      key_last = 1'b0;
      tick();
    end
    key_valid = 1'b0;
    reset = 1'b1;
    repeat (5) tick();
    reset = 1'b0;
    idle(2);
    make_keys(keys, 1024, 0);
    send_chunk(keys, 10);
    idle(8);

    if (errors == 0 && words_checked > 0) begin
      $display("bitonic: PASS (%0d run words, %0d done pulses checked)", words_checked, dones_checked);
    end else begin
      $error("bitonic: FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
