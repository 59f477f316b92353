// ============================================================================
// slvt_bad.v : netlist with 40% SLVT cells, over the limit
// ============================================================================

module slvt_bad (a, b, clk, y);
  input a;
  input b;
  input clk;
  output y;
  wire n1, n2, n3, n4, n5, n6, n7;

  INVx1_ASAP7_75t_SL u_inv_1 (.A(a), .Y(n1));
  NAND2xp5_ASAP7_75t_SL u_nand_1 (.A(n1), .B(b), .Y(n2));
  INVx1_ASAP7_75t_SL u_inv_2 (.A(n2), .Y(n3));
  BUFx2_ASAP7_75t_SL u_buf_1 (.A(n3), .Y(n4));
  INVx1_ASAP7_75t_R u_inv_3 (.A(n4), .Y(n5));
  INVx1_ASAP7_75t_R u_inv_4 (.A(n5), .Y(n6));
  BUFx2_ASAP7_75t_L u_buf_2 (.A(n6), .Y(n7));
  DFFHQNx1_ASAP7_75t_R u_flop (.CLK(clk), .D(n7), .QN(y));
  TAPCELL_ASAP7_75t_R u_tap ();
  FILLER_ASAP7_75t_R u_fill_1 ();
  FILLER_ASAP7_75t_R u_fill_2 ();
  FILLER_ASAP7_75t_R u_fill_3 ();
  FILLER_ASAP7_75t_R u_fill_4 ();
  FILLER_ASAP7_75t_R u_fill_5 ();
  INVx1_ASAP7_75t_R u_inv_5 (.A(b), .Y());
  INVx1_ASAP7_75t_R u_inv_6 (.A(b), .Y());
endmodule
