// Clean netlist: approved cells only, 2 of 10 logic cells in SLVT.
module cre (clk_core, in_a, in_b, out_y);
  input clk_core;
  input in_a;
  input in_b;
  output out_y;
  wire n1, n2, n3, n4, n5, n6, n7, n8, q;

  NAND2xp5_ASAP7_75t_R u_nand (.A(in_a), .B(in_b), .Y(n1));
  INVx1_ASAP7_75t_R u_inv0 (.A(n1), .Y(n2));
  INVx1_ASAP7_75t_L u_inv1 (.A(n2), .Y(n3));
  INVx1_ASAP7_75t_R u_inv2 (.A(n3), .Y(n4));
  BUFx2_ASAP7_75t_R u_buf0 (.A(n4), .Y(n5));
  BUFx2_ASAP7_75t_SL u_buf1 (.A(n5), .Y(n6));
  AND3x1_ASAP7_75t_SL u_and (.A(n6), .B(in_a), .C(in_b), .Y(n7));
  OAI21xp5_ASAP7_75t_R u_oai (.A1(n7), .A2(in_a), .B(in_b), .Y(n8));
  DFFHQNx1_ASAP7_75t_R u_flop (.CLK(clk_core), .D(n8), .QN(q));
  INVx2_ASAP7_75t_R u_out (.A(q), .Y(out_y));
  TAPCELL_ASAP7_75t_R u_tap0 ();
  FILLER_ASAP7_75t_R u_fill0 ();
  DECAPx1_ASAP7_75t_R u_decap0 ();
endmodule
