// Netlist with two SLVT cells in five, a bad input for the SLVT share check
module carmine_btb (a, b, y);
  input a;
  input b;
  output y;
  wire n1;
  wire n2;
  wire n3;
  INVx1_ASAP7_75t_L u_inv (.A(a), .Y(n1));
  NAND2x1_ASAP7_75t_SL u_nand (.A(n1), .B(b), .Y(n2));
  BUFx2_ASAP7_75t_SL \u_buf[0] (.A(n2), .Y(n3));
  SDFHx1_ASAP7_75t_L u_flop (.CLK(a), .D(n3), .SE(b), .SI(a), .QN(y));
  AND2x2_ASAP7_75t_L u_and (.A(a), .B(b), .Y());
  TAPCELL_ASAP7_75t_L u_tap ();
endmodule
