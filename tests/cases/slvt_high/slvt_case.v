// two of five standard cells are SLVT, over the limit of a quarter
module slvt_case (a, b, y);
  input a;
  input b;
  output y;
  wire n0;
  wire n1;
  wire n2;
  wire n3;

  NAND2xp5_ASAP7_75t_SL gate_0 (.A(a), .B(b), .Y(n0));
  INVx1_ASAP7_75t_L gate_1 (.A(n0), .Y(n1));
  NOR2xp33_ASAP7_75t_SL gate_2 (.A(n1), .B(a), .Y(n2));
  INVx1_ASAP7_75t_L gate_3 (.A(n2), .Y(n3));
  BUFx2_ASAP7_75t_R gate_4 (.A(n3), .Y(y));
  TAPCELL_ASAP7_75t_R tap_0 ();
endmodule
