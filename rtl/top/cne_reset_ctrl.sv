// ============================================================================
// cne_reset_ctrl.sv : reset synchronizers, distribution and link reset order
// ============================================================================

module cne_reset_ctrl (
  input  logic       clk_dsp,
  input  logic       clk_mon,
  input  logic       rst_dsp_n,
  input  logic       rst_mon_n,

  // clk_dsp side
  output logic [7:0] part_reset_n,
  output logic       west_reset_n,
  output logic       east_reset_n,
  output logic       dsp_link_open,
  output logic       dsp_link_clear,

  // clk_mon side
  output logic       mon_reset_n,
  output logic       mon_link_open,
  output logic       mon_link_clear
);

  // The monitor side stops using the FIFOs at most 5 clk_mon cycles (10 ns)
  // after a reset edge. The clk_dsp side clears its pointers 24 cycles after
  // it sees the reset, at least 27 ns after the edge.
  localparam int DSP_CLOSE_CYCLES = 24;
  localparam int DSP_OPEN_CYCLES  = 2;

  // The clk_dsp side stops within 4 ns, and the clk_mon side clears 8 cycles
  // after it sees the reset. The longer reopen delay opens the monitor ports
  // after the clk_dsp side.
  localparam int MON_CLOSE_CYCLES = 8;
  localparam int MON_OPEN_CYCLES  = 4;

  // ==========================================================================
  // clk_dsp domain
  // ==========================================================================

  logic                        dsp_run_dsp;
  logic                        mon_run_dsp;
  logic                        dsp_core_n;
  logic                        dsp_request;
  logic [DSP_CLOSE_CYCLES-1:0] dsp_history;

  cne_sync u_sync_dsp_dsp (
    .clk (clk_dsp),
    .d   (rst_dsp_n),
    .q   (dsp_run_dsp)
  );

  cne_sync u_sync_mon_dsp (
    .clk (clk_dsp),
    .d   (rst_mon_n),
    .q   (mon_run_dsp)
  );

  // reset distribution
  always_ff @(posedge clk_dsp) begin
    dsp_core_n   <= dsp_run_dsp;
    part_reset_n <= {8{dsp_core_n}};
    west_reset_n <= dsp_core_n;
    east_reset_n <= dsp_core_n;
  end

  // link sequence
  always_ff @(posedge clk_dsp) begin
    dsp_request    <= !(dsp_run_dsp && mon_run_dsp);
    dsp_history    <= {dsp_history[DSP_CLOSE_CYCLES-2:0], dsp_request};
    dsp_link_clear <= &dsp_history;
    dsp_link_open  <= dsp_run_dsp && mon_run_dsp && !dsp_request && !(|dsp_history[DSP_OPEN_CYCLES-1:0]);
  end

  // ==========================================================================
  // clk_mon domain
  // ==========================================================================

  logic                        mon_run_mon;
  logic                        dsp_run_mon;
  logic                        mon_core_n;
  logic                        mon_request;
  logic [MON_CLOSE_CYCLES-1:0] mon_history;

  cne_sync u_sync_mon_mon (
    .clk (clk_mon),
    .d   (rst_mon_n),
    .q   (mon_run_mon)
  );

  cne_sync u_sync_dsp_mon (
    .clk (clk_mon),
    .d   (rst_dsp_n),
    .q   (dsp_run_mon)
  );

  // reset distribution
  always_ff @(posedge clk_mon) begin
    mon_core_n  <= mon_run_mon;
    mon_reset_n <= mon_core_n;
  end

  // link sequence
  always_ff @(posedge clk_mon) begin
    mon_request    <= !(mon_run_mon && dsp_run_mon);
    mon_history    <= {mon_history[MON_CLOSE_CYCLES-2:0], mon_request};
    mon_link_clear <= &mon_history;
    mon_link_open  <= mon_run_mon && dsp_run_mon && !mon_request && !(|mon_history[MON_OPEN_CYCLES-1:0]);
  end

endmodule
