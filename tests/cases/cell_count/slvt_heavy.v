module lapua_toe(clk, a, y);
  input clk;
  input a;
  output y;
  wire n1;
  wire n2;
  DFFHQNx1_ASAP7_75t_SL \u_rx_pipe.u_rx_in.r0$_DFF_P_  (
    .QN(n1),
    .CLK(clk),
    .D(a)
  );
  INVx1_ASAP7_75t_SL _1_ (
    .A(n1),
    .Y(n2)
  );
  INVx1_ASAP7_75t_L _2_ (
    .A(n2),
    .Y(y)
  );
endmodule
