Stepping B: saturating noise accumulators and the sticky noise_overflow
status bit, as a patch on stepping A's RTL. The build applies it to a copy.

--- rtl/partition/cne_noise_update.sv
+++ rtl/partition/cne_noise_update.sv
@@ -17,6 +17,7 @@
   input  logic        track_start,
   output logic [31:0] magnitude,
   output logic        busy,
+  output logic        saturated,
 
   // Window-end reads
   input  logic        feed_read,
@@ -149,8 +150,7 @@
   end
 
   // The leak is taken off first, so the carry of the second add is a true
-  // overflow of the accumulator. The value wraps, and the carry is kept as
-  // a named net for the saturating change of the next stepping.
+  // overflow of the accumulator, and the sum saturates on it.
   always_ff @(posedge difference_clk) begin
     difference_low  <= clear_local ? 32'd0 : acc_low - (acc_low >> window_local);
     difference_high <= clear_local ? 32'd0 : acc_high - (acc_high >> window_local);
@@ -163,11 +163,19 @@
   assign {noise_sum_carry[0], next_low}  = {1'b0, difference_low} + {13'd0, term_low};
   assign {noise_sum_carry[1], next_high} = {1'b0, difference_high} + {13'd0, term_high};
 
+  // The carry ends the adder's longest path, so whether the word saturated
+  // is registered beside the sums, and the flag is set from that register
+  // in the cycle of the bank write.
+  logic sum_saturated;
+
   always_ff @(posedge sum_clk) begin
-    sum_low  <= next_low;
-    sum_high <= next_high;
+    sum_low       <= next_low | {32{noise_sum_carry[0]}};
+    sum_high      <= next_high | {32{noise_sum_carry[1]}};
+    sum_saturated <= noise_sum_carry != 2'b00;
   end
 
+  assign saturated = update_write && sum_saturated;
+
   // ==========================================================================
   // Block exponent tracking
   // ==========================================================================
--- rtl/partition/cne_regs.sv
+++ rtl/partition/cne_regs.sv
@@ -16,6 +16,7 @@
   input  logic        framing_error,
   input  logic        window_end,
   input  logic [3:0]  window_active,
+  input  logic        noise_saturated,
   output logic [15:0] status
 );
 
@@ -82,14 +83,17 @@
   // Sticky bits, a set in the cycle of a clear wins
   logic framing_sticky;
   logic window_sticky;
+  logic noise_overflow;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       framing_sticky <= 1'b0;
       window_sticky  <= 1'b0;
+      noise_overflow <= 1'b0;
     end else begin
       framing_sticky <= framing_error || (framing_sticky && !clear_status);
       window_sticky  <= window_reject || (window_sticky && !clear_status);
+      noise_overflow <= noise_saturated || (noise_overflow && !clear_status);
     end
   end
 
@@ -102,13 +106,16 @@
   end
 
   // The reserved bits leave from flip-flops as well, so that every status pin
-  // has a clocked arc at the top and bit 12 already has its output register.
+  // has a clocked arc at the top. Bit 12 now carries noise_overflow, and the
+  // reserved flip-flop of that bit is left without a load.
+  /* verilator lint_off UNUSEDSIGNAL */
   logic [7:0] reserved_q;
+  /* verilator lint_on UNUSEDSIGNAL */
 
   always_ff @(posedge clk) begin
     reserved_q <= 8'd0;
   end
 
-  assign status = {reserved_q, window_active_q, window_end_q, window_sticky, framing_sticky, run};
+  assign status = {reserved_q[7:5], noise_overflow, reserved_q[3:0], window_active_q, window_end_q, window_sticky, framing_sticky, run};
 
 endmodule
--- rtl/partition/cne_spectra.sv
+++ rtl/partition/cne_spectra.sv
@@ -19,6 +19,7 @@
   input  logic [27:0] decision_low,
   input  logic [27:0] decision_high,
   output logic        busy,
+  output logic        noise_saturated,
 
   // Decision power
   input  logic        power_update,
@@ -295,6 +296,11 @@
     .bank_rdata         (bank_rdata[XO])
   );
 
+  logic saturated_x;
+  logic saturated_y;
+
+  assign noise_saturated = saturated_x || saturated_y;
+
   cne_noise_update u_noise_x (
     .clk            (clk),
     .rst_n          (rst_n),
@@ -308,6 +314,7 @@
     .track_start    (update_start && selected_x),
     .magnitude      (noise_magnitude[0]),
     .busy           (path_busy[XN]),
+    .saturated      (saturated_x),
     .feed_read      (noise_feed_read),
     .feed_address   (feed_address),
     .exponent       (exponent_noise[0]),
@@ -388,6 +395,7 @@
     .track_start    (update_start && selected_y),
     .magnitude      (noise_magnitude[1]),
     .busy           (path_busy[YN]),
+    .saturated      (saturated_y),
     .feed_read      (noise_feed_read),
     .feed_address   (feed_address),
     .exponent       (exponent_noise[1]),
--- rtl/partition/cne_subcarrier.sv
+++ rtl/partition/cne_subcarrier.sv
@@ -114,18 +114,21 @@
     .rd_data       (rd_data)
   );
 
+  logic noise_saturated;
+
   cne_regs u_regs (
-    .clk           (clk_dsp),
-    .rst_n         (rst_boundary_n),
-    .cfg_write     (cfg_write_boundary),
-    .cfg_addr      (cfg_addr_boundary),
-    .cfg_data      (cfg_data_boundary),
-    .run           (run),
-    .window_req    (window_req),
-    .framing_error (framing_error),
-    .window_end    (window_end),
-    .window_active (window_active),
-    .status        (status)
+    .clk             (clk_dsp),
+    .rst_n           (rst_boundary_n),
+    .cfg_write       (cfg_write_boundary),
+    .cfg_addr        (cfg_addr_boundary),
+    .cfg_data        (cfg_data_boundary),
+    .run             (run),
+    .window_req      (window_req),
+    .framing_error   (framing_error),
+    .window_end      (window_end),
+    .window_active   (window_active),
+    .noise_saturated (noise_saturated),
+    .status          (status)
   );
 
   // ==========================================================================
@@ -328,6 +331,7 @@
     .decision_low     (decision_low),
     .decision_high    (decision_high),
     .busy             (spectra_busy),
+    .noise_saturated  (noise_saturated),
     .power_update     (power_update),
     .power_x          (power_x),
     .power_y          (power_y),
