// ============================================================================
// scan_bad.v : partition netlist with a short chain and an extra inversion
// ============================================================================

// Chain 2 skips its first flop, and chain 5 has an inverter between its
// first two flops.

module cne_subcarrier (clk_dsp, rst_dsp_n, tap_data, tap_valid, tap_ready, cfg_write, cfg_addr, cfg_data,
    res_data, res_valid, res_last, res_ready, status, scan_en, scan_in, scan_out);
  input clk_dsp;
  input rst_dsp_n;
  input [127:0] tap_data;
  input tap_valid;
  output tap_ready;
  input cfg_write;
  input [3:0] cfg_addr;
  input [31:0] cfg_data;
  output [31:0] res_data;
  output res_valid;
  output res_last;
  input res_ready;
  output [15:0] status;
  input scan_en;
  input [7:0] scan_in;
  output [7:0] scan_out;

  wire [2:0] chain0;
  SDFHx1_ASAP7_75t_R u_chain0_flop0 (.CLK(clk_dsp), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(chain0[0]));
  SDFHx1_ASAP7_75t_R u_chain0_flop1 (.CLK(clk_dsp), .D(1'b0), .SE(scan_en), .SI(chain0[0]), .QN(chain0[1]));
  SDFHx1_ASAP7_75t_R u_chain0_flop2 (.CLK(clk_dsp), .D(1'b0), .SE(scan_en), .SI(chain0[1]), .QN(chain0[2]));
  assign scan_out[0] = chain0[2];

  wire [2:0] chain1;
  SDFHx1_ASAP7_75t_R u_chain1_flop0 (.CLK(clk_dsp), .D(1'b0), .SE(scan_en), .SI(scan_in[1]), .QN(chain1[0]));
  SDFHx1_ASAP7_75t_R u_chain1_flop1 (.CLK(clk_dsp), .D(1'b0), .SE(scan_en), .SI(chain1[0]), .QN(chain1[1]));
  SDFHx1_ASAP7_75t_R u_chain1_flop2 (.CLK(clk_dsp), .D(1'b0), .SE(scan_en), .SI(chain1[1]), .QN(chain1[2]));
  assign scan_out[1] = chain1[2];

  wire [2:0] chain2;
  SDFHx1_ASAP7_75t_R u_chain2_flop0 (.CLK(clk_dsp), .D(1'b0), .SE(scan_en), .SI(scan_in[2]), .QN(chain2[0]));
  SDFHx1_ASAP7_75t_R u_chain2_flop1 (.CLK(clk_dsp), .D(1'b0), .SE(scan_en), .SI(scan_in[2]), .QN(chain2[1]));
  SDFHx1_ASAP7_75t_R u_chain2_flop2 (.CLK(clk_dsp), .D(1'b0), .SE(scan_en), .SI(chain2[1]), .QN(chain2[2]));
  assign scan_out[2] = chain2[2];

  wire [2:0] chain3;
  SDFHx1_ASAP7_75t_R u_chain3_flop0 (.CLK(clk_dsp), .D(1'b0), .SE(scan_en), .SI(scan_in[3]), .QN(chain3[0]));
  SDFHx1_ASAP7_75t_R u_chain3_flop1 (.CLK(clk_dsp), .D(1'b0), .SE(scan_en), .SI(chain3[0]), .QN(chain3[1]));
  SDFHx1_ASAP7_75t_R u_chain3_flop2 (.CLK(clk_dsp), .D(1'b0), .SE(scan_en), .SI(chain3[1]), .QN(chain3[2]));
  assign scan_out[3] = chain3[2];

  wire [2:0] chain4;
  SDFHx1_ASAP7_75t_R u_chain4_flop0 (.CLK(clk_dsp), .D(1'b0), .SE(scan_en), .SI(scan_in[4]), .QN(chain4[0]));
  SDFHx1_ASAP7_75t_R u_chain4_flop1 (.CLK(clk_dsp), .D(1'b0), .SE(scan_en), .SI(chain4[0]), .QN(chain4[1]));
  SDFHx1_ASAP7_75t_R u_chain4_flop2 (.CLK(clk_dsp), .D(1'b0), .SE(scan_en), .SI(chain4[1]), .QN(chain4[2]));
  assign scan_out[4] = chain4[2];

  wire [2:0] chain5;
  SDFHx1_ASAP7_75t_R u_chain5_flop0 (.CLK(clk_dsp), .D(1'b0), .SE(scan_en), .SI(scan_in[5]), .QN(chain5[0]));
  wire chain5_inverted;
  INVx1_ASAP7_75t_R u_chain5_extra (.A(chain5[0]), .Y(chain5_inverted));
  SDFHx1_ASAP7_75t_R u_chain5_flop1 (.CLK(clk_dsp), .D(1'b0), .SE(scan_en), .SI(chain5_inverted), .QN(chain5[1]));
  SDFHx1_ASAP7_75t_R u_chain5_flop2 (.CLK(clk_dsp), .D(1'b0), .SE(scan_en), .SI(chain5[1]), .QN(chain5[2]));
  assign scan_out[5] = chain5[2];

  wire [2:0] chain6;
  SDFHx1_ASAP7_75t_R u_chain6_flop0 (.CLK(clk_dsp), .D(1'b0), .SE(scan_en), .SI(scan_in[6]), .QN(chain6[0]));
  SDFHx1_ASAP7_75t_R u_chain6_flop1 (.CLK(clk_dsp), .D(1'b0), .SE(scan_en), .SI(chain6[0]), .QN(chain6[1]));
  SDFHx1_ASAP7_75t_R u_chain6_flop2 (.CLK(clk_dsp), .D(1'b0), .SE(scan_en), .SI(chain6[1]), .QN(chain6[2]));
  assign scan_out[6] = chain6[2];

  wire [2:0] chain7;
  SDFHx1_ASAP7_75t_R u_chain7_flop0 (.CLK(clk_dsp), .D(1'b0), .SE(scan_en), .SI(scan_in[7]), .QN(chain7[0]));
  SDFHx1_ASAP7_75t_R u_chain7_flop1 (.CLK(clk_dsp), .D(1'b0), .SE(scan_en), .SI(chain7[0]), .QN(chain7[1]));
  SDFHx1_ASAP7_75t_R u_chain7_flop2 (.CLK(clk_dsp), .D(1'b0), .SE(scan_en), .SI(chain7[1]), .QN(chain7[2]));
  assign scan_out[7] = chain7[2];

endmodule
