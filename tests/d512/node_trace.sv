// Node stream trace of a list of chunks
`timescale 1ns / 1ps

module bvhb_node_trace;

  localparam realtime CORE_PERIOD_NS = 0.909;
  localparam realtime FAB_PERIOD_NS = 2.0;
  localparam logic [11:0] ID_OFFSET = 12'h000;
  localparam logic [11:0] CONTROL_OFFSET = 12'h004;
  localparam logic [11:0] ERRORS_OFFSET = 12'h014;
  localparam int DRAIN_LIMIT = 6000;

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         fab_clk = 1'b0;
  logic         fab_rst_n = 1'b0;
  logic         ing_valid = 1'b0;
  logic         ing_ready;
  logic         ing_last = 1'b0;
  logic         ing_single = 1'b0;
  logic [191:0] ing_box = '0;
  logic         node_valid;
  logic         node_last;
  logic [95:0]  node_data;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  assign ahb_hready = ~fab_rst_n | ahb_hreadyout;

  bvhb dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .fab_clk(fab_clk),
    .fab_rst_n(fab_rst_n),
    .ing_valid(ing_valid),
    .ing_ready(ing_ready),
    .ing_last(ing_last),
    .ing_single(ing_single),
    .ing_box(ing_box),
    .node_valid(node_valid),
    .node_last(node_last),
    .node_data(node_data),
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
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clocks
  always #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;

  initial begin
    #(0.313);
    forever begin
      #(FAB_PERIOD_NS / 2.0) fab_clk = ~fab_clk;
    end
  end

  // Beats of the run, one a line: idle cycles before the beat, flags {single, last}, box 1, box 0
  int           beat_total = 0;
  int           beat_gap [$];
  logic [1:0]   beat_flags [$];
  logic [95:0]  beat_box1 [$];
  logic [95:0]  beat_box0 [$];
  int           roots_expected = 0;
  string        beat_path;
  string        trace_path;
  int           trace_file;

  task automatic read_beats();
    int          file;
    int          fields;
    int          gap;
    logic [1:0]  flags;
    logic [95:0] box1;
    logic [95:0] box0;
    file = $fopen(beat_path, "r");
    if (file == 0) begin
      $fatal(1, "node_trace: cannot read %s", beat_path);
    end
    while (!$feof(file)) begin
      fields = $fscanf(file, "%h %h %h %h\n", gap, flags, box1, box0);
      if (fields == 4) begin
        beat_gap.push_back(gap);
        beat_flags.push_back(flags);
        beat_box1.push_back(box1);
        beat_box0.push_back(box0);
      end else if (fields > 0) begin
        $fatal(1, "node_trace: %s line %0d has %0d fields, not 4", beat_path, beat_gap.size() + 1, fields);
      end
    end
    $fclose(file);
    beat_total = beat_gap.size();
  endtask

  // Count core cycles and record accepted closing beats and nodes
  int core_cycle = 0;
  int beats_taken = 0;
  int nodes_seen = 0;
  int roots_seen = 0;

  always @(posedge core_clk) begin
    core_cycle++;
    if (core_rst_n && ing_valid && ing_ready) begin
      beats_taken++;
      if (ing_last || ing_single) begin
        $fwrite(trace_file, "C %0d\n", core_cycle);
      end
    end
    if (core_rst_n && node_valid) begin
      nodes_seen++;
      $fwrite(trace_file, "N %0d %b %h\n", core_cycle, node_last, node_data);
      if (node_last) begin
        roots_seen++;
      end
    end
  end

  // One AHB transfer, driven on the falling edge of fab_clk
  task automatic ahb_transfer(input logic write, input logic [11:0] address, input logic [31:0] write_data,
                              output logic [31:0] read_data);
    @(negedge fab_clk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr = address;
    ahb_hsize = 3'd2;
    do begin
      @(posedge fab_clk);
    end while (ahb_hready !== 1'b1);
    @(negedge fab_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write_data;
    do begin
      @(posedge fab_clk);
    end while (ahb_hready !== 1'b1);
    read_data = ahb_hrdata;
    if (ahb_hresp !== 1'b0) begin
      $fatal(1, "node_trace: transfer to %h answered ERROR", address);
    end
  endtask

  // Offer the beats in order, each after its idle cycles
  task automatic drive_beats();
    for (int beat = 0; beat < beat_total; beat++) begin
      repeat (beat_gap[beat]) @(negedge core_clk);
      ing_valid = 1'b1;
      ing_single = beat_flags[beat][1];
      ing_last = beat_flags[beat][0];
      ing_box = {beat_box1[beat], beat_box0[beat]};
      do begin
        @(posedge core_clk);
      end while (ing_ready !== 1'b1);
      @(negedge core_clk);
      ing_valid = 1'b0;
      ing_box = '0;
      ing_last = 1'b0;
      ing_single = 1'b0;
    end
  endtask

  initial begin : run
    logic [31:0] value;
    int          waited;

    if (!$value$plusargs("beats=%s", beat_path) || !$value$plusargs("trace=%s", trace_path)
        || !$value$plusargs("roots=%d", roots_expected)) begin
      $fatal(1, "node_trace: give +beats=FILE, +trace=FILE and +roots=COUNT");
    end
    read_beats();
    trace_file = $fopen(trace_path, "w");
    if (trace_file == 0) begin
      $fatal(1, "node_trace: cannot write %s", trace_path);
    end
    $display("node_trace: %0d beats, %0d chunks with nodes", beat_total, roots_expected);

    // Release both resets and enable the core
    repeat (8) @(posedge fab_clk);
    fab_rst_n = 1'b1;
    core_rst_n = 1'b1;
    repeat (8) @(posedge fab_clk);
    ahb_transfer(1'b0, ID_OFFSET, '0, value);
    $display("node_trace: ID %h", value);
    ahb_transfer(1'b1, CONTROL_OFFSET, 32'd1, value);

    // Run the chunks and wait for the last root
    drive_beats();
    $display("node_trace: %0d beats taken by core cycle %0d", beats_taken, core_cycle);
    waited = 0;
    while (roots_seen < roots_expected && waited < DRAIN_LIMIT) begin
      @(posedge core_clk);
      waited++;
    end
    repeat (200) @(posedge core_clk);

    // Report the sticky errors, which must stay clear for chunks within the capacity
    repeat (40) @(posedge fab_clk);
    ahb_transfer(1'b0, ERRORS_OFFSET, '0, value);
    $display("node_trace: ERRORS %h", value);
    $fclose(trace_file);
    $display("node_trace: %0d nodes, %0d roots of %0d, last at core cycle %0d", nodes_seen, roots_seen,
             roots_expected, core_cycle);
    if (roots_seen != roots_expected) begin
      $error("node_trace: %0d roots seen, %0d expected", roots_seen, roots_expected);
    end
    $finish;
  end

endmodule
