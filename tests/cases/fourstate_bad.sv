// ============================================================================
// fourstate_bad.sv : partition whose result valid has no reset
// ============================================================================

// The result valid register holds its value until a record starts, and
// reset does not reach it, so res_valid stays unknown.

module cne_subcarrier (
  input  logic         clk_dsp,
  input  logic         rst_dsp_n,
  input  logic [127:0] tap_data,
  input  logic         tap_valid,
  output logic         tap_ready,
  input  logic         cfg_write,
  input  logic [3:0]   cfg_addr,
  input  logic [31:0]  cfg_data,
  output logic [31:0]  res_data,
  output logic         res_valid,
  output logic         res_last,
  input  logic         res_ready,
  output logic [15:0]  status,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  logic run;
  logic record_start;

  always_ff @(posedge clk_dsp) begin
    if (!rst_dsp_n) begin
      run <= 1'b0;
    end else if (cfg_write && cfg_addr == 4'd0) begin
      run <= cfg_data[0];
    end
  end

  assign record_start = 1'b0;

  always_ff @(posedge clk_dsp) begin
    res_valid <= res_valid | record_start;
  end

  assign tap_ready = rst_dsp_n & run;
  assign res_data  = '0;
  assign res_last  = 1'b0;
  assign status    = {15'd0, run};
  assign scan_out  = '0;

endmodule
