// ============================================================================
// flat_bad_part.v : partition whose input path is too long
// ============================================================================

module flat_bad_part (clk, d, q);
  input clk;
  input d;
  output q;
  wire n1, n2, n3, n4, n5, n6;

  INVx1_ASAP7_75t_R u_inv_1 (.A(d), .Y(n1));
  INVx1_ASAP7_75t_R u_inv_2 (.A(n1), .Y(n2));
  INVx1_ASAP7_75t_R u_inv_3 (.A(n2), .Y(n3));
  INVx1_ASAP7_75t_R u_inv_4 (.A(n3), .Y(n4));
  INVx1_ASAP7_75t_R u_inv_5 (.A(n4), .Y(n5));
  INVx1_ASAP7_75t_R u_inv_6 (.A(n5), .Y(n6));
  DFFHQNx1_ASAP7_75t_R u_flop (.CLK(clk), .D(n6), .QN(q));
endmodule
