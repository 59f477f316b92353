Stepping D: the model's window flag and window_overflow (status bit 13),
checks of bits 12 and 13 in every record header at both levels, a later
test-only RAM load, the top's window overflow runs, and a unit testbench
of the status overflow bits. The partition testbench also has window_long,
a run that ends a saturated window of 2^14 blocks.

--- model/cne_model_pkg.sv
+++ model/cne_model_pkg.sv
@@ -248,7 +248,22 @@
   // ==========================================================================
 
   class cne_top_record;
+
     logic [63:0] beat [TOP_BEATS];
+
+    // The header takes the status of the cycle in which the top forms it.
+    // Entry 0 is the status at the window end, and a register write that
+    // changes the status before the header is formed adds the status it
+    // leaves. first_change counts the partition's earlier changes.
+    logic [15:0] status [$];
+    int          first_change;
+
+    function void note_change(input logic [15:0] changed, input logic [15:0] after);
+      logic [15:0] last;
+      last = status[status.size() - 1];
+      status.push_back((last & ~changed) | (after & changed));
+    endfunction
+
   endclass
 
   // s = leading zeros of P, R = min(floor(2^47 / (P << s)), 65535)
@@ -328,9 +343,11 @@
     bit          framing_error;
     bit          window_error;
     bit          noise_overflow;
+    bit          window_overflow;
 
     // Window state
     bit          clear_pending;
+    bit          window_saturated;
     int          blocks_in_window;
     int          window_number;
     int          blocks_processed;
@@ -343,11 +360,14 @@
     int unsigned power    [2];
     int          noise_carries;
 
-    // Saturated updates, one per word of bins k and k + 128 whose sum carried
+    // Saturated updates, one per word of bins k and k + 128 whose sum
+    // carried, and the number of the last block that had one
     int          noise_saturations;
+    int          saturated_block;
 
-    // Test-only bank load, taken after the next block as the RAM model takes it
-    bit          noise_load_armed;
+    // Test-only bank load of each polarization after the given block, counted
+    // from the start of the run as the RAM model counts 128 writes a block
+    int          noise_load_block [2];
     logic [63:0] noise_load_word;
 
     // Expected records in send order, and the same as a beat stream
@@ -358,7 +378,9 @@
     cne_transform engine;
 
     function new();
-      engine = new();
+      engine           = new();
+      noise_load_block = '{-1, -1};
+      saturated_block  = -1;
       reset();
     endfunction
 
@@ -373,6 +395,7 @@
       framing_error     = 1'b0;
       window_error      = 1'b0;
       noise_overflow    = 1'b0;
+      window_overflow   = 1'b0;
       noise_carries     = 0;
       noise_saturations = 0;
       restart_window();
@@ -383,6 +406,7 @@
 
     function void restart_window();
       clear_pending    = 1'b1;
+      window_saturated = 1'b0;
       blocks_in_window = 0;
       window_number    = 0;
     endfunction
@@ -434,24 +458,27 @@
 
     // Window end (bit 3) is left 0 here because it depends on cycle timing.
     function logic [15:0] status();
-      return {3'd0, noise_overflow, 4'd0, 4'(window_in_force), 1'b0, window_error, framing_error, run};
+      return {2'd0, window_overflow, noise_overflow, 4'd0, 4'(window_in_force), 1'b0, window_error, framing_error, run};
     endfunction
 
     // Every noise word of both polarizations takes the given value once the
     // next block has updated it
     function void load_noise_after_block(input logic [63:0] word);
-      noise_load_armed = 1'b1;
-      noise_load_word  = word;
+      load_noise_at_block(word, 0, blocks_processed + 1);
+      load_noise_at_block(word, 1, blocks_processed + 1);
     endfunction
 
-    function void load_noise();
-      for (int p = 0; p < 2; p++) begin
-        for (int k = 0; k < NOISE_WORDS; k++) begin
-          noise[p][k]               = noise_load_word[31:0];
-          noise[p][k + NOISE_WORDS] = noise_load_word[63:32];
-        end
+    function void load_noise_at_block(input logic [63:0] word, input int p, input int block);
+      noise_load_word     = word;
+      noise_load_block[p] = block;
+    endfunction
+
+    function void load_noise(input int p);
+      for (int k = 0; k < NOISE_WORDS; k++) begin
+        noise[p][k]               = noise_load_word[31:0];
+        noise[p][k + NOISE_WORDS] = noise_load_word[63:32];
       end
-      noise_load_armed = 1'b0;
+      noise_load_block[p] = -1;
     endfunction
 
     // ------------------------------------------------------------------------
@@ -500,11 +527,13 @@
         update_spectra(p, error_re, error_im, decision_re, decision_im, clear);
         update_power(p, block_power[p], clear);
       end
-      if (noise_load_armed) begin
-        load_noise();
+      blocks_processed++;
+      for (int p = 0; p < 2; p++) begin
+        if (noise_load_block[p] == blocks_processed) begin
+          load_noise(p);
+        end
       end
 
-      blocks_processed++;
       blocks_in_window++;
       if (blocks_in_window == (1 << window_in_force)) begin
         window_end();
@@ -568,7 +597,9 @@
       for (int i = 0; i < NOISE_WORDS; i++) begin
         if (word_carry[i]) begin
           noise_saturations++;
-          noise_overflow = 1'b1;
+          noise_overflow   = 1'b1;
+          window_saturated = 1'b1;
+          saturated_block  = blocks_processed + 1;
         end
       end
     endfunction
@@ -585,7 +616,10 @@
     // Window end
     // ------------------------------------------------------------------------
 
+    // The window's flag passes to window_overflow, which its records carry
     function void window_end();
+      window_overflow  = window_saturated;
+      window_saturated = 1'b0;
       for (int p = 0; p < 2; p++) begin
         add_record(KIND_IMPULSE, p);
       end
--- tb/cne_subcarrier_tb.sv
+++ tb/cne_subcarrier_tb.sv
@@ -47,6 +47,10 @@
   localparam int BLOCK_DRAIN       = 7000;
   localparam int CLEAR_SETTLE      = 4;
 
