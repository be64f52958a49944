// A small ibq netlist in which two of five cell instances are SLVT (40%).
// The tap is physical only and does not count. checks/slvt_share.tcl must fail.
module ibq (a, y);
  input a;
  output y;
  wire n1;
  wire n2;
  wire n3;
  wire n4;

  INVx1_ASAP7_75t_L u_inv1 (.A(a), .Y(n1));
  INVx1_ASAP7_75t_SL u_inv2 (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_R u_buf1 (.A(n2), .Y(n3));
  BUFx2_ASAP7_75t_SL u_buf2 (.A(n3), .Y(n4));
  INVx1_ASAP7_75t_R u_inv3 (.A(n4), .Y(y));
  TAPCELL_ASAP7_75t_R u_tap ();
endmodule
