Testbench rounds that set CONTROL.run again soon after bursts were taken,
at the end of the partition's framing run and of the top's config run, as a
patch on the testbenches of every stepping. The build applies it to copies.

--- tb/cne_subcarrier_tb.sv
+++ tb/cne_subcarrier_tb.sv
@@ -15,7 +15,7 @@
   localparam int RESET_CYCLES      = 64;
   localparam int RESET_SETTLE      = 3;
   localparam int CONFIG_SETTLE     = 10;
-  localparam int WATCHDOG_CYCLES   = 600_000;
+  localparam int WATCHDOG_CYCLES   = 1_000_000;
   localparam int RECORD_TIMEOUT    = 40_000;
   localparam int ERROR_LIMIT       = 10;
   localparam int END_HOLD_CYCLES   = 10;
@@ -101,12 +101,14 @@
   // ==========================================================================
 
   // Two registers in and two for ready, as in the top. The west-edge ready is
-  // also gated by the reset so that no beat moves in the first reset cycle.
+  // also gated by the reset so that no beat moves in the first reset cycle,
+  // and held high, as in the top, until a burst in motion has moved beat 95.
   logic [127:0] source_data  = 128'd0;
   logic         source_valid = 1'b0;
   int           source_index = 0;
   logic         ready_stage;
   logic         ready_register;
+  int           west_beat;
   logic [127:0] west_data;
   logic         west_valid;
   logic         west_last;
@@ -118,11 +120,13 @@
     if (!rst_dsp_n) begin
       ready_stage    <= 1'b0;
       ready_register <= 1'b0;
+      west_beat      <= 0;
       west_valid     <= 1'b0;
       tap_valid      <= 1'b0;
     end else begin
       ready_stage    <= tap_ready;
-      ready_register <= ready_stage;
+      ready_register <= ready_stage || (west_move && (west_beat != BURST_BEATS - 1));
+      west_beat      <= (west_move && (west_beat != BURST_BEATS - 1)) ? west_beat + 1 : 0;
       west_valid     <= west_move;
       tap_valid      <= west_valid;
     end
@@ -596,7 +600,7 @@
   //             a burst, whose rest is discarded, a burst sent at run 0 is
   //             discarded, and run set again starts window 0 anew. Run is
   //             cleared right after the last burst of a window, which then
-  //             ends without records.
+  //             ends without records. The rounds of the restart file follow.
   //   exponent  Tones on bins 254 and 255, the last cross bins that each
   //             bank updates, with the errors turned over in the window's
   //             last burst. Those bins fall below a power of two in the last
@@ -840,6 +844,7 @@
     busy_until   = 0;
     start_run();
     send_bursts(BURSTS_PER_WINDOW, 0);
+    restart_rounds();
     finish_records();
   endtask
 
@@ -937,6 +942,8 @@
     end
   endtask
 
