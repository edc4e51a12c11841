// Two core_clk chains of one and three flops, one fab_clk chain
module bvhb(core_clk, fab_clk, scan_en, scan_in, scan_out);
  input core_clk;
  input fab_clk;
  input scan_en;
  input [2:0] scan_in;
  output [2:0] scan_out;

  SDFHx1_ASAP7_75t_R u_short_first (
    .CLK(core_clk),
    .D(short_first),
    .SE(scan_en),
    .SI(scan_in[0]),
    .QN(short_first)
  );

  SDFHx1_ASAP7_75t_R u_long_first (
    .CLK(core_clk),
    .D(long_first),
    .SE(scan_en),
    .SI(scan_in[1]),
    .QN(long_first)
  );

  SDFHx1_ASAP7_75t_R u_long_second (
    .CLK(core_clk),
    .D(long_first),
    .SE(scan_en),
    .SI(long_first),
    .QN(long_second)
  );

  SDFHx1_ASAP7_75t_R u_long_third (
    .CLK(core_clk),
    .D(long_second),
    .SE(scan_en),
    .SI(long_second),
    .QN(long_third)
  );

  SDFHx1_ASAP7_75t_R u_fabric_first (
    .CLK(fab_clk),
    .D(fabric_first),
    .SE(scan_en),
    .SI(scan_in[2]),
    .QN(fabric_first)
  );

  BUFx2_ASAP7_75t_R u_short_port (
    .A(short_first),
    .Y(scan_out[0])
  );

  BUFx2_ASAP7_75t_R u_long_port (
    .A(long_third),
    .Y(scan_out[1])
  );

  BUFx2_ASAP7_75t_R u_fabric_port (
    .A(fabric_first),
    .Y(scan_out[2])
  );
endmodule
