// Netlist with one cell of each banned class
module banned_cells(a, b, clk, y, s, q, r);
  input a;
  input b;
  input clk;
  output y;
  output s;
  output q;
  output r;

  HAxp5_ASAP7_75t_L u_half_adder (
    .A(a),
    .B(b),
    .CON(y),
    .SN(s)
  );

  DFFHQNx1_ASAP7_75t_SL u_slvt_flop (
    .CLK(clk),
    .D(a),
    .QN(q)
  );

  DFFHQx4_ASAP7_75t_R u_wide_flop (
    .CLK(clk),
    .D(b),
    .Q(r)
  );

  NAND2x1_ASAP7_75t_L u_allowed (
    .A(a),
    .B(b),
    .Y()
  );
endmodule