+  `include "cne_subcarrier_restart.svh"
+
   // ==========================================================================
   // Main
   // ==========================================================================
--- /dev/null
+++ tb/cne_subcarrier_restart.svh
@@ -0,0 +1,127 @@
+// ============================================================================
+// cne_subcarrier_restart.svh : rounds that set CONTROL.run again early
+// ============================================================================
+
+  // The framing run ends with these rounds. In the first plan, one or two
+  // bursts are taken, and run is cleared and set again 100 to 1,420 cycles
+  // after beat 95 of the last of them, with a write of every address in
+  // between as one packet brings it. Eight bursts follow 40 cycles after the
+  // set, and the new window's records must hold exactly those eight. In the
+  // second plan two bursts fill both capture halves, and run is cleared and
+  // set again before the first half is free. Ready must then be low at the
+  // west edge 40 cycles after the set, and each of the eight bursts that
+  // follow is taken. In some rounds a burst starts in the cycles right after
+  // the set, before the partition can lower ready. It must move without a
+  // stall, and is discarded. In the third plan seven bursts of a window are
+  // taken and processed, and the window's last burst follows with the
+  // partition idle. Run is cleared and set again before that window's
+  // STATUS.window_end is due and after the window's last block has been
+  // counted. The abandoned window must send no record, and the
+  // eight bursts after the set must come out as window 0.
+
+  localparam int RESTART_SETTLE = 40;
+
+  bit stall_watch = 1'b0;
+
+  always @(posedge clk_dsp) begin
+    if (stall_watch && source_valid && !source_first && !west_ready) begin
+      fail($sformatf("burst stalled at beat %0d after run was set", source_index));
+    end
+  end
+
+  // Clear and set in cycles after the last burst, start of a burst in cycles
+  // after the set's write (-1 for none), and bursts before the restart
+  localparam int RESTART_ROUNDS = 12;
+  localparam int RESTART_PLAN [RESTART_ROUNDS][4] = '{
+    '{100,  120,  -1, 1},
+    '{900,  920,  -1, 1},
+    '{1400, 1420, -1, 1},
+    '{300,  320,  -1, 2},
+    '{1600, 3200, -1, 2},
+    '{50,   150,  -1, 2},
+    '{50,   150,   0, 2},
+    '{60,   200,   1, 2},
+    '{200,  400,   2, 2},
+    '{3200, 3500, -1, BURSTS_PER_WINDOW},
+    '{3480, 3780, -1, BURSTS_PER_WINDOW},
+    '{4100, 4400, -1, BURSTS_PER_WINDOW}
+  };
+
+  // Cycles after which every block of the bursts already taken has been
+  // processed, with both capture halves full: four blocks (9,452 cycles)
+  localparam int RESTART_DRAIN = 10_000;
+
+  // Cleared, WINDOW and the unimplemented addresses written, and set again,
+  // a few cycles apart as the configuration pipe brings one packet
+  task automatic restart_packet(input int set_delay, input int early_offset);
+    beat_t beats [BURST_BEATS];
+    write_register(CONTROL, 32'd0);
+    ready_checks = 1'b0;
+    idle(2);
+    write_register(WINDOW, 32'd4);
+    for (int address = 2; address < 16; address++) begin
+      idle(1);
+      write_register(4'(address), $urandom);
+    end
+    idle(set_delay);
+    fork
+      write_register(CONTROL, 32'd1);
+      if (early_offset >= 0) begin
+        idle(early_offset);
+        new_burst(beats);
+        if (!west_ready) begin
+          fail("tap_ready already low when the burst after the set was offered");
+        end
+        stall_watch = 1'b1;
+        send_burst(beats, 0, 0, 1'b0);
+        stall_watch = 1'b0;
+      end
+    join
+  endtask
+
+  task automatic restart_rounds();
+    beat_t beats [BURST_BEATS];
+    int    clear_delay;
+    int    set_delay;
+    int    early_offset;
+    int    leading;
+
+    wait_records(RECORD_TIMEOUT);
+    for (int round = 0; round < RESTART_ROUNDS; round++) begin
+      clear_delay  = RESTART_PLAN[round][0];
+      set_delay    = RESTART_PLAN[round][1] - clear_delay;
+      early_offset = RESTART_PLAN[round][2];
+      leading      = RESTART_PLAN[round][3];
+
+      // Bursts of the abandoned window, one idle cycle apart. A whole window
+      // waits with the partition idle before its last burst, which the
+      // model never sees, since the window is abandoned.
+      for (int b = 0; b < leading; b++) begin
+        new_burst(beats);
+        if (b == BURSTS_PER_WINDOW - 1) begin
+          idle(RESTART_DRAIN);
+          if (!west_ready) begin
+            fail($sformatf("round %0d: tap_ready low with every block processed", round));
+          end
+          send_burst(beats, 0, 0, 1'b1, 1'b0);
+        end else begin
+          send_burst(beats, 0, 0, 1'b1);
+        end
+      end
+      idle(clear_delay - 1);
+      restart_packet(set_delay - 32, early_offset);
+
+      idle(RESTART_SETTLE);
+      if ((leading == 2) && west_ready && (clear_delay + set_delay + RESTART_SETTLE < HALF_HOLD_CYCLES)) begin
+        fail($sformatf("round %0d: tap_ready high at the west edge %0d cycles after run was set with both capture halves full",
+                       round, RESTART_SETTLE));
+      end
+      capture_full = 1'b0;
+      busy_until   = 0;
+      ready_checks = 1'b1;
+      send_bursts(BURSTS_PER_WINDOW, 0);
+      wait_records(RECORD_TIMEOUT);
+      $display("BENCH restart round %0d: cleared %0d and set %0d cycles after the last burst, %0d records",
+               round, clear_delay, clear_delay + set_delay, records_received);
+    end
+  endtask
--- tb/zorilla_cne_tb.sv
+++ tb/zorilla_cne_tb.sv
@@ -398,4 +398,6 @@
 
-    // Ready falls only in the cycle after the 96th beat of a burst
-    if (checks_on && rst_dsp_n && ready_previous[s] && !ready && (track_end_cycle[s] != dsp_cycle - 1)) begin
+    // Ready falls only in the cycle after the 96th beat of a burst, or right
+    // after run is set again with no burst in motion
+    if (checks_on && rst_dsp_n && ready_previous[s] && !ready && (track_end_cycle[s] != dsp_cycle - 1) &&
+        !restart_fall(s)) begin
       fail($sformatf("tap_ready[%0d] fell without a burst end", s));
@@ -1036,2 +1038,4 @@
 
+  `include "zorilla_cne_restart.svh"
+
   // ==========================================================================