+  // A window of 2^14 blocks, about 35 million cycles
+  localparam int LONG_WINDOW       = 14;
+  localparam int LONG_WATCHDOG     = 40_000_000;
+
   localparam logic [3:0] CONTROL = 4'd0;
   localparam logic [3:0] WINDOW  = 4'd1;
 
@@ -156,6 +160,7 @@
   int     errors            = 0;
   bit     finished          = 1'b0;
   longint cycle             = 0;
+  longint watchdog_cycles   = WATCHDOG_CYCLES;
   int     tone_bin;
   int     cut_beat;
   int     forced_style      = -1;
@@ -203,11 +208,13 @@
   int     reset_cycles      = 0;
   bit     reset_acted       = 1'b0;
 
-  // Noise overflow
+  // Noise and window overflow
   bit     clear_held        = 1'b0;
   int     overflow_cycles   = 0;
   int     headers_set       = 0;
   int     headers_clear     = 0;
+  int     headers_window    = 0;
+  bit     window_flag_prev  = 1'b0;
 
   // ==========================================================================
   // Failure reporting
@@ -222,6 +229,7 @@
              cycle, bursts_taken, records_received, ready_falls, expected_falls, model.engine.saturations);
     $display("BENCH noise_overflow set in %0d cycles under clear_status, in %0d record headers, clear in %0d",
              overflow_cycles, headers_set, headers_clear);
+    $display("BENCH window_overflow set in %0d record headers", headers_window);
     if (errors == 0) begin
       $display("BENCH PASS");
       $finish;
@@ -240,9 +248,12 @@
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
 
@@ -315,10 +326,16 @@
       check_result();
     end
 
