// SLVT share over the limit

module over_limit (a, b, y);
  input a;
  input b;
  output y;
  wire n1;
  wire n2;
  NAND2xp5_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL u_invert (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_L u_buffer (.A(n2), .Y(y));
  TAPCELL_ASAP7_75t_L u_tap0 ();
  TAPCELL_ASAP7_75t_L u_tap1 ();
  TAPCELL_ASAP7_75t_L u_tap2 ();
  TAPCELL_ASAP7_75t_L u_tap3 ();
endmodule
