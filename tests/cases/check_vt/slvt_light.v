// one of five logic cells is SLVT (20%), so check_vt must pass
module slvt_light (input a, output y);
  wire n1, n2, n3, n4;
  INVx1_ASAP7_75t_SL u1 (.A(a), .Y(n1));
  INVx1_ASAP7_75t_L u2 (.A(n1), .Y(n2));
  INVx1_ASAP7_75t_R u3 (.A(n2), .Y(n3));
  DECAPx2_ASAP7_75t_SL decap0 ();
  INVx1_ASAP7_75t_L u4 (.A(n3), .Y(n4));
  BUFx2_ASAP7_75t_L u5 (.A(n4), .Y(y));
endmodule
