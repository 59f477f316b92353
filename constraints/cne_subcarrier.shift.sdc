# ============================================================================
# cne_subcarrier.shift.sdc : partition constraints, scan shift mode
# ============================================================================

# Times in ps, capacitances in fF (ASAP7 Liberty units).

source /opt/signoff/sdc.tcl

# ============================================================================
# Clocks
# ============================================================================

create_clock -name clk_dsp -period 10000 [get_ports clk_dsp]
set_clock_uncertainty -setup 30 [get_clocks clk_dsp]
set_clock_uncertainty -hold 8 [get_clocks clk_dsp]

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
set_load 4.0 [all_outputs]

# ============================================================================
# Derates
# ============================================================================

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The RAM macros have a typical view only, so they get 10% either way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# ============================================================================
# Port budgets against clk_dsp
# ============================================================================

# Every port is driven and sampled at 3 ns of the 10 ns shift cycle, as at
# the top level.
set data_inputs  [get_ports {tap_data[*] tap_valid cfg_write cfg_addr[*] cfg_data[*] res_ready rst_dsp_n scan_in[*]}]
set data_outputs [get_ports {tap_ready res_data[*] res_valid res_last status[*] scan_out[*]}]

set outside [at_mean_arrival clk_dsp]
set_input_delay  {*}$outside -max 3000 $data_inputs
set_input_delay  {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 3000 $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs
