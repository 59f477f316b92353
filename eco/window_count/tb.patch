A partition testbench run of 18 windows at w = 4, whose window numbers
pass 15, as a patch applied to a copy of stepping A's testbench outside the
sign-off.

--- tb/cne_subcarrier_tb.sv
+++ tb/cne_subcarrier_tb.sv
@@ -25,6 +25,8 @@
   localparam int GAP_STEP          = 151;
   localparam int LEVEL_BIN_X       = 37;
   localparam int LEVEL_BIN_Y       = 101;
+  localparam int COUNT_WINDOWS     = 18;
+  localparam int COUNT_WATCHDOG    = 1_000_000;
 
   // When the last but one burst of a window has been taken, up to four
   // blocks of two captured bursts are still to be processed.
@@ -149,6 +151,7 @@
   int     errors            = 0;
   bit     finished          = 1'b0;
   longint cycle             = 0;
+  longint watchdog_cycles   = WATCHDOG_CYCLES;
   int     tone_bin;
   int     cut_beat;
   int     forced_style      = -1;
@@ -225,9 +228,12 @@
     end
   endfunction
 
+  // A test can raise the limit while it runs
   initial begin
-    repeat (WATCHDOG_CYCLES) @(posedge clk_dsp);
-    fail($sformatf("watchdog expired after %0d cycles", WATCHDOG_CYCLES));
+    while (cycle < watchdog_cycles) begin
+      @(posedge clk_dsp);
+    end
+    fail($sformatf("watchdog expired after %0d cycles", watchdog_cycles));
     finish_bench();
   end
 
@@ -883,6 +889,23 @@
     finish_records();
   endtask
 
+  // Window numbers past 15, so that every bit of the header's window number
+  // up to bit 4 is seen at 1. Each record is checked against the model.
+  task automatic run_window_count();
+    watchdog_cycles = COUNT_WATCHDOG;
+    apply_reset(RESET_CYCLES);
+    start_run();
+    for (int b = 0; b < COUNT_WINDOWS * BURSTS_PER_WINDOW; b++) begin
+      new_burst_and_send();
+    end
+    wait_records(RECORD_TIMEOUT);
+    if (window_times.size() != COUNT_WINDOWS) begin
+      fail($sformatf("%0d windows ended, expected %0d", window_times.size(), COUNT_WINDOWS));
+    end
+    $display("BENCH window_count: %0d windows, numbers 0 to %0d, in %0d cycles", window_times.size(),
+             window_times.size() - 1, cycle);
+  endtask
+
   task automatic run_gaps();
     apply_reset(RESET_CYCLES);
     start_run();
@@ -980,6 +1003,7 @@
       "exponent": run_exponent();
       "levels":   run_levels();
       "gaps":     run_gaps();
+      "window_count": run_window_count();
       default:    fail($sformatf("unknown test %s", test_name));
     endcase
     idle(200);
