module top (clk, a, b, y, scan_en);
  input clk;
  input a;
  input b;
  input scan_en;
  output y;
  wire n1;
  wire q1;
  wire q2;
  wire q2b;
  wire q2c;
  SDFHx2_ASAP7_75t_L r1 (.CLK(clk), .D(a), .QN(q1), .SE(scan_en), .SI(a));
  SDFHx1_ASAP7_75t_L r2 (.CLK(clk), .D(b), .QN(q2), .SE(scan_en), .SI(q1));
  BUFx2_ASAP7_75t_L b1 (.A(q2), .Y(q2b));
  HB1xp67_ASAP7_75t_L h1 (.A(q2b), .Y(q2c));
  AND2x4_ASAP7_75t_L g1 (.A(q2c), .B(q2), .Y(n1));
  SDFHx1_ASAP7_75t_L r3 (.CLK(clk), .D(n1), .QN(y), .SE(scan_en), .SI(q2));
endmodule
