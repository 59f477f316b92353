Stepping C: the RTL assertions arm once the reset has been low for 16
cycles in a row, not at the first low cycle, which a random start state
of the reset distribution can give before the real reset arrives.

--- rtl/partition/cne_cross_update.sv
+++ rtl/partition/cne_cross_update.sv
@@ -207,12 +207,19 @@
   assign bank_address = update_write ? address_pipe[4] : (update_read ? update_address : feed_address);
   assign bank_wdata   = {sum_im, sum_re};
 
-  // Checks start at the first reset, because a random start state is
-  // meaningless until the distributed reset has reached this module.
-  logic assertions_armed = 1'b0;
+  // Checks start once the reset has been low for 16 cycles in a row. From a
+  // random start state the reset distribution can pulse rst_n low before the
+  // port's reset arrives, while this module's state is still random.
+  logic [4:0] reset_cycles     = 5'd0;
+  logic       assertions_armed = 1'b0;
 
   always_ff @(posedge clk) begin
-    if (rst_n == 1'b0) begin
+    if (rst_n !== 1'b0) begin
+      reset_cycles <= 5'd0;
+    end else if (reset_cycles != 5'd16) begin
+      reset_cycles <= reset_cycles + 5'd1;
+    end
+    if (reset_cycles == 5'd16) begin
       assertions_armed <= 1'b1;
     end
   end
--- rtl/partition/cne_fft_engine.sv
+++ rtl/partition/cne_fft_engine.sv
@@ -357,12 +357,19 @@
 
   assign final_read = read_fire && (read_address == 7'd127);
 
-  // Checks start at the first reset, because a random start state is
-  // meaningless until the distributed reset has reached this module.
-  logic assertions_armed = 1'b0;
+  // Checks start once the reset has been low for 16 cycles in a row. From a
+  // random start state the reset distribution can pulse rst_n low before the
+  // port's reset arrives, while this module's state is still random.
+  logic [4:0] reset_cycles     = 5'd0;
+  logic       assertions_armed = 1'b0;
 
   always_ff @(posedge clk) begin
-    if (rst_n == 1'b0) begin
+    if (rst_n !== 1'b0) begin
+      reset_cycles <= 5'd0;
+    end else if (reset_cycles != 5'd16) begin
+      reset_cycles <= reset_cycles + 5'd1;
+    end
+    if (reset_cycles == 5'd16) begin
       assertions_armed <= 1'b1;
     end
   end
--- rtl/partition/cne_noise_update.sv
+++ rtl/partition/cne_noise_update.sv
@@ -212,12 +212,19 @@
   assign bank_address = update_write ? address_pipe[4] : (update_read ? update_address : feed_address);
   assign bank_wdata   = {sum_high, sum_low};
 
-  // Checks start at the first reset, because a random start state is
-  // meaningless until the distributed reset has reached this module.
-  logic assertions_armed = 1'b0;
+  // Checks start once the reset has been low for 16 cycles in a row. From a
+  // random start state the reset distribution can pulse rst_n low before the
+  // port's reset arrives, while this module's state is still random.
+  logic [4:0] reset_cycles     = 5'd0;
+  logic       assertions_armed = 1'b0;
 
   always_ff @(posedge clk) begin
-    if (rst_n == 1'b0) begin
+    if (rst_n !== 1'b0) begin
+      reset_cycles <= 5'd0;
+    end else if (reset_cycles != 5'd16) begin
+      reset_cycles <= reset_cycles + 5'd1;
+    end
+    if (reset_cycles == 5'd16) begin
       assertions_armed <= 1'b1;
     end
   end
--- rtl/partition/cne_subcarrier.sv
+++ rtl/partition/cne_subcarrier.sv
@@ -517,12 +517,19 @@
   // Assertions
   // ==========================================================================
 
-  // Checks start at the first reset, because a random start state is
-  // meaningless until the distributed reset has reached this module.
-  logic assertions_armed = 1'b0;
+  // Checks start once the reset has been low for 16 cycles in a row. From a
+  // random start state the reset distribution can pulse rst_engine_n low
+  // before the port's reset arrives, while the state is still random.
+  logic [4:0] reset_cycles     = 5'd0;
+  logic       assertions_armed = 1'b0;
 
   always_ff @(posedge clk_dsp) begin
-    if (rst_engine_n == 1'b0) begin
+    if (rst_engine_n !== 1'b0) begin
+      reset_cycles <= 5'd0;
+    end else if (reset_cycles != 5'd16) begin
+      reset_cycles <= reset_cycles + 5'd1;
+    end
+    if (reset_cycles == 5'd16) begin
       assertions_armed <= 1'b1;
     end
   end
