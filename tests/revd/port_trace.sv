// Port trace of the top-level testbench
`timescale 1ns / 1ps

module bvhb_port_trace;

  bvhb_tb bench ();

  string trace_prefix;
  int    core_file;
  int    fabric_file;
  int    core_cycle = 0;
  int    fabric_cycle = 0;

  // Open one trace for each clock
  // Edges of the two clocks can fall at the same time, and the order of two processes at one
  // time may differ between two builds, so each clock writes a file of its own.
  initial begin
    if (!$value$plusargs("trace=%s", trace_prefix)) begin
      $fatal(1, "port_trace: no +trace=PREFIX given");
    end
    core_file = $fopen({trace_prefix, ".core"}, "w");
    fabric_file = $fopen({trace_prefix, ".fabric"}, "w");
    if (core_file == 0 || fabric_file == 0) begin
      $fatal(1, "port_trace: cannot write %s.core and %s.fabric", trace_prefix, trace_prefix);
    end
  end

  // Record outputs, then inputs, at each rising core_clk edge
  always @(posedge bench.core_clk) begin
    core_cycle++;
    $fwrite(core_file, "%0d %0.3f %b %b %b %h %h %b %b %b %b %h %b\n", core_cycle, $realtime, bench.ing_ready,
            bench.node_valid, bench.node_last, bench.node_data, bench.scan_out, bench.core_rst_n, bench.ing_valid,
            bench.ing_last, bench.ing_single, bench.ing_box, bench.scan_en);
  end

  // Record outputs, then inputs, at each rising fab_clk edge
  always @(posedge bench.fab_clk) begin
    fabric_cycle++;
    $fwrite(fabric_file, "%0d %0.3f %b %b %h %h %b %b %h %b %b %h %b %h\n", fabric_cycle, $realtime,
            bench.ahb_hreadyout, bench.ahb_hresp, bench.ahb_hrdata, bench.scan_out, bench.fab_rst_n, bench.ahb_hsel,
            bench.ahb_haddr, bench.ahb_htrans, bench.ahb_hwrite, bench.ahb_hsize, bench.ahb_hready,
            bench.ahb_hwdata);
  end

  final begin
    $fclose(core_file);
    $fclose(fabric_file);
  end

endmodule
