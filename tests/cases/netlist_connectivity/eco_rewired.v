module top (clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire n1;
  wire q1;
  wire q2;
  wire e1;
  DFFHQNx1_ASAP7_75t_L r1 (.CLK(clk), .D(a), .QN(q1));
  DFFHQNx1_ASAP7_75t_L r2 (.CLK(clk), .D(b), .QN(q2));
  AND2x2_ASAP7_75t_L g1 (.A(q1), .B(q2), .Y(n1));
  OR2x2_ASAP7_75t_L eco_gap_0001 (.A(n1), .B(a), .Y(e1));
  DFFHQNx1_ASAP7_75t_L r3 (.CLK(clk), .D(e1), .QN(y));
endmodule
