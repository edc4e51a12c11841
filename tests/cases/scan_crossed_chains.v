// Two scan chains with crossed outputs
module bvhb(core_clk, fab_clk, scan_en, scan_in, scan_out);
  input core_clk;
  input fab_clk;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;

  SDFHx1_ASAP7_75t_L u_core_first (
    .CLK(core_clk),
    .D(core_loop),
    .SE(scan_en),
    .SI(scan_in[0]),
    .QN(core_link)
  );

  SDFHx1_ASAP7_75t_L u_core_second (
    .CLK(core_clk),
    .D(core_link),
    .SE(scan_en),
    .SI(core_link),
    .QN(core_loop)
  );

  SDFHx1_ASAP7_75t_R u_fabric_first (
    .CLK(fab_clk),
    .D(fabric_loop),
    .SE(scan_en),
    .SI(scan_in[1]),
    .QN(fabric_link)
  );

  SDFHx1_ASAP7_75t_R u_fabric_second (
    .CLK(fab_clk),
    .D(fabric_link),
    .SE(scan_en),
    .SI(fabric_link),
    .QN(fabric_loop)
  );

  BUFx2_ASAP7_75t_R u_core_port (
    .A(core_loop),
    .Y(scan_out[1])
  );

  BUFx2_ASAP7_75t_R u_fabric_port (
    .A(fabric_loop),
    .Y(scan_out[0])
  );
endmodule
