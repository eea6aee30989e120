module lapua_toe(clk, a, y);
  input clk;
  input a;
  output y;
endmodule
