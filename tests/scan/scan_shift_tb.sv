// Scan shift testbench
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam time HALF_PERIOD = 5ns;
  localparam time FABRIC_OFFSET = 2.5ns;
  localparam int SIGNATURE_BITS = 10;
  localparam int REPORTED_MISMATCHES = 4;

  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  int length [CHAINS];
  bit inverts [CHAINS];
  bit on_fabric [CHAINS];
  int longest = 0;
  int segment_bits = 0;
  int pattern_bits = 0;
  int core_edges = 0;
  int fab_edges = 0;
  int core_shifts = 0;
  int fab_shifts = 0;
  int compared [CHAINS];
  int mismatches [CHAINS];
  int walking_one_seen [CHAINS];
  bit core_done = 1'b0;
  bit fab_done = 1'b0;

  // Block in shift mode with both resets asserted
  bvhb dut (
    .core_clk(core_clk),
    .core_rst_n(1'b0),
    .fab_clk(fab_clk),
    .fab_rst_n(1'b0),
    .ing_valid(1'b0),
    .ing_ready(),
    .ing_last(1'b0),
    .ing_single(1'b0),
    .ing_box(192'd0),
    .node_valid(),
    .node_last(),
    .node_data(),
    .ahb_hsel(1'b0),
    .ahb_haddr(12'd0),
    .ahb_htrans(2'd0),
    .ahb_hwrite(1'b0),
    .ahb_hsize(3'd0),
    .ahb_hwdata(32'd0),
    .ahb_hready(1'b1),
    .ahb_hreadyout(),
    .ahb_hresp(),
    .ahb_hrdata(),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clocks at 10 ns, the fabric clock a quarter period behind
  always #HALF_PERIOD core_clk = ~core_clk;

  initial begin
    #FABRIC_OFFSET;
    forever #HALF_PERIOD fab_clk = ~fab_clk;
  end

  always @(posedge core_clk) core_edges++;
  always @(posedge fab_clk) fab_edges++;

  // Zeros, a walking one, zeros, alternating bits, then the chain number framed by ones
  function automatic logic pattern_bit(int chain, int index);
    int walk_start = segment_bits;
    int walk_end = walk_start + segment_bits;
    int alternate_end = walk_end + segment_bits;
    int signature_index = index - alternate_end;
    if (index == walk_start) begin
      return 1'b1;
    end
    if (index <= walk_end) begin
      return 1'b0;
    end
    if (index <= alternate_end) begin
      return logic'((index - walk_end) % 2);
    end
    if (signature_index == 1 || signature_index == SIGNATURE_BITS) begin
      return 1'b1;
    end
    if (signature_index < SIGNATURE_BITS) begin
      return logic'((chain >> (SIGNATURE_BITS - 1 - signature_index)) & 1);
    end
    return 1'b0;
  endfunction

  // Check every chain of one clock, then drive its next input bit
  // After n edges a chain of length L shows the bit that entered n - L edges earlier.
  task automatic shift_step(bit fabric, int edges);
    logic expected;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (on_fabric[chain] != fabric) begin
        continue;
      end
      if (edges >= length[chain]) begin
        expected = pattern_bit(chain, edges - length[chain]) ^ inverts[chain];
        compared[chain]++;
        if (scan_out[chain] !== expected) begin
          mismatches[chain]++;
          if (mismatches[chain] <= REPORTED_MISMATCHES) begin
            $display("scan: chain %0d: shift %0d gives %b, %b expected", chain, edges, scan_out[chain], expected);
          end
        end
      end
      if (walking_one_seen[chain] < 0 && edges >= segment_bits && scan_out[chain] === ~inverts[chain]) begin
        walking_one_seen[chain] = edges - segment_bits;
      end
      scan_in[chain] = pattern_bit(chain, edges);
    end
  endtask

  always @(negedge core_clk) begin
    if (!core_done) begin
      shift_step(1'b0, core_edges);
      core_done = core_edges >= core_shifts;
    end
  end

  always @(negedge fab_clk) begin
    if (!fab_done) begin
      shift_step(1'b1, fab_edges);
      fab_done = fab_edges >= fab_shifts;
    end
  end

  // Read the chains as the netlist holds them
  initial begin
    int value;
    int errors;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("scan_length_%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("scan_inverts_%0d=%%d", chain), value)) begin
        $display("scan: no length or inversion given for chain %0d", chain);
        $display("SCAN FAIL");
        $error("scan: chain table incomplete");
        $finish;
      end
      inverts[chain] = value[0];
      if (!$value$plusargs($sformatf("scan_fabric_%0d=%%d", chain), value)) begin
        value = 0;
      end
      on_fabric[chain] = value[0];
      longest = length[chain] > longest ? length[chain] : longest;
      compared[chain] = 0;
      mismatches[chain] = 0;
      walking_one_seen[chain] = -1;
    end
    segment_bits = longest + 8;
    pattern_bits = 1 + 3 * segment_bits + SIGNATURE_BITS;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (on_fabric[chain]) begin
        fab_shifts = length[chain] + pattern_bits > fab_shifts ? length[chain] + pattern_bits : fab_shifts;
      end else begin
        core_shifts = length[chain] + pattern_bits > core_shifts ? length[chain] + pattern_bits : core_shifts;
      end
      scan_in[chain] = pattern_bit(chain, 0);
    end
    $display("scan: %0d pattern bits a chain, %0d core_clk and %0d fab_clk shifts", pattern_bits, core_shifts, fab_shifts);

    // Wait for both clocks to finish
    wait (core_done && fab_done);
    errors = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan: chain %0d on %s, %0d flops, %0s, walking one out after %0d shifts, %0d bits compared, %0d wrong",
               chain, on_fabric[chain] ? "fab_clk" : "core_clk", length[chain],
               inverts[chain] ? "inverting" : "not inverting", walking_one_seen[chain], compared[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || walking_one_seen[chain] != length[chain] || compared[chain] < pattern_bits) begin
        errors++;
      end
    end
    if (errors == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL, %0d chains wrong", errors);
      $error("scan: %0d chains wrong", errors);
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #1ms;
    $display("SCAN FAIL, time-out");
    $error("scan: time-out");
    $finish;
  end

endmodule
