// Netlist whose only banned cell is an SLVT flop, which the frozen design may hold and the ECO may not
module eco_slvt_flop(a, b, clk, y, q);
  input a;
  input b;
  input clk;
  output y;
  output q;

  NAND2x1_ASAP7_75t_L u_allowed (
    .A(a),
    .B(b),
    .Y(y)
  );

  DFFHQNx1_ASAP7_75t_SL u_slvt_flop (
    .CLK(clk),
    .D(a),
    .QN(q)
  );
endmodule