@@ -1588,3 +1592,6 @@
       "reset_sweep": test_reset_sweep();
-      "config":      test_config();
+      "config":      begin
+        test_config();
+        test_restart();
+      end
       "windows":     test_windows();
--- /dev/null
+++ tb/zorilla_cne_restart.svh
@@ -0,0 +1,248 @@
+// ============================================================================
+// zorilla_cne_restart.svh : top rounds that set CONTROL.run again early
+// ============================================================================
+
+  // The config run ends with these rounds, after a reset of both clocks.
+  // Subcarriers 1, 2, 5 and 6 run at w = 4 and the others stay idle, in four
+  // rounds. In each round every one of them gets two bursts one idle cycle
+  // apart, which fill both capture halves, and then one packet as firmware
+  // sends it: CONTROL = 0, WINDOW = 4, addresses 2 to 15 and CONTROL = 1, so
+  // that run is set again long before a half is free. Two of the 16 slots
+  // offer no burst, and the first of them measures when tap_ready falls at
+  // the west edge. In the others one burst starts from 30 cycles before that
+  // fall to 12 cycles after it, so that it starts before run lands, in the
+  // round trip after framing is found, or once tap_ready is low. No burst may
+  // stall. A burst that starts while tap_ready is high must be discarded, and
+  // one offered once it is low must wait and be taken. tap_ready must be low
+  // 40 cycles after the set, or after the offered burst if that ends later.
+  // Eight bursts follow, and the new window's records must hold exactly the
+  // bursts taken after the set. Every kind of start must occur.
+
+  // ==========================================================================
+  // Restart run
+  // ==========================================================================
+
+  localparam int RESTART_LANES        = 4;
+  localparam int RESTART_ROUNDS       = 4;
+  localparam int RESTART_SLOTS        = RESTART_LANES * RESTART_ROUNDS;
+  localparam int RESTART_SETTLE       = 40;
+  localparam int RESTART_LIMIT        = 1000;
+  localparam int RESTART_DRAIN        = 6000;
+  localparam int RESTART_RECORD_WAIT  = 60000;
+  localparam int RESTART_CAPTURE_WAIT = 60000;
+
+  // A capture half stays owned for at least this long after its burst
+  localparam int HALF_HOLD_CYCLES     = 1000;
+
+  // Kinds of start
+  localparam int START_NONE           = 0;
+  localparam int START_EARLY          = 1;
+  localparam int START_BLIND          = 2;
+  localparam int START_WAITED         = 3;
+
+  localparam int RESTART_LANE [RESTART_LANES] = '{1, 2, 5, 6};
+
+  // Start of the offered burst in cycles from the measured fall of tap_ready
+  localparam int NO_OFFER = 9999;
+  localparam int RESTART_OFFSET [RESTART_SLOTS] = '{
+    NO_OFFER, -30, -8, -5,
+    -16,      -7,  -4,  0,
+    -6,       -3,   1,  NO_OFFER,
+    -2,        3,  -1,  12
+  };
+
+  bit     restart_fall_open [SUBCARRIERS];
+  longint restart_latency;
+  int     restart_kinds [4];
+
+  // A fall right after run is set again, with no burst in motion
+  function automatic bit restart_fall(input int s);
+    return restart_fall_open[s] && !(source_active[s] && (source_index[s] > 0));
+  endfunction
+
+  function automatic string start_name(input int kind);
+    case (kind)
+      START_EARLY:  return "before run landed";
+      START_BLIND:  return "in the blind window";
+      START_WAITED: return "after the fall, waited";
+      default:      return "no burst";
+    endcase
+  endfunction
+
+  task automatic wait_captured_within(input int s, input int count, input longint limit);
+    longint deadline;
+    deadline = dsp_cycle + limit;
+    while (bursts_captured[s] < count) begin
+      if (dsp_cycle > deadline) begin
+        fail($sformatf("subcarrier %0d: %0d bursts captured, expected %0d", s, bursts_captured[s], count));
+        return;
+      end
+      @(negedge clk_dsp);
+    end
+  endtask
+
+  // Fill, packet and offered burst on subcarrier s. Returns the bursts that
+  // the new window takes before the eight.
+  task automatic restart_slot(input int s, input int slot, output int taken);
+    config_packet packet;
+    int           offset;
+    int           captured;
+    int           kind;
+    bit           offered;
+    longint       fill_cycle;
+    longint       queued;
+    longint       offer_cycle;
+    longint       set_cycle;
+    longint       start_cycle;
+    longint       end_cycle;
+    longint       fall_cycle;
+    longint       check_cycle;
+    longint       deadline;
+
+    offset = RESTART_OFFSET[slot];
+    taken  = 0;
+
+    // Both capture halves full
+    captured = bursts_captured[s];
+    send_bursts(s, 2);
+    wait_captured_within(s, captured + 2, RESTART_LIMIT);
+    fill_cycle = dsp_cycle;
+
+    // Cleared, WINDOW and the unimplemented addresses written, and set again
+    packet = send_packet(header(OPCODE_WRITE, s, 0));
+    packet.word.push_back(32'd0);
+    packet.word.push_back(32'd4);
+    for (int address = 2; address < 16; address++) begin
+      packet.word.push_back($urandom);
+    end
+    packet.word.push_back(32'd1);
+    queued = dsp_cycle;
+
+    // A burst queued at a falling edge can move its beat 0 two cycles later
+    offered     = (offset == NO_OFFER);
+    offer_cycle = queued + restart_latency + offset - 2;
+    set_cycle   = -1;
+    start_cycle = -1;
+    end_cycle   = -1;
+    fall_cycle  = -1;
+    check_cycle = -1;
+    deadline    = queued + RESTART_LIMIT;
+    while ((check_cycle < 0) || (dsp_cycle < check_cycle) || (source_active[s] && (source_index[s] > 0))) begin
+      @(negedge clk_dsp);
+      if (dsp_cycle > deadline) begin
+        fail($sformatf("slot %0d: subcarrier %0d not settled %0d cycles after the packet", slot, s, RESTART_LIMIT));
+        break;
+      end
+      if (!offered && (dsp_cycle >= offer_cycle)) begin
+        send_bursts(s, 1);
+        offered = 1'b1;
+      end
+      if ((start_cycle < 0) && source_active[s] && (source_index[s] > 0)) begin
+        start_cycle = dsp_cycle;
+      end
+      if ((start_cycle >= 0) && (end_cycle < 0) && !source_active[s]) begin
+        end_cycle = dsp_cycle;
+      end
+      if ((set_cycle < 0) && packet.done) begin
+        set_cycle            = dsp_cycle;
+        restart_fall_open[s] = 1'b1;
+      end
+      if ((set_cycle >= 0) && (fall_cycle < 0) && !tap_ready[s]) begin
+        fall_cycle = dsp_cycle + 1;
+      end
+      if (set_cycle >= 0) begin
+        check_cycle = ((end_cycle > set_cycle) ? end_cycle : set_cycle) + RESTART_SETTLE;
+      end
+    end
+
+    if (tap_ready[s]) begin
+      fail($sformatf("slot %0d: tap_ready[%0d] high %0d cycles after run was set with both capture halves full", slot,
+                     s, RESTART_SETTLE));
+    end
+    if (dsp_cycle - fill_cycle >= HALF_HOLD_CYCLES) begin
+      fail($sformatf("slot %0d: set-up took %0d cycles, so a capture half may be free", slot, dsp_cycle - fill_cycle));
+    end
+    if (bursts_captured[s] != captured + 2) begin
+      fail($sformatf("slot %0d: a burst that started around the set reached the model", slot));
+    end
+    restart_fall_open[s] = 1'b0;
+
+    // The tracker frames only on an idle cycle after the settle time, which a
+    // waiting burst hides from it. The partition has framed by now, so the
+    // tracker is framed here with it.
+    run_settle_cycle[s] = dsp_cycle;
+    track_framed[s]     = 1'b1;
+    track_count[s]      = 0;
+
+    if (offset == NO_OFFER) begin
+      kind = START_NONE;
+    end else if (start_cycle < 0) begin
+      kind  = START_WAITED;
+      taken = 1;
+    end else if (fall_cycle == end_cycle + 1) begin
+      kind = START_BLIND;
+    end else begin
+      kind = START_EARLY;
+    end
+    restart_kinds[kind]++;
+
+    if ((slot == 0) && (fall_cycle >= 0)) begin
+      restart_latency = fall_cycle - queued;
+    end
+    $display("BENCH restart slot %0d, subcarrier %0d, offset %s: set %0d, fall %0d, start %s after the packet, %s",
+             slot, s, (offset == NO_OFFER) ? "none" : $sformatf("%0d", offset), set_cycle - queued,
+             fall_cycle - queued, (start_cycle < 0) ? "none" : $sformatf("%0d", start_cycle - queued),
+             start_name(kind));
+  endtask
+
+  task automatic test_restart();
+    int target [SUBCARRIERS];
+    int taken;
+    int records;
+    int s;
+
+    wait_sources_idle();
+    wait_records(RESTART_RECORD_WAIT);
+    pulse_both_resets();
+    wait_tap_open(8'hFF);
+    res_ready_mode = READY_ALWAYS;
+    order_check    = 1'b0;
+    restart_latency = 0;
+    restart_kinds   = '{default: 0};
+    for (int lane = 0; lane < RESTART_LANES; lane++) begin
+      s = RESTART_LANE[lane];
+      void'(send_write(s, 1, 32'd4));
+      void'(send_write(s, 0, 32'd1));
+    end
+    wait_config();
+
+    for (int round = 0; round < RESTART_ROUNDS; round++) begin
+      records = records_received;
+      for (int lane = 0; lane < RESTART_LANES; lane++) begin
+        s = RESTART_LANE[lane];
+        restart_slot(s, RESTART_LANES * round + lane, taken);
+        target[s] = bursts_captured[s] + taken + WINDOW_BURSTS;
+        send_bursts(s, WINDOW_BURSTS);
+      end
+
+      // The new windows
+      for (int lane = 0; lane < RESTART_LANES; lane++) begin
+        wait_captured_within(RESTART_LANE[lane], target[RESTART_LANE[lane]], RESTART_CAPTURE_WAIT);
+      end
+      wait_records(RESTART_RECORD_WAIT);
+      $display("BENCH restart round %0d: %0d records", round, records_received - records);
+      if (records_received - records != 4 * RESTART_LANES) begin
+        fail($sformatf("round %0d: %0d records received, expected %0d", round, records_received - records,
+                       4 * RESTART_LANES));
+      end
+      wait_dsp(RESTART_DRAIN);
+    end
+
+    $display("BENCH restart starts: %0d before run landed, %0d in the blind window, %0d waited, %0d slots without",
+             restart_kinds[START_EARLY], restart_kinds[START_BLIND], restart_kinds[START_WAITED],
+             restart_kinds[START_NONE]);
+    if ((restart_kinds[START_EARLY] == 0) || (restart_kinds[START_BLIND] == 0) ||
+        (restart_kinds[START_WAITED] == 0)) begin
+      fail("the offsets missed a kind of start");
+    end
+  endtask
