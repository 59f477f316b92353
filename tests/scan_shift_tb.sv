// ============================================================================
// scan_shift_tb.sv : shift bench for every scan chain of a netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS     = 8;
  localparam int  CHECK_BITS = 256;
  localparam time PERIOD     = 10ns;

  logic              clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  int chains_described;
  int length [CHAINS];
  int inversions [CHAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  bit pattern [CHAINS][$];
  logic [31:0] state [CHAINS];

  always #(PERIOD / 2) clock = ~clock;

  // ==========================================================================
  // Netlist in shift mode
  // ==========================================================================

  // Both clocks come from the one tester clock, functional inputs rest at 0
  // and scan enable is held at 1.
`ifdef SCAN_TOP
  zorilla_cne dut (
    .clk_dsp       (clock),
    .clk_mon       (clock),
    .rst_dsp_n     (1'b0),
    .rst_mon_n     (1'b0),
    .tap_data      ('0),
    .tap_valid     ('0),
    .tap_ready     (),
    .mon_cfg_data  ('0),
    .mon_cfg_valid (1'b0),
    .mon_cfg_last  (1'b0),
    .mon_cfg_ready (),
    .mon_res_data  (),
    .mon_res_valid (),
    .mon_res_last  (),
    .mon_res_ready (1'b0),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`else
  cne_subcarrier dut (
    .clk_dsp   (clock),
    .rst_dsp_n (1'b0),
    .tap_data  ('0),
    .tap_valid (1'b0),
    .tap_ready (),
    .cfg_write (1'b0),
    .cfg_addr  ('0),
    .cfg_data  ('0),
    .res_data  (),
    .res_valid (),
    .res_last  (),
    .res_ready (1'b0),
    .status    (),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`endif

  // ==========================================================================
  // Chain description
  // ==========================================================================

  initial begin
    int longest;
    int cycles;
    bit failed;

    if (!$value$plusargs("chains=%d", chains_described) || chains_described != CHAINS) begin
      $fatal(1, "SCAN FAIL: the chain description must give %0d chains", CHAINS);
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("inversions%0d=%%d", chain), inversions[chain])) begin
        $fatal(1, "SCAN FAIL: no length or inversion count for chain %0d", chain);
      end
      if (length[chain] < 1) begin
        $fatal(1, "SCAN FAIL: chain %0d has length %0d", chain, length[chain]);
      end
      longest = (length[chain] > longest) ? length[chain] : longest;
      state[chain] = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
      first_mismatch[chain] = -1;
    end

    // ========================================================================
    // Shift
    // ========================================================================

    // scan_in changes on the falling edge. After m rising edges, scan_out of
    // a chain of length L shows the bit driven before edge m - L + 1, which
    // each flop has inverted once.
    cycles = longest + CHECK_BITS;
    for (int edges = 0; edges <= cycles; edges++) begin
      if (edges > 0) begin
        @(negedge clock);
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        int index;
        logic expected;
        index = edges - length[chain];
        if (index >= 0 && index < CHECK_BITS) begin
          expected = pattern[chain][index] ^ inversions[chain][0];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (first_mismatch[chain] < 0) begin
              first_mismatch[chain] = index;
            end
          end
        end
        state[chain] = state[chain] ^ (state[chain] << 13);
        state[chain] = state[chain] ^ (state[chain] >> 17);
        state[chain] = state[chain] ^ (state[chain] << 5);
        pattern[chain].push_back(state[chain][0]);
        scan_in[chain] = state[chain][0];
      end
    end

    // ========================================================================
    // Verdict
    // ========================================================================

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: length %0d, inversions %0d, %0d bits compared, %0d mismatches%s",
               chain, length[chain], inversions[chain], compared[chain], mismatches[chain],
               (first_mismatch[chain] < 0) ? "" : $sformatf(", first at bit %0d", first_mismatch[chain]));
      if (mismatches[chain] != 0 || compared[chain] != CHECK_BITS) begin
        failed = 1;
      end
    end
    if (failed) begin
      $error("SCAN FAIL: a chain did not deliver its pattern after its length");
    end else begin
      $display("SCAN PASS: %0d chains, %0d bits each after up to %0d flops", CHAINS, CHECK_BITS, longest);
    end
    $finish;
  end

endmodule
