// Netlist with two of its four design cells in SLVT and six RVT spare cells
// Counted with the spares, the share would be 2 of 10, under the limit.
module vt_share_spares(a, b, y);
  input a;
  input b;
  output y;
  wire n1;
  wire n2;
  wire n3;
  wire spare_low;
  wire spare_high;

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

  TIELOx1_ASAP7_75t_R spare_west_0_tie_low (
    .L(spare_low)
  );

  TIEHIx1_ASAP7_75t_R spare_west_0_tie_high (
    .H(spare_high)
  );

  NAND2x1_ASAP7_75t_R spare_west_0_nand2_0 (
    .A(spare_low),
    .B(spare_low),
    .Y()
  );

  NOR2x1_ASAP7_75t_R spare_west_0_nor2_0 (
    .A(spare_low),
    .B(spare_low),
    .Y()
  );

  INVx1_ASAP7_75t_R spare_west_0_inv_0 (
    .A(spare_low),
    .Y()
  );

  DFFHQNx1_ASAP7_75t_R spare_west_0_dff_0 (
    .CLK(spare_low),
    .D(spare_low),
    .QN()
  );
endmodule
