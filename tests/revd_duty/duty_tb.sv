// Enable duty of revision C's register banks on a bench run
module duty_tb;

  import bvhb_pkg::*;

  localparam int STACK_ENTRY_BITS = 5 + INDEX_BITS + (INDEX_BITS + 1) + STORED_BOX_BITS + COUNT_BITS;
  localparam int WORD_BITS = RUN_RECORDS * KEY_BITS;
  localparam int STATUS_BITS = 4 + 16 + 16 + 2 + 16;

  bvhb_tb bench ();

  // Clocks, reset and the phase gates
  logic core_clk;
  logic fab_clk;
  logic reset;
  logic bitonic_on;
  logic merge_on;
  logic emit_on;

  assign core_clk = bench.dut.core_clk;
  assign fab_clk = bench.dut.fab_clk;
  assign reset = bench.dut.core_reset;
  assign bitonic_on = bench.dut.u_bitonic_clock_gate.enable | bench.dut.u_bitonic_clock_gate.test_enable;
  assign merge_on = bench.dut.u_merge_clock_gate.enable | bench.dut.u_merge_clock_gate.test_enable;
  assign emit_on = bench.dut.u_emit_clock_gate.enable | bench.dut.u_emit_clock_gate.test_enable;

  duty_counter #(.BANK("phase_bitonic")) phase_bitonic (
    .clk(core_clk), .clocked(1'b1), .enable(bitonic_on), .emit(emit_on));
  duty_counter #(.BANK("phase_merge")) phase_merge (
    .clk(core_clk), .clocked(1'b1), .enable(merge_on), .emit(emit_on));
  duty_counter #(.BANK("phase_emit")) phase_emit (
    .clk(core_clk), .clocked(1'b1), .enable(emit_on), .emit(emit_on));

  // Emitter stack groups of four entries
  // Group 0 moves on every push and pop, group g only while entry 4g-1 is live.
  for (genvar group = 0; group < 8; group++) begin : g_stack
    localparam int ENTRIES = (group == 7) ? 3 : 4;
    logic enable;

    if (group == 0) begin : g_first
      assign enable = bench.dut.u_emitter.u_stack.running | reset;
    end else begin : g_other
      assign enable = (bench.dut.u_emitter.u_stack.stack_level[4 * group - 1] != 5'd31) | reset;
    end

    duty_counter #(.BANK("stack_group"), .INDEX(group), .CLOCK("emit_clk"), .BITS(ENTRIES * STACK_ENTRY_BITS)) counter (
      .clk(core_clk), .clocked(emit_on), .enable(enable), .emit(emit_on));
  end

  duty_counter #(.BANK("stack_node_register"), .CLOCK("emit_clk"), .BITS(96)) stack_node_register (
    .clk(core_clk), .clocked(emit_on), .enable(bench.dut.u_emitter.u_stack.pop_output | reset), .emit(emit_on));

  // Live stack depth over the emit phase
  longint unsigned depth_count [32];
  longint unsigned depth_edges = 0;
  longint unsigned depth_sum = 0;
  longint unsigned running_edges = 0;
  longint unsigned running_depth_sum = 0;
  int              depth_max = 0;

  always @(posedge core_clk) begin
    int live;
    live = 0;
    for (int entry = 0; entry < 31; entry++) begin
      if (bench.dut.u_emitter.u_stack.stack_level[entry] !== 5'd31) begin
        live++;
      end
    end
    if (emit_on === 1'b1 && reset !== 1'b1) begin
      depth_count[live]++;
      depth_edges++;
      depth_sum += live;
      if (live > depth_max) begin
        depth_max = live;
      end
    end
    if (bench.dut.u_emitter.u_stack.running === 1'b1) begin
      running_edges++;
      running_depth_sum += live;
    end
  end

  initial begin
    foreach (depth_count[depth]) begin
      depth_count[depth] = 0;
    end
  end

  final begin
    string counts;
    counts = "";
    foreach (depth_count[depth]) begin
      counts = {counts, $sformatf(" %0d", depth_count[depth])};
    end
    $display("DEPTHS%s", counts);
    $display("DEPTH emit=%0d sum=%0d running=%0d running_sum=%0d max=%0d", depth_edges, depth_sum, running_edges,
             running_depth_sum, depth_max);
  end

  // Key buffers
  duty_counter #(.BANK("buffer_a_request_data"), .BITS(WORD_BITS)) buffer_a_request_data (
    .clk(core_clk), .clocked(1'b1), .enable(bench.dut.u_buffer_a.write_enable), .emit(emit_on));
  duty_counter #(.BANK("buffer_a_read_data"), .BITS(WORD_BITS)) buffer_a_read_data (
    .clk(core_clk), .clocked(1'b1), .enable(bench.dut.u_buffer_a.output_read), .emit(emit_on));
  duty_counter #(.BANK("buffer_a_request_address"), .BITS(BUFFER_ADDRESS_BITS)) buffer_a_request_address (
    .clk(core_clk), .clocked(1'b1), .enable(bench.dut.u_buffer_a.read_enable | bench.dut.u_buffer_a.write_enable),
    .emit(emit_on));
  duty_counter #(.BANK("buffer_b_request_data"), .BITS(WORD_BITS)) buffer_b_request_data (
    .clk(core_clk), .clocked(1'b1), .enable(bench.dut.u_buffer_b.write_enable), .emit(emit_on));
  duty_counter #(.BANK("buffer_b_read_data"), .BITS(WORD_BITS)) buffer_b_read_data (
    .clk(core_clk), .clocked(1'b1), .enable(bench.dut.u_buffer_b.output_read), .emit(emit_on));
  duty_counter #(.BANK("buffer_b_request_address"), .BITS(BUFFER_ADDRESS_BITS)) buffer_b_request_address (
    .clk(core_clk), .clocked(1'b1), .enable(bench.dut.u_buffer_b.read_enable | bench.dut.u_buffer_b.write_enable),
    .emit(emit_on));

  // Emitter fetch: word slots, element queue entries, pair and box index
  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    duty_counter #(.BANK("fetch_slot"), .INDEX(slot), .CLOCK("emit_clk"), .BITS(WORD_BITS)) counter (
      .clk(core_clk), .clocked(emit_on),
      .enable(bench.dut.u_emitter.u_fetch.key_read_valid && bench.dut.u_emitter.u_fetch.write_slot == slot[0]),
      .emit(emit_on));
  end

  for (genvar entry = 0; entry < 8; entry++) begin : g_element
    duty_counter #(.BANK("fetch_queue_tag"), .INDEX(entry), .CLOCK("emit_clk"), .BITS(INDEX_BITS + 5)) tag (
      .clk(core_clk), .clocked(emit_on),
      .enable(bench.dut.u_emitter.u_fetch.pair_valid && bench.dut.u_emitter.u_fetch.tag_pointer == 3'(entry)),
      .emit(emit_on));
    duty_counter #(.BANK("fetch_queue_box"), .INDEX(entry), .CLOCK("emit_clk"), .BITS(STORED_BOX_BITS)) box (
      .clk(core_clk), .clocked(emit_on),
      .enable(bench.dut.u_emitter.u_fetch.box_read_data_valid && bench.dut.u_emitter.u_fetch.box_pointer[2:0] == 3'(entry)),
      .emit(emit_on));
  end

  duty_counter #(.BANK("fetch_pair"), .CLOCK("emit_clk"), .BITS(INDEX_BITS + KEY_BITS + 1)) fetch_pair (
    .clk(core_clk), .clocked(emit_on), .enable(bench.dut.u_emitter.u_fetch.emit), .emit(emit_on));
  duty_counter #(.BANK("fetch_box_index"), .CLOCK("emit_clk"), .BITS(INDEX_BITS)) fetch_box_index (
    .clk(core_clk), .clocked(emit_on),
    .enable(bench.dut.u_emitter.u_fetch.first_box || bench.dut.u_emitter.u_fetch.emit), .emit(emit_on));

  // Merge queue entries, loaded or shifted on a pop
  for (genvar entry = 0; entry < 5; entry++) begin : g_queue
    duty_counter #(.BANK("queue_a_entry"), .INDEX(entry), .CLOCK("merge_clk"), .BITS(WORD_BITS + 1)) queue_a (
      .clk(core_clk), .clocked(merge_on),
      .enable(bench.dut.u_merge.u_queue_a.g_entry[entry].load | bench.dut.u_merge.u_queue_a.pop), .emit(emit_on));
    duty_counter #(.BANK("queue_b_entry"), .INDEX(entry), .CLOCK("merge_clk"), .BITS(WORD_BITS + 1)) queue_b (
      .clk(core_clk), .clocked(merge_on),
      .enable(bench.dut.u_merge.u_queue_b.g_entry[entry].load | bench.dut.u_merge.u_queue_b.pop), .emit(emit_on));
  end

  // Box store write pipeline and read register
  duty_counter #(.BANK("box_write_stage"), .BITS((INDEX_BITS - 1) + 2 * STORED_BOX_BITS + 2)) box_write_stage (
    .clk(core_clk), .clocked(1'b1), .enable(bench.dut.u_box_store.write_valid), .emit(emit_on));
  duty_counter #(.BANK("box_bank_data"), .BITS(2 * STORED_BOX_BITS)) box_bank_data (
    .clk(core_clk), .clocked(1'b1), .enable(bench.dut.u_box_store.write_stage_valid), .emit(emit_on));
  duty_counter #(.BANK("box_bank_address"), .BITS(INDEX_BITS - 2 + 1)) box_bank_address (
    .clk(core_clk), .clocked(1'b1),
    .enable(bench.dut.u_box_store.write_stage_valid | bench.dut.u_box_store.read_valid), .emit(emit_on));
  duty_counter #(.BANK("box_read_data"), .BITS(STORED_BOX_BITS)) box_read_data (
    .clk(core_clk), .clocked(1'b1), .enable(bench.dut.u_box_store.macro_read), .emit(emit_on));

  // Status snapshot, hold register on core_clk and copy on fab_clk
  duty_counter #(.BANK("status_hold"), .BITS(STATUS_BITS)) status_hold (
    .clk(core_clk), .clocked(1'b1),
    .enable(!bench.dut.u_status_handshake.request_seen & !bench.dut.u_status_handshake.source_reset), .emit(emit_on));
  duty_counter #(.BANK("status_copy"), .CLOCK("fab_clk"), .BITS(STATUS_BITS)) status_copy (
    .clk(fab_clk), .clocked(1'b1),
    .enable((bench.dut.u_status_handshake.request & bench.dut.u_status_handshake.acknowledge_seen)
            | bench.dut.u_status_handshake.destination_reset),
    .emit(emit_on));

  // Bitonic gather, stage and run registers behind the bitonic gate
  for (genvar beat = 0; beat < 4; beat++) begin : g_gather
    duty_counter #(.BANK("bitonic_gather"), .INDEX(beat), .CLOCK("bitonic_clk"), .BITS(2 * KEY_BITS)) counter (
      .clk(core_clk), .clocked(bitonic_on),
      .enable(bench.dut.u_bitonic.key_valid
              && (bench.dut.u_bitonic.slot == 2'(beat)
                  || (bench.dut.u_bitonic.key_last && bench.dut.u_bitonic.slot < 2'(beat)))),
      .emit(emit_on));
  end

  duty_counter #(.BANK("bitonic_stage_first"), .CLOCK("bitonic_clk"), .BITS(WORD_BITS + 1)) bitonic_stage_first (
    .clk(core_clk), .clocked(bitonic_on), .enable(bench.dut.u_bitonic.group_valid), .emit(emit_on));
  duty_counter #(.BANK("bitonic_stage_second"), .CLOCK("bitonic_clk"), .BITS(WORD_BITS + 1)) bitonic_stage_second (
    .clk(core_clk), .clocked(bitonic_on), .enable(bench.dut.u_bitonic.stage_first_valid), .emit(emit_on));
  duty_counter #(.BANK("bitonic_run_write"), .CLOCK("bitonic_clk"), .BITS(WORD_BITS + BUFFER_ADDRESS_BITS + 1))
    bitonic_run_write (
    .clk(core_clk), .clocked(bitonic_on), .enable(bench.dut.u_bitonic.stage_second_valid), .emit(emit_on));

  // Key register of the key unit
  duty_counter #(.BANK("key_register"), .BITS(2 * MORTON_BITS + (INDEX_BITS - 1) + 2)) key_register (
    .clk(core_clk), .clocked(1'b1), .enable(bench.dut.u_key.beat_valid), .emit(emit_on));

endmodule