-    if (reset_acted && ({status[15:13], status[11:8]} !== 7'd0)) begin
+    if (reset_acted && ({status[15:14], status[11:8]} !== 6'd0)) begin
       fail($sformatf("reserved status bits set in %h", status));
     end
 
+    // window_overflow moves only with the rise of window_end, or in reset
+    if (reset_acted && rst_dsp_n && (status[13] !== window_flag_prev) && !(status[3] && !status_end_prev)) begin
+      fail($sformatf("STATUS.window_overflow changed to %b outside a window end", status[13]));
+    end
+    window_flag_prev = status[13];
+
     // The model runs ahead of the design, so the bit may lag it but never lead it
     if (reset_acted && rst_dsp_n && (status[12] !== 1'b0) && (model.noise_saturations == 0)) begin
       fail("STATUS.noise_overflow set with no saturated update");
@@ -384,18 +401,26 @@
       window_times.push_back(cycle);
     end
 
-    // Each header leaves with noise_overflow as it stood at its window end
+    // Each header leaves with noise_overflow and window_overflow as they stood
+    // at its window end
     if ((beat_in_record == 0) && (model.pending_records() > 0)) begin
       record = model.pop_record();
       if (status[12] !== record.status[12]) begin
         fail($sformatf("record %0d header: STATUS.noise_overflow %b, expected %b", records_received, status[12],
                        record.status[12]));
       end
+      if (status[13] !== record.status[13]) begin
+        fail($sformatf("record %0d header: STATUS.window_overflow %b, expected %b", records_received, status[13],
+                       record.status[13]));
+      end
       if (record.status[12]) begin
         headers_set++;
       end else begin
         headers_clear++;
       end
+      if (record.status[13]) begin
+        headers_window++;
+      end
     end
 
     beat_in_record++;
@@ -689,6 +714,15 @@
   //
   //   large     One window at w = 6 with random res_ready, for larger block
   //             exponents and saturation in the inverse transform.
+  //   window_long
+  //             Noise banks loaded as in saturate, with all ones so that
+  //             they saturate at w = 14, and one burst of full-scale errors
+  //             sent as fast as ready allows for the 2^14 blocks of a
+  //             window, about 35 million cycles. Every header of that
+  //             window has window_overflow and noise_overflow set. After
+  //             clear_status, a window at w = 4 sends them both clear. The
+  //             run is far longer than a sign-off run and is made by make
+  //             test-d-window-long.
   //   saturate  Noise banks loaded with +ram_load_word by the RAM model after
   //             the first block, at w = 15, and full-scale errors. The bit
   //             sets on the first saturated update, clear_status clears it,
@@ -699,9 +733,9 @@
   //
   //   Every run checks the transform and record conversion of the model first,
   //   keeps the reserved status bits at 0 and noise_overflow at 0 until the
-  //   model saturates, checks noise_overflow at every record header, and ends
-  //   with both halves free and tap_ready high. While run is 0, tap_ready
-  //   stays high.
+  //   model saturates, and lets window_overflow change only as window_end
+  //   rises. It checks both bits at every record header and ends with both
+  //   halves free and tap_ready high. While run is 0, tap_ready stays high.
 
   task automatic run_workload();
     int    windows;
@@ -1078,6 +1112,71 @@
     end
   endtask
 
+  task automatic run_window_long();
+    beat_t       beats [BURST_BEATS];
+    logic [63:0] load_word;
+    if (!$value$plusargs("ram_load_word=%h", load_word)) begin
+      fail("window_long needs +ram_load and +ram_load_word");
+      return;
+    end
+    watchdog_cycles = LONG_WATCHDOG;
+    apply_reset(RESET_CYCLES);
+    write_register(WINDOW, 32'(LONG_WINDOW));
+    model.load_noise_after_block(load_word);
+    start_run();
+
+    // The window that saturates, with w = 4 requested for the next one
+    make_burst(beats, STYLE_OVERFLOW);
+    for (int b = 0; b < (1 << LONG_WINDOW) / 2; b++) begin
+      send_burst(beats, 0, 0, 1'b1);
+      if (b == (1 << LONG_WINDOW) / 4) begin
+        write_register(WINDOW, 32'd4);
+        idle(CONFIG_SETTLE);
+        check_status("mid-window");
+        if (!status[12]) begin
+          fail("STATUS.noise_overflow not set in the long window");
+        end
+      end
+    end
+    fork
+      show_headers();
+    join_none
+    wait_records(RECORD_TIMEOUT);
+    idle(CONFIG_SETTLE);
+    check_status("after the long window");
+    if ((headers_window != 4) || (headers_set != 4)) begin
+      fail($sformatf("%0d headers with window_overflow set and %0d with noise_overflow, expected 4 and 4",
+                     headers_window, headers_set));
+    end
+
+    // clear_status leaves window_overflow, and a clean window clears it
+    write_register(CONTROL, 32'd3);
+    idle(CONFIG_SETTLE);
+    check_status("after clear_status");
+    send_bursts(BURSTS_PER_WINDOW, 0);
+    finish_records();
+    if ((headers_window != 4) || (headers_clear != 4)) begin
+      fail($sformatf("%0d headers with window_overflow set and %0d with noise_overflow clear, expected 4 and 4",
+                     headers_window, headers_clear));
+    end
+  endtask
+
+  // Header lines, sampled at the edge as the monitor samples the port
+  task automatic show_headers();
+    bit header;
+    header = 1'b1;
+    forever begin
+      @(posedge clk_dsp);
+      if (rst_dsp_n && res_valid && res_ready) begin
+        if (header) begin
+          $display("BENCH header window %0d kind %0d polarization %0d: status %h window_overflow %b noise_overflow %b",
+                   res_data[15:0], res_data[31:28], res_data[27], status, status[13], status[12]);
+        end
+        header = res_last;
+      end
+    end
+  endtask
+
   `include "cne_subcarrier_restart.svh"
 
   // ==========================================================================
@@ -1106,18 +1205,19 @@
 
     @(negedge clk_dsp);
     case (test_name)
-      "workload": run_workload();
-      "reset":    run_reset();
-      "window":   run_window();
-      "stall":    run_stall();
-      "framing":  run_framing();
-      "large":    run_large();
-      "latency":  run_latency();
-      "exponent": run_exponent();
-      "levels":   run_levels();
-      "gaps":     run_gaps();
-      "saturate": run_saturate();
-      default:    fail($sformatf("unknown test %s", test_name));
+      "workload":    run_workload();
+      "reset":       run_reset();
+      "window":      run_window();
+      "stall":       run_stall();
+      "framing":     run_framing();
+      "large":       run_large();
+      "latency":     run_latency();
+      "exponent":    run_exponent();
+      "levels":      run_levels();
+      "gaps":        run_gaps();
+      "saturate":    run_saturate();
+      "window_long": run_window_long();
+      default:       fail($sformatf("unknown test %s", test_name));
     endcase
     idle(200);
     if (model.pending_beats() != 0) begin
--- tb/zorilla_cne_tb.sv
+++ tb/zorilla_cne_tb.sv
@@ -73,6 +73,18 @@
   localparam int          OVERFLOW_BURSTS   = 3;
   localparam int          BLOCK_DRAIN       = 7000;
 
+  // Window overflow runs. A held window's first header is at the monitor's
+  // port once mon_res_valid rises, and the top has stopped moving beats of
+  // it HOLD_SETTLE cycles later. A window of 16 blocks takes 16 x 2,286
+  // cycles, which HOLD_CYCLES exceeds.
+  localparam int          CLEAR_TARGET      = 6;
+  localparam int          EARLY_TARGET      = 1;
+  localparam int          LATE_TARGET       = 6;
+  localparam int          HOLD_TARGET       = 3;
+  localparam int          HOLD_SETTLE       = 2000;
+  localparam int          HOLD_CYCLES       = 45000;
+  localparam int          RECORD_WAIT       = 60000;
+
   // ==========================================================================
   // Design under test
   // ==========================================================================
@@ -168,14 +180,29 @@
   bit                 run_uncertain    [SUBCARRIERS];
   longint             run_settle_cycle [SUBCARRIERS];
 
-  // Register write as the partition sees it
+  // Status changes of each partition by register writes
+  int                 status_changes   [SUBCARRIERS];
+
+  // Register write as the partition sees it. A header that the top has not
+  // formed yet can take the status that the write leaves.
   task automatic write_register(input int s, input logic [3:0] address, input logic [31:0] data);
-    bit run_before;
-    run_before = model[s].run;
+    bit          run_before;
+    logic [15:0] status_before;
+    logic [15:0] changed;
+    run_before    = model[s].run;
+    status_before = model[s].status();
     model[s].write_register(address, data);
     if (model[s].run != run_before) begin
       run_settle_cycle[s] = dsp_cycle + SETTLE_CYCLES;
     end
+
+    changed = status_before ^ model[s].status();
+    if (changed != 16'd0) begin
+      status_changes[s]++;
+      foreach (expected[s][i]) begin
+        expected[s][i].note_change(changed, model[s].status());
+      end
+    end
   endtask
 
   function automatic logic [31:0] header(input int opcode, input int target, input int address);
@@ -210,7 +237,9 @@
     cne_top_record  top;
     while (model[s].pending_records() > 0) begin
       record = model[s].pop_record();
-      top    = convert_record(record, s, model[s].status());
+      top    = convert_record(record, s, record.status);
+      top.status.push_back(record.status);
+      top.first_change = status_changes[s];
       expected[s].push_back(top);
     end
   endtask
@@ -554,6 +583,10 @@
   int            loss_limit       [SUBCARRIERS];
   int            records_received;
   int            headers_overflow [SUBCARRIERS];
+  int            headers_window   [SUBCARRIERS];
+  int            header_change    [SUBCARRIERS];
+  int            header_choice    [SUBCARRIERS][$];
+  logic [15:0]   header_status    [SUBCARRIERS][$];
   int            records_aborted;
   int            records_lost;
   int            records_flushed;
@@ -619,9 +652,10 @@
       if (data[44]) begin
         headers_overflow[s]++;
       end
-      if (((data ^ rx_record.beat[0]) & HEADER_MASK) != 64'd0) begin
-        fail($sformatf("%s beat 0: expected %h, got %h", describe(data), rx_record.beat[0], data));
+      if (data[45]) begin
+        headers_window[s]++;
       end
+      check_header(s, data);
     end
     if (last) begin
       fail("mon_res_last on a header beat");
@@ -635,6 +669,33 @@
     rx_count           = 1;
   endtask
 
+  // The header carries one of the status words that its record can take, and
+  // none older than the previous header of the subcarrier carried
+  function automatic void check_header(input int s, input logic [63:0] data);
+    logic [63:0] beat;
+    int          change;
+    string       choices;
+    change  = -1;
+    choices = "";
+    for (int i = 0; i < rx_record.status.size(); i++) begin
+      beat        = rx_record.beat[0];
+      beat[47:32] = rx_record.status[i];
+      choices     = {choices, $sformatf(" %h", rx_record.status[i])};
+      if ((change < 0) && (rx_record.first_change + i >= header_change[s]) &&
+          (((data ^ beat) & HEADER_MASK) == 64'd0)) begin
+        change = rx_record.first_change + i;
+      end
+    end
+    if (change < 0) begin
+      fail($sformatf("%s beat 0: expected %h with status%s, got %h", describe(data), rx_record.beat[0], choices,
+                     data));
+      return;
+    end
+    header_change[s] = change;
+    header_choice[s].push_back(change - rx_record.first_change);
+    header_status[s].push_back(data[47:32]);
+  endfunction
+
   task automatic receive_beat(input logic [63:0] data, input logic last);
     if (rx_count == 0) begin
       receive_header(data, last);
@@ -1095,6 +1156,42 @@
   //                sends headers with status bit 12 set, while subcarrier 4
   //                beside it sends them clear, and after clear_status the
   //                next window's headers have it clear.
+  //
+  //   A noise accumulator can saturate only at w = 14 or 15, and no run can
+  //   end a window of 2^14 blocks, so window_overflow stays 0 in every
+  //   header. The runs below saturate in windows that run abandons, or that
+  //   follow a window at w = 4, and check bits 12 and 13 of every header
+  //   against the model.
+  //
+  //   status_clear   Subcarrier 6 saturates at w = 15 and starts a window at
+  //                  w = 4, whose records the monitor holds once the first
+  //                  header is at its port. One packet then writes
+  //                  clear_status and an out-of-range WINDOW, so each
+  //                  header of the window shows either the status of the
+  //                  window end or that left by the packet, and
+  //                  window_error tells which. Both kinds must occur. The
+  //                  next window has no saturation, and its headers have
+  //                  bits 12 and 13 clear.
+  //   window_flag    Subcarrier 1 saturates up to its last block, which is
+  //                  processed after run is cleared, and its next window
+  //                  at w = 4 has bit 12 set and bit 13 clear. Subcarrier 6
+  //                  ends a window at w = 4 without saturation while the
+  //                  first blocks of its next window at w = 15 saturate in
+  //                  the model, from banks that +ram_late_load loads after
+  //                  that window's first block. Its headers have both bits
+  //                  clear, and after run is set again, bit 12 alone.
+  //   window_hold    Subcarrier 3 saturates on X at w = 15, clears status and
+  //                  ends a window at w = 4, whose records the monitor holds
+  //                  for HOLD_CYCLES. The next window, at w = 15, saturates
+  //                  on Y in the model during the hold and in the design
+  //                  after it. The held headers have both bits clear, and a
+  //                  window after run is set again has bit 12 alone.
+  //   window_restart Subcarriers 1 and 6 saturate at w = 15. Run on 6 is
+  //                  cleared and set again after the saturation and again in
+  //                  the middle of the next window at w = 4, whose headers
+  //                  have bit 12 alone. rst_dsp_n alone is then pulsed while
+  //                  subcarrier 1 is saturating, and a window on each
+  //                  afterwards has both bits clear.
 
   task automatic test_workload();
     if (self_test() != 0) begin
@@ -1547,6 +1644,326 @@
   endtask
 
   // ==========================================================================
+  // Window overflow
+  // ==========================================================================
+
+  function automatic bit load_word_given(output logic [63:0] load_word);
+    if (!$value$plusargs("ram_load_word=%h", load_word)) begin
+      fail($sformatf("%s needs +ram_load and +ram_load_word", test_name));
+      return 1'b0;
+    end
+    return 1'b1;
+  endfunction
+
+  // Block after which +ram_late_load loads its banks
+  function automatic int late_load_block();
+    int writes;
+    if (!$value$plusargs("ram_late_writes=%d", writes) || (writes <= 0) || ((writes % NOISE_WORDS) != 0)) begin
+      fail($sformatf("%s needs +ram_late_load and +ram_late_writes, a multiple of %0d", test_name, NOISE_WORDS));
+      return -1;
+    end
+    return writes / NOISE_WORDS;
+  endfunction
+
+  // Overflow bursts at w = 15, then time for their blocks
+  task automatic overflow_window(input logic [7:0] mask, input int bursts);
+    int target [SUBCARRIERS];
+    for (int s = 0; s < SUBCARRIERS; s++) begin
+      if (mask[s]) begin
+        void'(send_write(s, 1, 32'd15));
+        void'(send_write(s, 0, 32'd1));
+      end
+    end
+    wait_config();
+    for (int s = 0; s < SUBCARRIERS; s++) begin
+      target[s] = bursts_captured[s] + bursts;
+      if (mask[s]) begin
+        stimulus[s] = STIMULUS_OVERFLOW;
+        send_bursts(s, bursts);
+      end
+    end
+    for (int s = 0; s < SUBCARRIERS; s++) begin
+      if (mask[s]) begin
+        wait_captured(8'(1 << s), target[s]);
+      end
+    end
+    wait_dsp(2 * BLOCK_DRAIN);
+    for (int s = 0; s < SUBCARRIERS; s++) begin
+      if (mask[s] && !model[s].noise_overflow) begin
+        fail($sformatf("the overflow stimulus did not saturate subcarrier %0d", s));
+      end
+    end
+  endtask
+
+  // Run cleared and set again, which restarts the window at w = 4
+  task automatic restart_window(input int s);
+    void'(send_write(s, 0, 32'd0));
+    void'(send_write(s, 1, 32'd4));
+    void'(send_write(s, 0, 32'd1));
+    wait_config();
+  endtask
+
+  task automatic tone_window(input logic [7:0] mask);
+    for (int s = 0; s < SUBCARRIERS; s++) begin
+      if (mask[s]) begin
+        stimulus[s] = STIMULUS_TONE;
+        send_bursts(s, WINDOW_BURSTS);
+      end
+    end
+  endtask
+
+  task automatic wait_window(input logic [7:0] mask);
+    int target [SUBCARRIERS];
+    for (int s = 0; s < SUBCARRIERS; s++) begin
+      target[s] = bursts_captured[s] + source_pending[s] + int'(source_active[s]);
+    end
+    for (int s = 0; s < SUBCARRIERS; s++) begin
+      if (mask[s]) begin
+        wait_captured(8'(1 << s), target[s]);
+      end
+    end
+    wait_records(RECORD_WAIT);
+  endtask
+
+  // Bits 12 and 13 of count headers of subcarrier s from the first
+  function automatic void expect_bits(input int s, input int first, input int count, input bit overflow,
+                                      input string label);
+    if (header_status[s].size() < first + count) begin
+      fail($sformatf("%s: %0d headers of subcarrier %0d, expected %0d", label, header_status[s].size(), s,
+                     first + count));
+      return;
+    end
+    for (int i = first; i < first + count; i++) begin
+      if ((header_status[s][i][12] != overflow) || header_status[s][i][13]) begin
+        fail($sformatf("%s: header %0d of subcarrier %0d has status %h, expected bit 12 %0d and bit 13 0", label, i,
+                       s, header_status[s][i], overflow));
+      end
+    end
+  endfunction
+
+  task automatic test_status_clear();
+    logic [63:0]  load_word;
+    config_packet packet;
+    int           s;
+    int           kinds [3];
+    s = CLEAR_TARGET;
+    if (!load_word_given(load_word)) begin
+      return;
+    end
+    start_up();
+
+    // Saturation in a window that run abandons
+    model[s].load_noise_after_block(load_word);
+    overflow_window(8'(1 << s), OVERFLOW_BURSTS);
+    restart_window(s);
+
+    // Records held once the first header is at the monitor's port
+    res_ready_mode = READY_HOLD;
+    tone_window(8'(1 << s));
+    wait_captured(8'(1 << s), OVERFLOW_BURSTS + WINDOW_BURSTS);
+    while (!mon_res_valid) begin
+      @(negedge clk_mon);
+    end
+    wait_dsp(HOLD_SETTLE);
+
+    // clear_status, with window_error set by the same packet
+    packet = send_write(s, 0, 32'd3);
+    packet.word.push_back(32'd3);
+    wait_config();
+    res_ready_mode = READY_ALWAYS;
+    wait_records(RECORD_WAIT);
+
+    // No saturation in the next window
+    tone_window(8'(1 << s));
+    wait_window(8'(1 << s));
+
+    kinds = '{default: 0};
+    for (int i = 0; (i < 4) && (i < header_choice[s].size()); i++) begin
+      kinds[header_choice[s][i]]++;
+    end
+    $display("held window: %0d headers formed before the clear, %0d between the writes, %0d after", kinds[0],
+             kinds[1], kinds[2]);
+    if ((kinds[0] == 0) || (kinds[1] != 0) || (kinds[2] == 0)) begin
+      fail("the held window's headers must be formed before and after the packet, and none between its writes");
+    end
+    expect_bits(s, 4, 4, 1'b0, "window after the clear");
+  endtask
+
+  task automatic test_window_flag();
+    logic [63:0] load_word;
+    int          late_block;
+    int          early;
+    int          late;
+    early = EARLY_TARGET;
+    late  = LATE_TARGET;
+    if (!load_word_given(load_word)) begin
+      return;
+    end
+    late_block = late_load_block();
+    if (late_block < 0) begin
+      return;
+    end
+    start_up();
+    model[early].load_noise_after_block(load_word);
+    model[late].load_noise_at_block(load_word, 0, late_block);
+    model[late].load_noise_at_block(load_word, 1, late_block);
+    void'(send_write(early, 1, 32'd15));
+    void'(send_write(early, 0, 32'd1));
+    void'(send_write(late, 0, 32'd1));
+    wait_config();
+
+    // Run cleared once the last overflow burst is captured, so that the
+    // window's last blocks saturate with run low
+    stimulus[early] = STIMULUS_OVERFLOW;
+    send_bursts(early, OVERFLOW_BURSTS);
+    tone_window(8'(1 << late));
+    wait_captured(8'(1 << early), OVERFLOW_BURSTS);
+    void'(send_write(early, 0, 32'd0));
+    if (model[early].saturated_block != model[early].blocks_processed) begin
+      fail($sformatf("subcarrier %0d: last saturation in block %0d of %0d", early, model[early].saturated_block,
+                     model[early].blocks_processed));
+    end
+
+    // The next window on the late subcarrier is at w = 15 and saturates in
+    // the model while this window's records are still to come. WINDOW is
+    // written once the fourth burst is captured, which needs a half that the
+    // first block has left.
+    wait_captured(8'(1 << late), WINDOW_BURSTS / 2);
+    void'(send_write(late, 1, 32'd15));
+    wait_captured(8'(1 << late), WINDOW_BURSTS);
+    if (model[late].blocks_processed != late_block - 1) begin
+      fail($sformatf("subcarrier %0d: %0d blocks before the late load, expected %0d", late,
+                     model[late].blocks_processed, late_block - 1));
+    end
+    stimulus[late] = STIMULUS_OVERFLOW;
+    send_bursts(late, OVERFLOW_BURSTS);
+    wait_captured(8'(1 << late), WINDOW_BURSTS + 2);
+    if (!model[late].noise_overflow || (header_status[late].size() != 0)) begin
+      fail($sformatf("subcarrier %0d: model saturated %0d with %0d headers received", late,
+                     model[late].noise_overflow, header_status[late].size()));
+    end
+    wait_captured(8'(1 << late), WINDOW_BURSTS + OVERFLOW_BURSTS);
+    wait_records(RECORD_WAIT);
+    wait_dsp(2 * BLOCK_DRAIN);
+
+    // A window at w = 4 on both after run is set again
+    void'(send_write(early, 1, 32'd4));
+    void'(send_write(early, 0, 32'd1));
+    restart_window(late);
+    tone_window(8'(1 << early) | 8'(1 << late));
+    wait_window(8'(1 << early) | 8'(1 << late));
+
+    expect_bits(early, 0, 4, 1'b1, "window after the saturated last block");
+    expect_bits(late, 0, 4, 1'b0, "window before the saturated window");
+    expect_bits(late, 4, 4, 1'b1, "window after the saturated window");
+  endtask
+
+  task automatic test_window_hold();
+    logic [63:0]  load_word;
+    config_packet packet;
+    int           late_block;
+    int           s;
+    s = HOLD_TARGET;
+    if (!load_word_given(load_word)) begin
+      return;
+    end
+    late_block = late_load_block();
+    if (late_block < 0) begin
+      return;
+    end
+    start_up();
+
+    // X saturates, then clear_status and a window at w = 4
+    model[s].load_noise_at_block(load_word, 0, 1);
+    model[s].load_noise_at_block(load_word, 1, late_block);
+    overflow_window(8'(1 << s), OVERFLOW_BURSTS);
+    packet = send_write(s, 0, 32'd2);
+    packet.word.push_back(32'd4);
+    void'(send_write(s, 0, 32'd1));
+    wait_config();
+    if (model[s].noise_overflow) begin
+      fail("noise_overflow not cleared in the model");
+    end
+
+    // Records held for longer than a window, while the next window's first
+    // bursts saturate Y in the model
+    res_ready_mode = READY_HOLD;
+    tone_window(8'(1 << s));
+    wait_captured(8'(1 << s), OVERFLOW_BURSTS + WINDOW_BURSTS / 2);
+    void'(send_write(s, 1, 32'd15));
+    wait_captured(8'(1 << s), OVERFLOW_BURSTS + WINDOW_BURSTS);
+    if (model[s].blocks_processed != late_block - 1) begin
+      fail($sformatf("%0d blocks before the late load, expected %0d", model[s].blocks_processed, late_block - 1));
+    end
+    stimulus[s] = STIMULUS_OVERFLOW;
+    send_bursts(s, OVERFLOW_BURSTS + 1);
+    while (!mon_res_valid) begin
+      @(negedge clk_mon);
+    end
+    wait_dsp(HOLD_CYCLES);
+    if ((bursts_captured[s] != OVERFLOW_BURSTS + WINDOW_BURSTS + 2) || !model[s].noise_overflow ||
+        (header_status[s].size() != 0)) begin
+      fail($sformatf("hold set-up missed: %0d bursts captured, model saturated %0d, %0d headers received",
+                     bursts_captured[s], model[s].noise_overflow, header_status[s].size()));
+    end
+    res_ready_mode = READY_ALWAYS;
+    wait_records(RECORD_WAIT);
+    wait_captured(8'(1 << s), 2 * OVERFLOW_BURSTS + WINDOW_BURSTS + 1);
+    wait_dsp(2 * BLOCK_DRAIN);
+
+    // A window at w = 4 after run is set again
+    restart_window(s);
+    tone_window(8'(1 << s));
+    wait_window(8'(1 << s));
+
+    expect_bits(s, 0, 4, 1'b0, "held window");
+    expect_bits(s, 4, 4, 1'b1, "window after the saturated window");
+  endtask
+
+  task automatic test_window_restart();
+    logic [63:0] load_word;
+    int          cut;
+    int          restarted;
+    cut       = EARLY_TARGET;
+    restarted = LATE_TARGET;
+    if (!load_word_given(load_word)) begin
+      return;
+    end
+    start_up();
+    model[cut].load_noise_after_block(load_word);
+    model[restarted].load_noise_after_block(load_word);
+    overflow_window(8'(1 << cut) | 8'(1 << restarted), OVERFLOW_BURSTS);
+
+    // Run restarted after the saturation, and again in mid-window at w = 4
+    restart_window(restarted);
+    stimulus[restarted] = STIMULUS_TONE;
+    send_bursts(restarted, WINDOW_BURSTS / 2);
+    wait_captured(8'(1 << restarted), OVERFLOW_BURSTS + WINDOW_BURSTS / 2);
+    wait_dsp(2 * BLOCK_DRAIN);
+    void'(send_write(restarted, 0, 32'd0));
+    void'(send_write(restarted, 0, 32'd1));
+    wait_config();
+    tone_window(8'(1 << restarted));
+    wait_window(8'(1 << restarted));
+
+    // Reset of clk_dsp alone while subcarrier 1 saturates
+    send_bursts(cut, 2);
+    wait_captured(8'(1 << cut), OVERFLOW_BURSTS + 2);
+    wait_dsp(BLOCK_DRAIN / 2);
+    pulse_dsp_reset();
+    wait_tap_open(8'hFF);
+    void'(send_write(cut, 0, 32'd1));
+    void'(send_write(restarted, 0, 32'd1));
+    wait_config();
+    tone_window(8'(1 << cut) | 8'(1 << restarted));
+    wait_window(8'(1 << cut) | 8'(1 << restarted));
+
+    expect_bits(restarted, 0, 4, 1'b1, "window after run restarted");
+    expect_bits(restarted, 4, 4, 1'b0, "window after the reset");
+    expect_bits(cut, 0, 4, 1'b0, "window after the reset");
+  endtask
+
+  // ==========================================================================
   // Main
   // ==========================================================================
 
@@ -1609,6 +2026,9 @@
       order_active[s]     = 1'b0;
       loss_allowed[s]     = 1'b0;
       headers_overflow[s] = 0;
+      headers_window[s]   = 0;
+      status_changes[s]   = 0;
+      header_change[s]    = 0;
       loss_limit[s]       = 0;
     end
 
@@ -1665,17 +2085,21 @@
     join_none
 
     case (test_name)
-      "workload":    test_workload();
-      "reset_dsp":   test_reset_dsp();
-      "reset_mon":   test_reset_mon();
-      "reset_sweep": test_reset_sweep();
+      "workload":       test_workload();
+      "reset_dsp":      test_reset_dsp();
+      "reset_mon":      test_reset_mon();
+      "reset_sweep":    test_reset_sweep();
       "config":      begin
         test_config();
         test_restart();
       end
-      "windows":     test_windows();
-      "overflow":    test_overflow();
-      default:       fail($sformatf("unknown test %s", test_name));
+      "windows":        test_windows();
+      "overflow":       test_overflow();
+      "status_clear":   test_status_clear();
+      "window_flag":    test_window_flag();
+      "window_hold":    test_window_hold();
+      "window_restart": test_window_restart();
+      default:          fail($sformatf("unknown test %s", test_name));
     endcase
 
     wait_dsp(500);
--- tb/models/fakeram7_128x64.sv
+++ tb/models/fakeram7_128x64.sv
@@ -22,13 +22,15 @@
   // +ram_load=NAMES selects the instances whose path holds every dot-separated
   // part of one comma-separated name, in order. Each takes +ram_load_word in
   // every word right after its 128th write, so that a bank can start near a
-  // value that the design would take thousands of blocks to reach.
+  // value that the design would take thousands of blocks to reach. Those
+  // named by +ram_late_load take it after +ram_late_writes writes instead,
+  // for a bank that must reach full scale in a later window.
   bit          load_armed  = 1'b0;
+  int          load_writes = WORDS;
   int          write_count = 0;
   logic [63:0] load_word   = '0;
   string       load_names;
   string       load_path;
-  int          name_start;
 
   function automatic int find(input string text, input string part, input int from);
     for (int i = from; i + part.len() <= text.len(); i++) begin
@@ -61,21 +63,33 @@
     return 1'b1;
   endfunction
 
+  function automatic bit named(input string path, input string names);
+    int start;
+    start = 0;
+    for (int i = 0; i <= names.len(); i++) begin
+      if ((i == names.len()) || (names[i] == ",")) begin
+        if ((i > start) && path_matches(path, names.substr(start, i - 1))) begin
+          return 1'b1;
+        end
+        start = i + 1;
+      end
+    end
+    return 1'b0;
+  endfunction
+
   initial begin
     load_path = $sformatf("%m");
-    if ($value$plusargs("ram_load=%s", load_names) && $value$plusargs("ram_load_word=%h", load_word)) begin
-      name_start = 0;
-      for (int i = 0; i <= load_names.len(); i++) begin
-        if ((i == load_names.len()) || (load_names[i] == ",")) begin
-          if ((i > name_start) && path_matches(load_path, load_names.substr(name_start, i - 1))) begin
-            load_armed = 1'b1;
-          end
-          name_start = i + 1;
-        end
+    if ($value$plusargs("ram_load_word=%h", load_word)) begin
+      if ($value$plusargs("ram_load=%s", load_names) && named(load_path, load_names)) begin
+        load_armed = 1'b1;
+      end
+      if ($value$plusargs("ram_late_load=%s", load_names) && named(load_path, load_names) &&
+          $value$plusargs("ram_late_writes=%d", load_writes)) begin
+        load_armed = 1'b1;
       end
     end
     if (load_armed) begin
-      $display("%s: loads %h after %0d writes", load_path, load_word, WORDS);
+      $display("%s: loads %h after %0d writes", load_path, load_word, load_writes);
     end
   end
 
@@ -89,7 +103,7 @@
         mem[addr_in] <= wd_in;
         if (load_armed) begin
           write_count <= write_count + 1;
-          if (write_count == WORDS - 1) begin
+          if (write_count == load_writes - 1) begin
             for (int i = 0; i < WORDS; i++) begin
               mem[i] <= load_word;
             end
--- /dev/null
+++ tb/cne_regs_tb.sv
@@ -0,0 +1,263 @@
+// ============================================================================
+// cne_regs_tb.sv : unit testbench of the status overflow bits
+// ============================================================================
+
+`timescale 1ns/1ps
+
+module cne_regs_tb;
+
+  // ==========================================================================
+  // Settings
+  // ==========================================================================
+
+  localparam int RESET_CYCLES = 4;
+  localparam int WINDOWS      = 4000;
+  localparam int ERROR_LIMIT  = 10;
+  localparam int KIND_MINIMUM = 20;
+
+  // Kinds of window by the saturations placed in it
+  localparam int KIND_NONE    = 0;
+  localparam int KIND_SOME    = 1;
+  localparam int KIND_LAST    = 2;
+  localparam int KIND_FIRST   = 3;
+  localparam int KIND_BORDER  = 4;
+  localparam int KINDS        = 5;
+
+  // How a window ends
+  localparam int END_WINDOW   = 0;
+  localparam int END_RESTART  = 1;
+  localparam int END_RESET    = 2;
+
+  // ==========================================================================
+  // Design under test
+  // ==========================================================================
+
+  logic        clk             = 1'b0;
+  logic        rst_n           = 1'b0;
+  logic        cfg_write       = 1'b0;
+  logic [3:0]  cfg_addr        = 4'd0;
+  logic [31:0] cfg_data        = 32'd0;
+  logic        run;
+  logic [3:0]  window_req;
+  logic        framing_error   = 1'b0;
+  logic        window_end      = 1'b0;
+  logic [3:0]  window_active   = 4'd4;
+  logic        noise_saturated = 1'b0;
+  logic        window_start    = 1'b0;
+  logic        run_rise        = 1'b0;
+  logic [15:0] status;
+
+  cne_regs dut (
+    .clk             (clk),
+    .rst_n           (rst_n),
+    .cfg_write       (cfg_write),
+    .cfg_addr        (cfg_addr),
+    .cfg_data        (cfg_data),
+    .run             (run),
+    .window_req      (window_req),
+    .framing_error   (framing_error),
+    .window_end      (window_end),
+    .window_active   (window_active),
+    .noise_saturated (noise_saturated),
+    .window_start    (window_start),
+    .run_rise        (run_rise),
+    .status          (status)
+  );
+
+  always #0.5 clk = ~clk;
+
+  // ==========================================================================
+  // Expected bits and checks
+  // ==========================================================================
+
+  // The stimulus plans the saturations of each window, and bit 13 takes the
+  // plan of the window that window_start ends. A saturation in the cycle of
+  // window_start or run_rise belongs to the window that starts there.
+  // clear_status acts at the edge after the write reaches the boundary
+  // register, and a saturation in that cycle wins.
+  bit     planned        = 1'b0;
+  bit     window_bit     = 1'b0;
+  bit     noise_bit      = 1'b0;
+  bit     clear_armed    = 1'b0;
+  bit     checks_on      = 1'b0;
+  int     errors         = 0;
+  longint cycle          = 0;
+  int     kinds [KINDS][2];
+  int     windows_set    = 0;
+  int     windows_clear  = 0;
+  int     clears_kept    = 0;
+
+  function automatic void fail(input string message);
+    $display("ERROR cycle %0d: %s", cycle, message);
+    errors++;
+    if (errors >= ERROR_LIMIT) begin
+      $display("UNIT FAIL");
+      $error("%0d errors", errors);
+      $finish;
+    end
+  endfunction
+
+  always @(posedge clk) begin
+    cycle++;
+    if (!rst_n) begin
+      window_bit  = 1'b0;
+      noise_bit   = 1'b0;
+      clear_armed = 1'b0;
+    end else begin
+      if (window_start) begin
+        window_bit = planned;
+        if (planned) begin
+          windows_set++;
+        end else begin
+          windows_clear++;
+        end
+      end
+      noise_bit = noise_saturated || (noise_bit && !clear_armed);
+      if (clear_armed && window_bit) begin
+        clears_kept++;
+      end
+      clear_armed = cfg_write && (cfg_addr == 4'd0) && cfg_data[1];
+    end
+  end
+
+  // Every output is checked after each edge
+  always @(negedge clk) begin
+    if (checks_on) begin
+      if (status[13] !== window_bit) begin
+        fail($sformatf("STATUS.window_overflow %b, expected %b", status[13], window_bit));
+      end
+      if (status[12] !== noise_bit) begin
+        fail($sformatf("STATUS.noise_overflow %b, expected %b", status[12], noise_bit));
+      end
+      if ({status[15:14], status[11:8]} !== 6'd0) begin
+        fail($sformatf("reserved status bits set in %h", status));
+      end
+    end
+  end
+
+  // ==========================================================================
+  // Stimulus
+  // ==========================================================================
+
+  // Every task starts and ends just after a falling edge.
+  task automatic idle(input int count);
+    repeat (count) @(negedge clk);
+  endtask
+
+  task automatic apply_reset(input int length);
+    rst_n = 1'b0;
+    idle(length);
+    rst_n = 1'b1;
+  endtask
+
+  // clear_status, run and other writes at random, in about one cycle in eight
+  task automatic drive_config();
+    cfg_write = ($urandom_range(7, 0) == 0);
+    cfg_addr  = ($urandom_range(3, 0) == 0) ? 4'($urandom) : 4'd0;
+    cfg_data  = $urandom;
+  endtask
+
+  // One window of length cycles, with saturations by kind: none, at random,
+  // in the last cycle alone or in the first cycle alone. A border window has
+  // its one saturation in the cycle that ends the window before, so that
+  // cycle saturates when border_next is set.
+  task automatic drive_window(input int kind, input int length, input int ending, input bit border_next);
+    for (int c = 0; c < length; c++) begin
+      drive_config();
+      case (kind)
+        KIND_SOME:  noise_saturated = ($urandom_range(9, 0) == 0);
+        KIND_LAST:  noise_saturated = (c == length - 1);
+        KIND_FIRST: noise_saturated = (c == 0);
+        default:    noise_saturated = 1'b0;
+      endcase
+      planned = planned || noise_saturated;
+      idle(1);
+    end
+
+    drive_config();
+    noise_saturated = border_next;
+    case (ending)
+      END_WINDOW:  window_start = 1'b1;
+      END_RESTART: run_rise     = 1'b1;
+      default:     rst_n        = 1'b0;
+    endcase
+    idle(1);
+    planned         = border_next;
+    noise_saturated = 1'b0;
+    window_start    = 1'b0;
+    run_rise        = 1'b0;
+    if (ending == END_RESET) begin
+      idle(int'($urandom_range(RESET_CYCLES, 0)));
+      rst_n   = 1'b1;
+      planned = 1'b0;
+    end
+  endtask
+
+  // ==========================================================================
+  // Test plan
+  // ==========================================================================
+  //
+  //   Windows of 1 to 40 cycles, each of a random kind, mostly ended by
+  //   window_start, some by run_rise, which abandons the window, and some by
+  //   a reset. clear_status and other register writes come at random. Bit 13
+  //   must hold the saturations of the last window that window_start ended,
+  //   whatever the clears, and bit 12 must stay sticky between clears. Every
+  //   kind must end at least KIND_MINIMUM times by window_start and by
+  //   run_rise, and clear_status must meet bit 13 set as often.
+
+  initial begin
+    int seed;
+    int kind;
+    int next_kind;
+    int ending;
+    if (!$value$plusargs("seed=%d", seed)) begin
+      seed = 1;
+    end
+    void'($urandom(seed));
+    kinds = '{default: 0};
+
+    idle(1);
+    apply_reset(RESET_CYCLES);
+    checks_on = 1'b1;
+
+    kind = KIND_NONE;
+    for (int w = 0; w < WINDOWS; w++) begin
+      case ($urandom_range(9, 0))
+        0:       ending = END_RESTART;
+        1:       ending = END_RESET;
+        default: ending = END_WINDOW;
+      endcase
+      next_kind = int'($urandom_range(KINDS - 1, 0));
+      if ((ending == END_RESET) && (next_kind == KIND_BORDER)) begin
+        next_kind = KIND_NONE;
+      end
+      if (ending != END_RESET) begin
+        kinds[kind][ending]++;
+      end
+      drive_window(kind, int'($urandom_range(40, 1)), ending, next_kind == KIND_BORDER);
+      kind = next_kind;
+    end
+    idle(4);
+
+    $display("UNIT windows with bit 13 set %0d, clear %0d; clears that kept bit 13 set %0d", windows_set,
+             windows_clear, clears_kept);
+    for (int k = 0; k < KINDS; k++) begin
+      $display("UNIT kind %0d: %0d windows ended by window_start, %0d by run_rise", k, kinds[k][END_WINDOW],
+               kinds[k][END_RESTART]);
+      if ((kinds[k][END_WINDOW] < KIND_MINIMUM) || (kinds[k][END_RESTART] < KIND_MINIMUM)) begin
+        fail($sformatf("too few windows of kind %0d", k));
+      end
+    end
+    if (clears_kept < KIND_MINIMUM) begin
+      fail($sformatf("only %0d clears with bit 13 set", clears_kept));
+    end
+    if (errors == 0) begin
+      $display("UNIT PASS");
+    end else begin
+      $display("UNIT FAIL");
+      $error("%0d errors", errors);
+    end
+    $finish;
+  end
+
+endmodule
