// ============================================================================
// clock_figures_bad_top.v : a partition copy with its clock pin left open
// ============================================================================

module clock_figures_bad_top (clk, din, dout0, dout1);
  input clk;
  input din;
  output dout0;
  output dout1;
  wire launch;
  wire clk_open;

  DFFHQNx1_ASAP7_75t_R u_launch (.CLK(clk), .D(din), .QN(launch));
  flat_bad_part u_part0 (.clk(clk), .d(launch), .q(dout0));
  flat_bad_part u_part1 (.clk(clk_open), .d(launch), .q(dout1));
endmodule
