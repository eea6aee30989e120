module lapua_toe(a, y);
  input a;
  output y;
  INVx1_ASAP7_75t_R _1_ (
    .A(a),
    .Y(y)
  );
endmodule
