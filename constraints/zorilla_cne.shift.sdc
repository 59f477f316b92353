# ============================================================================
# zorilla_cne.shift.sdc : top-level constraints, scan shift mode
# ============================================================================

# Times in ps, capacitances in fF (ASAP7 Liberty units).

source /opt/signoff/sdc.tcl

# ============================================================================
# Clocks
# ============================================================================

# The tester runs both clocks at 10 ns in step, so the chains may pass from
# one clock to the other.
create_clock -name clk_dsp -period 10000 [get_ports clk_dsp]
create_clock -name clk_mon -period 10000 [get_ports clk_mon]
set_clock_uncertainty -setup 30 [get_clocks {clk_dsp clk_mon}]
set_clock_uncertainty -hold 8 [get_clocks {clk_dsp clk_mon}]

# ============================================================================
# Mode
# ============================================================================

# Shift mode holds scan enable high, so every scan flop takes its scan input
# and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# ============================================================================
# Drivers and loads
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10.0 [all_outputs]

# ============================================================================
# Derates
# ============================================================================

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# ============================================================================
# Port budgets
# ============================================================================

# Every port is driven and sampled at 3 ns of the 10 ns shift cycle.
set dsp_inputs  [get_ports {tap_data[*] tap_valid[*] rst_dsp_n scan_in[*]}]
set dsp_outputs [get_ports {tap_ready[*] scan_out[*]}]
set mon_inputs  [get_ports {mon_cfg_data[*] mon_cfg_valid mon_cfg_last mon_res_ready rst_mon_n}]
set mon_outputs [get_ports {mon_cfg_ready mon_res_data[*] mon_res_valid mon_res_last}]

set dsp [at_mean_arrival clk_dsp]
set_input_delay  {*}$dsp -max 3000 $dsp_inputs
set_input_delay  {*}$dsp -min 0    $dsp_inputs
set_output_delay {*}$dsp -max 3000 $dsp_outputs
set_output_delay {*}$dsp -min 0    $dsp_outputs

set mon [at_mean_arrival clk_mon]
set_input_delay  {*}$mon -max 3000 $mon_inputs
set_input_delay  {*}$mon -min 0    $mon_inputs
set_output_delay {*}$mon -max 3000 $mon_outputs
set_output_delay {*}$mon -min 0    $mon_outputs

# ============================================================================
# Crossings between clk_dsp and clk_mon
# ============================================================================

# Scan enable holds every flop on its scan input, so the functional inputs
# of the crossing flops capture nothing in this mode. The library keeps one
# hold arc on D that scan enable does not turn off, and it would time these
# inputs against the other tree, about 0.4 ns later.
set pointer_sync [get_pins {u_cfg_fifo.u_sync_*.sync_meta*/D u_res_fifo.u_sync_*.sync_meta*/D}]
set reset_sync   [get_pins {u_reset_ctrl.u_sync_dsp_mon.sync_meta*/D u_reset_ctrl.u_sync_mon_dsp.sync_meta*/D}]
set fifo_words   [get_cells {u_cfg_fifo.g_word*word_data* u_res_fifo.g_word*word_data*}]
set fifo_reads   [get_cells {u_cfg_fifo.read_data* u_res_fifo.read_data*}]

# Gray pointers into the other clock's synchronizers
set_false_path -hold -to $pointer_sync

# Each reset port into the synchronizer of the other clock
set_false_path -hold -to $reset_sync

# FIFO words into the read registers of the other clock
set_false_path -hold -from $fifo_words -to $fifo_reads
