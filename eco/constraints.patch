Stepping B: the functional constraints without the margin that stepping A
keeps at the noise-sum registers for the saturation, which now uses it.

--- constraints/cne_subcarrier.func.sdc
+++ constraints/cne_subcarrier.func.sdc
@@ -72,15 +72,3 @@
 set_input_delay  {*}$outside -min 0 $data_inputs
 set_output_delay {*}$outside -max 100 $data_outputs
 set_output_delay {*}$outside -min -10 $data_outputs
-
-# ============================================================================
-# Noise-sum registers
-# ============================================================================
-
-# Stepping B saturates each noise sum on its carry out, which puts an OR gate
-# and the carry's fan-out to 32 bits ahead of these registers without a new
-# pipeline stage. They are held 70 ps inside the period in stepping A so that
-# the change meets timing on the frozen layout.
-set noise_sums [get_pins {u_spectra.u_noise_*.sum_low*/D u_spectra.u_noise_*.sum_high*/D}]
-set_max_delay 930 -to $noise_sums
-
