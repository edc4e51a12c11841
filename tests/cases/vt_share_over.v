// Netlist with half of its cells in SLVT
// Its fill, tap and decap cells, if counted, would bring the share under the limit (3 of 10).
module vt_share_over(a, b, clk, y, q);
  input a;
  input b;
  input clk;
  output y;
  output q;
  wire n1;
  wire n2;
  wire n3;

  NAND2x1_ASAP7_75t_SL u_nand (
    .A(a),
    .B(b),
    .Y(n1)
  );

  INVx2_ASAP7_75t_SL u_inverter (
    .A(n1),
    .Y(n2)
  );

  NOR2x1_ASAP7_75t_L u_nor (
    .A(n2),
    .B(a),
    .Y(n3)
  );

  BUFx2_ASAP7_75t_R u_buffer (
    .A(n3),
    .Y(y)
  );

  SDFHx1_ASAP7_75t_L u_flop (
    .CLK(clk),
    .D(n3),
    .SE(1'b0),
    .SI(1'b0),
    .QN(q)
  );

  DFFHQNx1_ASAP7_75t_SL u_slvt_flop (
    .CLK(clk),
    .D(n2),
    .QN()
  );

  TAPCELL_ASAP7_75t_R u_tap_0 ();
  TAPCELL_ASAP7_75t_R u_tap_1 ();
  FILLERxp5_ASAP7_75t_R u_fill ();
  DECAPx2_ASAP7_75t_R u_decap ();
endmodule
