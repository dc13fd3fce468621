// three of four logic cells are SLVT, so check_vt must fail; the tap and fill cells must not count
module slvt_heavy (input a, output y);
  wire n1, n2, n3;
  INVx1_ASAP7_75t_SL u1 (.A(a), .Y(n1));
  INVx1_ASAP7_75t_SL u2 (.A(n1), .Y(n2));
  INVx1_ASAP7_75t_SL u3 (.A(n2), .Y(n3));
  BUFx2_ASAP7_75t_L u4 (.A(n3), .Y(y));
  TAPCELL_ASAP7_75t_L tap0 ();
  TAPCELL_ASAP7_75t_L tap1 ();
  FILLERxp5_ASAP7_75t_R fill0 ();
  FILLERxp5_ASAP7_75t_R fill1 ();
  FILLERxp5_ASAP7_75t_R fill2 ();
  FILLERxp5_ASAP7_75t_R fill3 ();
  FILLERxp5_ASAP7_75t_R fill4 ();
  FILLERxp5_ASAP7_75t_R fill5 ();
  FILLERxp5_ASAP7_75t_R fill6 ();
  FILLERxp5_ASAP7_75t_R fill7 ();
  FILLERxp5_ASAP7_75t_R fill8 ();
  FILLERxp5_ASAP7_75t_R fill9 ();
endmodule
