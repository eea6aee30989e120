module lapua_toe(clk, a, y);
  input clk;
  input a;
  output y;
  wire n1;
  DFFHQNx1_ASAP7_75t_L \u_rx_pipe.u_rx_in.r0$_DFF_P_  (
    .QN(n1),
    .CLK(clk),
    .D(a)
  );
  always @(posedge clk) y <= n1;
endmodule
