// Four-state reset check
`timescale 1ns / 1ps

module bvhb_xcheck_tb;

  localparam real CORE_PERIOD_NS = 0.909;
  localparam real FAB_PERIOD_NS = 2.0;
  localparam int NODE_TIMEOUT_CYCLES = 6000;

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
  logic [15:0]  scan_out;

  // Single slave on the bus
  // The interconnect drives HREADY high while the bus reset is asserted, which loads IDLE into the
  // slave's address-phase registers. They have no reset of their own.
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
    .scan_en(1'b0),
    .scan_in(16'h0000),
    .scan_out(scan_out)
  );

  // Clocks
  always #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;

  initial begin
    #0.313;
    forever #(FAB_PERIOD_NS / 2.0) fab_clk = ~fab_clk;
  end

  // Count unknown control outputs once each reset has acted
  int core_edges = 0;
  int fab_edges = 0;
  int unknown_count = 0;

  always @(posedge core_clk) begin
    core_edges++;
    if (core_edges > 3 && $isunknown({ing_ready, node_valid, node_last})) begin
      unknown_count++;
      if (unknown_count <= 10) begin
        $display("xcheck: %0.3f ns ing_ready %b node_valid %b node_last %b", $realtime, ing_ready, node_valid,
                 node_last);
      end
    end
  end

  always @(posedge fab_clk) begin
    fab_edges++;
    if (fab_edges > 3 && $isunknown({ahb_hreadyout, ahb_hresp, ahb_hrdata})) begin
      unknown_count++;
      if (unknown_count <= 10) begin
        $display("xcheck: %0.3f ns ahb_hreadyout %b ahb_hresp %b ahb_hrdata %h", $realtime, ahb_hreadyout,
                 ahb_hresp, ahb_hrdata);
      end
    end
  end

  // Stop a run that hangs
  initial begin
    #200000.0;
    $display("XCHECK FAIL: watchdog");
    $error("run still going after 200 us");
    $finish;
  end

  // Read one register on the falling edge, through any wait states
  // The monitor above counts the read data if it is unknown in the data phase.
  task automatic read_register(input logic [11:0] address, input string name);
    @(negedge fab_clk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    ahb_haddr = address;
    @(posedge fab_clk);
    while (ahb_hready !== 1'b1) begin
      @(posedge fab_clk);
    end
    @(negedge fab_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    @(posedge fab_clk);
    while (ahb_hready !== 1'b1) begin
      @(posedge fab_clk);
    end
    $display("xcheck: %0.3f ns %s reads %h", $realtime, name, ahb_hrdata);
  endtask

  // Read the four snapshot registers
  task automatic read_snapshot();
    read_register(12'h008, "STATUS");
    read_register(12'h00C, "CHUNKS");
    read_register(12'h010, "LATENCY");
    read_register(12'h014, "ERRORS");
  endtask

  // Write one register on the falling edge
  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    @(negedge fab_clk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_haddr = address;
    @(negedge fab_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = data;
    repeat (2) @(negedge fab_clk);
  endtask

  initial begin
    int cycles;
    string first;

    // Hold both resets with the clocks running
    // +first=fabric releases the fabric first and reads the snapshot registers while the core is
    // still in reset; the default releases the core first.
    first = "core";
    void'($value$plusargs("first=%s", first));
    $display("xcheck: both resets asserted");
    repeat (8) @(posedge fab_clk);
    if (first == "fabric") begin
      @(negedge fab_clk);
      fab_rst_n = 1'b1;
      $display("xcheck: fabric reset released, core reset held");
      repeat (3) @(posedge fab_clk);
      read_snapshot();
      @(negedge core_clk);
      core_rst_n = 1'b1;
      $display("xcheck: core reset released");
    end else begin
      @(negedge core_clk);
      core_rst_n = 1'b1;
      @(negedge fab_clk);
      fab_rst_n = 1'b1;
      $display("xcheck: resets released");
    end
    read_snapshot();

    // Enable the core right after the fabric reset
    write_register(12'h004, 32'h1);
    repeat (20) @(posedge fab_clk);

    // Send a chunk of 16 primitives
    $display("xcheck: chunk of 16 primitives");
    for (int beat = 0; beat < 8; beat++) begin
      ing_valid = 1'b1;
      ing_last = beat == 7;
      for (int word = 0; word < 6; word++) begin
        ing_box[32 * word +: 32] = $urandom();
      end
      cycles = 0;
      do begin
        @(posedge core_clk);
        cycles++;
      end while (ing_ready !== 1'b1 && cycles < NODE_TIMEOUT_CYCLES);
      if (ing_ready !== 1'b1) begin
        unknown_count++;
        $display("xcheck: beat %0d not accepted within %0d cycles", beat, NODE_TIMEOUT_CYCLES);
        break;
      end
      @(negedge core_clk);
    end
    ing_valid = 1'b0;
    ing_last = 1'b0;

    // Wait for the root node
    cycles = 0;
    while (node_last !== 1'b1 && cycles < NODE_TIMEOUT_CYCLES) begin
      @(posedge core_clk);
      cycles++;
    end
    if (node_last !== 1'b1) begin
      unknown_count++;
      $display("xcheck: no node_last within %0d cycles", NODE_TIMEOUT_CYCLES);
    end
    repeat (40) @(posedge fab_clk);

    if (unknown_count == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL: %0d unknown control outputs", unknown_count);
      $error("control output unknown after reset");
    end
    $finish;
  end

endmodule
