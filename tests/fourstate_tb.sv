// ============================================================================
// fourstate_tb.sv : control outputs known after reset, four states
// ============================================================================

`timescale 1ns/1ps

module fourstate_tb;

  localparam int RESET_CYCLES = 100;
  localparam int RUN_CYCLES   = 1500;
  localparam int BURSTS       = 3;
  localparam int BEATS        = 96;

  logic clk_dsp = 1'b0;
  logic rst_dsp_n = 1'b0;
  bit   checking = 1'b0;
  int   unknown_count = 0;
  int   checked_cycles = 0;

  always #0.5 clk_dsp = ~clk_dsp;

  // First cycle and output in which an unknown was seen
  string first_unknown = "";

  function automatic void note_unknown(string name, logic [63:0] value, int width);
    logic [63:0] mask;
    mask = (width >= 64) ? '1 : ((64'd1 << width) - 1);
    if ($isunknown(value & mask)) begin
      unknown_count++;
      if (first_unknown == "") begin
        first_unknown = $sformatf("%s = 'h%0h at %0t ps", name, value & mask, $time);
      end
    end
  endfunction

`ifdef FOURSTATE_TOP

  // ==========================================================================
  // Top level
  // ==========================================================================

  logic          clk_mon = 1'b0;
  logic          rst_mon_n = 1'b0;
  logic [1023:0] tap_data = '0;
  logic [7:0]    tap_valid = '0;
  wire  [7:0]    tap_ready;
  logic [31:0]   mon_cfg_data = '0;
  logic          mon_cfg_valid = 1'b0;
  logic          mon_cfg_last = 1'b0;
  wire           mon_cfg_ready;
  wire  [63:0]   mon_res_data;
  wire           mon_res_valid;
  wire           mon_res_last;

  // clk_mon runs asynchronously, with its edges between those of clk_dsp.
  initial begin
    #0.3;
    forever #1 clk_mon = ~clk_mon;
  end

  zorilla_cne dut (
    .clk_dsp       (clk_dsp),
    .clk_mon       (clk_mon),
    .rst_dsp_n     (rst_dsp_n),
    .rst_mon_n     (rst_mon_n),
    .tap_data      (tap_data),
    .tap_valid     (tap_valid),
    .tap_ready     (tap_ready),
    .mon_cfg_data  (mon_cfg_data),
    .mon_cfg_valid (mon_cfg_valid),
    .mon_cfg_last  (mon_cfg_last),
    .mon_cfg_ready (mon_cfg_ready),
    .mon_res_data  (mon_res_data),
    .mon_res_valid (mon_res_valid),
    .mon_res_last  (mon_res_last),
    .mon_res_ready (1'b1),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      ()
  );

  // Partition pins, the same in the RTL and in the netlists
  wire [7:0] part_tap_ready = {dut.u_sc7.tap_ready, dut.u_sc6.tap_ready, dut.u_sc5.tap_ready, dut.u_sc4.tap_ready,
                               dut.u_sc3.tap_ready, dut.u_sc2.tap_ready, dut.u_sc1.tap_ready, dut.u_sc0.tap_ready};
  wire [7:0] part_res_valid = {dut.u_sc7.res_valid, dut.u_sc6.res_valid, dut.u_sc5.res_valid, dut.u_sc4.res_valid,
                               dut.u_sc3.res_valid, dut.u_sc2.res_valid, dut.u_sc1.res_valid, dut.u_sc0.res_valid};
  wire [7:0] part_res_last  = {dut.u_sc7.res_last, dut.u_sc6.res_last, dut.u_sc5.res_last, dut.u_sc4.res_last,
                               dut.u_sc3.res_last, dut.u_sc2.res_last, dut.u_sc1.res_last, dut.u_sc0.res_last};
  wire [15:0] part_status [8];
  assign part_status[0] = dut.u_sc0.status;
  assign part_status[1] = dut.u_sc1.status;
  assign part_status[2] = dut.u_sc2.status;
  assign part_status[3] = dut.u_sc3.status;
  assign part_status[4] = dut.u_sc4.status;
  assign part_status[5] = dut.u_sc5.status;
  assign part_status[6] = dut.u_sc6.status;
  assign part_status[7] = dut.u_sc7.status;

  always @(negedge clk_dsp) begin
    if (checking) begin
      checked_cycles++;
      note_unknown("tap_ready", tap_ready, 8);
      note_unknown("u_scN.tap_ready", part_tap_ready, 8);
      note_unknown("u_scN.res_valid", part_res_valid, 8);
      note_unknown("u_scN.res_last", part_res_last, 8);
      for (int s = 0; s < 8; s++) begin
        note_unknown($sformatf("u_sc%0d.status", s), part_status[s], 16);
      end
    end
  end

  always @(negedge clk_mon) begin
    if (checking) begin
      note_unknown("mon_cfg_ready", mon_cfg_ready, 1);
      note_unknown("mon_res_valid", mon_res_valid, 1);
      note_unknown("mon_res_last", mon_res_last, 1);
    end
  end

  // One broadcast packet: CONTROL.run = 1 in every partition
  task automatic send_run_packet();
    logic [31:0] words [2];
    words[0] = {4'd1, 4'd15, 20'd0, 4'd0};
    words[1] = 32'd1;
    for (int word = 0; word < 2; word++) begin
      @(posedge clk_mon);
      mon_cfg_data  <= words[word];
      mon_cfg_last  <= (word == 1);
      mon_cfg_valid <= 1'b1;
      do begin
        @(posedge clk_mon);
      end while (!mon_cfg_ready);
      mon_cfg_valid <= 1'b0;
      mon_cfg_last  <= 1'b0;
    end
  endtask

  // Bursts on every lane; a burst starts only on a ready lane and then
  // moves without a gap.
  task automatic send_bursts();
    for (int burst = 0; burst < BURSTS; burst++) begin
      @(posedge clk_dsp);
      tap_valid <= '0;
      repeat (4) @(posedge clk_dsp);
      for (int beat = 0; beat < BEATS; beat++) begin
        for (int word = 0; word < 32; word++) begin
          tap_data[32 * word +: 32] <= $urandom();
        end
        tap_valid <= tap_ready;
        @(posedge clk_dsp);
      end
      tap_valid <= '0;
    end
  endtask

  initial begin
    repeat (RESET_CYCLES) @(posedge clk_dsp);
    rst_dsp_n <= 1'b1;
    @(posedge clk_mon);
    rst_mon_n <= 1'b1;
    checking = 1'b1;
    repeat (40) @(posedge clk_mon);
    send_run_packet();
    repeat (64) @(posedge clk_dsp);
    send_bursts();
    repeat (RUN_CYCLES) @(posedge clk_dsp);
    finish_run();
  end

`else

  // ==========================================================================
  // Partition
  // ==========================================================================

  logic [127:0] tap_data = '0;
  logic         tap_valid = 1'b0;
  wire          tap_ready;
  logic         cfg_write = 1'b0;
  logic [3:0]   cfg_addr = '0;
  logic [31:0]  cfg_data = '0;
  wire  [31:0]  res_data;
  wire          res_valid;
  wire          res_last;
  wire  [15:0]  status;

  cne_subcarrier dut (
    .clk_dsp   (clk_dsp),
    .rst_dsp_n (rst_dsp_n),
    .tap_data  (tap_data),
    .tap_valid (tap_valid),
    .tap_ready (tap_ready),
    .cfg_write (cfg_write),
    .cfg_addr  (cfg_addr),
    .cfg_data  (cfg_data),
    .res_data  (res_data),
    .res_valid (res_valid),
    .res_last  (res_last),
    .res_ready (1'b1),
    .status    (status),
    .scan_en   (1'b0),
    .scan_in   ('0),
    .scan_out  ()
  );

  always @(negedge clk_dsp) begin
    if (checking) begin
      checked_cycles++;
      note_unknown("tap_ready", tap_ready, 1);
      note_unknown("res_valid", res_valid, 1);
      note_unknown("res_last", res_last, 1);
      note_unknown("status", status, 16);
    end
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge clk_dsp);
    rst_dsp_n <= 1'b1;
    checking = 1'b1;
    repeat (16) @(posedge clk_dsp);

    // CONTROL.run = 1
    cfg_write <= 1'b1;
    cfg_addr  <= 4'd0;
    cfg_data  <= 32'd1;
    @(posedge clk_dsp);
    cfg_write <= 1'b0;
    repeat (16) @(posedge clk_dsp);

    // Bursts, each after an idle cycle and only while ready
    for (int burst = 0; burst < BURSTS; burst++) begin
      tap_valid <= 1'b0;
      repeat (4) @(posedge clk_dsp);
      for (int beat = 0; beat < BEATS; beat++) begin
        for (int word = 0; word < 4; word++) begin
          tap_data[32 * word +: 32] <= $urandom();
        end
        tap_valid <= tap_ready;
        @(posedge clk_dsp);
      end
    end
    tap_valid <= 1'b0;
    repeat (RUN_CYCLES) @(posedge clk_dsp);
    finish_run();
  end

`endif

  // ==========================================================================
  // Verdict
  // ==========================================================================

  task automatic finish_run();
    if (checked_cycles == 0) begin
      $error("FOURSTATE FAIL: no cycle was checked");
    end else if (unknown_count != 0) begin
      $error("FOURSTATE FAIL: %0d unknown control outputs after reset, first %s", unknown_count, first_unknown);
    end else begin
      $display("FOURSTATE PASS: control outputs known in all %0d cycles after reset", checked_cycles);
    end
    $finish;
  endtask

endmodule
