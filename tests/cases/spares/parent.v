module zsc_top (clk, a, b, scan_en, scan_in, scan_out, y);
  input clk;
  input a;
  input b;
  input scan_en;
  input scan_in;
  output scan_out;
  output y;
  wire n1;
  wire q_n;
  wire spare_g1_tie0;
  wire scan_q_spare_g1_flop;

  AND2x2_ASAP7_75t_R g1 (.A(a), .B(b), .Y(n1));
  SDFHx1_ASAP7_75t_R r (.CLK(clk), .D(n1), .SE(scan_en), .SI(scan_in), .QN(q_n));
  INVx1_ASAP7_75t_R g2 (.A(q_n), .Y(y));
  TIELOx1_ASAP7_75t_R spare_g1_tielo (.L(spare_g1_tie0));
  NAND2x1_ASAP7_75t_R spare_g1_nand2 (.A(spare_g1_tie0), .B(spare_g1_tie0));
  OR2x2_ASAP7_75t_R spare_g1_or2 (.A(spare_g1_tie0), .B(spare_g1_tie0));
  BUFx6f_ASAP7_75t_R spare_g1_buf (.A(spare_g1_tie0));
  SDFHx1_ASAP7_75t_R spare_g1_flop (.CLK(clk), .D(spare_g1_tie0), .SE(scan_en), .SI(q_n), .QN(scan_q_spare_g1_flop));
  assign scan_out = scan_q_spare_g1_flop;
endmodule
