// One cell of the dont-use list (INVxp33, barred by *xp*_ASAP7*) among cells that the list
// allows and a partition instance, for make check-dont-use-case.
module dont_use_barred_cell(clk, a, b, scan_en, scan_in, y);
  input clk;
  input a;
  input b;
  input scan_en;
  input scan_in;
  output y;
  wire n1;
  wire n2;
  wire n3;
  wire q;
  NAND2x1_ASAP7_75t_R g1 (.A(a), .B(b), .Y(n1));
  INVxp33_ASAP7_75t_R g2 (.A(n1), .Y(n2));
  INVx1_ASAP7_75t_SL g3 (.A(n2), .Y(n3));
  SDFHx1_ASAP7_75t_R r1 (.CLK(clk), .D(n3), .SE(scan_en), .SI(scan_in), .QN(q));
  BUFx2_ASAP7_75t_R g4 (.A(q), .Y(y));
  zsc_bank u_bank (.clk(clk));
endmodule
