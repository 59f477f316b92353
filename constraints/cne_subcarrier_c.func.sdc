# ============================================================================
# cne_subcarrier_c.func.sdc : partition constraints, stepping C, functional
# ============================================================================

# Times in ps, capacitances in fF (ASAP7 Liberty units).

source /opt/signoff/sdc.tcl

# ============================================================================
# Clocks
# ============================================================================

create_clock -name clk_dsp -period 909 [get_ports clk_dsp]
set_clock_uncertainty -setup 30 [get_clocks clk_dsp]
set_clock_uncertainty -hold 8 [get_clocks clk_dsp]

# ============================================================================
# Mode
# ============================================================================

# Functional mode holds scan enable low, so the scan multiplexers and the
# test enables of the clock gates are not timed as data.
set_case_analysis 0 [get_ports scan_en]

# ============================================================================
# Drivers and loads
# ============================================================================

# Every partition port is driven by, or loads, a register or buffer of the
# top placed beside the partition edge.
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

# Both sides of every partition port are registered, and the top register
# stands beside the partition edge. Budgets taken by the top side, at SS and
# FF from the SEQ and INVBUF Liberty:
#
#   input max   SDFHx1 RVT clock to QN into 3 fF           91
#               BUFx4 and 20 um of wire to the pin         30
#               5% late derate, rounded up                150
#   input min   SDFHx1 LVT clock to QN at FF, light load   28
#               5% early derate, rounded down              20
#   output max  SDFHx1 RVT setup at SS                     37
#               BUFx4 and 20 um of wire from the pin       30
#               5% late derate, rounded up                100
#   output min  SDFHx1 hold at FF, worst slews            -10
#
# The remaining 729 ps or more of each cycle belong to the partition. The
# input minimum is set to 0, below the 20 ps derived, which is the shift
# mode's value, so that one hold repair covers both modes.

set data_inputs  [get_ports {tap_data[*] tap_valid cfg_write cfg_addr[*] cfg_data[*] res_ready rst_dsp_n scan_in[*]}]
set data_outputs [get_ports {tap_ready res_data[*] res_valid res_last status[*] scan_out[*]}]

set outside [at_mean_arrival clk_dsp]
set_input_delay  {*}$outside -max 150 $data_inputs
set_input_delay  {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 100 $data_outputs
set_output_delay {*}$outside -min -10 $data_outputs
