Top testbench run reset_abandoned, in which rst_dsp_n is asserted while
every partition holds a window that run abandoned, as a patch applied to a
copy of stepping A's testbench outside the sign-off.

--- /dev/null
+++ tb/zorilla_cne_reset_abandoned.svh
@@ -0,0 +1,92 @@
+// ============================================================================
+// zorilla_cne_reset_abandoned.svh : rst_dsp_n while windows are abandoned
+// ============================================================================
+
+  // Run reset_abandoned. Every subcarrier runs at w = 4 and takes the first
+  // seven bursts of a window, which are then processed, and the window's
+  // eighth burst with the partition idle. One broadcast packet clears run
+  // after each window's last block has been counted and before its window
+  // end, so that every sequencer marks its window abandoned (design
+  // specification, section 3.6), and rst_dsp_n is asserted while the marks
+  // stand. After the release run is set again, and each subcarrier's next
+  // eight bursts must come out as window 0, four records, and the eight after
+  // them as window 1. A mark that outlived the reset would drop window 0.
+  //
+  // The set-up reads the eight marks inside the partitions at the assertion
+  // and fails unless all are set. It names RTL signals, so the run is for the
+  // RTL alone.
+
+  localparam int ABANDON_DRAIN       = 10_000;
+  localparam int ABANDON_CLEAR       = 3_700;
+  localparam int ABANDON_HOLD        = 200;
+  localparam int ABANDON_RECORD_WAIT = 60_000;
+
+  wire [7:0] abandon_marks = {dut.u_sc7.u_sequencer.window_abandoned, dut.u_sc6.u_sequencer.window_abandoned,
+                              dut.u_sc5.u_sequencer.window_abandoned, dut.u_sc4.u_sequencer.window_abandoned,
+                              dut.u_sc3.u_sequencer.window_abandoned, dut.u_sc2.u_sequencer.window_abandoned,
+                              dut.u_sc1.u_sequencer.window_abandoned, dut.u_sc0.u_sequencer.window_abandoned};
+
+  task automatic test_reset_abandoned();
+    config_packet clear;
+    longint       end_cycle;
+    longint       done_cycle;
+    int           records;
+
+    start_up();
+    void'(send_write(BROADCAST, 1, 32'd4));
+    void'(send_write(BROADCAST, 0, 32'd1));
+    wait_config();
+
+    // Seven bursts of the window, processed
+    for (int s = 0; s < SUBCARRIERS; s++) begin
+      send_bursts(s, WINDOW_BURSTS - 1);
+    end
+    wait_captured(8'hFF, WINDOW_BURSTS - 1);
+    wait_dsp(ABANDON_DRAIN);
+
+    // The last burst, then run cleared before the window ends
+    for (int s = 0; s < SUBCARRIERS; s++) begin
+      send_bursts(s, 1);
+    end
+    wait_captured(8'hFF, WINDOW_BURSTS);
+    end_cycle = 0;
+    for (int s = 0; s < SUBCARRIERS; s++) begin
+      end_cycle = (track_end_cycle[s] > end_cycle) ? track_end_cycle[s] : end_cycle;
+    end
+    while (dsp_cycle < end_cycle + ABANDON_CLEAR) begin
+      @(negedge clk_dsp);
+    end
+    clear = send_write(BROADCAST, 0, 32'd0);
+    while (!clear.done) begin
+      @(negedge clk_dsp);
+    end
+    done_cycle = dsp_cycle;
+    wait_dsp(ABANDON_HOLD);
+    if (abandon_marks != 8'hFF) begin
+      fail($sformatf("reset_abandoned set-up missed: windows marked abandoned %b at the reset", abandon_marks));
+    end
+    if (records_received != 0) begin
+      fail($sformatf("%0d records sent before the reset, expected none", records_received));
+    end
+    $display("BENCH reset_abandoned: packet clearing run done %0d cycles after the last burst, reset at %0d, marks %b",
+             done_cycle - end_cycle, dsp_cycle - end_cycle, abandon_marks);
+    pulse_dsp_reset();
+    wait_tap_open(8'hFF);
+
+    // Windows 0 and 1 from the first burst after the set, each awaited whole
+    void'(send_write(BROADCAST, 0, 32'd1));
+    wait_config();
+    for (int window = 0; window < 2; window++) begin
+      records = records_received;
+      for (int s = 0; s < SUBCARRIERS; s++) begin
+        send_bursts(s, WINDOW_BURSTS);
+      end
+      wait_captured(8'hFF, (window + 1) * WINDOW_BURSTS);
+      wait_records(ABANDON_RECORD_WAIT);
+      $display("BENCH reset_abandoned: window %0d after the reset, %0d records", window, records_received - records);
+      if (records_received - records != 4 * SUBCARRIERS) begin
+        fail($sformatf("window %0d after the reset: %0d records, expected %0d", window, records_received - records,
+                       4 * SUBCARRIERS));
+      end
+    end
+  endtask
--- tb/zorilla_cne_tb.sv
+++ tb/zorilla_cne_tb.sv
@@ -1037,6 +1037,7 @@
   endtask
 
   `include "zorilla_cne_restart.svh"
+  `include "zorilla_cne_reset_abandoned.svh"
 
   // ==========================================================================
   // Test plan
@@ -1595,6 +1596,7 @@
         test_restart();
       end
       "windows":     test_windows();
+      "reset_abandoned": test_reset_abandoned();
       default:       fail($sformatf("unknown test %s", test_name));
     endcase
 
