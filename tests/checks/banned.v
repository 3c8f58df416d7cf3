module banned (a, b, c, y);
  input [2:0] a;
  input [2:0] b;
  input [2:0] c;
  output y;
  wire n;

  AOI333xp33_ASAP7_75t_L u_gate (.A1(a[0]), .A2(a[1]), .A3(a[2]), .B1(b[0]), .B2(b[1]), .B3(b[2]),
    .C1(c[0]), .C2(c[1]), .C3(c[2]), .Y(n));
  INVx2_ASAP7_75t_L u_out (.A(n), .Y(y));
endmodule
