// A spare scan flop stitched into the core_clk chain, beside a spare plain flop
module bvhb(core_clk, fab_clk, scan_en, scan_in, scan_out);
  input core_clk;
  input fab_clk;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;

  TIELOx1_ASAP7_75t_R spare_west_0_tie_low (
    .L(spare_low)
  );

  SDFHx1_ASAP7_75t_R u_core_first (
    .CLK(core_clk),
    .D(core_first),
    .SE(scan_en),
    .SI(scan_in[0]),
    .QN(core_first)
  );

  SDFHx1_ASAP7_75t_R spare_west_0_sdf_0 (
    .CLK(core_clk),
    .D(spare_low),
    .SE(spare_low),
    .SI(core_first),
    .QN(spare_scan_out)
  );

  DFFHQNx1_ASAP7_75t_R spare_west_0_dff_0 (
    .CLK(core_clk),
    .D(spare_low),
    .QN(spare_open)
  );

  SDFHx1_ASAP7_75t_R u_fabric_first (
    .CLK(fab_clk),
    .D(fabric_first),
    .SE(scan_en),
    .SI(scan_in[1]),
    .QN(fabric_first)
  );

  BUFx2_ASAP7_75t_R u_core_port (
    .A(spare_scan_out),
    .Y(scan_out[0])
  );

  BUFx2_ASAP7_75t_R u_fabric_port (
    .A(fabric_first),
    .Y(scan_out[1])
  );
endmodule
