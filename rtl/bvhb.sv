// Amritsar-BVHB block top
module bvhb
  import bvhb_pkg::*;
#(
  parameter int MERGE_WIDTH = 8
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fab_clk,
  input  logic         fab_rst_n,

  input  logic         ing_valid,
  output logic         ing_ready,
  input  logic         ing_last,
  input  logic         ing_single,
  input  logic [191:0] ing_box,

  output logic         node_valid,
  output logic         node_last,
  output logic [95:0]  node_data,

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Reject merge widths that do not divide a run word
  if (MERGE_WIDTH != 4 && MERGE_WIDTH != 8) begin : g_width_check
    $error("MERGE_WIDTH must be 4 or 8");
  end

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // Reset synchronizers
  logic core_reset_n_sync;
  logic fab_reset_n_sync;
  logic core_reset;
  logic fab_reset;

  bvhb_sync u_core_reset_sync (
    .clk(core_clk),
    .d(core_rst_n),
    .q(core_reset_n_sync)
  );

  bvhb_sync u_fab_reset_sync (
    .clk(fab_clk),
    .d(fab_rst_n),
    .q(fab_reset_n_sync)
  );

  assign core_reset = ~core_reset_n_sync;
  assign fab_reset = ~fab_reset_n_sync;

  // Control
  logic                  enable_fab;
  logic                  enable_core;
  logic                  clear_request_fab;
  logic                  clear_request_core;
  logic                  clear_acknowledge_core;
  logic                  clear_acknowledge_fab;
  logic                  accept_chunk;
  logic                  chunk_start;
  logic                  chunk_close;
  logic [COUNT_BITS-1:0] primitive_count;
  logic [COUNT_BITS-1:0] chunk_size;
  logic                  error_too_many;
  logic                  error_single;
  logic                  bitonic_done;
  logic                  merge_start;
  logic                  merge_done;
  logic [2:0]            merge_pass;
  logic                  emit_start;
  logic                  emit_done;
  logic                  bitonic_clock_enable;
  logic                  merge_clock_enable;
  logic                  emit_clock_enable;
  logic [3:0]            phase;
  logic [15:0]           chunks_done;
  logic [15:0]           last_latency;
  logic [1:0]            errors;

  bvhb_control u_control (
    .clk(core_clk),
    .reset(core_reset),
    .enable(enable_core),
    .clear_request(clear_request_core),
    .clear_acknowledge(clear_acknowledge_core),
    .chunk_start(chunk_start),
    .chunk_close(chunk_close),
    .primitive_count(primitive_count),
    .error_too_many(error_too_many),
    .error_single(error_single),
    .bitonic_done(bitonic_done),
    .merge_done(merge_done),
    .merge_pass(merge_pass),
    .emit_done(emit_done),
    .accept_chunk(accept_chunk),
    .merge_start(merge_start),
    .emit_start(emit_start),
    .chunk_size(chunk_size),
    .bitonic_clock_enable(bitonic_clock_enable),
    .merge_clock_enable(merge_clock_enable),
    .emit_clock_enable(emit_clock_enable),
    .phase(phase),
    .chunks_done(chunks_done),
    .last_latency(last_latency),
    .errors(errors)
  );

  // Unit clock gates
  logic bitonic_clk;
  logic merge_clk;
  logic emit_clk;

  bvhb_clock_gate u_bitonic_clock_gate (
    .clk(core_clk),
    .enable(bitonic_clock_enable),
    .test_enable(scan_en),
    .gated_clk(bitonic_clk)
  );

  bvhb_clock_gate u_merge_clock_gate (
    .clk(core_clk),
    .enable(merge_clock_enable),
    .test_enable(scan_en),
    .gated_clk(merge_clk)
  );

  bvhb_clock_gate u_emit_clock_gate (
    .clk(core_clk),
    .enable(emit_clock_enable),
    .test_enable(scan_en),
    .gated_clk(emit_clk)
  );

  // Ingest and key
  logic                               key_valid;
  logic [1:0][KEY_BITS-1:0]           key_data;
  logic                               key_single;
  logic                               key_last;
  logic                               box_write_valid;
  logic [INDEX_BITS-1:0]              box_write_index;
  logic [1:0][STORED_BOX_BITS-1:0]    box_write_data;
  logic [1:0]                         box_write_mask;

  bvhb_key u_key (
    .clk(core_clk),
    .reset(core_reset),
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

  // Bitonic run former
  logic                                 run_write_valid;
  logic [BUFFER_ADDRESS_BITS-1:0]       run_write_word;
  logic [RUN_RECORDS-1:0][KEY_BITS-1:0] run_write_data;

  bvhb_bitonic u_bitonic (
    .clk(bitonic_clk),
    .reset(core_reset),
    .key_valid(key_valid),
    .key_data(key_data),
    .key_single(key_single),
    .key_last(key_last),
    .run_write_valid(run_write_valid),
    .run_write_word(run_write_word),
    .run_write_data(run_write_data),
    .done(bitonic_done)
  );

  // Key buffers
  logic                                 buffer_a_write_enable;
  logic [BUFFER_ADDRESS_BITS-1:0]       buffer_a_write_address;
  logic [RUN_RECORDS-1:0][KEY_BITS-1:0] buffer_a_write_data;
  logic                                 buffer_a_read_enable;
  logic [BUFFER_ADDRESS_BITS-1:0]       buffer_a_read_address;
  logic                                 buffer_a_read_valid;
  logic [RUN_RECORDS-1:0][KEY_BITS-1:0] buffer_a_read_data;
  logic                                 buffer_b_write_enable;
  logic [BUFFER_ADDRESS_BITS-1:0]       buffer_b_write_address;
  logic [RUN_RECORDS-1:0][KEY_BITS-1:0] buffer_b_write_data;
  logic                                 buffer_b_read_enable;
  logic [BUFFER_ADDRESS_BITS-1:0]       buffer_b_read_address;
  logic                                 buffer_b_read_valid;
  logic [RUN_RECORDS-1:0][KEY_BITS-1:0] buffer_b_read_data;

  logic                                 merge_a_write_enable;
  logic [BUFFER_ADDRESS_BITS-1:0]       merge_a_write_address;
  logic [RUN_RECORDS-1:0][KEY_BITS-1:0] merge_a_write_data;
  logic                                 merge_b_read_enable;
  logic [BUFFER_ADDRESS_BITS-1:0]       merge_b_read_address;
  logic                                 emit_key_read_enable;
  logic [BUFFER_ADDRESS_BITS-1:0]       emit_key_read_address;

  // Share buffer ports between phases
  assign buffer_a_write_enable = run_write_valid | merge_a_write_enable;
  assign buffer_a_write_address = run_write_valid ? run_write_word : merge_a_write_address;
  assign buffer_a_write_data = run_write_valid ? run_write_data : merge_a_write_data;
  assign buffer_b_read_enable = merge_b_read_enable | emit_key_read_enable;
  assign buffer_b_read_address = emit_key_read_enable ? emit_key_read_address : merge_b_read_address;

  bvhb_key_buffer u_buffer_a (
    .clk(core_clk),
    .scan_en(scan_en),
    .write_enable(buffer_a_write_enable),
    .write_address(buffer_a_write_address),
    .write_data(buffer_a_write_data),
    .read_enable(buffer_a_read_enable),
    .read_address(buffer_a_read_address),
    .read_valid(buffer_a_read_valid),
    .read_data(buffer_a_read_data)
  );

  bvhb_key_buffer u_buffer_b (
    .clk(core_clk),
    .scan_en(scan_en),
    .write_enable(buffer_b_write_enable),
    .write_address(buffer_b_write_address),
    .write_data(buffer_b_write_data),
    .read_enable(buffer_b_read_enable),
    .read_address(buffer_b_read_address),
    .read_valid(buffer_b_read_valid),
    .read_data(buffer_b_read_data)
  );

  // Merge unit
  bvhb_merge #(
    .MERGE_WIDTH(MERGE_WIDTH)
  ) u_merge (
    .clk(merge_clk),
    .reset(core_reset),
    .start(merge_start),
    .chunk_size(chunk_size),
    .a_read_enable(buffer_a_read_enable),
    .a_read_address(buffer_a_read_address),
    .a_read_valid(buffer_a_read_valid),
    .a_read_data(buffer_a_read_data),
    .a_write_enable(merge_a_write_enable),
    .a_write_address(merge_a_write_address),
    .a_write_data(merge_a_write_data),
    .b_read_enable(merge_b_read_enable),
    .b_read_address(merge_b_read_address),
    .b_read_valid(buffer_b_read_valid),
    .b_read_data(buffer_b_read_data),
    .b_write_enable(buffer_b_write_enable),
    .b_write_address(buffer_b_write_address),
    .b_write_data(buffer_b_write_data),
    .done(merge_done),
    .pass(merge_pass)
  );

  // Box store
  logic                       box_read_valid;
  logic [INDEX_BITS-1:0]      box_read_index;
  logic                       box_read_data_valid;
  logic [STORED_BOX_BITS-1:0] box_read_data;

  bvhb_box_store u_box_store (
    .clk(core_clk),
    .scan_en(scan_en),
    .write_valid(box_write_valid),
    .write_index(box_write_index),
    .write_data(box_write_data),
    .write_mask(box_write_mask),
    .read_valid(box_read_valid),
    .read_index(box_read_index),
    .read_data_valid(box_read_data_valid),
    .read_data(box_read_data)
  );

  // Split emitter
  logic        emit_node_valid;
  logic        emit_node_last;

  bvhb_emitter u_emitter (
    .clk(emit_clk),
    .reset(core_reset),
    .start(emit_start),
    .chunk_size(chunk_size),
    .key_read_enable(emit_key_read_enable),
    .key_read_address(emit_key_read_address),
    .key_read_valid(buffer_b_read_valid),
    .key_read_data(buffer_b_read_data),
    .box_read_valid(box_read_valid),
    .box_read_index(box_read_index),
    .box_read_data_valid(box_read_data_valid),
    .box_read_data(box_read_data),
    .node_valid(emit_node_valid),
    .node_last(emit_node_last),
    .node_data(node_data),
    .done(emit_done)
  );

  // Hold the node port quiet in reset
  assign node_valid = emit_node_valid & ~core_reset;
  assign node_last = emit_node_last & ~core_reset;

  // Fabric to core crossings
  bvhb_sync #(
    .WIDTH(2)
  ) u_config_sync (
    .clk(core_clk),
    .d({clear_request_fab, enable_fab}),
    .q({clear_request_core, enable_core})
  );

  bvhb_sync u_clear_acknowledge_sync (
    .clk(fab_clk),
    .d(clear_acknowledge_core),
    .q(clear_acknowledge_fab)
  );

  // Status snapshot to the fabric
  localparam int STATUS_BITS = 4 + 16 + 16 + 2;

  logic [STATUS_BITS-1:0] status_core;
  logic [STATUS_BITS-1:0] status_fab;
  logic                   core_in_reset_fab;

  assign status_core = {errors, last_latency, chunks_done, phase};

  bvhb_handshake #(
    .WIDTH(STATUS_BITS)
  ) u_status_handshake (
    .source_clk(core_clk),
    .source_reset(core_reset),
    .source_data(status_core),
    .destination_clk(fab_clk),
    .destination_reset(fab_reset),
    .destination_data(status_fab)
  );

  bvhb_sync u_core_reset_status_sync (
    .clk(fab_clk),
    .d(core_reset),
    .q(core_in_reset_fab)
  );

  // Registers
  bvhb_regs u_regs (
    .clk(fab_clk),
    .reset(fab_reset),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .status_phase(status_fab[3:0]),
    .status_chunks(status_fab[19:4]),
    .status_latency(status_fab[35:20]),
    .status_errors(status_fab[37:36]),
    .core_in_reset(core_in_reset_fab),
    .clear_acknowledge(clear_acknowledge_fab),
    .enable(enable_fab),
    .clear_request(clear_request_fab)
  );

endmodule
