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

  OR2x2_ASAP7_75t_R g1 (.A(a), .B(b), .Y(n1));
  DFFHQNx1_ASAP7_75t_R r (.CLK(clk), .D(n1), .QN(q_n));
  INVx1_ASAP7_75t_R g2 (.A(q_n), .Y(y));
  assign scan_out = 1'b0;
endmodule
