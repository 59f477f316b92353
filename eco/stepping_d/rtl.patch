Stepping D: status bit 13 window_overflow, the saturation of each window,
as a patch on stepping C's RTL. The build applies it to a copy.

--- rtl/partition/cne_regs.sv
+++ rtl/partition/cne_regs.sv
@@ -17,6 +17,8 @@
   input  logic        window_end,
   input  logic [3:0]  window_active,
   input  logic        noise_saturated,
+  input  logic        window_start,
+  input  logic        run_rise,
   output logic [15:0] status
 );
 
@@ -105,17 +107,49 @@
     window_active_q <= window_active;
   end
 
+  // Window overflow (stepping D). window_saturated collects the saturations
+  // of the window that is open: it starts again at each window's end and at
+  // each rising run, which restarts the window. At a window's end the flag
+  // passes to the bit-13 register, which holds it until the next window's
+  // end. The sequencer starts no block of the next window before the
+  // window's last record is pushed, so every header of a window carries
+  // that window's flag. clear_status does not touch either register.
+  logic window_saturated;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      window_saturated <= 1'b0;
+    end else begin
+      window_saturated <= noise_saturated || (window_saturated && !(window_start || run_rise));
+    end
+  end
+
   // The reserved bits leave from flip-flops as well, so that every status pin
-  // has a clocked arc at the top. Bit 12 now carries noise_overflow, and the
-  // reserved flip-flop of that bit is left without a load.
+  // has a clocked arc at the top. Bit 12 carries noise_overflow, and the
+  // reserved flip-flop of that bit is left without a load. Bit 13 carries
+  // window_overflow from the reserved flip-flop of that bit, so that the
+  // status output keeps its register.
   /* verilator lint_off UNUSEDSIGNAL */
   logic [7:0] reserved_q;
   /* verilator lint_on UNUSEDSIGNAL */
 
   always_ff @(posedge clk) begin
-    reserved_q <= 8'd0;
+    reserved_q[4:0] <= 5'd0;
+    reserved_q[7:6] <= 2'd0;
   end
 
-  assign status = {reserved_q[7:5], noise_overflow, reserved_q[3:0], window_active_q, window_end_q, window_sticky, framing_sticky, run};
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      reserved_q[5] <= 1'b0;
+    end else if (window_start) begin
+      reserved_q[5] <= window_saturated;
+    end
+  end
+
+  logic window_overflow;
+
+  assign window_overflow = reserved_q[5];
+
+  assign status = {reserved_q[7:6], window_overflow, noise_overflow, reserved_q[3:0], window_active_q, window_end_q, window_sticky, framing_sticky, run};
 
 endmodule
--- rtl/partition/cne_sequencer.sv
+++ rtl/partition/cne_sequencer.sv
@@ -12,6 +12,8 @@
   input  logic [3:0]  window_req,
   output logic        window_end,
   output logic [3:0]  window_active,
+  output logic        window_start,
+  output logic        run_rise,
 
   // Capture
   input  logic        burst_ready,
@@ -91,7 +93,6 @@
   logic [1:0]  pending_transform;
   logic        pending_parity;
   logic        window_closing;
-  logic        window_start;
 
   // ==========================================================================
   // Stages 0 to 6
@@ -291,7 +292,6 @@
   // not counted. Its updates still reach the banks, and the first block of
   // the new window clears them.
   logic        run_seen;
-  logic        run_rise;
   logic        clear_pending;
   logic [15:0] block_count;
   logic [15:0] window_number;
--- rtl/partition/cne_subcarrier.sv
+++ rtl/partition/cne_subcarrier.sv
@@ -117,6 +117,8 @@
   );
 
   logic noise_saturated;
+  logic window_start;
+  logic run_rise;
 
   cne_regs u_regs (
     .clk             (clk_dsp),
@@ -130,6 +132,8 @@
     .window_end      (window_end),
     .window_active   (window_active),
     .noise_saturated (noise_saturated),
+    .window_start    (window_start),
+    .run_rise        (run_rise),
     .status          (status)
   );
 
@@ -369,6 +373,8 @@
     .window_req           (window_req),
     .window_end           (window_end),
     .window_active        (window_active),
+    .window_start         (window_start),
+    .run_rise             (run_rise),
     .burst_ready          (burst_ready),
     .burst_half           (burst_half),
     .burst_stale          (burst_stale),
